# Last hold, setup, slew and capacitance repairs on extracted parasitics
#
# The stage routes the block in detail itself, from the route stage's database before
# detailed routing, and repairs and reroutes in the same session. Only the nets that a
# repair changed lose their wires and are routed again, but each later detailed routing
# reads the whole block again: its log shows pin access over the whole block and
# whole-block iterations, and the other nets' wires may be moved where they meet a
# violation.
# A router that starts in a fresh session from a routed database does not converge here:
# on the frozen outline it left the same corner-spacing and end-of-line violations at the
# pins of a few kept AO22 and AO221 cells after a patch, after a patch with every net within
# 1 um, and after every net had been rerouted (route run 08). The route stage's own routing
# is repeated exactly, since the router's result depends only on its input and thread count.

source flow/settings.tcl
set stage_name eco
source flow/stage.tcl
set_thread_count $thread_count

read_db $flow_dir/6_grt.odb
read_corner_libraries
set_dont_use [get_lib_cells $place_dont_use_cells]
set ::clock_tree_built 1
read_constraints
source $tech_dir/rc.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
file mkdir $flow_dir/reports
set block [ord::get_db_block]

# Extracted parasitics
# The block is extracted as the route stage and the sign-off extract it: with the
# seven-metal rules, and the SPEF read for each corner alone. Extraction rewrites every wire of the
# database in another order, with points whose extension differs from the router's; the
# DEF of such a wire streams to GDS with up to 6 nm missing at a segment's end (8 places
# in route run 08, where the sign-off's layout check failed on them). Each wire is
# therefore kept as a copy in the net's global wire and put back once the parasitics are
# read, and the extraction results are dropped, so the database holds the router's wires.
define_process_corner -ext_model_index 0 X
proc read_extracted_parasitics {name} {
  global block flow_dir rcx_rules timing_corners
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      [odb::dbWire_create $net 1] append $wire
    }
  }

  extract_parasitics -ext_model_file $rcx_rules
  write_spef $flow_dir/$name.spef
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $flow_dir/$name.spef
  }

  foreach net [$block getNets] {
    set copy [$net getGlobalWire]
    if {$copy ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      [odb::dbWire_create $net] append $copy
      odb::dbWire_destroy $copy
    }
  }
  $block destroyParasitics [$block getNets]
}

proc report_electrical {label} {
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "eco: $slews slew and $caps capacitance violations $label"
  return [expr {$slews + $caps}]
}

proc connections {inst} {
  lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
  }
}

proc mark_changed {net_names} {
  global block changed
  foreach name $net_names {
    set net [$block findNet $name]
    if {$name ne "" && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed $name $net
    }
  }
}

proc over_changed_cell {shape} {
  global bin cell_bins
  set x0 [$shape xMin]
  set y0 [$shape yMin]
  set x1 [$shape xMax]
  set y1 [$shape yMax]
  for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
    for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
      if {![dict exists $cell_bins $x,$y]} {
        continue
      }
      foreach box [dict get $cell_bins $x,$y] {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# Hold of the input ports as the sign-off times it
# The port budgets count from the register that at_mean_arrival names. The sign-off times one corner a
# session, where that is the register nearest the corner's mean clock arrival. This session holds the slow
# and the fast corner, and at_mean_arrival names one register for both: on route run 14 it read +13.8 ps of
# hold from scan_in[13] where the sign-off read -1.8 ps, since the two registers' fast arrivals lay about
# 15 ps apart. After each extraction a session of the fast corner alone (flow/port_hold_fast.tcl) times every
# input port's hold, and this session keeps each port's difference from its own slack. The repair adds a
# buffer at the pin of each port whose own slack less that difference is under the hold margin, once a
# pass, for up to three passes. insert_buffer is given the names, since without them it stopped with a
# segmentation fault in this OpenROAD.
set port_hold_shift {}

proc port_hold_own {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    set ends [find_timing_paths -from $port -path_delay min -group_path_count 1 -scenes fast]
    if {![llength $ends]} {
      continue
    }
    set slack [get_property [lindex $ends 0] slack]
    if {[string is double -strict $slack]} {
      dict set slacks [get_full_name $port] $slack
    }
  }
  return $slacks
}

proc probe_port_hold {name} {
  global flow_dir port_hold_shift thread_count
  set odb $flow_dir/${name}_ports.odb
  set out $flow_dir/reports/eco_${name}_port_hold.txt
  write_db $odb
  exec env PORT_HOLD_ODB=$odb PORT_HOLD_SPEF=$flow_dir/$name.spef PORT_HOLD_OUT=$out \
    openroad -no_init -no_splash -exit -threads $thread_count -log $flow_dir/logs/7_eco_${name}_ports.log \
    flow/port_hold_fast.tcl > /dev/null
  file delete $odb
  set own [port_hold_own]
  set port_hold_shift {}
  set listing [open $out]
  foreach line [split [string trim [read $listing]] \n] {
    lassign $line port slack
    if {![dict exists $own $port]} {
      error "eco: $port has a hold path at the fast corner alone and none here"
    }
    dict set port_hold_shift $port [expr {[dict get $own $port] - $slack}]
  }
  close $listing
  if {[dict size $port_hold_shift] != [dict size $own]} {
    error "eco: [dict size $own] input ports with a hold path here, [dict size $port_hold_shift] at the fast corner alone"
  }
}

# Worst hold slack of the input ports at the fast corner alone, as of the last probe and the repairs since
proc port_hold_slacks {} {
  global port_hold_shift
  set slacks {}
  dict for {port slack} [port_hold_own] {
    dict set slacks $port [expr {$slack - [dict get $port_hold_shift $port]}]
  }
  return $slacks
}

proc report_port_hold {label} {
  set worst ""
  dict for {port slack} [port_hold_slacks] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_port $port
    }
  }
  puts [format "eco: %s input ports' hold at the fast corner alone: worst %.1f ps at %s" $label $worst $worst_port]
  return $worst
}

