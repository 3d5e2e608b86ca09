# =============================================================================
# eco1_unit.tcl : Yosys synthesis of the ECO 1 status unit alone
# =============================================================================

yosys -import
source flow/ctb/setup.tcl

set unit      $::env(ECO1_UNIT_MODULE)
set slow_lib  $stdcell_dir/lib/sg13g2_stdcell_[dict get $corners slow stdcell].lib
set dont_use  [concat {*}[lmap cell $dont_use_cells { list -dont_use $cell }]]
file mkdir $build_dir

read_liberty -lib $slow_lib
read_slang --top $unit {*}$::env(ECO1_UNIT_FILES)
hierarchy -check -top $unit
synth -top $unit -flatten

# Mapped for delay as the release's synthesis maps, since the unit joins the
# status read path
set constraints $build_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $synth_driver"
puts $file "set_load $synth_load_ff"
close $file
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
    -liberty $slow_lib {*}$dont_use -constr $constraints -D $synth_period_ps
setundef -zero
splitnets -ports
opt_clean -purge
check -assert -mapped
if {[llength [split [string trim [tee -q -s result.string select -list t:*df* t:*dl*]] "\n"]] > 1} {
    error "the unit holds a storage cell"
}
tee -o $build_dir/unit_stat.rpt stat -liberty $slow_lib
write_json $build_dir/unit.json
write_verilog -noattr $build_dir/unit.v
