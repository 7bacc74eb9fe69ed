name,figure,value
upwind_fec,bench_line_gbps,53.192
upwind_fec,cell_area_um2,9051.92
upwind_fec,core_area_um2,32945.2
upwind_fec,die_area_um2,36185.9
upwind_fec,excepted_endpoints,1772
upwind_fec,exceptions,7
upwind_fec,hold_slack_ns,0.002012
upwind_fec,max_delays_ns,11.111
upwind_fec,period_ns,1.111
upwind_fec,power_mw,86.0829
upwind_fec,setup_slack_ns,0.040207
upwind_fec,synth_cells,51648
upwind_fec,timed_endpoints,49950
upwind_fec,wire_length_um,524651
