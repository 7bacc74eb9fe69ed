# Hold of every input port at the fast corner alone, in a session of its own, as the sign-off times it
#
# Run by the ECO stage on its database and extracted SPEF: PORT_HOLD_ODB, PORT_HOLD_SPEF and PORT_HOLD_OUT
# name them and the list to write, one line 'PORT SLACK_PS' for each input port with a hold path. The port
# budgets count from the register that at_mean_arrival names, and with the fast corner alone that is the
# register nearest the fast corner's mean clock arrival, the one that the sign-off's session of that corner
# names. A port without a hold path (the reset pins) is left out.

source flow/settings.tcl
set stage_name port_hold
source flow/stage.tcl
set_thread_count $thread_count
set timing_corners {fast FF}

foreach name {PORT_HOLD_ODB PORT_HOLD_SPEF PORT_HOLD_OUT} {
  if {![info exists ::env($name)]} {
    error "port_hold_fast: $name is not set"
  }
}
read_db $::env(PORT_HOLD_ODB)
read_corner_libraries
set ::clock_tree_built 1
read_constraints
read_spef -corner fast $::env(PORT_HOLD_SPEF)

set count 0
set out [open $::env(PORT_HOLD_OUT).tmp w]
foreach port [all_inputs -no_clocks] {
  set ends [find_timing_paths -from $port -path_delay min -group_path_count 1]
  if {![llength $ends]} {
    continue
  }
  set slack [get_property [lindex $ends 0] slack]
  if {![string is double -strict $slack]} {
    continue
  }
  puts $out "[get_full_name $port] $slack"
  incr count
}
close $out
if {$count == 0} {
  error "port_hold_fast: no input port has a hold path"
}
file rename -force $::env(PORT_HOLD_OUT).tmp $::env(PORT_HOLD_OUT)
puts "port_hold: $count input ports written to $::env(PORT_HOLD_OUT)"
