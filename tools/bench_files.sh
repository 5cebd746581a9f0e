# ============================================================================
# bench_files.sh  File list of the testbench for the simulator
# ============================================================================
#
# Sourced by the bench scripts. The design's and the bench's sources come
# from design.json. The kit's pad and cell models are added because the
# simulator has no built-in view of them. The cell library is read as a
# library, so only the cells that the design places are compiled.

bench_file_list() {
  kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
  echo "-DFUNCTIONAL"
  echo "+incdir+tb"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
}
