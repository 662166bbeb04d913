# Ironwork-ECT functional mode

# core_clk
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# mgmt_clk
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 300 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 10 [get_clocks mgmt_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_mode low: both root muxes pass core_clk and mgmt_clk, and the reset
# synchronizers are in circuit.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low: every clock gate follows its enable and every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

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
set core_reference [at_mean_arrival core_clk]
set mgmt_reference [at_mean_arrival mgmt_clk]

# Memory controller, north edge
set controller_inputs [get_ports mc_* -filter "direction == input"]
set controller_outputs [get_ports mc_* -filter "direction == output"]
set_input_delay {*}$core_reference -max 400 $controller_inputs
set_input_delay {*}$core_reference -min 0 $controller_inputs
set_output_delay {*}$core_reference -max 400 $controller_outputs
set_output_delay {*}$core_reference -min 0 $controller_outputs

# Die-to-die adapter, south edge
set adapter_inputs [get_ports d2d_* -filter "direction == input"]
set adapter_outputs [get_ports d2d_* -filter "direction == output"]
set_input_delay {*}$core_reference -max 480 $adapter_inputs
set_input_delay {*}$core_reference -min 0 $adapter_inputs
set_output_delay {*}$core_reference -max 480 $adapter_outputs
set_output_delay {*}$core_reference -min 0 $adapter_outputs

# Register port, west edge
set register_inputs [get_ports reg_* -filter "direction == input"]
set register_outputs [get_ports reg_* -filter "direction == output"]
set_input_delay {*}$mgmt_reference -max 4500 $register_inputs
set_input_delay {*}$mgmt_reference -min 0 $register_inputs
set_output_delay {*}$mgmt_reference -max 4500 $register_outputs
set_output_delay {*}$mgmt_reference -min 0 $register_outputs

# Scan ports, west edge. scan_en holds every flop on D in this mode, so the
# ports carry nothing, and they get the controller's budget against core_clk
# only so that no port is left without one. The mgmt chain's ports then time
# as crossings, under the bounds below.
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_reference -max 400 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max 400 $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs

# Both resets assert asynchronously into their own synchronizer and reach the
# other domain only through a two-flop synchronizer. Bound them by one core_clk
# period and drop hold, since neither clock launches them.
set_max_delay 909 -ignore_clock_latency -from [get_ports {core_rst_n mgmt_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n mgmt_rst_n}]

# The register handshake crosses as toggles into two-flop synchronizers, with the
# request and reply held unchanged until the far side has seen the toggle. One
# core_clk period bounds the skew between a toggle and its held bits well inside
# the two synchronizer cycles. The clocks have no phase relation, so hold is dropped.
set_max_delay 909 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks core_clk]

# Same bound on the reply, for the same reason.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks mgmt_clk]
