# ==============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ==============================================================================

# ------------------------------------------------------------------------------
# Scan setup
# ------------------------------------------------------------------------------

set scan_chain_count 8
set scan_enable_pad  u_pad_scan_en
set scan_in_pad      u_pad_host_in_data_%d
set scan_out_cell    u_scan_out_tie_%d
set scan_band_height 40.0

set scan_flop_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# Clock pads and the domain that each one starts. Chains are numbered from
# west to east in this order, to match the scan-out pads along the north side.
set clock_domains {
  u_pad_onfi_clk    onfi
  u_pad_core_clk    core
  u_pad_host_in_clk host
}

# Every synchronizer wrapper names its first stage stage1.
set first_stage_pattern {(^|\.)stage1($|[^0-9A-Za-z_])}

proc pad_output_net {pad} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "scan: no instance $pad"
  }
  set net [[$inst findITerm p2c] getNet]
  if {$net eq "NULL"} {
    error "scan: $pad/p2c drives no net"
  }
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Swap flops for scan flops
# ------------------------------------------------------------------------------

# The database swaps masters only between cells with the same pins, so the
# scan flop is made anew under the old name and takes over its connections.
proc replace_flop {inst scan_master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  return $scan_inst
}

proc scan_replace_flops {} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [pad_output_net $::scan_enable_pad]

  set swapped 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $::scan_flop_map $master_name]} {
      set inst [replace_flop $inst [$db findMaster [dict get $::scan_flop_map $master_name]]]
      incr swapped
    }
    # Clock gates have a scan enable too, which the netlist already drives.
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      continue
    }
    if {[$enable getNet] ne "NULL"} {
      $enable disconnect
    }
    $enable connect $enable_net
    incr scan_flops
  }
  puts "scan: $swapped flops swapped, $scan_flops scan flops on [$enable_net getName]"
}

# ------------------------------------------------------------------------------
# Clock domain and edge of a flop
# ------------------------------------------------------------------------------

# Walks from the clock pin back to a clock pad through buffers, inverters and
# clock gates. An odd number of inverters makes a negative-edge flop.
proc flop_clock {flop} {
  set net [net_of $flop CLK]
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[dict exists $::clock_domains $name]} {
      return [list [dict get $::clock_domains $name] $inverted]
    }
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
      set net [net_of $inst A]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set net [net_of $inst A]
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      set net [net_of $inst CLK]
    } else {
      error "scan: the clock of [$flop getName] passes $name ($master)"
    }
  }
  error "scan: no clock pad found for [$flop getName]"
}

# ------------------------------------------------------------------------------
# Chain order by location
# ------------------------------------------------------------------------------

# Bands of scan_band_height run south to north; the walk turns at each band
# end, so that consecutive flops stay close together.
proc serpentine {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int($y / ($::scan_band_height * $::dbu))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc chain_counts {domain_sizes} {
  set total 0
  dict for {domain size} $domain_sizes {
    incr total $size
  }
  set counts {}
  set given 0
  dict for {domain size} $domain_sizes {
    set count [expr {max(1, int($::scan_chain_count * $size / double($total)))}]
    dict set counts $domain $count
    incr given $count
  }
  # Remaining chains go to the domain with the longest chains.
  while {$given < $::scan_chain_count} {
    set longest ""
    set longest_length 0
    dict for {domain size} $domain_sizes {
      set length [expr {$size / double([dict get $counts $domain])}]
      if {$length > $longest_length} {
        set longest $domain
        set longest_length $length
      }
    }
    dict incr counts $longest
    incr given
  }
  if {$given > $::scan_chain_count} {
    error "scan: [dict size $domain_sizes] domains need $given chains"
  }
  return $counts
}

# ------------------------------------------------------------------------------
# Stitch chains
# ------------------------------------------------------------------------------

# Port cells beside the pads are under dont_touch, which also bars new wiring.
proc connect_to_net {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
}

proc flop_output_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$flop getId]"]
    connect_to_net $q $net
  }
  return $net
}

proc stitch_scan_chains {report_file} {
  set block [ord::get_db_block]

  # Scan flops by domain, negative-edge ones apart
  set domain_flops {}
  dict for {pad domain} $::clock_domains {
    dict set domain_flops $domain {rise {} fall {}}
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
      continue
    }
    lassign [flop_clock $inst] domain inverted
    set edge [expr {$inverted ? "fall" : "rise"}]
    dict with domain_flops $domain {
      lappend $edge $inst
    }
  }

  set domain_sizes {}
  dict for {domain flops} $domain_flops {
    set size [expr {[llength [dict get $flops rise]] + [llength [dict get $flops fall]]}]
    if {$size > 0} {
      dict set domain_sizes $domain $size
    }
  }
  set counts [chain_counts $domain_sizes]

  # Split each domain into vertical strips of equal flop count, west to east
  set chains {}
  dict for {domain count} $counts {
    foreach edge {fall rise} {
      set by_x {}
      foreach flop [dict get $domain_flops $domain $edge] {
        lappend by_x [list [lindex [$flop getLocation] 0] $flop]
      }
      set by_x [lsort -integer -index 0 $by_x]
      set size [llength $by_x]
      for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $size / $count}]
        set last  [expr {($strip + 1) * $size / $count - 1}]
        set strip_flops {}
        foreach item [lrange $by_x $first $last] {
          lappend strip_flops [lindex $item 1]
        }
        dict lappend parts "$domain $strip" [serpentine $strip_flops]
      }
    }
    for {set strip 0} {$strip < $count} {incr strip} {
      lassign [dict get $parts "$domain $strip"] falling rising
      lappend chains [list $domain [concat $falling $rising]]
    }
  }

  set report [open $report_file w]
  set index 0
  foreach chain $chains {
    lassign $chain domain flops
    set scan_in_net [pad_output_net [format $::scan_in_pad $index]]
    set out_cell [$block findInst [format $::scan_out_cell $index]]
    if {$out_cell eq "NULL"} {
      error "scan: no cell [format $::scan_out_cell $index]"
    }

    # No chain may end on the first stage of a synchronizer.
    set last_index [expr {[llength $flops] - 1}]
    for {set i $last_index} {$i >= 0} {incr i -1} {
      if {![regexp $::first_stage_pattern [[lindex $flops $i] getName]]} {
        break
      }
    }
    if {$i < 0} {
      error "scan: chain $index holds only synchronizer first stages"
    }
    if {$i != $last_index} {
      set tail [lindex $flops $i]
      set flops [concat [lreplace $flops $i $i] [list $tail]]
    }

    set previous $scan_in_net
    foreach flop $flops {
      connect_to_net [$flop findITerm SCD] $previous
      set previous [flop_output_net $flop]
    }

    # The scan-out buffer's input was tied low in the netlist.
    set out_pin [$out_cell findITerm A]
    set tie_net [$out_pin getNet]
    connect_to_net $out_pin $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match sg13g2_tie* [[$tie_cell getMaster] getName]]} {
        odb::dbInst_destroy $tie_cell
      }
      odb::dbNet_destroy $tie_net
    }

    set falling 0
    foreach flop $flops {
      lassign [flop_clock $flop] flop_domain inverted
      incr falling $inverted
    }
    puts $report [format "chain %d  domain %-4s  flops %5d  falling %3d  in %s  first %s  last %s  out %s" \
      $index $domain [llength $flops] $falling [$scan_in_net getName] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName] [$out_cell getName]]
    incr index
  }
  close $report

  if {$index != $::scan_chain_count} {
    error "scan: stitched $index chains, not $::scan_chain_count"
  }
}
