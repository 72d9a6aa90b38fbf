# Kniphofia-GTU sign-off at the 1.1 GHz grade (core_clk 909 ps)
include = ["signoff/gtu_1100.limits.toml", "signoff/gtu_common.toml"]
design = "design.json"
# about 90,000 cells and 16 SRAMs: tools get three times their usual time
patience = 3

# The functional SDC takes the clock periods, in ps, from these variables.
[[mode]]
name = "func"
sdc = ["constraints/gtu_func.sdc"]
vars = { CORE_CLK_PERIOD = "909", FABRIC_CLK_PERIOD = "1818" }

[[mode]]
name = "shift"
sdc = ["constraints/gtu_shift.sdc"]

# The workload's testbench takes the core_clk period and runs fabric_clk at twice it.
[power]
workload = "test=workload +period_ns=0.909"
