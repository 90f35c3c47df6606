# Japura-EQ sign-off configuration, ECO revision
include = "signoff/japura_eq.limits.toml"
patience = 3

# Sources and bench patched by make eco-rtl
design = "build/eco/design.json"

# The ECO's build folder, which holds the routed database after the physical
# change and the netlist resynthesized from the patched RTL
[vars]
work = "build/eco/flow"

[files]
synth = "$work/results/asap7/japura_eq/base/1_2_yosys.v"
odb = "$work/results/asap7/japura_eq/base/6_final.odb"
gds = "$work/results/asap7/japura_eq/base/6_final.gds"

# Against the routed base revision, the repaired database that the base configuration signs off
[frozen]
start = "build/flow/results/asap7/japura_eq/closed/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["*cma_bound*"]
reason = "the six flops of the bound field (u_regs.cma_bound) are new sinks, joined to existing clock leaves without a new clock buffer"

# The change may add or move at most 400 cells
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 400

# Modes
[[mode]]
name = "func"
sdc = ["constraints/japura_eq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/japura_eq_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level"]
modes = ["func", "shift"]
reason = "request level from the register port, two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level"]
modes = ["func", "shift"]
reason = "acknowledge level from the core, two-flop synchronizer into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_write", "u_reg_port.req_addr", "u_reg_port.req_wdata"]
modes = ["func", "shift"]
reason = "direction, address and data loaded with the request level and held until the synchronized acknowledge has fallen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata_hold"]
modes = ["func", "shift"]
reason = "read data held by the core from before the acknowledge rises until the request falls"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each sampled by a two-flop synchronizer of its own clock without asynchronous clear, which alone resets its domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "outside reset pins, which the tester holds inactive while shifting"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latch are inserted after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch where chain 7 passes from reg_clk to clk, transparent while reg_clk is low"
