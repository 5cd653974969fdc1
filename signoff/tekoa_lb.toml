# Sign-off configuration of tekoa_lb
include = "signoff/tekoa_lb.block.toml"
design = "$design"

[vars]
design = "design.json"

[files]
synth = "build/synth/tekoa_lb.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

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