proc repair_port_hold {margin buffer_cell} {
  set added 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set low {}
    dict for {port slack} [port_hold_slacks] {
      if {$slack < $margin} {
        lappend low $port
      }
    }
    if {![llength $low]} {
      break
    }
    foreach port $low {
      set net [[[ord::get_db_block] findBTerm $port] getNet]
      incr added
      insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -buffer_name port_hold_$added \
        -net_name port_hold_net_$added
    }
    puts "eco: port hold pass $pass: [llength $low] input ports under $margin ps: [join [lrange $low 0 7] {, }]"
  }
  return $added
}

# Router V1 cuts beside the V1 of a cell pin (flow/via_guard.tcl): the cuts that the route stage's routing
# showed are blocked before this session's first detailed routing, which repeats that routing
source flow/via_guard.tcl
set guard_listing $flow_dir/6_route_v1.txt
if {![file exists $guard_listing]} {
  error "eco: $guard_listing is missing; the route stage writes it"
}
set guard_nets [via_guard_block [via_guard_read $guard_listing]]
puts "eco: via guard before the first detailed routing: [llength $guard_nets] nets with a V1 cut beside a pin's V1 on the route stage's routing"

# Detailed routing as in the route stage, so that the router holds the routed block for the
# patches that follow in this session
set drc $flow_dir/reports/eco_route_drc.rpt
detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1
set report [open $drc]
set markers [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: first detailed routing: $markers router violations"
if {$markers > 0} {
  error "eco: the first detailed routing left $markers violations"
}
stage_elapsed "first detailed routing"
set guard_nets [via_guard_block [via_guard_find]]
puts "eco: via guard after the first detailed routing: [llength $guard_nets] nets with a V1 cut beside a pin's V1"
# The worst setup path after each extraction, so that a change of slack between rounds can
# be traced to the cells and wires that made it
proc report_worst_path {name} {
  global flow_dir
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 4 > $flow_dir/reports/eco_worst_$name.txt
}

# Clock skew on the routed tree
# The tree stage balances on M5 wire estimates, and routing moves the spread: route run 19's routing
# read the core registers from 261.4 to 347.3 ps at SS against 275.7 to 341.8 ps on the estimates, the
# earliest two behind a gate of two registers, so the own clock-tree check's 80 ps would fail. Each
# clock cell (gate or buffer, at any level) behind which every register arrives more than the target
# before the latest core register, and no macro hangs, is swapped to the next slower threshold flavour
# (SLVT to LVT to RVT), one step a pass, for up to two passes. The flavours share their layout, so no wire changes; the repair rounds then see the new
# clock arrivals.
set skew_target 72.0

proc core_register_arrivals {} {
  sta::worst_slack_cmd max
  set axi [lmap pin [all_registers -clock [get_clocks axi_clk] -clock_pins] { get_full_name $pin }]
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {$name in $axi} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path ne "NULL"} {
      dict set arrivals $name [sta::time_sta_ui [$path arrival]]
      set ::register_clock_pin($name) $pin
    }
  }
  return $arrivals
}

