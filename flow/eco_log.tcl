# Ironwork-ECT log removal ECO

set build $::env(ECT_BUILD)
set eco $::env(ECT_ECO_LOG)
set mode $::env(ECT_ECO_LOG_MODE)
set start [clock seconds]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc progress {text} {
  puts [format "eco log %s: %s (%d s)" $::mode $text [expr {[clock seconds] - $::start}]]
}

# Write every cell's pins and every port as lines for flow/eco_log_plan.py
proc dump_netlist {path} {
  set file [open $path.part w]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] ||
        [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    puts $file "inst [$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      puts $file "pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
  }
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $file "port [$bterm getName] [$bterm getIoType] [[$bterm getNet] getName]"
  }
  close $file
  file rename -force $path.part $path
}

# Dump the released database or the new netlist
if {$mode eq "dump"} {
  if {[info exists ::env(ECT_ECO_LOG_NETLIST)]} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeregfile_128x64.lef
    read_lef $platform_dir/lef/fakeram7_256x32.lef
    read_verilog $::env(ECT_ECO_LOG_NETLIST)
    link_design ect
    set source $::env(ECT_ECO_LOG_NETLIST)
  } else {
    read_db $build/6_final.odb
    set source $build/6_final.odb
  }
  set block [ord::get_db_block]
  dump_netlist $::env(ECT_ECO_LOG_DUMP)
  progress "[llength [$block getInsts]] cells of $source written to $::env(ECT_ECO_LOG_DUMP)"
  exit
}

# Read the released layout and the plan, or the edited layout
source flow/corners.tcl
read_db [expr {$mode eq "edit" ? "$build/6_final.odb" : "$eco/6_eco_log_edit.odb"}]
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set plan_file $eco/eco_log.plan
if {![file exists $plan_file]} {
  error "eco log: no plan $plan_file"
}
set plan {}
set file [open $plan_file]
# Names keep their backslashes, so the lines are split on spaces and not read as lists
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line " "]
  if {[lindex $fields 0] ni {cell register net connect rewire remove} ||
      [llength $fields] != [dict get {cell 3 register 3 net 2 connect 4 rewire 5 remove 3} [lindex $fields 0]]} {
    error "eco log: unparsed plan line: $line"
  }
  lappend plan $fields
}
close $file

if {$mode eq "edit"} {
  # Free the sites and start incremental global routing before any net changes
  remove_fillers
  global_route -start_incremental
  set touched [dict create]
  proc touch {net} {
    if {$net ne "NULL"} {
      dict set ::touched [$net getName] $net
    }
  }
  proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
      error "eco log: no net $name"
    }
    return $net
  }
  proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco log: no cell $name"
    }
    return $inst
  }

  # Create the new cells, registers and nets
  set added {}
  set registers {}
  foreach line $plan {
    lassign $line kind name master_name
    if {$kind eq "register"} {
      # A new register is a scan flop of the same drive, as the floorplan's swap makes them
      if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive flavor]} {
        error "eco log: register $name is a $master_name, which has no scan twin"
      }
      set master_name SDFHx${drive}_ASAP7_75t_$flavor
      lappend registers $name
    }
    if {$kind in {cell register}} {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "eco log: no master $master_name"
      }
      lappend added [odb::dbInst_create $block $master $name]
    } elseif {$kind eq "net"} {
      odb::dbNet_create $block $name
    }
  }

  # Connect them, move the changed pins and take off the dead cells
  set removed {}
  foreach line $plan {
    switch [lindex $line 0] {
      connect {
        lassign $line kind inst_name pin net_name
        set iterm [[find_inst $inst_name] findITerm $pin]
        set net [find_net $net_name]
        $iterm connect $net
        touch $net
      }
      rewire {
        lassign $line kind inst_name pin net_name old_name
        if {$inst_name eq "-"} {
          error "eco log: the plan rewires port $pin, which this stage does not do"
        }
        set iterm [[find_inst $inst_name] findITerm $pin]
        set old [$iterm getNet]
        if {$old eq "NULL" || [$old getName] ne $old_name} {
          error "eco log: $inst_name/$pin is not on $old_name"
        }
        touch $old
        $iterm disconnect
        set net [find_net $net_name]
        $iterm connect $net
        touch $net
      }
      remove {
        lassign $line kind inst_name master_name
        set inst [find_inst $inst_name]
        if {[[$inst getMaster] getName] ne $master_name} {
          error "eco log: $inst_name is a [[$inst getMaster] getName], not $master_name"
        }
        foreach iterm [$inst getITerms] {
          touch [$iterm getNet]
        }
        lappend removed $inst_name
        odb::dbInst_destroy $inst
      }
    }
  }
  progress "[llength $added] cells added ([llength $registers] registers), [llength $removed] removed"
}

