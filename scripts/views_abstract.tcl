# ==============================================================================
# views_abstract.tcl  Abstract LEF, netlists and pin table of the chip
# ==============================================================================

read_db $::env(VIEW_DB)

write_abstract_lef $::env(VIEW_LEF)
write_verilog $::env(VIEW_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEW_PG_NETLIST)

# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------

# One row a bond pad, by side and then along it: west and east from south to
# north, north and south from west to east.
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set rows  {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set reach [dict create \
        west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set side [lindex [lsort -stride 2 -index 1 -real $reach] 0]
      set along [expr {$side in {west east} ? $y : $x}]
      lappend rows [list $side $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] [[$box getTechLayer] getName]]
    }
  }
}

set stream [open $::env(VIEW_PINS) w]
puts $stream "side,pin,direction,x_um,y_um,layer"
foreach side {west north east south} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $side]] {
    lassign $row side along name direction x y layer
    puts $stream "$side,$name,$direction,$x,$y,$layer"
  }
}
close $stream
