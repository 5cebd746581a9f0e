# ==============================================================================
# pads.tcl  Pad ring, corners, I/O fillers and bond pads
# ==============================================================================

# ------------------------------------------------------------------------------
# Pad order by side
# ------------------------------------------------------------------------------

# West and east run south to north, north and south run west to east. The
# supply pads beside the keep-out take the places where signals would have to
# detour around it.
set pad_sides {
  IO_WEST {
    u_pad_onfi_rb_n_1   u_pad_onfi_rb_n_0   u_pad_onfi_ce_n_1   u_pad_onfi_ce_n_0
    u_pad_onfi_cle      u_pad_onfi_ale      u_pad_onfi_wr_n     u_pad_iovss_west
    u_pad_onfi_dq_0     u_pad_onfi_dq_1     u_pad_onfi_dq_2     u_pad_onfi_dq_3
    u_pad_onfi_clk      u_pad_onfi_dqs      u_pad_onfi_dq_4     u_pad_onfi_dq_5
    u_pad_onfi_dq_6     u_pad_onfi_dq_7     u_pad_iovdd_west    u_pad_onfi_wp_n
    u_pad_vss_west0     u_pad_vdd_west0
  }
  IO_NORTH {
    u_pad_vdd_north0       u_pad_vss_north0       u_pad_host_out_stop
    u_pad_host_out_data_0  u_pad_host_out_data_1  u_pad_host_out_data_2
    u_pad_host_out_data_3  u_pad_host_out_data_4  u_pad_host_out_data_5
    u_pad_host_out_data_6  u_pad_host_out_data_7  u_pad_host_out_clk
    u_pad_host_out_data_8  u_pad_host_out_data_9  u_pad_host_out_data_10
    u_pad_host_out_data_11 u_pad_host_out_data_12 u_pad_host_out_data_13
    u_pad_host_out_data_14 u_pad_host_out_data_15 u_pad_host_out_valid
  }
  IO_EAST {
    u_pad_vss_east0        u_pad_host_in_stop     u_pad_host_in_valid
    u_pad_host_in_data_0   u_pad_host_in_data_1   u_pad_host_in_data_2
    u_pad_host_in_data_3   u_pad_host_in_data_4   u_pad_host_in_data_5
    u_pad_host_in_data_6   u_pad_host_in_data_7   u_pad_host_in_clk
    u_pad_host_in_data_8   u_pad_host_in_data_9   u_pad_host_in_data_10
    u_pad_host_in_data_11  u_pad_host_in_data_12  u_pad_host_in_data_13
    u_pad_host_in_data_14  u_pad_host_in_data_15  u_pad_vdd_east0
  }
  IO_SOUTH {
    u_pad_vdd_south0   u_pad_spi_sclk     u_pad_spi_cs_n     u_pad_spi_mosi
    u_pad_spi_miso     u_pad_vss_south0   u_pad_iovss_south  u_pad_rst_n
    u_pad_core_clk     u_pad_test_mode    u_pad_iovdd_south  u_pad_vdd_south1
    u_pad_scan_en      u_pad_bist_mode    u_pad_bist_done    u_pad_bist_fail
    u_pad_vss_south1
  }
}

# ------------------------------------------------------------------------------
# Supply nets of the ring
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# ------------------------------------------------------------------------------
# Pad rows
# ------------------------------------------------------------------------------

make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site   sg13g2_ioSite \
  -corner_site     sg13g2_ioSite \
  -offset          [expr {$seal_zone + $bond_pad}]

# ------------------------------------------------------------------------------
# Pads, spread evenly between the corners
# ------------------------------------------------------------------------------

# Every pad keeps a gap of at least pad_gap_min to its neighbours and to the
# corners, filled below, because some supply pads of the kit break its rules
# where they abut another pad.
set pad_count 0
set side_start [expr {$seal_zone + $bond_pad + $corner_size}]
set side_length [expr {$die_size - 2 * $side_start}]
foreach {row pads} $pad_sides {
  set gap [expr {($side_length - [llength $pads] * $pad_width) / ([llength $pads] + 1)}]
  if {$gap < $pad_gap_min} {
    error "$row: [llength $pads] pads do not fit on $side_length um"
  }
  set index 0
  foreach pad $pads {
    if {[$block findInst $pad] eq "NULL"} {
      error "pad $pad is not in the netlist"
    }
    set offset [expr {round($side_start + $gap + $index * ($pad_width + $gap))}]
    place_pad -row $row -location $offset $pad
    incr index
    incr pad_count
  }
}

set netlist_pads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [string match u_pad_* [$inst getName]]} {
    incr netlist_pads
  }
}
if {$netlist_pads != $pad_count} {
  error "the netlist holds $netlist_pads pads, the ring places $pad_count"
}

# ------------------------------------------------------------------------------
# Corners, fillers, bond pads
# ------------------------------------------------------------------------------

place_corners sg13g2_Corner

set io_fillers {
  sg13g2_Filler10000
  sg13g2_Filler4000
  sg13g2_Filler2000
  sg13g2_Filler1000
  sg13g2_Filler400
  sg13g2_Filler200
}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

# The bond pad lies outside the pad cell, between the ring and the seal ring.
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad}]] u_pad_*

# The top ports land on the bond pads' TopMetal2, above the signal layers.
# A signal port keeps its place and takes the bond pad's Metal5 instead, so
# no signal shape lies over Metal5. Supply ports stay on TopMetal2.
set port_layer [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $port_layer {*}$box
    }
    $moved setPlacementStatus $status
  }
}

remove_io_rows
global_connect
