# ==============================================================================
# pdn.tcl  Core ring, top-metal grid and SRAM straps
# ==============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $pnr_dir/1_floorplan.odb
read_constraints $::env(SDC)

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

# TopMetal2 lines wider than 5 um need 5 um to a parallel neighbour over 50 um,
# so ring and straps keep 6 um and more between nets. A supply pad's two pins
# lie 4.95 um apart, and their straps to the ring run side by side, so the
# ring keeps 20 um from the core to hold that run under 50 um.
set ring_width    10.0
set ring_spacing  6.0
set ring_offset   20.0
set strap_width   6.0
set strap_pitch   75.6
set strap_offset  18.9

define_pdn_grid -name core_grid -voltage_domains CORE

add_pdn_ring -grid core_grid \
  -layers       {TopMetal2 TopMetal1} \
  -widths       $ring_width \
  -spacings     $ring_spacing \
  -core_offsets $ring_offset \
  -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ==============================================================================
# SRAM grid
# ==============================================================================

# The SRAM supply pins run upright on Metal4 over the whole macro; Metal5
# straps cross all of them and carry the supply up to TopMetal1.
define_pdn_grid -macro -name sram_grid \
  -cells $sram_masters \
  -voltage_domains CORE \
  -grid_over_boundary \
  -halo 0

add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -pitch 30.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# ==============================================================================
# Checks
# ==============================================================================

check_supply_pins
check_power_grid -net VDD -floorplanning -error_file $pnr_dir/2_pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $pnr_dir/2_pdn_vss.rpt

write_db  $pnr_dir/2_pdn.odb
write_def $pnr_dir/2_pdn.def
