# Amla-RRE sign-off after ECO 1 (multi-flip cells at rel = 1), one flat level
include = "signoff/amla_rre.limits.toml"
design = "eco/eco1/design.json"
patience = 3

# The patched RTL's own synthesis, and the ECO's database
[files]
synth = "build/flow/results/asap7/amla_rre/bins4-eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/amla_rre/bins4-eco1/6_named.odb"
gds = "build/flow/results/asap7/amla_rre/bins4-eco1/6_final.gds"

[frozen]
start = "build/flow/results/asap7/amla_rre/bins4/6_named.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["FILLER_*"]
reason = "the ECO changes the reliability logic of the 128 formatter lanes on the release database, so the outline, the pins and their order, the clock tree and every placed cell stay where they are, and new cells go into free sites; fill cells are taken out and placed again around the new cells"

# Each of the 128 lanes gets an OR gate, and an inverter where synthesis
# left none on its several1 register (108 lanes); repair around the change
# adds a few dozen buffers at most
[[goal]]
figure = "cells_added"
max = 300

# Repair swaps thresholds on the paths that the new gates slow down and
# resizes no cell that would have to move
[[goal]]
figure = "cells_resized"
max = 100

# In each lane the old rel[0] net, the new gate's output and its flag input
# are routed again, and the several1 register's output where an inverter
# joins it (492 nets), with room for the repair buffers' nets
[[goal]]
figure = "nets_rerouted"
max = 700

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# RAM views with the memory team's internal clock delay, derived at build time
[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/flow/views/fakeram_256x64.lib", typical = "build/flow/views/fakeram_256x64.lib", fast = "build/flow/views/fakeram_256x64.lib" }
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/flow/views/fakeregfile_64x64.lib", typical = "build/flow/views/fakeregfile_64x64.lib", fast = "build/flow/views/fakeregfile_64x64.lib" }
model = ["rtl/models/fakeregfile_64x64.v"]

# Scan is stitched in placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Scan ports, which the specification gives no budget: in func they take the
# budgets of their edges (west ingest, east decoder), in shift a fifth of the
# 10 ns shift period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# Functional ports keep their functional budgets while the chains shift
[[timing.port]]
name = "ingest_*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "decoder_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "program_in*"
modes = ["shift"]
input_ns = [0.0, 0.515]

[[timing.port]]
name = "program_out*"
modes = ["shift"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "offset_*"
modes = ["shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "core_rst_n is asynchronous and enters only the first of the three flops of the core reset synchronizer, whose last stage is the synchronous reset of the core domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1"]
modes = ["func"]
reason = "reg_rst_n is asynchronous and enters only the first of the three flops of the register-port reset synchronizer, whose last stage is the synchronous reset of the reg_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_registers.acknowledge"]
reason = "request and acknowledge of the four-phase register handshake are level signals, each registered in its own domain and taken through a two-flop synchronizer (u_registers.u_request_sync, u_register_port.u_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_wdata"]
reason = "the write flag, address and write data load on reg_clk only when a request starts and stay unchanged until its acknowledge has fallen, and the core takes them only when it serves the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "the read data loads on core_clk together with the acknowledge and stays unchanged while it is high, and the register side takes it only on the rise of the synchronized acknowledge"
