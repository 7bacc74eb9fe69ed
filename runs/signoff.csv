name,figure,value
upwind_fec,bench_line_gbps,53.192
upwind_fec,cell_area_um2,8940.56
upwind_fec,core_area_um2,32945.2
upwind_fec,die_area_um2,36185.9
upwind_fec,excepted_endpoints,1776
upwind_fec,exceptions,7
upwind_fec,hold_slack_ns,0.003858
upwind_fec,max_delays_ns,11.111
upwind_fec,period_ns,1.111
upwind_fec,power_mw,85.9132
upwind_fec,setup_slack_ns,0.040771
upwind_fec,synth_cells,52143
upwind_fec,timed_endpoints,50014
upwind_fec,wire_length_um,522989
