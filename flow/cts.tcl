# Ironwork-ECT clock tree

set build $::env(ECT_BUILD)
read_db $build/3_scan.odb
source flow/corners.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the functional constraints with ideal clocks
set ::clock_tree_built 0
read_sdc constraints/func.sdc

# Buffer the inputs that scan stitching joined straight to a register
source flow/port_buffers.tcl

# Estimate clock wires on M5. The platform's default of 51 ohm/um is more than
# twice what the trunk and the upper leaf wires see.
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# Trunk cells
set mux_master [$db findMaster AO22x2_ASAP7_75t_SL]
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set gate_master [$db findMaster ICGx8DC_ASAP7_75t_SL]
set spine_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set entry_gate_master [$db findMaster ICGx4_ASAP7_75t_SL]

# Trunk geometry. The spine runs along the north band, just above the macro
# row, and each of its levels halves the span of the level above. Entry
# taps hang on the regional gate's own net (level 0). On spine level 1 the
# table's entry branch set the trim target at 330 ps, and from level 0 the
# write registers set it at 305 ps (trial runs cts-09 and cts-11).
set trunk_y 57.0
set spine_levels 4
set entry_tap_level 0
set trunk_cells {}
set trunk_nets {}

proc odb_inst {cell} {
  return [$::block findInst [get_full_name $cell]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  set left [expr {round($x * $::dbu - [$master getWidth] / 2.0)}]
  set bottom [expr {round($y * $::dbu - [$master getHeight] / 2.0)}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
}

proc centre_x {iterm} {
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Add a trunk buffer on input_net; its output net takes the buffer's name
proc add_buffer {name master input_net x y} {
  set inst [odb::dbInst_create $::block $master $name]
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $::block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

# Build one region's spine below head_net: a binary tree along the strip
# whose last level holds the taps. Every load of head_net moves to the tap
# nearest it. Registers, entry gates and macro clock pins each get taps of
# their own there. Entry taps hang on spine level entry_tap_level, since
# their registers sit a gate further down. Spine buffers left without loads
# are removed.
proc build_spine {region head_net} {
  set loads [loads_of $head_net]
  foreach iterm $loads {
    $iterm disconnect
  }

  # Place the spine levels above the taps
  set span [expr {$::core_east - $::core_west}]
  set parents [list $head_net]
  set levels {}
  for {set level 1} {$level < $::spine_levels} {incr level} {
    set count [expr {1 << $level}]
    set nets {}
    for {set index 0} {$index < $count} {incr index} {
      set x [expr {$::core_west + ($index + 0.5) * $span / $count}]
      set parent [lindex $parents [expr {$index / 2}]]
      lappend nets [add_buffer clock_${region}_spine${level}_$index $::spine_master $parent $x $::trunk_y]
    }
    lappend levels $nets
    set parents $nets
  }

  # Move each load to the nearest tap of its kind
  set count [expr {1 << $::spine_levels}]
  set tap_width [expr {$span / $count}]
  set taps {}
  foreach iterm $loads {
    set index [expr {int(([centre_x $iterm] - $::core_west) / $tap_width)}]
    set index [expr {max(0, min($count - 1, $index))}]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      set name clock_${region}_macro_tap_$index
    } elseif {[string match ICG* [$master getName]]} {
      set name clock_${region}_entry_tap_$index
    } else {
      set name clock_${region}_tap_$index
    }
    if {![dict exists $taps $name]} {
      set x [expr {$::core_west + ($index + 0.5) * $tap_width}]
      if {[string match *_entry_tap_* $name]} {
        if {[dict exists $::entry_heads $region]} {
          set parent [dict get $::entry_heads $region]
        } else {
          set parent [lindex [list [list $head_net] {*}$levels] $::entry_tap_level [expr {$index >> ($::spine_levels - $::entry_tap_level)}]]
        }
      } else {
        set parent [lindex $parents [expr {$index / 2}]]
      }
      dict set taps $name [add_buffer $name $::spine_master $parent $x $::trunk_y]
    }
    $iterm connect [dict get $taps $name]
  }

  # Remove empty spine buffers, lowest level first
  set removed 0
  foreach nets [lreverse $levels] {
    foreach net $nets {
      if {[llength [loads_of $net]] == 0} {
        set inst [[$net getFirstOutput] getInst]
        set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
        set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $net]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      }
    }
  }
  puts "spine $region: [llength $loads] loads on [dict size $taps] taps, $removed empty spine buffers removed"
  return [dict keys $taps]
}

# Find the root mux on core_clk, the regional gates on its output, and the
# table entry gates and macros on the gated nets
set root_mux [get_cells -of_objects [get_pins -of_objects [get_nets core_clk] -filter "direction == input"] -filter "ref_name =~ AO22*"]
set root_pin [get_pins -of_objects $root_mux -filter "direction == output"]
set root_net [$block findNet [get_full_name [get_nets -of_objects $root_pin]]]
set mux [odb_inst $root_mux]
set gates {}
foreach cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $root_pin] -filter "direction == input"] -filter "ref_name =~ ICG*"] {
  if {![regexp {^u_gate_([a-z]+)} [get_full_name $cell] -> region]} {
    error "cts: regional gate [get_full_name $cell] names no region"
  }
  dict set gates $region [odb_inst $cell]
}
set entry_gates {}
dict for {region gate} $gates {
  foreach iterm [loads_of [[$gate findITerm GCLK] getNet]] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend entry_gates $inst
    }
  }
}
puts "root [$mux getName] on [$root_net getName]: [dict size $gates] regional gates, [llength $entry_gates] entry gates"

