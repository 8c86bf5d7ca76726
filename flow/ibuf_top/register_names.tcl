# Registers of the split unpacked arrays in array_registers.txt take their RTL
# names in the database, as register_names.py gives them in the synthesized
# netlist. Database names keep the escapes of their brackets.
proc rename_array_registers {table} {
  set block [ord::get_db_block]
  set channel [open $table]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  foreach line $lines {
    lassign $line instance name width per_half
    set renames {}
    foreach inst [$block getInsts] {
      if {![regexp "^$instance/$name\\\\\\\[(\\d+)\\\\\\\]\\\\\\\[(\\d+)\\\\\\\](\\\$.*)$" [$inst getName] -> half flat rest]} {
        continue
      }
      if {$half > 1 || $flat >= $width * $per_half} {
        utl::error FLW 611 "[$inst getName] lies outside two halves of $per_half x $width bits"
      }
      set index [expr {$half * $per_half + $flat / $width}]
      set bit [expr {$flat % $width}]
      lappend renames $inst "$instance/$name\\\[$index\\\]\\\[$bit\\\]$rest"
    }
    if {[llength $renames] != 4 * $width * $per_half} {
      utl::error FLW 612 "[expr {[llength $renames] / 2}] registers of $instance/$name, expected [expr {2 * $width * $per_half}]"
    }
    # Two passes, since a new name can be another register's old one.
    foreach {inst new} $renames {
      $inst rename "$new.renamed"
    }
    foreach {inst new} $renames {
      $inst rename $new
    }
    utl::info FLW 613 "[expr {[llength $renames] / 2}] registers of $instance/$name renamed"
  }
}
