# Clock gates flattened and cloned next to their registers (sourced by cts.tcl)
#
# Synthesis gives one clock gate to each enable, however many registers it has, and the
# decoder's synthesis gates sit behind the decoder's branch gate of the clock and reset unit.
# The tree builder treats a gate as a sink and builds its branch apart, so a flop arrived one
# or two gates and a whole subtree later than a free flop (skew 279 ps on route run 01).
# Here every gate becomes a set of leaf-level clones, each driving at most a cluster of
# nearby registers, so that each register sees exactly one last-stage cell behind the tree:
# its gate clone, or (for a free register) a buffer of the same delay added after the tree.
#
# Flattening: Lat(a | s) & Lat(b | s) = Lat((a & b) | s) for two latch-based gates opened
# by the same scan enable s, since both latches are transparent while the clock is low. A
# gate behind the decoder's gate therefore moves to core_clk with its enable ANDed with the
# decoder's enable. Cloning keeps each clone's enable, test enable and clock input.

set clock_gate_flat_cell AND2x2_ASAP7_75t_R
set clock_gate_cluster_size 16
set clock_gate_cluster_span 40.0

proc gate_master_is_icg {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# The flop, macro or gate clock pins on a net, each as {iterm x y} in microns
proc clock_loads {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend loads [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  return $loads
}

# Recursive bisection along the longer side until each cluster is small and compact
proc split_loads {loads {size ""} {span ""}} {
  global clock_gate_cluster_size clock_gate_cluster_span
  if {$size eq ""} {
    set size $clock_gate_cluster_size
  }
  if {$span eq ""} {
    set span $clock_gate_cluster_span
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $size && $width + $height <= $span} {
    return [list $loads]
  }
  if {[llength $loads] == 1} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_loads [lrange $sorted $half end] $size $span]]
}

proc cluster_centre {loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# A macro's gate stands just outside its pin edge, not at the pins' centre inside it
proc macro_pin_side {macro pin_x} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$macro getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {$pin_x - $left < $right - $pin_x} {
    return [expr {$left - 1.5}]
  }
  return [expr {$right + 0.5}]
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# The net ahead of any repeater buffers
proc buffer_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Gates behind the decoder's branch gate move to its clock, with both enables
proc flatten_gates {decoder_gate_name} {
  global clock_gate_flat_cell
  set block [ord::get_db_block]
  set db [ord::get_db]
  set decoder_gate [$block findInst $decoder_gate_name]
  if {$decoder_gate eq "NULL"} {
    error "clock gates: no $decoder_gate_name"
  }
  set branch_net [[$decoder_gate findITerm GCLK] getNet]
  set root_net [[$decoder_gate findITerm CLK] getNet]
  set decoder_enable [[$decoder_gate findITerm ENA] getNet]
  set decoder_test [[$decoder_gate findITerm SE] getNet]
  set and_master [$db findMaster $clock_gate_flat_cell]
  set count 0
  foreach iterm [$branch_net getITerms] {
    set gate [$iterm getInst]
    if {![gate_master_is_icg $gate] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[buffer_root [[$gate findITerm SE] getNet]] ne [buffer_root $decoder_test]} {
      error "clock gates: [$gate getName] and the decoder's gate have different test enables"
    }
    set name "[$gate getName]_decoder_enable"
    set and_gate [odb::dbInst_create $block $and_master $name]
    set and_net [odb::dbNet_create $block "${name}_net"]
    set enable_pin [$gate findITerm ENA]
    set own_enable [$enable_pin getNet]
    [$and_gate findITerm A] connect $own_enable
    [$and_gate findITerm B] connect $decoder_enable
    [$and_gate findITerm Y] connect $and_net
    $enable_pin disconnect
    $enable_pin connect $and_net
    $iterm disconnect
    $iterm connect $root_net
    lassign [$gate getLocation] x y
    $and_gate setLocation $x $y
    $and_gate setPlacementStatus PLACED
    incr count
  }
  puts "clock gates: $count gates moved from [$branch_net getName] to [$root_net getName] with the decoder's enable"
}

# Each gate but the kept ones splits into clones, one a cluster of registers; a macro gets a
# clone of its own, so that its clock can be taken earlier than its registers'
proc clone_gates {keep} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[gate_master_is_icg $inst] && [$inst getName] ni $keep} {
      lappend gates $inst
    }
  }
  set clones 0
  set macro_clones 0
  foreach gate $gates {
    set gate_net [[$gate findITerm GCLK] getNet]
    set flops {}
    array unset macro_loads
    foreach load [clock_loads $gate_net] {
      set inst [[lindex $load 0] getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend macro_loads([$inst getName]) $load
      } elseif {[[[lindex $load 0] getMTerm] getName] eq "CLK" && ![gate_master_is_icg $inst]} {
        lappend flops $load
      } else {
        error "clock gates: [$gate getName] drives [$inst getName]/[[[lindex $load 0] getMTerm] getName]"
      }
    }
    set clusters {}
    if {[llength $flops]} {
      set clusters [split_loads $flops]
    }
    foreach macro [lsort [array names macro_loads]] {
      lappend clusters $macro_loads($macro)
    }
    set first 1
    set index 0
    foreach cluster $clusters {
      lassign [cluster_centre $cluster] x y
      set macro [[lindex $cluster 0 0] getInst]
      if {[[$macro getMaster] isBlock]} {
        lassign [macro_pin_side $macro $x] x
      }
      if {$first} {
        place_at $gate $x $y
        set first 0
        continue
      }
      incr index
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block [$gate getMaster] $name]
      set net [odb::dbNet_create $block "[$gate_net getName]_clone$index"]
      $net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $net
      foreach load $cluster {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      place_at $clone $x $y
      incr clones
      if {[[[[lindex $cluster 0 0] getInst] getMaster] isBlock]} {
        incr macro_clones
      }
    }
  }
  puts "clock gates: [llength $gates] gates, $clones clones added ($macro_clones for macros alone)"
}

