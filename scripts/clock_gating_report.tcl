# ==============================================================================
# clock_gating_report.tcl  Clock gate or root driving each clock sink
# ==============================================================================

foreach name {GATING_LAYOUT GATING_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock_gating_failed $name not set"
    exit 1
  }
}
set ::env(CHECK_DEF) $::env(GATING_LAYOUT)
source scripts/read_layout.tcl

# ------------------------------------------------------------------------------
# Walk of the clock nets
# ------------------------------------------------------------------------------

# Buffers, inverters and delay cells pass the clock on unchanged. A gate
# becomes the driver of every sink below it.
proc clock_sinks {net driver kind} {
  global visited sinks
  if {[info exists visited([$net getName])]} {
    return
  }
  set visited([$net getName]) 1
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    set name   [string map {\\ {}} [$inst getName]]
    set below  {}
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set below [list $driver $kind]
    } elseif {[regexp {^sg13g2_s?lgcp} $master] && [[$term getMTerm] getName] eq "CLK"} {
      lappend sinks [list $name $master $kind $driver]
      set below [list $name gate]
    } else {
      lappend sinks [list $name $master $kind $driver]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        clock_sinks [$output getNet] {*}$below
      }
    }
  }
}

set sinks {}
foreach port {core_clk onfi_clk host_in_clk} {
  set pad_net [[$block findBTerm $port] getNet]
  foreach term [$pad_net getITerms] {
    set pad [$term getInst]
    foreach output [$pad getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        clock_sinks [$output getNet] [string map {\\ {}} [$pad getName]] root
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Listing and summary
# ------------------------------------------------------------------------------

set listing [open $::env(GATING_OUT) w]
set gates 0
foreach sink [lsort -unique $sinks] {
  puts $listing [join $sink " "]
  lassign $sink name master kind driver
  if {[regexp {^sg13g2_s?lgcp} $master]} {
    incr gates
  }
  if {[regexp {^sg13g2_s?df} $master]} {
    incr flops($kind)
    if {$kind eq "root"} {
      incr by_root($driver)
    }
  }
}
close $listing

puts [format "%-24s %7d" "clock gates" $gates]
puts [format "%-24s %7d" "flops behind a gate" $flops(gate)]
puts [format "%-24s %7d" "flops on a root" $flops(root)]
foreach root [lsort [array names by_root]] {
  puts [format "  %-22s %7d" $root $by_root($root)]
}
