# Power grid

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set input [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$flow_dir/2_floorplan.odb"}]
set output [expr {[info exists ::env(PDN_ODB)] ? $::env(PDN_ODB) : "$flow_dir/3_pdn.odb"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

read_db $input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Macro extents
proc macro_box {pattern} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {$xs eq {}} {
    error "Power grid: no macro matches $pattern"
  }
  set edges [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  return [lmap edge $edges {expr {$edge / double($::dbu)}}]
}
set column [macro_box u_chanstore*]
set decoder [macro_box u_decoder*]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Feed-point lattice
# Each rail is fed on M7 at points 40 um apart. Every VSS point stands one strap step (0.714 um) east and
# north of a VDD point, so both rails are fed over the channel-store column and inside the decoder row.
# The first column of points lies 2 um inside the west core edge, over the column, and one row crosses
# the decoder row at its centre.
set feed_pitch 40.0
set strap_width 0.544
set strap_step [expr {$feed_pitch / 56.0}]
set feed_x0 [expr {$core_x0 + 2.0}]
set decoder_middle [expr {([lindex $decoder 1] + [lindex $decoder 3] - $strap_step) / 2.0}]
set feed_y0 [expr {$decoder_middle - $feed_pitch * floor(($decoder_middle - $core_y0) / $feed_pitch)}]
odb::dbDoubleProperty_create $block fec_feed_pitch $feed_pitch
odb::dbDoubleProperty_create $block fec_feed_x0 $feed_x0
odb::dbDoubleProperty_create $block fec_feed_y0 $feed_y0
odb::dbDoubleProperty_create $block fec_feed_vss_dx $strap_step
odb::dbDoubleProperty_create $block fec_feed_vss_dy $strap_step

# Strap plan
# M6 and M7 straps are 0.544 um wide. In a bus they alternate VDD and VSS on a grid of strap steps counted
# from the VDD feed line, even steps VDD and odd steps VSS, and in a zone they alternate strap by strap.
# Every feed column and every feed row across the channel-store column carries a bus of six straps one
# step apart, because the points beside the macros deliver about 13 mA and the spreading around a single
# strap crossing set most of the drop of the uniform grid. Zones over the heavy macros are dense and the
# rest is sparse. A strap closer than 0.70 um to one already planned is left out, since pdngen drops VDD
# and VSS straps at the 0.64 um track pitch.
#
# The spacing table asks 0.072 um beside a strap, so each strap takes 11 or 12 tracks. The sparse pitches
# keep each layer within a quarter of its tracks: 70 M7 straps take 23.9% and 53 M6 straps 23.7%. In
# analyze_power_grid on the placed block the worst static drop sits in the decoder row, so its M6 zone
# keeps two steps. Sparse M6 straps stand 10 um apart, so that every row has an M6 strap of each net
# within 11.1 um.
proc strap_plan {low high buses zones} {
  set planned {}
  foreach {line first last} $buses {
    for {set step $first} {$step <= $last} {incr step} {
      lappend planned [expr {$line + $step * $::strap_step}] [expr {$step % 2 ? "VSS" : "VDD"}]
    }
  }
  foreach {origin zone_low zone_high steps} $zones {
    set pitch [expr {$steps * $::strap_step}]
    for {set k [expr {int(ceil(($zone_low - $origin) / $pitch))}]} {$origin + $k * $pitch <= $zone_high} {incr k} {
      lappend planned [expr {$origin + $k * $pitch}] [expr {$k % 2 ? "VSS" : "VDD"}]
    }
  }
  set kept {}
  set taken {}
  foreach {position net} $planned {
    set clear [expr {$position - $::strap_width / 2 >= $low + 0.3 && $position + $::strap_width / 2 <= $high - 0.3}]
    foreach other $taken {
      if {abs($other - $position) < 0.70} {
        set clear 0
      }
    }
    if {$clear} {
      lappend kept $position $net
      lappend taken $position
    }
  }
  return $kept
}

# M7: a bus at every feed column, one step apart over the channel-store column, 5.71 um apart elsewhere
set buses {}
for {set x $feed_x0} {$x < $core_x1} {set x [expr {$x + $feed_pitch}]} {
  lappend buses $x -2 3
}
set m7_plan [strap_plan $core_x0 $core_x1 $buses \
  [list $feed_x0 $core_x0 [expr {[lindex $column 2] + 0.5}] 1 $feed_x0 $core_x0 $core_x1 8]]

# M6: a bus at each feed row that crosses the column and a pair at the others, two steps apart over the
# decoder row, 10 um apart elsewhere
set buses {}
for {set y $feed_y0} {$y < $core_y1} {set y [expr {$y + $feed_pitch}]} {
  if {$y > [lindex $column 1] && $y < [lindex $column 3]} {
    lappend buses $y -2 3
  } else {
    lappend buses $y 0 1
  }
}
set m6_plan [strap_plan $core_y0 $core_y1 $buses \
  [list $feed_y0 [expr {[lindex $decoder 1] - 2.0}] [expr {[lindex $decoder 3] + 2.0}] 2 $feed_y0 $core_y0 $core_y1 14]]

# Standard-cell grid
# M5 straps every 4.32 um tie the rails to M6, and M6 and M7 run unbroken over the macros.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.0
foreach {y net} $m6_plan {
  add_pdn_stripe -grid core -layer M6 -width $strap_width -pitch $feed_pitch -number_of_straps 1 -nets $net \
    -offset [format %.3f [expr {$y - $core_y0}]]
}
foreach {x net} $m7_plan {
  add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $feed_pitch -number_of_straps 1 -nets $net \
    -offset [format %.3f [expr {$x - $core_x0}]]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts at pdngen's default pitch stand 34 nm apart against the deck's 45 nm (V6.S)
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macro grid
# The macros' supply pins are M4 stripes. M5 straps of 0.408 um, the widest below the deck's 0.48 um
# limit (M5.W.2), cross them and carry the macros' current up to M6, leaving 47% of M5 free over the macros.
define_pdn_grid -name macros -macro -voltage_domains CORE \
  -cells {fakeregfile_128x64 fakeram7_256x256} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid macros -layer M5 -width 0.408 -spacing 0.36 -pitch 1.536 -offset 0.352
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

write_db $output
