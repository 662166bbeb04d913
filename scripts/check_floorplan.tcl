# Floorplan and scan check

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

read_db $::env(ECT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: [file tail $::env(ECT_DB)] against [file tail $::env(ECT_SETTINGS)]"

# Read the routing layers from the flow settings
set settings [open $::env(ECT_SETTINGS)]
set layers {}
foreach line [split [read $settings] "\n"] {
  if {[regexp {^\s*export\s+(MIN|MAX)_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> end layer]} {
    dict set layers $end $layer
  }
}
close $settings

# Check signal routing from M2 to M7
puts "check: routing layers"
foreach {end expected} {MIN M2 MAX M7} {
  if {![dict exists $layers $end]} {
    fail "settings give no ${end}_ROUTING_LAYER"
  } elseif {[dict get $layers $end] ne $expected} {
    fail "${end}_ROUTING_LAYER is [dict get $layers $end], not $expected"
  }
}

# Sum cell and macro areas, leaving out taps, fill and decap
set cell_area 0.0
set cell_count 0
set physical_area 0.0
set physical_count 0
set filled 0
set macro_footprint 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      set macro_footprint [expr {$macro_footprint + $area}]
    } else {
      set macro_footprint [expr {$macro_footprint + double([$box getDX] + [$halo xMin] + [$halo xMax]) *
        ([$box getDY] + [$halo yMin] + [$halo yMax]) / $dbu / $dbu}]
    }
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set physical_area [expr {$physical_area + $area}]
    incr physical_count
    if {[$master getType] eq "CORE_SPACER"} {
      incr filled
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Check the starting utilization outside the macros and halos. The target is
# 50% at placement, and the band of 45% to 55% leaves room for small netlist
# changes. Fill and decap mean a routed database, whose clock tree and hold
# buffers would count against the start, so such a database is refused.
puts "check: starting utilization"
set low [expr {double([info exists ::env(ECT_TARGET_UTILIZATION_LOW)] ? $::env(ECT_TARGET_UTILIZATION_LOW) : 45)}]
set high [expr {double([info exists ::env(ECT_TARGET_UTILIZATION_HIGH)] ? $::env(ECT_TARGET_UTILIZATION_HIGH) : 55)}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set free_area [expr {$core_area - $macro_footprint}]
puts [format "  %d cells, %.0f um2, without %d taps, fill and decap cells of %.0f um2" \
  $cell_count $cell_area $physical_count $physical_area]
if {$filled} {
  fail "the database holds $filled fill or decap cells, so it is not the placed start"
} elseif {!$cell_count || $free_area <= 0.0} {
  fail "no cells or no core area outside the macros to measure"
} else {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  puts [format "  %.1f%% of %.0f um2 outside the macros and halos, band %s%% to %s%%" \
    $utilization $free_area $low $high]
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.1f%% is outside %s%% to %s%%" $utilization $low $high]
  }
}

# Check each macro's orientation, its 2 um halo and the keep-out around it
puts "check: macros"
set keepout [expr {round(2.0 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name is [$inst getOrient], not R0 or MY"
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] < $keepout || [$halo yMin] < $keepout ||
      [$halo xMax] < $keepout || [$halo yMax] < $keepout} {
    fail "macro $name has no 2 um halo"
  }
  set box [$inst getBBox]
  set left [expr {[$box xMin] - $keepout}]
  set bottom [expr {[$box yMin] - $keepout}]
  set right [expr {[$box xMax] + $keepout}]
  set top [expr {[$box yMax] + $keepout}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $right && $left < [$row_box xMax] &&
        [$row_box yMin] < $top && $bottom < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}
puts "  [llength $macros] macros"

# Check that every pin lies on the edge that its prefix calls for
puts "check: pin sides"
set die [$block getDieArea]
set counts [dict create north 0 south 0 west 0 east 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match mc_* $name] || $name in {core_clk core_rst_n}} {
    set side north
  } elseif {[string match d2d_* $name]} {
    set side south
  } elseif {[string match reg_* $name] || [string match mgmt_* $name] || [string match scan_* $name]} {
    set side west
  } else {
    fail "pin $name has no side by its prefix"
    continue
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name is not placed"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    if {[$box yMax] == [$die yMax]} {
      set found north
    } elseif {[$box yMin] == [$die yMin]} {
      set found south
    } elseif {[$box xMin] == [$die xMin]} {
      set found west
    } elseif {[$box xMax] == [$die xMax]} {
      set found east
    } else {
      set found inside
    }
  }
  if {$found ne $side} {
    fail "pin $name is on the $found side, not $side"
  }
  if {[dict exists $counts $found]} {
    dict incr counts $found
  }
}
puts "  [dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west, [dict get $counts east] east"

# Check that every flop outside the synchronizers is a scan flop. The first
# stages of ect_sync and the asynchronous flops of ect_reset_sync stay plain.
puts "check: scan flops"
set scan 0
set synchronizers 0
set scan_names [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    continue
  }
  if {[string match SDFH* $master]} {
    incr scan
    dict set scan_names [string map {\\ ""} [$inst getName]] 0
  } elseif {[string match {*_sync.first*} [$inst getName]] || [string match DFFASR* $master]} {
    incr synchronizers
  } else {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}
set share [expr {$scan + $synchronizers ? 100.0 * $scan / ($scan + $synchronizers) : 0.0}]
puts [format "  %d scan flops, %d synchronizer flops, %.2f%% scan" $scan $synchronizers $share]
if {!$scan} {
  fail "the design has no scan flops"
}

# Check the chains that the scan stage listed for this placement (ECT_CHAINS)
# against *Specification*, section Scan: sixteen chains of at most 1,000
# flops, one per scan port pair, which together hold every scan flop once
set limit 1000
puts "check: scan chains"
set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL" && [$block findBTerm "scan_out\[$ports\]"] ne "NULL"} {
  incr ports
}
if {![info exists ::env(ECT_CHAINS)]} {
  fail "ECT_CHAINS names no chain list"
} elseif {![file readable $::env(ECT_CHAINS)]} {
  fail "chain list $::env(ECT_CHAINS) is missing"
} else {
  set listing [open $::env(ECT_CHAINS)]
  set chains {}
  set number 0
  foreach line [split [read $listing] "\n"] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$} $line -> index region length]} {
      lappend chains [list $index $region $length 0]
    } elseif {[regexp {^(\S+)\s*$} $line -> flop] && [llength $chains]} {
      lset chains end 3 [expr {[lindex $chains end 3] + 1}]
      if {![dict exists $scan_names $flop]} {
        fail "chain list line $number: $flop is not a scan flop of this database"
      } elseif {[dict get $scan_names $flop]} {
        fail "chain list line $number: $flop is listed twice"
      } else {
        dict set scan_names $flop 1
      }
    } else {
      fail "chain list line $number is not understood: $line"
    }
  }
  close $listing
  set longest 0
  set listed 0
  foreach chain $chains {
    lassign $chain index region length count
    if {$count != $length} {
      fail "chain $index ($region) lists $count flops for a length of $length"
    }
    if {$count > $limit} {
      fail "chain $index ($region) has $count flops, over the $limit-flop limit"
    }
    set longest [expr {max($longest, $count)}]
    incr listed $count
  }
  if {[llength $chains] != $ports} {
    fail "[llength $chains] chains listed for $ports scan port pairs"
  }
  if {$listed != $scan} {
    fail "the chains hold $listed flops of the $scan scan flops"
  }
  puts "  [llength $chains] chains for $ports scan port pairs, $listed flops, longest $longest, limit $limit"
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
