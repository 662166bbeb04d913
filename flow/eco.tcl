# Ironwork-ECT ECO

set build $::env(ECT_BUILD)
set mode $::env(ECT_ECO_MODE)
# The func pass runs in rounds, each on the last one's routed result with
# parasitics extracted from it
set round [expr {[info exists ::env(ECT_ECO_ROUND)] ? $::env(ECT_ECO_ROUND) : 1}]
set pass [expr {$mode in {shift critical} ? "shift" : "func$round"}]
set start [clock seconds]

# Print a step with the time since the start
proc progress {text} {
  puts [format "eco %s: %s (%d s)" [dict get [list resume "resume $::pass" shifthold "$::pass shift hold" \
    critical "$::pass func list" shift $::pass func $::pass] $::mode] $text \
    [expr {[clock seconds] - $::start}]]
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

# List the nets of the func setup paths with less slack than a hold buffer's
# delay at the slow corner (about 45 ps for a BUFx2 at RVT), for a shift
# hold repair that does not time func
proc write_critical_nets {file_name} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 \
                      -endpoint_path_count 1 -slack_max 50 -sort_by_slack] {
    foreach point [get_property $path_end points] {
      lappend pins [get_property $point pin]
    }
  }
  set critical {}
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} {
      set net [$iterm getNet]
    } else {
      set net [[$::block findBTerm [get_full_name $pin]] getNet]
    }
    if {$net ne "NULL" && [$net getSigType] ni {CLOCK POWER GROUND}} {
      dict set critical [$net getName] 1
    }
  }
  set critical_file [open $file_name w]
  if {[dict size $critical] > 0} {
    puts $critical_file [join [dict keys $critical] \n]
  }
  close $critical_file
  progress "[dict size $critical] nets on func setup paths under 50 ps listed"
}

# Repair hold in shift with the listed func nets held untouched, and fail if
# the repair changed the pins of any of them
proc repair_shift_hold {file_name} {
  set critical_file [open $file_name]
  set critical {}
  foreach name [split [read -nonewline $critical_file] \n] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net '$name' to protect"
    }
    $net setDoNotTouch 1
    lappend critical [list $net [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]]
  }
  close $critical_file
  progress "[llength $critical] nets of short func setup paths protected"
  progress "repair hold"
  repair_timing -hold -hold_margin 8 -max_buffer_percent 2 -verbose
  set touched 0
  foreach entry $critical {
    lassign $entry net pins
    $net setDoNotTouch 0
    if {$pins ne [lsort -integer [lmap iterm [$net getITerms] {$iterm getId}]]} {
      incr touched
    }
  }
  if {$touched > 0} {
    error "eco: hold repair changed $touched protected nets"
  }

  # An endpoint whose every net is protected keeps its miss: in run
  # fresh-15's trial, u_flow.read_enable_q at -3.7 ps from mc_rd_valid,
  # which had +45.2 ps of func setup. Put a BUFx2 ahead of each such data
  # pin, which delays that endpoint alone, up to three on one pin. The func
  # round after it times func setup across them.
  for {set step 1} {$step <= 3} {incr step} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max -0.0001] {
      set pin [get_property $path_end endpoint]
      if {![$pin is_top_level_port]} {
        lappend pins $pin [get_property $path_end slack]
      }
    }
    if {$pins eq ""} {
      break
    }
    foreach {pin slack} $pins {
      incr ::hold_buffers
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin \
        -buffer_name eco_hold_$::hold_buffers -net_name eco_hold_net_$::hold_buffers
      progress [format "hold: %s at %.1f ps, behind a new BUFx2 (step %d)" [get_full_name $pin] \
        $slack $step]
    }
  }
}
set ::hold_buffers 0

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
    ICG {2 3 4 5 5p33DC 6p67DC 8DC}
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
  if {[[$inst getMaster] getName] ne $name} {
    error "eco: [$inst getName] did not take $name"
  }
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

# The STA pin of an instance pin. The database holds the name escaped
# already; escaping it again found no pin, and insert_buffer then added
# nothing (design review row E1).
proc load_pin {iterm} {
  set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[llength $pin] != 1} {
    error "eco: no single STA pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# Fail unless every load left the old net for the new buffer's net
proc check_moved_loads {iterms old_net label} {
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq $old_net} {
      error "eco: $label, insert_buffer left [[$iterm getInst] getName] on [$old_net getName]"
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "eco: $label, [[$iterm getInst] getName] is not behind a new buffer"
    }
  }
}

