set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set_thread_count $::env(THREADS)

# CORNERS
# A stage names its corners before sourcing this file. The first one is the
# corner that placement and repair work at.
if {![info exists corners]} {
  set corners {slow}
}
set corner_tags {slow SS typical TT fast FF}

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  foreach vt {L SL} {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/$lib
    }
  }
  if {$design eq "ibuf_top"} {
    # fakeram_256x128 has a typical view only, so every corner reads it.
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $::env(PORT_VIEWS)/ibuf_port_$corner.lib
  }
}

# DONT USE
# The platform bars the weak x1p and xp cells. DFFHQx4 has no scan twin,
# and scan flops and clock gates come only from the RTL and the scan swap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set slvt_cells {*_ASAP7_75t_SL}

proc open_design {input} {
  global design lef_dir
  if {[file extension $input] eq ".v"} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
    if {$design eq "ibuf_top"} {
      read_lef $lef_dir/fakeram_256x128.lef
      read_lef $::env(PORT_VIEWS)/ibuf_port.lef
    }
    read_verilog $input
    link_design $design
  } else {
    read_db $input
  }
  read_sdc $::env(SDC_FILE)
  set_parasitics
  set_dont_use $::dont_use
  set_dont_use $::slvt_cells
}

# PARASITICS
# The platform's clock wire estimate (51 ohm/um) is far above M5 (19), where
# the tree is routed, so clock wires are estimated on M5.
proc set_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