# Find the register port's mux on mgmt_clk
set mgmt_mux [get_cells -of_objects [get_pins -of_objects [get_nets mgmt_clk] -filter "direction == input"] -filter "ref_name =~ AO22*"]
set mgmt_net [get_full_name [get_nets -of_objects [get_pins -of_objects $mgmt_mux -filter "direction == output"]]]

# Swap the root mux and every gate to SLVT
$mux swapMaster $mux_master
dict for {region gate} $gates {
  $gate swapMaster $gate_master
}
foreach gate $entry_gates {
  $gate swapMaster $entry_gate_master
}

# Clone each entry gate for every tap slice that holds its registers, and
# split a slice's registers into groups of at most eight by height. Place
# each copy at the centre of its own registers. An entry's 56 registers are
# spread over 130 to 240 um of the table, and one gate with a tree below it
# made them up to 100 ps late. Copies of up to 24 registers over the strip's
# height gave 86.7 ps of clock slew at the typical corner (run signoff-01),
# against 60 ps. Each copy takes SE from the scan_en leaf of its lowest
# register, since the original gates share a few leaves. The hand-off below
# can move that register to another copy, and a copy can then serve
# registers of two slices.
set slice_width [expr {($core_east - $core_west) / (1 << $spine_levels)}]

# A slice that holds a macro is cut at the macro's centre line, so
# that no copy drives registers on both sides of it. In run fresh-09
# clock_entry_6_gate_6_0 sat on the north edge of ram[3] and drove seven
# registers north, west and east of it, and read 59.3 to 60.8 ps of clock slew
# at the typical corner once routed, against 60 ps, which the ECO stage
# cannot mend; 123 copies had registers on both sides of a macro (run cts-20).
set macro_centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend macro_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set group_size 8
set gate_copies {}
set entry_copies {}
set copy_members {}
set copy_centres {}
foreach gate $entry_gates {
  if {![regexp {entry\\?\[(\d+)\\?\]} [$gate getName] -> entry]} {
    error "cts: entry gate [$gate getName] names no table entry"
  }
  set gated [[$gate findITerm GCLK] getNet]
  set by_slice {}
  foreach iterm [loads_of $gated] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set slice [expr {max(0, min((1 << $spine_levels) - 1, int(($x - $core_west) / $slice_width)))}]
    set slice_west [expr {$core_west + $slice * $slice_width}]
    foreach centre $macro_centres {
      if {$centre > $slice_west && $centre < $slice_west + $slice_width} {
        set slice ${slice}[expr {$x > $centre ? "e" : "w"}]
      }
    }
    dict lappend by_slice $slice [list $iterm $x $y]
  }
  set groups {}
  dict for {slice members} $by_slice {
    set members [lsort -real -index 2 $members]
    set count [llength $members]
    set parts [expr {($count + $group_size - 1) / $group_size}]
    for {set part 0} {$part < $parts} {incr part} {
      lappend groups ${slice}_$part [lrange $members [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    }
  }
  set copy $gate
  foreach {group members} $groups {
    if {$copy eq ""} {
      set copy [odb::dbInst_create $block $entry_gate_master clock_entry_${entry}_gate_$group]
      foreach pin {CLK ENA} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block clock_entry_${entry}_gate_$group]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach member $members {
        [lindex $member 0] disconnect
        [lindex $member 0] connect $output
      }
    }
    set scan_enable [[[[lindex $members 0 0] getInst] findITerm SE] getNet]
    if {$scan_enable ne "NULL"} {
      [$copy findITerm SE] disconnect
      [$copy findITerm SE] connect $scan_enable
    }
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
    place_at $copy $x $y
    lappend gate_copies $copy
    dict lappend entry_copies [$gate getName] $copy
    dict set copy_members $copy $members
    dict set copy_centres $copy [list $x $y]
    set copy ""
  }
}
puts "entry gates: [llength $entry_gates] cloned into [llength $gate_copies] by slice"
set entry_gates $gate_copies

