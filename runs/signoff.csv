name,figure,value
nfe_chip,bench_first_data_onfi_clocks,2
nfe_chip,bench_page_fill_host_clocks,2181
nfe_chip,bench_page_out_onfi_clocks,2176
nfe_chip,bench_peak_end_ns,2.86388e+06
nfe_chip,bench_peak_start_ns,2.63981e+06
nfe_chip,cell_area_um2,960376
nfe_chip,core_area_um2,3.07045e+06
nfe_chip,core_power_mw,20.4465
nfe_chip,die_area_um2,6.32522e+06
nfe_chip,excepted_endpoints,15052
nfe_chip,exceptions,41
nfe_chip,hold_slack_ns,0.068007
nfe_chip,max_delays_ns,279.333
nfe_chip,multicycles,-1
nfe_chip,period_ns,8.333
nfe_chip,power_mw,41.9266
nfe_chip,setup_slack_ns,0.154994
nfe_chip,synth_cells,32215
nfe_chip,timed_endpoints,59110
nfe_chip,wire_length_um,3.69078e+06
