run,stage,wns_ns,core_clk_wns_ns,onfi_clk_wns_ns,host_clk_wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2
place_01_core_size_a,place,,,,,,,,,813253
place_01_core_size_b,place,-6.210,,,,-163.510,-0.548,14147,,813353
place_02_spine_160,place,-6.210,,,,-174.777,-0.676,12927,,814260
place_02_spine_channels,place,-6.223,,,,-801.538,-0.507,68457,,814659
place_02_spine_density,place,-6.210,,,,-161.651,-0.665,8058,,811192
place_03_select_regions,place,-6.210,,,,-152.625,-0.520,8432,,816602
place_03_select_regions_final,place,-6.210,,,,-367.209,-0.552,4404,,825746
route_01_first_layout,route,-4.728,,,,-70.420,-1.717,,0,
route_02_signoff_run1,signoff,-4.436,,,,-67.620,0.075,6739,268,898550
route_02_signoff_run2,signoff,-4.517,,,,-70.810,0.072,4790,3,913580
route_02_signoff_run3,signoff,-4.496,,,,-70.360,0.069,4790,0,913650
route_02_signoff_run4,signoff,-4.800,,,,-73.610,0.011,,0,915170
place_04_old_select,place,,-1.850,,,,,24881,,
place_04_pair_select,place,,-0.830,,,,,24090,,
place_04_pair_regions,place,,-0.880,,,,,6148,,
place_04_grant_copies,place,,0.280,,,,,3072,,
route_03_signoff_run5,signoff,0.259,0.687,0.400,0.259,0.000,-0.118,5067,2,911371
route_03_signoff_run6,signoff,0.243,0.780,0.308,0.243,0.000,0.017,,1,927620
route_03_signoff_run7,signoff,0.242,0.786,0.242,0.259,0.000,0.014,,0,926266
route_04_trial4,signoff_partial,0.185,0.793,0.185,0.275,0.000,-0.042,,,
route_04_run8,signoff,0.213,0.539,0.213,0.318,0.000,0.024,,0,934824
route_04_run9,signoff,0.213,0.539,0.213,0.318,0.000,0.024,,0,934824
eco_01_column_stop,bench,,,,,,,,,
eco_02_patch,eco,0.211,,,,0.000,0.097,,0,934824
eco_03_run10,signoff,0.213,0.538,0.213,0.318,0.000,0.024,,0,934824
dft_01_capture,signoff_timing,8.313,,,,0.000,0.094,,,
dft_02_patterns,patterns,,,,,,,,,
dft_03_run11,signoff,0.213,,,,0.000,0.024,,0,934824
dft_04_run12,signoff,0.213,,,,0.000,0.024,,0,934824
dft_05_shift_grading,patterns,,,,,,,,,
dft_06_sram_run1,patterns,,,,,,,,,
dft_06_sram_run2,patterns,,,,,,,,,
dft_07_compaction_run3,patterns,,,,,,,,,
dft_08_run13,signoff,0.213,,,,0.000,0.024,,0,934824
power_01_breakdown,power,,,,,,,,,
power_02_cts_estimate,cts,0.225,,,,0.000,0.100,,,
route_05_downsize_margin030,route,0.221,,,,0.000,0.100,,0,
route_05_final,final,-0.315,,,,-3.161,0.080,,0,
route_05_eco,eco,0.293,,,,0.000,0.100,,0,
route_06_run14,signoff,0.293,,,,0.000,0.030,,0,947048
route_07_trial_eco,eco,0.253,,,,0.000,0.083,,0,
route_07_run15,signoff,0.254,,,,0.000,0.055,,0,968661
route_07_run16,signoff,0.134,,,,0.000,-0.235,,0,963965
route_07_fix_timing,signoff timing only,0.155,,,,0.000,-0.188,,,
route_08_trial_shift_eco,shift eco,,,,,,0.070,,,
route_08_run17,signoff,0.155,,,,0.000,0.068,,0,960376
