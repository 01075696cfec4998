# Sign-off of gdc_1200_x4, the four-lane part of the 1.2 GHz grade (release
# 4.0): the release 2.1 function with LANES = 4, laid out anew at 833 ps in
# the outline and pins of release 2.1, as a drop-in for it. The grade's limits
# stand unchanged, its die-area goal among them; the release adds its own
# power goal.
include = "signoff/gdc_1200.limits.toml"
design = "eco/gdc_1200_x4.json"

# the release's own goal: the workload power at TT, 2.1's energy per output
# pixel at four lanes: 37.229 mW x (4 x 0.8696) / (2 x 0.9665) = 67.0 mW
[[goal]]
figure = "power_mw"
max = 67.0

[files]
synth = "build/gdc_1200_x4/synth/gdc.v"
def = "build/gdc_1200_x4/final/gdc.def"
gds = "build/gdc_1200_x4/final/gdc.gds"

[[mode]]
name = "func"
sdc = ["constraints/gdc_1200/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gdc_1200/shift.sdc"]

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

# Supply feed points: release 2.1's area array at 43.2 um in both directions,
# on every fourth M9 strap where it crosses an M8 strap of its own net. The
# straps of each rail stand 10.8 um apart from 3.0 um inside the core, ground
# first and supply 3.0 um after it, so these points follow the core's origin;
# the outline is 2.1's, so they are 2.1's points.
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