# After the tree: the clock nets of the tree from the port, through its buffers and the
# kept gates, that drive register clock pins directly
proc tree_leaf_nets {root_name through_gates} {
  set block [ord::get_db_block]
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set has_flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUFx* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$inst getName] in $through_gates} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {![gate_master_is_icg $inst] && ![[$inst getMaster] isBlock] &&
                [[$iterm getMTerm] getName] eq "CLK"} {
        set has_flops 1
      }
    }
    if {$has_flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Free registers get a last-stage buffer of the gate clones' delay on each leaf net
proc buffer_free_registers {root_name through_gates cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set count 0
  set registers 0
  foreach net [tree_leaf_nets $root_name $through_gates] {
    set loads {}
    foreach load [clock_loads $net] {
      set inst [[lindex $load 0] getInst]
      if {![gate_master_is_icg $inst] && ![[$inst getMaster] isBlock] &&
          ![string match BUFx* [[$inst getMaster] getName]]} {
        lappend loads $load
      }
    }
    foreach cluster [split_loads $loads] {
      set name "clkleaf_$count"
      set buffer [odb::dbInst_create $block $master $name]
      set leaf_net [odb::dbNet_create $block "${name}_net"]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      foreach load $cluster {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $leaf_net
        incr registers
      }
      lassign [cluster_centre $cluster] x y
      place_at $buffer $x $y
      incr count
    }
  }
  puts "clock gates: $count last-stage buffers for $registers free registers"
}

# Clock cells whose output slew at SS exceeds the bound move up a size, the tree's
# buffers first and then the last stage (the clock pins' limit is 60 ps at TT)
proc upsize_slow_clock_cells {bound_ps} {
  set ladder {
    BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
    BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set upsized 0
  foreach pass {1 2} {
    sta::worst_slack_cmd max
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![dict exists $ladder $master]} {
        continue
      }
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set net [[$inst findITerm $output] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins -quiet [list [$inst getName]/$output]]
      if {$pin eq ""} {
        continue
      }
      set slew [expr {[get_property $pin slew_max_rise] * 1.0}]
      if {$slew > $bound_ps} {
        $inst swapMaster [$db findMaster [dict get $ladder $master]]
        incr upsized
      }
    }
    estimate_parasitics -placement
  }
  puts "clock gates: $upsized clock cells upsized for slew over $bound_ps ps at SS"
}

