# Sign-off of release 1.1 of gdc: ECO 1 on the routed 1.0 database
include = "signoff/gdc.limits.toml"
design = "eco/design.json"

[files]
synth = "build/gdc/eco1/synth/gdc.v"
def = "build/gdc/eco1/final/gdc.def"
gds = "build/gdc/eco1/final/gdc.gds"

# Metal-only change: every cell of 1.0 in its place, fill included, the
# clock tree and pins as they were. The patch changes M1 to M7 and V1 to V6,
# and the check holds M8, M9 and their vias as they were.
[frozen]
start = "build/gdc/final/gdc.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the touched nets are routed again on M1 to M4, but a touched net loses all its old wires, and the OVERFLOW synchronizer's output, the only net that carries OVERFLOW, ran on M5 to M7 in 1.0"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the spares' 14 outputs, 12 tapped nets and the three groups' tie nets are
# 29, and the bound leaves room for one hold buffer
[[goal]]
figure = "nets_rerouted"
max = 31

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[allow]]
what = "unread_input"
names = ["apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field lies above bit 28 (SRC_SIZE height is the highest), so the top three write data bits are never stored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Crossings in functional mode
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge"]
modes = ["func"]
reason = "four-phase start handshake, two flops each way"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.busy", "u_cdc.frame_gray", "u_fill.overflow"]
modes = ["func"]
reason = "status back to pclk: busy, overflow and the Gray frame count"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.*"]
to = ["u_cdc.cfg"]
gated_by = ["u_cdc.u_sync_request.q"]
modes = ["func"]
reason = "the configuration is still while a start is pending and loads into the shadow registers on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset asserts at once and releases through a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "reset"
from = ["u_reset_apb.stage2"]
modes = ["func"]
reason = "the synchronized APB reset holds the start request from the core as soon as presetn falls; it gates the request at the input of the request's own clk synchronizer, and releases only after prst has cleared the request"

# Crossings in shift mode
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode replaces each synchronized reset by its pin, so scan controls the resets directly"

# Supply feed points: an area array at 43.2 um in both directions, on every
# fourth M9 strap where it crosses an M8 strap of its own net. The straps of
# each rail stand 10.8 um apart from 3.0 um inside the core (flow/pdn.tcl),
# ground first and supply 3.0 um after it, so these points follow the core's
# origin and not its size. A point off such a crossing reaches the mesh only
# through a long run of the thin M9 strap, which is not how the upper grid
# lands on the block.
[power]
sources.VSS = [
  ["M9", 4.08, 4.08], ["M9", 47.28, 4.08], ["M9", 90.48, 4.08], ["M9", 133.68, 4.08],
  ["M9", 4.08, 47.28], ["M9", 47.28, 47.28], ["M9", 90.48, 47.28], ["M9", 133.68, 47.28],
  ["M9", 4.08, 90.48], ["M9", 47.28, 90.48], ["M9", 90.48, 90.48], ["M9", 133.68, 90.48],
]
sources.VDD = [
  ["M9", 7.28, 7.28], ["M9", 50.48, 7.28], ["M9", 93.68, 7.28], ["M9", 136.88, 7.28],
  ["M9", 7.28, 50.48], ["M9", 50.48, 50.48], ["M9", 93.68, 50.48], ["M9", 136.88, 50.48],
  ["M9", 7.28, 93.68], ["M9", 50.48, 93.68], ["M9", 93.68, 93.68], ["M9", 136.88, 93.68],
]
