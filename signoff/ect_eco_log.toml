# Link ECC translator, log removal ECO: sign-off configuration
include = "signoff/ect.limits.toml"
name = "ect-eco-log"
design = "eco/design.json"

# About 80,000 placed cells after routing: give every tool three times its time-out
patience = 3

# Build folder of the ECO under judgement
[vars]
build = "build/ect_eco_log"

[files]
synth = "$build/synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Register port bits that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "registers sit at word-aligned addresses, so reg_addr[1:0] are ignored; the only writable bit is log_enable in bit 0 of CTRL, and a write of any data clears a counter, so reg_wdata[31:1] reach no register"

# Scan ports in func. scan_en holds every flop on D, so they carry no data,
# and func.sdc gives them the controller's budget against core_clk only so
# that no port is left without one. The limits set no func budget for them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[power]
workload = "test=workload"

# Register handshake between mgmt_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the register handshake, each into a two-flop ect_sync"

[[crossing]]
scheme = "other"
from = ["u_reg_port.held_write"]
to = ["scan_out[0]"]
reason = "held_write is the last flop of the mgmt scan chain in this layout, and scan_out[0] is that chain's output; scan_en holds every flop on D in func, so the port carries no data there, and the func constraints give it core_clk's budget only so that no port is left without one"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_addr", "u_reg_port.held_write", "u_reg_port.held_wdata"]
reason = "request held unchanged from its toggle until the acknowledge returns, and used in core_clk only once the synchronized toggle is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_rdata", "u_regs.held_err"]
reason = "reply held unchanged from its toggle until the next request, and taken in mgmt_clk only once the synchronized toggle is seen"

# Reset pins, asynchronous in func; shift bypasses the synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages", "u_reg_port.u_core_reset_sync.first"]
modes = ["func"]
reason = "core_rst_n asserts asynchronously into ect_reset_sync and reaches mgmt_clk through a two-flop ect_sync"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_mgmt_reset_sync.stages", "u_regs.u_mgmt_reset_sync.first"]
modes = ["func"]
reason = "mgmt_rst_n asserts asynchronously into ect_reset_sync and reaches core_clk through a two-flop ect_sync"

# Scan, stitched on the placed database
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched on the placed database; scan_out is tied low in the RTL and scan_in is unread there"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "in shift mode ect_reset_sync passes the pins straight to the flops; both resets are held asserted across every change of scan_mode and released only in func mode"

# The released layout that the ECO starts from. The ECO adds the log's mark
# register and the gates of the changed cones, takes off the gates that they
# replace and routes the nets whose pins changed, and nothing else may move.
[frozen]
start = "build/ect/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The new mark register, then the gates of release 1.3's count, read
# pointer, held_err and ID cones that drive nothing once the new cones are
# in, as flow/eco_log_plan.py lists them in build/ect_eco_log/eco_log.plan
except = [
  "u_log.marked*",
  "_076228_", "_076229_", "_076230_", "_076231_", "_076232_", "_076233_", "_076234_", "_076235_",
  "_076236_", "_076237_", "_076249_", "_076250_", "_076251_", "_076252_", "_076254_", "_076992_",
  "_076993_", "_076994_", "_076995_", "_076996_", "_076997_", "_076999_", "_077000_", "_077001_",
  "_077002_", "_077003_", "_077004_", "_077005_", "_077006_", "_077007_", "_077008_", "_077009_",
  "_077010_", "_077011_", "_077012_", "_077032_", "_077034_", "_077035_", "_077036_", "_077037_",
  "_077038_", "_077039_", "_077040_", "_077041_", "_077042_", "_077043_", "_077044_", "_077045_",
  "_077046_", "_077047_", "_077048_", "_077049_", "_077050_", "_077051_", "_077052_", "_077053_",
  "_077054_", "_077055_", "_077056_", "_077057_", "_077058_", "_077059_", "_077060_", "_077061_",
  "_077062_", "_077063_", "_077064_", "_077065_", "_077067_", "_077068_", "_077070_", "_077071_",
  "_077073_", "_077074_", "_077076_", "_077077_", "_077078_", "_077079_", "_077080_", "_077081_",
  "_077082_", "_077083_", "_077084_", "_077085_", "_077086_", "_077087_", "_097422_", "_097423_",
  "_097424_", "_097611_", "_097612_", "_097613_", "_097617_", "_097618_", "_097619_", "_097620_",
  "_097621_", "_097622_",
]
reason = "the log's mark register is new in release 1.4 and joins a control-region clock leaf and the control scan chain; the gates that the copied cones replace drive nothing and are taken off"

# The ECO's own targets. Its size is the plan's (doc/eco_log.rst, section
# Planned size). Setup and hold in each mode at each corner stay within
# 2 ps of release 1.3's (run fresh-06): the edit reroutes only the log's
# control nets, one control-region clock leaf and the nets that the router
# names in its violations, and 2 ps is a fifth of the hold uncertainty.
[[goal]]
figure = "cells_added"
max = 114

[[goal]]
figure = "cells_removed"
max = 98

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.008340

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.027193

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.114899

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.013843

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.166176

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.004569

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 5.674311

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.015791

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 6.001767

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.009719

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 6.180062

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.001046
