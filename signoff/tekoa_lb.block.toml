# Block configuration of tekoa_lb shared by both grades, the one level placed flat: layout files,
# modes, macros, crossings, allowances and goals. Each grade's file includes its locked limits
# and this file, and names its design description, its functional constraints and its power goal.

[files]
synth = "build/synth/tekoa_lb.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

# The re-spin keeps release 1.4's ports, pins and their order, outline and the supply wires on M8
# and M9 under the top's M9 pins, so that the top places either grade in the same spot. The start
# is written by scripts/frozen_start.py from release 1.4.1's routed layout.
[frozen]
start = "signoff/frozen/tekoa_lb_release_1_4.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the 1.2 GHz re-spin keeps release 1.4's ports, pins, pin order, outline and M8 and M9 supply wires"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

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
from = ["u_apb_regs.cfg_data*", "u_apb_regs.cfg_no_block*", "u_apb_regs.cmd_code*"]
reason = "configuration word (CTRL.NO_BLOCK's bit beside the rest) and counter command, held from the request toggle until its answer"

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

# APB addresses name 32-bit registers, and no register is wider than twelve bits on writes, so
# the interface specification ignores these bits.
[[allow]]
what = "unread_input"
names = [
  "apb_paddr[0]",
  "apb_paddr[1]",
  "apb_pwdata[12]",
  "apb_pwdata[13]",
  "apb_pwdata[14]",
  "apb_pwdata[15]",
  "apb_pwdata[16]",
  "apb_pwdata[17]",
  "apb_pwdata[18]",
  "apb_pwdata[19]",
  "apb_pwdata[20]",
  "apb_pwdata[21]",
  "apb_pwdata[22]",
  "apb_pwdata[23]",
  "apb_pwdata[24]",
  "apb_pwdata[25]",
  "apb_pwdata[26]",
  "apb_pwdata[27]",
  "apb_pwdata[28]",
  "apb_pwdata[29]",
  "apb_pwdata[30]",
  "apb_pwdata[31]",
]
reason = "address bits 1:0 and write-data bits 31:12 are ignored by every register (Tekoa-LB interface, Registers)"
