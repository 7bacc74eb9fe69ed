# Router V1 cuts beside the V1 of a cell pin
#
# Sourced by the route and ECO stages after flow/stage.tcl, with the block loaded.
# The technology LEF gives V1 a single spacing of 18 nm, while the kit's deck asks 23 nm corner to corner
# between two V1 cuts that both have a 5 nm M2 end cap (V1.S.2), and 30 nm between two without one (V1.S.3),
# so the router may put a cut diagonally beside a V1 that a cell's pin holds. A cut is flagged when its
# corner lies within 30 nm of a pin's V1 cut with neither projection overlapping.
#
# The route stage lists the cuts flagged on its routing (via_guard_write). The ECO stage repeats that
# routing from the same global routing, so it puts a V1 obstruction over each listed cut before its first
# detailed routing, when the router computes its pin access points; an obstruction placed after that
# leaves the access point, and the via, where it was. Cuts flagged after a later detailed routing get an
# obstruction and their nets are routed again in the next round. The obstructions are taken out before a
# database is written.
set via_guard_bin 200
set via_guard_reach 30
set via_guard_obstructions {}

# Cell pins' V1 cuts in die coordinates, binned
proc pin_v1_cuts {} {
  global block via_guard_bin
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      continue
    }
    if {![dict exists $masters $name]} {
      set boxes {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach mpin [$mterm getMPins] {
          foreach geom [$mpin getGeometry] {
            if {[$geom getTechLayer] ne "NULL" && [[$geom getTechLayer] getName] eq "V1"} {
              lappend boxes [list [$geom xMin] [$geom yMin] [$geom xMax] [$geom yMax]]
            }
          }
        }
      }
      dict set masters $name [list [$master getWidth] [$master getHeight] $boxes]
    }
    lassign [dict get $masters $name] width height boxes
    if {![llength $boxes]} {
      continue
    }
    lassign [$inst getLocation] ox oy
    set orient [$inst getOrient]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      switch $orient {
        R0 { set b [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
        MX { set b [list [expr {$ox + $x0}] [expr {$oy + $height - $y1}] [expr {$ox + $x1}] [expr {$oy + $height - $y0}]] }
        MY { set b [list [expr {$ox + $width - $x1}] [expr {$oy + $y0}] [expr {$ox + $width - $x0}] [expr {$oy + $y1}]] }
        R180 { set b [list [expr {$ox + $width - $x1}] [expr {$oy + $height - $y1}] [expr {$ox + $width - $x0}] [expr {$oy + $height - $y0}]] }
        default { error "via guard: [$inst getName] has orientation $orient" }
      }
      set key "[expr {[lindex $b 0] / $via_guard_bin}],[expr {[lindex $b 1] / $via_guard_bin}]"
      dict lappend cuts $key $b
    }
  }
  return $cuts
}

# Router V1 cuts that stand diagonally too near a pin cut: {net {x0 y0 x1 y1} ...}
proc via_guard_find {} {
  global block via_guard_bin via_guard_reach
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$via_guard_reach * $dbu / 1000}]
  set pins [pin_v1_cuts]
  set found {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
        # Offset of the via from its boxes' union, then its V1 boxes in die coordinates
        set vx0 ""
        set cut_boxes {}
        foreach vbox [$via getBoxes] {
          if {$vx0 eq "" || [$vbox xMin] < $vx0} { set vx0 [$vbox xMin] }
          if {![info exists vy0] || [$vbox yMin] < $vy0} { set vy0 [$vbox yMin] }
          if {[$vbox getTechLayer] ne "NULL" && [[$vbox getTechLayer] getName] eq "V1"} {
            lappend cut_boxes [list [$vbox xMin] [$vbox yMin] [$vbox xMax] [$vbox yMax]]
          }
        }
        set dx [expr {[$shape xMin] - $vx0}]
        set dy [expr {[$shape yMin] - $vy0}]
        unset vy0
        foreach cut $cut_boxes {
          lassign $cut c0 c1 c2 c3
          set r0 [expr {$c0 + $dx}]; set r1 [expr {$c1 + $dy}]; set r2 [expr {$c2 + $dx}]; set r3 [expr {$c3 + $dy}]
          set near 0
          for {set bx [expr {($r0 - $reach) / $via_guard_bin - 1}]} {!$near && $bx <= ($r2 + $reach) / $via_guard_bin} {incr bx} {
            for {set by [expr {($r1 - $reach) / $via_guard_bin - 1}]} {!$near && $by <= ($r3 + $reach) / $via_guard_bin} {incr by} {
              if {![dict exists $pins $bx,$by]} {
                continue
              }
              foreach p [dict get $pins $bx,$by] {
                lassign $p p0 p1 p2 p3
                set gx [expr {max($p0 - $r2, $r0 - $p2)}]
                set gy [expr {max($p1 - $r3, $r1 - $p3)}]
                if {$gx > 0 && $gy > 0 && $gx * $gx + $gy * $gy < $reach * $reach} {
                  set near 1
                  break
                }
              }
            }
          }
          if {$near} {
            lappend found [$net getName] [list $r0 $r1 $r2 $r3]
          }
        }
      }
    }
  }
  return $found
}

# Obstructions over the cuts found, and their nets marked for rerouting
proc via_guard_block {found} {
  global block via_guard_obstructions stage_name
  set layer [[ord::get_db_tech] findLayer V1]
  set nets {}
  set dbu [$block getDbUnitsPerMicron]
  foreach {name box} $found {
    lassign $box x0 y0 x1 y1
    puts [format "%s: via guard: V1 cut of %s at (%.3f, %.3f) um" $stage_name $name [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
    lappend via_guard_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    dict set nets $name 1
  }
  return [dict keys $nets]
}

proc via_guard_release {} {
  global via_guard_obstructions
  foreach obstruction $via_guard_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set via_guard_obstructions {}
}

# The flagged cuts as lines 'NET X0 Y0 X1 Y1' in database units
proc via_guard_write {found file} {
  set out [open $file.tmp w]
  foreach {name box} $found {
    puts $out [list $name {*}$box]
  }
  close $out
  file rename -force $file.tmp $file
}

proc via_guard_read {file} {
  set found {}
  set listing [open $file]
  foreach line [split [read $listing] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is integer -strict [lindex $line 1]] || ![string is integer -strict [lindex $line 2]]
        || ![string is integer -strict [lindex $line 3]] || ![string is integer -strict [lindex $line 4]]} {
      error "via guard: unparsed line in $file: $line"
    }
    lappend found [lindex $line 0] [lrange $line 1 4]
  }
  close $listing
  return $found
}
