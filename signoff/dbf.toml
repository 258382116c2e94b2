# Sign-off configuration of the dbf block; the specification's limits are included from the locked file
include = "signoff/dbf.limits.toml"
design = "design.json"
patience = 4

# The layout is the fourth ECO round (variant eco4): the routed base repaired four times at
# sign-off's own parasitics. -D variant=base, eco, eco2 or eco3 judges a layout before it.
[vars]
variant = "eco4"

[files]
synth = "build/flow/results/asap7/dbf/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dbf/$variant/6_final.odb"
gds = "build/flow/results/asap7/dbf/$variant/6_final.gds"

# Reduced M1 to M7 stack, generated from the kit by flow/make_platform.py
[platform]
lef = ["build/flow/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/flow/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/flow/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/flow/platform/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["constraints/dbf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbf_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

# Hand-off views: the committed abstract and timing models equal the ones that `make views`
# builds from this layout (`make views-update` copies them over).
[[rebuilt]]
committed = "views/dbf.lef"
built = "build/views/dbf.lef"

[[rebuilt]]
committed = "views/dbf_*.lib"
built = "build/views/dbf_*.lib"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after floorplan and global placement"

# Ports that the function leaves unread or constant
[[allow]]
what = "unread_input"
names = ["prev_tdata[10]", "prev_tdata[11]", "prev_tdata[12]", "prev_tdata[13]", "prev_tdata[14]", "prev_tdata[15]", "prev_tdata[16]", "prev_tdata[17]", "prev_tdata[18]", "prev_tdata[19]", "prev_tdata[30]", "prev_tdata[31]", "prev_tdata[32]", "prev_tdata[33]", "prev_tdata[34]", "prev_tdata[35]", "prev_tdata[36]", "prev_tdata[37]", "prev_tdata[38]", "prev_tdata[39]"]
reason = "deringing blends only the luma of the previous frame, so the Cb and Cr halves of each prev beat are not read"

[[allow]]
what = "unread_input"
names = ["reg_wdata[15]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has bit 15 or bits 18 to 31"

[[allow]]
what = "constant_output"
names = ["reg_rdata[26]", "reg_rdata[29]"]
reason = "no register reads back a one in bit 26 or bit 29"

# Clock-domain crossings of the register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_flag", "u_reg_port.ack_flag"]
reason = "four-phase request and acknowledge flags, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_write", "u_reg_port.held_address", "u_reg_port.held_wdata", "u_reg_port.core_rdata"]
reason = "request fields and read data are held stable while the synchronized flag that follows them is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

# Port budgets in the other mode. The specification gives the stream and register budgets for
# func and the scan budgets for shift; each port keeps a delay in both modes, at the same values.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "cur_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "prev_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
