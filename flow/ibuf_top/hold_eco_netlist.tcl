source flow/scripts/setup.tcl
read_db $build_dir/$::env(ECO_INPUT).odb
write_verilog $build_dir/$::env(ECO_STAGE)/$::env(ECO_INPUT).v
