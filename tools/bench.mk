# The testbench in the team's four-state simulator, outside the sign-off command

.PHONY: bench-sim bench-lanes16

bench-sim:
	tools/run_bench.sh

bench-lanes16:
	tools/run_lanes16.sh
