# ==============================================================================
# eco_steps.tcl  Opening and closing a repair on the routed database
# ==============================================================================

# A repair on the routed database changes few cells. Fill and decap give their
# sites back, and every placed cell is locked, so that only new and resized
# cells move in legalization; only the nets of those cells are routed again.

proc eco_open {} {
  set block [ord::get_db_block]
  set ::eco_masters [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  set ::eco_standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::eco_standing $inst
    }
  }
  global_route -start_incremental
}

# The cells that are new or have another master since eco_open
proc eco_changed_cells {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_masters $name]
        || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

proc eco_close {stage fill_prefix} {
  # A resized cell may have grown into its neighbours, so it moves as well.
  foreach inst $::eco_standing {
    if {[dict get $::eco_masters [$inst getName]] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $::eco_standing {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets of new and resized cells lose their wires and are routed again.
  set changed [eco_changed_cells]
  set touched [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $changed] new or resized cells, [dict size $touched] nets routed again"
  global_route -end_incremental

  place_decap_and_fill $fill_prefix
  global_connect
  check_supply_pins

  detailed_route \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    Metal5 \
    -output_drc           $::pnr_dir/${stage}_drc.rpt \
    -droute_time_limit    3600 \
    -verbose              1

  check_placement -verbose
  check_antennas
}
