# Port fences for the global placement
#
# The flow-control inputs mc_rd_valid, d2d_rd_credit and d2d_wr_valid arrive
# late in the cycle (the Interface's input budget) and are sampled in every
# cycle through up to ten cells of credit and gate logic. Their pins stand
# together in the middle of the die, the first on the north edge and the
# other two on the south edge, while the rest of u_flow has its ties to the
# west, where the placer would otherwise draw that logic, 170 to 200 um from
# the pins.
#
# This file puts the combinational cone of each of these ports, and the
# registers that end it, in a fence against the edge at its pins; a cell in
# the cones of both edges stays free. A global placement by wire length
# arranges the cones inside their fences. fence_fix then takes the fences
# off and holds the cone cells where they are for the timing-driven
# placement, which ran only one of its two timing-driven iterations with
# fences standing. fence_release frees the cells after it, so that the
# repairs and the legaliser may move them, and checks where their registers
# lie.

set fence_ports {mc_rd_valid d2d_rd_credit d2d_wr_valid}
set fence_width 16.0
set fence_density 0.5

set fence_block [ord::get_db_block]
set fence_dbu [$fence_block getDbUnitsPerMicron]
set fence_core [$fence_block getCoreArea]
set fence_row_height [expr {double([[[lindex [$fence_block getRows] 0] getSite] getHeight]) / $fence_dbu}]

proc fence_ends_cone {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

# The cells that the input reaches before a register: returns
# {combinational cells} {registers}
proc fence_cone {net} {
  set seen [dict create]
  set cells {}
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {[fence_ends_cone $inst]} {
        lappend registers $inst
        continue
      }
      lappend cells $inst
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return [list $cells $registers]
}

# Sort the cone cells by the edge of their ports
set fence_edges [dict create]
set fence_pin_x [dict create north {} south {}]
set fence_register_names {}
foreach port $fence_ports {
  set bterm [$fence_block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "fence: port $port not found"
  }
  set box [$bterm getBBox]
  set edge [expr {[$box yMin] > ([$fence_core yMin] + [$fence_core yMax]) / 2 ? "north" : "south"}]
  dict lappend fence_pin_x $edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $fence_dbu}]
  lassign [fence_cone [$bterm getNet]] cells registers
  if {[llength $registers] == 0} {
    error "fence: port $port reaches no register"
  }
  foreach inst [concat $cells $registers] {
    dict set fence_edges [$inst getName] $edge 1
  }
  foreach inst $registers {
    lappend fence_register_names [list $port [$inst getName]]
  }
  puts "fence: $port on the $edge edge reaches [llength $registers] registers through [llength $cells] cells"
}

# Make one fence against each edge, as wide as fence_width and as tall as
# the cells need at fence_density, centred on the edge's pins
set fence_groups {}
set fence_fixed {}
foreach edge {south north} {
  set xs [dict get $fence_pin_x $edge]
  if {[llength $xs] == 0} {
    continue
  }
  set insts {}
  set area 0.0
  dict for {name edges} $fence_edges {
    if {[dict keys $edges] eq $edge} {
      set inst [$fence_block findInst $name]
      lappend insts $inst
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $fence_dbu / $fence_dbu}]
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set rows [expr {max(3, int(ceil($area / $fence_density / $fence_width / $fence_row_height)))}]
  set height [expr {$rows * $fence_row_height}]
  set x1 [expr {round(($centre - $fence_width / 2) * $fence_dbu)}]
  set x2 [expr {round(($centre + $fence_width / 2) * $fence_dbu)}]
  if {$edge eq "south"} {
    set y1 [$fence_core yMin]
    set y2 [expr {$y1 + round($height * $fence_dbu)}]
  } else {
    set y2 [$fence_core yMax]
    set y1 [expr {$y2 - round($height * $fence_dbu)}]
  }
  set region [odb::dbRegion_create $fence_block port_fence_$edge]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region port_fence_$edge]
  foreach inst $insts {
    $group addInst $inst
  }
  lappend fence_groups $group
  puts [format "fence: %s edge, %d cells of %.1f um2 in (%.1f %.1f) - (%.1f %.1f) um" $edge [llength $insts] $area \
    [expr {double($x1) / $fence_dbu}] [expr {double($y1) / $fence_dbu}] [expr {double($x2) / $fence_dbu}] \
    [expr {double($y2) / $fence_dbu}]]
}

# Take the fences off and hold the cone cells in place
proc fence_fix {} {
  foreach group $::fence_groups {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
      $inst setPlacementStatus FIRM
      lappend ::fence_fixed $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  puts "fence: fences taken off, [llength $::fence_fixed] cone cells held in place"
}

# Free the cone cells and report how far each capture register lies from
# its pin. A register that stood in a fence must lie within fence_reach of
# its pin, or the step fails; a register in the cones of both edges is only
# reported.
set fence_reach 30.0
proc fence_release {} {
  set fenced [dict create]
  foreach inst $::fence_fixed {
    $inst setPlacementStatus PLACED
    dict set fenced [$inst getName] 1
  }
  set far 0.0
  set misses 0
  foreach pair $::fence_register_names {
    lassign $pair port name
    set pin [[$::fence_block findBTerm $port] getBBox]
    set box [[$::fence_block findInst $name] getBBox]
    set distance [expr {(abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2.0 \
      + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2.0) / $::fence_dbu}]
    if {[dict exists $fenced $name]} {
      set far [expr {max($far, $distance)}]
      if {$distance > $::fence_reach} {
        puts [format "fence: %s captured by %s at %.1f um, over %.1f um" $port $name $distance $::fence_reach]
        incr misses
      }
    } else {
      puts [format "fence: %s also captured by %s, which stood in no fence, at %.1f um" $port $name $distance]
    }
  }
  if {$misses} {
    error "fence: $misses fenced capture registers lie over $::fence_reach um from their pins"
  }
  puts [format "fence: cone cells freed; the farthest fenced capture register lies %.1f um from its pin" $far]
}
