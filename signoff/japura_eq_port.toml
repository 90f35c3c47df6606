# Japura-EQ sign-off configuration, port revision
include = "signoff/japura_eq.limits.toml"
patience = 3

# Sources and bench patched by make port-rtl
design = "build/port/design.json"

# The port revision's build folder, which holds the routed database after
# the physical change and the netlist resynthesized from the patched RTL
[vars]
work = "build/port/flow"

[files]
synth = "$work/results/asap7/japura_eq/base/1_2_yosys.v"
odb = "$work/results/asap7/japura_eq/base/6_final.odb"
gds = "$work/results/asap7/japura_eq/base/6_final.gds"

# Against the routed base revision, the repaired database that the base configuration signs off
# The change adds no flop, so the clock tree keeps every sink.
[frozen]
start = "build/flow/results/asap7/japura_eq/closed/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree"]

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

# Faults in the new logic
# Each plants one change in the patched register file, and the bench must fail on it.
# The bank check of a settings write stuck at 0, so a write into a held bank is performed; caught by +test=port_r14 +then=port_flush_held,...
[[fault]]
name = "port_busy_stuck_low"
patch = "tests/faults/port_busy_stuck_low.patch"
fails = "bench"

# The bank check stuck at 1, so every settings write is rejected; caught by +test=port_r14 +then=port_flush_held,...
[[fault]]
name = "port_busy_stuck_high"
patch = "tests/faults/port_busy_stuck_high.patch"
fails = "bench"

# The bank check reads the current bank instead of the one that the write needs; caught by +test=port_r14 +then=port_flush_held,...
[[fault]]
name = "port_busy_bank_inverted"
patch = "tests/faults/port_busy_bank_inverted.patch"
fails = "bench"

# A rejected write is still written into the other bank; caught by +test=port_r14 +then=port_flush_held,...
[[fault]]
name = "port_write_ignores_busy"
patch = "tests/faults/port_write_ignores_busy.patch"
fails = "bench"

# A rejected write leaves rejected clear; caught by +test=port_r14 +then=port_flush_held,...
[[fault]]
name = "port_reject_stuck_low"
patch = "tests/faults/port_reject_stuck_low.patch"
fails = "bench"

# Every write while busy, also to FLUSH or STATUS, sets rejected; caught by +test=regs
[[fault]]
name = "port_reject_any_address"
patch = "tests/faults/port_reject_any_address.patch"
fails = "bench"

# STATUS bit 9 reads 0; caught by +test=port_r14 +then=port_flush_held,...
[[fault]]
name = "port_status_busy_low"
patch = "tests/faults/port_status_busy_low.patch"
fails = "bench"

# STATUS bit 9 reads the inverse of busy; caught by +test=port_r14 +then=port_flush_held,...
[[fault]]
name = "port_status_busy_inverted"
patch = "tests/faults/port_status_busy_inverted.patch"
fails = "bench"

# ID bit 1 stuck at 0, which reads as the base revision; caught by +test=port_r14 +then=port_flush_held,...
[[fault]]
name = "port_id_bit1_low"
patch = "tests/faults/port_id_bit1_low.patch"
fails = "bench"

# ID bit 0 stuck at 0, which reads as the ECO revision; caught by +test=port_r14 +then=port_flush_held,...
[[fault]]
name = "port_id_bit0_low"
patch = "tests/faults/port_id_bit0_low.patch"
fails = "bench"
