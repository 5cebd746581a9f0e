# ==============================================================================
# check_spares.tcl  Tied-off spare-cell groups near every logic instance
# ==============================================================================

source [file join [file dirname [info script]] read_layout.tcl]

set reach_um     150.0
set spare_prefix [expr {[info exists ::env(SPARE_PREFIX)] ? $::env(SPARE_PREFIX) : "spare_"}]
set reach        [expr {round($reach_um * $dbu)}]

# ==============================================================================
# Spare groups
# ==============================================================================

# A spare is named PREFIX<group>_<cell>. A group counts only when every input
# of every member sits on a supply net or on a net that only tie cells drive.
proc input_tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  set drivers 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      if {![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        return 0
      }
      incr drivers
    }
  }
  return [expr {$drivers > 0 && [llength [$net getBTerms]] == 0}]
}

set groups [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match "${spare_prefix}*" $name]} continue
  set rest [string range $name [string length $spare_prefix] end]
  set group [lindex [split $rest _/] 0]
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![input_tied $iterm]} {
      set tied 0
    }
  }
  set box [$inst getBBox]
  if {![dict exists $groups $group]} {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 1 {}]
  }
  lassign [dict get $groups $group] x0 y0 x1 y1 count all_tied masters
  dict set groups $group [list \
    [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] \
    [expr {$count + 1}] [expr {$all_tied && $tied}] \
    [lappend masters [[$inst getMaster] getName]]]
}

# Tied groups go into tiles of the reach, so each instance looks at nine tiles.
set tiles [dict create]
set tied_groups 0
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $group] x0 y0 x1 y1 count all_tied masters
  puts [format "group %-8s %3d cells at (%.1f, %.1f)  %s  %s" $group $count \
          [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
          [expr {$all_tied ? "tied" : "NOT TIED"}] [join [lsort -unique $masters] " "]]
  if {!$all_tied} continue
  incr tied_groups
  set column [expr {(($x0 + $x1) / 2) / $reach}]
  set row    [expr {(($y0 + $y1) / 2) / $reach}]
  dict lappend tiles "$column,$row" [list $x0 $y0 $x1 $y1]
}

# ==============================================================================
# Distance from every logic instance
# ==============================================================================

# Distance is Manhattan, centre of the instance to the group's outline, since
# an ECO wire to the group runs that far at least.
set logic_count 0
set uncovered [dict create]
set worst 0
set worst_name ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set master_name [$master getName]
  if {[string match *fill* $master_name] || [string match *decap* $master_name]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[string match "${spare_prefix}*" $name]} continue
  incr logic_count

  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {$x / $reach}]
  set row    [expr {$y / $reach}]
  set best -1
  foreach dc {-1 0 1} {
    foreach dr {-1 0 1} {
      set key "[expr {$column + $dc}],[expr {$row + $dr}]"
      if {![dict exists $tiles $key]} continue
      foreach outline [dict get $tiles $key] {
        lassign $outline x0 y0 x1 y1
        set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
    }
  }
  if {$best >= 0 && $best <= $reach} continue
  dict lappend uncovered "$column,$row" $name
  if {$best < 0 || $best > $worst} {
    set worst [expr {$best < 0 ? -1 : $best}]
    set worst_name $name
  }
}

# ==============================================================================
# Summary
# ==============================================================================

set missed 0
foreach key [lsort -dictionary [dict keys $uncovered]] {
  lassign [split $key ,] column row
  set names [dict get $uncovered $key]
  incr missed [llength $names]
  puts [format "tile %4.0f,%4.0f um  %5d instances beyond %.0f um of a tied group, first %s" \
          [expr {$column * $reach_um}] [expr {$row * $reach_um}] [llength $names] $reach_um [lindex $names 0]]
}
if {$logic_count == 0} {
  puts "spare_uncovered unreadable: no logic instances in $::env(CHECK_DEF)"
  exit 1
}
if {$missed > 0} {
  puts [format "spare_uncovered %d of %d instances beyond %.0f um, %d tied groups named %s*" \
          $missed $logic_count $reach_um $tied_groups $spare_prefix]
  exit 1
}
puts [format "spare_uncovered 0 of %d instances beyond %.0f um, %d tied groups named %s*" \
        $logic_count $reach_um $tied_groups $spare_prefix]
