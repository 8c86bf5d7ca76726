source flow/scripts/setup.tcl
open_design $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 where the partitions leave room,
# and the M8 and M9 mesh over the whole die. M5 reaches M8 through stacked
# vias, so M7 carries no straps in the band.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.0 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# M5 straps cross the macro's M4 supply stripes and climb to the M8 mesh.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8}

# PARTITIONS
# M7 straps only land the mesh on the partition's M6 supply pins.
define_pdn_grid -name partition -macro -cells ibuf_port -halo {0.5 0.5 0.5 0.5} \
  -voltage_domains CORE
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8}

pdngen

# CHECKS
source $::env(TOP_FLOW)/supply_check.tcl
check_macro_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/pdn_$net.rpt
}

save_stage pdn
