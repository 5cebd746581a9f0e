name,figure,value
nfe_chip,bench_first_data_onfi_clocks,2
nfe_chip,bench_page_fill_host_clocks,2181
nfe_chip,bench_page_out_onfi_clocks,2176
nfe_chip,bench_peak_end_ns,2.85854e+06
nfe_chip,bench_peak_start_ns,2.63469e+06
nfe_chip,cell_area_um2,913648
nfe_chip,core_area_um2,3.53929e+06
nfe_chip,die_area_um2,6.98545e+06
nfe_chip,excepted_endpoints,7879
nfe_chip,exceptions,28
nfe_chip,hold_slack_ns,0.069193
nfe_chip,max_delays_ns,78.333
nfe_chip,multicycles,-1
nfe_chip,period_ns,8.333
nfe_chip,power_mw,29.3242
nfe_chip,setup_slack_ns,-4.49609
nfe_chip,synth_cells,30605
nfe_chip,timed_endpoints,68847
nfe_chip,wire_length_um,3.90353e+06
