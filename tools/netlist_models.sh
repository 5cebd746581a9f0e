# ============================================================================
# netlist_models.sh  Cell models and file list of netlist simulations
# ============================================================================
#
#   . tools/netlist_models.sh; netlist_file_list OUT_DIR NETLIST BENCH
#
# The cells are written from the typical Liberty by Yosys, because the kit's
# own models have zero-delay flops that race the clock tree in an
# event-driven simulator and lose bits. The clock gate, which Liberty does
# not describe, and the bond pad come from tb/scan/.

netlist_file_list() {
  kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
  yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir \
    $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $1/cells.v"

  cat > "$1/files.f" <<LIST
$kit/sg13g2_io/verilog/sg13g2_io.v
$1/cells.v
tb/scan/sg13g2_slgcp_1.sv
tb/scan/bondpad_70x70.sv
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$2
$3
LIST
}
