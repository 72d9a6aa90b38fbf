Sizing synthesis
================

The full RTL, as first completed, was synthesized twice,
once with ``LANES`` = 16 and once with ``LANES`` = 8, using the project's
synthesis script at the slow corner with LVT cells, registers kept as
written and no scan. The only difference was the top-level parameter.

================== ========== ========== ======================
Figure             LANES = 16 LANES = 8  Note
================== ========== ========== ======================
cells              89,491     87,467
flops              17,908     17,748
area (um2)         17,231     17,157     with the 16 SRAMs
estimated miss     not kept   71 ps      synthesis's estimate
                                         of the layout
================== ========== ========== ======================

The cell count is far above the planned 52,000 at either setting. The units
that grew are the ingress units (24,190 against 9,600), the banks with their
2,048 valid bits (24,521 against 9,000) and the 57 counters (8,040). The
sorter is built for 16 inputs at either setting, so 8 lanes saves only the
logic behind its tied-off inputs, about 2,000 cells.

Since 8 lanes comes nearer to 50,000 cells, the shipped setting is
``LANES`` = 8. Both settings stay under the locked ceiling of 100,000 cells.
The per-unit counts are in the specification, section Sizing.

What was not checked here: the counts with scan flops, and timing after
placement. The worst unrepaired path of the ``LANES`` = 8 run was the
release read address fanned out to all 16 banks (-343 ps before buffering),
which the layout's repair has to buffer or the RTL has to register closer
to the banks.
