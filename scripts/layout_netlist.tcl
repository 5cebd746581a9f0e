# ==============================================================================
# layout_netlist.tcl  Verilog netlist written from a layout
# ==============================================================================

foreach name {NETLIST_LAYOUT NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "layout_netlist_failed $name not set"
    exit 1
  }
}

set ::env(CHECK_DEF) $::env(NETLIST_LAYOUT)
source scripts/read_layout.tcl

# Fill, decap, tap and the pad ring's spacers have supply pins only and no
# simulation model, so they are left out.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "layout_netlist [llength $physical] physical masters left out"
