# Insertion delay and skew of the clock tree at SS
# Usage: CHECK_ODB=build/flow/8_final.odb openroad -no_init -exit scripts/check_clock_tree.tcl
# Arrivals are late rise arrivals at the register and macro clock pins in the functional mode,
# with the SDC's 5% derate. A routed database is extracted; one without wires is judged on
# placement estimates, and the report says so. With CHECK_STAGE=final an unrouted clock fails.

source flow/settings.tcl
set input [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$flow_dir/8_final.odb"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set core_insertion_limit 350.0
set axi_insertion_limit 420.0
set skew_limit 80.0
set failures 0

proc verdict {ok item detail} {
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr ::failures
  }
}

proc check_all {} {
  global input lib_dir core_insertion_limit axi_insertion_limit skew_limit
  read_db $input
  foreach vt {RVT LVT SLVT} {
    foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_$date.lib
    }
  }
  foreach lib [macro_libs] {
    read_liberty $lib
  }
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  foreach sdc $::sdc_files {
    read_sdc $sdc
  }

  set block [ord::get_db_block]
  set clock_net [$block findNet core_clk]
  if {$clock_net ne "NULL" && [$clock_net getWire] ne "NULL"} {
    # The seven-metal extraction rules, as the flow's routed timing and the sign-off use
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rcx_rules
    set spef [file join [file dirname $input] check_clock_tree.spef]
    write_spef $spef
    read_spef $spef
    set source "extracted"
  } elseif {$::stage eq "final"} {
    error "core_clk has no routed wire in $input, and the final check takes no placement estimate"
  } else {
    source $::tech_dir/rc.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate"
  }
  sta::worst_slack_cmd max

  set axi_pins [all_registers -clock [get_clocks axi_clk] -clock_pins]
  set axi_names [lmap pin $axi_pins { get_full_name $pin }]
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      incr unclocked
      continue
    }
    set clock [expr {[get_full_name $pin] in $axi_names ? "axi_clk" : "core_clk"}]
    lappend arrivals($clock) [list [sta::time_sta_ui [$path arrival]] [get_full_name $pin]]
  }
  verdict [expr {$unclocked == 0}] "clocked pins" "$unclocked register clock pins without a clock arrival"

  foreach {clock limit} [list core_clk $core_insertion_limit axi_clk $axi_insertion_limit] {
    if {![info exists arrivals($clock)]} {
      verdict 0 "$clock insertion" "no register on $clock"
      continue
    }
    set sorted [lsort -real -index 0 $arrivals($clock)]
    lassign [lindex $sorted 0] early early_pin
    lassign [lindex $sorted end] late late_pin
    if {$late <= 0.0} {
      verdict 0 "$clock tree" "every arrival is 0, so the clock is ideal or has no tree"
      continue
    }
    verdict [expr {$late <= $limit}] "$clock insertion" \
      [format "%.1f ps at %s (at most %.0f ps, %d pins, %s)" $late $late_pin $limit [llength $sorted] $source]
    verdict [expr {$late - $early <= $skew_limit}] "$clock skew" \
      [format "%.1f ps, from %.1f ps at %s (at most %.0f ps)" [expr {$late - $early}] $early $early_pin $skew_limit]
  }
}

if {[catch check_all message]} {
  puts "FAIL check: $message"
  incr failures
}
puts "Clock tree check: [expr {$failures ? "FAIL ($failures)" : "PASS"}]"
exit [expr {$failures ? 1 : 0}]
