# Read-back of the hand-off timing views in OpenSTA, one corner and mode a session
# VIEW_ROLE netlist: the netlist with the cell Liberty, the corner's SPEF and the mode's SDC.
# VIEW_ROLE model: the block's Liberty model in a wrapper, under the same port budgets.

set views_dir $::env(VIEW_DIR)
set work_dir $::env(VIEW_WORK)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set role $::env(VIEW_ROLE)
set design upwind_fec
set sdc $views_dir/${design}_$mode.sdc

proc fail {message} {
  puts "FAIL views: $message"
  exit 1
}

proc report_text {args} {
  sta::redirect_string_begin
  eval $args
  return [sta::redirect_string_end]
}

# Port groups of the report, each split by direction
set port_groups {dsp_* eg_* arq_* axi_phase s_axi_* scan_in* scan_out* *_rst_n}

proc group_slacks {} {
  set lines {}
  foreach pattern $::port_groups {
    foreach direction {input output} {
      set ports [get_ports -quiet $pattern -filter "direction == $direction"]
      if {![llength $ports]} {
        continue
      }
      set setup INF
      set hold INF
      foreach port $ports {
        set net [get_nets -quiet [get_full_name $port]]
        if {$direction eq "input" && ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          continue
        }
        foreach {side name} {max setup min hold} {
          set slack [get_property $port slack_$side]
          if {$slack ne "INF" && abs($slack) < 1e6 && ([set $name] eq "INF" || $slack < [set $name])} {
            set $name $slack
          }
        }
      }
      lappend lines [list "$pattern $direction" [llength $ports] $setup $hold]
    }
  }
  return $lines
}

# The SDC's budgets by port: {max min} delays and the clock
proc sdc_budgets {text} {
  set budgets {}
  foreach line [split $text "\n"] {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
           $line -> direction value clock side port]} {
      dict set budgets $port $side $value
      dict set budgets $port clock $clock
    }
  }
  return $budgets
}