# Mend the slew violations that repair_design leaves. A buffer or inverter
# driver is made larger. A net that the largest buffer drives has its far
# half of loads moved to a new buffer, and a net of any other driver all its
# loads, the buffer placed midway between the driver and those loads' mean.
# Mend a clock driver whose register clock pins are near the slew limit. In
# run eco-03 making two such drivers larger left them worse (61.3 to 71.6 ps
# and 59.9 to 72.3 ps), since the cause is wire: a leaf buffer 20 um from
# all of its 22 registers, and an entry gate copy with one register 45 um
# from the other seven. Loads more than 20 um from the driver therefore get
# a clock buffer at their centre, or, if that is every load of a buffer, the
# buffer moves to their centre. Other drivers are made larger.
# The registers of the mc_ and d2d_ port paths, whose budgets count from the
# tree's mean. A clock buffer that moves or is added ahead of them shifts
# their clock (design review row E4).
proc port_register_cells {} {
  if {![info exists ::port_cells]} {
    set ::port_cells {}
    set inputs [get_ports {mc_* d2d_*} -filter "direction == input"]
    set outputs [get_ports {mc_* d2d_*} -filter "direction == output"]
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                   [get_fanin -to $outputs -startpoints_only -flat]] {
      dict set ::port_cells [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
    }
    if {[dict size $::port_cells] == 0} {
      error "eco: no port registers found"
    }
  }
  return $::port_cells
}

# Count the port registers that net clocks through buffers and inverters
proc port_registers_below {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists [port_register_cells] [$inst getName]]} {
      incr count
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [net_driver_of $inst]
      if {$output ne ""} {
        incr count [port_registers_below [$output getNet]]
      }
    }
  }
  return $count
}

# The output iterm of an instance, or "" for none
proc net_driver_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc mend_clock_slew {name slew} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no clock driver $name"
  }
  set driver ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco: clock driver $name has no output"
  }
  set net [$driver getNet]
  set dbu [$::block getDbUnitsPerMicron]
  lassign [$inst getLocation] x0 y0
  set loads {}
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads $iterm
    if {abs($x - $x0) + abs($y - $y0) > 20 * $dbu} {
      lappend far [list $iterm $x $y]
    }
  }
  set master [[$inst getMaster] getName]

  # Leave an entry gate copy alone. A buffer behind it makes its registers,
  # among the latest sinks, later still, and ICGx5 in its place took
  # clock_entry_13_gate_8_1_cell from 60.6 to 69.2 ps once legalized 4.5 um
  # away and routed (run fresh-03).
  if {[string match ICG* $master]} {
    progress "clock slew: $name ($slew ps at the typical corner) is an entry gate copy, left alone"
    return
  }
  if {[llength $far] == 0} {
    if {[upsize $inst]} {
      lappend ::moved_clock_buffers [list $inst [$inst getLocation]]
      progress "clock slew: $name ($slew ps at the typical corner) from $master to [[$inst getMaster] getName]"
    } else {
      progress "clock slew: $name ($slew ps at the typical corner) is $master, left alone"
    }
    return
  }
  set cx [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 1}]] / [llength $far]}]
  set cy [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry 2}]] / [llength $far]}]
  if {[llength $far] == [llength $loads] && [string match BUF* $master]} {
    set old_location [$inst getLocation]
    $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
    if {[$inst getLocation] ne [list [expr {int($cx)}] [expr {int($cy)}]]} {
      error "eco: clock slew: $name did not move"
    }
    lappend ::moved_clock_buffers [list $inst $old_location]
    progress [format "clock slew: %s (%s ps at the typical corner) moved to its %d loads' centre at %.1f %.1f" \
      $name $slew [llength $loads] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
    return
  }

  # Keep a new buffer away from port registers, whose budgets count from
  # the tree's mean (design review row E4)
  if {[port_registers_below $net] > 0} {
    if {[upsize $inst]} {
      lappend ::moved_clock_buffers [list $inst [$inst getLocation]]
      progress "clock slew: $name ($slew ps at the typical corner) clocks port registers, from $master to [[$inst getMaster] getName]"
    } else {
      progress "clock slew: $name ($slew ps at the typical corner) clocks port registers and is $master, left alone"
    }
    return
  }
  incr ::clock_buffers
  set pins [lmap entry $far {load_pin [lindex $entry 0]}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins $pins \
    -location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]] \
    -buffer_name eco_clock_$::clock_buffers -net_name eco_clock_net_$::clock_buffers
  check_moved_loads [lmap entry $far {lindex $entry 0}] $net "clock slew: $name"
  [[lindex $far 0 0] getNet] setSigType CLOCK
  progress [format "clock slew: %s (%s ps at the typical corner), %d of %d loads behind a new clock buffer at %.1f %.1f" \
    $name $slew [llength $far] [llength $loads] [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
set ::clock_buffers 0
set ::moved_clock_buffers {}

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
    set pins [lmap entry $far {load_pin [lindex $entry 0]}]
    # Without -buffer_name, insert_buffer crashed in makeNewInstName
    incr ::slew_buffers
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -load_pins $pins -location [list $cx $cy] \
      -buffer_name eco_slew_$::slew_buffers -net_name eco_slew_net_$::slew_buffers
    check_moved_loads [lmap entry $far {lindex $entry 0}] $net "slew: $name"
    progress "slew: $name, [llength $pins] of [llength $loads] loads behind a new buffer at $cx $cy"
    incr changed
  }
  progress "slew round $round: [dict size $nets] nets over the limit, $changed changed"
  return $changed
}

