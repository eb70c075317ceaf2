run,stage reached,period ns,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
placement-1,placement,6.4,-2.170,-31.272,-0.385,not routed,not routed,2233868,repair_design only after placement
placement-1,placement,6.154,-2.416,-78.607,-0.385,not routed,not routed,2233868,same layout
placement-2,placement,6.4,0.172,0.000,-0.381,not routed,not routed,,repair_timing after stitching; 4323 flops fell off the chains
placement-2,placement,6.154,-0.074,-0.233,-0.381,not routed,not routed,,same layout
placement-3,placement,6.4,-1.354,-66.568,-0.424,not routed,not routed,2237952,repair_timing before stitching; chains intact
placement-3,placement,6.154,-1.600,-142.585,-0.424,not routed,not routed,2237952,same layout
placement-4,placement,6.4,0.187,0.000,-0.393,not routed,not routed,2231890,repair after the stitch; 25 links mended; chains whole
placement-4,placement,6.154,-0.059,-0.117,-0.393,not routed,not routed,2231890,same layout
placement-5,placement,6.4,0.299,0.000,-0.398,not routed,not routed,2228098,core 5853 x 531 from the netlist; rows cut at the keep-out; 29 links mended
placement-5,placement,6.154,0.053,0.000,-0.398,not routed,not routed,2228098,same layout
placement-6,placement,6.4,0.294,0.000,-0.375,not routed,not routed,2668786,LANES 15; core 6207 x 563; port buffers; scan outputs gated
placement-6,placement,6.154,0.048,0.000,-0.375,not routed,not routed,2668786,same layout; SRAM read worst with ideal clocks
layout-1,final,6.4,0.031,0.000,-0.001,none (GR accepted),0,,first full flow; sign-off setup -0.256 ns at max RC on the crossbar
layout-2,clock tree,6.4,0.129,0.000,0.068,not routed,not routed,,macros lead registers by 0.980 ns at slow
layout-2,global route,6.4,0.058,0.000,0.038,none (16 gcells over adjusted capacity),not routed,,after repair on the global routes
layout-2,detailed route,6.4,-0.069,-0.212,0.041,none,0,,extracted before the routed repair
layout-2,final,6.4,0.254,0.000,0.125,none,0,,after the repair on extracted routes; slow and fast corners
synthesis-12,synthesis,6.4,,,,not placed,not placed,1780788,LANES 12; 78358 logic cells without buffers and ties; sets LANES to 15
synthesis-15,synthesis,6.4,,,,not placed,not placed,2143362,LANES 15; 94008 logic cells without buffers and ties; 104625 in all
layout-3,final,6.4,-0.007,-0.007,0.125,none (10 gcells over adjusted capacity),0,,LEF via resistances; final timing from OpenRCX one corner a session equals sign-off (-0.007178 and +0.124865); the layout tool's extraction read -0.057; not kept
layout-4,final,6.4,0.072,0.000,0.119,none (7 gcells),0,,routed setup margin 0.33 ns and a diode at every SRAM pin (4224); the stricter antenna deck found nothing without them; not kept
layout-5,final,6.4,0.060,0.000,0.117,none (13 gcells),0,,Metal4 adjustment 0; sign-off electrical failed a scan port buffer at 303.3 fF of 300
layout-5,final,6.154,-0.186,-6.247,0.117,none,0,,same layout; 79 ends short (77 crossbar lane select); ECO trials changed 3437 and 2841 instances
layout-6,final,6.4,0.164,0.000,0.131,none (14 gcells),0,,routed repair slew limit 0.4 ns and capacitance margin 15%; 150339 instances without fill; not kept
layout-6,final,6.154,-0.082,-0.129,0.131,none,0,,same layout; 3 ends short
layout-7,final,6.4,0.158,0.000,,none (13 gcells),0,,slew limit 0.5 ns; 145719 instances without fill; not kept
layout-7,final,6.154,-0.088,,,none,0,,same layout; 10 ends short
layout-8,final,6.4,0.256,0.000,0.112,none (10 gcells),0,,slew limit 0.6 ns; 141656 instances without fill; the 10 gcells on the keep-out's east edge
layout-8,final,6.154,0.010,0.000,0.112,none,0,,same layout; an ECO round resized 1 cell; not kept
layout-9,final,6.4,0.156,0.000,0.115,none (3 gcells),0,,placement blockage of the keep-out widened to the gcell grid; 144111 instances without fill; the signed-off base
layout-9,final,6.154,-0.090,-0.131,0.115,none,0,,same layout; 2 crossbar ends short
eco-1,ECO round 1,6.154,0.053,0.000,0.115,none,0,,from layout-9: 4 cells resized (0.003%); the B stepping
eco-2,ECO round 2,6.154,0.148,0.000,0.115,none,0,2865760,"from eco-1: setup repaired with wire capacitance x1.06 at slow; 72 cells resized (76 in all, 0.053%); the B stepping of release 1.0.1"
eco-2 with the kit's metal fill as VSS,timing of a copy,6.154,0.115,0.000,0.119,not routed,not run,,copy of eco-2 with the kit's metal fill drawn as grounded wiring; wire capacitance +1.662% at slow
layout-9 with the kit's metal fill as VSS,timing of a copy,6.4,0.099,0.000,0.119,not routed,not run,,copy of layout-9 with the kit's metal fill drawn as grounded wiring; wire capacitance +1.662% at slow
expA,final,6.4,0.413,0.000,0.132,none (4 gcells),0,,release 1.0 RTL; the placer keeps neither of its repair passes; 30673 repair buffers (41861 in layout-9); 176.71 mW against 174.41; not kept (runs/repair-buffers.rst)
p11,final,6.4,0.150,0.000,0.095,none (18 gcells),0,,clock gates of release 1.1 with release 1.0.1's layout settings; 164.07 mW; 43972 repair buffers; tree of 8228 cells in up to 17 levels
expC1,final,6.4,0.127,0.000,0.127,none (14 gcells),0,,p11's placement; clock tree slew aim 0.18 ns at slow; 160.30 mW; tree of 6042 cells; sign-off clocks and electrical pass (clock slew 119.7 ps at typical); the same layout as layout-11
layout-10,final,6.4,0.162,0.000,0.134,none (11 gcells),0,2840267,expC1's tree settings and the placer's later repair pass alone; 159.74 mW; 37524 repair buffers; same DEF as run expR3; failed sign-off's electrical check (csr_rst_n without its input buffer); not kept
layout-10,final,6.154,-0.084,-0.510,0.134,none,0,,same layout; 17 ends short at slow; not kept
eco-r11-1,ECO round 1,6.154,0.049,0.000,0.134,none,0,,from layout-10: 68 cells resized; not kept
eco-r11-2 first try,ECO round 2,6.154,0.075 (the repair's own figure at x1.06),,,none,0,,setup repaired with wire capacitance x1.06 at slow; the repair resized 2934 cells on paths that met as well; not kept
eco-r11-2,ECO round 2,6.154,0.135,0.000,0.134,none,0,,as the first try with the repair held to failing paths: 139 cells; from layout-10; not kept
layout-10 with port buffers put back,global route,6.4,-0.067,,0.057,11 gcells,not routed,,18 input port buffers put back after the global-route repair; the routed repair took 19 out; stopped
layout-11,final,6.4,0.127,0.000,0.127,none (14 gcells),0,2856292,both placer repairs kept again and the clock tree slew aim 0.18 ns (commit 75e5669); 160.30 mW; record runs pass slack power electrical clocks routing; the base of release 1.1 as built
layout-11,final,6.154,-0.119,-0.507,0.127,none,0,,same layout; 8 ends short at slow
eco-r11b-1,ECO round 1,6.154,0.050,0.000,0.127,none,0,,from layout-11: 22 cells resized
eco-r11b-2,ECO round 2,6.154,0.086,0.000,0.127,none,0,,"setup repaired with wire capacitance x1.06 at slow; 77 cells resized (96 in all, 0.066%); the B stepping of release 1.1 as built; record runs pass slack power electrical placement size exceptions routing clocks"
fill-12-base,final with own fill,6.4,0.052,0.000,0.122,none,0,2856292,layout-11 (release 1.1's base) with the block's own metal fill drawn as grounded metal: wire capacitance +11.74% at slow; make fill-timing-check at commit 78e50eb
fill-12-r2,ECO round 2 with own fill,6.154,-0.063,-0.120,0.122,none,0,,eco-r11b-2 (release 1.1's B stepping) with its own first fill (before its spacing faults were mended) as grounded metal; 4 ends short at slow
eco-r12-3,ECO round 3,6.154,0.086,0.000,0.127,none,0,,"from eco-r11b-2 on its fill extraction at both corners: 16 cells resized (112 in all, 0.077%); the B stepping of release 1.2 as built at 78e50eb"
fill-12-r3,ECO round 3 with own fill,6.154,0.050,0.000,0.122,none,0,,eco-r12-3 filled again and timed with its own fill as grounded metal; margin beyond the fill +2.43% (base +1.97%)
rel12-base,sign-off release run,6.4,0.127,0.000,0.127,none,0,2856292,layout-11 with its own fill: SIGNOFF PASS frer --release (30 passed) on the filled GDS with the density rules in make signoff from a clean checkout of d44c26d; 160.30 mW; drc 1847 s; lvs 1548 s
rel12-b,sign-off release run,6.154,0.086,0.000,0.127,none,0,2856580,eco-r12-3 with its own fill: SIGNOFF PASS frer_eco --release (31 passed; frozen against the base) in the same make signoff; 166.69 mW; drc 1886 s; lvs 1597 s
