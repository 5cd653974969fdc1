# Sign-off of tekoa_lb at its 1.1 GHz grade (909 ps): the layout that the flow builds at 833 ps,
# judged with the 1.1 GHz limits and functional constraints
include = ["signoff/tekoa_lb.limits.toml", "signoff/tekoa_lb.block.toml"]
design = "$design"

[vars]
design = "design.json"
func_sdc = "constraints/tekoa_lb.func.sdc"

# Power of the design itself by the libraries, without the specification's macro estimates
# that sign-off adds to power_mw for the drop
[[goal]]
figure = "library_power_mw"
value = "internal_power_mw + switching_power_mw + leakage_power_mw"
max = 60
