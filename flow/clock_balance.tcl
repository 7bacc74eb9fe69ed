# The divider's branch hung on the core tree, and the domain reports (sourced by cts.tcl)

# The AXI registers sit behind the divider's gate, so they arrive one gate and one subtree
# later than the core registers. The gate's clock pin is moved to the core tree net whose
# arrival plus the gate's own insertion meets the mean arrival of the core registers.

set balance_reach 100.0
array unset balance_taps
set balance_wire_ps_per_um 0.12

# Arrivals are cached until the next timing update
proc update_arrivals {} {
  global arrival_cache
  array unset arrival_cache
  sta::worst_slack_cmd max
}

proc pin_arrival {pin} {
  global arrival_cache
  if {[info exists arrival_cache($pin)]} {
    return $arrival_cache($pin)
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  set arrival_cache($pin) [expr {$path eq "NULL" ? "" : [sta::time_sta_ui [$path arrival]]}]
  return $arrival_cache($pin)
}

proc pin_location {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc mean {values} {
  if {![llength $values]} {
    error "clock balance: no arrival to average"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Walks the tree from the clock port. Each domain is the port or a gate; it keeps its nets
# (with the driving pin), its register and macro clock pins, and the gates hung on it.
proc trace_tree {} {
  global domain_nets domain_sinks domain_gates gate_parent gate_depth
  update_arrivals
  array unset domain_nets
  array unset domain_sinks
  array unset domain_gates
  array unset gate_parent
  array unset gate_depth
  set port [get_ports core_clk]
  set queue [list [list [get_nets core_clk] $port port 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver domain depth
    lappend domain_nets($domain) [list $net $driver]
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set inst [get_cells -of_objects $pin]
      set cell [get_property $inst ref_name]
      set name [get_full_name $inst]
      if {[string match BUFx* $cell]} {
        set output [get_pins -of_objects $inst -filter "direction==output"]
        lappend queue [list [get_nets -of_objects $output] $output $domain $depth]
      } elseif {[string match ICG* $cell]} {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
          continue
        }
        lappend domain_gates($domain) $name
        set gate_parent($name) $domain
        set gate_depth($name) [expr {$depth + 1}]
        set output [get_pins -of_objects $inst -filter "direction==output"]
        lappend queue [list [get_nets -of_objects $output] $output $name [expr {$depth + 1}]]
      } else {
        lappend domain_sinks($domain) $pin
      }
    }
  }
}

# All register and macro clock pins behind a domain, through its gates
proc sinks_behind {domain} {
  global domain_sinks domain_gates
  set pins {}
  if {[info exists domain_sinks($domain)]} {
    set pins $domain_sinks($domain)
  }
  if {[info exists domain_gates($domain)]} {
    foreach gate $domain_gates($domain) {
      lappend pins {*}[sinks_behind $gate]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [mean $values]
}

# The arrival that a domain's flops should meet: its own flops' mean, or everything behind it
proc domain_target {domain} {
  global domain_sinks arrival_cache
  if {[info exists arrival_cache(target,$domain)]} {
    return $arrival_cache(target,$domain)
  }
  if {[info exists domain_sinks($domain)] && [llength $domain_sinks($domain)] >= 8} {
    set arrival_cache(target,$domain) [mean_arrival $domain_sinks($domain)]
  } else {
    set arrival_cache(target,$domain) [mean_arrival [sinks_behind $domain]]
  }
  return $arrival_cache(target,$domain)
}

# Chooses the best buffer-driven net of a gate's parent domain, within reach of the gate,
# from arrivals that are up to date. The two gates of the clock and reset unit drive whole
# domains: they are judged from their own subtree's root buffer and move next to the
# chosen net's driver.
proc plan_gate {gate movable {lead 0.0}} {
  global gate_parent domain_nets balance_reach balance_wire_ps_per_um balance_taps
  set inst [get_cells $gate]
  set clock_pin [get_pins -of_objects $inst -filter "lib_pin_name==CLK"]
  set behind [mean_arrival [sinks_behind $gate]]
  set here [pin_arrival $clock_pin]
  if {$behind eq "" || $here eq ""} {
    error "clock balance: no clock arrival at $gate"
  }
  set insertion [expr {$behind - $here}]
  set target [expr {[domain_target $gate_parent($gate)] - $lead - $insertion}]
  lassign [pin_location $clock_pin] gate_x gate_y
  if {$movable} {
    set output [get_pins -of_objects $inst -filter "direction==output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      lassign [pin_location $load] gate_x gate_y
      break
    }
  }

  set best ""
  set best_cost 1e9
  foreach entry $domain_nets($gate_parent($gate)) {
    lassign $entry net driver
    if {[get_property $driver direction] eq "input" ||
        ![string match BUFx* [get_property [get_cells -of_objects $driver] ref_name]]} {
      continue
    }
    set net_name [get_full_name $net]
    if {[info exists balance_taps($net_name)] && $balance_taps($net_name) >= 4} {
      continue
    }
    set arrival [pin_arrival $driver]
    lassign [pin_location $driver] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$arrival eq "" || $distance > $balance_reach} {
      continue
    }
    set cost [expr {abs($arrival + $balance_wire_ps_per_um * $distance - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net_name $x $y]
    }
  }
  if {$best eq ""} {
    puts "clock balance: $gate keeps its tap, no buffer-driven net within $balance_reach um"
    return {}
  }
  incr balance_taps([lindex $best 0])
  puts [format "clock balance: %s insertion %.0f ps, wanted %.0f ps at its clock pin, hung on %s" \
    $gate $insertion $target [lindex $best 0]]
  return [list $gate $movable {*}$best]
}

proc apply_plan {plan} {
  global dbu
  if {![llength $plan]} {
    return
  }
  lassign $plan gate movable net_name x y
  set db_inst [sta::sta_to_db_inst [get_cells $gate]]
  set db_net [sta::sta_to_db_net [get_nets $net_name]]
  set db_pin [$db_inst findITerm CLK]
  if {[$db_pin getNet] ne $db_net} {
    $db_pin disconnect
    $db_pin connect $db_net
  }
  if {$movable} {
    $db_inst setLocation [expr {round($x * $dbu)}] [expr {round(($y + 1.0) * $dbu)}]
    $db_inst setPlacementStatus PLACED
  }
}

# Gates of one depth are planned on one timing update and then moved together
proc hang_gates {gates movable {lead 0.0}} {
  update_arrivals
  set plans [lmap gate $gates { plan_gate $gate $movable $lead }]
  foreach plan $plans {
    apply_plan $plan
  }
  estimate_parasitics -placement
}

# Macro clock drivers
# Each macro has a driver of its own beside its clock pins (its gate clone, or a buffer for
# a macro on the free clock), since two clock pins take 50 fF. The driver is fed from the
# tree net whose arrival puts the macro the lead ahead of the mean register, through a
# feed buffer beside that net's driver, so that the long wire loads no tree net.
set feed_ps_per_um 0.25
set feed_buffer_ps 22.0

proc register_mean {} {
  set values {}
  foreach pin [sinks_behind port] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [pin_arrival $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  return [mean $values]
}

proc feed_macro_drivers {drivers lead} {
  global domain_nets feed_ps_per_um feed_buffer_ps dbu
  trace_tree
  set target_at_macro [expr {[register_mean] - $lead}]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set plans {}
  array set feeds {}
  foreach driver $drivers {
    set inst [get_cells $driver]
    set is_gate [string match ICG* [get_property $inst ref_name]]
    set input [get_pins -of_objects $inst -filter [expr {$is_gate ? "lib_pin_name==CLK" : "lib_pin_name==A"}]]
    set output [get_pins -of_objects $inst -filter "direction==output"]
    set macro_arrival 0.0
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set macro_arrival [expr {max($macro_arrival, [pin_arrival $load])}]
    }
    set insertion [expr {$macro_arrival - [pin_arrival $input]}]
    set target [expr {$target_at_macro - $insertion}]
    lassign [pin_location $input] input_x input_y
    set best ""
    set best_cost 1e9
    foreach entry $domain_nets(port) {
      lassign $entry net tree_driver
      if {[get_property $tree_driver direction] eq "input"} {
        continue
      }
      set tree_cell [get_cells -of_objects $tree_driver]
      set tree_name [get_full_name $tree_cell]
      if {![string match BUFx* [get_property $tree_cell ref_name]] || [regexp {^(clkleaf|clkfeed|clkmacro)_} $tree_name]} {
        continue
      }
      set net_name [get_full_name $net]
      if {[info exists feeds($net_name)] && $feeds($net_name) >= 2} {
        continue
      }
      lassign [pin_location $tree_driver] x y
      set distance [expr {abs($x - $input_x) + abs($y - $input_y)}]
      set estimate [expr {[pin_arrival $tree_driver] + $feed_buffer_ps + $feed_ps_per_um * $distance}]
      set cost [expr {abs($estimate - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net_name $x $y $estimate]
      }
    }
    if {$best eq ""} {
      error "clock balance: no tree net to feed $driver"
    }
    lassign $best net_name x y estimate
    incr feeds($net_name)
    lappend plans [list $driver [expr {$is_gate ? "CLK" : "A"}] $net_name $x $y]
    puts [format "clock balance: macro driver %s insertion %.0f ps, wanted %.0f ps at its input, fed from %s (%.0f ps estimated)" \
      $driver $insertion $target $net_name $estimate]
  }

  set master [$db findMaster BUFx12f_ASAP7_75t_SL]
  set index 0
  foreach plan $plans {
    lassign $plan driver input_name net_name x y
    set feed [odb::dbInst_create $block $master "clkfeed_$index"]
    set feed_net [odb::dbNet_create $block "clkfeed_${index}_net"]
    $feed_net setSigType CLOCK
    [$feed findITerm A] connect [sta::sta_to_db_net [get_nets $net_name]]
    [$feed findITerm Y] connect $feed_net
    set input_pin [[$block findInst $driver] findITerm $input_name]
    $input_pin disconnect
    $input_pin connect $feed_net
    $feed setLocation [expr {round(($x + 1.0) * $dbu)}] [expr {round($y * $dbu)}]
    $feed setPlacementStatus PLACED
    incr index
  }
  estimate_parasitics -placement
  update_arrivals
  set arrivals {}
  foreach driver $drivers {
    set output [get_pins -of_objects [get_cells $driver] -filter "direction==output"]
    foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      lappend arrivals [pin_arrival $load]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "clock balance: %d macro clock pins %.0f to %.0f ps, target %.0f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $target_at_macro]
}

proc balance_gates {gates} {
  trace_tree
  hang_gates $gates 1
}

proc report_domains {label} {
  global domain_sinks
  trace_tree
  foreach domain [lsort [array names domain_sinks]] {
    set values [lmap pin $domain_sinks($domain) { pin_arrival $pin }]
    set values [lsort -real [lsearch -all -inline -not -exact $values ""]]
    if {[llength $values] < 100} {
      continue
    }
    puts [format "clock balance %s: %-40s %5d sinks, %.0f to %.0f ps, mean %.0f ps" $label $domain \
      [llength $values] [lindex $values 0] [lindex $values end] [mean $values]]
  }
  foreach {group pins} [list "free registers" $domain_sinks(port) \
      "AXI branch" [sinks_behind u_clkrst.u_axi_clock_gate.u_icg]] {
    set values [lsort -real [lsearch -all -inline -not -exact [lmap pin $pins { pin_arrival $pin }] ""]]
    puts [format "clock balance %s: %-40s %5d sinks, %.0f to %.0f ps, mean %.0f ps" $label $group \
      [llength $values] [lindex $values 0] [lindex $values end] [mean $values]]
  }
  set all [lmap pin [sinks_behind port] { pin_arrival $pin }]
  set all [lsort -real [lsearch -all -inline -not -exact $all ""]]
  puts [format "clock balance %s: all %d sinks, %.0f to %.0f ps, mean %.0f ps" $label \
    [llength $all] [lindex $all 0] [lindex $all end] [mean $all]]
}