# The gate clones that drive macros alone
proc macro_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![gate_master_is_icg $inst]} {
      continue
    }
    set macro_only 1
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set macro_only 0
      }
    }
    if {$macro_only} {
      lappend gates [$inst getName]
    }
  }
  return $gates
}

# Clock pins on a root net before the tree, to find any that the builder leaves open
proc root_sinks {root_names} {
  set block [ord::get_db_block]
  set sinks {}
  foreach root_name $root_names {
    foreach iterm [[$block findNet $root_name] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $root_name]
      }
    }
  }
  return $sinks
}

# The builder has dropped a sink (2826 sinks in, 2825 out, a gate clone left open). Each open
# pin joins the nearest leaf net of its own root's tree.
proc reconnect_dropped_sinks {sinks} {
  set block [ord::get_db_block]
  set dropped 0
  foreach sink $sinks {
    lassign $sink inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    lassign [[$block findInst $inst_name] getLocation] x y
    set nearest ""
    foreach pattern [list "clkbuf_leaf_*_$root_name" "clkbuf_*_$root_name"] {
      set nearest_distance 1e18
      foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
          continue
        }
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $inst
          set nearest_distance $distance
        }
      }
      if {$nearest ne ""} {
        break
      }
    }
    if {$nearest eq ""} {
      error "clock gates: $inst_name/$pin_name is open after the tree and $root_name has no leaf buffer"
    }
    $iterm connect [[$nearest findITerm Y] getNet]
    puts "clock gates: $inst_name/$pin_name was left open by the tree builder, joined to [$nearest getName]"
    incr dropped
  }
  puts "clock gates: $dropped clock pins left open by the tree builder"
}

# The builder hangs a few sinks straight on an H-tree tap above the leaf buffers (a free
# register arrived 60 ps before the rest). Such sinks move to the nearest leaf net.
proc sinks_to_leaf_nets {root_name} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_leaf_*_$root_name" [$inst getName]]} {
      lappend leaves $inst
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp "^clkbuf_\[0-9\]+_.*_$root_name\$" [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match clkbuf_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      set nearest_distance 1e18
      foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $nearest_distance} {
          set nearest $leaf
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} {
        continue
      }
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr moved
    }
  }
  puts "clock gates: $moved sinks moved from H-tree taps to leaf nets"
}

# Test enables of the clones
# Each clone joins its gate's test-enable net, so a net that fed one gate now runs to every
# clone of it (up to 80 pins over 100 um, 374 ps of slew on the routed block). Every net
# that reaches a gate's SE pin is rebuilt as a tree of buffers placed with its loads: leaf
# buffers for at most 8 loads within 30 um, and upper levels of at most 8 within 80 um.
proc buffer_test_enables {keep} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set leaf_master [$db findMaster BUFx4f_ASAP7_75t_R]
  set upper_master [$db findMaster BUFx6f_ASAP7_75t_R]
  set nets {}
  foreach inst [$block getInsts] {
    if {[gate_master_is_icg $inst] && [$inst getName] ni $keep} {
      set net [[$inst findITerm SE] getNet]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  set count 0
  set pins 0
  foreach net $nets {
    set level {}
    foreach load [clock_loads $net] {
      lappend level $load
    }
    incr pins [llength $level]
    set depth 0
    while {[llength $level] > 8} {
      set master [expr {$depth == 0 ? $leaf_master : $upper_master}]
      set span [expr {$depth == 0 ? 30.0 : 80.0}]
      set next {}
      foreach cluster [split_loads $level 8 $span] {
        set name "test_enable_$count"
        set buffer [odb::dbInst_create $block $master $name]
        set cluster_net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm Y] connect $cluster_net
        foreach load $cluster {
          [lindex $load 0] disconnect
          [lindex $load 0] connect $cluster_net
        }
        lassign [cluster_centre $cluster] x y
        place_at $buffer $x $y
        [$buffer findITerm A] connect $net
        lappend next [list [$buffer findITerm A] $x $y]
        incr count
      }
      set level $next
      incr depth
    }
  }
  puts "clock gates: [llength $nets] test-enable nets of the gates, $pins pins, $count buffers"
}

