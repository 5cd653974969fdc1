# Sign-off configuration of tekoa_lb with the MIN_TRIP ECO of release 1.2, on release 1.1's
# routed database. The same block configuration, and so the same limits and goals, as release 1.1.
include = "signoff/tekoa_lb.block.toml"
design = "build/eco/src/design.json"

[files]
synth = "build/eco/synth/tekoa_lb.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

# The bench is release 1.1's testbench as it is locked, with its twelve runs, the most that a
# bench may hold. Release 1.2's MIN_TRIP run is in the patched copy of the testbench (eco/tb.patch)
# and counts here for coverage and mutants; a release leaves extra benches out, so
# make signoff runs it on its own as well (make -C tests min-trip).
[[extra_bench]]
top = "tekoa_lb_tb"
files = ["build/eco/src/tb/tekoa_lb_tb.sv"]
inc = ["build/eco/src/tb"]
plusargs = ["+test=min_trip +seed=13"]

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

# The ECO against release 1.1's routed database
[frozen]
start = "build/flow/6_final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
# The list is written by flow/eco_frozen.py from the edit stage's record
# (build/eco/flow/reports/eco_cells.txt).
except = [
  # 86 cells of the old cones that only changed endpoints read, removed
  "_050729_",
  "_050730_",
  "_050732_",
  "_050733_",
  "_050739_",
  "_050740_",
  "_050742_",
  "_050743_",
  "_050760_",
  "_050761_",
  "_050778_",
  "_075271_",
  "_075272_",
  "_075273_",
  "_075274_",
  "_075275_",
  "_075276_",
  "_075277_",
  "_075278_",
  "_075279_",
  "_075280_",
  "_075281_",
  "_075282_",
  "_075283_",
  "_075284_",
  "_075285_",
  "_075286_",
  "_075287_",
  "_075288_",
  "_075289_",
  "_075290_",
  "_075291_",
  "_075292_",
  "_075293_",
  "_075294_",
  "_075295_",
  "_075296_",
  "_075297_",
  "_075298_",
  "_075299_",
  "_075300_",
  "_075301_",
  "_075302_",
  "_075303_",
  "_075304_",
  "_075305_",
  "_075306_",
  "_078145_",
  "_078146_",
  "_078147_",
  "_078148_",
  "_078149_",
  "_078150_",
  "_078151_",
  "_078153_",
  "_078154_",
  "_078155_",
  "_078156_",
  "_078157_",
  "_078158_",
  "_078159_",
  "_078160_",
  "_079353_",
  "_079360_",
  "_079361_",
  "_079362_",
  "_079367_",
  "_079368_",
  "_079369_",
  "_079374_",
  "_079375_",
  "_079376_",
  "_079377_",
  "_079378_",
  "_079379_",
  "_079380_",
  "_079386_",
  "_079388_",
  "_079389_",
  "_079392_",
  "_079393_",
  "_079394_",
  "_080018_",
  "_080019_",
  "rebuffer4197",
  "rebuffer4198",
  # 45 new registers, new sinks of the clock tree
  "u_apb_regs.cfg_data[10]$_DFF_P_",
  "u_apb_regs.cfg_data[11]$_DFF_P_",
  "u_apb_regs.cfg_data[12]$_DFF_P_",
  "u_apb_regs.cfg_data[13]$_DFF_P_",
  "u_apb_regs.cfg_data[14]$_DFF_P_",
  "u_apb_regs.cfg_data[15]$_DFF_P_",
  "u_apb_regs.cfg_data[16]$_DFF_P_",
  "u_apb_regs.cfg_data[17]$_DFF_P_",
  "u_apb_regs.cfg_data[6]$_DFF_P_",
  "u_apb_regs.cfg_data[7]$_DFF_P_",
  "u_apb_regs.cfg_data[8]$_DFF_P_",
  "u_apb_regs.cfg_data[9]$_DFF_P_",
  "u_apb_regs.min_trip[0]$_DFFE_PP_",
  "u_apb_regs.min_trip[10]$_DFFE_PP_",
  "u_apb_regs.min_trip[11]$_DFFE_PP_",
  "u_apb_regs.min_trip[1]$_DFFE_PP_",
  "u_apb_regs.min_trip[2]$_DFFE_PP_",
  "u_apb_regs.min_trip[3]$_DFFE_PP_",
  "u_apb_regs.min_trip[4]$_DFFE_PP_",
  "u_apb_regs.min_trip[5]$_DFFE_PP_",
  "u_apb_regs.min_trip[6]$_DFFE_PP_",
  "u_apb_regs.min_trip[7]$_DFFE_PP_",
  "u_apb_regs.min_trip[8]$_DFFE_PP_",
  "u_apb_regs.min_trip[9]$_DFFE_PP_",
  "u_apb_regs.pwdata_q[10]$_DFF_P_",
  "u_apb_regs.pwdata_q[11]$_DFF_P_",
  "u_apb_regs.pwdata_q[3]$_DFF_P_",
  "u_apb_regs.pwdata_q[4]$_DFF_P_",
  "u_apb_regs.pwdata_q[5]$_DFF_P_",
  "u_apb_regs.pwdata_q[6]$_DFF_P_",
  "u_apb_regs.pwdata_q[7]$_DFF_P_",
  "u_apb_regs.pwdata_q[8]$_DFF_P_",
  "u_apb_regs.pwdata_q[9]$_DFF_P_",
  "u_core_regs.min_trip[0]$_DFF_P_",
  "u_core_regs.min_trip[10]$_DFF_P_",
  "u_core_regs.min_trip[11]$_DFF_P_",
  "u_core_regs.min_trip[1]$_DFF_P_",
  "u_core_regs.min_trip[2]$_DFF_P_",
  "u_core_regs.min_trip[3]$_DFF_P_",
  "u_core_regs.min_trip[4]$_DFF_P_",
  "u_core_regs.min_trip[5]$_DFF_P_",
  "u_core_regs.min_trip[6]$_DFF_P_",
  "u_core_regs.min_trip[7]$_DFF_P_",
  "u_core_regs.min_trip[8]$_DFF_P_",
  "u_core_regs.min_trip[9]$_DFF_P_",
  # 2 new clones of clock gates, which drive new registers
  "u_apb_regs.u_cfg_data_gate.u_icg_clone1",
  "u_apb_regs.u_config_gate.u_icg_clone1",
]
reason = "release 1.2 is an ECO on release 1.1's routed layout: the cells that fed only the replaced cones are removed, and the new registers join leaves of their own clock gates, two of them on new clones of their gate"

# Targets of the ECO: twice the trial's cells added and removed, no start cell moved
[[goal]]
figure = "cells_added"
max = 980

[[goal]]
figure = "cells_removed"
max = 172

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
