# Scan chain stitching

set build $::env(ECT_BUILD)
read_db $build/3_place.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Return the output pin that drives a net, or nothing for a port
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Name the regions by the cells at their clock roots. The table's entry gates
# sit below the buffer gate and are traced through. The control and ungated
# flops, both on core_clk, share one chain group, so that 16 port pairs give
# buffer 8 chains, write 4, read 2, control 1 and mgmt 1, each under the
# 1,000-flop limit.
set region_roots {
  u_gate_read.icg read
  u_gate_buffer.icg buffer
  u_gate_write.icg write
  u_gate_control.icg control
  u_core_clock_mux.mux control
  u_mgmt_clock_mux.mux mgmt
}
set region_order {mgmt control read buffer write}

# Trace each scan flop's clock back to its region
puts "scan stitch: tracing clocks"
set region_of_net [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match {*_sync.first*} $name] || [string match {*reset_sync.stages*} $name]} {
    error "scan stitch: synchronizer flop $name is a scan flop"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $region_of_net [$clock_net getName]]} {
    set net $clock_net
    while {1} {
      set iterm [driver_of $net]
      if {$iterm eq ""} {
        error "scan stitch: clock of $name reaches [$net getName] without a known root"
      }
      set cell [$iterm getInst]
      if {[dict exists $region_roots [$cell getName]]} {
        break
      }
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$cell findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set net [[$cell findITerm A] getNet]
      } else {
        error "scan stitch: clock of $name passes [$cell getName] ($master)"
      }
    }
    dict set region_of_net [$clock_net getName] [dict get $region_roots [$cell getName]]
  }
  dict lappend members [dict get $region_of_net [$clock_net getName]] $inst
}

# Count the scan ports
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL" && [$block findBTerm "scan_out\[$ports\]"] ne "NULL"} {
  incr ports
}
if {$ports < [llength $region_order]} {
  error "scan stitch: $ports scan ports for [llength $region_order] regions"
}

# Give chains to the region whose chains are longest until every chain fits
# the limit. With too few ports the longest chain would end over the limit,
# and the stage stops with the shortfall.
set limit 1000
set chains_of [dict create]
foreach region $region_order {
  if {![dict exists $members $region]} {
    error "scan stitch: no scan flop in region $region"
  }
  dict set chains_of $region 1
}
set chain_total [llength $region_order]
while {1} {
  set longest 0
  foreach region $region_order {
    set count [llength [dict get $members $region]]
    set length [expr {($count + [dict get $chains_of $region] - 1) / [dict get $chains_of $region]}]
    if {$length > $longest} {
      set longest $length
      set widest $region
    }
  }
  if {$longest <= $limit || $chain_total == $ports} {
    break
  }
  dict incr chains_of $widest
  incr chain_total
}
set needed 0
foreach region $region_order {
  incr needed [expr {([llength [dict get $members $region]] + $limit - 1) / $limit}]
}
if {$longest > $limit} {
  error "scan stitch: longest chain $longest flops, over the $limit-flop limit; $needed chains would fit the limit, and the block has $ports scan port pairs"
}

