# Sign-off configuration shared by every layout of tekoa_lb, the one level, placed flat:
# the locked limits, modes, macros, crossings and goals
include = "signoff/tekoa_lb.limits.toml"

[[mode]]
name = "func"
sdc = ["constraints/tekoa_lb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tekoa_lb.shift.sdc"]

# Kit SRAMs: body store and loop predictor
[[macro]]
name = "fakeram_32x46"

[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement, and the RTL ties scan_out low"

# Resets. Each is asynchronous at its port and goes only to two-flop synchronizers, one in its own
# domain and one in the other.
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
reason = "outside pins, asserted at any time and released through synchronizers"

# APB register file. Requests go to the core and answers come back as toggles through two-flop
# synchronizers, and the words beside them stay still while a request is open.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cfg_req*", "u_apb_regs.cmd_req*"]
reason = "toggle requests from the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.cfg_ack*", "u_core_regs.cmd_ack*"]
reason = "toggle answers from the core"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_data*", "u_apb_regs.cmd_code*"]
reason = "configuration and counter command, held from the request toggle until its answer"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.snapshot*"]
reason = "counter snapshot, loaded before the answer toggles and held until the next command"

# The access phase always follows the setup phase by one cycle in APB, and the register file
# starts an access from its registered psel.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the register file takes the cycle after the setup phase as the access phase, as the APB protocol fixes it (Tekoa-LB interface, Registers)"

# Power of the design itself by the libraries, without the specification's macro estimates
# that sign-off adds to power_mw for the drop.
[[goal]]
figure = "library_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 60