# Upper tree buffers placed for the latest sink
# The tree builder places a branch buffer where its level of the tree branches, and legalizes it. The
# decoder's macro row, with hard blockages between its macros, is a wall 34 um tall across the die, so a
# branch point inside it goes to the row's nearer edge, whichever side its latest registers lie on; a
# branch buffer at the north edge then drives the check-node array's leaf buffers south of the row over
# some 43 um. Each builder buffer that drives only other builder buffers, and has a register within 10 ps
# of the block's latest behind it, moves, top down, to the place that makes that latest register earliest.
# For each load the estimate is the Manhattan path from the driver's output pin through the buffer, at
# 0.2 ps/um (a branch stage's delay grew by 7.6 ps over 42 um at placement estimates), plus the latency
# from the load's input to its latest register. Places that overlap a macro or a hard placement blockage
# are left out, and among equal places the one nearest the old place is taken. A move may make the
# earliest register behind the buffer earlier only while it stays, by the same estimate, at or after the
# block's earliest register, since the early branches set the skew's low end and the input ports' setup,
# whose budgets count from the mean register. Leaf buffers keep the builder's place at the centre of
# their gates and registers.
set straighten_ps_per_um 0.2
set straighten_window_ps 10.0

# Arrival of the earliest and the latest register behind a clock net, per net name. Macros are left out: their buffers and
# gate clones hang on leaf nets only until feed_macro_drivers feeds them ahead of the registers.
proc subtree_span {net} {
  global subtree_span_cache
  set name [$net getName]
  if {[info exists subtree_span_cache($name)]} {
    return $subtree_span_cache($name)
  }
  set earliest ""
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set span {}
    if {[string match BUFx* $master] || [string match ICG* $master]} {
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        set span [subtree_span [$output getNet]]
      }
    } elseif {![[$inst getMaster] isBlock]} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        error "clock gates: no timing pin for [$inst getName]"
      }
      set value [pin_arrival $pin]
      if {$value ne ""} {
        set span [list $value $value]
      }
    }
    if {[llength $span] == 2 && [lindex $span 0] ne ""} {
      lassign $span low high
      if {$earliest eq "" || $low < $earliest} {
        set earliest $low
      }
      if {$latest eq "" || $high > $latest} {
        set latest $high
      }
    }
  }
  set subtree_span_cache($name) [list $earliest $latest]
  return [list $earliest $latest]
}

proc subtree_latest {net} {
  return [lindex [subtree_span $net] 1]
}

proc subtree_earliest {net} {
  return [lindex [subtree_span $net] 0]
}

