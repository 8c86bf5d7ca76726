# Every partition and SRAM must have a via of each supply net landing on its
# supply pin layer inside its outline. The error lists each instance that has none.
proc check_macro_supplies {} {
  set block [ord::get_db_block]
  set pin_layers {ibuf_port M6 fakeram_256x128 M4}
  set via_boxes {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 23 "no supply net $net_name"
    }
    set boxes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        if {[$sbox getTechVia] ne "NULL"} {
          set via [$sbox getTechVia]
        } else {
          set via [$sbox getBlockVia]
        }
        lappend boxes [list [[$via getBottomLayer] getName] \
          [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
    dict set via_boxes $net_name $boxes
  }

  set missing {}
  set checked 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pin_layers $master]} {
      continue
    }
    set layer [dict get $pin_layers $master]
    set outline [$inst getBBox]
    foreach net_name {VDD VSS} {
      set landed 0
      foreach box [dict get $via_boxes $net_name] {
        lassign $box via_layer x0 y0 x1 y1
        if {$via_layer eq $layer && $x0 >= [$outline xMin] && $x1 <= [$outline xMax]
            && $y0 >= [$outline yMin] && $y1 <= [$outline yMax]} {
          incr landed
        }
      }
      if {$landed == 0} {
        lappend missing "[$inst getName]:$net_name"
      }
      incr checked
    }
  }
  if {$checked == 0} {
    utl::error FLW 20 "no partition or SRAM supply pin found to check"
  }
  if {[llength $missing] > 0} {
    utl::error FLW 21 "supply pins with no via: $missing"
  }
  utl::info FLW 22 "$checked macro supply pins reach the grid"
}
