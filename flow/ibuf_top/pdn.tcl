source flow/scripts/setup.tcl
open_design $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, M6 and M7, and the M8 and M9 mesh over the
# whole die. Every level reaches the next through straps that cross it, because
# a stack from M5 straight to M8 leaves M6 pads taller than the 0.64 um that the
# deck allows. The mesh straps are 1.8 um wide at a 6 um pitch, since the mesh
# carried most of the drop at 1.6 um and 10 um.
# Vias from M6 up take a cut pitch of 0.078 um, because pdngen's default
# arrays leave V6 and V7 cuts closer than the 45 nm that the deck asks for.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.2 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# M5 straps cross the macro's M4 supply stripes and join the core grid's M6.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.4 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# PARTITIONS
# M7 straps land the mesh on the partition's M6 supply pins.
define_pdn_grid -name partition -macro -cells ibuf_port -halo {0.5 0.5 0.5 0.5} \
  -voltage_domains CORE
add_pdn_stripe -grid partition -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partition -layers {M7 M8} -cut_pitch 0.078

pdngen

# CHECKS
source $::env(TOP_FLOW)/supply_check.tcl
check_macro_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/pdn_$net.rpt
}

save_stage pdn
