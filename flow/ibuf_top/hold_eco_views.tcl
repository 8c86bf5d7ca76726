# Hold endpoints of the routed top under the last repair's margin, read as
# sign-off reads them: one corner and one mode a session, on the partitions'
# views. The hold stage times both modes at once with scan_en free, which
# leaves the shift-mode ports against a functional reference. In run
# make-signoff-3 sign-off then found nbr_in[108] 4.5 ps short in shift mode at
# SS, where the scan clock's mean arrival sets the budget.
set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]
source flow/scripts/setup.tcl
source $::env(TOP_FLOW)/stage.tcl
open_tree_design $build_dir/$::env(ECO_INPUT).odb $build_dir/$::env(ECO_INPUT).spef 1

set margin $::env(HOLD_ECO_MARGIN)
set found {}
foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  lappend found [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}

set channel [open $build_dir/$::env(ECO_STAGE)/views_${mode}_$corner.txt w]
foreach {name slack} $found {
  puts $channel [list pin $corner [format %.1f $slack] $name]
}
close $channel
utl::info FLW 561 "[expr {[llength $found] / 2}] endpoints under $margin ps of hold, $mode mode at $corner"

# CLOCK-PIN SLEW
# The typical session checks the clock stage's result against the
# specification's 60 ps.
if {$corner eq "typical" && $mode eq "func"} {
  source $::env(TOP_FLOW)/clock_sinks.tcl
  set worst 0
  set worst_pin ""
  foreach {net iterm slew} [clock_sinks] {
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$worst > 60} {
    utl::error FLW 584 [format "clock-pin slew %.1f ps at TT at %s, over 60 ps" $worst $worst_pin]
  }
  utl::info FLW 560 [format "worst clock-pin slew %.1f ps at TT, at %s" $worst $worst_pin]
}

# SLEW
# The slow session checks every pin against the 320 ps limit, tree buffers
# included, which the clock stage's sinks leave out.
if {$corner eq "slow" && $mode eq "func"} {
  set_max_transition 320 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set over [regexp -all -line {\(VIOLATED\)$} $report]
  if {$over} {
    utl::error FLW 559 "$over pins over 320 ps of slew at SS:\n$report"
  }
  utl::info FLW 558 "no pin over 320 ps of slew at SS"
}

