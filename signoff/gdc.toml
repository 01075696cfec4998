# Sign-off of the flat block gdc
include = "signoff/gdc.limits.toml"
design = "design.json"

[files]
synth = "build/gdc/synth/gdc.v"
def = "build/gdc/final/gdc.def"
gds = "build/gdc/final/gdc.gds"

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
from = ["u_cdc.busy", "u_cdc.frame_gray", "overflow*"]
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

# Crossings in shift mode
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode replaces each synchronized reset by its pin, so scan controls the resets directly"

[[crossing]]
scheme = "other"
from = ["u_cdc.*", "u_apb_regs.*"]
modes = ["shift"]
reason = "scan_en holds every flop on its scan input, and no chain mixes clocks, so no functional crossing is captured"

# Bumps on every second pair of M9 supply straps, 43.2 um apart. The straps
# stand at 21.6 um from 3.0 um inside the core (flow/pdn.tcl), so these points
# follow the core's origin and not its size.
[power]
sources.VSS = [["M9", 4.08, 50.0], ["M9", 47.28, 50.0], ["M9", 90.48, 50.0], ["M9", 133.68, 50.0]]
sources.VDD = [["M9", 7.28, 50.0], ["M9", 50.48, 50.0], ["M9", 93.68, 50.0], ["M9", 136.88, 50.0]]
