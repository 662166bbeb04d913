# Ironwork-ECT placement

set build $::env(ECT_BUILD)
set mode $::env(ECT_PLACE_MODE)
read_db $build/2_floorplan.odb
source flow/corners.tcl
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Keep the resizer off the cells that the kit bars, the scan flops and DFFHQx4
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Read the functional constraints and keep what they reported
utl::teeStringBegin
read_sdc constraints/func.sdc
set sdc_messages [utl::teeStringEnd]

# Place the cells. CI places without timing or resizing to stay within its time.
set density 0.60
if {$mode eq "ci"} {
  global_placement -density $density
  write_db $build/3_place_ci.odb
  set picture_stage 3_place_ci
  source flow/picture.tcl
  source scripts/check_placed.tcl
  exit
}

# Take the input delays off the input ports that drive nothing yet: the
# register address and write data bits that the register map leaves unread,
# and scan_in, which the scan stage connects later. No path starts at them,
# yet the resizer's net slack reads the delay as slack (-4,500 ps on reg_*,
# -400 ps on scan_in), and the timing-driven placement would scale every
# net's weight from the worst of those slacks. Nothing else in this session
# times these ports.
set unloaded_inputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [llength [$net getITerms]] == 0)} {
    lappend unloaded_inputs [$bterm getName]
  }
}
foreach name $unloaded_inputs {
  set port [get_ports $name]
  unset_input_delay -clock [expr {[string match reg_* $name] ? "mgmt_clk" : "core_clk"}] $port
  set slack [get_property $port slack_max]
  if {![string is double -strict $slack] || $slack < 0} {
    error "place: input $name still reads slack $slack without a path"
  }
}
puts "place: input delays taken off [llength $unloaded_inputs] input ports that drive nothing"
# Place the flow-control inputs' logic at their pins (flow/port_fences.tcl)
source flow/port_fences.tcl
global_placement -density $density
fence_fix
global_placement -timing_driven -density $density
fence_release
source flow/port_buffers.tcl
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
detailed_placement

# Repair setup at both corners
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_checks -path_delay max -corner slow -digits 1
repair_timing -setup
detailed_placement
check_placement

# Connect the supplies of the new buffers
global_connect

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -format end
report_checks -path_delay max -corner slow -digits 1
report_design_area

write_db $build/3_place.odb
set picture_stage 3_place
source flow/picture.tcl
source scripts/check_placed.tcl
