source flow/scripts/setup.tcl
read_db $build_dir/clock_eco.odb
write_verilog $build_dir/hold_eco/clock_eco.v
