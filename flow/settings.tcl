# Flow settings shared by the Yosys and OpenROAD scripts

set design upwind_fec
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set tech_dir $flow_dir/tech
set lib_dir $flow_dir/lib
set kit_dir $::env(FLOW_HOME)/platforms/asap7

# Kit views
set kit_lef_dir $kit_dir/lef
set kit_lib_dir $kit_dir/lib/NLDM
set tech_lef $tech_dir/asap7_tech_m7.lef

# Extraction rules of the seven-metal stack, written by flow/tech.py from the kit's rules.
# ASAP7 has one rule set for every corner, so SS, TT and FF share this file, as they do in
# the sign-off's corner list.
set rcx_rules $tech_dir/rcx_m7.rules
set macro_names {fakeregfile_128x64 fakeram7_256x256}

# Threshold flavours; the first one gives the flops and the clock gates
set vt_tags {R L}
set corners {SS TT FF}

proc vt_flavour {tag} {
  return [dict get {R RVT L LVT SL SLVT} $tag]
}

proc cell_lefs {} {
  global kit_lef_dir vt_tags
  set lefs {}
  foreach tag $vt_tags {
    lappend lefs $kit_lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $lefs
}

proc macro_lefs {} {
  global kit_lef_dir macro_names
  return [lmap name $macro_names { string cat $kit_lef_dir/$name.lef }]
}

# Unzipped run-time copies of the kit's Liberty, by corner
proc cell_libs {corner} {
  global lib_dir vt_tags
  set libs {}
  foreach tag $vt_tags {
    set vt [vt_flavour $tag]
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    }
  }
  return $libs
}

# The macros have one typical view, used at every corner
proc macro_libs {} {
  global kit_lib_dir macro_names
  return [lmap name $macro_names { string cat $kit_lib_dir/$name.lib }]
}

# Synthesis
set synth_corner SS
set flop_lib_vt [vt_flavour [lindex $vt_tags 0]]
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_min_flops 8
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* SDF* ICG* DFFASRHQN* DHL* DLL*}
set tie_hi {TIEHIx1_ASAP7_75t_R H}
set tie_lo {TIELOx1_ASAP7_75t_R L}

# Layout
set thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set site asap7sc7p5t
set signal_min_layer M2
set signal_max_layer M7
set clock_min_layer M4
set clock_max_layer M7

# Constraints, in the order they are read
set sdc_files {constraints/clocks.sdc constraints/core_ports.sdc constraints/axi_ports.sdc constraints/reset_test.sdc}

# Placement
set place_density 0.60
set place_padding 1
set timing_driven_overflow {30}
set place_dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* SDFL*}
set scan_chain_count 16