set file [open $sdc]
set sdc_text [read $file]
close $file
if {[regexp -line {^\s*source\s.*$|^.*env\(.*$} $sdc_text line]} {
  fail "$sdc needs the project's environment: $line"
}

if {$role eq "netlist"} {
  foreach lib $::env(VIEW_LIBERTY) {
    read_liberty $lib
  }
  read_verilog $views_dir/$design.v
  link_design $design

  # Parasitics: every driver with a load is annotated
  set spef_corner $corner
  read_spef $views_dir/${design}_$spef_corner.spef
  set unannotated [report_text report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers} $unannotated -> count]} {
    fail "no annotation count in: $unannotated"
  }
  set loaded {}
  foreach name [lrange [split [string trim $unannotated] "\n"] 1 end] {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers without parasitics in ${design}_$spef_corner.spef, first [lrange $loaded 0 3]"
  }
  puts "views: SPEF $spef_corner annotates every loaded driver ($count unannotated drive nothing)"

  # Constraints, read with nothing of the project's
  puts "views: SDC $mode begin"
  read_sdc $sdc
  puts "views: SDC $mode end"
  set unchecked [report_text check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks]
  # The shift SDC's don't-care on the clock gates' SE pins gives one such warning for each gate
  if {$mode eq "shift"} {
    regsub -all -line {^Warning 1521: propagated logic value 1 differs from constraint value of X on pin \S+/SE\.$} \
      $unchecked {} unchecked
  }
  if {[string trim $unchecked] ne ""} {
    fail "check_setup on $mode at $corner: [string range $unchecked 0 400]"
  }

  # In shift the clock gates' SE pins are left undecided (flow/views.tcl), so their checks against a
  # constant scan_en are listed as unconstrained; any other endpoint fails
  set unconstrained [report_text check_setup -verbose -unconstrained_endpoints]
  if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
    set other {}
    foreach name [lrange [split [string trim $unconstrained] "\n"] 1 end] {
      set name [string trim $name]
      if {$mode ne "shift" || ![string match */SE $name] ||
          ![string match ICG* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
        lappend other $name
      }
    }
    if {[llength $other]} {
      fail "[llength $other] unconstrained endpoints in $mode at $corner, first [lrange $other 0 3]"
    }
    puts "views: $mode at $corner leaves the SE pins of $count clock gates unconstrained"
  }
  puts [format "views: %s at %s, netlist and SPEF: setup WNS %.1f ps, hold WNS %.1f ps" \
    $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]

  # Clock arrival at each reference register
  set references {}
  foreach {-> clock pin} [regexp -all -inline {\[get_clocks \{(\S+)\}\] [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
    if {[dict exists $references $clock]} {
      continue
    }
    set vertex [lindex [[get_pins $pin] vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      set arrival ""
      while {[$paths has_next]} {
        set time [expr {[[$paths next] arrival] * 1e12}]
        set arrival [expr {$arrival eq "" ? $time : ($side eq "min" ? min($arrival, $time) : max($arrival, $time))}]
      }
      $paths finish
      dict set references $clock $side $arrival
    }
    dict set references $clock pin $pin
    puts [format "views: %s budgets count from %s, reached %.1f to %.1f ps after the clock port at %s" \
      $clock $pin [dict get $references $clock min] [dict get $references $clock max] $corner]
  }

  set file [open $work_dir/netlist_${mode}_$corner.tcl w]
  puts $file [list set references $references]
  puts $file [list set netlist_slacks [group_slacks]]
  close $file
  exit
}

# Liberty model in a wrapper with the block's ports
read_liberty $views_dir/${design}_$corner.lib
source $work_dir/netlist_${mode}_$corner.tcl
set file [open $views_dir/$design.v]
set netlist [read $file 200000]
close $file
if {![regexp "module $design \\((.*?)\\);(.*?)\n\\s*wire " $netlist -> port_list declarations]} {
  fail "no port list in $design.v"
}
set names [lmap name [split $port_list ","] { string trim $name }]
set file [open $work_dir/wrapper.v w]
puts $file "module ${design}_wrapper ($port_list);$declarations"
puts $file "$design block ([join [lmap name $names { string cat ".$name\($name\)" }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $work_dir/wrapper.v
link_design ${design}_wrapper

# The SDC with each reference register replaced by its clock arrival, and without the objects
# inside the block. The model's arcs carry no derate of their own (write_timing_model leaves
# the SDC's derates out), so the SDC's 5% applies to them as it would in the chip.
set applied 0
foreach line [split [string map [list "\\\n" ""] $sdc_text] "\n"] {
  if {[regexp {^\s*(#|$)} $line] || [regexp {get_pins|get_lib_cells|axi_clk|current_design} $line]} {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(core_clk|axi_clk)\}\] -(min|max) (.*)-reference_pin \[get_pins \{[^\}]+\}\] (.*)$} \
           $line -> direction value clock side flags ports]} {
      set arrival [dict get $references $clock $side]
      set value [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
      eval [list set_${direction}_delay $value -clock core_clk -$side] $flags $ports
      incr applied
    }
    continue
  }
  eval $line
  incr applied
}
puts "views: model $corner under $applied constraints of ${design}_$mode.sdc"

# The AXI budgets count from an axi_clk register, whose clock arrival is taken as a core_clk arrival
# above, and the ports get their two core cycles
set axi_sdc constraints/views/axi_core_clk.sdc
if {![file readable $axi_sdc]} {
  fail "no $axi_sdc"
}
read_sdc $axi_sdc

# Port report
set budgets [sdc_budgets $sdc_text]
set file [open $work_dir/ports_$corner.txt w]
puts $file [format "%s corner, %s mode: worst slack (ps) of each port group under its budget" $corner $mode]
puts $file [format "%-20s %5s %-22s %14s %14s" "Ports" "Count" "Budget (ps)" "Setup" "Hold"]
puts $file [format "%-20s %5s %-22s %14s %14s" "" "" "" "model netlist" "model netlist"]
set model_slacks [group_slacks]
foreach model $model_slacks {
  lassign $model group count model_setup model_hold
  lassign [lsearch -inline -index 0 $netlist_slacks $group] - - netlist_setup netlist_hold
  set budget ""
  foreach port [get_ports [lindex $group 0] -filter "direction == [lindex $group 1]"] {
    set name [get_full_name $port]
    if {[dict exists $budgets $name max]} {
      set budget [format "%g on %s" [dict get $budgets $name max] [dict get $budgets $name clock]]
      break
    }
  }
  set cells {}
  foreach slack [list $model_setup $netlist_setup $model_hold $netlist_hold] {
    lappend cells [expr {$slack eq "INF" ? "-" : [format "%.1f" $slack]}]
  }
  puts $file [format "%-20s %5d %-22s %6s %7s %6s %7s" $group $count $budget {*}$cells]
}
close $file

# Every AXI port group has arcs in the model, setup and hold on the inputs, clock to output on the outputs
foreach model $model_slacks {
  lassign $model group count model_setup model_hold
  if {[string match s_axi_* $group] && ($model_setup eq "INF" || $model_hold eq "INF")} {
    fail "the $corner model has no arcs for $group on core_clk"
  }
}
puts "views: port report of the $corner model written"
