# ============================================================================
# bench_files.sh  File list of the testbench for the simulator
# ============================================================================
#
# Sourced by the bench scripts. The design's sources come from design.json
# when it is there, else from rtl/ with the package first. The kit's pad and
# cell models are added because the simulator has no built-in view of them.

bench_file_list() {
  kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
  echo "-DFUNCTIONAL"
  echo "+incdir+tb"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  if [ -f design.json ]; then
    python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'
  else
    echo rtl/nfe_pkg.sv
    ls rtl/*.sv | grep -v '^rtl/nfe_pkg.sv$'
  fi
  echo tb/sram_fault_models.sv
  echo model/nfe_model.sv
  echo tb/spi_master.sv
  echo tb/onfi_controller.sv
  echo tb/fpga_link.sv
  echo tb/nfe_tb.sv
}