# Read the database of the previous pass. The shift pass comes first and
# works on the routed database, the first func round on the shift pass's
# result and each later round on the one before. The resume mode takes up a
# func round whose detailed route left violations, from the database that
# it wrote, and routes again. A func round with ECT_ECO_THEN_SHIFT set stops
# after its repairs, and the shifthold mode repairs hold in shift on that
# database in a session of its own and then routes the round. The critical
# mode times func on the routed database and lists the nets that the shift
# pass's hold repair must leave alone.
if {$mode in {shift critical}} {
  set input 5_route.odb
} elseif {$mode eq "resume"} {
  set input 6_eco_failed.odb
} elseif {$mode eq "shifthold"} {
  set input 6_eco_${pass}_repaired.odb
} elseif {$round == 1} {
  set input 6_eco_shift.odb
} else {
  set input 6_eco_pick[expr {$round - 1}].odb
}
progress "read $build/$input"
read_db $build/$input
source flow/corners.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
source flow/eco_skew.tcl

if {$mode ne "resume"} {
  progress "read parasitics"
  read_routed $build/6_eco_$pass.spef
}

# Read this pass's constraints after the parasitics, so that the port budgets
# count from the extracted clock arrival. In shift, scan_en is left free,
# since OpenSTA passes no clock edge through a clock gate whose SE is held
# at 1 and the gated flops would go untimed.
set ::clock_tree_built 1
read_sdc constraints/[expr {$mode in {shift shifthold} ? "shift" : "func"}].sdc
if {$mode in {shift shifthold}} {
  unset_case_analysis [get_ports scan_en]
}
if {$mode ne "resume"} {
  report_state before
}

# List the func nets for the shift pass and stop
if {$mode eq "critical"} {
  write_critical_nets $build/6_eco_shift_critical.txt
  exit
}

