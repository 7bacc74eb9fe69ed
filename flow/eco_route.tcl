# Guides and second routing pass of the ECO stage
#
# The detailed router assigns tracks to every net that has a guide, wired or not, so the
# ECO keeps a net's wire by taking its guides away. They are kept aside, not dropped: a
# kept net that must be rerouted later gets them back, since the incremental global
# router of a session that read a routed database routes only nets that the repair
# created, and has no route of its own for the others.
#
# Where a rerouted net meets a kept one in a way that only the kept one can mend (on the
# ECO of route run 06, four corner-spacing pairs on M2 stood through fourteen iterations),
# both nets of each violation lose their wires and are routed again with their guides,
# while every other net keeps its wire.

set ::eco_guides {}

# Clears the guides of every signal net that has a wire, keeping them aside, and gives a
# net without wire or guide its kept guides back. Returns the nets left to route.
proc eco_keep_wires {} {
  set block [ord::get_db_block]
  set reroute {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getTermCount] < 2} {
      continue
    }
    set name [$net getName]
    set guides [$net getGuides]
    if {[$net getWire] ne "NULL"} {
      if {[llength $guides] > 0} {
        dict set ::eco_guides $name [lmap guide $guides {
          set box [$guide getBox]
          list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
        }]
        $net clearGuides
      }
      continue
    }
    if {[llength $guides] == 0} {
      if {![dict exists $::eco_guides $name]} {
        error "eco: net $name has neither a wire nor a guide"
      }
      foreach kept [dict get $::eco_guides $name] {
        lassign $kept layer via_layer x0 y0 x1 y1 congested jumper to_term
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $to_term
      }
    }
    lappend reroute $name
  }
  return $reroute
}

# Signal nets of the router's violations in REPORT: the nets it names as their sources, and
# every other signal net with metal on the violation's layer within MARGIN um of its box. On
# the ECO of route run 06, a pass that rerouted only the named nets moved the conflict to
# a third net nearby (four violations, then one short with a kept neighbour), and one with
# a margin of 0.3 um left one short of the four. Clock nets keep their wires unless the
# router names them.
proc eco_violation_nets {report margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {- name} [regexp -all -inline -line {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: violation report names net $name, which the block does not have"
    }
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  set boxes {}
  foreach {- x0 y0 x1 y1 layer} [regexp -all -inline -line \
      {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    set box [lmap v [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
      expr {round($v * $dbu)}
    }]
    lappend boxes [concat $box $layer]
  }
  if {[llength $boxes] != [regexp -all -line {^\s*violation type:} $text]} {
    error "eco: $report has [llength $boxes] boxes for its violations"
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $nets [$net getName]]
        || [$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
      continue
    }
    $paths begin $wire
    set near 0
    while {!$near && [$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          set layers [expr {$via eq "NULL" ? {} : [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
        } else {
          set layers [[$shape getTechLayer] getName]
        }
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1 layer
          if {$layer in $layers && [$shape xMin] < $bx1 && $bx0 < [$shape xMax] && [$shape yMin] < $by1 && $by0 < [$shape yMax]} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
    }
    if {$near} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# Reroutes NETS (a dict of names and nets) with their kept guides while every other net
# keeps its wire. Returns the number of violations that the detailed router leaves, which
# it writes to REPORT.
proc eco_reroute {nets report iterations} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set reroute [eco_keep_wires]
  puts "eco: [llength $reroute] nets to reroute: [join [lsort $reroute] { }]"
  detailed_route \
    -output_drc $report \
    -droute_end_iter $iterations \
    -verbose 1
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}

# Reroutes every signal and clock net of the block with its kept guides, as the route stage
# routed it, and returns the number of violations left, which the detailed router writes to
# REPORT. This is the last resort of a round whose patch does not converge: the ASAP7 notes
# of the sign-off tool's closing guide report that destroying every wire and keeping the
# guides routed an ECO clean where a patch stopped, with slack within 7 ps.
proc eco_reroute_all {report iterations} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set reroute [eco_keep_wires]
  puts "eco: every net rerouted, [llength $reroute] nets"
  detailed_route \
    -output_drc $report \
    -droute_end_iter $iterations \
    -verbose 1
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $markers
}
