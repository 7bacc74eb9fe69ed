# Global routing, repair on routed estimates, antenna check and detailed routing

source flow/settings.tcl
set stage_name route
source flow/stage.tcl
set_thread_count $thread_count

read_db $flow_dir/5_cts.odb
read_corner_libraries
set_dont_use [get_lib_cells $place_dont_use_cells]
set ::clock_tree_built 1
read_constraints
source $tech_dir/rc.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
file mkdir $flow_dir/reports

# Global routing
# Every layer keeps a quarter of its capacity back for the detailed router. M2 loses more,
# since its pin access under the M1 rails is the most crowded.
set_global_routing_layer_adjustment $signal_min_layer-$signal_max_layer 0.25
set_global_routing_layer_adjustment M2 0.40
proc route_globally {report} {
  if {[catch {global_route -congestion_iterations 60 -congestion_report_file $report -verbose} message]} {
    write_db $::flow_dir/6_grt_failed.odb
    error "route: global routing left overflow ($message); see $report"
  }
}
route_globally $flow_dir/reports/congestion_grt.rpt
stage_elapsed "global routing"

estimate_parasitics -global_routing
report_stage_timing "at global route"

# Repair on global-route parasitics
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 60
if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 60 -max_buffer_percent 5} message]} {
  puts "route: hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $flow_dir/reports/congestion_repair.rpt
check_placement -verbose
global_connect
stage_elapsed "repair at global route"

estimate_parasitics -global_routing
report_stage_timing "after repair at global route"

# Antennas
# The seven-metal tech LEF carries no antenna rules, so this check can only confirm
# that nothing is flagged.
check_antennas -report_file $flow_dir/reports/antenna_grt.rpt
write_guides $flow_dir/6_route.guide
write_db $flow_dir/6_grt.odb

# Detailed routing
detailed_route \
  -output_drc $flow_dir/reports/route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
stage_elapsed "detailed routing"
set report [open $flow_dir/reports/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "route: $markers router violations"

check_antennas -report_file $flow_dir/reports/antenna_route.rpt
write_db $flow_dir/6_route.odb

# Router V1 cuts beside a cell pin's V1, listed for the ECO stage, which blocks them before it repeats
# this routing (flow/via_guard.tcl)
set block [ord::get_db_block]
source flow/via_guard.tcl
set guard_found [via_guard_find]
via_guard_write $guard_found $flow_dir/6_route_v1.txt
puts "route: via guard: [expr {[llength $guard_found] / 2}] V1 cuts beside a pin's V1"
foreach {name box} $guard_found {
  puts [format "route: via guard: V1 cut of %s at (%.3f, %.3f) um" $name \
    [expr {double([lindex $box 0]) / [$block getDbUnitsPerMicron]}] [expr {double([lindex $box 1]) / [$block getDbUnitsPerMicron]}]]
}

# Timing on extracted parasitics
read_routed_parasitics $flow_dir/6_route.spef
read_constraints
report_stage_timing "routed"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
