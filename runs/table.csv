run,stage,period_ns,wns_ns,tns_ns,hold_ns,overflow,drc,cells,cell_area_um2,utilization_pct,die_um,note
placement-1a,detailed placement,8.333,-0.618,-5.826,,1.136,,58220,836467,41.8,2591.04 x 1617.84,outline counted ABC buffers
placement-1b,detailed placement,8.333,-0.034,-0.034,,1.126,,58401,838088,52.0,2328.00 x 1455.30,outline after remove_buffers
placement-2,detailed placement,8.333,-0.116,-1.196,,1.112,,58313,836783,52.0,2328.00 x 1455.30,rows cut in the sram gaps
cts-1a,clock tree,8.333,-8.629,-3126.118,0.059,,,,,,2328.00 x 1455.30,first complete tree; flow-mode scan_en and rst_n constraints not yet mended; netlist before the synchronous-reset change
cts-1,clock tree,8.333,0.010,0.000,0.057,,,60586,925241,54.7,2328.96 x 1455.30,placement parasitics
route-1a,global route,8.333,-0.311,-1.096,0.003,0,,61025,930114,54.8,2328.96 x 1455.30,global-route parasitics after repair and sram retuning
route-1b,detailed route,8.333,0.157,0.000,-0.018,0,1,61053,930266,54.8,2328.96 x 1455.30,extracted; func mode; 0.331 ns at 8.68 ns; sign-off drc 1 marker (NW.b1)
route-2a,clock tree,8.333,0.039,0.000,0.093,,,60977,931716,54.9,2328.96 x 1455.30,repair margins: slew and capacitance 20%; hold 0.1 ns
route-2b,global route,8.333,-0.315,-1.235,0.083,0,,61477,937969,55.1,2328.96 x 1455.30,global-route parasitics
route-2c,detailed route,8.333,0.192,0.000,0.017,0,1,61495,938067,55.1,2328.96 x 1455.30,extracted; func mode; 0.365 ns at 8.68 ns; sign-off drc 1 marker (NW.b1)
route-3a,clock tree,8.333,-0.239,-3.501,0.093,,,,,,2395.20 x 1496.88,commit 07a8878: registers kept in synthesis; 91 far-sink clock buffers; channel filter sample select 8.5 ns
route-3b,global route,8.333,-0.918,-27.949,0.100,0,,,,,2395.20 x 1496.88,global-route parasitics
route-3c,detailed route,8.333,0.041,0.000,-0.005,0,9717,61396,941554,52.1,2395.20 x 1496.88,extracted; 0.388 ns at 8.68 ns; post-route repair; sign-off: routing and DRC min-area markers from extraction inside the flow; 8 slew and 3 capacitance misses
route-4a,detailed placement,8.333,,,,,,57792,833457,48.9,2396.16 x 1496.88,commit 5fee630 with RTL of 3d7266f; port buffers beside their pins; 51.8% projected to routing
route-4b,clock tree,8.333,0.027,0.000,0.069,,,,,,2396.16 x 1496.88,81 far-sink clock buffers; 555 hold buffers
route-4c,global route,8.333,-0.088,-0.429,0.100,0,,,,,2396.16 x 1496.88,global-route parasitics
route-4d,detailed route,8.333,0.151,0.000,0.023,0,0,61188,935931,51.9,2396.16 x 1496.88,extracted; 0.403 ns at 8.68 ns; two post-route repair rounds; sign-off PASS at 8.68 ns (+0.157 setup; +0.025 hold)
eco-1a,timing ECO,8.333,0.079,0.000,0.051,,,,,,2396.16 x 1496.88,revision B try 1 (setup margin 0.05 ns): 11 added and 4 resized; the ECO's own view before routing; sign-off setup -0.003 ns on rpl_ready to u_replay.read_bank[0]
eco-1b,timing ECO,8.333,0.023,0.000,0.051,0,0,,936129,,2396.16 x 1496.88,revision B try 2 (setup margin 0.15 ns): 11 added; 5 resized; 1 moved; sign-off PASS at 8.333 ns (setup and hold from sign-off)
route-5a,detailed placement,8.333,,,,,,57827,833815,49.0,2396.16 x 1496.88,commit c203d88: Metal5 straps over rails; 51.9% projected to routing
route-5b,clock tree,8.333,0.009,0.000,0.093,,,,,,2396.16 x 1496.88,84 far-sink clock buffers; 589 hold buffers
route-5c,global route,8.333,-0.107,-2.310,0.100,0,,,,,2396.16 x 1496.88,global-route parasitics; Metal5 resource 656562 (716351 in route-4); 15.67% used
route-5d,detailed route,8.333,0.099,0.000,0.010,0,,61282,,,2396.16 x 1496.88,flow's extraction; two post-route repair rounds; sign-off at 8.68 ns: setup -0.0008 ns (rpl_ready) and 4410 M3.d markers at the rail stacks
route-5e,timing ECO reva,8.68,0.117,0.000,0.055,,,61279,937119,52.0,2396.16 x 1496.88,revision A: 8 added; 1 resized; Metal3 pads of 4507 rail stacks enlarged; setup and hold from sign-off
route-5f,timing ECO revb,8.333,0.133,0.000,0.054,,,61279,937132,52.0,2396.16 x 1496.88,revision B from reva: 2 resized (0.003%); setup and hold from sign-off
route-6d,detailed route,8.333,0.214,0.000,0.009,0,0,61325,,,2396.16 x 1496.88,timed as sign-off times it (slow x1.12 / fast x0.88 SPEF); three repair rounds to slew 82.0% and capacitance 73.9%; sign-off DRC of the base run alone: 0 markers
route-6e,timing ECO reva,8.68,0.386,0.000,0.055,,,61333,938047,52.0,2396.16 x 1496.88,revision A: 8 hold buffers added; setup and hold from sign-off
route-6f,timing ECO revb,8.333,0.213,0.000,0.055,,,61333,938047,52.0,2396.16 x 1496.88,revision B from reva: no change (0%); setup and hold from sign-off
release-1.1a,timing ECO reva,8.68,0.386,0.000,0.055,,,61333,938047,52.0,2396.16 x 1496.88,release 1.1 (make signoff of 8962be1 in a fresh clone): databases equal to route-6's; SIGNOFF PASS 30 checks; base run DRC 0 markers
release-1.1b,timing ECO revb,8.333,0.213,0.000,0.055,,,61333,938047,52.0,2396.16 x 1496.88,release 1.1: revision B from reva with no change (0%); SIGNOFF PASS 31 checks
area-1,synthesis (hierarchy kept),8.333,,,,,,47525,669500,,,cells by unit of the release 1.1 RTL without ABC buffers; flat netlist 44733 cells
placement-3,detailed placement,8.333,-1.250,-4.881,,,,52547,794466,,2396.16 x 1496.88,release 1.1 rtl with ties shared by up to eight pins (708 tie cells against 5656)
placement-4,clock tree,8.333,0.029,0.000,0.091,,,44038,692972,,2287.68 x 1428.84,release 2.0 rtl (1210c99) with shared ties; outline measured and frozen; setup and hold after the tree and its repair
placement-5,detailed placement,8.333,-0.426,-1.551,,,,44771,699801,,2287.68 x 1428.84,release 2.0 rtl with ties merged by position after global placement (1207 tie cells, longest net 80 um)
route-7a,timing ECO reva,8.68,0.493,0.000,0.055,,,47706,797438,52.7,2287.68 x 1428.84,release 2.0 rtl; SIGNOFF PASS 29 checks (record renewed); own electrical margin FAIL on name-ordered tie nets (137.7%)
route-7b,timing ECO revb,8.333,0.320,0.000,0.053,,,47706,797438,52.7,2287.68 x 1428.84,revision B from route-7a with no change (0%); SIGNOFF PASS 30 checks (record renewed); frozen 0 changes
route-8a,timing ECO reva,8.68,0.317,0.000,0.054,0,,48375,804786,52.9,2287.68 x 1428.84,release 2.0 rtl with ties merged by position and the buffer bar; SIGNOFF PASS 29 checks (record renewed); own checks all PASS (slew 83.1% cap 74.7%)
route-8b,timing ECO revb,8.333,-0.020,,0.055,,,,,,2287.68 x 1428.84,revision B from route-8a by resizing and pin swaps (1 cell resized); SIGNOFF FAIL on slack (-0.0197 ns); the resizer's view read +0.155 ns
route-9a,timing ECO reva,8.68,0.317,0.000,0.054,0,,48375,804786,52.9,2287.68 x 1428.84,route-8 rebuilt on a replaced machine (every sign-off figure equal); SIGNOFF PASS 29 checks (record renewed); own checks all PASS; idle 7.4%
route-9b,timing ECO revb,8.333,-0.020,,0.055,,,,,,2287.68 x 1428.84,ECO in rounds on extracted wires: round 1 -0.020 ns; round 2 stopped with RSZ-0074; no database
route-9b2,timing ECO revb,8.333,0.063,0.000,0.054,,,,804870,52.9,2287.68 x 1428.84,revb of 674be2b on route-9a (setup margin 0.5 ns; 25 resized 0.05%); SIGNOFF PASS 30 checks (record renewed); own checks all PASS; idle 7.4%
release-2.0a,timing ECO reva,8.68,0.317,0.000,0.054,0,0,48375,804786,52.9,2287.68 x 1428.84,release 2.0: make signoff of 55ece16 in a fresh clone; SIGNOFF PASS 30 checks (record compared with route-9); base DRC PASS; own checks and views PASS
release-2.0b,timing ECO revb,8.333,0.063,0.000,0.054,,0,48375,804873,52.9,2287.68 x 1428.84,release 2.0: 25 cells resized (0.05%); SIGNOFF PASS 31 checks with frozen (record compared); own checks and views PASS
power-1a,tree (release 2.0 placement),8.333,0.080,0.000,0.255,,,,,,2287.68 x 1428.84,tree stage again with no buffer list (sg13g2_buf_16): 55.90 mW workload at placement parasitics; clock network 32.15 mW
power-1b,tree (release 2.0 placement),8.333,0.071,0.000,0.222,,,,,,2287.68 x 1428.84,buffer list buf_2/4 with buf_4 leaves and root buf_8: 34.86 mW workload; clock network 11.10 mW; trunk 2.35 -> 1.02 mW
cts-2a,tree,8.333,0.100,0.000,0.161,,,,,,,2.1 RTL at d9396fb (unit gates; leaf gates; idle floor) root buf_8: workload 10.47 mW; idle 1.905 and waiting 1.901 mW (18.2%; IDLE POWER FAIL); 80 balancing buffers draw 0.80 mW in idle
cts-2b,tree (cts-2a placement),8.333,0.121,0.000,0.103,,,,,,,root buf_2: workload 9.88 mW; idle 1.31 mW (13.3%) on cts-2a's windows; SRAM leads inside their windows
placement-6,global route (release 2.0 floorplan),8.333,-0.424,,,,,,,,2287.68 x 1428.84,scan chains stitched on the final global placement: scan links over 200 um 239 -> 43; repeater chains to u_mixer.sum remain (make repeater-chains FAIL 3.549 ns)
route-10,tree,8.333,0.062,0.000,0.112,,,,,,2287.68 x 1428.84,e004b14 (RTL 3cd2fb0): idle power at the tree stage 1.125 of 9.512 mW (11.8% in both idle states; IDLE POWER PASS)
route-10,global route,8.333,-0.131,-0.344,0.088,,,,,,2287.68 x 1428.84,mixer chains gone (longest 0.418 ns); repeater-chains FAIL 1.780 ns on placement buffer trees (221 of 655 paths)
route-10,detailed route,8.333,0.015,0.000,0.059,0,,,,,2287.68 x 1428.84,rounds with unchanged cells locked: round 1 180 cells 339 nets (worst slew 142.9%); round 2 16 cells 37 nets (83.1%)
route-10a,timing ECO reva,8.68,,,,,,,,,2287.68 x 1428.84,30 cells added (0.06%); sign-off slack PASS 39/39; netlist readers stopped on an instance and a net named alike; scan_out without port buffers; port skew 0.589 ns; idle 15.7% (10.688 mW workload; flow extraction)
route-10b,timing ECO revb,8.333,,,,,,,,,2287.68 x 1428.84,1 added and 21 resized (0.05%); not signed off before the session ended
route-11,global route,8.333,-0.099,,0.016,0,,,,,2287.68 x 1428.84,RTL 3840411 with the three port mends; 76 port registers with delay cells at the tree
route-11,detailed route,8.333,0.187,0.000,0.007,0,,,,,2287.68 x 1428.84,rounds: 229 cells 423 nets (109.5%); 14 cells 26 nets (82.1%)
route-11a,timing ECO reva,8.68,0.378,,0.051,,0,47598,746586,51.0,2287.68 x 1428.84,24 added 1 removed (delaybuf_0_clk above 44 late port registers); SIGNOFF PASS; port skew 0.346 ns; 10.20 mW; idle 15.7% (FAIL)
route-11b,timing ECO revb,8.333,0.360,,0.051,,0,47598,746615,51.0,2287.68 x 1428.84,9 resized (sign-off 9 resized 5 moved; eco_changed_pct 0.029); SIGNOFF PASS; 10.64 mW; idle 15.6% (FAIL)
idle-1,timing ECO revi (not signed off),8.68,,,,,,,,,2287.68 x 1428.84,13 balancing chains of 85 delaybuf cells replaced by delay cells (ECO_CHAIN_CELLS); idle 15.7% to 14.9% and waiting 15.6% to 14.8%; with the option, sign-off of revision A failed hold -0.869 ns and port skew 1.215 ns (delay cells slower in place than their tables)
route-12,detailed route,8.333,0.255,0.000,0.004,0,,,,,2287.68 x 1428.84,2670 antenna diodes at grt (24 and 4 more in the rounds); rounds: 269 cells 459 nets (105.9%); 27 cells 46 nets (83.9%); strict antenna on the base GDS worst 200.1 (no sram gate at or over 200)
route-12a1,timing ECO reva (first attempt),8.68,0.420,,0.042,,0,50277,,51.5,2287.68 x 1428.84,18 added 1 removed; SIGNOFF FAIL on parasitics alone (net832 extracted in two parts); own routed timing shown
route-12a,timing ECO reva,8.68,0.420,,0.042,,0,50283,,51.5,2287.68 x 1428.84,18 added 1 removed; net832 routed again; SIGNOFF PASS; port skew 0.358 ns; 10.20 mW
route-12b,timing ECO revb,8.333,0.313,,0.043,,0,50284,,51.5,2287.68 x 1428.84,1 added 6 resized (eco_changed_pct 0.018); SIGNOFF PASS; 10.64 mW
