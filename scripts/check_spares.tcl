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

# A spare is named PREFIX<group>_<kind>. A group counts only when every input
# of every member sits on a supply net or on a net that only tie cells drive.
# Every group must also hold a flop (a member with CLK and Q), whose clock is
# tied low, so that it stays outside the chains and the clock trees.
proc input_tied {iterm {level any}} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return [expr {$level eq "any" || [$net getSigType] eq "GROUND"}]
  }
  set drivers 0
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set master_name [[[$other getInst] getMaster] getName]
      if {![string match [expr {$level eq "any" ? "sg13g2_tie*" : "sg13g2_tielo"}] $master_name]} {
        return 0
      }
      incr drivers
    }
  }
  return [expr {$drivers > 0 && [llength [$net getBTerms]] == 0}]
}

set groups [dict create]
set kinds [dict create]
set flop_faults {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![string match "${spare_prefix}*" $name]} continue
  set rest [string range $name [string length $spare_prefix] end]
  set group [lindex [split $rest _/] 0]
  set kind  [string range $rest [expr {[string length $group] + 1}] end]
  dict incr kinds $kind
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![input_tied $iterm]} {
      set tied 0
    }
  }
  set flop [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
  if {$flop} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {![input_tied $iterm [expr {$pin eq "CLK" ? "low" : "any"}]]} {
        lappend flop_faults "$name/$pin"
      }
    }
  }
  set box [$inst getBBox]
  if {![dict exists $groups $group]} {
    dict set groups $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 1 {} 0]
  }
  lassign [dict get $groups $group] x0 y0 x1 y1 count all_tied masters flops
  dict set groups $group [list \
    [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}] \
    [expr {$count + 1}] [expr {$all_tied && $tied}] \
    [lappend masters [[$inst getMaster] getName]] [expr {$flops + $flop}]]
}

# Tied groups go into tiles of the reach, so each instance looks at nine tiles.
set tiles [dict create]
set tied_groups 0
set flop_groups 0
set flopless {}
foreach group [lsort -dictionary [dict keys $groups]] {
  lassign [dict get $groups $group] x0 y0 x1 y1 count all_tied masters flops
  puts [format "group %-8s %3d cells at (%.1f, %.1f)  %s  %s  %s" $group $count \
          [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] \
          [expr {$all_tied ? "tied" : "NOT TIED"}] [expr {$flops > 0 ? "flop" : "NO FLOP"}] \
          [join [lsort -unique $masters] " "]]
  if {$flops > 0} {
    incr flop_groups
  } else {
    lappend flopless $group
  }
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

set kind_counts {}
foreach kind [lsort [dict keys $kinds]] {
  lappend kind_counts "$kind [dict get $kinds $kind]"
}
puts [format "spare groups %d, %d with a flop, cells by kind: %s" \
        [dict size $groups] $flop_groups [join $kind_counts ", "]]
foreach pin $flop_faults {
  puts "spare flop input not tied: $pin"
}
if {[llength $flopless] > 0} {
  puts [format "spare_flop_missing %d of %d groups without a flop: %s" \
          [llength $flopless] [dict size $groups] [join $flopless " "]]
}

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
puts [format "spare_uncovered %d of %d instances beyond %.0f um, %d tied groups named %s*" \
        $missed $logic_count $reach_um $tied_groups $spare_prefix]
if {$missed > 0 || [llength $flopless] > 0 || [llength $flop_faults] > 0} {
  exit 1
}
