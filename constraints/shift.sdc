# Ironwork-ECT scan shift mode

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_mode high: both root muxes pass scan_clk, and the reset synchronizers
# pass the raw pins through.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports d2d_* -filter "direction == output"]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the buffer and log macros by 10%, since their Liberty is typical only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x32}]

# Budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]

# Hold scan_en high: every clock gate is forced on and every scan flop takes SI.
# OpenSTA passes no clock edge through an ICG whose SE is held high, so a flow
# session leaves the gated flops untimed in this mode, and sign-off times them.
# The reference above is therefore measured before scan_en is held. Measured
# after it, a flow session took the mean over the ungated flops alone and chose
# a reference register that put port hold about 10 ps better than sign-off
# reads it (on run eco-08, +4.0 ps against -6.2 ps at u_ingress.line[210] at
# the fast corner), and the ECO's shift repairs fell short by that much.
set_case_analysis 1 [get_ports scan_en]

# Every port against scan_clk. The resets are timed as data here, since the
# bypassed synchronizers pass them straight to the flops.
set shift_inputs [get_ports {mc_* d2d_* reg_* scan_in[*] core_clk core_rst_n mgmt_clk mgmt_rst_n} -filter "direction == input"]
set shift_outputs [all_outputs]
set_input_delay {*}$scan_reference -max 3000 $shift_inputs
set_input_delay {*}$scan_reference -min 0 $shift_inputs
set_output_delay {*}$scan_reference -max 3000 $shift_outputs
set_output_delay {*}$scan_reference -min 0 $shift_outputs
