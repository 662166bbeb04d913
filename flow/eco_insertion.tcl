# Ironwork-ECT ECO: latest clock sinks

set build $::env(ECT_BUILD)
set mode $::env(ECT_INSERTION_MODE)
set target $::env(ECT_INSERTION_TARGET)
set limit $::env(ECT_INSERTION_LIMIT)
set margin $::env(ECT_INSERTION_MARGIN)
set start [clock seconds]

proc progress {text} {
  puts [format "eco insertion %s: %s (%d s)" $::mode $text [expr {[clock seconds] - $::start}]]
}

proc report_state {label} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -corner slow -digits 1
  report_checks -path_delay min -corner fast -digits 1
  progress [format "%s: setup %s ps on %d endpoints, hold %s ps on %d endpoints" \
    $label [sta::format_time [sta::worst_slack_cmd max] 1] [sta::endpoint_violation_count max] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::endpoint_violation_count min]]
}

# A pin's timing property, which OpenSTA gives in the constraints' unit, ps
proc ps {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    error "eco insertion: $property of [get_full_name $pin] is $value"
  }
  return $value
}

# The latest core_clk register clock pins at the slow corner: a list of pin
# and arrival, latest first, of those later than limit. The insertion limit
# holds for core_clk; the mgmt registers clock after their planned delay.
proc late_sinks {limit} {
  set late {}
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [ps $pin arrival_max_rise]
    if {$arrival > $limit} {
      lappend late [list $pin $arrival]
    }
  }
  return [lsort -real -decreasing -index 1 $late]
}

proc latest_sink {} {
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock_pins -clock core_clk] {
    set arrival [ps $pin arrival_max_rise]
    if {$arrival > $worst} {
      set worst $arrival
      set where [get_full_name $pin]
    }
  }
  if {$where eq ""} {
    error "eco insertion: no register clock pins"
  }
  return [list $where $worst]
}

# The pin of cell that drives out, or that net's driver pin
proc output_pin {cell} {
  set found [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $found] != 1} {
    error "eco insertion: [get_full_name $cell] has [llength $found] outputs"
  }
  return [lindex $found 0]
}
proc driver_pin {net} {
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# The worst slack of a list of pins, in ps, or "" if none is timed
proc worst_slack {pins side} {
  set worst ""
  foreach pin $pins {
    # An untimed pin has no slack or an infinite one
    set slack [get_property $pin slack_$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# The registers that a gate's output drives, or "" if it drives any
# buffer, inverter or gate, whose flops the slacks below would not reach
proc gate_registers {gate} {
  set registers {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [output_pin $gate]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|INV|CKINV|ICG)} [get_property $cell ref_name]]} {
      return ""
    }
    lappend registers $cell
  }
  return $registers
}

# The data pins that a register captures on and the pins that it launches from
proc capture_pins {cell} {
  set pins {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
      lappend pins $pin
    }
  }
  return $pins
}
proc launch_pins {cell} {
  return [get_pins -of_objects $cell -filter "direction == output"]
}

set trim_file $build/6_eco_insertion.trims
set input [expr {$mode in {find edit} ? "6_final.odb" : "6_eco_insertion.odb"}]
set spef [expr {$mode in {find edit} ? "6_final.spef" : "6_eco_insertion.spef"}]
progress "read $build/$input"
source flow/corners.tcl
read_db $build/$input
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
if {![file exists $build/$spef]} {
  error "eco insertion: no parasitics $build/$spef"
}
if {$mode eq "edit"} {
  # Start incremental global routing before any net changes
  global_route -start_incremental
}
read_spef -corner slow $build/$spef
read_spef -corner fast $build/$spef
set ::clock_tree_built 1
read_sdc constraints/[expr {$mode in {edit shift} ? "shift" : "func"}].sdc
# In shift, scan_en is left free as in the ECO's shift sessions: OpenSTA
# passes no clock edge through a clock gate whose SE is held at 1, and the
# gated flops would go untimed
if {$mode in {edit shift}} {
  unset_case_analysis [get_ports scan_en]
}
report_state [dict get {find before edit before func after shift after} $mode]

