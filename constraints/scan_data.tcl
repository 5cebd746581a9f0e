# ============================================================================
# scan_data.tcl  Scan data checks while scan_en is held low
# ============================================================================

# The kit's scan flops check SCD against CLK whatever SCE holds, so case
# analysis on scan_en cannot remove those checks. With scan_en held low no
# value on a scan data pin is ever captured, so the checks are disabled in the
# modes that hold it low. The equivalence check proves the chip with scan_en
# at 0 equal to the RTL, which has no scan path. Shift mode times every scan
# data pin.
set_disable_timing -from CLK -to SCD [get_cells -of_objects [get_pins -hierarchical */SCD]]
