source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/register_names.tcl
read_db $build_dir/hold_eco.odb

# REGISTER NAMES
# Synthesis names the packer's per-queue arrays in two halves of eight queues,
# so the netlist's deficit[1][0] is queue 8's bit 0. Sign-off's RTL comparison
# paired it with the RTL's deficit[1][0] by name and failed (run
# make-signoff-5). The final netlist carries the RTL names.
rename_array_registers $::env(TOP_FLOW)/array_registers.txt

# FILL
# Plain fillers only, since decap cells after routing can break spacing to
# the wires. Each threshold voltage needs its own, to continue the implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# CELLS
set report $build_dir/reports/final.rpt
file delete $report
tee -file $report -append {report_design_area}
tee -file $report -append {report_cell_usage}
set logic 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [format "%d of %d cells are SLVT (%.1f%%)" $slvt $logic [expr {100.0 * $slvt / $logic}]]
utl::info FLW 501 $share
set channel [open $report a]
puts $channel $share
close $channel

# OUTPUTS
# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $build_dir/final_$corner.spef
}
