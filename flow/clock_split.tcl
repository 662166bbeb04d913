# Ironwork-ECT: clock tree nets that global routing stretched
#
# Sourced by flow/route.tcl after global routing. The clock stage builds the
# leaf trees on its own wire model, from placement, and cannot see a net that
# the global router then takes round the crowded columns beside ram[3]. Such a
# net, clknet_1_0__leaf_clock_write_tap_6 of run fresh-16, a BUFx12f driving 14
# leaf buffers over a box of 19 by 33 um, was routed on 181.5 um of wire, twice
# the length of any other net of the tree, and its farthest leaf buffers took
# 39.6 ps of wire delay at global route (42.0 ps routed and extracted) where no
# other net of the tree took more than 15.0 ps. Their 27 registers then
# arrived up to 376.5 ps at the slow corner, over the insertion limit of
# 350 ps, and broke the skew and port skew limits.
#
# Here, on the global routes' parasitics, every net of a leaf tree (driven by
# a cell of the tree builder and loading only such cells) whose wire delay to
# a load exceeds split_limit gets a copy of its driver on the same input, at
# the centre of the loads that take more than half that limit, and those loads
# move to it. Trim buffers ahead of the copy then bring the moved leaves'
# registers back to the mean arrival of the registers left on the net, as the
# clock stage trims its taps, so that the tree stays balanced and no register
# moves much earlier than its neighbours. Setup and hold are repaired after
# this, on the same parasitics, by the route stage's repair steps.

set split_limit 20.0
set split_trim_step 18.0
set split_trim_master BUFx4f_ASAP7_75t_SL

proc split_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The slow corner's late arrival at a pin, in ps
proc split_arrival {iterm} {
  set pin [get_pins [$iterm getName /]]
  if {[llength $pin] != 1} {
    error "clock split: no timing pin for [$iterm getName /]"
  }
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "clock split: [$iterm getName /] has no arrival ($value)"
  }
  return $value
}

# The mean arrival of the clock pins that the leaf buffers of loads drive
proc split_sink_mean {loads} {
  set values {}
  foreach iterm $loads {
    foreach sink [split_loads [[[$iterm getInst] findITerm Y] getNet]] {
      lappend values [split_arrival $sink]
    }
  }
  if {![llength $values]} {
    error "clock split: leaf buffers without sinks"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc split_place {inst x y} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# A net of a leaf tree: its driver and every load are cells of the tree builder
proc split_tree_net {net} {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    return 0
  }
  set loads [split_loads $net]
  if {![llength $loads]} {
    return 0
  }
  foreach iterm $loads {
    if {![string match clkbuf_* [[$iterm getInst] getName]] || [[$iterm getMTerm] getName] ne "A"} {
      return 0
    }
  }
  return 1
}

# Split the stretched nets and trim the copies. Returns the number of nets split.
proc split_stretched_clock_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -global_routing

  # Find the stretched nets and the loads to move, on the routes as they stand
  set plans {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getNets]] {
    if {![split_tree_net $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    set start [split_arrival $driver]
    set far {}
    set worst 0.0
    foreach iterm [split_loads $net] {
      set delay [expr {[split_arrival $iterm] - $start}]
      set worst [expr {max($worst, $delay)}]
      if {$delay > $::split_limit / 2.0} {
        lappend far [list $iterm $delay]
      }
    }
    if {$worst <= $::split_limit} {
      continue
    }
    set near [expr {[llength [split_loads $net]] - [llength $far]}]
    if {$near == 0} {
      puts [format "clock split: %s takes %.1f ps of wire delay, but every load is far: left alone" [$net getName] $worst]
      continue
    }
    lappend plans [list $net $far $worst]
  }
  if {![llength $plans]} {
    puts "clock split: no net of the leaf trees takes more than $::split_limit ps of wire delay"
    return 0
  }

  # Copy each driver and move its far loads to the copy
  global_route -start_incremental
  set splits {}
  set index 0
  foreach plan $plans {
    lassign $plan net far worst
    set driver [[$net getFirstOutput] getInst]
    set moved [lmap entry $far {lindex $entry 0}]
    set before [split_sink_mean $moved]
    set left [lmap iterm [split_loads $net] {expr {$iterm in $moved ? [continue] : $iterm}}]
    set x 0.0
    set y 0.0
    foreach iterm $moved {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set x [expr {$x / [llength $moved]}]
    set y [expr {$y / [llength $moved]}]
    incr index
    set name clkbuf_split_$index
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $output
    }
    split_place $copy $x $y
    puts [format "clock split: %s takes %.1f ps of wire delay; %d of its %d leaf buffers (%s) move to %s at (%.1f, %.1f) um, their registers at %.1f ps on average" \
      [$net getName] $worst [llength $moved] [expr {[llength $moved] + [llength $left]}] \
      [join [lmap iterm $moved {[$iterm getInst] getName}] {, }] $name $x $y $before]
    lappend splits [list $copy $moved $left $x $y]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # Trim each copy to the mean arrival of the registers left on its net
  global_route -start_incremental
  set trims 0
  foreach split $splits {
    lassign $split copy moved left x y
    set moved_mean [split_sink_mean $moved]
    set left_mean [split_sink_mean $left]
    set count [expr {int(($left_mean - $moved_mean) / $::split_trim_step + 0.25)}]
    puts [format "clock split: %s registers at %.1f ps, those left on the net at %.1f ps: %d trims" \
      [$copy getName] $moved_mean $left_mean [expr {max(0, $count)}]]
    set input [[$copy findITerm A] getNet]
    set pin [$copy findITerm A]
    $pin disconnect
    for {set trim 1} {$trim <= $count} {incr trim} {
      set name [$copy getName]_trim_$trim
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::split_trim_master] $name]
      [$cell findITerm A] connect $input
      set input [odb::dbNet_create $block $name]
      $input setSigType CLOCK
      [$cell findITerm Y] connect $input
      split_place $cell $x $y
      incr trims
    }
    $pin connect $input
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach split $splits {
    lassign $split copy moved left
    puts [format "clock split: after trims, %s registers at %.1f ps, those left on the net at %.1f ps" \
      [$copy getName] [split_sink_mean $moved] [split_sink_mean $left]]
  }
  puts "clock split: [llength $splits] nets split, $trims trims"

  # Estimate once on placement. The edits above were made while the estimator
  # watched the database, and it keeps the changed nets on a list of invalid
  # parasitics that an estimate from the global routes does not clear; the
  # stage's repair_design then stopped with EST-0104 (inconsistent parasitics
  # state) in run fresh-17. An estimate on placement clears the list, and the
  # stage estimates on the global routes again before it repairs.
  estimate_parasitics -placement
  return [llength $splits]
}
