# Ironwork-ECT clock report

set database $::env(ECT_DB)
set folder [file dirname $database]

proc target {name default} {
  if {[info exists ::env(ECT_TARGET_$name)]} {
    return $::env(ECT_TARGET_$name)
  }
  return $default
}

# Targets, in ps and percent
set insertion_limit [target INSERTION 350]
set skew_limit [target SKEW 80]
set trunk_spread_limit [target TRUNK_SPREAD 30]
set port_offset_limit [target PORT_OFFSET 35]
set gated_share_limit [target GATED_SHARE 90]
set slvt_share_limit [target SLVT_SHARE 32]
set mgmt_offset_limit [target MGMT_OFFSET 35]

set corners {slow fast}
set regions {read buffer write control ungated}

# List the tree below net: every sink pin with its region and tap, and every
# pin of the tree itself. Regional gates name the region, entry gates and
# buffers are passed through.
proc walk {net region tap} {
  set name [get_full_name $net]
  if {[regexp {^clock_[a-z]+_([a-z]+_)?tap_\d+$} $name]} {
    set tap $name
  }
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lappend ::tree_pins $pin
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[string match ICG* $master]} {
      if {$region eq "ungated" && [regexp {^u_gate_([a-z]+)} [get_full_name $cell] -> gate_region]} {
        walk [get_nets -of_objects $output] $gate_region $tap
      } else {
        walk [get_nets -of_objects $output] $region $tap
      }
      lappend ::tree_pins $output
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      walk [get_nets -of_objects $output] $region $tap
      lappend ::tree_pins $output
    } else {
      set macro [expr {$master in $::macro_masters}]
      lappend ::sinks [list $pin $region $tap $macro]
    }
  }
}

# Give the early and late arrival of a rising edge at pin, by corner, in ps
proc arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name]} {
        continue
      }
      if {$name ne $clock} {
        continue
      }
      set time [expr {[$path arrival] * 1e12}]
      if {[dict exists $found $corner $side]} {
        set time [tcl::mathfunc::$side $time [dict get $found $corner $side]]
      }
      dict set found $corner $side $time
    }
    $paths finish
  }
  return $found
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc measure_mode {mode} {
  global database folder corners regions

  puts "clock report: reading $database for mode $mode"
  read_db $database
  source flow/corners.tcl
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set clock [expr {$mode eq "func" ? "core_clk" : "scan_clk"}]

  # Leave scan_en free in shift mode. OpenSTA passes no clock edge through an
  # ICG whose SE is held at 1, which would leave every gated flop without an
  # arrival; the clock arc through the gate is the same either way.
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  # Read extracted parasitics for a routed database at both corners, and
  # estimate clock wires on M5 for a placed one, as the clock tree stage does
  if {[info exists ::env(ECT_SPEF)]} {
    set spef $::env(ECT_SPEF)
  } elseif {[grt::have_detailed_route [ord::get_db_block]]} {
    set spef $folder/clock_report.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $spef
  }
  if {[info exists spef]} {
    puts "clock report: parasitics from $spef"
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  report_worst_slack -max
  report_worst_slack -min

  # Walk the core tree from the root mux on core_clk
  set ::macro_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master isBlock]} {
        lappend ::macro_masters [$master getName]
      }
    }
  }
  set root_mux [get_cells -of_objects [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] -filter "ref_name =~ AO22*"]
  set root_output [get_pins -of_objects $root_mux -filter "direction == output"]
  set ::tree_pins [list $root_output]
  set ::sinks {}
  walk [get_nets -of_objects $root_output] ungated ""
  puts "clock report: [llength $::sinks] sinks, [llength $::tree_pins] tree pins"

  # Walk the mgmt tree from its mux, delay buffers included
  set core_sinks $::sinks
  set ::sinks {}
  set mgmt_mux [get_cells -of_objects [get_pins -of_objects [get_nets mgmt_clk] -filter "direction == input"] -filter "ref_name =~ AO22*"]
  set mgmt_output [get_pins -of_objects $mgmt_mux -filter "direction == output"]
  lappend ::tree_pins $mgmt_output
  walk [get_nets -of_objects $mgmt_output] mgmt ""
  set mgmt_sinks $::sinks
  set ::sinks $core_sinks
  puts "clock report: [llength $mgmt_sinks] mgmt sinks"

  # Read the arrival at every sink
  set result {}
  set registers {}
  foreach sink $::sinks {
    lassign $sink pin region tap macro
    set times [arrivals $pin $clock]
    dict set registers [get_full_name [get_cells -of_objects $pin]] $pin
    foreach corner $corners {
      if {![dict exists $times $corner max]} {
        dict lappend result missing,$corner [get_full_name $pin]
        continue
      }
      set late [dict get $times $corner max]
      dict lappend result late,$corner $late
      dict lappend result region_late,$corner,$region $late
      if {$tap ne ""} {
        dict lappend result tap_late,$corner,$tap $late
        dict set result taps $tap 1
      }
      if {!$macro} {
        dict lappend result register_late,$corner $late
        dict set result by_pin $corner [get_full_name $pin] $late
      }
    }
  }

  # Read the arrival at every mgmt sink
  set mgmt_clock [expr {$mode eq "func" ? "mgmt_clk" : "scan_clk"}]
  foreach sink $mgmt_sinks {
    set times [arrivals [lindex $sink 0] $mgmt_clock]
    foreach corner $corners {
      if {[dict exists $times $corner max]} {
        dict lappend result mgmt_late,$corner [dict get $times $corner max]
      } else {
        dict lappend result missing,$corner [get_full_name [lindex $sink 0]]
      }
    }
  }

  # Find the registers on mc_* and d2d_* port paths
  set inputs [get_ports {mc_* d2d_*} -filter "direction == input"]
  set outputs [get_ports {mc_* d2d_*} -filter "direction == output"]
  set port_registers {}
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $registers $name]} {
      dict set port_registers [get_full_name [dict get $registers $name]] 1
    }
  }
  dict set result port_registers [dict keys $port_registers]

  # Count the gated share and the SLVT share
  set gated 0
  set flops 0
  foreach sink $::sinks {
    lassign $sink pin region tap macro
    if {!$macro} {
      incr flops
      if {$region ne "ungated"} {
        incr gated
      }
    }
  }
  dict set result gated [list $gated $flops]
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  dict set result slvt [list $slvt $cells]

  # Read the worst slew over both corners at every pin of the tree, and the
  # clock slew limit if the SDC sets one
  set worst 0.0
  set worst_pin ""
  foreach pin [concat $::tree_pins [lmap sink $::sinks {lindex $sink 0}]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set limit ""
  set text [read [set file [open constraints/$mode.sdc]]]
  close $file
  regexp {set_max_transition\s+(\S+)[^\n]*-clock_path} $text -> limit
  dict set result slew [list $limit $worst $worst_pin]

  set out [open $folder/clock_report_$mode.data w]
  puts $out $result
  close $out
}

