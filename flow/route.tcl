# Ironwork-ECT routing

set build $::env(ECT_BUILD)
set input $build/4_cts.odb
if {[info exists ::env(ECT_ROUTE_INPUT)]} {
  set input $::env(ECT_ROUTE_INPUT)
}
read_db $input
source flow/corners.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the constraints with the built tree. ECT_IDEAL_CLOCKS=1 routes a placed
# database that has no tree yet.
set ::clock_tree_built 1
if {[info exists ::env(ECT_IDEAL_CLOCKS)] && $::env(ECT_IDEAL_CLOCKS)} {
  set ::clock_tree_built 0
}
read_sdc constraints/func.sdc

# Check antennas only where the technology states rules. ASAP7 states none, and
# check_antennas then still spends over half an hour building every net's wire map.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
set trial [expr {[info exists ::env(ECT_STOP_AFTER_GRT)] && $::env(ECT_STOP_AFTER_GRT)}]

# Set the routing layers. Clock nets stay on M4 and above, since routed leaf
# wires on the resistive lower layers added about 20 ps of insertion to the
# placement estimate (run route-01).
set_routing_layers -signal M2-M7 -clock M4-M7

# Route globally, unless the input is this stage's own global-routed database,
# in which case detailed routing starts from its guides
if {[grt::have_routes]} {
  puts "route: input holds global routes"
} else {
  # Derate the lower layers, which carry the rails, most of the pin access and the
  # short nets. The buffer macros block M1 to M4, so M6 alone carries the
  # east-west wires across them and is derated least. At 0.20 on M6, 128 GCells
  # over and beside ram[3] stayed one track over after 30 rounds. At 0.15 on M4
  # and 0.10 on M6, 17 GCells in one column at x = 147.1 um, over and beside
  # ram[3], stayed one horizontal track over after three rounds of 30 (run
  # fresh-08); at 0.10 and 0.05, with the port fences' placement, 12 GCells
  # in the columns at x = 141.9 and 147.1 um did (run fresh-12). M4 and M6,
  # which are used least of the horizontal layers there, give up 0.05 and
  # nothing.
  set adjustments {M2 0.40 M3 0.30 M4 0.05 M5 0.20 M6 0.00 M7 0.20}
  dict for {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }

  # Find pin access points
  puts "route: pin access"
  pin_access

  # Route globally and keep the overflow
  puts "route: global route"
  utl::teeStringBegin
  global_route -congestion_iterations 30 -congestion_report_iter_step 10 \
    -congestion_report_file $build/5_1_congestion.rpt -allow_congestion -verbose
  set route_messages [utl::teeStringEnd]
  set overflow 0
  foreach line [split $route_messages "\n"] {
    if {[regexp {^Total\s+(.*)$} $line -> totals]} {
      set overflow [lindex $totals end]
    }
  }
  puts "route: total overflow $overflow"

  # Draw the congestion map from the guides
  write_guides $build/5_1_congestion.guide
  set tech [ord::get_db_tech]
  set layer_list {}
  dict for {layer adjustment} $adjustments {
    set direction [string index [[$tech findLayer $layer] getDirection] 0]
    lappend layer_list $layer:$direction:[[$tech findLayer $layer] getPitch]:$adjustment
  }
  set picture_stage 5_1_grt
  source flow/picture.tcl
  exec $::env(PYTHON_EXE) flow/route_picture.py congestion $build/5_1_grt.shapes \
    $build/5_1_congestion.guide [join $layer_list ,] $build/5_1_congestion.png \
    [[ord::get_db_block] getDbUnitsPerMicron] >@ stdout 2>@ stderr

  # Stop on overflow that the detailed router would have to solve
  if {$overflow > 0 && !$trial} {
    write_db $build/5_1_grt_failed.odb
    error "route: global route leaves $overflow overflow"
  }

  # Check antennas on the guides
  if {$antenna_layers == 0} {
    puts "route: no antenna rules in the technology"
  } elseif {[check_antennas -report_file $build/5_1_antennas.rpt] > 0} {
    repair_antennas -jumper_only
  }

  # Split the nets of the leaf trees that the global routes stretched, and
  # route the changed nets (flow/clock_split.tcl)
  puts "route: clock nets stretched by global routing"
  source flow/clock_split.tcl
  split_stretched_clock_nets

  # Repair slew and capacitance on global-route parasitics
  puts "route: repair design"
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin 15 -cap_margin 10
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair_design.rpt

  # Repair setup, then hold at both corners. Hold is left alone on ideal clocks,
  # which have no skew to repair against.
  puts "route: repair timing"
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  global_route -start_incremental
  set setup_repair [expr {![info exists ::env(ECT_SKIP_SETUP_REPAIR)] || !$::env(ECT_SKIP_SETUP_REPAIR)}]
  # Run route-03 repaired to +10.1 ps with a 10 ps margin, read -40.0 ps once
  # the hold repair, legalisation and the incremental global route had run,
  # and -72.4 ps routed and extracted. The margin is 30 ps, and a second
  # repair below works on the legalized cells and their new routes.
  if {$setup_repair} {
    repair_timing -setup -setup_margin 30 -verbose
  } else {
    puts "route: setup repair skipped by ECT_SKIP_SETUP_REPAIR"
  }

  # Repair only real hold misses here. The clock stage repaired hold with a
  # 10 ps margin, and a 15 ps margin at this stage put a buffer on most SI
  # links again (run cts-08, 2,400 buffers in 20 minutes and still going).
  if {$::clock_tree_built} {
    repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose
  }
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair_timing.rpt

  # Repair setup again on the legalized cells and the routes of the changed
  # nets, then hold misses that it made
  if {$setup_repair} {
    puts "route: repair timing, second pass"
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    global_route -start_incremental
    repair_timing -setup -setup_margin 20 -verbose
    if {$::clock_tree_built} {
      repair_timing -hold -hold_margin 0 -setup_margin 0 -verbose
    }
    detailed_placement
    check_placement
    global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair_timing2.rpt
  }

  # Report timing at global route
  global_connect
  estimate_parasitics -global_routing
  puts "route: timing at global route, worst of both corners"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -corner slow -digits 1
  report_checks -path_delay min -corner fast -digits 1
  report_design_area

  write_db $build/5_1_grt.odb
  if {$trial} {
    exit
  }
}

# Fill before detailed routing, so that the router sees the decap cells' metal
# rather than having them dropped beside finished wires. Each flavor fills its
# own implant, so every flavor must be offered.
puts "route: filler cells"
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
puts "route: detailed route"
detailed_route -output_drc $build/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Repair antennas on the wires, which needs another detailed route each time
set antenna_rounds 0
while {$antenna_layers > 0 && $antenna_rounds < 3 &&
       [check_antennas -report_file $build/5_2_antennas.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $build/5_2_route_drc.rpt -verbose 1
  incr antenna_rounds
}

# Count the violations that the router left
set violations 0
if {[file exists $build/5_2_route_drc.rpt]} {
  set report [open $build/5_2_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
}
puts "route: $violations violations after detailed route"

# Check the routed design
global_connect
if {![grt::have_detailed_route [ord::get_db_block]]} {
  error "route: detailed route wrote no wires"
}
report_design_area

# Write the routed database for the ECO stage
source flow/names.tcl
write_db $build/5_route.odb
set picture_stage 5_route
source flow/picture.tcl
puts "route: done"
