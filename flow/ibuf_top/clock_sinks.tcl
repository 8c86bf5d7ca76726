# Sinks are the clock pins of registers, clock gates and SRAMs. A partition's
# clock pin is left out: a repeater there would move every boundary path of
# that partition, and its own tree starts with a buffer.
proc clock_sinks {} {
  set sinks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # Database names keep their escapes, and bus bits have none.
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      set sta_net [get_nets -quiet [string map {[ \\[ ] \\]} [$net getName]]]
    }
    if {$sta_net eq ""} {
      utl::error FLW 585 "no net [$net getName] in the timer"
    }
    foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == input"] {
      set iterm [sta::sta_to_db_pin $pin]
      set master [[[$iterm getInst] getMaster] getName]
      if {![string match {[BI][UN][FV]*} $master] && $master ne "ibuf_port"} {
        lappend sinks $net $iterm [get_property $pin slew_max]
      }
    }
  }
  return $sinks
}
