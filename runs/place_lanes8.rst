Placement of the shipped netlist
================================

The ``LANES`` = 8 netlist, the first with 20 scan ports, was placed through
the flow's placement stage on 4 threads (1 minute 23 seconds), to see
whether the placed timing at the slow corner comes within 5% of the period
before any clock tree is built.

============================== ===================
Figure                         Value
============================== ===================
worst setup slack, SS, ideal   +72.3 ps
total negative slack           0
utilization after placement    55.7%
standard-cell area             14,966 um2
die                            267.84 x 133.92 um
scan chains                    18 of 906 or 907 flops on core_clk,
                               2 of 709 or 710 on fabric_clk
============================== ===================

The slack includes the scan flops (swapped in after the floorplan), 5% OCV
derates and the 30 ps setup uncertainty. The synthesis estimate for the same
netlist had missed the clock by 71 ps, mostly on the release read address
fanned out to the 16 banks, which the placer's repair buffered. So no RTL
change was needed for timing at this stage.

The floorplan check passed every item at the floorplan and after placement,
and the log check found no unmatched constraint, unconstrained endpoint,
illegal macro or open supply. Not checked here: global routing, hold, and
the clock tree, which the layout records that follow cover.
