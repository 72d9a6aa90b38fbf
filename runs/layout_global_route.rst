Global routing congestion
=========================

Global routing of the first passes ended with overflow, all of it across the
SRAM field and the band just north of it:

======== =============== ================ ================
Run      layer           overflow         detailed route
         adjustments     (tracks, edges)  violations
======== =============== ================ ================
route1   25 % on M2-M7   898, 891         0
route2   25 % on M2-M7   895, 889         0
route3   25 % on M2-M7   721, 714         0
route4   25 % on M2-M7   666, 664         0
route5   M5-M7 at 10 %   44, 44           0
route6   M5-M7 at 10 %   2, 2             0
======== =============== ================ ================

In route1, 792 of the 817 congested gcells were horizontal, 653 of the
congested edges were on M6, and binned by 20 um they lay in the columns at
x = 140 to 180 um from y = 20 to 130 um, the middle of the SRAM field::

    M6              560288        295489           52.74%             2 /  0 / 653
    [INFO GRT-9011] Tightest area (140.2, 84.4) (142.5, 86.6) um: 110% of what detailed routing can fill; 2.7% of the die is above 100%.

The SRAMs block M1 to M4, so east-west wires over the two SRAM rows have M6
alone, and the write buses to the eastern banks and the two read buses cross
the middle of the field there. The platform's setting takes a quarter of
every layer for pin access. Above M4 no cell has a pin, and the power grid's
straps and the reserved M7 bands already stand as blockages, so a
PRE_GLOBAL_ROUTE_TCL hook now keeps nine tenths of M5 to M7. M2 to M4 keep
the platform's quarter.

The overflow left in route5 was one track on each of 44 edges, on the lines
x = 94.6, 115.7, 152.8 and 169.3 um, the edges of SRAM halos and channels.
Route6 had two such edges. Detailed routing closed with no marker in every
run and took 25 to 30 s.

The router's own estimate of what detailed routing can fill grew from 2.4 %
of the die above 100 % (route4) to 11.7 % (route5): the upper layers now take
wires that the quarter kept off them. The wires over the field are the
floorplan's. Moving the bank-select logic nearer the field's middle, or
leaving a gap between the second and third pair of banks, would take the
load off M6 over the SRAM rows.