# Hand a register that lies far from its copy to the nearest other copy of
# the same entry gate with room. Groups cut by height alone left
# u_table.entry[13].stored[22] 55.4 um from the centre of
# clock_entry_13_gate_8_1 and about 48 um below its six other registers in
# run fresh-03, where it read 60.6 ps of clock slew at the typical corner once
# routed, against 60 ps, the worst clock pin that the ECO stage cannot mend;
# copy 8_0 of that entry lay 12.2 um from it. The copies are keyed by their
# original gate, whose ENA net they all share, so a register keeps its enable.
set copy_reach 20.0
set handed 0
set touched {}
dict for {original copies} $entry_copies {
  foreach copy $copies {
    lassign [dict get $copy_centres $copy] cx cy
    foreach member [dict get $copy_members $copy] {
      lassign $member iterm x y
      if {abs($x - $cx) + abs($y - $cy) <= $copy_reach || [llength [dict get $copy_members $copy]] == 1} {
        continue
      }
      set nearest ""
      set nearest_distance $copy_reach
      foreach other $copies {
        if {$other eq $copy || [llength [dict get $copy_members $other]] >= $group_size} {
          continue
        }
        lassign [dict get $copy_centres $other] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance < $nearest_distance} {
          set nearest $other
          set nearest_distance $distance
        }
      }
      if {$nearest eq ""} {
        continue
      }
      set target [[$nearest findITerm GCLK] getNet]
      $iterm disconnect
      $iterm connect $target
      if {[$iterm getNet] ne $target} {
        error "cts: [[$iterm getInst] getName] did not move to [$nearest getName]"
      }
      dict set copy_members $copy [lsearch -all -inline -not -exact [dict get $copy_members $copy] $member]
      dict lappend copy_members $nearest $member
      dict set touched $copy 1
      dict set touched $nearest 1
      incr handed
    }
  }
}

# Centre the copies that lost or gained a register
foreach copy [dict keys $touched] {
  set members [dict get $copy_members $copy]
  set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
  set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / [llength $members]}]
  place_at $copy $x $y
  dict set copy_centres $copy [list $x $y]
}

# Report the registers moved and those still beyond the reach of their copy
set farthest 0.0
set beyond 0
set beyond_copies 0
dict for {copy members} $copy_members {
  lassign [dict get $copy_centres $copy] cx cy
  set far 0
  foreach member $members {
    lassign $member iterm x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $copy_reach} {
      incr far
    }
  }
  incr beyond $far
  if {$far > 0} {
    incr beyond_copies
  }
}
puts [format "entry gates: %d registers handed to a nearer copy; %d registers of %d copies still lie more than %.0f um from their copy, the farthest %.1f um" \
  $handed $beyond $beyond_copies $copy_reach $farthest]

# Place the root mux under core_clk and the root buffer above the trunk
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
place_at $mux $root_x [expr {$core_north - 1.0}]
set root_loads [loads_of $root_net]
foreach iterm $root_loads {
  $iterm disconnect
}
lappend trunk_nets $root_net
set root_buffered [add_buffer clock_root $root_master $root_net $root_x [expr {$trunk_y + 2.0}]]