proc straighten_tree {root_name} {
  global straighten_ps_per_um straighten_window_ps subtree_span_cache
  array unset subtree_span_cache
  update_arrivals
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set block_latest [subtree_latest [$block findNet $root_name]]
  set block_earliest [subtree_earliest [$block findNet $root_name]]
  set rate [expr {$straighten_ps_per_um / double($dbu)}]
  set step [expr {2 * $dbu}]
  set halo [expr {$dbu}]
  set walls {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend walls [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend walls [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  set gain 0.0
  set report {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend queue $out
      set name [$inst getName]
      if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} {
        continue
      }
      # Only buffers with a register within the window of the latest one behind them move, so that the
      # early branches, which set the skew's low end and the input ports' setup, keep their arrivals
      if {[subtree_latest $out] eq "" || [subtree_latest $out] < $block_latest - $straighten_window_ps} {
        continue
      }
      # Each load's place and the latency from its input to its latest sink
      set loads {}
      set upper 1
      foreach load [$out getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        if {![string match clkbuf_* [$load_inst getName]]} {
          set upper 0
          break
        }
        set input [pin_arrival [sta::find_pin [$load_inst getName]/A]]
        lassign [subtree_span [[$load_inst findITerm Y] getNet]] earliest latest
        if {$input eq "" || $latest eq ""} {
          error "clock gates: no arrival at or behind [$load_inst getName]"
        }
        lassign [$load getAvgXY] found lx ly
        lappend loads [list $lx $ly [expr {$latest - $input}] [expr {$earliest - $input}]]
      }
      if {!$upper || ![llength $loads]} {
        continue
      }
      # Driver output pin, the buffer's pin offsets from its origin
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found dx dy
      } else {
        set pin_box [[$block findBTerm $root_name] getBBox]
        set dx [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set dy [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      }
      lassign [$inst getLocation] ox oy
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      lassign [$iterm getAvgXY] found ax ay
      lassign [[$inst findITerm Y] getAvgXY] found yx yy
      set in_dx [expr {$ax - $ox}]; set in_dy [expr {$ay - $oy}]
      set out_dx [expr {$yx - $ox}]; set out_dy [expr {$yy - $oy}]
      # Candidate origins: the breakpoints of the path lengths and a 2 um grid over their box
      set xs [list $ox [expr {$dx - $in_dx}]]
      set ys [list $oy [expr {$dy - $in_dy}]]
      foreach load $loads {
        lappend xs [expr {[lindex $load 0] - $out_dx}]
        lappend ys [expr {[lindex $load 1] - $out_dy}]
      }
      set xs [lsort -integer -unique $xs]
      set ys [lsort -integer -unique $ys]
      for {set x [lindex $xs 0]} {$x < [lindex $xs end]} {incr x $step} { lappend xs $x }
      for {set y [lindex $ys 0]} {$y < [lindex $ys end]} {incr y $step} { lappend ys $y }
      set head [expr {abs($dx - $ox - $in_dx) + abs($dy - $oy - $in_dy)}]
      set now_earliest 1e9
      foreach load $loads {
        lassign $load lx ly behind ahead
        set value [expr {$rate * ($head + abs($lx - $ox - $out_dx) + abs($ly - $oy - $out_dy)) + $ahead}]
        if {$value < $now_earliest} {
          set now_earliest $value
        }
      }
      set own_earliest [subtree_earliest $out]
      set best ""
      foreach x [lsort -integer -unique $xs] {
        foreach y [lsort -integer -unique $ys] {
          set blocked 0
          foreach box $walls {
            lassign $box bx0 by0 bx1 by1
            if {$x + $width > $bx0 && $x < $bx1 && $y + $height > $by0 && $y < $by1} {
              set blocked 1
              break
            }
          }
          if {$blocked && ($x != $ox || $y != $oy)} {
            continue
          }
          set head [expr {abs($dx - $x - $in_dx) + abs($dy - $y - $in_dy)}]
          set latest 0.0
          set earliest 1e9
          foreach load $loads {
            lassign $load lx ly behind ahead
            set path [expr {$rate * ($head + abs($lx - $x - $out_dx) + abs($ly - $y - $out_dy))}]
            if {$path + $behind > $latest} {
              set latest [expr {$path + $behind}]
            }
            if {$path + $ahead < $earliest} {
              set earliest [expr {$path + $ahead}]
            }
          }
          set shift [expr {abs($x - $ox) + abs($y - $oy)}]
          if {$x == $ox && $y == $oy} {
            set now $latest
          } elseif {$earliest < $now_earliest && $own_earliest + $earliest - $now_earliest < $block_earliest} {
            continue
          }
          if {$best eq "" || $latest < [lindex $best 0] - 1e-6 || (abs($latest - [lindex $best 0]) <= 1e-6 && $shift < [lindex $best 1])} {
            set best [list $latest $shift $x $y]
          }
        }
      }
      lassign $best latest shift x y
      if {$now - $latest >= 1.0} {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
        set gain [expr {$gain + $now - $latest}]
        lappend report [format "%s %.1f ps over %.1f um" $name [expr {$now - $latest}] [expr {double($shift) / $dbu}]]
      }
    }
  }
  puts [format "clock gates: %d upper tree buffers moved for their latest sink, %.1f ps earlier in all (estimate)" $moved $gain]
  foreach line $report {
    puts "clock gates: moved $line"
  }
}
