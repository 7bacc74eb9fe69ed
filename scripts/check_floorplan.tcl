# Floorplan, pin, scan and layer targets on a placed database
# Usage: CHECK_ODB=build/flow/4_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# CHECK_STAGE is "place" (default; judged against the floorplan's cell budget) or "final".

set input [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/4_place.odb"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set failures 0

proc verdict {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc property {name} {
  set found [odb::dbDoubleProperty_find $::block $name]
  if {$found eq "NULL"} {
    error "$name is missing; the database was not made by flow/floorplan.tcl and flow/pdn.tcl"
  }
  return [$found getValue]
}

proc check_all {} {
  global input stage block dbu
  if {$stage ni {place final}} {
    error "CHECK_STAGE must be place or final, not $stage"
  }
  read_db $input
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Outline
  set aspect [expr {[$die dx] / double([$die dy])}]
  verdict [expr {abs($aspect - [property fec_aspect]) <= 0.01}] outline \
    [format "die %.3f x %.3f um, aspect %.4f (1.3 +/- 0.01)" [um [$die dx]] [um [$die dy]] $aspect]

  # Utilization
  # Fill and decap are CORE SPACER cells and stay out; taps count as cells.
  set cell_area 0.0
  set macro_area 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  verdict [expr {$unplaced == 0}] placed "$unplaced instances unplaced"
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set measured [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set target [expr {100.0 * [property fec_target_utilization]}]
  if {$stage eq "final"} {
    verdict [expr {abs($measured - $target) <= 1.0}] utilization \
      [format "%.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; %.0f +/- 1%%)" \
        $measured $cell_area $macro_area $core_area $target]
  } else {
    set budgeted [expr {100.0 * ([property fec_cell_budget] + $macro_area) / $core_area}]
    verdict [expr {abs($budgeted - $target) <= 1.0}] "utilization budget" \
      [format "%.2f%% with the floorplan's cell budget of %.0f um2 (%.0f +/- 1%%)" $budgeted [property fec_cell_budget] $target]
    verdict [expr {$measured <= $target + 1.0}] utilization \
      [format "%.2f%% placed (cells %.0f um2, macros %.0f um2, core %.0f um2; at most %.0f%% before the tree and repair)" \
        $measured $cell_area $macro_area $core_area [expr {$target + 1.0}]]
  }

  check_macros
  check_pins
  check_scan
  check_layers
  check_straps
}

# Macros
# A macro's pins all lie on its west edge in R0, so the pin face is west in R0 and east in MY.
# Each face needs a channel of its net count over 58 tracks per um, clear of cells.
proc pin_face {inst} {
  return [expr {[$inst getOrient] eq "MY" ? "east" : "west"}]
}
proc face_nets {inst} {
  set nets 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      incr nets
    }
  }
  return $nets
}
proc check_macros {} {
  global block dbu
  set area [$block getCoreArea]
  set core_x0 [$area xMin]
  set core_y0 [$area yMin]
  set core_x1 [$area xMax]
  set core_y1 [$area yMax]
  set chanstore {}
  set decoder {}
  set flitbuf {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64" && [regexp {^u_chanstore[./]} $name]} {
      lappend chanstore $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp {^u_decoder[./]} $name]} {
      lappend decoder $inst
    } elseif {$master eq "fakeram7_256x256" && [regexp {^u_flitbuf[./]} $name]} {
      lappend flitbuf $inst
    }
  }
  verdict [expr {[llength $chanstore] == 4 && [llength $decoder] == 8 && [llength $flitbuf] == 1 && [llength $macros] == 13}] \
    macros "[llength $chanstore] channel-store, [llength $decoder] decoder, [llength $flitbuf] flit-buffer of [llength $macros] (4, 8, 1 of 13)"
  if {[llength $macros] != 13 || [llength $flitbuf] != 1} {
    return
  }

  # Legal placement
  foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= $core_x0 && [$box xMax] <= $core_x1 && [$box yMin] >= $core_y0 && [$box yMax] <= $core_y1}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set halo [$inst getHalo]
    verdict [expr {$inside && $fixed && $halo ne "NULL"}] "macro [$inst getName]" \
      [format "%s at (%.3f, %.3f), %s, %s, %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
        [expr {$inside ? "inside the core" : "outside the core"}] [string tolower [$inst getPlacementStatus]] \
        [expr {$halo eq "NULL" ? "no halo" : "halo"}]]
  }
  set overlaps 0
  for {set i 0} {$i < 13} {incr i} {
    for {set j [expr {$i + 1}]} {$j < 13} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        incr overlaps
      }
    }
  }
  verdict [expr {$overlaps == 0}] "macro overlaps" "$overlaps pairs"

  # Channel-store column against the west edge, pins east
  set xs [lsort -unique [lmap inst $chanstore {[$inst getBBox] xMin}]]
  set orients [lsort -unique [lmap inst $chanstore {$inst getOrient}]]
  set column_ok [expr {[llength $xs] == 1 && $orients eq "MY" && [lindex $xs 0] - $core_x0 < 2 * $dbu}]
  verdict $column_ok "channel-store column" "x [lmap x $xs {um $x}], orientation $orients (one column at the west edge, MY)"

  # Decoder pairs north of centre, R0 west of MY and back to back
  set decoder [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $decoder]
  set pairs_ok 1
  foreach {west east} $decoder {
    set w [$west getBBox]
    set e [$east getBBox]
    if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY" || [$w xMax] != [$e xMin] || [$w yMin] != [$e yMin]} {
      set pairs_ok 0
    }
  }
  verdict $pairs_ok "decoder pairs" [join [lmap inst $decoder {$inst getOrient}] " "]
  set row_top [um [[[lindex $decoder 0] getBBox] yMax]]
  set row_bottom [um [[[lindex $decoder 0] getBBox] yMin]]
  set north_gap [expr {[um $core_y1] - $row_top}]
  set centre [expr {[um [expr {$core_y0 + $core_y1}]] / 2.0}]
  verdict [expr {abs($north_gap - 30.0) <= 3.0 && $row_bottom > $centre}] "decoder row" \
    [format "%.2f um below the north core edge (30 +/- 3), bottom %.2f um above the centre" $north_gap [expr {$row_bottom - $centre}]]

  # Flit buffer north-east, pins west
  set ram [lindex $flitbuf 0]
  set box [$ram getBBox]
  set north_east [expr {[$box xMin] > ($core_x0 + $core_x1) / 2 && [$box yMax] > ($core_y0 + $core_y1) / 2}]
  verdict [expr {$north_east && [$ram getOrient] eq "R0"}] "flit buffer" "[$ram getOrient], [expr {$north_east ? "north-east" : "not north-east"}]"

  # Channels in front of every pin face
  foreach inst $macros {
    set box [$inst getBBox]
    set need [expr {round([face_nets $inst] / 58.0 * $dbu)}]
    if {[pin_face $inst] eq "west"} {
      set channel [list [expr {[$box xMin] - $need}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
      set channel [list [$box xMax] [$box yMin] [expr {[$box xMax] + $need}] [$box yMax]]
    }
    lassign $channel x0 y0 x1 y1
    set clear [expr {$x0 >= $core_x0 && $x1 <= $core_x1}]
    set blockers {}
    foreach other [$block getInsts] {
      set o [$other getBBox]
      if {$other ne $inst && [$other isPlaced] && [$o xMin] < $x1 && $x0 < [$o xMax] && [$o yMin] < $y1 && $y0 < [$o yMax]} {
        lappend blockers [$other getName]
      }
    }
    set keepout 0
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {![$blockage isSoft] && [$b xMin] <= $x0 + $dbu / 10 && [$b xMax] >= $x1 - $dbu / 10 && \
          [$b yMin] <= $y0 + $dbu / 10 && [$b yMax] >= $y1 - $dbu / 10} {
        set keepout 1
      }
    }
    verdict [expr {$clear && $keepout && [llength $blockers] == 0}] "channel [$inst getName]" \
      [format "%s face, %.2f um for %d nets, %s, %d cells or macros in it%s" [pin_face $inst] [um $need] [face_nets $inst] \
        [expr {$keepout ? "blocked" : "no blockage"}] [llength $blockers] [expr {$clear ? "" : ", outside the core"}]]
  }

  # Soft blockages at the row channels' mouths
  set mouths 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      incr mouths
    }
  }
  verdict [expr {$mouths >= 10}] "channel mouths" "$mouths soft blockages (two for each of the five row channels)"
}

