# Ironwork-ECT: test of the ECO stage's route recovery (flow/eco_route.tcl)
#
# The detailed router is replaced by a stand-in that writes a report naming
# the nets of a script, one entry for each call, and notes which nets had
# wires when it was called. Three cases:
#   1. a route that leaves one violation, then a clean one: the recovery
#      takes the wires off the named signal net only and returns 0;
#   2. a route that never comes clean: the recovery stops after
#      eco_resumes more routes and returns the violation count;
#   3. a violation that names a clock net beside a signal net: the clock
#      net keeps its wires;
#   4. a violation that names a clock net alone: it loses its wires, and so
#      does the trunk net, which carries a non-default rule, so that both
#      are routed again together.
# ECT_TEST_BREAK=1 allows no resume, so case 1 must fail: the test is seen
# to fail on a recovery that does not route again. ECT_TEST_BREAK=trunk
# keeps the trunk's wires, so case 4 must fail.

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef
set netlist [file join [pwd] build eco_route_test.v]
file mkdir [file dirname $netlist]
set file [open $netlist w]
puts $file {module t (input a, input c, input k, output y);
  wire n1, n2, kt;
  BUFx2_ASAP7_75t_R b1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R b2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R b3 (.A(n2), .Y(y));
  DFFHQNx1_ASAP7_75t_R f1 (.CLK(c), .D(n2), .QN());
  BUFx2_ASAP7_75t_R b4 (.A(k), .Y(kt));
  DFFHQNx1_ASAP7_75t_R f2 (.CLK(kt), .D(n1), .QN());
endmodule}
close $file
read_verilog $netlist
link_design t
set block [ord::get_db_block]
[$block findNet c] setSigType CLOCK
[$block findNet kt] setSigType CLOCK
create_ndr -name test_trunk -spacing {M2 0.036} -width {M2 0.054}
assign_ndr -ndr test_trunk -net kt

proc progress {text} {
  puts "test eco route: $text"
}

set failures 0
proc expect {what got want} {
  if {$got ne $want} {
    puts "test eco route: FAIL $what: $want expected, $got found"
    incr ::failures
  } else {
    puts "test eco route: pass $what: $got"
  }
}

# Give every net of the list a short M2 wire
proc wire_nets {names} {
  set layer [[ord::get_db_tech] findLayer M2]
  foreach name $names {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    $encoder addPoint 0 0
    $encoder addPoint 1000 0
    $encoder end
  }
}

proc wired {} {
  lsort [lmap name {n1 n2 c kt} {expr {[[$::block findNet $name] getWire] ne "NULL" ? $name : [continue]}}]
}

source flow/eco_route.tcl
if {[info exists ::env(ECT_TEST_BREAK)]} {
  if {$::env(ECT_TEST_BREAK) eq "trunk"} {
    proc clear_trunk_wires {} {
      return 0
    }
  } else {
    set ::eco_resumes 0
  }
}

# The stand-in router: each call takes the next entry of ::script, a list of
# violations, each a list of net names, and writes them as the router does
rename detailed_route {}
proc detailed_route {args} {
  set report [dict get $args -output_drc]
  lappend ::seen [wired]
  set violations [lindex $::script 0]
  if {[llength $::script] > 1} {
    set ::script [lrange $::script 1 end]
  }
  set file [open $report w]
  foreach violation $violations {
    puts $file "violation type: Short"
    puts $file "\tsrcs: [lmap name $violation {string cat net: $name}]"
    puts $file "\tbbox = ( 1.0, 2.0 ) - ( 1.1, 2.1 ) on Layer M2"
  }
  close $file
}

set report [file join [pwd] build eco_route_test_drc.rpt]

# Case 1
wire_nets {n1 n2 c kt}
set ::seen {}
set ::script {{{n1}} {}}
expect "case 1, violations left" [eco_route_clean $report] 0
expect "case 1, routes" [llength $::seen] 2
expect "case 1, wires at the second route" [lindex $::seen 1] {c kt n2}
expect "case 1, kept report" [file exists [file rootname $report]_1.rpt] 1

# Case 2
wire_nets {n1 n2 c kt}
set ::seen {}
set ::script {{{n2}}}
expect "case 2, violations left" [eco_route_clean $report] 1
expect "case 2, routes" [llength $::seen] [expr {$::eco_resumes + 1}]

# Case 3
wire_nets {n1 n2 c kt}
set ::seen {}
set ::script {{{c n1}} {}}
expect "case 3, violations left" [eco_route_clean $report] 0
expect "case 3, wires at the second route" [lindex $::seen 1] {c kt n2}

# Case 4
wire_nets {n1 n2 c kt}
set ::seen {}
set ::script {{{c}} {}}
expect "case 4, violations left" [eco_route_clean $report] 0
expect "case 4, wires at the second route" [lindex $::seen 1] {n1 n2}

if {$failures > 0} {
  puts "test eco route: FAIL, $failures failures"
  exit 1
}
puts "test eco route: PASS"
exit 0
