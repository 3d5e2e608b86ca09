=============================================================================
Cadair-CTB runs
=============================================================================

Each run of the flow that decided something is listed below, with its stage
reached and its main figures. Timing is at the slow corner with 5% derates
and 3% uncertainty, from sign-off on extracted parasitics for a finished
run and from the flow's estimate at the last stage reached otherwise; hold
is the worst of all corners. DRC counts the detailed router's markers,
and from r13 on the sign-off DRC's results. A dash means that the stage
does not give the figure, and "lost" that the run's folder was lost
before the figure was read. Runs r31, r32, r40 and r41 ran from working
trees on top of their commit (r40's route stage is that of commit 2ed7373,
and r41's changes were never committed), and the WNS of r31, r33 and r34 is the flow's own timing of the
status read after the change.

======  =======  ========  =======  ========  ========  ========  ======  ===========  =================================
Run     Commit   Stage     WNS ns   TNS ns    Hold ns   Overflow  DRC     Cell µm²     Record
======  =======  ========  =======  ========  ========  ========  ======  ===========  =================================
r01     43a4db6  place     -0.153   -0.153    -0.726    -         -       724,085      r01_place.rst
r02     c62fd2e  place     -0.144   -0.144    -0.772    -         -       716,356      r02_place.rst
r03     c5171ed  cts       failed   -         -         -         -       -            r03_cts.rst
r04     fc9ad39  finish    -0.289   -2.261    -0.150    0         0       950,388      r04_route.rst
r05     1443823  route     -0.060   -0.667    0.066     0         114     948,632      r05_route.rst
r06     48cfb6c  route     0.281    0.000     0.072     0         519     954,262      r06_route.rst
r07     709d8ef  finish    -0.054   -0.089    0.044     0         0       958,747      r07_route.rst
r08     d5757c4  finish    -        -         -         0         0       958,747      r08_eco.rst
r09     6b45b53  finish    -0.055   -0.091    0.040     0         0       958,731      r09_eco.rst
r10     4e9937c  signoff   0.197    0.000     0.036     0         0       960,266      r10_signoff.rst
r11     6f8eb77  signoff   0.029    0.000     0.042     0         0       987,739      r11_signoff.rst
r12     2d59d99  route     stopped  -         -         -         -       -            none: stopped for r13
r13     37d9736  finish    -1.106   -35.0     0.007     0         1       987,894      r13_signoff.rst
r14     903f462  signoff   0.107    0.000     0.035     0         lost    988,325      r14_signoff.rst
r15     88c9ae4  signoff   -0.498   -2.659    -0.040    0         0       988,384      r15_signoff.rst
r16     15f2c34  signoff   0.112    0.000     -0.536    0         -       991,419      r16_signoff.rst
r17     bf9e866  signoff   0.061    0.000     0.023     0         0       990,118      r17_signoff.rst
r18     864b144  eco       -1.411   -12.777   -0.348    0         0       995,075      r18_route.rst
r19     d9924b4  signoff   0.189    0.000     0.020     0         0       1,001,464    r19_signoff.rst
r20     ad68bde  eco       -1.633   -16.798   -0.319    0         12      995,320      r20_route.rst
r21     ebe6a0a  signoff   -0.123   -0.123    0.018     0         0       1,001,610    r21_signoff.rst
r22     af20bd3  signoff   0.225    0.000     0.028     0         0       1,002,108    r22_signoff.rst
r23     16be9d5  signoff   0.276    0.000     0.003     0         0       1,017,301    r23_signoff.rst
r24     677bbfd  signoff   -        -         -0.059    0         0       -            r24_signoff.rst
r25     8e2b3ad  signoff   0.243    0.000     0.021     0         0       1,014,241    r25_signoff.rst
r26     040e49d  eco       failed   -         -         0         0       1,008,699    r26_eco.rst
r27     aac8723  signoff   0.320    0.000     0.046     0         0       1,009,775    r27_signoff.rst
r28     f403979  signoff   0.287    0.000     0.050     0         0       1,009,913    r28_signoff.rst
r29     659b826  checks    -        -         -         0         -       1,009,913    r29_signoff.rst
r30     3cae858  signoff   0.287    0.000     0.050     0         0       1,009,913    r30_signoff.rst
r31     aa92f33  eco1      0.087    0.000     -         0         0       -            r31_eco1.rst
r32     aa92f33  signoff   failed   -         -         0         0       -            r32_eco1.rst
r33     d144c77  eco1      0.190    0.000     -         0         0       -            r33_eco1.rst
r34     849b7f6  eco1      0.147    0.000     -         0         0       -            r33_eco1.rst
r35     18d2037  signoff   0.195    0.000     0.051     0         0       1,014,491    r35_eco1.rst
r36     a694d12  signoff   0.195    0.000     0.051     0         0       1,014,491    r36_release.rst
r37     4c08f6b  signoff   0.194    0.000     0.053     0         0       1,018,690    r37_signoff.rst
r38     512caf6  signoff   0.194    0.000     0.053     0         0       1,018,690    r38_release.rst
r39     6400420  checks    -        -         -         0         -       1,018,686    r39_antenna.rst
r40     6400420  signoff   0.235    0.000     0.065     0         0       1,034,128    r40_diodes.rst
r41     bb3fbe2  finish    -        -         -         0         0       -            r40_diodes.rst
r42     ac7578d  signoff   0.235    0.000     0.065     0         0       1,034,291    r42_signoff.rst
r43     aa9a784  signoff   0.235    0.000     0.065     0         0       1,034,291    r43_release.rst
======  =======  ========  =======  ========  ========  ========  ======  ===========  =================================

``runs/signoff.csv`` holds the main figures of the last sign-off run that
passed. It is written by ``signoff run --record`` and read by its record
check. Run r28, the run of release 1.2, wrote the rows of ctb. Run r30, the
release run of release 1.3, was compared with them by the record check and
passed, since a release run may not write them. Run r35, the sign-off of
ECO 1 as make builds it, wrote the rows of ctb_eco1, and run r36, the
release run of release 1.4, passed against them. Run r37 wrote the rows of
ctb for release 1.5, and run r38, its release run, passed against them. Run
r42 wrote the rows of ctb for release 1.6, and run r43, its release run,
passed against them. Runs r19 and r21 wrote
their own figures in their clones, and they were not copied, since those
runs failed.
