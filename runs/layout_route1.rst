First routed pass
=================

The trial netlist (16 scan ports, chains of up to 1,200 flops) went from the
clock tree to GDS in one make call, in about three minutes on 8 threads, and
the sign-off command's slack and electrical checks ran on its final DEF.

=============================== ======================
Figure                          first routed pass
=============================== ======================
setup WNS, SS (sign-off)        +72.3 ps
hold WNS, FF (sign-off)         +7.3 ps
shift hold WNS, FF (sign-off)   +7.3 ps
sign-off slack, electrical      PASS, PASS
global route overflow           898 tracks, 891 edges
detailed route violations       0
core_clk register skew, SS      34.6 ps
SRAM pins against the mean, SS  -40.9 ps (spread 50 ps)
skew over registers and SRAMs   87.5 ps
standard-cell area              15,491 um2
SLVT share                      6.3 % of cells
hold buffers                    3.0 % of cell area
=============================== ======================

Two figures missed. The skew over registers and SRAM pins together was 87.5
ps against the limit of 80, because the SRAM gates had been hung on tree nets
by their arrival alone, in steps of a whole tree level. Global routing ended
with overflow, though detailed routing then closed with no marker. Both have
records of their own (SRAM clock offset, Global routing congestion).

The electrical check's closest pin was ``scan_en_l2_15_buffer/A`` (294 ps of
slew against 320), and the flow warned that an upper ``scan_en`` buffer
broke the slew limit before its margin. The placement stage marks those
buffers dont_touch, so the clock tree step now releases them and runs
repair_design before timing repair.

Not checked in this pass: clocks, sdc, routing, decks and the rest of the
sign-off command.