if {$mode ne "resume"} {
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

  # Mend the clock drivers whose register clock pins the typical corner's
  # session (flow/eco_clock_slew.tcl) found near the slew limit. Do it ahead
  # of the estimate, since a cell swapped after the estimate and the
  # extraction stopped repair_design with EST-0104 (inconsistent parasitics
  # state) in trial run eco-12.
  if {$mode eq "func"} {
    set slew_file [open $build/6_eco_clock_slew_$pass.txt]
    foreach {name slew} [read $slew_file] {
      mend_clock_slew $name $slew
    }
    close $slew_file
  }

  # In func, estimate every net from placement, then read the extracted
  # wires over them, so that the repairs time the nets that they change
  # from estimated wires and every other net from its routed wires. Without
  # the estimate a changed net had no wire at all in the repairs' view: run
  # eco-03 repaired to +10.0 ps setup and measured -77.6 ps once routed.
  # Estimates from the global routes stopped repair_design with RSZ-0074 (a
  # route to 3 of a net's 4 pins), as incremental global routing in a new
  # session does not reach every pin of a routed net. The shift pass keeps
  # the SPEF alone: with the estimate, its hold repair after the mgmt chain
  # trim stopped with EST-0104 (inconsistent parasitics state).
  # The estimate doubles the signal wires' resistance: on run eco-06's
  # result, a net of 78 loads that its repair had added carried 35 ps of
  # wire delay and a 116 ps slew at its far load in the estimate from
  # placement, and 74 ps and 225 ps in the extraction, with about the same
  # capacitance (69.5 and 72.8 fF).
  if {$mode eq "func"} {
    set_wire_rc -signal -resistance [expr {2 * 3.23151E-02}] -capacitance 1.73323E-01
    estimate_parasitics -placement
    read_routed $build/6_eco_$pass.spef
  }

  if {$mode eq "shift"} {
    # Trim the mgmt delay chain, then repair hold in shift with a margin of
    # 8 ps. The func round after this pass routes every signal net again,
    # which moved the shift paths: run signoff-05 read -3.0 ps at the fast
    # corner (mc_rd_data[546] into u_ingress.line[546]) and -1.4 ps of
    # removal at u_core_reset_sync after this pass had repaired them to
    # 3 ps, and run signoff-02 missed at the typical corner, which this
    # session does not load, by 1.9 ps. On run route-04 the margin of 8 ps
    # found 172 endpoints and inserted 203 buffers (3 ps: 40 and 45). The
    # repair leaves setup alone, since scan_clk has 10 ns, and holds the
    # nets of short func setup paths untouched, as the shifthold sessions
    # do: in run fresh-15, without that, it put two BUFx2 cells at each of
    # mc_rd_valid, d2d_rd_credit and d2d_wr_valid, about 60 ps in their
    # func paths, and the first round read -32.5 ps from d2d_rd_credit into
    # u_flow.adapter_full_q.
    progress "trim the mgmt delay chain"
    source flow/eco_clock.tcl
    repair_shift_hold $build/6_eco_shift_critical.txt
  } elseif {$mode eq "shifthold"} {
    # Repair hold in shift again, on the func repairs of this round and just
    # before its route. The func rounds route every signal net and the trunk
    # again, and after two of them run eco-08 read shift hold at -5.9 ps at
    # the fast corner on 17 endpoints (mc_rd_data[210] into
    # u_ingress.line[210]) and removal at -1.5 ps at u_core_reset_sync,
    # where the shift pass had left 8 ps. In shift, scan_clk reaches the
    # core mux over about 110 ps of wire from the west edge (fast corner),
    # and the derate on that longer clock path takes about 11 ps more from
    # these port paths than in func, whose hold repair therefore does not
    # cover them. The nets that the func repairs changed have no wires here
    # and are timed without parasitics.

    # Keep hold buffers off the nets of short func setup paths, which this
    # session does not time. In run clean-02 a buffer that this repair put
    # on d2d_wr_valid took 44 ps from the func path into
    # u_flow.write_gate_enable, and sign-off read -4.3 ps there.
    repair_shift_hold $build/6_eco_${pass}_critical.txt
  } else {
    # Repair slew and capacitance with scan_en and scan_mode free, then
    # hold without giving back setup. Case analysis hides constant nets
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
    # In every round, delay the clock of capture flops that have slack to
    # give on their launch and hold side (flow/eco_skew.tcl). Each round
    # reads the extraction of a routed database, the first one that of the
    # shift pass, so the hold and launch slack that the choice rests on are
    # those of the routed block.
    progress "useful skew"
    skew_captures
    # No setup repair here. repair_timing -setup ended every round worse
    # than it started, in its own view and once routed: in run fresh-09 the
    # first round went from -39.9 to -81.0 ps in the repair's view and read
    # -71.5 ps routed, and in run eco-13 every margin tried ended worse than
    # it started. It times each net that it changes from placement
    # estimates, and its changes put about 1,800 nets on the route again
    # where the hold repair alone puts about 230. Trial run eco-14 ran the
    # same first round on run fresh-09's shift pass with the useful skew
    # and without the setup repair: -26.1 ps routed, against -71.5 ps. The
    # setup that the rounds leave goes to the threshold step, which changes
    # no wire. The hold repair keeps 25 ps of setup on the paths that it
    # touches.
    progress "repair hold"
    repair_timing -hold -hold_margin 8 -setup_margin 25 -max_buffer_percent 2 -verbose
  }
  report_state "after repair"

  # Legalize the new, resized and moved cells with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells $inst] && [lindex [dict get $cells $inst] 0] eq [[$inst getMaster] getName] &&
        [lindex [dict get $cells $inst] 1] eq [$inst getLocation]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus [lindex [dict get $cells $inst] 3]
  }
  check_placement

  # Report where the moved and resized clock cells landed. The legalizer
  # put a buffer moved by 2 um straight back on its old site in trial run
  # eco-12.
  foreach entry $::moved_clock_buffers {
    lassign $entry inst old_location
    lassign $old_location x0 y0
    lassign [$inst getLocation] x y
    progress [format "clock slew: %s %s after legalization, %.1f um from its site before the mend" \
      [$inst getName] [expr {$old_location eq [$inst getLocation] ? "on its old site" : "moved"}] \
      [expr {(abs($x - $x0) + abs($y - $y0)) / double([$block getDbUnitsPerMicron])}]]
  }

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
  global_route -end_incremental -congestion_report_file $build/6_eco_${pass}_congestion.rpt

  # Hand the shift pass's result to the func pass
  if {$mode eq "shift"} {
    write_db $build/6_eco_shift.odb
    progress "done"
    exit
  }

  # Hand a func round's repairs to its shift hold session
  if {$mode eq "func" && [info exists ::env(ECT_ECO_THEN_SHIFT)] && $::env(ECT_ECO_THEN_SHIFT)} {
    write_critical_nets $build/6_eco_${pass}_critical.txt
    write_db $build/6_eco_${pass}_repaired.odb
    progress "repairs written for the shift hold session"
    exit
  }
}

