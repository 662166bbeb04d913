# Ironwork-ECT ECO: threshold-voltage swaps on the routed database
#
# The last step of the ECO stage. Each func round of flow/eco.tcl routes
# every signal net again, and that route moves paths by more than the rest
# of the setup margin (runs eco-07 to eco-09: -19.6, -6.2 and -3.9 ps after
# routes from repairs to +25 ps). This step changes no wire: it only swaps
# cells on the setup paths that remain to a lower threshold voltage of the
# same cell. The kit's LVT, RVT and SLVT libraries draw every cell with the
# same outline, pins and obstructions, and differ only in the threshold
# implant layers, so the routed wires stay valid and the extracted
# parasitics of the round's route still hold.
#
# ECT_VT_MODE=find reads the last round's database and its extraction with
# the func constraints, lets repair_timing swap with its threshold move
# alone, checks that nothing but thresholds changed, and writes the list of
# swaps. It writes no database: repair_timing left 19 nets of the five
# swapped cells without wires on run eco-09 (ODB-0232), while the same swap
# by odb keeps them. ECT_VT_MODE=func applies the list by odb to the same
# database, checks that every net keeps its wires, reads the extraction,
# checks func hold and writes 6_eco_vt.odb. ECT_VT_MODE=shift reads that
# database with the shift constraints, checks shift hold and removal, and
# writes the final database and its files. Each session fails if a check
# fails; nothing is waived here.

set build $::env(ECT_BUILD)
set mode $::env(ECT_VT_MODE)
set input $::env(ECT_VT_INPUT)
set spef $::env(ECT_VT_SPEF)
set start [clock seconds]

proc progress {text} {
  puts [format "eco vt %s: %s (%d s)" $::mode $text [expr {[clock seconds] - $::start}]]
}

# Setup margin of the swaps, in ps: the route does not move the paths here,
# so the margin only covers the difference between this session's view and
# sign-off's (none on run eco-09's two misses, -3.9 ps in both)
set setup_margin 10
# Hold that each mode must keep after the swaps, in ps
set hold_floor 0.0

proc report_state {label} {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -corner slow -digits 1
  report_checks -path_delay min -corner fast -digits 1
  progress [format "%s: setup %s ps on %d endpoints, tns %s ps, hold %s ps on %d endpoints" \
    $label [sta::format_time [sta::worst_slack_cmd max] 1] [sta::endpoint_violation_count max] \
    [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] [sta::endpoint_violation_count min]]
}

# The swap list that the find session writes and the func session applies
set swap_file $build/[expr {[info exists ::env(ECT_VT_SWAPS)] ? $::env(ECT_VT_SWAPS) : "6_eco_vt.swaps"}]
set db_input [expr {$mode eq "shift" ? "6_eco_vt.odb" : $input}]
progress "read $build/$db_input"
source flow/corners.tcl
read_db $build/$db_input
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
if {![file exists $build/$spef]} {
  error "eco vt: no parasitics $build/$spef"
}

# A swap marks its nets for the global router, which crashed on a routed
# database that it had not loaded (signal 11 in
# grt::GlobalRouter::addDirtyNet): load it as the func rounds do. No
# session here routes, so no wire changes.
global_route -start_incremental

if {$mode eq "func"} {
  # Apply the swaps before the parasitics are read, so that every net is
  # timed from its extracted wires
  if {![file exists $swap_file]} {
    error "eco vt: no swap list $swap_file"
  }
  set file [open $swap_file]
  set swaps 0
  foreach line [split [string trim [read $file]] \n] {
    if {[llength $line] != 3} {
      error "eco vt: unparsed line in $swap_file: $line"
    }
    lassign $line name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
      error "eco vt: $name is not a $from in $build/$db_input"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL" || ![$inst swapMaster $master]} {
      error "eco vt: $name could not take $to"
    }
    incr swaps
  }
  close $file
  progress "$swaps swaps applied"
}

read_spef -corner slow $build/$spef
read_spef -corner fast $build/$spef
set ::clock_tree_built 1
read_sdc constraints/[expr {$mode eq "shift" ? "shift" : "func"}].sdc
# In shift, scan_en is left free as in the ECO's shift sessions: OpenSTA
# passes no clock edge through a clock gate whose SE is held at 1, and the
# gated flops would go untimed
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
report_state [dict get {find before func "with the swaps" shift "with the swaps"} $mode]

if {$mode eq "find"} {
  # Record every cell's master, place and pins
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [lmap iterm [$inst getITerms] {
        set net [$iterm getNet]
        list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }]]
  }

  # Swap thresholds only: every other move would change a footprint, a pin
  # or a net and need a route
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  progress "threshold swaps"
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose

  # Check that each change is a threshold swap of the same cell, in place,
  # and list the swaps
  set swaps {}
  set faults {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      lappend faults "new cell $name"
      continue
    }
    lassign [dict get $cells $name] master location orient pins
    set now [[$inst getMaster] getName]
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      lappend faults "$name moved"
    }
    set now_pins [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }]
    if {$now_pins ne $pins} {
      lappend faults "$name changed its pins or nets"
    }
    if {$now ne $master} {
      regsub {_ASAP7_75t_(R|L|SL)$} $master "" base
      regsub {_ASAP7_75t_(R|L|SL)$} $now "" now_base
      if {$base ne $now_base || $base eq $master || $now_base eq $now} {
        lappend faults "$name changed from $master to $now, not only its threshold"
      } else {
        lappend swaps [list $name $master $now]
      }
    }
  }
  if {[llength [$block getInsts]] != [dict size $cells]} {
    lappend faults "[expr {[dict size $cells] - [llength [$block getInsts]]}] cells removed"
  }
  if {[llength $faults] > 0} {
    foreach fault [lrange $faults 0 19] {
      puts "eco vt: $fault"
    }
    error "eco vt: [llength $faults] changes other than threshold swaps"
  }
  report_state "after, in the repair's view"
  set file [open $swap_file.part w]
  foreach swap $swaps {
    puts $file $swap
  }
  close $file
  file rename -force $swap_file.part $swap_file
  progress "[llength $swaps] cells to swap to a lower threshold, nothing else changed"
  exit
}

if {[sta::worst_slack_cmd min] < $hold_floor * 1e-12} {
  error [format "eco vt: %s hold misses after the swaps (%s ps)" $mode \
    [sta::format_time [sta::worst_slack_cmd min] 1]]
}
if {![design_is_routed -verbose]} {
  error "eco vt: nets are left without wires"
}

if {$mode eq "func"} {
  write_db $build/6_eco_vt.odb
  progress "done"
  exit
}

# The final database and its files, as the last ECO round writes them.
# The filler and decap masters, which the netlist without physical cells
# leaves out, as flow/eco.tcl names them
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
