# Deneb-DLT metal revision sign-off

include = ["signoff/dlt.limits.toml", "signoff/power_sources.toml"]
design = "$build/design.json"

# Revision build folder and the base it starts from, which -D build=FOLDER and -D base=FOLDER change
[vars]
build = "build/dlt_metal"
base = "build/dlt"

# The revision changes the logic, so the reference is the patched RTL synthesized again, and the
# design description names the patched copy of the RTL and the bench
[files]
synth = "$build/synth/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func/clocks.sdc", "constraints/func/ports.sdc", "constraints/func/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/clocks.sdc", "constraints/shift/ports.sdc", "constraints/shift/crossings.sdc"]

# Frozen since the base's routed database: every cell, fill included, stays as it is placed
[frozen]
start = "$base/6_final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "outline"]

# A metal-only change adds, removes, moves and resizes nothing
[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Scan ports, timed like the event ports while scan_en is free
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.400]

# Shift, 40% of the 10 ns period on core and scan ports
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "evt*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "flush*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "hint*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Shift, register ring at 45% of its period as in functional mode
[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_pct = [0, 45]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_pct = [0, 45]

# Integration assumptions, every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# SRAM
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into chains after placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous at the pin, each released through a dlt_sync in the domain it resets"

# Handshake bits
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cross.req", "u_cfg_cross.ack", "u_cfg_cross.core_loaded", "u_status_cross.req", "u_status_cross.ack"]
reason = "request, acknowledge and loaded levels of the configuration and status handshakes, each into a dlt_sync"

# Held words
[[crossing]]
scheme = "qualified"
from = ["u_cfg_cross.transfer"]
reason = "the transfer register holds still while its request is up, and the core copy loads from the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cross.snapshot"]
reason = "the snapshot loads with the acknowledge, and the ring mirror captures only after that acknowledge is synchronized"
