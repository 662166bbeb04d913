# Link ECC translator: sign-off configuration
include = "signoff/ect.limits.toml"
design = "design.json"

# About 80,000 placed cells after routing: give every tool three times its time-out
patience = 3

# Build folder of the layout under judgement
[vars]
build = "build/ect"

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
from = ["u_reg_port.held_addr"]
to = ["scan_out[0]"]
reason = "the last flop of the mgmt scan chain is a bit of held_addr, which bit depending on the layout's chain order (held_addr[14] in run fresh-13's layout), and scan_out[0] is that chain's output; scan_en holds every flop on D in func, so the port carries no data there, and the func constraints give it core_clk's budget only so that no port is left without one"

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