# Note the centre of each flop in microns
proc centre {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Cut each region west to east into slices of equal count, and run a serpentine
# over each slice in an even number of bands, so that it starts and ends on the
# west side of its slice, nearer the scan ports.
set chains {}
foreach region $region_order {
  set placed {}
  foreach inst [dict get $members $region] {
    lappend placed [list $inst {*}[centre $inst]]
  }
  set placed [lsort -real -index 1 $placed]
  set count [llength $placed]
  set slices [dict get $chains_of $region]
  for {set slice 0} {$slice < $slices} {incr slice} {
    set part [lrange $placed [expr {$slice * $count / $slices}] [expr {($slice + 1) * $count / $slices - 1}]]
    set xs [lsort -real [lmap entry $part {lindex $entry 1}]]
    set ys [lsort -real [lmap entry $part {lindex $entry 2}]]
    set width [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
    set pitch [expr {sqrt(3.0 * $width * $height / [llength $part])}]
    set bands [expr {max(2, 2 * round($height / $pitch / 2.0))}]
    set keyed {}
    foreach entry $part {
      lassign $entry inst x y
      set band [expr {min($bands - 1, int(($y - [lindex $ys 0]) / $height * $bands))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $band $along $inst $x $y]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lappend chains [list $region [lmap entry $keyed {lrange $entry 2 4}]]
  }
}

# Note where a port's pin lies in microns
proc pin_position {bterm} {
  global micron
  set box [$bterm getBBox]
  return [list [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]]
}

# Stitch each chain from scan_in through every SI to scan_out
set listing [open $build/scan_chains.txt w]
puts $listing "# chain region flops, then the flops from scan_in to scan_out"
set index 0
foreach chain $chains {
  lassign $chain region flops
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  lassign [pin_position $scan_in] last_x last_y
  set wire 0.0
  set longest_link 0.0
  puts $listing "chain $index $region [llength $flops]"
  foreach flop $flops {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan stitch: [$inst getName] has no net on QN"
    }
    set link [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set wire [expr {$wire + $link}]
    set longest_link [expr {max($longest_link, $link)}]
    lassign [list $x $y] last_x last_y
    puts $listing [string map {\\ ""} [$inst getName]]
  }

  # Move the output buffer's input from the tie cell to the last QN. The tie
  # loses its net when nothing else reads it.
  set net [$scan_out getNet]
  while {1} {
    set iterm [driver_of $net]
    if {$iterm eq ""} {
      error "scan stitch: scan_out\[$index\] has no driver"
    }
    set cell [$iterm getInst]
    if {[string match TIE* [[$cell getMaster] getName]]} {
      error "scan stitch: scan_out\[$index\] is driven straight by [$cell getName], with no buffer to reuse"
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      error "scan stitch: scan_out\[$index\] is driven by [$cell getName], not a buffer"
    }
    set net [$input getNet]
    set tie [driver_of $net]
    if {$tie ne "" && [string match TIE* [[[$tie getInst] getMaster] getName]]} {
      break
    }
  }
  $input disconnect
  $input connect $previous
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $net
  }

  lassign [pin_position $scan_out] out_x out_y
  set wire [expr {$wire + abs($out_x - $last_x) + abs($out_y - $last_y)}]
  puts [format "scan stitch: chain %2d %-8s %4d flops, %6.0f um of wire, longest link %5.1f um" \
          $index $region [llength $flops] $wire $longest_link]
  puts $listing ""
  incr index
}
close $listing

# Report the chains per region
puts "scan stitch: chain lengths per region"
set total 0
foreach region $region_order {
  set lengths {}
  foreach chain $chains {
    if {[lindex $chain 0] eq $region} {
      lappend lengths [llength [lindex $chain 1]]
    }
  }
  set sum [tcl::mathop::+ {*}$lengths]
  incr total $sum
  puts [format "  %-8s %5d flops in %2d chains: %s" $region $sum [llength $lengths] [join $lengths " "]]
}
puts "scan stitch: $total flops in [llength $chains] chains, [expr {$ports - [llength $chains]}] scan port pairs left tied low"

# Place a cell centred on a point given in microns
proc place_at {inst x y} {
  global micron
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $micron - [$master getWidth] / 2.0)}] \
                    [expr {round($y * $micron - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Add a buffer driven by net at a point, and return its output net
proc add_buffer {name master net x y} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  [$inst findITerm Y] connect $output
  place_at $inst $x $y
  return $output
}

# Buffer scan_en by location. The SDC holds it by case analysis, so the
# placement's repair never saw its 12,800 loads. A chain of spine buffers runs
# east from the port along the middle of the strip, one for every 20 um slice,
# and each spine buffer drives leaf buffers of up to 32 nearby loads.
set scan_en_net [[$block findBTerm scan_en] getNet]

# Start below the port buffer that placement put at the pin
set port_loads [$scan_en_net getITerms]
set port_buffer [[lindex $port_loads 0] getInst]
if {[llength $port_loads] == 1 && [string match BUF* [[$port_buffer getMaster] getName]]} {
  set scan_en_net [[$port_buffer findITerm Y] getNet]
}
set loads {}
foreach iterm [$scan_en_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads [list $iterm {*}[centre [$iterm getInst]]]
  }
}
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($micron)}]
set core_east [expr {[$core xMax] / double($micron)}]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set slice_width 20.0
set slices [expr {int(ceil(($core_east - $core_west) / $slice_width))}]
set spine_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set leaf_size 32

set by_slice [dict create]
foreach load $loads {
  set slice [expr {max(0, min($slices - 1, int(([lindex $load 1] - $core_west) / $slice_width)))}]
  dict lappend by_slice $slice $load
}
set last [tcl::mathfunc::max {*}[dict keys $by_slice]]
foreach load $loads {
  [lindex $load 0] disconnect
}

set input $scan_en_net
set leaves 0
for {set slice 0} {$slice <= $last} {incr slice} {
  set x [expr {$core_west + ($slice + 0.5) * $slice_width}]
  set input [add_buffer scan_en_spine_$slice $spine_master $input $x $middle]
  if {![dict exists $by_slice $slice]} {
    continue
  }
  set part [lsort -real -index 2 [dict get $by_slice $slice]]
  set count [llength $part]
  set groups [expr {($count + $leaf_size - 1) / $leaf_size}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $part [expr {$group * $count / $groups}] [expr {($group + 1) * $count / $groups - 1}]]
    set leaf_x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
    set leaf_y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 2}]] / [llength $members]}]
    set leaf [add_buffer scan_en_leaf_$leaves $leaf_master $input $leaf_x $leaf_y]
    foreach load $members {
      [lindex $load 0] connect $leaf
    }
    incr leaves
  }
}
puts "scan stitch: scan_en buffered, [llength $loads] loads on $leaves leaf buffers below [expr {$last + 1}] spine buffers"

# Check the scan nets against the Liberty limits at both corners, with
# scan_en and scan_mode free. Repair what is left while they are free, since
# case analysis hides constant nets from repair_design.
source flow/corners.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_sdc constraints/func.sdc
unset_case_analysis [get_ports {scan_en scan_mode}]
puts "scan stitch: scan_mode drives [llength [get_pins -of_objects [get_nets scan_mode] -filter {direction == input}]] pins"
estimate_parasitics -placement
puts [format "scan stitch: before repair, %d slew and %d capacitance violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
repair_design
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance
report_net -digits 1 scan_en_spine_0
puts [format "scan stitch: after repair, %d slew and %d capacitance violations" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# Report the largest fanout in the scan_en tree. The kit's Liberty and the SDC
# set no fanout limit, and OpenSTA's fanout check crashed on this design.
set widest 0
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    set widest [expr {max($widest, [llength [[[$inst findITerm Y] getNet] getITerms]] - 1)}]
  }
}
puts "scan stitch: largest fanout in the scan_en tree $widest"

write_db $build/3_scan.odb
puts "scan stitch: wrote $build/3_scan.odb and $build/scan_chains.txt"
