{
 "top": "nfe_chip",
 "files": [
  "rtl/nfe_pkg.sv",
  "rtl/async_fifo.sv",
  "rtl/bank_pair_select.sv",
  "rtl/bist_lane.sv",
  "rtl/busy_timer.sv",
  "rtl/cdc_mirror.sv",
  "rtl/cdc_pulse.sv",
  "rtl/clk_rst.sv",
  "rtl/clock_gate.sv",
  "rtl/error_injector.sv",
  "rtl/host_link.sv",
  "rtl/host_stop_out.sv",
  "rtl/link_framer.sv",
  "rtl/link_inbound.sv",
  "rtl/link_protocol.sv",
  "rtl/link_receiver.sv",
  "rtl/link_transmitter.sv",
  "rtl/lun_engine.sv",
  "rtl/mbist.sv",
  "rtl/onfi_cdc.sv",
  "rtl/onfi_ddr_out.sv",
  "rtl/onfi_frontend.sv",
  "rtl/page_store.sv",
  "rtl/param_rom.sv",
  "rtl/prog_reader.sv",
  "rtl/program_gather.sv",
  "rtl/read_sequencer.sv",
  "rtl/request_slots.sv",
  "rtl/reset_sync.sv",
  "rtl/spi_regs.sv",
  "rtl/sram_256x32.sv",
  "rtl/sram_512x64.sv",
  "rtl/sync_bit.sv",
  "rtl/sync_assert.sv",
  "rtl/nfe_core.sv",
  "rtl/nfe_chip.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "onfi_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  },
  {
   "port": "host_in_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "nfe_tb",
  "files": [
   "tb/sram_fault_models.sv",
   "model/nfe_model.sv",
   "tb/exception_checks.sv",
   "tb/spi_master.sv",
   "tb/onfi_controller.sv",
   "tb/fpga_link.sv",
   "tb/nfe_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=basic",
   "+test=cache",
   "+test=link_errors",
   "+test=resets",
   "+test=crossings",
   "+test=inject",
   "+test=program",
   "+test=spi",
   "+test=repairs",
   "+test=bist_pass",
   "+test=bist_fault +sram_fault=u_spare1"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/nfe_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "sg13g2_IOPadIn",
  "sg13g2_IOPadOut16mA",
  "sg13g2_IOPadInOut16mA",
  "sg13g2_IOPadTriOut16mA",
  "sg13g2_IOPadVdd",
  "sg13g2_IOPadVss",
  "sg13g2_IOPadIOVdd",
  "sg13g2_IOPadIOVss"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_page_out_onfi_clocks",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
