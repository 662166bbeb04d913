# Mgmt delay trim

# Measure the mgmt tree against the core_clk registers in shift mode on the
# extracted wires. The clock report runs that mode in a session of its own,
# since this session holds the func constraints.
proc chain_arrival {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set paths [$vertex path_iterator rise max]
  set found ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ \\S+ \\^ \\(clock prop\\)" [$path tag]]} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found eq ""} {
    error "eco clock: no clock arrival at $pin at the $corner corner"
  }
  return $found
}

set ::env(ECT_DB) $build/5_route.odb
set ::env(ECT_SPEF) $build/6_eco_shift.spef
set ::env(ECT_CLOCK_MODE) shift
file delete $build/clock_report_shift.data
exec openroad -exit -no_init scripts/clock_report.tcl >@ stdout 2>@ stderr
unset ::env(ECT_CLOCK_MODE) ::env(ECT_DB) ::env(ECT_SPEF)
set data_file [open $build/clock_report_shift.data]
set shift_data [read $data_file]
close $data_file

# Find the delay chain after the mgmt mux, in order
set chain {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_mgmt_delay_(\d+)(_cell)?$} [$inst getName] -> index]} {
    lappend chain [list $index $inst]
  }
}
set chain [lmap entry [lsort -integer -index 0 $chain] {lindex $entry 1}]
if {[llength $chain] < 2} {
  error "eco clock: found [llength $chain] mgmt delay buffers"
}
set first [[lindex $chain 0] getName]
set last [[lindex $chain end] getName]

# Take each corner's offset from the mean and the delay of one chain buffer,
# after a report that brings the arrivals up to date
report_worst_slack -max -digits 1
set offsets {}
set steps {}
foreach corner {slow fast} {
  foreach key [list register_late,$corner mgmt_late,$corner] {
    if {![dict exists $shift_data $key]} {
      error "eco clock: the shift clock report gave no $key"
    }
  }
  set core [dict get $shift_data register_late,$corner]
  set mgmt [dict get $shift_data mgmt_late,$corner]
  dict set offsets $corner [expr {[tcl::mathop::+ {*}$mgmt] / [llength $mgmt] - [tcl::mathop::+ {*}$core] / [llength $core]}]
  dict set steps $corner [expr {([chain_arrival $last/Y $corner] - [chain_arrival $first/A $corner]) / [llength $chain]}]
  puts [format "eco clock: shift %s, mgmt tree %+.1f ps from the core_clk registers' mean, %.1f ps a chain buffer" \
    $corner [dict get $offsets $corner] [dict get $steps $corner]]
}

# Choose the change of chain length that leaves the smaller worst offset
set change 0
set best 1e30
for {set count [expr {2 - [llength $chain]}]} {$count <= 12} {incr count} {
  set worst 0.0
  foreach corner {slow fast} {
    set worst [expr {max($worst, abs([dict get $offsets $corner] + $count * [dict get $steps $corner]))}]
  }
  if {$worst < $best - 0.5} {
    set best $worst
    set change $count
  }
}
puts [format "eco clock: %+d chain buffers, worst offset %.1f ps expected" $change $best]

# Lengthen or shorten the chain at its end
set length [llength $chain]
set master [[lindex $chain end] getMaster]
set next [expr {[llength $chain] + 1}]
for {set count 0} {$count < $change} {incr count} {
  set tail [lindex $chain end]
  set output [[$tail findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$tail findITerm Y]]
  set inst [odb::dbInst_create $block $master clock_mgmt_delay_$next]
  set net [odb::dbNet_create $block clock_mgmt_delay_$next]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $output
  [$inst findITerm Y] connect $net
  lassign [$tail getLocation] x y
  $inst setLocation [expr {$x + 1000}] $y
  $inst setPlacementStatus PLACED
  lappend chain $inst
  incr next
}
for {set count 0} {$count > $change} {incr count -1} {
  set tail [lindex $chain end]
  set input [[$tail findITerm A] getNet]
  set output [[$tail findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$tail findITerm Y]]
  odb::dbInst_destroy $tail
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  set chain [lrange $chain 0 end-1]
}
set found [llength [lmap inst [$block getInsts] {
  expr {[regexp {^clock_mgmt_delay_\d+(_cell)?$} [$inst getName]] ? 1 : [continue]}
}]]
if {$found != $length + $change} {
  error "eco clock: $found mgmt delay buffers after a change of $change to $length"
}
puts "eco clock: [llength $chain] mgmt delay buffers"
