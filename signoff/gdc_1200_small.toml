# Sign-off of gdc_1200_small, the area derivative of the 1.2 GHz grade
# (release 3.0): the release 2.1 function laid out anew at 833 ps in a die of
# 161.568 x 100.98 um, with 2.1's pins on the same edges in the same order.
# The grade's limits stand unchanged; the release adds its own die-area and
# power goals.
include = "signoff/gdc_1200.limits.toml"
design = "eco/gdc_1200_small.json"

# the SoC's slot for each of its two engines
[[goal]]
figure = "die_area_um2"
max = 16400.0

# release 2.1's power goal, kept
[[goal]]
figure = "power_mw"
max = 40.0

[files]
synth = "build/gdc_1200_small/synth/gdc.v"
def = "build/gdc_1200_small/final/gdc.def"
gds = "build/gdc_1200_small/final/gdc.gds"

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

# Supply feed points: the area array of release 2.1 at 43.2 um in both
# directions, on every fourth M9 strap where it crosses an M8 strap of its own
# net. The straps follow the core's origin (flow/pdn.tcl), so on the smaller
# core the same twelve points a rail fall on the same crossings, and the
# east and north edges lie 23.6 and 6.2 um past the last ones.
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