proc report_core_skew {label} {
  set values [lsort -real [dict values [core_register_arrivals]]]
  puts [format "eco: %s core registers %.1f to %.1f ps at SS, skew %.1f ps" $label [lindex $values 0] \
    [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}

# Register clock pins behind a clock cell's output; a macro pin or any other load makes it empty
proc clock_cell_registers {inst} {
  global clock_cell_cache
  set name [$inst getName]
  if {[info exists clock_cell_cache($name)]} {
    return $clock_cell_cache($name)
  }
  set master [$inst getMaster]
  set output [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
  set pins {}
  set pure 1
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    set pure 0
  } else {
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set load_master [[$load getMaster] getName]
      if {[regexp {^(ICG|BUF)} $load_master]} {
        set below [clock_cell_registers $load]
        if {![llength $below]} {
          set pure 0
          break
        }
        lappend pins {*}$below
      } elseif {[[$load getMaster] isBlock] || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
        set pure 0
        break
      } else {
        lappend pins [get_full_name [sta::find_pin "[$load getName]/CLK"]]
      }
    }
  }
  set clock_cell_cache($name) [expr {$pure ? $pins : {}}]
  return $clock_cell_cache($name)
}

proc trim_clock_skew {target} {
  global clock_cell_cache
  set db [ord::get_db]
  set swapped 0
  for {set pass 1} {$pass <= 2} {incr pass} {
    array unset clock_cell_cache
    set arrivals [core_register_arrivals]
    set latest [lindex [lsort -real [dict values $arrivals]] end]
    set early {}
    dict for {name arrival} $arrivals {
      if {$arrival < $latest - $target} {
        dict set early $name 1
      }
    }
    # Clock cells on the way from each early register up the tree
    set cells {}
    dict for {name flag} $early {
      set net [[sta::sta_to_db_pin $::register_clock_pin($name)] getNet]
      while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        if {![regexp {^(ICG|BUF)} [[$inst getMaster] getName]] || [dict exists $cells [$inst getName]]} {
          break
        }
        dict set cells [$inst getName] $inst
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set net [$input getNet]
      }
    }
    # Each cell whose registers are all early goes one flavour slower
    set count 0
    set cell_count 0
    dict for {cell inst} $cells {
      if {![regexp {^((?:ICG|BUF)\w+_ASAP7_75t_)(SL|L)$} [[$inst getMaster] getName] -> stem flavour]} {
        continue
      }
      set pins [clock_cell_registers $inst]
      if {![llength $pins]} {
        continue
      }
      set all_early 1
      foreach pin $pins {
        if {![dict exists $early $pin]} {
          set all_early 0
          break
        }
      }
      if {!$all_early} {
        continue
      }
      set slower [$db findMaster ${stem}[expr {$flavour eq "SL" ? "L" : "R"}]]
      if {$slower eq "NULL"} {
        continue
      }
      $inst swapMaster $slower
      incr count
    }
    puts "eco: skew pass $pass: $count clock cells one flavour slower, each with only registers earlier than [format %.1f [expr {$latest - $target}]] ps behind it"
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  return $swapped
}

read_extracted_parasitics 6_route
report_stage_timing "routed"
report_worst_path routed
report_core_skew "routed"
if {[trim_clock_skew $skew_target] > 0} {
  report_core_skew "after the flavour swaps"
  report_stage_timing "after the flavour swaps"
}
set electrical [report_electrical "on extracted parasitics"]
probe_port_hold 6_route
set port_hold [report_port_hold "routed"]
if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && $port_hold >= 0 && $electrical == 0
    && ![llength $guard_nets]} {
  puts "eco: no violation, the routed database is kept"
  via_guard_release
  write_db $flow_dir/7_eco.odb
  exit
}

set bin 1000

