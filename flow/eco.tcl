# Ironwork-ECT ECO

set build $::env(ECT_BUILD)
set mode $::env(ECT_ECO_MODE)
set start [clock seconds]

# Print a step with the time since the start
proc progress {text} {
  puts [format "eco %s: %s (%d s)" $::mode $text [expr {[clock seconds] - $::start}]]
}

# Report timing and electrical limits
proc report_state {label} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -corner slow -digits 1
  report_checks -path_delay min -corner fast -digits 1
  progress [format "%s: setup %s ps on %d endpoints, tns %s ps, hold %s ps on %d endpoints, %d slew and %d capacitance violations" \
    $label [sta::format_time [sta::worst_slack_cmd max] 1] [sta::endpoint_violation_count max] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Annotate both corners from the SPEF that flow/eco_extract.tcl wrote from
# this pass's input in a session of its own. Nets that an earlier pass
# changed have no wires yet and are timed without parasitics.
proc read_routed {spef} {
  if {![file exists $spef]} {
    error "eco: no parasitics $spef"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# The next larger buffer, inverter or clock gate of the same threshold
# voltage, or "" for the largest
proc larger_master {name} {
  if {![regexp {^(BUF|INV|ICG)x(\w+?)_(ASAP7_75t_\w+)$} $name -> kind size flavor]} {
    return ""
  }
  set ladder [dict get {
    BUF {2 3 4 4f 5 6f 8 10 12 12f 16f 24}
    INV {1 2 3 4 5 6 8 11 13}
    ICG {2 3 4 5}
  } $kind]
  set index [lsearch -exact $ladder $size]
  if {$index < 0 || $index == [llength $ladder] - 1} {
    return ""
  }
  return ${kind}x[lindex $ladder [expr {$index + 1}]]_$flavor
}

# Swap an instance to the next larger master; return 1 if it changed
proc upsize {inst} {
  set name [larger_master [[$inst getMaster] getName]]
  if {$name eq ""} {
    return 0
  }
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  $inst swapMaster $master
  return 1
}

# The output iterm that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Mend the slew violations that repair_design leaves. A buffer or inverter
# driver is made larger. A net that the largest buffer drives has its far
# half of loads moved to a new buffer, and a net of any other driver all its
# loads, the buffer placed midway between the driver and those loads' mean.
set ::slew_buffers 0
proc mend_slew {round} {
  set report $::build/6_eco_slew_$round.rpt
  report_check_types -max_slew -violators -digits 1 > $report
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
      set iterm [$::block findITerm $name]
      if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {\\ {}} $name]]
      }
      if {$iterm eq "NULL"} {
        set iterm [$::block findITerm [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
      }
      if {$iterm eq "NULL"} {
        progress "slew: $name is no instance pin, left alone"
        continue
      }
      dict set nets [[$iterm getNet] getName] 1
    }
  }
  set changed 0
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    set driver [net_driver $net]
    if {$driver eq ""} {
      progress "slew: net $name has no instance driver, left alone"
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master] && [upsize $inst]} {
      progress "slew: $name, [$inst getName] from $master to [[$inst getMaster] getName]"
      incr changed
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    lassign [$inst getLocation] x0 y0
    set dbu [$::block getDbUnitsPerMicron]
    if {[regexp {^BUF} $master] && [llength $loads] > 1} {
      set ranked [lsort -real -index 1 [lmap iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        list $iterm [expr {abs($x - $x0) + abs($y - $y0)}] $x $y
      }]]
      set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
    } else {
      set far [lmap iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        list $iterm 0 $x $y
      }]
    }
    set cx [expr {([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far] + $x0) / 2.0 / $dbu}]
    set cy [expr {([tcl::mathop::+ {*}[lmap entry $far {lindex $entry 3}]] / [llength $far] + $y0) / 2.0 / $dbu}]
    set pins [lmap entry $far {
      set iterm [lindex $entry 0]
      get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }]
    # Without -buffer_name, insert_buffer crashed in makeNewInstName
    incr ::slew_buffers
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pins -location [list $cx $cy] \
      -buffer_name eco_slew_$::slew_buffers -net_name eco_slew_net_$::slew_buffers
    progress "slew: $name, [llength $pins] of [llength $loads] loads behind a new buffer at $cx $cy"
    incr changed
  }
  progress "slew round $round: [dict size $nets] nets over the limit, $changed changed"
  return $changed
}

# Read the database of the previous pass. The shift pass comes first and
# works on the routed database, the func pass on the shift pass's result.
set input [dict get {shift 5_route.odb func 6_eco_shift.odb} $mode]
progress "read $build/$input"
read_db $build/$input
source flow/corners.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

progress "read parasitics"
read_routed $build/6_eco_$mode.spef

# Read this pass's constraints after the parasitics, so that the port budgets
# count from the extracted clock arrival. In shift, scan_en is left free,
# since OpenSTA passes no clock edge through a clock gate whose SE is held
# at 1 and the gated flops would go untimed.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
report_state before

