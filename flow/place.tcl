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
global_placement -timing_driven -density $density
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
