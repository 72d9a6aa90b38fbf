Hold repair on the routed layout
================================

The whole sign-off of route9 passed hold with 2.4 ps at FF, on the input port
register ``g_link[12].u_ingress.port_word[46]``, where the flow's own final
report had read 7.1 ps. Hold had been repaired to 20 ps on global-route
parasitics, so routing took 13 ps from this end and sign-off's extraction
another 5. A POST_DETAIL_ROUTE_TCL hook now repairs hold again on the
extracted layout, and routes the changed nets again.

With a margin of 10 ps (route10) the repair found three ends and sized three
cells. With 15 ps (route11, restarted from detailed routing) it found more::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% |   7.118 |   0.000 | g_link\[12\].u_ingress.port_word\[46\]$_DFFE_PP_/D
        final |       5 |       9 |            0 |    +0.0% |  15.451 |   0.000 | g_link\[7\].u_ingress.port_word\[60\]$_DFFE_PP_/SI

=============================== ========== ========== ==========
Figure                          route9     route10    route11
=============================== ========== ========== ==========
hold margin after routing       none       10 ps      15 ps
hold WNS (flow)                 +7.1 ps    +10.3 ps   +15.5 ps
setup WNS, SS (flow)            +60.9 ps   +60.9 ps   +60.9 ps
hold buffers                    14,483     14,483     14,492
detailed route violations       0          0          0
=============================== ========== ========== ==========

The clock figures did not move. Sign-off's slack and electrical checks on
route11 both passed, with hold at +8.5 ps (FF, ``link2_data[53]`` into its
port register) against +2.4 ps on route9, and setup unchanged at +72.0 ps
(SS). Route11 had no whole sign-off run; the checks other than slack and
electrical stand as route9 left them.
