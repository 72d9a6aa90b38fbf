First clock tree
================

The first clock tree was built on the trial netlist with 16 scan ports (16,525
core_clk and 1,423 fabric_clk sinks), with the SRAM clock gates taken off the
tree and hung on it afterwards, and the functional SDC read again before
repair with ``scan_en`` left free.

Repair after the tree stopped early::

    [INFO LPN-0116] The worst path runs from scan_en to u_control.u_ahb_regs.g_state\[1\].g_word\[2\].stored\[27\]$_DFF_P_/SE, with slack -363.391.
    [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed.

With ``scan_en`` free, the path from the port through its buffer tree to
every SE pin and clock gate test enable was timed at 1 GHz. That path is a
constant in both sign-off modes and is never timed there. The repair judged
the clock out of reach and left 7,144 ends failing. The flow's SDC now
declares a false path from ``scan_en``, so only the shift paths themselves
(a flop's output into the next SI) stay timed for hold.

The SRAM clock pins were driven by the wrapper's ICGx1 from wherever the
placer had put it::

    1   25.75  316.61  160.51  367.85 ^ g_bank[2].u_bank.u_sram.u_read_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)

A 25 fF pin behind an ICGx1 gave 317 ps of slew and 160 ps of delay, far over
the clock slew limit. The tree preparation now sizes these 32 gates to ICGx5
and moves each beside its SRAM pin, which brought the gate's delay to about
55 ps.

============================ ============ ===========
Figure (slow corner)         first try    after fixes
============================ ============ ===========
setup WNS after repair       -363 ps      +41 ps
setup TNS after repair       -919,978 ps  0
hold WNS after repair        +10 ps       +9 ps
SRAM clock gate delay        145-160 ps   51-63 ps
============================ ============ ===========

Figures are the flow's own, on placement estimates.
