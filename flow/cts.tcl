# Clock tree, timing repair after the tree and legal placement

source flow/settings.tcl
set stage_name cts
source flow/stage.tcl
set_thread_count $thread_count

read_db $flow_dir/4_place.odb
read_corner_libraries
set_dont_use [get_lib_cells $place_dont_use_cells]
read_constraints
source $tech_dir/rc.tcl
set_routing_layers -signal $signal_min_layer-$signal_max_layer -clock $clock_min_layer-$clock_max_layer
set block [ord::get_db_block]

# Clock wires estimated on M5
# The platform's clock estimate of 51 ohm/um is the lower-layer average, and the tree is
# routed on M5 and above (19 ohm/um), so the builder would buffer it far too densely.
set_wire_rc -clock -layer M5

# Clock gates at the leaf level
source flow/clock_gates.tcl
set axi_gate u_clkrst.u_axi_clock_gate.u_icg
flatten_gates u_clkrst.u_decoder_clock_gate.u_icg
clone_gates [list $axi_gate]
buffer_test_enables [list $axi_gate]
stage_elapsed "clock gates cloned"

# Macro clock pins on the free clock
# The tree builder puts every macro on a macro tree of its own, balanced apart from the
# registers. Each macro on core_clk gets a buffer of its own beside its clock pins instead,
# left open through the tree and fed afterwards, like the gated macros' gate clones.
set macro_buffers {}
set macro_anchors {}
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach clock_pin [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$clock_pin getMTerm] getName]] && [$clock_pin getNet] ne "NULL" &&
        [[$clock_pin getNet] getName] eq "core_clk"} {
      lappend pins $clock_pin
    }
  }
  if {![llength $pins]} {
    continue
  }
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 1e18
  foreach iterm [[$block findNet core_clk] getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "CLK" || [$other findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest [$other getName]
      set nearest_distance $distance
    }
  }
  set name "clkmacro_[llength $macro_buffers]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach clock_pin $pins {
    $clock_pin disconnect
    $clock_pin connect $net
  }
  place_at $buffer [macro_pin_side $inst [expr {$pin_x / double([$block getDbUnitsPerMicron])}]] \
    [expr {$pin_y / double([$block getDbUnitsPerMicron])}]
  lappend macro_buffers $name
  lappend macro_anchors [list $name $nearest]
}
stage_elapsed "[llength $macro_buffers] macros on core_clk given a clock buffer"

set db [ord::get_db]

# Clock gates
# The divider's gate drives the AXI tree's root: ICGx4 in SLVT. The leaf-level clones drive
# at most 16 registers or one macro: ICGx3 in SLVT, whose delay matches the free registers'
# last-stage buffer (BUFx3 in LVT). One flavour faster than RVT and LVT, these two last
# stages took 9 ps off the insertion delay (346.8 to 337.5 ps at SS, placement estimate
# of route run 05's tree), where the north-east entry left 3 ps to the limit.
foreach inst [$block getInsts] {
  if {![regexp {^ICGx1_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    continue
  }
  if {[$inst getName] eq $axi_gate} {
    $inst swapMaster [$db findMaster ICGx4_ASAP7_75t_SL]
  } else {
    $inst swapMaster [$db findMaster ICGx3_ASAP7_75t_SL]
  }
}

# Tree
set tree_sinks [root_sinks {core_clk axi_clk}]
# LVT buffers throughout; the levels above the leaves are swapped to SLVT below.
clock_tree_synthesis \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 12 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -no_insertion_delay \
  -no_obstruction_aware \
  -clk_nets {core_clk axi_clk} \
  -repair_clock_nets
stage_elapsed "clock tree"
reconnect_dropped_sinks $tree_sinks
sinks_to_leaf_nets core_clk

# Macro buffers on their nearest register's leaf net until they are fed, then the free
# registers' last stage
foreach anchor $macro_anchors {
  lassign $anchor buffer register
  set leaf_net [[[$block findInst $register] findITerm CLK] getNet]
  [[$block findInst $buffer] findITerm A] connect $leaf_net
}
buffer_free_registers core_clk [list $axi_gate] BUFx3_ASAP7_75t_L
stage_elapsed "last stage"

# Trunk
# The builder's repeaters between the north-east port and the root are BUFx6f: they become
# BUFx16f, and the first one moves next to the port, so that the port's own driver sees
# a short wire.
set port_net [$block findNet core_clk]
set port_box [[$block findBTerm core_clk] getBBox]
set trunk_net $port_net
while {1} {
  set repeater ""
  set loads 0
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match wire* [[$iterm getInst] getName]]} {
        set repeater [$iterm getInst]
      }
    }
  }
  if {$repeater eq "" || $loads != 1} {
    break
  }
  regexp {_ASAP7_75t_(\w+)$} [[$repeater getMaster] getName] -> flavour
  $repeater swapMaster [$db findMaster BUFx16f_ASAP7_75t_$flavour]
  if {$trunk_net eq $port_net} {
    $repeater setLocation [expr {[$port_box xMin] - 4000}] [expr {[$port_box yMin] - 3000}]
  }
  set trunk_net [[$repeater findITerm Y] getNet]
}

# SLVT above the leaves
# Every tree buffer that drives another buffer or a clock gate belongs to the trunk or the
# upper levels, which carry most of the insertion from the north-east corner.
set upper 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUFx\w+_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if {$output_net eq "NULL" || [$output_net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      $inst swapMaster [$db findMaster ${stem}SL]
      incr upper
      break
    }
  }
}
stage_elapsed "$upper upper tree buffers to SLVT"

detailed_placement
stage_elapsed "legal placement of the tree"
write_db $flow_dir/5_1_tree.odb

# Constraints again
# With the tree built, the SDC propagates the clocks and the port budgets count from
# the registers' mean arrival.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Gated branches
set dbu [$block getDbUnitsPerMicron]
source flow/clock_balance.tcl
straighten_tree core_clk
detailed_placement
estimate_parasitics -placement
upsize_slow_clock_cells 75.0
report_domains "built"
balance_gates [list $axi_gate]
# The macros are fed 15 ps ahead of the mean register. Route run 03 asked for 40 ps and
# found 44 to 63 ps on extracted parasitics, below the registers' earliest arrival.
feed_macro_drivers [concat [macro_gates] $macro_buffers] 15.0
report_domains "balanced"
detailed_placement
estimate_parasitics -placement
report_domains "legal"
write_db $flow_dir/5_2_balanced.odb
stage_elapsed "gated branches"
report_stage_timing "after the tree"

# Repair
repair_design
report_stage_timing "after design repair"
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 60 -verbose
stage_elapsed "setup repair"
# Hold repair is bounded: the skew between gated branches leaves thousands of endpoints
# that buffers alone cannot close (23,408 buffers were not enough), and what is left
# stays visible at sign-off.
if {[catch {repair_timing -hold -hold_margin 5 -max_utilization 60 -max_buffer_percent 10 -verbose} message]} {
  puts "cts: hold repair stopped: $message"
}
stage_elapsed "hold repair"

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
stage_elapsed "legal placement"

write_db $flow_dir/5_cts.odb

estimate_parasitics -placement
report_stage_timing "after repair"
report_clock_latency -clocks {core_clk axi_clk}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