# Hang the gates and the ungated head on the root buffer, side by side
set offsets {read -6.0 buffer -3.0 ungated 0.0 write 3.0 control 6.0}
set ungated_net [add_buffer clock_ungated $spine_master $root_buffered $root_x $trunk_y]
foreach iterm $root_loads {
  if {[$iterm getInst] in [dict values $gates]} {
    $iterm connect $root_buffered
  } else {
    $iterm connect $ungated_net
  }
}
dict for {region gate} $gates {
  place_at $gate [expr {$root_x + [dict get $offsets $region]}] $trunk_y
  lappend trunk_cells $gate
}

# Give the table's entry taps a twin of the buffer gate, so that the gate
# that drives the buffer region's spine carries only its two halves
set buffer_gate [dict get $gates buffer]
set entry_gate_twin [odb::dbInst_create $block $gate_master u_gate_buffer.entry_icg]
foreach pin {CLK ENA SE} {
  [$entry_gate_twin findITerm $pin] connect [[$buffer_gate findITerm $pin] getNet]
}
set entry_head [odb::dbNet_create $block clock_buffer_entry_gate]
$entry_head setSigType CLOCK
[$entry_gate_twin findITerm GCLK] connect $entry_head
place_at $entry_gate_twin [expr {$root_x - 1.5}] $trunk_y
lappend trunk_cells $entry_gate_twin
lappend trunk_nets $entry_head
set entry_heads [dict create buffer $entry_head]

# Build the five spines
set tap_nets {}
dict for {region gate} $gates {
  set gated [[$gate findITerm GCLK] getNet]
  lappend trunk_nets $gated
  lappend tap_nets {*}[build_spine $region $gated]
}
lappend tap_nets {*}[build_spine ungated $ungated_net]

# Legalize the trunk and hold it in place from here on
detailed_placement
foreach inst [concat [list $mux] $trunk_cells] {
  $inst setPlacementStatus FIRM
}

# Route the trunk at three times the minimum width and twice the minimum
# spacing on M6 and M7. The kit forbids an M6 or M7 edge whose length is an
# even multiple of the minimum width, and a wire at twice that width broke
# the rule at the end of every short piece and jog (M6.W.3 and M7.W.3 in run
# signoff-eco03). At three times the width, a piece between tracks two
# minimum widths apart measures an odd multiple.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {3.0 * [$layer getWidth] / $dbu}]
  lappend spacings $name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Build the leaf trees below the register and entry taps and the mgmt mux.
# The entry gates drive their registers without a tree.
set leaf_roots [lsearch -all -inline -regexp $tap_nets {^clock_[a-z]+_(entry_)?tap_}]
lappend leaf_roots $mgmt_net
puts "leaf trees: [llength $leaf_roots] nets"
clock_tree_synthesis -clk_nets [join $leaf_roots] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -apply_ndr none \
  -dont_use_dummy_load

# Propagate the clocks, and read the port budgets again against the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# List the sinks below net, through leaf buffers and entry gates
proc sinks_below {net} {
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
      lappend found {*}[sinks_below [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
    } else {
      lappend found $pin
    }
  }
  return $found
}