# Pins by side
proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}
proc check_pins {} {
  global block dbu
  set rules {
    dsp_* west
    eg_* east
    arq_* east
    s_axi_* south
    axi_phase south
    core_clk north
    core_rst_n north
    axi_rst_n north
    test_mode north
    scan_en north
    scan_in* north
    scan_out* north
  }
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set want $side
        break
      }
    }
    set have [expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? "unplaced" : [pin_side $bterm]}]
    if {$want eq "" || $have ne $want} {
      lappend wrong "$name $have[expr {$want eq "" ? " (no rule)" : " (wants $want)"}]"
    }
    incr count
  }
  verdict [expr {[llength $wrong] == 0}] "pin sides" "$count ports, [llength $wrong] wrong[expr {[llength $wrong] ? ": [join [lrange $wrong 0 9] {, }]" : ""}]"
  set clock [[$block findBTerm core_clk] getBBox]
  set from_corner [um [expr {[[$block getDieArea] xMax] - [$clock xMax]}]]
  verdict [expr {$from_corner <= 25.0}] "clock entry" [format "core_clk %.2f um from the north-east corner (at most 25)" $from_corner]
}

# Scan chains
# A chain runs from scan_in[k] to scan_out[k] through each scan flop's SI and QN, and may pass
# buffers, inverters and lockup latches on the way (hold repair strings up to a few dozen).
proc scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}
proc pass_through {inst} {
  return [regexp {^(BUF|INV|HB|DLL|DHL)} [[$inst getMaster] getName]]
}
proc chain_next {net depth} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[pass_through $inst] && [[$iterm getMTerm] getName] in {A D} && $depth < 64} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set found [concat $found [chain_next [$out getNet] [expr {$depth + 1}]]]
        }
      }
    }
  }
  return $found
}
# A flop is in the AXI domain when its clock, traced up through buffers, inverters and
# clock gates, passes the net axi_clk
proc axi_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  set path {}
  set axi 0
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    set name [$net getName]
    if {[info exists ::clock_domain($name)]} {
      set axi $::clock_domain($name)
      break
    }
    lappend path $name
    if {[regexp {(^|[/.])axi_clk$} $name]} {
      set axi 1
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  foreach name $path {
    set ::clock_domain($name) $axi
  }
  return $axi
}
proc check_scan {} {
  global block
  set flops {}
  foreach inst [$block getInsts] {
    if {[scan_flop $inst]} {
      lappend flops $inst
    }
  }
  set plain 0
  foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
      incr plain
    }
  }
  verdict [expr {$plain == 0 && [llength $flops] > 0}] "scan flops" "[llength $flops] scan flops, $plain flops without scan"
  set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue]}}]]
  verdict [expr {[llength $inputs] == 16}] "scan ports" "[llength $inputs] scan inputs (16)"

  array set seen {}
  set lengths {}
  set axi_chains {}
  set broken {}
  foreach input $inputs {
    regexp {\[(\d+)\]} $input -> index
    set net [[$block findBTerm $input] getNet]
    set length 0
    set axi 0
    set end ""
    while {$net ne "NULL"} {
      set next [chain_next $net 0]
      if {[llength $next] != 1} {
        set end "[llength $next] successors after $length flops"
        break
      }
      lassign [lindex $next 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[info exists seen([$object getName])]} {
        set end "loop at [$object getName]"
        break
      }
      set seen([$object getName]) $index
      incr length
      if {[axi_domain $object]} {
        incr axi
      }
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
      lappend broken "$input ends at $end"
    }
    if {$axi > 0} {
      lappend axi_chains [list $index $axi $length]
    } else {
      lappend lengths $length
    }
  }
  verdict [expr {[llength $broken] == 0}] "scan chains" "[llength $inputs] chains[expr {[llength $broken] ? ", [join $broken {, }]" : " end at their own scan_out"}]"
  set missing [expr {[llength $flops] - [array size seen]}]
  verdict [expr {$missing == 0}] "scan coverage" "[array size seen] of [llength $flops] scan flops on a chain"

  set axi_flops 0
  foreach inst $flops {
    if {[axi_domain $inst]} {
      incr axi_flops
    }
  }
  set axi_ok [expr {[llength $axi_chains] == 1 && [lindex $axi_chains 0 1] == [lindex $axi_chains 0 2] && [lindex $axi_chains 0 1] == $axi_flops && $axi_flops > 0}]
  verdict $axi_ok "AXI chain" "$axi_flops AXI-domain flops; chains holding them (index, AXI flops, length): $axi_chains"
  if {[llength $lengths] > 0} {
    set low [tcl::mathfunc::min {*}$lengths]
    set high [tcl::mathfunc::max {*}$lengths]
    verdict [expr {$high - $low <= 1}] "scan balance" "[llength $lengths] core chains of $low to $high flops (at most 1 apart)"
  } else {
    verdict 0 "scan balance" "no core chain"
  }
}

