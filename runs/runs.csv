run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,instances,note
00,acef86a,place,-239.8,-26697.8,,,,8713,57362,bit-serial CRC data terms in ingress and drain; hold not measured
01,5fb09c1,place,51.3,0.0,-7.1,0.099,,8417,53841,CRC terms and state steps as mask XOR trees; next_seq window compares now limit
02,901a892,place,60.5,0.0,-6.6,0.099,,8423,53976,window test as equality compares; NAK pipeline counts advances; peer test ahead of the select
03,d3ee2fa,place,85.7,0.0,-6.6,0.099,,8390,53819,message sign from the VN data; timer NAK built bit by bit; worst path now the arq_req_nak output
cts_01,f428569,cts,-78.7,-379.3,-237.6,,,8676,54972,gated branches hung higher; hold repair stopped at 11703 buffers (RSZ-0060) with 5788 endpoints; insertion 332 to 632 ps at SS
cts_02,5244d5a,cts,-75.0,-350.5,-210.3,,,8675,54970,delay buffers re-measured; hold repair with room for 40% buffers stopped at 23408 buffers (RSZ-0060); 2214 D and 2097 SI endpoints and the macros inputs
04,f3180bd,place,83.1,0.0,,,,8389,53807,channel blockages from the placed macro top edge; floorplan check passes on a clean clone
route_01,c1653ac,global route,23.6,0.0,-127.3,0,,9341,64096,no overflow (19.8% of resources); hold repair at its bound again; detailed routing from here
route_01,c1653ac,route,48.7,0.0,-97.5,0,0,9341,64096,extracted parasitics; detailed routing converged to 0 violations in 50 min; hold left from the skew between gated branches; ECO stage not run
05,6afad88,place,83.1,0.0,,,,8388,53791,scan outputs leave their old tie buffers (double drivers at sign-off); otherwise run 04
cts_03,43f5678,cts,11.6,0.0,3.7,,,8840,56501,leaf-level gate clones and last-stage buffers; fed macro drivers; sinks 271 to 359 ps at SS on placement estimates; 1179 hold buffers
route_03,43f5678,global route,-8.4,-38.9,2.7,0,,8857,56700,after repair at global route; no overflow (603 mm)
route_03,43f5678,route,-4.8,-8.8,-7.1,0,0,8857,56700,extracted; 147 slew violations; ECO stage stopped (its detailed routing restarted from 786051 violations); insertion 344.8 ps and skew 104.1 ps
route_04,901d886,route,55.3,0.0,-4.9,0,0,8858,56704,second power grid on the provisional outline; extracted; detailed routing converged to 0 violations; stopped before the ECO stage; not signed off
route_05,ffae491,cts,8.9,0.0,3.2,,,8851,58019,frozen outline and second grid; test-enable nets rebuilt as buffer trees (932 buffers); macro lead 15 ps; test_mode free in the flow; sinks 285 to 349 ps at SS on placement estimates
route_05,ffae491,route,43.1,0.0,-11.7,0,0,8868,58225,extracted with the seven-metal rules; hold at the macros' inputs at FF; skew 72.7 ps and insertion 340.1 ps (own check); not carried past routing
route_06,82bcbac,cts,5.4,0.0,4.1,,,8821,57605,route run 05 with SLVT gate clones and LVT last-stage buffers; sinks 281 to 343 ps at SS on placement estimates
route_06,82bcbac,global route,-6.4,-20.6,1.1,0,,8849,57962,after repair at global route; no overflow
route_06,82bcbac,route,34.4,0.0,-4.0,0,0,8849,57962,extracted with the kit's rules at each corner; hold at the flit buffer RAM's inputs at FF; 39 slews up to 445 ps on the decoder enable nets; ECO stage bypassed (make -o)
route_07,82bcbac,eco,34.4,0.0,0.9,,0,8866,58193,trial: route run 06's detailed routing repeated and the ECO repair run in the same session; 222 hold and 9 slew buffers; second routing 1514 to 0 violations in 11 min; 5 slews left; not taken to fill
eco_01,f3f2f78,eco,51.2,0.0,4.3,,0,8884,57044,route run 04's database in a fresh session; 326 hold and 14 slew buffers; 1224 nets rerouted (861 existing); 4021 to 0 router violations in 6 iterations; 44 min on 4 threads; 2 slews left; not taken to fill
route_08,a0e660e,eco,,,,,4,,,attempt 1: route run 06's database reproduced exactly from a clean clone; 235 hold and 51 slew buffers; the patch stood at 4 corner-spacing violations for 14 iterations; stopped with an error
route_08,90efa6c,eco,,,,,15,,,attempt 2: cleanup passes over 46 and 216 nets and a reroute of every net left the same corner-spacing boxes at kept cells' pins (15 violations); stopped with an error
route_08,f01e1c7,eco,5.5,0.0,5.1,,0,8872,58254,attempt 3: routing and repair in one session; patches 4403 to 0 and 294 to 0 violations; two rounds; 0 slews
route_09,00e3f58,signoff,5.5,0.0,5.1,,0,8872,58254,ECO stage with each wire copied and restored around extraction; same routing and repair as route_08 attempt 3; SIGNOFF PASS (29 passed) with the files of b9aafcd; own final checks pass
route_10,d397063,route,44.7,0.0,-8.3,,0,8818,57596,registered decoder clock request; seven-metal extraction; from an empty build folder; stopped before the ECO stage when the egress reset fault was found
route_11,99865ff,eco,46.9,0.0,2.0,,0,9052,59069,registered decoder clock request and egress count at reset; seven-metal extraction everywhere; make signoff from an empty build folder; one repair round
route_12,318d3a6,signoff,46.9,0.0,2.0,,0,9052,59069,route run 11 repeated from an empty build folder on another machine with equal figures; --release SIGNOFF PASS (31 passed; faults 8 of 8)
route_13,758fbc6,gds,46.9,0.0,2.0,,0,9052,59069,make gds from an empty build folder with the same stage figures as route runs 11 and 12; thirteen DRC draws on its GDS all pass and place 267 distinct windows of 374
route_14,55125c1,eco,11.3,0.0,2.1,0,,9059,59104,receive-path RTL mends and thinner M6 and M7 straps; make signoff from an empty build folder; sign-off stopped by hand after failing design (16 bench runs) and showing -1.8 ps hold at scan_in[13] and one V1.S.2 marker
route_15,868a091,route,12.2,0.0,-3.1,0,0,9041,58879,folded bench; from an empty build folder; stopped by hand in the ECO stage; routed setup differs from route_14 with equal inputs
route_16,13ba8ab,place,,,,,,,,ECO port hold step; from an empty build folder; stopped by hand in placement
route_14,0595b39,eco,,,,,,,,ECO stage again on route_14's routing with the port hold step and the first V1 guard: 26 port buffers; the guard kept finding the same cut; stopped by hand in round 3
route_17,0d2a1f2,signoff,13.5,0.0,2.1,0,1,9061,59130,synthesis to routing from an empty build folder at 0595b39 and the ECO stage onward at 0d2a1f2; SIGNOFF FAIL on one V1.S.2 marker (28 passed); own clock-tree check fails on 351.9 ps core insertion; IR 2.16%
route_18,98a2124,route,12.2,0.0,-3.1,0,0,9041,58879,build A: route run 17's inputs from an empty build folder; core clock 351.7 ps routed at the check-node array's far corner (probe); cause traced to one branch buffer legalized north of the decoder's macro row
route_18,99865ff,route,41.5,0.0,-6.5,0,0,9031,58828,build B: release 1.1 from an empty build folder; the same corner 328.1 ps routed (probe)
route_18,98a2124,route,24.3,0.0,-6.2,0,0,9038,58840,build C: build A with release 1.1's grid; 358.5 ps routed at the same corner (probe); the grid is not the cause
route_18,47668ff,eco,7.6,0.0,2.5,,0,9061,59131,ECO stage of 47668ff on build A: V1 obstruction before the first detailed routing; no DRT-1231; 0 guarded cuts after the first routing and after round 1; not finished
route_19,47668ff,signoff,41.0,0.0,3.9,0,0,8939,59184,tree-stage branch placement and V1 guard before pin access; make signoff from an empty build folder; SIGNOFF PASS (29 passed); own clock-tree check fails on core skew 86.3 ps (insertion 347.7 ps)
route_20,ceacf7b,signoff,40.8,0.0,3.9,0,0,8941,59203,release 1.2: make signoff from an empty build folder; ECO skew trim 86.0 to 76.8 ps; SIGNOFF PASS (29 passed); own final checks pass (insertion 347.7 ps, skew 77.2 ps); IR 2.22%
