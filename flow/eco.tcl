# Last setup and hold violations, repaired on the routed database

source flow/settings.tcl
set stage_name eco
source flow/stage.tcl
set_thread_count $thread_count

read_db $flow_dir/6_route.odb
read_corner_libraries
set_dont_use [get_lib_cells $place_dont_use_cells]
set ::clock_tree_built 1
read_constraints
source $tech_dir/rc.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech_dir/rcx_m7.rules
write_spef $flow_dir/6_route.spef
read_spef $flow_dir/6_route.spef
report_stage_timing "routed"

set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]
puts "eco: $slew_violations slew and $cap_violations capacitance violations on extracted parasitics"
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && $slew_violations == 0 && $cap_violations == 0} {
  puts "eco: no violation, the routed database is kept"
  write_db $flow_dir/7_eco.odb
  exit
}

# Cells as they stand, so that every changed or moved cell's nets are found afterwards
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
repair_design -slew_margin 5
if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 60 -max_buffer_percent 5} message]} {
  puts "eco: hold repair stopped: $message"
}
repair_timing -setup -setup_margin 0 -max_utilization 60
detailed_placement
check_placement -verbose
global_connect

# Wires of changed nets
# The router keeps a net's old wiring unless it is destroyed, and a moved pin would then
# be left open.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
stage_elapsed "repair of [dict size $touched] nets"

global_route -end_incremental
detailed_route \
  -output_drc $flow_dir/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
stage_elapsed "detailed routing"

write_db $flow_dir/7_eco.odb

extract_parasitics -ext_model_file $tech_dir/rcx_m7.rules
write_spef $flow_dir/7_eco.spef
read_spef $flow_dir/7_eco.spef
report_stage_timing "after the ECO"