# Record every cell and every net's pins before the edits
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells $inst [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set connections {}
foreach net [$block getNets] {
  dict set connections $net [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Start incremental global routing, which the repairs also use to estimate
# the nets that they change
global_route -start_incremental

if {$mode eq "shift"} {
  # Trim the mgmt delay chain, then repair hold in shift with a margin of
  # 3 ps for the typical corner, which this session does not load (run
  # signoff-02 missed there by 1.9 ps on one SI link). The repair leaves
  # setup alone, since scan_clk has 10 ns, and the func pass that follows
  # times func setup across the new buffers. A larger margin would put a
  # buffer on most SI links, which the clock stage already repaired with
  # 10 ps in func.
  progress "trim the mgmt delay chain"
  source flow/eco_clock.tcl
  progress "repair hold"
  repair_timing -hold -hold_margin 3 -max_buffer_percent 2 -verbose
} else {
  # Make the clock drivers larger whose register clock pins the typical
  # corner's session (flow/eco_clock_slew.tcl) found near the slew limit
  set slew_file [open $build/6_eco_clock_slew.txt]
  foreach {name slew} [read $slew_file] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no clock driver $name"
    }
    set master [[$inst getMaster] getName]
    if {[upsize $inst]} {
      progress "clock slew: $name ($slew ps at the typical corner) from $master to [[$inst getMaster] getName]"
    } else {
      progress "clock slew: $name ($slew ps at the typical corner) is $master, left alone"
    }
  }
  close $slew_file

  # Repair slew and capacitance with scan_en and scan_mode free, then setup,
  # then hold without giving back setup. Case analysis hides constant nets
  # from repair_design, as in the clock stage.
  progress "repair design"
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 15 -cap_margin 10
  # One round only: a changed net keeps its old wire in the SPEF, so a second
  # round sees the same violation and adds a buffer again
  if {[sta::max_slew_violation_count] > 0} {
    mend_slew 1
  }
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  progress "repair setup"
  repair_timing -setup -setup_margin 10 -verbose
  progress "repair hold"
  repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 2 -verbose
}
report_state "after repair"

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $cells $inst] && [lindex [dict get $cells $inst] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $cells $inst] 3]
}
check_placement

# Count the new, resized and moved cells
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $cells $inst]} {
    incr added
  } else {
    lassign [dict get $cells $inst] master location orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
  }
  dict set changed $inst 1
}
progress "$added cells added, $resized resized, [expr {[dict size $changed] - $added - $resized}] moved"

# Remove the wires of every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]
  set dirty [expr {![dict exists $connections $net] || [dict get $connections $net] ne $pins}]
  foreach iterm [$net getITerms] {
    if {$dirty} {
      break
    }
    set dirty [dict exists $changed [$iterm getInst]]
  }
  if {$dirty} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
progress "$rerouted nets lose their wires"

# Route the changed nets globally
global_route -end_incremental -congestion_report_file $build/6_eco_${mode}_congestion.rpt

# Hand the shift pass's result to the func pass
if {$mode eq "shift"} {
  write_db $build/6_eco_shift.odb
  progress "done"
  exit
}

# Route only the nets that lost their wires. The session holds no extracted
# parasitics, so the detailed router starts from the routed wires as written.
# Place filler cells before routing
set fillers {}
foreach flavor {L R SL} {
  foreach size {xp5 {}} {
    lappend fillers FILLER${size}_ASAP7_75t_$flavor
  }
  foreach size {1 2 4 6 10} {
    lappend fillers DECAPx${size}_ASAP7_75t_$flavor
  }
}
unset_dont_use $fillers
filler_placement $fillers
check_placement
global_connect

# Route in detail. The router can stop with DRT-1231 (a pin without an
# access point) on a net that kept its wires; that net and every other net of
# the pin's cell then lose their wires too, and the route starts again.
set drc_report $build/6_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  progress "detailed route, attempt $attempt"
  file delete $drc_report
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$attempt >= 4 || [llength $pins] == 0} {
    error "eco: detailed route stopped on attempt $attempt: $message"
  }
  foreach {line name} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $name]]
    }
    if {$iterm eq "NULL"} {
      error "eco: no pin $name after DRT-1231"
    }
    set inst [$iterm getInst]
    set cleared 0
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    progress "DRT-1231 at $name: $cleared nets of [$inst getName] lose their wires"
  }
}
if {![file exists $drc_report]} {
  error "eco: the detailed router wrote no report $drc_report"
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
progress "$violations violations after detailed route"
if {$violations > 0} {
  write_db $build/6_eco_failed.odb
  error "eco: detailed route leaves $violations violations"
}
global_connect
if {![design_is_routed -verbose]} {
  error "eco: nets are left without wires"
}
report_design_area

# Write the final database before any extraction. Extraction re-encodes
# the wires, and a database written after it lost M2 line ends at vias, so
# the GDS broke V1.M2.EN.2 about 19,000 times (run signoff-02).
source flow/names.tcl
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc
set picture_stage 6_final
source flow/picture.tcl

# Report the extracted timing after the ECO
progress "extract final parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
read_routed $build/6_final.spef
report_state after
progress "done"
