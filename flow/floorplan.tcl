# Floorplan: outline, rows, tracks, macros, keep-outs, taps and pins

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$flow_dir/1_synth.v"}]
set output [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$flow_dir/2_floorplan.odb"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries and netlist
read_lef $::env(TECH_LEF)
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeregfile_128x64.lef
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_verilog $netlist
link_design upwind_fec

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# Measured area
set cell_area 0.0
set macro_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr plain_flops
    }
  }
}

# Core size
# Scan replacement swaps each DFFHQNx1 (0.2916 um2) for an SDFHx1 (0.3645 um2).
# Port buffers, electrical and timing repair, hold buffers and the clock tree are taken as
# 10% of the scan netlist's cell area, so that the routed block lands on the target. Route
# run 03 grew from 8,049 to 8,857 um2 without taps (10.0%).
set target_utilization 0.46
set aspect 1.3
set scan_area [expr {$plain_flops * (0.3645 - 0.2916)}]
set repair_allowance 0.10
set grown_cell_area [expr {($cell_area + $scan_area) * (1.0 + $repair_allowance)}]

# Taps took 102 um2 on route run 03, 0.30% of the core
set tap_share 0.003
set core_area [expr {($grown_cell_area + $macro_area) / ($target_utilization - $tap_share)}]

# The die keeps the 1.3 aspect and the core sits inside a margin for pin escape.
# The height snaps to a row pair and the width to 0.432 um, a multiple of the site and the M5 pitch.
set margin 4.32
set perimeter_term [expr {2.0 * $margin * (1.0 + $aspect)}]
set die_height [expr {($perimeter_term + sqrt($perimeter_term * $perimeter_term - 4.0 * $aspect * (4.0 * $margin * $margin - $core_area))) / (2.0 * $aspect)}]
set die_height [expr {round($die_height / 0.54) * 0.54}]
set die_width [expr {round($aspect * $die_height / 0.432) * 0.432}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
puts [format "Floorplan: cells %.0f um2 (+%.0f scan, +%.0f%% repair), macros %.0f um2" \
  $cell_area $scan_area [expr {100 * $repair_allowance}] $macro_area]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um" \
  $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Routing tracks
# The platform's track script also names M8, M9 and Pad, which the trimmed stack lacks.
set tracks [open $platform_dir/openRoad/make_tracks.tcl]
foreach line [split [read $tracks] "\n"] {
  if {[regexp {^make_tracks\s+(\S+)} $line -> layer] && [[ord::get_db_tech] findLayer $layer] ne "NULL"} {
    eval $line
  }
}
close $tracks

# The sizing is stored in the block for the floorplan check
odb::dbDoubleProperty_create $block fec_target_utilization $target_utilization
odb::dbDoubleProperty_create $block fec_cell_budget [expr {$grown_cell_area + $tap_share * ($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
odb::dbDoubleProperty_create $block fec_aspect $aspect

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Taps and end caps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2

write_db $output
