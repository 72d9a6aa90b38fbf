# Kniphofia-GTU sign-off at the 1.1 GHz grade (core_clk 909 ps)
include = ["signoff/gtu_1100.limits.toml", "signoff/gtu_common.toml"]
design = "design.json"
# about 90,000 cells and 16 SRAMs: tools get three times their usual time
patience = 3

# The functional SDC takes the core_clk period, in ps, from CORE_CLK_PERIOD.
[[mode]]
name = "func"
sdc = ["constraints/gtu_func.sdc"]
vars = { CORE_CLK_PERIOD = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/gtu_shift.sdc"]
