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
reason = "the ECO changes the reliability logic of the 128 formatter lanes on the release database, so the outline, the pins and their order, the clock tree and every placed cell stay where they are, and new cells go into free sites"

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
