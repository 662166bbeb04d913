# Ironwork-ECT layout picture

set database $::env(ECT_DB)
set picture $::env(ECT_PICTURE)
if {![file isfile $database]} {
  puts stderr "layout picture: no database at $database"
  exit 1
}
file mkdir [file dirname $picture]
file delete $picture
puts "layout picture: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the register regions the way the clock report does: walk down from
# each root mux through buffers, inverters and clock gates, and switch from
# ungated to the gate's region at a u_gate_<region> ICG. Registers that no
# walk reaches are drawn as unknown.
set regions {}
set tree {}
proc walk {net region} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(ICG|BUF|INV|CKINV)} $name]} {
      if {[dict exists $::tree $inst]} {
        continue
      }
      dict set ::tree $inst 1
      set below $region
      if {$region eq "ungated" && [string match ICG* $name]} {
        regexp {^u_gate_([a-z]+)} [$inst getName] -> below
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        walk [$output getNet] $below
      }
    } elseif {![$master isBlock] && [$master isSequential]} {
      dict set ::regions $inst $region
    }
  }
}

# Start at the muxes on core_clk and mgmt_clk
foreach {port region} {core_clk ungated mgmt_clk mgmt} {
  set net [$block findNet $port]
  if {$net eq "NULL"} {
    puts stderr "layout picture: no $port net in $database"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match AO22* [[$inst getMaster] getName]]} {
      walk [[$inst getFirstOutput] getNet] $region
    }
  }
}

# Write the die
set shapes_path [file rootname $picture].shapes
set shapes [open $shapes_path w]
set box [$block getDieArea]
puts $shapes "die [$box xMin] [$box yMin] [$box xMax] [$box yMax]"

# Write every placed instance with its class
set counts {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set name [$inst getName]
  set box [$inst getBBox]
  set corners "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  if {[$master isBlock]} {
    puts $shapes "macro $name $corners"
    dict incr counts macro
    continue
  }
  if {[regexp {^(clock_|u_gate_)} $name]} {
    puts $shapes "trunk $name $corners"
    dict incr counts trunk
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    set class filler
  } elseif {[dict exists $regions $inst]} {
    set class [dict get $regions $inst]
  } elseif {[dict exists $tree $inst]} {
    set class clock
  } elseif {[$master isSequential]} {
    set class unknown
  } else {
    set class logic
  }
  puts $shapes "cell $class $corners"
  dict incr counts $class
}

# Write the wires of the trunk nets, vias left out
set trunk_nets 0
set segments 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  incr trunk_nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      puts $shapes "wire [$net getName] $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      incr segments
    }
  }
}
close $shapes
set summary [lmap {class count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {string cat "$count $class"}]
puts "layout picture: [join $summary {, }]"
puts "layout picture: $trunk_nets trunk nets, $segments wire segments, shapes in $shapes_path"

# Stop short of a picture that would mislead
if {![dict exists $counts macro]} {
  puts stderr "layout picture: no macro in $database"
  exit 1
}
if {$trunk_nets == 0 || $segments == 0} {
  puts stderr "layout picture: no routed clock trunk net (CLOCK with a nondefault rule) in $database"
  exit 1
}

# Draw them with KLayout
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] layout_picture.py] \
  $shapes_path $picture [$block getDbUnitsPerMicron] >@ stdout 2>@ stderr
