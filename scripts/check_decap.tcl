# ==============================================================================
# check_decap.tcl  Decap in every row gap that fits one
# ==============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set smallest_decap sg13g2_decap_4
set decap_master [[ord::get_db] findMaster $smallest_decap]
if {$decap_master eq "NULL"} {
  puts "decap_gaps_missing unreadable: no $smallest_decap in the LEF"
  exit 1
}
set decap_width [$decap_master getWidth]

# ==============================================================================
# Occupancy by row height
# ==============================================================================

# Each instance and hard blockage is cut into the rows it spans. Decap and
# fill are kept apart from the cells that they surround.
set spans [dict create]
proc add_span {y0 y1 x0 x1 kind} {
  foreach y [dict keys $::row_heights] {
    set height [dict get $::row_heights $y]
    if {$y0 < $y + $height && $y1 > $y} {
      dict lappend ::spans $y [list $x0 $x1 $kind]
    }
  }
}

set row_heights [dict create]
foreach row [$block getRows] {
  if {[[$row getSite] getClass] eq "PAD"} continue
  set box [$row getBBox]
  dict set row_heights [$box yMin] [expr {[$box yMax] - [$box yMin]}]
}
if {[dict size $row_heights] == 0} {
  puts "decap_gaps_missing unreadable: no core rows in $::env(CHECK_DEF)"
  exit 1
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master_name [[$inst getMaster] getName]
  if {[string match *decap* $master_name]} {
    set kind decap
  } elseif {[string match *fill* $master_name]} {
    set kind fill
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  add_span [$box yMin] [$box yMax] [$box xMin] [$box xMax] $kind
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  add_span [$box yMin] [$box yMax] [$box xMin] [$box xMax] cell
}

# ==============================================================================
# Gaps per row
# ==============================================================================

# A stretch that holds no cell and no decap is a miss when a decap fits in
# it. Fill cells count as empty here.
set rows_checked 0
set gap_total    0
set miss_total   0
set widest_miss  0
set widest_where ""
set ordered {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ordered [list [$box yMin] [$box xMin] $row]
}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] {
  set row [lindex $entry 2]
  if {[[$row getSite] getClass] eq "PAD"} continue
  set box [$row getBBox]
  set y [$box yMin]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set taken {}
  set with_decap {}
  if {[dict exists $spans $y]} {
    foreach span [dict get $spans $y] {
      lassign $span x0 x1 kind
      if {$x1 <= $row_x0 || $x0 >= $row_x1} continue
      if {$kind eq "cell"} {
        lappend taken [list $x0 $x1]
      }
      if {$kind ne "fill"} {
        lappend with_decap [list $x0 $x1]
      }
    }
  }

  # gaps between cells, then the stretches in them that decap leaves empty
  set gaps 0
  set cursor $row_x0
  foreach span [concat [lsort -integer -index 0 $taken] [list [list $row_x1 $row_x1]]] {
    lassign $span x0 x1
    if {$x0 > $cursor && $x0 - $cursor >= $decap_width} {
      incr gaps
    }
    set cursor [expr {max($cursor, $x1)}]
  }
  set misses 0
  set row_widest 0
  set cursor $row_x0
  foreach span [concat [lsort -integer -index 0 $with_decap] [list [list $row_x1 $row_x1]]] {
    lassign $span x0 x1
    if {$x0 > $cursor && $x0 - $cursor >= $decap_width} {
      incr misses
      set row_widest [expr {max($row_widest, $x0 - $cursor)}]
      if {$x0 - $cursor > $widest_miss} {
        set widest_miss [expr {$x0 - $cursor}]
        set widest_where [format "%s at (%.2f, %.2f)" [$row getName] \
                            [expr {double($cursor) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    set cursor [expr {max($cursor, $x1)}]
  }
  incr rows_checked
  incr gap_total $gaps
  incr miss_total $misses
  puts [format "%-12s y %8.2f  %4d gaps that fit decap  %4d without decap%s" [$row getName] \
          [expr {double($y) / $dbu}] $gaps $misses \
          [expr {$misses ? [format ", widest %.2f um  FAIL" [expr {double($row_widest) / $dbu}]] : ""}]]
}

# ==============================================================================
# Summary
# ==============================================================================

if {$miss_total > 0} {
  puts [format "decap_gaps_missing %d of %d gaps in %d rows hold no decap, widest %.2f um in %s" \
          $miss_total $gap_total $rows_checked [expr {double($widest_miss) / $dbu}] $widest_where]
  exit 1
}
puts [format "decap_gaps_missing 0 of %d gaps in %d rows" $gap_total $rows_checked]