# Repair rounds
# Each round repairs on the extracted parasitics of the round before, reroutes the nets
# it changed and extracts again. The slew repair aims 20% under the limit, since it
# estimates the new nets' wires, and on route run 07 five rerouted enable nets came out
# of the router up to 10% over a limit that the estimate met. A round that leaves a
# miss is followed by another, up to three.
set slew_margin 20
set max_rounds 3
for {set round 1} {$round <= $max_rounds} {incr round} {
  set changed {}
  set changed_cells {}
  set cell_bins {}
  # Cells and connections as they stand
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [connections $inst]]
  }
  set port_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set port_nets [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }

  # Repair
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin 10
  if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 60 -max_buffer_percent 5} message]} {
    puts "eco: hold repair stopped: $message"
  }
  puts "eco: round $round: [repair_port_hold 5 BUFx2_ASAP7_75t_R] buffers at input ports"
  repair_timing -setup -setup_margin 0 -max_utilization 60

  # Legalization of new and resized cells
  # Every cell that kept its master is locked, so that the legalizer moves only the new
  # and resized ones and the wires of all others stay valid.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  stage_elapsed "round $round repair"

  # Nets of changed cells and connections
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [connections $inst]]
    if {![dict exists $before $name]} {
      mark_changed [lindex $now 3]
      lappend changed_cells $inst
      continue
    }
    set was [dict get $before $name]
    dict unset before $name
    if {[lrange $was 0 2] ne [lrange $now 0 2]} {
      mark_changed [concat [lindex $was 3] [lindex $now 3]]
      lappend changed_cells $inst
      continue
    }
    foreach old_net [lindex $was 3] new_net [lindex $now 3] {
      if {$old_net ne $new_net} {
        mark_changed [list $old_net $new_net]
      }
    }
  }
  dict for {name was} $before {
    mark_changed [lindex $was 3]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    set now [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[dict get $port_nets $name] ne $now} {
      mark_changed [list [dict get $port_nets $name] $now]
    }
  }
  mark_changed $guard_nets
  set guard_nets {}
  set repaired [dict size $changed]

  # Nets over the changed cells
  # A kept wire on the lowest signal layer that runs over a new or resized cell blocks the
  # access to its pins, and the router does not clear such shorts (38 were left after five
  # passes). Every net with metal on that layer over a changed cell is rerouted as well.
  set bin 1000
  foreach inst $changed_cells {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
      for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
        dict lappend cell_bins $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $changed [$net getName]]} {
      continue
    }
    $paths begin $wire
    set crossing 0
    while {!$crossing && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layers [expr {$via eq "NULL" ? {} : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
          set layers [[$shape getTechLayer] getName]
        }
        if {$signal_min_layer in $layers && [over_changed_cell $shape]} {
          set crossing 1
          break
        }
      }
    }
    if {$crossing} {
      dict set changed [$net getName] $net
    }
  }
  puts "eco: round $round: $repaired nets changed by the repair, [expr {[dict size $changed] - $repaired}] more cross the [llength $changed_cells] changed cells"

  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Global routing of the changed nets
  global_route -end_incremental -verbose
  set reroute {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getTermCount] >= 2 && [$net getWire] eq "NULL"} {
      lappend reroute [$net getName]
    }
  }
  set listing [open $flow_dir/reports/eco_nets_$round.txt w]
  puts $listing [join $reroute \n]
  close $listing
  puts "eco: round $round: [llength $reroute] nets to reroute, every other signal net goes to the router with its wire"
  stage_elapsed "round $round global routing of the changed nets"

  # Detailed routing of the changed nets, which the router of this session takes as a patch
  # of the block it routed; a patch that does not converge ends the stage with an error.
  set drc $flow_dir/reports/eco_drc_$round.rpt
  detailed_route \
    -output_drc $drc \
    -droute_end_iter 64 \
    -verbose 1
  stage_elapsed "round $round detailed routing"
  set report [open $drc]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  puts "eco: round $round: $markers router violations"
  if {$markers > 0} {
    write_db $flow_dir/7_eco_failed.odb
    error "eco: detailed routing left $markers violations; see $drc"
  }

  read_extracted_parasitics 7_eco_$round
  report_stage_timing "after round $round"
  report_worst_path round_$round
  set electrical [report_electrical "after round $round"]
  probe_port_hold 7_eco_$round
  set port_hold [report_port_hold "after round $round"]
  set guard_nets [via_guard_block [via_guard_find]]
  puts "eco: via guard after round $round: [llength $guard_nets] nets with a V1 cut beside a pin's V1"
  if {[sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 && $port_hold >= 0 && $electrical == 0} {
    break
  }
}
if {[llength $guard_nets]} {
  puts "eco: via guard: [llength $guard_nets] nets keep a V1 cut beside a pin's V1, left to the sign-off's deck"
}
via_guard_release

write_db $flow_dir/7_eco.odb
report_stage_timing "after the ECO"
report_core_skew "after the ECO"
report_electrical "after the ECO"
report_port_hold "after the ECO"
