# Kniphofia-GTU sign-off at the specification's 1.0 GHz
include = ["signoff/gtu.limits.toml", "signoff/gtu_common.toml"]
design = "design.json"
# about 90,000 cells and 16 SRAMs: tools get three times their usual time
patience = 3

# The functional SDC takes the clock periods, in ps, from these variables.
[[mode]]
name = "func"
sdc = ["constraints/gtu_func.sdc"]
vars = { CORE_CLK_PERIOD = "1000", FABRIC_CLK_PERIOD = "2000" }

[[mode]]
name = "shift"
sdc = ["constraints/gtu_shift.sdc"]
