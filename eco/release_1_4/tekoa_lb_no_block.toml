# Sign-off configuration of tekoa_lb with release 1.4's CTRL.NO_BLOCK, a metal-only change on
# release 1.3's routed database. The same block configuration, and so the same limits and goals,
# as release 1.3.
include = "signoff/tekoa_lb.block.toml"
design = "$design"

[vars]
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/tekoa_lb.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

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

# The configuration word's NO_BLOCK bit is a spare flop in the layout, which metal cannot rename.
[[crossing]]
scheme = "qualified"
from = ["spare_1_5_flop1"]
reason = "NO_BLOCK's bit of the configuration word, held from the request toggle until its answer like the rest of the word"

# A metal-only change on release 1.3's routed database: the cells, fill, clock tree, pins and
# outline stay, and no wire changes on the layers that the change does not need.
[frozen]
start = "build/flow/6_final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 1.4 is made in metal only on the spare cells of release 1.3"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
