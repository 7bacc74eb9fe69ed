# Libraries, constraints and reports shared by the stages after placement

# Each stage script sets stage_name before it sources this file
set stage_start [clock seconds]

proc stage_elapsed {step} {
  puts "$::stage_name: $step done at [expr {[clock seconds] - $::stage_start}] s"
}

proc corner_libraries {kit_corner} {
  global lib_dir
  set libs {}
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date.lib
    }
  }
  return [concat $libs [macro_libs]]
}

# Setup is repaired at SS and hold at FF in one session. Repair may pick SLVT where a
# path needs it, so all three flavours are read.
set timing_corners {slow SS fast FF}

proc read_corner_libraries {} {
  global lib_dir macro_names timing_corners
  define_corners {*}[dict keys $timing_corners]
  dict for {corner kit_corner} $timing_corners {
    foreach lib [corner_libraries $kit_corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# Routed parasitics for every corner, extracted as sign-off extracts them: with the
# seven-metal rules of flow/tech.py, which the sign-off's corner list names too.
# The SPEF is read for each corner on its own. Read once for all corners, the fast corner
# was timed with the slow corner's pin capacitance, which cost up to 0.8 ps of hold at FF.
proc read_routed_parasitics {spef} {
  global rcx_rules timing_corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  foreach corner [dict keys $timing_corners] {
    read_spef -corner $corner $spef
  }
}

proc read_constraints {} {
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }
}

# One line for the run table: setup at SS, hold at FF, cell area and instances
proc report_stage_timing {label} {
  set setup [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    incr count
  }
  puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, cell area %.0f um2, %d instances" \
    $::stage_name $label $setup $tns $hold $area $count]
}
