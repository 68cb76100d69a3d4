# Bonette-IRB sign-off configuration
include = ["signoff/irb.limits.toml", "signoff/irb.sources.toml"]
design = "design.json"
patience = 4

[vars]
flow = "build/flow/main"
final = "build/irb/final"

[files]
synth = "$flow/synth.v"
odb = "$final/irb_top.odb"
gds = "$final/irb_top.gds"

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

# hand-off views committed by scripts/commit_views.sh, against those that make views has just built
[[rebuilt]]
committed = "views/irb_top.lef"
built = "build/irb/views/irb_top.lef"

[[rebuilt]]
committed = "views/irb_top_func_ss_late.lib"
built = "build/irb/views/irb_top_func_ss_late.lib"

[[rebuilt]]
committed = "views/irb_top_func_ss_early.lib"
built = "build/irb/views/irb_top_func_ss_early.lib"

[[rebuilt]]
committed = "views/irb_top_func_ss_clock.rpt"
built = "build/irb/views/irb_top_func_ss_clock.rpt"

[[rebuilt]]
committed = "views/irb_top_func_ff_late.lib"
built = "build/irb/views/irb_top_func_ff_late.lib"

[[rebuilt]]
committed = "views/irb_top_func_ff_early.lib"
built = "build/irb/views/irb_top_func_ff_early.lib"

[[rebuilt]]
committed = "views/irb_top_func_ff_clock.rpt"
built = "build/irb/views/irb_top_func_ff_clock.rpt"

[[rebuilt]]
committed = "views/irb_top_shift_ss_late.lib"
built = "build/irb/views/irb_top_shift_ss_late.lib"

[[rebuilt]]
committed = "views/irb_top_shift_ss_early.lib"
built = "build/irb/views/irb_top_shift_ss_early.lib"

[[rebuilt]]
committed = "views/irb_top_shift_ss_clock.rpt"
built = "build/irb/views/irb_top_shift_ss_clock.rpt"

[[rebuilt]]
committed = "views/irb_top_shift_ff_late.lib"
built = "build/irb/views/irb_top_shift_ff_late.lib"

[[rebuilt]]
committed = "views/irb_top_shift_ff_early.lib"
built = "build/irb/views/irb_top_shift_ff_early.lib"

[[rebuilt]]
committed = "views/irb_top_shift_ff_clock.rpt"
built = "build/irb/views/irb_top_shift_ff_clock.rpt"

# coverage exclusions
[[coverage.exclude]]
module = "irb_param_port"
text = ["end else if (expand_free) begin", "if (expand_free) begin"]
reason = "expand asks for parameter words only while a block runs, and parameter loads write only while none runs, so a load never holds the port when expand asks"

[[coverage.exclude]]
module = "irb_top"
text = ["else if (row_latency != 3'd7)"]
reason = "the latency counter saturates only after the five-cycle row assertion has already failed"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func", "shift"]
reason = "asynchronous reset pins; core_rst_n enters u_core_reset_sync and u_apb.u_core_pin_sync, apb_presetn only u_apb.u_apb_reset_sync; shift leaves scan_en free, so the same paths are seen there"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "four-phase request from the APB side, two stages in u_apb.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge"]
reason = "four-phase acknowledge from the core side, two stages in u_apb.u_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_irq"]
reason = "registered interrupt level, two stages in u_apb.u_irq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["unit_rst[0]"]
reason = "the bridge's copy of the core's synchronized reset, returned to the APB side through two stages in u_apb.u_core_reset_back_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.held_addr", "u_apb.held_write", "u_apb.held_wdata"]
reason = "loaded when the request rises and held while it is up; the core copies them only after u_apb.u_request_sync has seen the request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.read_data", "u_apb.read_error"]
reason = "written before the acknowledge rises and unchanged until the next request; the APB side samples them only after u_apb.u_acknowledge_sync has seen the acknowledge"

# netlist structure
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed, so the byte-address bits are ignored, and no register has a writable field at these data bits"

[[allow]]
what = "constant_output"
names = ["apb_prdata[6]", "apb_prdata[7]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[31]"]
reason = "no register has a readable field at these bits, and the ID value has zeros there, so they always read as zero"
