include = "signoff/lopper_lsu.limits.toml"
design = "build/eco1/design.json"

# About 65,000 cells and 110,000 fill cells take each tool three times its default time
patience = 3

[files]
synth = "build/eco1/synth.v"
odb = "build/eco1/final.odb"
gds = "build/eco1/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lopper_lsu.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lopper_lsu_shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32_model.sv"]

# Port bits that the design does not use
[[allow]]
what = "constant_output"
names = ["disp_lq_free[6]"]
reason = "disp_lq_free is 7 bits wide for LQ_DEPTH up to 64; at the chosen depth of 32 the count never reaches 64"

[[allow]]
what = "unread_input"
names = ["reg_wdata[10]", "reg_wdata[11]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits that no register holds: the register map uses bits 9 to 0 and 13 to 12, and writes ignore the rest"

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["reg_port.req_out"]
to = ["request_sync.stage1_q"]
reason = "the register port's request state, from reg_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["ack_core"]
to = ["ack_sync_stage.stage1_q"]
reason = "the core's acknowledge, from clk back into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["hold_write", "hold_addr", "hold_wdata"]
reason = "held from the start of a request until its acknowledge falls; the core loads them when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
reason = "held in a core register while the acknowledge is up; the port loads it when the synchronised acknowledge rises"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register-port reset, asserted asynchronously and released through its two-flop synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode takes both resets past their synchronisers, so scan drives them directly"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to SDFH and stitched into eight chains after placement"

# The withdrawn 256x128 macro fails the build
[[fault]]
patch = "tests/faults/withdrawn_macro.patch"
command = "make synth"
says = "unknown module 'fakeram_256x128'"
# With release 1.0's and the ECO's databases the build folder passes the size that the
# fault's copy takes whole, and synthesis needs the kit view's Liberty files
needs = ["build/kit/lib/*.lib"]

# Release 1.1 is an ECO on release 1.0's final database: no start cell moves or goes
[frozen]
start = "build/lopper_lsu/final.odb"
keep = ["pins", "outline", "placement"]
reason = "release 1.1 adds CTRL[7:4] copy_disable to the routed layout of release 1.0"

# The change: four flops with three gates each for their next state, one gate on each copy's
# read_q, three gates of read-back select and two a bit of read-back; and a hold buffer at each
# of the five SRAM pins that the guarded pin checks leave under 5 ps of hold
[[goal]]
figure = "cells_added"
max = 36

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 63 nets that the change joins or creates, and the two halves of each buffered SRAM pin's
# net (the plan derives them)
[[goal]]
figure = "nets_rerouted"
max = 73
