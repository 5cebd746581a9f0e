# ==============================================================================
# eco_spares.tcl  Metal-only change on the release layout through spare cells
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(BASE_ODB)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ==============================================================================
# Release state
# ==============================================================================

# Every placement is fixed, so that no base layer can change
set placed 0
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {PLACED LOCKED FIRM COVER}} {
    $inst setPlacementStatus LOCKED
    incr placed
  }
}
puts "eco: $placed instances locked"

# ==============================================================================
# Pin access of a net that keeps its wires
# ==============================================================================

# A net with wires on Metal5 keeps them, and loses only the stack of Via1,
# Metal2 and Via2 that reached a pin moved to another net. The router wrote
# every net as single-statement paths, which are copied one by one; any other
# form of wire stops the stage rather than being copied wrongly.
proc wire_statements {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set statements {}
  set current {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      if {[llength $current] > 0} {
        lappend statements $current
      }
      set current [list [list path [$decoder getLayer] [$decoder getWireType]]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend current [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend current [list point_ext {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend current [list via [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend current [list rect {*}[$decoder getRect]]
    } else {
      error "eco: wire of [[$wire getNet] getName] holds decoder code $op, which this stage does not copy"
    }
  }
  if {[llength $current] > 0} {
    lappend statements $current
  }
  return $statements
}

# Layer name and points of a statement: a via sits at its last point
proc statement_shape {statement} {
  set layer [[lindex $statement 0 1] getName]
  set points {}
  set via ""
  foreach item [lrange $statement 1 end] {
    switch [lindex $item 0] {
      point - point_ext { lappend points [lrange $item 1 2] }
      via { set via [[lindex $item 1] getName] }
    }
  }
  return [list $layer $points $via]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc drop_pin_access {net boxes} {
  set wire [$net getWire]
  set statements [wire_statements $wire]

  # Via1 statements on the lost pins, then the Metal2 and Metal3 wires,
  # patches and vias that climb from them to Metal4, which stays
  set dropped {}
  set reach {}
  foreach statement $statements {
    lassign [statement_shape $statement] layer points via
    if {[string match Via1* $via]} {
      foreach box $boxes {
        if {[inside [lindex $points end] $box]} {
          lappend dropped $statement
          lappend reach [lindex $points end]
        }
      }
    }
  }
  foreach level {Metal2 Via2 Metal3 Via3} {
    foreach statement $statements {
      if {$statement in $dropped} continue
      lassign [statement_shape $statement] layer points via
      set hit 0
      foreach point $points {
        if {$point in $reach} {
          set hit 1
        }
      }
      if {!$hit} continue
      if {($via eq "" && $layer eq $level) || [string match ${level}_* $via]} {
        lappend dropped $statement
        lappend reach {*}$points
      }
    }
  }
  if {[llength $dropped] == 0} {
    error "eco: no pin access of [$net getName] found on the moved pins"
  }

  # Copy the rest
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    if {$statement in $dropped} continue
    lassign [lindex $statement 0] - layer type
    $encoder newPath $layer $type
    foreach item [lrange $statement 1 end] {
      switch [lindex $item 0] {
        point     { $encoder addPoint [lindex $item 1] [lindex $item 2] }
        point_ext { $encoder addPoint [lindex $item 1] [lindex $item 2] [lindex $item 3] }
        via       { $encoder addTechVia [lindex $item 1] }
        rect      { $encoder addRect {*}[lrange $item 1 4] }
      }
    }
  }
  $encoder end
  puts "eco: net [$net getName] keeps [expr {[llength $statements] - [llength $dropped]}] of [llength $statements] wire statements"
}

# ==============================================================================
# Patch
# ==============================================================================

# The patch names spare and register pins and the nets they move to, as
# flow/eco_cones.py wrote it from the new netlist.
set upper {}
set moves {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set words [split [string trim $line]]
  switch [lindex $words 0] {
    upper   { lappend upper [lindex $words 1] }
    connect { lappend moves [lrange $words 1 3] }
  }
}
close $patch

set touched [dict create]
set lost [dict create]

proc move_pin {inst_name pin_name net_name} {
  global block touched lost upper
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }

  # spares and their tie nets are dont_touch, which holds off repair but
  # also the change; it is set again once the pin is moved
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_name [string map {\\ ""} [$old getName]]
    dict set touched $old_name $old
    if {$old_name in $upper} {
      set box [$iterm getBBox]
      dict lappend lost $old_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set touched $net_name $net
}

proc upper_move {move} {
  global block upper
  lassign $move inst_name pin_name net_name
  set old [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  set old_name [expr {$old eq "NULL" ? "" : [string map {\\ ""} [$old getName]]}]
  return [expr {$net_name in $upper || $old_name in $upper}]
}

# Moves that leave nets with wires on Metal5 alone come first, and every net
# they touch is routed again on Metal1 to Metal4. The global route guides
# them there, and then sees no more changes.
global_route -start_incremental
set later {}
foreach move $moves {
  if {[upper_move $move]} {
    lappend later $move
  } else {
    move_pin {*}$move
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal Metal1-Metal4 -clock Metal1-Metal4
global_route -end_incremental

# A net with wires on Metal5 keeps them and loses only the access to the
# pins that it gives up, so that the router adds to it and does not route
# it anew
foreach move $later {
  move_pin {*}$move
}
dict for {name wires} $lost {
  drop_pin_access [dict get $touched $name] $wires
}
puts "eco: [llength $moves] pins moved, [llength $later] of them on nets with wires on Metal5, [dict size $touched] nets touched"

# ==============================================================================
# Routing on Metal1 to Metal4
# ==============================================================================

# The detailed router keeps Metal5 as its top layer, since a lower top layer
# would send every net with wire on Metal5 round again. It must load the
# standing wires and route the touched nets alone, on their guides' layers;
# the router's own options for that come from a hook, whose names
# ECO_ROUTE_HOOK gives, and the stage stops without one.
set touched_nets [dict keys $touched]
set route_options {}
if {![info exists ::env(ECO_ROUTE_HOOK)]} {
  error "eco: no router hook (ECO_ROUTE_HOOK) to keep the standing wires"
}
source $::env(ECO_ROUTE_HOOK)

detailed_route \
  -bottom_routing_layer Metal1 \
  -top_routing_layer    Metal5 \
  -output_drc           $pnr_dir/8_patch_drc.rpt \
  -droute_time_limit    1800 \
  -verbose              1 \
  {*}$route_options

check_placement -verbose
check_antennas

# ==============================================================================
# Views and timing
# ==============================================================================

write_db      $pnr_dir/8_patch.odb
write_def     $pnr_dir/8_patch.def
write_verilog $pnr_dir/8_patch.v

read_extracted_parasitics $pnr_dir/8_patch.spef
report_clock_properties
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