if {$mode eq "find"} {
  lassign [latest_sink] where latest
  progress [format "latest sink %s at %.1f ps, target %s ps" $where $latest $target]
  set trims {}
  foreach entry [late_sinks $target] {
    lassign $entry pin arrival
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    set gate_pin [driver_pin $net]
    if {$gate_pin eq ""} {
      error "eco insertion: no driver for $name"
    }
    set gate [get_cells -of_objects $gate_pin]
    set gate_name [get_full_name $gate]
    if {[dict exists $trims $gate_name]} {
      continue
    }
    if {![string match ICG* [get_property $gate ref_name]]} {
      progress [format "%s (%.1f ps) hangs from %s, not a gate: left alone" $name $arrival $gate_name]
      continue
    }
    set clock_pin [get_pins $gate_name/CLK]
    set clock_net [get_nets -of_objects $clock_pin]
    set trim_pin [driver_pin $clock_net]
    set trim [expr {$trim_pin eq "" ? "" : [get_full_name [get_cells -of_objects $trim_pin]]}]
    if {![string match clock_trim_* $trim] || [llength [get_pins -of_objects $clock_net]] != 2} {
      progress [format "%s (%.1f ps) behind gate %s, which has no trim of its own: left alone" $name $arrival $gate_name]
      continue
    }

    # Leave a copy with one trim alone: the trim's input is then a shared
    # leaf net, whose new route would move every other copy on it
    set trim_in [get_pins $trim/A]
    if {[llength [get_pins -of_objects [get_nets -of_objects $trim_in]]] != 2} {
      progress [format "%s (%.1f ps) behind gate %s, whose trim %s hangs on a shared net: left alone" $name $arrival $gate_name $trim]
      continue
    }
    # The trim's delay at each corner, from its input to its output
    set slow_delay [expr {[ps $trim_pin arrival_max_rise] - [ps $trim_in arrival_max_rise]}]
    set fast_delay [expr {[ps $trim_pin arrival_min_rise] - [ps $trim_in arrival_min_rise]}]
    set registers [gate_registers $gate]
    if {$registers eq ""} {
      progress [format "%s (%.1f ps) behind gate %s, which drives a clock cell: left alone" $name $arrival $gate_name]
      continue
    }
    set captures [concat [get_pins $gate_name/ENA] [get_pins $gate_name/SE]]
    set launches {}
    foreach register $registers {
      lappend captures {*}[capture_pins $register]
      lappend launches {*}[launch_pins $register]
    }
    set setup [worst_slack $captures max]
    set hold [worst_slack $launches min]
    if {$setup eq "" || $hold eq ""} {
      error "eco insertion: untimed pins below $gate_name"
    }
    set text [format "%s (%.1f ps) behind gate %s with %d registers, trim %s of %.1f ps slow and %.1f ps fast, setup in %.1f ps, hold out %.1f ps" \
      $name $arrival $gate_name [llength $registers] $trim $slow_delay $fast_delay $setup $hold]
    # Hold slack is the worse of the two corners, so the larger delay goes
    set delay [expr {max($slow_delay, $fast_delay)}]
    if {$setup - $slow_delay < $margin || $hold - $delay < $margin} {
      progress "$text: left alone, a margin of $margin ps is not kept"
      continue
    }
    progress "$text: taken off"
    # List the database names, which escape brackets that timing names do not
    set gate_db [[sta::sta_to_db_inst $gate] getName]
    set trim_db [[sta::sta_to_db_inst [get_cells $trim]] getName]
    dict set trims $gate_db [list $trim_db $slow_delay $fast_delay]
  }
  set file [open $trim_file.part w]
  dict for {gate entry} $trims {
    puts $file [list $gate {*}$entry]
  }
  close $file
  file rename -force $trim_file.part $trim_file
  progress "[dict size $trims] trims to take off"
  exit
}

