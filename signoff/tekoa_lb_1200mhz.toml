# Sign-off of tekoa_lb at its 1.2 GHz grade (833 ps), on the same layout as the 1.1 GHz grade.
# The design description is design.json with the core clock at 0.833 ns and these functional
# constraints, written by scripts/period_design.py (make design-1200mhz).
include = ["signoff/tekoa_lb_1200mhz.limits.toml", "signoff/tekoa_lb.block.toml"]
design = "$design"

[vars]
design = "build/design/tekoa_lb_1200mhz.json"
func_sdc = "constraints/tekoa_lb_1200mhz.func.sdc"

# Library power on the workload, 53.1 mW at 1.1 GHz in release 1.4 scaled by the clock, with
# room for the sizing that the shorter period needs
[[goal]]
figure = "library_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 65
