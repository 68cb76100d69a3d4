# Bonette-IRB sign-off configuration
include = "signoff/irb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/main/synth.v"
odb = "build/irb/final/irb_top.odb"
gds = "build/irb/final/irb_top.gds"

# modes, functional first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# platform memories with the project's corrected write model
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# scan is inserted by the flow after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement, and scan_out is tied low in the RTL"

# coverage exclusions
[[coverage.exclude]]
module = "irb_param_port"
text = ["end else if (expand_free) begin", "if (expand_free) begin"]
reason = "expand asks for parameter words only while a block runs, and parameter loads write only while none runs, so a load never holds the port when expand asks"

[[coverage.exclude]]
module = "irb_top"
text = ["else if (row_latency != 3'd7)"]
reason = "the latency counter saturates only after the five-cycle row assertion has already failed"
