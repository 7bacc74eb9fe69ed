# Hand-off views of the final database, one corner or mode a session

source flow/settings.tcl
set stage_name views
source flow/stage.tcl
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set views_dir $flow_dir/views
file mkdir $views_dir

# One corner a session: with several loaded, a fast model takes the slow clock-to-output
set timing_corners [dict create $corner $corner]
read_db $flow_dir/8_final.odb
define_corners $corner
foreach lib [corner_libraries $corner] {
  read_liberty -corner $corner $lib
}

# Parasitics
# ASAP7 has one set of extraction rules, so the three corners' SPEF files are the same.
# The shift-mode session reads the slow corner's file.
set spef $views_dir/${design}_$corner.spef
if {$mode eq "func"} {
  read_routed_parasitics $spef
  stage_elapsed "$corner SPEF"
} else {
  read_spef $spef
}

# Constraints without port drivers
# write_timing_model counts the clock port's driving cell into every arc, and the chip's own
# drivers come on top, so the SDC's set_driving_cell is read as a no-op here.
proc set_driving_cell {args} {}
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

# Timing model, before the hand-off constraints
# axi_clk is generated on the divider's clock gate and has no port, so write_timing_model makes no
# arcs for the ports that it clocks. The model therefore reads the clocks alone, without axi_clk, and
# core_clk reaches the AXI registers through the gate. Every s_axi_* arc then counts from the core_clk
# edge that is also an axi_clk edge; the two-cycle relation is for the chip's STA (integration notes,
# section Views). Port delays and exceptions change no arc, so they are read only afterwards: OpenSTA
# can't delete a clock whose port delays have a reference pin.
if {$mode eq "func" && $corner in {SS FF}} {
  rename create_generated_clock views_create_generated_clock
  proc create_generated_clock {args} {}
  read_sdc [lindex $sdc_files 0]
  rename create_generated_clock {}
  rename views_create_generated_clock create_generated_clock
  # The reset pins' own exception (reset and scan constraints), so that they get no hold arc
  set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
  stage_elapsed "$corner Liberty model"
}
if {$mode eq "func" && $corner ne "SS"} {
  exit
}

# In shift every clock gate's SE pin is held at 1. The kit's gates have an unconditional CLK to GCLK
# arc and a falling-only one under "ENA + !ENA * SE"; OpenSTA disables the unconditional arc wherever
# a conditional one is true, so no rising edge passes a gate and axi_clk starts at its gate without
# source latency. The SE pins are left undecided instead, which keeps the unconditional arc; OpenSTA
# warns once for each pin (STA-1521) that the propagated 1 differs. This comes before the
# constraints, whose port budgets count from the registers' clock arrival.
if {$mode eq "shift"} {
  set_logic_dc [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
}

read_constraints

set sdc $views_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc
set file [open $sdc]
set text [read $file]
close $file
set file [open $sdc w]
puts $file "# upwind_fec constraints of the $mode mode, written by flow/views.tcl from constraints/*.sdc"
puts $file "set_units -time ps -capacitance fF"
puts -nonewline $file $text
close $file

foreach clock {core_clk axi_clk} {
  puts [format "views: %s mean register arrival %.1f ps at %s" $clock [mean_clock_arrival $clock] $corner]
}
if {$mode ne "func"} {
  exit
}

# Netlists, with and without fill, decap and taps; tie cells stay in both
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells [sta::parse_cell_arg $physical_cells] $views_dir/$design.v
write_verilog -include_pwr_gnd $views_dir/${design}_physical.v
stage_elapsed "netlists"

# LEF abstract
# M1 to M5 are closed over the whole die. M6 and M7 keep the block's own wires and straps,
# bloated by one pitch, so that the chip can route across the block in the tracks they leave.
set detailed $views_dir/${design}_detailed.lef
write_abstract_lef -bloat_factor 1 $detailed
set file [open $detailed]
set text [read $file]
close $file
file delete $detailed

set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
  error "views: the abstract has no obstructions"
}
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die_box [format "0 0 %g %g" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set obstructions {}
foreach layer {M1 M2 M3 M4 M5} {
  lappend obstructions "    LAYER $layer ;" "     RECT  $die_box ;"
}
set layer ""
foreach line [split [string range $text $obs_start+7 end] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer in {M6 M7}} {
      lappend obstructions $line
    }
  } elseif {$layer in {M6 M7} && [regexp {^\s*(RECT|POLYGON)\s} $line]} {
    lappend obstructions $line
  }
}

set file [open $views_dir/$design.lef w]
puts $file [string range $text 0 $obs_start]
puts $file "  OBS"
puts $file [join $obstructions "\n"]
puts $file "  END\nEND $design\nEND LIBRARY"
close $file
stage_elapsed "LEF abstract"
