Routed pass on the netlist with 20 scan ports
=============================================

Route7 took the netlist with ``scan_in[19:0]`` through the whole flow with
the stock chain settings (18 core_clk chains of 906 or 907 flops, two
fabric_clk chains of 709 and 710), the SRAM branch aimed 36 ps early and a
hold margin of 20 ps. The sign-off command's slack and electrical checks
then ran on its final DEF.

Slack passed. Electrical failed on one item::

    FAIL  electrical   12 of 13 items passed, 437 s
            fail port_buffers: 11 ports meet logic with no buffer or pad between: core_rst_n, link7_data[46], link7_data[47], link7_data[50], link7_data[51] and 6 more

The placed database already had ``link7_data[46]`` driving an INVx2 and
``core_rst_n`` driving a reset flop beside its buffer, so placement's repair
had taken out or never given those ports a buffer. The clock tree step now
puts a BUFx4 between each input port and any load that is not a buffer (55
ports in route8), and sets ``set_opt_config -keep_port_buffers 1`` so that
later repairs keep them.

============================== ========== ==========
Figure                         route7     route8
============================== ========== ==========
setup WNS, SS (flow)           +65.6 ps   +60.9 ps
hold WNS (flow)                +13.9 ps   +7.1 ps
SRAM offset, SS / FF           -30.6 ps / -27.7 ps  -30.2 ps / -27.3 ps
skew, registers and SRAMs, SS  56.1 ps    63.0 ps
insertion (latest), SS         308 ps     316 ps
SLVT share                     1.6 %      2.3 %
hold buffers                   5.8 %      5.8 %
global route overflow (edges)  82         135
detailed route violations      0          0
design area                    20,571 um2 20,603 um2
============================== ========== ==========

The hold buffers grew from 3.1 % of cell area in route6 to 5.8 %, with the
hold margin raised from 10 to 20 ps: 14,356 buffers against 7,520. The
closest hold ends in route8 are the link 12 port registers (+7.1 ps), inputs
whose minimum delay of 0 counts from the mean clock arrival. The remaining global
route overflow lies on the same macro-edge lines as in route5 and route6.

The clocks check of route7 had not finished after 15 minutes and was left
to the whole sign-off run of route8.
