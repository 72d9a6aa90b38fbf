run,netlist,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,grt_overflow_edges,drc,cell_area_um2,design_area_um2,record,note
layout-cts1,trial 16 scan ports,cts,-363.4,-919978,10.0,,,,19630,layout_cts1.rst,scan_en timed at the functional period; flow figures on placement estimates
layout-route1,trial 16 scan ports,gds,72.3,0,7.3,891,0,15491,20143,layout_route1.rst,sign-off slack and electrical: setup SS and hold FF
layout-route2,trial 16 scan ports,gds,55.8,0,6.2,889,0,15447,20099,layout_sram_clock.rst,flow figures after extraction
layout-route3,trial 16 scan ports,gds,73.0,0,-0.4,714,0,15433,20086,layout_sram_clock.rst,flow figures after extraction
layout-route4,trial 16 scan ports,gds,45.5,0,7.7,664,0,15454,20107,layout_sram_clock.rst,flow figures after extraction
layout-route5,trial 16 scan ports,gds,52.5,0,7.6,44,0,15632,20284,layout_global_route.rst,flow figures after extraction
layout-route6,trial 16 scan ports,gds,55.0,0,6.7,2,0,15414,20066,layout_sram_clock.rst,flow figures after extraction
layout-route7,20 scan ports,gds,65.6,0,13.9,82,0,15913,20571,layout_route7.rst,flow figures after extraction
layout-route8,20 scan ports,gds,60.9,0,7.1,135,0,15945,20603,layout_route7.rst,flow figures after extraction; a whole sign-off stopped on a cell and net of one name
layout-route9,20 scan ports,gds,72.0,0,2.4,135,0,15945,20603,layout_signoff_full.rst,sign-off figures (setup SS, hold FF); whole sign-off FAIL on bench, power and list entries only
layout-route10,20 scan ports,gds,60.9,0,10.3,129,0,15945,20603,layout_hold_routed.rst,flow figures after extraction; hold repaired again after routing to 10 ps
layout-route11,20 scan ports,gds,72.0,0,8.5,129,0,15946,20603,layout_hold_routed.rst,sign-off slack and electrical PASS (setup SS and hold FF); hold repaired again after routing to 15 ps
synth-lanes16,LANES 16 first full RTL,synthesis,,,,,,17231,,sizing.rst,89491 cells; area includes the SRAMs; synthesis estimate only
synth-lanes8,LANES 8 first full RTL,synthesis,-71,,,,,17157,,sizing.rst,87467 cells; synthesis's layout estimate misses by 71 ps
place-lanes8,LANES 8 with 20 scan ports,placement,72.3,0,,,,14966,19460,place_lanes8.rst,ideal clocks at SS with scan flops and OCV; utilization 55.7%
layout-grtfix-base,20 scan ports,grt,51.1,0,20.0,129,,15954,20603,layout_grtfix1.rst,route11 again on 4 threads; flow figures at global route
layout-grtfix-m4,20 scan ports,grt,29.7,0,20.0,61,,16016,20664,layout_grtfix1.rst,M4 keeps 85% in global routing; placement and tree of grtfix-base
layout-grtfix-column,20 scan ports,grt,39.1,0,20.0,6,,16037,20685,layout_grtfix2.rst,M4 at 85% and soft blockages over bank 3 north and south of the field; placed +33.2 ps
layout-grtfix-rounds,20 scan ports,grt,39.1,0,20.0,6,,16037,20685,layout_grtfix1.rst,as grtfix-column with 100 router rounds; router stopped after 26 as before
layout-grtfix-column-m4,20 scan ports,grt,25.8,0,20.0,18,,16068,20717,layout_grtfix1.rst,as grtfix-column with M4 at 90%
layout-grtfix-pair,20 scan ports,grt,-43.2,-77.6,20.0,29,,16000,20648,layout_grtfix2.rst,soft blockages over the whole second pair; placed +73.2 ps
layout-grtfix-pair-m4,20 scan ports,grt,-20.2,-89.3,-14.6,22,,16018,20666,layout_grtfix1.rst,as grtfix-pair with M4 at 90%
layout-grtfix-two-columns,20 scan ports,grt,18.4,0,20.0,19,,15922,20570,layout_grtfix2.rst,grtfix-column plus the channel's west halo and first rows; placed +91.2 ps
layout-grtfix-density,20 scan ports,place,,,,,,,,layout_grtfix2.rst,30% partial blockages over the second pair; stopped in detailed placement (DPL-0033)
signoff-clean,LANES 8 with 20 scan ports,signoff,72.0,0,8.5,129,0,15955,20449,signoff_clean.rst,make signoff on a clean checkout of a761602; SIGNOFF PASS
signoff-clean2,LANES 8 with 20 scan ports,signoff,72.0,0,8.5,129,0,15955,20449,signoff_clean.rst,make signoff on a clean checkout of e85e18c; SIGNOFF PASS and every own check passed
