# ============================================================================
# func_tight.sdc  Functional constraints with a clock slew limit of 1 ps
# ============================================================================

source constraints/func.sdc

# No clock tree can meet this, so every clock pin must be reported.
set_max_transition 0.001 -clock_path [all_clocks]