if {$mode eq "edit"} {
  # Place each new cell at the mean of the placed cells that it connects to,
  # over a few passes for cells that connect only to new cells. Nets of more
  # than 30 pins (clock, scan enable) are left out of the mean.
  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set target [dict create]
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 30} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $target $other_inst]} {
            lassign [dict get $target $other_inst] x y
          } elseif {$other_inst ni $added} {
            lassign [center $other_inst] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        dict set target $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
  }
  # Move a target that lies in a crowded 5 um bin to the nearest bin within
  # 15 um that is at most 35% full, counting the new cells as they go. In
  # trial runs eco-log-01 and eco-log-02 the cones packed into the bins
  # beside the log macro's pins at 50% to 67%, and the router stopped there
  # with 297 and 228 violations.
  set bin [expr {5 * $dbu}]
  set bin_area [expr {double($bin) * $bin}]
  set fill [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]] || [$master isBlock] ||
        [$inst getPlacementStatus] eq "NONE" || $inst in $added} {
      continue
    }
    set box [$inst getBBox]
    dict incr fill "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" [expr {[$box getDX] * [$box getDY]}]
  }
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set halo [expr {2 * $dbu}]
      for {set bx [expr {([$box xMin] - $halo) / $bin}]} {$bx <= ([$box xMax] + $halo) / $bin} {incr bx} {
        for {set by [expr {([$box yMin] - $halo) / $bin}]} {$by <= ([$box yMax] + $halo) / $bin} {incr by} {
          dict set blocked "$bx $by" 1
        }
      }
    }
  }
  set core [$block getCoreArea]
  set relocated 0
  foreach inst $added {
    if {![dict exists $target $inst]} {
      error "eco log: [$inst getName] connects to no placed cell"
    }
    lassign [dict get $target $inst] x y
    set home "[expr {$x / $bin}] [expr {$y / $bin}]"
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
    set used [expr {[dict exists $fill $home] ? [dict get $fill $home] : 0}]
    if {$used / $bin_area > 0.45} {
      set best ""
      lassign $home hx hy
      for {set dx -3} {$dx <= 3} {incr dx} {
        for {set dy -3} {$dy <= 3} {incr dy} {
          set key "[expr {$hx + $dx}] [expr {$hy + $dy}]"
          set cx [expr {($hx + $dx) * $bin + $bin / 2}]
          set cy [expr {($hy + $dy) * $bin + $bin / 2}]
          if {[dict exists $blocked $key] || $cx < [$core xMin] || $cx > [$core xMax] ||
              $cy < [$core yMin] || $cy > [$core yMax]} {
            continue
          }
          set other [expr {[dict exists $fill $key] ? [dict get $fill $key] : 0}]
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$other / $bin_area <= 0.35 && $distance <= 15 * $dbu && ($best eq "" || $distance < $best_distance)} {
            set best $key
            set best_distance $distance
            set best_place [list $cx $cy]
          }
        }
      }
      if {$best ne ""} {
        lassign $best_place x y
        set home $best
        incr relocated
      }
    }
    dict incr fill $home $area
    dict set target $inst [list $x $y]
    $inst setOrient R0
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }

  # Join each new register to the nearest register of its module: its clock
  # leaf, which is a control-region leaf for the log, its scan enable, and
  # its place in the chain, just ahead of that register
  set chain_file [open $build/scan_chains.txt]
  set chain_lines [split [string trimright [read $chain_file] \n] \n]
  close $chain_file
  set scan_registers [dict create]
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_registers [string map {\\ {}} [$inst getName]] $inst
    }
  }
  foreach name $registers {
    set inst [find_inst $name]
    set module [lindex [split $name .] 0]
    lassign [dict get $target $inst] x y
    set nearest ""
    foreach line $chain_lines {
      if {![string match $module.* $line]} {
        continue
      }
      if {![dict exists $scan_registers $line]} {
        error "eco log: scan chain register $line is not in the database"
      }
      set other_inst [dict get $scan_registers $line]
      lassign [center $other_inst] ox oy
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $other_inst
        set nearest_line $line
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "eco log: no scan register of $module near $name"
    }
    set clock [[$nearest findITerm CLK] getNet]
    if {![string match *clock_control* [$clock getName]]} {
      error "eco log: [$nearest getName] is clocked by [$clock getName], not a control-region leaf"
    }
    [$inst findITerm CLK] connect $clock
    [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
    set scan_in [[$nearest findITerm SI] getNet]
    set link [[$inst findITerm QN] getNet]
    [$nearest findITerm SI] disconnect
    [$nearest findITerm SI] connect $link
    [$inst findITerm SI] connect $scan_in
    foreach net [list $clock [[$nearest findITerm SE] getNet] $scan_in $link] {
      touch $net
    }
    set index [lsearch -exact $chain_lines $nearest_line]
    set chain_lines [linsert $chain_lines $index [string map {\\ {}} $name]]
    for {set header $index} {$header >= 0 && ![string match "chain *" [lindex $chain_lines $header]]} {incr header -1} {}
    if {$header < 0 || [llength [lindex $chain_lines $header]] != 4} {
      error "eco log: no chain header above $nearest_line"
    }
    lassign [lindex $chain_lines $header] word number group length
    lset chain_lines $header "chain $number $group [expr {$length + 1}]"
    progress [format "register %s clocked by %s and scanned ahead of %s, %.1f um away" $name [$clock getName] \
      $nearest_line [expr {double($best) / $dbu}]]
  }
  set chain_file [open $eco/scan_chains.txt w]
  puts $chain_file [join $chain_lines \n]
  close $chain_file

  # Legalize the new cells with every other cell locked. Each new cell keeps
  # two free sites on either side, since the cones land beside the log
  # macro's pins, where the router left 297 violations in trial run
  # eco-log-01 with the cells packed into the nearest free sites.
  set_placement_padding -instances [lmap inst $added {$inst getName}] -left 2 -right 2
  set statuses {}
  foreach inst [$block getInsts] {
    if {$inst ni $added} {
      dict set statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  dict for {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  set moved 0.0
  foreach inst $added {
    lassign [dict get $target $inst] x y
    lassign [center $inst] px py
    set moved [expr {max($moved, double(abs($px - $x) + abs($py - $y)) / $dbu)}]
  }
  progress [format "new cells legalized, at most %.1f um from their targets, %d targets moved out of crowded bins" \
    $moved $relocated]

  # Fill the rows again
  set fillers {}
  foreach flavor {L R SL} {
    foreach size {xp5 {}} {
      lappend fillers FILLER${size}_ASAP7_75t_$flavor
    }
    foreach size {1 2 4 6 10} {
      lappend fillers DECAPx${size}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fillers
  check_placement
  global_connect
  write_db $eco/6_eco_log_placed.odb

  # Route the nets whose pins changed
  set rerouted 0
  set emptied 0
  dict for {name net} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      incr emptied
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  progress "$rerouted nets to route, $emptied empty nets taken off"
  global_route -end_incremental -congestion_report_file $eco/eco_log_congestion.rpt
  # Route in detail. Where the router stops with violations, every signal
  # net whose routing guides cross the box around them, widened by 2 um,
  # loses its wires and the route runs again, at most twice. Beside the log
  # macro the router kept 297, 228 and 212 violations between older wires
  # and the new cells' nets for 60 iterations (trial runs eco-log-01 to
  # eco-log-03), and taking the wires off only the 150 nets named in them
  # gave the same 212 again (trial run eco-log-04). Clock nets keep theirs.
  source flow/eco_route.tcl
  for {set pass 1} {1} {incr pass} {
    set violations [eco_detailed_route $eco/eco_log_drc.rpt]
    if {$violations == 0} {
      break
    }
    if {$pass > 2} {
      error "eco log: detailed route leaves $violations violations after [expr {$pass - 1}] rip-ups"
    }
    file copy -force $eco/eco_log_drc.rpt $eco/eco_log_drc_pass$pass.rpt
    set report [open $eco/eco_log_drc.rpt]
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $report]]
    close $report
    if {[llength $boxes] == 0} {
      error "eco log: no violation boxes in $eco/eco_log_drc.rpt"
    }
    set window {}
    foreach {match x0 y0 x1 y1} $boxes {
      if {$window eq ""} {
        set window [list $x0 $y0 $x1 $y1]
      }
      lassign $window wx0 wy0 wx1 wy1
      set window [list [expr {min($wx0, $x0)}] [expr {min($wy0, $y0)}] [expr {max($wx1, $x1)}] [expr {max($wy1, $y1)}]]
    }
    lassign [lmap value $window {expr {round($value * $dbu)}}] wx0 wy0 wx1 wy1
    set margin [expr {2 * $dbu}]
    set ripped 0
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} {
        continue
      }
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        if {[$box xMax] >= $wx0 - $margin && [$box xMin] <= $wx1 + $margin &&
            [$box yMax] >= $wy0 - $margin && [$box yMin] <= $wy1 + $margin} {
          odb::dbWire_destroy [$net getWire]
          dict set touched [$net getName] $net
          incr ripped
          break
        }
      }
    }
    progress [format "%d violations within (%.1f, %.1f) to (%.1f, %.1f) um: %d nets there lose their wires" \
      $violations {*}$window $ripped]
  }
  global_connect
  if {![design_is_routed -verbose]} {
    error "eco log: nets are left without wires"
  }

  # Report the edit
  set report [open $eco/eco_log_edit.rpt w]
  puts $report "cells_added [llength $added]"
  puts $report "registers_added [llength $registers]"
  puts $report "cells_removed [llength $removed]"
  set rerouted 0
  dict for {name net} $touched {
    if {[$block findNet $name] ne "NULL"} {
      incr rerouted
    }
  }
  puts $report "nets_rerouted $rerouted"
  foreach inst $added {
    lassign [center $inst] x y
    puts $report [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  foreach name $removed {
    puts $report "removed $name"
  }
  close $report
  write_db $eco/6_eco_log_edit.odb
  progress "done"
  exit
}

# Time the edited layout from its extraction, one mode per session
if {![file exists $eco/6_eco_log.spef]} {
  error "eco log: no parasitics $eco/6_eco_log.spef"
}
read_spef -corner slow $eco/6_eco_log.spef
read_spef -corner fast $eco/6_eco_log.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# In shift, scan_en is left free as in the ECO stage's shift sessions, since
# OpenSTA passes no clock edge through a clock gate whose SE is held at 1
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set new_cells [get_cells -quiet [list eco_log_cell_* u_log.marked*]]
if {[llength $new_cells] == 0} {
  error "eco log: no new cells in the edited layout"
}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -digits 1
  report_checks -path_delay min -corner $corner -digits 1
  report_checks -path_delay max -corner $corner -digits 1 -through $new_cells
  report_checks -path_delay min -corner $corner -digits 1 -through $new_cells
}

# Report each corner's worst slack, over all paths and through the new cells
set failed 0
foreach corner {slow fast} {
  foreach side {max min} {
    set figures {}
    foreach through [list {} $new_cells] {
      set paths [expr {$through eq "" ? [find_timing_paths -path_delay $side -corner $corner] :
                       [find_timing_paths -path_delay $side -corner $corner -through $through]}]
      lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    lassign $figures worst through
    progress "$mode [dict get {max setup min hold} $side] at $corner: worst $worst ps, through the new cells $through ps"
    if {![string is double -strict $worst]} {
      error "eco log: no $side path at $corner in $mode"
    }
    if {$worst < 0 && ($side eq "min" || $mode eq "func")} {
      set failed 1
    }
  }
}
if {$failed} {
  error "eco log: $mode misses timing"
}
if {$mode eq "func"} {
  progress "done"
  exit
}

# Write the final database and its files, as the release's last step does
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
write_db $eco/6_final.odb
write_def $eco/6_final.def
write_verilog -remove_cells $fillers $eco/6_final.v
write_sdc -no_timestamp $eco/6_final.sdc
file copy -force $eco/6_eco_log.spef $eco/6_final.spef
progress "done"