# Stop a trial of the edits here with ECT_ECO_STOP=route
if {[info exists ::env(ECT_ECO_STOP)] && $::env(ECT_ECO_STOP) eq "route"} {
  progress "stopped before the route"
  exit
}

# Route only the nets that lost their wires. The session holds no extracted
# parasitics, so the detailed router starts from the routed wires as written.
# Place filler cells before routing; a resumed pass has them already.
set fillers {}
foreach flavor {L R SL} {
  foreach size {xp5 {}} {
    lappend fillers FILLER${size}_ASAP7_75t_$flavor
  }
  foreach size {1 2 4 6 10} {
    lappend fillers DECAPx${size}_ASAP7_75t_$flavor
  }
}
if {$mode ne "resume"} {
  unset_dont_use $fillers
  filler_placement $fillers
  check_placement
  global_connect
}

# Take the wires off every signal net and every clock trunk net, so that
# the detailed router routes them all again from their guides. Routing only
# the changed nets did not converge: run eco-03 kept 447 violations from the
# fourth pass to the 64th, and run eco-05 3,692 from the fourth pass to the
# 24th, and again about 4,000 after the nets that the report named lost
# their wires, each between a new wire and a kept one. The clock nets below
# the trunk keep their wires, since a new clock wire moves the arrivals (run
# eco-03 rerouted two tap roots so). The trunk nets, which carry the
# clock_trunk rule, are routed again with the signal nets: in run eco-06,
# which kept them, the router held the new signal wires beside them to a
# minimum-width wire's spacing, and run signoff-05 found 129 spacing markers,
# each on a trunk net; run route-04, which routed both in one session, had
# none.
proc clear_signal_wires {} {
  set cleared 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL" ||
        ([$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL")} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  return $cleared
}

# Route in detail. A resumed pass routes the nets that the last report
# named; any other pass routes every signal net again.
source flow/eco_route.tcl
set drc_report $build/6_eco_drc.rpt
if {$mode eq "resume"} {
  file copy -force $drc_report $build/6_eco_drc_resumed.rpt
  progress "[clear_reported_nets $build/6_eco_drc_resumed.rpt] nets named in the last route's report lose their wires"
} else {
  progress "[clear_signal_wires] signal and trunk nets lose their wires"
}
set violations [eco_route_clean $drc_report]
if {$violations > 0} {
  write_db $build/6_eco_failed.odb
  error "eco: detailed route leaves $violations violations after [expr {$::eco_resumes + 1}] routes; ECT_ECO_MODE=resume routes the nets that its report names"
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
# The final database comes from the threshold step after the last round
# (flow/eco_vt.tcl), so that make, which judges a round by the dates of its
# database and the one before, runs every round
write_db $build/6_eco_$pass.odb
write_def $build/6_final.def
write_verilog -remove_cells $fillers $build/6_final.v
write_sdc -no_timestamp $build/6_final.sdc
set picture_stage 6_final
source flow/picture.tcl

# The extracted timing of the round is read in sessions of their own
# (flow/eco_round_result.sh)
progress "done"
