# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $scan_chain_count
set axi_gate u_clkrst.u_axi_clock_gate.u_icg

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock domain of a flop, traced up through buffers, inverters and clock gates.
# Each clock net is traced once, since a net holds thousands of flops.
set net_domains {}
proc net_domain {net} {
  global axi_gate net_domains
  set name [$net getName]
  if {[dict exists $net_domains $name]} {
    return [dict get $net_domains $name]
  }
  set driver [output_driver $net]
  if {$driver eq ""} {
    if {[llength [$net getBTerms]] == 0} {
      error "scan_stitch: clock net $name has no driver"
    }
    set domain core
  } else {
    set source [$driver getInst]
    set master_name [[$source getMaster] getName]
    if {[string match ICG* $master_name] && [$source getName] eq $axi_gate} {
      set domain axi
    } elseif {[string match ICG* $master_name]} {
      set domain [net_domain [[$source findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set domain [net_domain [[$source findITerm A] getNet]]
    } else {
      error "scan_stitch: clock net $name is driven by $master_name [$source getName]"
    }
  }
  dict set net_domains $name $domain
  return $domain
}
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan_stitch: [$inst getName] has an open clock pin"
  }
  return [net_domain $net]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop whose D follows a first stage's QN, directly or through one inverter
proc second_stage {first} {
  set found {}
  set nets [list [[$first findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [string match INV* $master_name]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
        lappend found [$iterm getInst]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan_stitch: first stage [$first getName] feeds [llength $found] flops"
  }
  return [lindex $found 0]
}

# Scan flops by domain
# A synchronizer's two stages stay together, first stage ahead, so that no chain
# ends on a first stage and its QN feeds only its own second stage.
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
# An item is {x y flops}, placed at its first flop.
set paired {}
set items {core {} axi {}}
foreach inst $flops {
  if {[string match *first_stage* [$inst getName]]} {
    set second [second_stage $inst]
    dict set paired [$second getName] 1
    dict lappend items [clock_domain $inst] [list {*}[center $inst] [list $inst $second]]
  }
}
foreach inst $flops {
  if {![string match *first_stage* [$inst getName]] && ![dict exists $paired [$inst getName]]} {
    dict lappend items [clock_domain $inst] [list {*}[center $inst] [list $inst]]
  }
}

proc item_count {item_list} {
  set count 0
  foreach item $item_list {
    incr count [llength [lindex $item 2]]
  }
  return $count
}

# Core flops in stripes of equal length, west to east
set core_items [lsort -integer -index 0 [dict get $items core]]
set core_stripes [expr {$chain_count - 1}]
set core_total [item_count $core_items]
set stripes {}
set current {}
set done 0
set stripe_index 1
foreach item $core_items {
  lappend current $item
  incr done [llength [lindex $item 2]]
  if {$stripe_index < $core_stripes && $done >= round(double($stripe_index) * $core_total / $core_stripes)} {
    lappend stripes $current
    set current {}
    incr stripe_index
  }
}
lappend stripes $current

# A pair can leave two neighbours two flops apart: move a single flop across the boundary
for {set pass 0} {$pass < 4 * $core_stripes} {incr pass} {
  set moved 0
  for {set k 0} {$k < [llength $stripes] - 1} {incr k} {
    set west [lindex $stripes $k]
    set east [lindex $stripes [expr {$k + 1}]]
    if {[item_count $west] > [item_count $east] + 1 && [llength [lindex $west end 2]] == 1} {
      set east [linsert $east 0 [lindex $west end]]
      set west [lrange $west 0 end-1]
      set moved 1
    } elseif {[item_count $east] > [item_count $west] + 1 && [llength [lindex $east 0 2]] == 1} {
      lappend west [lindex $east 0]
      set east [lrange $east 1 end]
      set moved 1
    }
    lset stripes $k $west
    lset stripes [expr {$k + 1}] $east
  }
  if {!$moved} {
    break
  }
}

# Order inside a stripe: down its west half and up its east half, so that both
# ends of a chain lie near the north edge where the scan pins are
proc stripe_order {stripe} {
  set half [expr {[llength $stripe] / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
  set order {}
  foreach item [concat $west $east] {
    lappend order {*}[lindex $item 2]
  }
  return $order
}

# Chain indices follow the scan pins from west to east; the AXI chain takes the
# pin nearest its flops
proc pin_x {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set axi_order [stripe_order [lsort -integer -index 0 [dict get $items axi]]]
if {[llength $axi_order] == 0} {
  error "scan_stitch: no AXI-domain flop found behind $axi_gate"
}
set axi_x 0
foreach inst $axi_order {
  incr axi_x [lindex [center $inst] 0]
}
set axi_x [expr {$axi_x / [llength $axi_order]}]
set indices {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend indices [list $k [pin_x "scan_in\[$k\]"]]
}
set indices [lsort -integer -index 1 $indices]
set distances [lmap entry $indices {list [lindex $entry 0] [expr {abs([lindex $entry 1] - $axi_x)}]}]
set axi_index [lindex [lsort -integer -index 1 $distances] 0 0]

set chains [dict create $axi_index $axi_order]
set stripe 0
foreach entry $indices {
  set k [lindex $entry 0]
  if {$k == $axi_index} {
    continue
  }
  dict set chains $k [stripe_order [lindex $stripes $stripe]]
  incr stripe
}

# Stitching
# SDFH has only QN, so the data inverts at each flop along a chain.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set tie_nets {}
foreach k [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "scan_stitch: [$inst getName] is already on a chain"
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The port leaves the RTL's tie net and gets its own buffer beside the last flop
  set port [$block findBTerm "scan_out\[$k\]"]
  if {[$port getNet] ne "NULL"} {
    lappend tie_nets [$port getNet]
    $port disconnect
  }
  set port_net [odb::dbNet_create $block "scan_out_$k"]
  $port connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [center [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Cells that drove only the scan outputs: synthesis ties each output low through a tie
# cell or a buffer from a constant net. Left in place, the old net keeps the port's name
# in the written netlist, which then has two drivers on the port.
foreach net [lsort -unique $tie_nets] {
  set loads [llength [$net getBTerms]]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^(TIE|BUF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  } else {
    error "scan_stitch: [$net getName] still has loads besides the scan output"
  }
}

# Report
set lengths {}
foreach k [lsort -integer [dict keys $chains]] {
  lappend lengths "$k:[llength [dict get $chains $k]]"
}
puts "scan_stitch: [llength $flops] scan flops, AXI chain $axi_index ([llength $axi_order] flops), lengths $lengths"