if {$mode eq "edit"} {
  if {![file exists $trim_file]} {
    error "eco insertion: no trim list $trim_file"
  }
  set file [open $trim_file]
  set trims {}
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 4} {
      error "eco insertion: unparsed line in $trim_file: $line"
    }
    lappend trims $line
  }
  close $file

  # Shift hold of the paths that the registers launch
  set kept {}
  foreach line $trims {
    lassign $line gate trim slow_delay fast_delay
    set gate_cell [get_cells -quiet $gate]
    if {[llength $gate_cell] != 1} {
      error "eco insertion: no cell $gate"
    }
    set registers [gate_registers $gate_cell]
    if {$registers eq ""} {
      error "eco insertion: $gate drives a clock cell"
    }
    set launches {}
    foreach register $registers {
      lappend launches {*}[launch_pins $register]
    }
    set hold [worst_slack $launches min]
    if {$hold eq ""} {
      error "eco insertion: untimed launch pins below $gate in shift"
    }
    if {$hold - max($slow_delay, $fast_delay) < $margin} {
      progress [format "%s: shift hold out %.1f ps, trim %s left on" $gate $hold $trim]
      continue
    }
    lappend kept $line
  }

  # Take each trim off: the gate's clock pin goes to the trim's input net,
  # which loses its wires, and the trim and its output net go
  set fillers {}
  foreach flavor {L R SL} {
    foreach size {xp5 {}} {
      lappend fillers FILLER${size}_ASAP7_75t_$flavor
    }
    foreach size {1 2 4 6 10} {
      lappend fillers DECAPx${size}_ASAP7_75t_$flavor
    }
  }
  foreach line $kept {
    lassign $line gate trim
    set gate_inst [$block findInst $gate]
    set trim_inst [$block findInst $trim]
    if {$gate_inst eq "NULL" || $trim_inst eq "NULL"} {
      error "eco insertion: no cell $gate or $trim"
    }
    set clock_iterm [$gate_inst findITerm CLK]
    set input_net [[$trim_inst findITerm A] getNet]
    set output_net [[$trim_inst findITerm Y] getNet]
    if {[$clock_iterm getNet] ne $output_net || [llength [$output_net getITerms]] != 2} {
      error "eco insertion: $trim does not drive $gate alone"
    }
    $clock_iterm disconnect
    odb::dbInst_destroy $trim_inst
    odb::dbNet_destroy $output_net
    $clock_iterm connect $input_net
    if {[$input_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$input_net getWire]
    }
    progress "$trim taken off ahead of $gate, net [$input_net getName] loses its wires"
  }
  progress "[llength $kept] of [llength $trims] trims taken off"

  # Fill the rows where the trims stood and route the changed nets with the
  # trunk nets, which lose their wires (clear_trunk_wires in
  # flow/eco_route.tcl). The router keeps the other wires, though their
  # extraction can shift slightly.
  source flow/eco_route.tcl
  if {[llength $kept] > 0} {
    filler_placement $fillers
    check_placement
    global_connect
    global_route -end_incremental -congestion_report_file $build/6_eco_insertion_congestion.rpt
    progress "[clear_trunk_wires] trunk nets lose their wires, to be routed with the changed clock nets"
    set violations [eco_route_clean $build/6_eco_insertion_drc.rpt]
    if {$violations > 0} {
      error "eco insertion: detailed route leaves $violations violations after [expr {$::eco_resumes + 1}] routes"
    }
    global_connect
  }
  if {![design_is_routed -verbose]} {
    error "eco insertion: nets are left without wires"
  }
  write_db $build/6_eco_insertion.odb
  progress "done"
  exit
}

# Check the extracted result. A latest sink over the insertion limit is
# reported as a miss with its figure, and the build goes on to its views and
# its verdict: the own clock check (scripts/clock_report.tcl) judges the limit
# on the final database, and make signoff fails on it.
if {$mode eq "func"} {
  lassign [latest_sink] where latest
  progress [format "latest sink %s at %.1f ps, limit %s ps" $where $latest $limit]
  if {$latest > $limit} {
    progress [format "MISS: latest sink %s at %.1f ps, over the limit of %s ps; %d clock pins over it" \
      $where $latest $limit [llength [late_sinks $limit]]]
  }
}
if {[sta::worst_slack_cmd min] < 0} {
  error [format "eco insertion: %s hold misses (%s ps)" $mode [sta::format_time [sta::worst_slack_cmd min] 1]]
}
if {$mode eq "func" && [sta::worst_slack_cmd max] < 0} {
  error [format "eco insertion: func setup misses (%s ps)" [sta::format_time [sta::worst_slack_cmd max] 1]]
}
if {![design_is_routed -verbose]} {
  error "eco insertion: nets are left without wires"
}
if {$mode eq "func"} {
  progress "done"
  exit
}

# The final database and its files, as the threshold step writes them
set fillers {}
foreach flavor {L R SL} {
  foreach size {xp5 {}} {
    lappend fillers FILLER${size}_ASAP7_75t_$flavor
  }
  foreach size {1 2 4 6 10} {
    lappend fillers DECAPx${size}_ASAP7_75t_$flavor
  }
}
report_design_area
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc
file copy -force $build/$spef $build/6_final.spef
set picture_stage 6_final
source flow/picture.tcl
progress "done"