# Run as one mode's session
if {[info exists ::env(ECT_CLOCK_MODE)]} {
  measure_mode $::env(ECT_CLOCK_MODE)
  exit
}

# Measure each mode in a session of its own, since each reads its own SDC
set lines {}
set misses {}
proc line {text} {
  lappend ::lines $text
  puts $text
}
proc check {ok text} {
  if {$ok} {
    line "  pass  $text"
  } else {
    line "  MISS  $text"
    lappend ::misses $text
  }
}

foreach mode {func shift} {
  set ::env(ECT_CLOCK_MODE) $mode
  file delete $folder/clock_report_$mode.data
  if {[catch {exec openroad -exit -no_init [info script] >@ stdout 2>@ stderr} message]} {
    puts "clock report: the $mode session failed: $message"
  }
  if {[file exists $folder/clock_report_$mode.data]} {
    set data($mode) [read [set file [open $folder/clock_report_$mode.data]]]
    close $file
  } else {
    set data($mode) {}
  }
}
unset ::env(ECT_CLOCK_MODE)

line "Clock report for $database"
line ""
foreach mode {func shift} {
  set result $data($mode)
  line "Mode $mode (core_clk tree, [expr {$mode eq "func" ? "core_clk" : "scan_clk"}] at the root)"
  if {![dict exists $result late,slow] || ![dict exists $result late,fast]} {
    check 0 "$mode: no clock arrival at any sink"
    line ""
    continue
  }
  foreach corner $corners {
    if {[dict exists $result missing,$corner]} {
      set names [dict get $result missing,$corner]
      check 0 "$mode $corner: [llength $names] sinks without a clock arrival, e.g. [lindex $names 0]"
    }
  }

  # Insertion and skew, overall and per region
  line [format "  %-6s %-8s %6s %9s %9s %9s %9s" corner region sinks min max mean skew]
  foreach corner $corners {
    set late [dict get $result late,$corner]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    line [format "  %-6s %-8s %6d %9.1f %9.1f %9.1f %9.1f" $corner all [llength $late] $low $high [mean $late] [expr {$high - $low}]]
    foreach region $regions {
      if {![dict exists $result region_late,$corner,$region]} {
        continue
      }
      set values [dict get $result region_late,$corner,$region]
      set region_low [tcl::mathfunc::min {*}$values]
      set region_high [tcl::mathfunc::max {*}$values]
      line [format "  %-6s %-8s %6d %9.1f %9.1f %9.1f %9.1f" $corner $region [llength $values] $region_low $region_high [mean $values] [expr {$region_high - $region_low}]]
    }
  }
  # Hold insertion to the limit in func only. In shift, scan_clk comes from
  # the west edge at 100 MHz, and only its skew matters.
  foreach corner $corners {
    set late [dict get $result late,$corner]
    set low [tcl::mathfunc::min {*}$late]
    set high [tcl::mathfunc::max {*}$late]
    if {$mode eq "func"} {
      check [expr {$high <= $insertion_limit}] [format "%s %s: insertion %.1f ps, limit %s" $mode $corner $high $insertion_limit]
    }
    check [expr {$high - $low <= $skew_limit}] [format "%s %s: skew %.1f ps, limit %s" $mode $corner [expr {$high - $low}] $skew_limit]
  }

  # Mean arrival of each trunk at its sinks
  foreach corner $corners {
    set means {}
    foreach region {read buffer write control} {
      if {[dict exists $result region_late,$corner,$region]} {
        lappend means [mean [dict get $result region_late,$corner,$region]]
      }
    }
    if {[llength $means] == 4} {
      set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
      check [expr {$spread <= $trunk_spread_limit}] [format "%s %s: trunk spread %.1f ps, limit %s" $mode $corner $spread $trunk_spread_limit]
    } else {
      check 0 "$mode $corner: [llength $means] of four trunks found"
    }
  }

  # Port registers against the mean arrival
  set port_registers [dict get $result port_registers]
  foreach corner $corners {
    set reference [mean [dict get $result register_late,$corner]]
    set worst 0.0
    set worst_pin ""
    foreach pin $port_registers {
      if {![dict exists $result by_pin $corner $pin]} {
        continue
      }
      set offset [expr {abs([dict get $result by_pin $corner $pin] - $reference)}]
      if {$offset > $worst} {
        set worst $offset
        set worst_pin $pin
      }
    }
    check [expr {[llength $port_registers] > 0 && $worst <= $port_offset_limit}] \
      [format "%s %s: %d port registers within %.1f ps of the mean %.1f ps (worst %s), limit %s" \
        $mode $corner [llength $port_registers] $worst $reference $worst_pin $port_offset_limit]
  }

  # Mgmt tree against the core registers' mean. In shift, scan_clk drives
  # both, and the synchronizers between them need the two to clock together.
  foreach corner $corners {
    if {![dict exists $result mgmt_late,$corner]} {
      check 0 "$mode $corner: no clock arrival at any mgmt sink"
      continue
    }
    set values [dict get $result mgmt_late,$corner]
    set reference [mean [dict get $result register_late,$corner]]
    set offset [expr {[mean $values] - $reference}]
    set text [format "%s %s: mgmt tree %d sinks, %.1f to %.1f ps, mean %.1f ps, %+.1f ps from the core_clk registers' mean" \
      $mode $corner [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] $offset]
    if {$mode eq "shift"} {
      check [expr {abs($offset) <= $mgmt_offset_limit}] "$text, limit $mgmt_offset_limit"
    } else {
      line "  $text"
    }
  }

  # Clock slew, held to a limit only where the SDC sets one
  lassign [dict get $result slew] limit worst worst_pin
  if {$limit ne ""} {
    check [expr {$worst <= $limit}] [format "%s: clock slew %.1f ps at %s, limit %s" $mode $worst $worst_pin $limit]
  } else {
    line [format "  %s: worst clock slew %.1f ps at %s, not checked since the SDC sets no set_max_transition -clock_path" $mode $worst $worst_pin]
  }

  # Per-tap figures, functional mode only
  if {$mode eq "func" && [dict exists $result taps]} {
    line [format "  %-6s %-22s %6s %9s %9s %9s" corner tap sinks min max skew]
    foreach corner $corners {
      foreach tap [lsort -dictionary [dict keys [dict get $result taps]]] {
        set values [dict get $result tap_late,$corner,$tap]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        line [format "  %-6s %-22s %6d %9.1f %9.1f %9.1f" $corner $tap [llength $values] $low $high [expr {$high - $low}]]
      }
    }
  }
  line ""
}

# Shares, from the functional session
if {[dict exists $data(func) gated]} {
  lassign [dict get $data(func) gated] gated flops
  set share [expr {100.0 * $gated / max(1, $flops)}]
  check [expr {$share >= $gated_share_limit}] [format "gated share %.1f%% (%d of %d core_clk flops), at least %s%%" $share $gated $flops $gated_share_limit]
  lassign [dict get $data(func) slvt] slvt cells
  set share [expr {100.0 * $slvt / max(1, $cells)}]
  check [expr {$share <= $slvt_share_limit}] [format "SLVT share %.1f%% (%d of %d cells), at most %s%%" $share $slvt $cells $slvt_share_limit]
} else {
  check 0 "gated and SLVT shares: the functional session gave no result"
}

set out [open $folder/clock_report.txt w]
puts $out [join $lines \n]
puts $out "[llength $misses] misses"
close $out
puts "[llength $misses] misses, written to $folder/clock_report.txt"
exit [expr {[llength $misses] > 0}]
