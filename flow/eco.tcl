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

# Extract the wires and annotate both corners. Nets that an earlier pass
# changed have no wires yet and are timed without parasitics.
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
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

progress "extract parasitics"
define_process_corner -ext_model_index 0 X
extract_routed $build/6_eco_$mode.spef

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
  # Trim the mgmt delay chain, then repair hold in shift with no margin. The
  # repair leaves setup alone, since scan_clk has 10 ns, and the func pass
  # that follows times func setup across the new buffers. A margin here
  # would put a buffer on most SI links, which the clock stage already
  # repaired with 10 ps in func.
  progress "trim the mgmt delay chain"
  source flow/eco_clock.tcl
  progress "repair hold"
  repair_timing -hold -hold_margin 0 -max_buffer_percent 2 -verbose
} else {
  # Repair slew and capacitance with scan_en and scan_mode free, then setup,
  # then hold without giving back setup. Case analysis hides constant nets
  # from repair_design, as in the clock stage.
  progress "repair design"
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin 15 -cap_margin 10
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

# Remove every remaining signal wire and route the whole block again from
# its guides. In a new session the detailed router does not take the old
# wires as its starting point, and an ECO route beside them reached over a
# million violations within a third of its first pass.
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
progress "wires removed from $cleared more nets"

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

# Route in detail
progress "detailed route"
set drc_report $build/6_eco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1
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
extract_routed $build/6_final.spef
report_state after
progress "done"