proc mean_arrival {net} {
  set times {}
  foreach pin [sinks_below $net] {
    lappend times [get_property $pin arrival_max_rise]
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Put count trim buffers in series ahead of pin_name of inst
proc add_trims {inst pin_name count} {
  set pin [$inst findITerm $pin_name]
  set input [$pin getNet]
  $pin disconnect
  lassign [$inst getLocation] x y
  for {set index 1} {$index <= $count} {incr index} {
    incr ::trim_count
    set input [add_buffer clock_trim_$::trim_count $::trim_master $input [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
  }
  $pin connect $input
}

# Trim every register and macro tap, and every entry gate, to the latest mean
# arrival of a register tap or an entry gate at the slow corner. The trim
# buffers go in series ahead of the tap buffer or the gate's clock pin, where
# they drive nothing but that input, so each adds about the same delay. The
# entry taps themselves are not trimmed, since the gates below one tap drive
# different numbers of registers and arrive at different times.
set trim_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set trim_step 18.0
set trim_count 0
set trimmed_taps [lsearch -all -inline -not -regexp $tap_nets {^clock_[a-z]+_entry_tap_}]
for {set pass 1} {$pass <= 5} {incr pass} {
  set arrivals {}
  foreach tap $trimmed_taps {
    dict set arrivals $tap [mean_arrival [get_nets $tap]]
  }
  foreach gate $entry_gates {
    dict set arrivals $gate [mean_arrival [get_nets [[[$gate findITerm GCLK] getNet] getName]]]
  }
  set targets [dict filter $arrivals script {key arrival} {expr {![string match *_macro_tap_* $key]}}]
  set target [tcl::mathfunc::max {*}[dict values $targets]]
  set latest [lrange [lsort -real -decreasing -stride 2 -index 1 $targets] 0 9]
  puts "trim pass $pass: latest [join [lmap {key arrival} $latest {format "%s %.1f" [expr {[string match clock_* $key] ? $key : [$key getName]}] $arrival}] {, }]"
  set added 0
  dict for {key arrival} $arrivals {
    set count [expr {int(($target - $arrival) / $trim_step + 0.25)}]
    if {$count < 1} {
      continue
    }
    if {$key in $entry_gates} {
      add_trims $key CLK $count
    } else {
      add_trims [[[$block findNet $key] getFirstOutput] getInst] A $count
    }
    incr added $count
  }
  puts [format "trim pass %d: target %.1f ps, %d buffers added" $pass $target $added]
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# Delay the mgmt tree so that, in shift mode, its registers clock with the
# core_clk registers. scan_clk then drives both trees, and the short mgmt tree
# clocked its registers about 340 ps before the core registers that they feed
# through the synchronizers (run signoff-01, hold -285.9 ps). scan_clk reaches
# the core mux some 130 ps after the mgmt mux, over the repeaters from the
# west edge, so that difference is added to the func means (trial run cts-09).
# In func the mgmt budgets count from its own mean, so the delay costs nothing.
proc scan_clock_pin {mux} {
  foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
    set net [[odb_inst $mux] findITerm [get_property $pin lib_pin_name]]
    set net [$net getNet]
    while {$net ne "NULL"} {
      if {[llength [$net getBTerms]]} {
        if {[[lindex [$net getBTerms] 0] getName] eq "scan_clk"} {
          return $pin
        }
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
  error "cts: no scan_clk input on [get_full_name $mux]"
}
set_input_delay 0 -clock core_clk [get_ports scan_clk]
set scan_offset [expr {[get_property [scan_clock_pin $root_mux] arrival_max_rise] - \
  [get_property [scan_clock_pin $mgmt_mux] arrival_max_rise]}]
puts [format "mgmt delay: scan_clk reaches the core mux %.1f ps after the mgmt mux" $scan_offset]

set delay_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set delay_count 0
set mgmt_odb_net [$block findNet $mgmt_net]
lassign [[odb_inst $mgmt_mux] getLocation] mgmt_x mgmt_y
for {set pass 1} {$pass <= 3} {incr pass} {
  set core_mean [mean_arrival [get_nets [$root_net getName]]]
  set mgmt_mean [mean_arrival [get_nets $mgmt_net]]
  set step [expr {$delay_count ? max(5.0, $delay_step) : 18.0}]
  set count [expr {int(($core_mean + $scan_offset - $mgmt_mean) / $step + 0.5)}]
  puts [format "mgmt delay pass %d: core_clk mean %.1f ps, mgmt_clk mean %.1f ps, %d buffers added" \
    $pass $core_mean $mgmt_mean [expr {max(0, $count)}]]
  if {$count < 1} {
    break
  }
  set loads [loads_of $mgmt_odb_net]
  foreach iterm $loads {
    $iterm disconnect
  }
  set input $mgmt_odb_net
  set before $mgmt_mean
  for {set index 1} {$index <= $count} {incr index} {
    incr delay_count
    set input [add_buffer clock_mgmt_delay_$delay_count $delay_master $input \
      [expr {$mgmt_x / double($dbu) + 2.0}] [expr {$mgmt_y / double($dbu)}]]
  }
  foreach iterm $loads {
    $iterm connect $input
  }
  set mgmt_odb_net $input
  detailed_placement
  estimate_parasitics -placement
  set delay_step [expr {([mean_arrival [get_nets $mgmt_net]] - $before) / $count}]
}
puts "mgmt delay: $delay_count buffers after the mgmt mux"

# Legalize the leaf and trim buffers
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -clocks core_clk -scenes $corner
}

# Return the scan flops of chain index in shift order, following the SI
# links from scan_in through any repair buffers
proc chain_flops {index} {
  set flops {}
  set net [[$::block findBTerm "scan_in\[$index\]"] getNet]
  while {1} {
    set next ""
    set nets [list $net]
    while {[llength $nets] && $next eq ""} {
      set nets [lassign $nets current]
      foreach iterm [loads_of $current] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[string match BUF* $master]} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

# Remove buffers left without loads by the restitching, and their nets
proc remove_idle_buffers {nets} {
  set removed 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend nets $input
    incr removed
  }
  return $removed
}

# Restitch each chain so that the flops on one clock net follow each other.
# Placement order alone crossed leaf nets at almost every link, and about
# 6,300 hold buffers went onto SI pins in run cts-05. Leaf groups keep the
# order of their mean position in the placement order, and each group is
# walked nearest first, since taking it latest clock first (run cts-07) made
# the SI wires 4.4 times longer and global routing overflowed.
# A trial can keep the scan stage's order with ECT_KEEP_CHAINS=1
if {![info exists ::env(ECT_KEEP_CHAINS)] || !$::env(ECT_KEEP_CHAINS)} {
  set chain_regions [dict create]
  set listing [open $build/scan_chains.txt]
  foreach line [split [read $listing] \n] {
    if {[regexp {^chain (\d+) (\S+)} $line -> index region]} {
      dict set chain_regions $index $region
    }
  }
  close $listing
  set listing [open $build/scan_chains.txt w]
  puts $listing "# chain region flops, then the flops from scan_in to scan_out, after the clock tree"
  set boundaries 0
  set idle_nets {}

  # Note every connection but the SI pins, to check afterwards that the
  # restitching changed nothing but the chains
  set restitch_moved {}
  set restitch_before [dict create]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "SI" && [$iterm isInputSignal]} {
        dict set restitch_before [list [$inst getName] [[$iterm getMTerm] getName]] [[$iterm getNet] getName]
      }
    }
  }
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set flops [chain_flops $index]
    if {![llength $flops]} {
      continue
    }
    set groups [dict create]
    set position 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop $position $x $y]
      incr position
    }
    set keyed {}
    dict for {clock members} $groups {
      set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
      lappend keyed [list $mean $members]
    }

    # Walk each group from the flop nearest the last one taken
    set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set last_x [$port_box xMin]
    set last_y [$port_box yMin]
    set order {}
    foreach group [lsort -real -index 0 $keyed] {
      set members [lindex $group 1]
      while {[llength $members]} {
        set nearest 0
        set best 1e30
        set position 0
        foreach member $members {
          set distance [expr {abs([lindex $member 2] - $last_x) + abs([lindex $member 3] - $last_y)}]
          if {$distance < $best} {
            set best $distance
            set nearest $position
          }
          incr position
        }
        lassign [lindex $members $nearest] flop position last_x last_y
        lappend order $flop
        set members [lreplace $members $nearest $nearest]
      }
    }
    incr boundaries [expr {[dict size $groups] - 1}]

    # Find the pin that carries the old last flop's output to scan_out and
    # nothing else: walk back from the port through buffers whose output net
    # has no other load, and stop at the net of the flop or of a buffer that
    # also drives logic. That pin, the port itself or a buffer's input, moves
    # to the new last flop. A repair buffer on the old last flop's output can
    # drive its logic and scan_out together, and moving that buffer's input
    # moves the logic too: the layout of one build so made
    # u_table.head[53] follow the wrong flop.
    set port [$block findBTerm "scan_out\[$index\]"]
    set net [$port getNet]
    set input ""
    while {1} {
      set driver [[$net getFirstOutput] getInst]
      set loads [loads_of $net]
      set dedicated [expr {[llength $loads] + [llength [$net getBTerms]] == 1}]
      if {[info exists ::env(ECT_RESTITCH_BREAK)] && $::env(ECT_RESTITCH_BREAK)} {
        set dedicated 1
      }
      if {![string match BUF* [[$driver getMaster] getName]] || !$dedicated} {
        break
      }
      set input [$driver findITerm A]
      set net [$input getNet]
    }
    if {$input eq ""} {
      error "scan restitch: scan_out\[$index\] has no buffer of its own"
    }
    lappend restitch_moved [list [$input getInst] [[$input getMTerm] getName]]
    set out_net $net

    # Reconnect SI along the new order, and scan_out to the new last flop
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set previous $head
    foreach flop $order {
      set si [$flop findITerm SI]
      set old [$si getNet]
      $si disconnect
      if {$old ne $head} {
        lappend idle_nets $old
      }
      $si connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    if {$out_net ne $previous} {
      lappend idle_nets $out_net
    }
    $input disconnect
    $input connect $previous

    puts $listing "chain $index [dict get $chain_regions $index] [llength $order]"
    foreach flop $order {
      puts $listing [string map {\\ ""} [$flop getName]]
    }
    puts $listing ""
  }
  close $listing
  puts "scan restitch: $index chains, $boundaries links between clock nets, [remove_idle_buffers [lsort -unique $idle_nets]] idle buffers removed"

  # Every input pin but SI must keep its net, unless its cell went as an
  # idle buffer, or it is the one pin of a chain that moved toward its
  # scan_out pin, whose cell must then drive nothing but buffers toward its
  # scan_out port
  set allowed [dict create]
  set changed 0
  foreach pair $restitch_moved {
    lassign $pair inst pin
    dict set allowed [list [$inst getName] $pin] 1
    set cells [list $inst]
    while {[llength $cells]} {
      set cells [lassign $cells cell]
      set net [[$cell findITerm Y] getNet]
      if {![llength [$net getBTerms]] && ![llength [loads_of $net]]} {
        puts "scan restitch: [$cell getName] drives nothing"
        incr changed
      }
      foreach load [loads_of $net] {
        set next [$load getInst]
        if {[string match BUF* [[$next getMaster] getName]]} {
          lappend cells $next
        } else {
          puts "scan restitch: [$inst getName]/$pin now also drives [$next getName]/[[$load getMTerm] getName]"
          incr changed
        }
      }
    }
  }
  dict for {key name} $restitch_before {
    lassign $key inst_name pin
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [dict exists $allowed $key]} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne $name} {
      if {$changed < 10} {
        puts "scan restitch: $inst_name/$pin moved from $name to [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      }
      incr changed
    }
  }
  if {$changed} {
    error "scan restitch: $changed connections outside the chains changed"
  }
  puts "scan restitch: no input pin outside the chains changed its net"
}

# Mend scan_en and scan_mode, which the gate copies loaded further. Case
# analysis hides constant nets from repair_design, so they are freed first.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold with a small margin, at both corners. A trial of
# the tree alone can skip this with ECT_SKIP_REPAIR=1.
if {![info exists ::env(ECT_SKIP_REPAIR)] || !$::env(ECT_SKIP_REPAIR)} {
  repair_timing -setup
  repair_timing -hold -hold_margin 10
  detailed_placement
}
check_placement

# Count the hold buffers by the pin at the end of their string
set hold_counts {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set kind other
  foreach iterm [loads_of [[$inst findITerm Y] getNet]] {
    set pin [[$iterm getMTerm] getName]
    if {[string match hold* [[$iterm getInst] getName]]} {
      set kind chain
    } elseif {$pin in {SI D}} {
      set kind $pin
    }
  }
  dict incr hold_counts $kind
}
puts "hold buffers: [join [lmap {kind count} $hold_counts {format "%s %d" $kind $count}] {, }]"

# Connect the supplies of the new cells
global_connect

# Report timing at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_checks -path_delay max -corner slow -digits 1
report_checks -path_delay min -corner fast -digits 1
report_design_area

write_db $build/4_cts.odb
set picture_stage 4_cts
source flow/picture.tcl
