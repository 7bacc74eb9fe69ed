name,figure,value
upwind_fec,bench_line_gbps,53.186
upwind_fec,cell_area_um2,8856.62
upwind_fec,core_area_um2,33880
upwind_fec,die_area_um2,37165.5
upwind_fec,excepted_endpoints,3200
upwind_fec,exceptions,6
upwind_fec,hold_slack_ns,-0.004442
upwind_fec,max_delays_ns,1.111
upwind_fec,period_ns,1.111
upwind_fec,power_mw,85.0971
upwind_fec,setup_slack_ns,-0.067121
upwind_fec,synth_cells,51697
upwind_fec,timed_endpoints,50010
upwind_fec,wire_length_um,505744
