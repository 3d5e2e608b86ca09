=============================================================================
r39: release 1.5's layout under the antenna check on the GDS
=============================================================================

Run r39 rebuilt release 1.5 with ``make handoff`` of commit 6400420 in the
project's folder, from an empty build folder, and ran ``make gds-antenna``
of commit bb3fbe2 on its GDS. The eco stage's report gives 51,148 cells and
1,018,686 um2 of cell area, the figures of run r37. The databases were not
compared byte for byte with r37's, whose folder is gone.

1. Result
=========

The check failed on 11 gates in 10 minutes 39 s on 4 threads. Its report::

    Ant.b_Metal3 ratio 257.0 (limit 200), gate at (1391.90, 474.85) in u_frame_queue/g_bank[0].u_bank/u_ram/u_macro
    Ant.b_Metal3 ratio 257.0 (limit 200), gate at (1391.90, 473.04) in u_frame_queue/g_bank[0].u_bank/u_ram/u_macro
    Ant.b_Metal3 ratio 240.6 (limit 200), gate at (1391.90, 468.59) in u_frame_queue/g_bank[0].u_bank/u_ram/u_macro
    Ant.b_Metal3 ratio 240.6 (limit 200), gate at (1391.90, 470.40) in u_frame_queue/g_bank[0].u_bank/u_ram/u_macro
    Ant.b_Metal5 ratio 221.2 (limit 200), gate at (1380.68, 1411.91) in u_frame_queue/g_bank[3].u_bank/u_ram/u_macro
    Ant.b_Metal5 ratio 221.2 (limit 200), gate at (1380.68, 1413.72) in u_frame_queue/g_bank[3].u_bank/u_ram/u_macro
    Ant.b_Metal2 ratio 203.5 (limit 200), gate at (13.08, 1515.50) in u_packetizer/u_template/u_macro
    Ant.b_Metal2 ratio 203.5 (limit 200), gate at (13.08, 1513.69) in u_packetizer/u_template/u_macro
    Ant.b_Metal5 ratio 200.1 (limit 200), gate at (1753.70, 792.50) in clock_pad_134 (sg13g2_buf_4)
    Ant.b_Metal5 ratio 200.1 (limit 200), gate at (1754.21, 792.50) in clock_pad_134 (sg13g2_buf_4)
    Ant.b_Metal5 ratio 200.1 (limit 200), gate at (1754.21, 790.98) in clock_pad_134 (sg13g2_buf_4)

The macro gates come in pairs at one place in each macro, and the clock
pad's input has three gate fingers, so the 11 gates point to five nets. Sign-off's
antenna check passed the same layout in run r38, and the route and eco
stages' check_antennas reported no violation.

2. Cause
========

check_antennas knows an SRAM from its LEF, which gives each input a gate
area of 0.20085 um2 and the metal of its Metal2 pin only. The wire inside
the macro between the pin and its gates is not counted, so the router's
repair (at a 10% ratio margin on the global routes) left the three bank nets and
the template's net over the limit in the GDS. The two bank 0 nets pass it on
Metal3, the bank 3 net on Metal5 and the template's on Metal2.

The clock pad's input net, clknet_drive_u_gate_egress, has no macro on it.
check_antennas gives it a cumulative ratio of 199.53 on Metal5 against the
LEF's gate area, which passes, and the GDS's drawn gates give 200.1. The
route and eco stages repaired detailed routes only where check_antennas
failed, so a net this close to the limit kept no margin.

3. Fix
======

The route stage now places a diode beside every macro input and every gate
that a macro drives before the global route (run r40). The eco stage ends
by placing a diode beside every gate pin at 90% of a ratio limit or more by
check_antennas (run r42).