# Layers
proc check_layers {} {
  global block
  set tech [ord::get_db_tech]
  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing [$layer getName]
    }
  }
  verdict [expr {$routing eq {M1 M2 M3 M4 M5 M6 M7}}] "routing layers" "technology has $routing (M1 to M7)"
  set allowed [concat $routing {V1 V2 V3 V4 V5 V6}]
  set high {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [lmap l [$via getBoxes] {[$l getTechLayer] getName}]
        } else {
          set layers [[$box getTechLayer] getName]
        }
        foreach layer $layers {
          if {$layer ni $allowed} {
            lappend high "[$net getName] $layer"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $allowed} {
          lappend high "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  verdict [expr {[llength $high] == 0}] "layer ceiling" "[llength $high] supply or pin shapes above M7"
  if {[info exists ::env(MAX_ROUTING_LAYER)]} {
    verdict [expr {$::env(MAX_ROUTING_LAYER) in $routing}] "flow layer setting" "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER)"
  }
}

# Strap share of the M6 and M7 tracks over the core
# A track is taken over the length of a strap when a minimum wire on it would break spacing
# to the strap, that is when it lies within half the strap width plus spacing plus half a wire.
# The spacing is the layer's spacing table at the strap's width and run length, since a wide
# strap asks more than the layer's minimum (0.072 against 0.032 um on M6 and M7).
proc check_straps {} {
  global block
  set core [$block getCoreArea]
  foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
      lassign [$grid getGridPatternX 0] origin count step
      set low_edge [$core xMin]
      set high_edge [$core xMax]
      set span [$core dy]
    } else {
      lassign [$grid getGridPatternY 0] origin count step
      set low_edge [$core yMin]
      set high_edge [$core yMax]
      set span [$core dx]
    }
    set first_track [expr {int(ceil(($low_edge - $origin) / double($step)))}]
    set last_track [expr {min($count - 1, int(floor(($high_edge - $origin) / double($step))))}]
    array unset taken
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          if {$vertical} {
            set near [$box xMin]
            set far [$box xMax]
            set length [expr {[$box yMax] - [$box yMin]}]
          } else {
            set near [$box yMin]
            set far [$box yMax]
            set length [expr {[$box xMax] - [$box xMin]}]
          }
          set reach [expr {[$layer getSpacing [expr {$far - $near}] $length] + [$layer getWidth] / 2}]
          set low [expr {$near - $reach}]
          set high [expr {$far + $reach}]
          set first [expr {max($first_track, int(ceil(($low - $origin + 1) / double($step))))}]
          set last [expr {min($last_track, int(floor(($high - $origin - 1) / double($step))))}]
          for {set k $first} {$k <= $last} {incr k} {
            set taken($k) [expr {[info exists taken($k)] ? $taken($k) + $length : $length}]
          }
        }
      }
    }
    set used 0.0
    foreach k [array names taken] {
      set used [expr {$used + min($taken($k), $span)}]
    }
    set tracks [expr {$last_track - $first_track + 1}]
    set share [expr {100.0 * $used / ($tracks * double($span))}]
    verdict [expr {$share <= 25.0 && $used > 0}] "$name straps" [format "%.1f%% of %d tracks over the core (at most 25%%)" $share $tracks]
  }
}

if {[catch check_all message]} {
  puts "FAIL check: $message"
  puts $::errorInfo
  incr failures
}
puts "Floorplan check: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
