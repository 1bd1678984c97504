run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
020,2026-12-24,working copy before 681d4ca,mtu_top,synth,,,,,,12800,107143 top cells against 17000 planned; partition stub Liberty
021,2026-12-24,working copy before 681d4ca,mtu_top,place,,,,,,,GPL-0304 from blockages; timing-driven gpl over 25 min; DPL-0016 from nested regions
022,2026-12-24,working copy before 681d4ca,mtu_top,place,-1.021,-2939.517,,,,15379,store-queue head to policy prep 23 levels; SLVT 22.6%
101,2026-12-24,working copy before a65b03d,mtu_bank,floorplan,,,,,,19949.9,south strip 2.16 um fixes PSM-0069 and macro snap
102,2026-12-24,working copy before a65b03d,mtu_bank,place,-0.019,-0.068,,,,19949.9,first RTL; -0.246 before repair; LRU read to rsp_tag 36 cells; SLVT 28.9%
103,2026-12-24,working copy at a65b03d,mtu_bank,place,0.096,0.000,-0.009,0,,19696.9,WB_DEPTH 8; 24078 cells; no repair needed; SLVT 21.0%; util 52.5%
104,2026-12-24,681d4ca,mtu_bank,place,0.121,0.000,-0.009,,,18638.3,WB_DEPTH 4; 19742 cells; SLVT 25.9%; util 52.1%
105,2026-12-24,see README,mtu_bank,place,0.066,0.000,-0.005,,,19092.0,WB_DEPTH 6; 21464 cells synth; 20691 placed; SLVT 25.6%; util 52.1%
106,2026-12-25,see README,mtu_bank,place,0.066,0.000,-0.005,,,19092.0,supply pins of repair buffers connected; check_floorplan 7 of 7 pass
023,2026-12-25,c54cbcb,mtu_top,place (repair step),-0.519,-1995.709,,,,,112707 top cells synth; -1.004 before capped repair; worst after repair fill_data to u_bank4
201,2026-12-25,bdb1aa3 + store-queue change (not adopted),mtu_top,bench,,,,,,,32-entry store queue with two drains: two_stores 2.000; about +16300 cells; 16 entries need a loop under 8 cycles against at least 10
024,2026-12-25,working copy after bdb1aa3,mtu_top,place,-0.969,-4362.9,,,,16170,regions clear of partitions; cells moved off blockages before legalization; 126674 cells; SLVT 23.6%
107,2026-12-25,working copy after bdb1aa3,mtu_bank,global route,0.0135,0.000,0.0121,0,,,SLVT clock buffers in clusters of 20; insertion SS 176-229 ps skew 52.6 ps; 23043 cells; util 53.1%
050,2026-12-25,working copy after bec8052 (scratch placements at 4 threads),mtu_top,place,-0.5238,-332.6,,,,,stall and commit registered per unit; 113559 synth cells; 127397 placed; SLVT 21.9%; goal -0.062 not met
025,2026-12-25,working copy after bec8052,mtu_top,cts,-0.986,-4504.880,0.010,,,,routed bank views; corner branch and edge-leaf moves; insertion 524.6 ps SS 383.7 FF; skew 101.4 SS 80.7 FF; 3458 hold buffers
108,2026-12-25,working copy after bec8052,mtu_bank,detailed route,0.0135,0.000,0.0121,0,8,,abutted macros left 8 M4 spacing markers; stopped; macros of a column one M4 pitch apart
109,2026-12-25,working copy after bec8052,mtu_bank,signoff,0.0187,0.000,0.0019,0,0,19545.7,routed clean in 63 min; DRC LVS IR 0.22% pass; clock slew 78.3 ps at TT over 60 on SRAM leaves; 22605 cells; SLVT 24.3%
110,2026-12-25,ac502b6,mtu_bank,signoff,0.0283,0.000,0.0062,0,0,19545.7,SRAM leaf buffers; clock slew 31.1 ps; skew 44.2 ps SS; IR 0.26%; scan_en pin slew 0.331 ns over 0.32 at 26 pins
026,2026-12-25,working copy after bec8052,mtu_top,route,-3.370,-8538.215,-0.103,794434,,,24 clock NDRs cleared; 5 GRT iterations; spine 40 um carries up to 3425 crossing nets on about 1600 tracks; drt stopped at 10% of iteration 0 with 261025 markers
027,2026-12-25,working copy after bec8052 (scratch outline),mtu_top,route trial,-0.590,,,1443,,,spine 119.88 um and outline 815.40 x 407.70 um; placement and global route only; overflow 1443 against 794434
028,2026-12-25,working copy after bec8052,mtu_top,ir estimate,,,,,,,placed grid of run 025; VDD 8.74% from the two spine rows at the partition halo; 1.19% elsewhere; VSS 1.69%; top logic at activity 0.1
111,2026-12-25,working copy after bec8052,mtu_bank,signoff,0.0306,0.000,0.0065,0,0,19545.7,second repair_design round on new routes splits the scan_en net; SE slew under 0.32 ns; skew 45.0 ps SS; IR 0.26%; 22687 cells; SLVT 24.2%
029,2026-12-25,working copy after bec8052,mtu_top,signoff,-0.997,,-0.034,,,,SIGNOFF FAIL: no final database; lock design goals pass; func FF hold -33.7 ps and shift SS setup +292.6 ps timed on the clock-tree database
112,2026-12-25,91550be,mtu_bank,signoff record,0.0306,0.000,0.0065,0,0,19545.7,database of run 111 recorded in runs/signoff.csv; gatesim failures traced to the testbench's reset start
113,2026-12-25,5b6985c,mtu_bank,gatesim,,,,,,,22 of 24 gate-level items pass on the synthesized and final netlists of run 111; only two_stores fails
031,2026-12-25,working copy after ee1fd92 (scratch trials),mtu_top,cts trial,,,,,,,register trees by region and a halfway buffer on each partition branch; insertion 505.0-583.8 ps SS and skew 78.8 ps SS 61.2 FF against 202.0 in run 030; stopped before repair
030,2026-12-25,ee1fd92,mtu_top,detailed route (two passes),-0.596,-123.052,-0.066,1451,11288,,placed WNS -595.8 ps (scan_in shift paths; functional -463.2 fill_data); tree 202.0 ps skew 636.5 ps insertion SS; grt overflow 1451 hold -65.8 ps FF; drt 52557 markers after the first pass and 11288 after the second
051,2026-12-25,working copy after f2af345 (scratch placements at 4 threads),mtu_top,place,-0.0957,-4.715,,,,,functional paths only (scan_in shift paths -596.0); fill registers per column in the spine; bank tags registered at E7; 114924 synth cells; SLVT 23.3%; goal -0.062 not met
030,2026-12-25,2fdff07 (final stage),mtu_top,final (route with markers),-0.411,-156.592,-0.209,,11288,,flow extraction of the two-pass route: setup -410.6 ps SS hold -179.7 SS -209.1 FF; insertion 654.3 ps skew 336.4 ps SS; no GDS; 613594 fillers
032,2026-12-25,60b1770 (RTL of bb1c0a6),mtu_top,cts,,,,,,,regional trees; insertion 580.6 ps SS 434.1 FF; skew 97.6 SS 79.8 FF; 3057 hold buffers; setup repair stuck on scan_in paths
032,2026-12-25,60b1770 (RTL of bb1c0a6),mtu_top,route,-0.766,-164.677,-0.015,1793,,,global route; repair on global-route parasitics stopped twice (over 22 and 25 min); functional causes: scan_in to far partitions; far responses; viol_ready; trace inputs
032,2026-12-25,60b1770 (RTL of bb1c0a6),mtu_top,detailed route (one pass),,,,,55024,,67 min at 8 threads; peak 39.3 GB; eolKeepOut and shorts on M2 to M4
032,2026-12-25,42e5527 (checkout for signoff),mtu_top,signoff groups,-0.2135,-62.720,-0.0100,,55024,,setup SS func 1019 endpoints; hold FF 19; skew 125.0 SS; LVS 2442 shorts; IR 2.74% VDD 3.29% VSS; slew 2037 pins; rtl 301 registers differ; DRC not run
033,2026-12-26,100b769 (RTL of 0b6295c),mtu_top,place,-0.0151,-0.070,,,,16899,12 failing endpoints; SLVT 23.2%; 129901 cells; setup repair free of the scan_in paths
033,2026-12-26,100b769 (RTL of 0b6295c),mtu_top,cts,-0.062,,,,,,insertion 589.6 ps SS 435.2 FF; skew 104.2 SS 98.8 FF (estimate); 4105 hold buffers
033,2026-12-26,100b769 (RTL of 0b6295c),mtu_top,route (global),-0.1359,-46.955,-0.0055,1526,,,resistance-aware; 1470 overflows on six strip-to-spine nets over partitions; detailed route not started
034,2026-12-26,c7c050e (RTL of 229d693),mtu_top,place,-0.0371,-0.420,,,,,40 failing endpoints; 2372 cells moved to a channel or column edge
034,2026-12-26,c7c050e (RTL of 229d693),mtu_top,cts,-0.0169,,,,,,M6 clock estimate; insertion 580.0 ps SS; skew 101.3 SS 103.5 FF (estimate); 56 hold buffers
034,2026-12-26,c7c050e (RTL of 229d693),mtu_top,route (global),-0.0133,-0.076,-0.0773,0,,,first top global route without overflow; skew 167.7 ps SS on the routes; groups spread over 132 ps; balance on routes stopped with a floating-point exception in insert_buffer
114,2026-12-26,fedb50e,mtu_bank,signoff record,0.0306,0.000,0.0065,0,0,19545.7,database of run 111 judged again on the current RTL files (the bench's top RTL changed); SIGNOFF OPEN: 23 checks pass; open: bench coverage mutants gatesim (two_stores)
035,2026-12-26,a32ccfa (RTL of fedb50e),mtu_top,place,0.0024,0.000,,,,16818,no failing endpoint; SLVT 24.5%; 127809 cells; 111574 in synthesis
035,2026-12-26,a32ccfa (RTL of fedb50e),mtu_top,cts,0.0022,,,,,,insertion 578.7 ps SS 431.6 FF; skew 98.1 SS 93.3 FF (estimate); 3767 hold buffers
035,2026-12-26,a32ccfa (RTL of fedb50e),mtu_top,route (global),-0.0706,-0.801,-0.0152,0,,,clock groups balanced on the global routes with 7 delay stages; skew 85.9 ps SS 57.8 FF; insertion 518.4 ps SS
035,2026-12-26,a32ccfa (RTL of fedb50e),mtu_top,detailed route (one pass),,,,,54826,,55 min at 8 threads; peak 39.6 GB; 26739 of 40222 reported markers in the west column; M2 end-of-line keep-outs
035,2026-12-26,a32ccfa (RTL of fedb50e),mtu_top,final (route with markers),-0.019,-0.333,-0.0239,,54826,,flow extraction: hold -12.4 TT -23.9 FF; insertion 532.5 ps SS; skew 105.3 SS 86.4 TT 80.6 FF; GDS written; signoff not run
035,2026-12-26,a32ccfa (RTL of fedb50e),mtu_top,signoff (groups),-0.019,-0.333,-0.0239,,54826,,checkout of 7d7fde1; rtl clocks ir (1.36% VDD 1.67% VSS) pass; slew 2153 pins SS; macros routing lvs not run (layout group out of memory); drc left out
036,2026-12-26,c3cd3f3 (RTL of fedb50e),mtu_top,place,0.0005,0.000,,,,16854,density 0.45 and one free site beside each cell; peak local density 37.5% (run 035: 49.2%); reset synchronizer set in the spine; SLVT 24.5%; 128036 cells
036,2026-12-26,c3cd3f3 (RTL of fedb50e),mtu_top,cts,0.0023,,,,,,insertion 597.9 ps SS (estimate); skew 91.0 SS 78.4 FF (estimate); 1677 hold buffers
036,2026-12-26,c3cd3f3 (RTL of fedb50e),mtu_top,route (global),-0.0456,-5.151,-0.0164,0,,,7 delay stages on the routes; skew 93.3 ps SS 65.1 FF; insertion 526.4 ps SS
036,2026-12-26,c3cd3f3 (RTL of fedb50e),mtu_top,detailed route (one pass),-0.097,-0.812,-0.0234,,47410,,56 min at 8 threads; peak 41.3 GB; 20588 of 31850 reported markers in the west column; timing from the repair stage's extraction; hold -13.1 TT; skew 104.4 SS
036,2026-12-26,a3dc94f (RTL of fedb50e),mtu_top,repair on routes (two trials),,,,,,,slew 180 buffers; hold 256 buffers; setup +6.4 ps on the repair's parasitics; router stopped twice with DRT-1231 at u_ring/u_node/base_q[2][16]/SI and the process was killed for memory
036,2026-12-26,c3cd3f3 (RTL of fedb50e),mtu_top,final (route with markers),-0.097,-0.812,-0.0234,,47410,,flow extraction: hold -13.1 TT -23.4 FF; insertion 545.0 ps SS; skew 104.4 SS 84.8 TT 75.1 FF; GDS written; signoff not run
036,2026-12-26,c3cd3f3 (RTL of fedb50e),mtu_top,signoff (layout group),,,,,47410,17655,checkout of 40a5025; placement grid macros pass; lvs 2258 shorts; routing drc not run
037,2026-12-26,c4f7852 (RTL of fedb50e),mtu_top,detailed route (to the end),,,,,0,,placement tree and global route of run 036; five passes left 47410 9756 5955 159 0 markers; 146 min at 12 threads; peak 43.3 GB
037,2026-12-26,ebac137 (RTL of fedb50e),mtu_top,trim (flavour swaps),-0.0365,-0.0365,,,,17656,skew 104.2 to 85.0 ps at SS (snapshot gate root buffer SLVT to RVT); 70 setup swaps; SLVT 25.6% of 135161 cells; the first version lost the wires of 124 nets
037,2026-12-26,ebac137 (RTL of fedb50e),mtu_top,final,-0.0455,-0.0455,-0.0248,,0,17656,flow extraction: hold -14.4 TT -24.8 FF; insertion 544.3 ps SS; skew 85.0 SS 74.0 TT 68.8 FF; GDS written
037,2026-12-26,ebac137 (RTL of fedb50e),mtu_top,signoff (groups),-0.0324,-0.0324,-0.0248,,,17656,checkout of ebac137; lvs clean; design structure equiv crossings rtl placement grid parasitics corners pass; slew 1752 pins SS; power and ir (1.67%) on the first final; routing and drc not ended
038,2026-12-26,ae8fa25 (RTL of fedb50e),mtu_top,repair on the routes and its route,-0.0015,-0.0038,0.0089,,0,,repair of run 037 (184 slew and 248 hold buffers); router passes 3851 191 103 2 0 markers in 66 min at 12 threads; peak 43.0 GB; no DRT-1231
038,2026-12-26,ae8fa25 (RTL of fedb50e),mtu_top,final,-0.0015,-0.0038,0.0089,,0,,flow extraction: hold +17.8 TT +32.0 SS; insertion 544.3 ps SS; skew 85.0 SS 74.0 TT 68.8 FF; GDS written
038,2026-12-26,ae8fa25 (RTL of fedb50e),mtu_top,signoff (groups),0.0086,0,0.0089,,206,,checkout of ae8fa25; slack passes; lvs clean; slew 1389 pins SS; drc M9.W.5 at 206 bump pads on 673 of 3362 windows; own checks all pass (flat setup +8.6 hold +1.7 FF)
039,2026-12-26,c622560 (RTL of fedb50e),mtu_top,final (M9 bump pads removed),-0.0012,-0.0029,0.0089,,,,routed database of run 038; 448 pads removed; flow extraction skew 88.2 ps SS; first attempt stopped in the GDS step on two empty special wires
039,2026-12-26,c622560 (RTL of fedb50e),mtu_top,signoff (groups),,,,,,,checkout of c622560; lvs grid power pass; ir 1.71% VSS 1.41% VDD; drc passes (no rule beyond stock on 673 of 3362 windows)
040,2026-12-26,baf8475 (RTL of fedb50e),mtu_top,repair on the routes (trial),,,,,,,trimmed database of run 037; 209 of 259 buffers behind tie cells removed; 707 tie cells; 205 slew violations found against 148; 235 buffers; 1206 instances changed; route not run
041,2026-12-27,baf8475 (RTL of fedb50e),mtu_top,repair on the routes and its route (first attempt),,,,,,,repair as in run 040 (52 new scan-enable nets); router stopped twice with DRT-1231 in pass 2 after 6301 and 626 markers (u_ring limit_q[2][28]/SI then stat_data[154]/D); about 75 min an attempt; third attempt stopped
041,2026-12-27,077e4fe (RTL of fedb50e),mtu_top,repair on the routes and its route (second attempt),,,,,,,same repair with every signal net of a touched instance cleared (14838 wires); router stopped with DRT-1231 at the start of pass 2 after 26689 and 1620 markers (u_xbar g_queue[4] out[18]/SI on a cleared scan-enable net); stage returned to the form of run 038
042,2026-12-27,65ba234 (RTL of fedb50e),mtu_top,repair on the routes and full route,0.0059,0,0.0073,,0,,trimmed database of run 037; 707 tie cells; 135 buffers on 212 scan tree nets at 20% margin; 3035 hold buffers at 15 ps; every wire removed; router passes 47864 9156 5751 184 0 markers in 187 min at 12 threads; peak 43.0 GB
042,2026-12-27,f4dde7a (RTL of fedb50e),mtu_top,final,-0.0013,-0.0013,0.0076,,,,flow extraction: 114 slew misses over all corners (109 pins at SS in a scratch session; worst 0.393 ns); skew 88.3 ps SS; insertion 546.9 ps SS; stopped after its outputs in the fanout count (segmentation fault)
042,2026-12-27,f4dde7a (RTL of fedb50e),mtu_top,signoff (groups; partial),-0.0013,,0.0076,,,,copy of the final database; design structure equiv crossings rtl placement grid lvs macros power corners parasitics pass; slack: setup -1.3 ps SS on one path (1 of 27650 endpoints); electrical: slew 109 pins SS 51 TT 56 FF in both modes; routing drc ir clocks sdc constrained exceptions and own checks not ended at the record
043,2026-12-27,f4d9cf8 (RTL of fedb50e),mtu_top,flavour swaps on the routes,0.0192,0,0.0073,,,17953,routed database of run 042; 21 slew drivers and 1 setup cell to SLVT (24.9% SLVT); 108 to 80 pins over the slew limit at some corner on the stage's extraction; no cell restored for hold
043,2026-12-27,f4d9cf8 (RTL of fedb50e),mtu_top,final,0.0147,0,0.0076,,,,84 slew misses over all corners on the flow's extraction; skew 88.3 ps SS; insertion 546.9 ps SS
043,2026-12-27,f4d9cf8 (RTL of fedb50e),mtu_top,signoff (whole run),0.0147,0,0.0076,,,,lock design structure equiv rtl crossings placement grid macros lvs drc power parasitics corners pass; slack fails only on the stale pending row; electrical slew 66 pins SS 41 TT 56 FF in both modes; bench coverage mutants gatesim size open on their rows
044,2026-12-27,5045835 (RTL of fedb50e),mtu_top,routing check on strips and boxes,,,,,12,,final database of run 043; the check's own tile script: strip x 39.357-72.313 um 12 markers; same strip y 52-58 um 0; column x 41.8-47.8 um 5; 6 um square 0; one marker inside a continuous M2 rectangle in the GDS; tool fault
044,2026-12-27,d74769f (RTL of fedb50e),mtu_top,slew stage (route not ended),0.0192,0,0.0073,,,,swap database of run 043; 80 pins on 24 nets to 0 on estimates; 29 buffers 3 resized 3 port buffers; 15 cells moved off partition rows; 29 wires removed; machine replaced in pass 0 of its route
045,2026-12-27,275eda8 (RTL of fedb50e),mtu_bank,rebuild from a clean checkout and signoff,0.0306,0,0.0065,,0,19545.7,make -j 2 signoff from a new checkout; partition figures equal to run 111; signoff run: SIGNOFF OPEN 24 passed; open bench coverage mutants gatesim (two_stores); record 16 of 16
045,2026-12-27,275eda8 (RTL of fedb50e),mtu_top,rebuild from a clean checkout (through detailed route),,,,0,0,,placement +0.5 ps and global-route figures equal to run 036; router passes 47410 9756 5955 159 0 in 170 min at 12 threads; peak 43.6 GB; trim equal to run 037 (71 swaps; 17656 um2); repair stage ended (4077 instances changed); its route and later stages not ended at the record
045,2026-12-28,9ce8daf (RTL of fedb50e),mtu_top,repair route swaps and slew stage (rebuild),0.0192,0,0.0073,,0,,same build folder; repair route passes 47864 9156 5751 184 0 in 163 min at 12 threads equal to run 042; swap stage and slew stage equal to runs 043 and 044
045,2026-12-28,9ce8daf (RTL of fedb50e),mtu_top,slew stage route and final,0.0169,0,0.0074,,0,,router passes 906 35 12 0 in 97 min at 12 threads; peak 44.2 GB; final flow extraction 36 slew misses over all corners (84 in run 043); 32 pins SS 27 TT 29 FF in OpenSTA on the final SPEF; two new wire buffers at 0.405 and 0.377 ns input slew; scan enable of u_xbar/g_queue[7]; skew 88.3 ps and insertion 546.9 ps SS
045,2026-12-28,9ce8daf (RTL of fedb50e),mtu_bank,signoff again,0.0306,0,0.0065,,0,,make signoff in the same build folder; SIGNOFF OPEN 24 passed; open bench coverage mutants gatesim (two_stores); the chain was then stopped before the top's whole run
045,2026-12-28,9ce8daf (RTL of fedb50e),mtu_top,signoff --only slack electrical,0.0169,0,0.0074,,,,final database of the slew stage; slack 36 of 36 pass; electrical slew 32 pins SS 27 TT 29 FF in both modes worst 0.405 ns; check-router top floorplan and feed points pass; whole run and netlist own checks not run
046,2026-12-28,e8142ab,mtu_top,bench (before and after the RTL mend),,,,,,,signoff --only lock design bench: RTL of a884493 with the new bench fails axi_errors (policy fifo assertion) and reset_clk misses ring (trace_ready at the first edge of a clk reset); RTL of e8142ab passes 11 of 12 runs (two_stores open)
046,2026-12-28,27e7bda (RTL of 97c96fd),mtu_bank,rebuild from an empty build folder and signoff,0.0306,0,0.0065,,0,19545.7,figures of run 111 again; signoff run SIGNOFF OPEN 24 passed; open bench coverage mutants gatesim (two_stores); gatesim 22 of 24 with the new bench
046,2026-12-28,27e7bda (RTL of e8142ab),mtu_top,place,-0.0026,-0.0035,,,,16819,2 failing endpoints (u_bank3/evt_miss to evt_miss_q[3]; intake to translate); 127782 cells; SLVT 24.2%; early sign-off checks on the synthesized top pass
046,2026-12-28,27e7bda (RTL of e8142ab),mtu_top,cts,,,,,,,insertion 597.7 ps SS (estimate); skew 98.0 SS 101.2 FF (estimate); 1491 hold buffers
046,2026-12-28,27e7bda (RTL of e8142ab),mtu_top,route (global),-0.0800,-9.859,-0.0197,3,,,overflow 3 at the channel mouth between u_bank2 and u_bank3 on the spine; 6 delay stages; skew 68.1 ps SS 58.5 FF; insertion 524.0 ps SS; worst endpoints trace_data into u_intake and u_xbar/g_queue[6] outputs
046,2026-12-28,798339e (RTL of e8142ab),mtu_top,coverage and mutants without two_stores,,,,,,,copy of the configuration without test=two_stores; coverage 99.6% lines 99.3% branches; mutants 28 of 30 and 20 of 20 control; survivors 14 and 23 as on fedb50e
046,2026-12-29,6ad906f (RTL of e8142ab),mtu_top,route (detailed),-0.0595,-0.3436,-0.0233,,0,,rebuilt from an empty build folder with the placement tree and global-route figures above; router passes 44942 7987 5090 108 7 0 in 76 min at 12 threads; peak 42.9 GB; trim 94 cells to -19.0 ps SS
046,2026-12-29,6ad906f (RTL of e8142ab),mtu_top,repair stage and its route,0.0018,0,0.0124,,0,,4268 instances new moved or resized; 3170 hold buffers; route from the guides passes 45750 8446 5061 170 1 0 in 73 min
046,2026-12-29,6ad906f (RTL of e8142ab),mtu_top,swap slew stage and final,0.0149,0,0.0128,,0,,swap 78 cells to +15.1 ps SS; slew stage 25 pins on 23 nets; its route in a second attempt after DRT-1231 passes 725 25 17 0 in 37 min; final flow extraction 3 slew misses over all corners; skew 81.8 ps SS insertion 531.9 ps SS
047,2026-12-29,82ceadd (RTL of e8142ab),mtu_top,signoff (whole run),0.0133,0,0.0066,,0,17933,SIGNOFF FAIL on record (no row of the top yet); 22 checks pass with routing drc lvs slack and ir; routing 0 violations; 182 markers at 17 um tiles and 50 at 21.3 um none at both; all 232 judged false on merged metal; ir 0.29% without the partitions' power
047,2026-12-29,82ceadd,mtu_bank,signoff (whole run),0.0306,0,0.0065,,0,2927.4,SIGNOFF OPEN on the GDS of run 046; 24 checks pass with record and routing; open only bench coverage mutants gatesim on two_stores
047,2026-12-29,82ceadd (RTL of e8142ab),mtu_top,own checks on the sign-off netlists,-0.0087,-0.0159,-0.0159,,,,flat timing fails on port paths only (viol_data outputs at SS and trace_data inputs at FF against the port budget read flat); between registers +14.9 ps SS and +6.5 ps FF; scan shift 48 chains and reset check pass; insertion 531.9 ps skew 81.0 ps SS
047,2026-12-29,working tree between 82ceadd and ef1f42c (RTL of e8142ab),mtu_top,signoff (whole run with --record),0.0133,0,0.0066,,0,17933,SIGNOFF OPEN; record row written to runs/signoff.csv; 22 checks pass; routing again 0 violations and the same 232 markers; ir 1.71% VSS 1.41% VDD with 549.8 mW counting each partition at 64.77 mW
048,2026-12-30,1de4108,mtu_top,floorplan (4_pdn),,,,,,,metal_rules.py PASS; on the floorplan of ab7cf3e FAIL M7.W.3 at the 64 nm clk pin (495.504 0.3 um)
048,2026-12-30,1de4108 (RTL of e8142ab),mtu_bank,final (rebuilt from an empty build folder),0.0306,0,0.0065,,,,timing equal to run 111; metal_rules.py on the final GDS FAIL: M3.S.2 482 (21 nm from supply via pad ends) M2.S.2 2 M2.S.4 2 (8 nm) M2.S.6 2
048,2026-12-30,1de4108 (RTL of e8142ab),mtu_top,final (flow report; rebuilt from an empty build folder),0.0154,0,0.0117,,,,metal_rules.py on the final GDS FAIL: M3.S.2 3856 M2.S.2 61 M2.S.4 18 M2.S.6 18 (3904 in the partition copies); no width multiple; not signed off
049,2026-12-31,6d68d06 (RTL of e8142ab),mtu_bank,final (whole signoff run),0.0307,0,0.0060,,0,,router line-end rules on M2 and M3; metal_rules.py of fdea1d3 PASS on the final GDS (script of 743faea: 8 on standard-cell M2 pins; run 048: 488); SIGNOFF OPEN with only the two_stores items open
049,2026-12-31,7fc5fa2 (RTL of e8142ab),mtu_top,route (global),-0.1003,-11.602,-0.016,1,,,port budgets against both means from the tree on; partition sinks on their mean latency; shift -2.1 ps SS on the global routes (run 048: -80.0 ps TNS -9.86 ns)
049,2026-12-31,7fc5fa2 (RTL of e8142ab),mtu_top,detailed route and trim,0.0001,0,-0.0169,,0,,eight router passes to 0 markers in 84 min at 12 threads; metal_rules.py PASS on the top's own metal (DEF of the trimmed database); partition sinks 11.6 ps before the mean of all at SS
049,2026-12-31,7fc5fa2 (RTL of e8142ab),mtu_top,repair (before its route),-0.0037,,0.0150,,,,partition sinks 17.5 ps early at SS 18.0 ps at FF; 1 BUFx4 stage (26.5 ps SS 15.0 ps FF) in front of the partition root; estimate of the session; route not finished at the landing
052,2027-01-01,07d626f (RTL of e8142ab),mtu_bank,final (whole signoff run),0.0307,0,0.0060,,0,,rebuilt from an empty build folder with the flow of 07d626f: same figures as run 049; metal_rules.py PASS on the final GDS; SIGNOFF OPEN with only the two_stores items open
052,2027-01-01,07d626f (RTL of e8142ab),mtu_top,detailed route and trim,0.0001,0,-0.0169,,0,,same figures as run 049 at every stage to the trim; router 8 passes to 0 markers in 1 h 13 min at 12 threads
052,2027-01-01,07d626f (RTL of e8142ab),mtu_top,swap (after the repair stage's route),0.0150,0,0.0120,,0,,1 BUFx4 stage in front of the partition root; flat mean 3.6 ps after the top registers' at SS 2.7 ps before at FF; port budgets 3.6 ps tighter; skew 80.9 ps SS
052,2027-01-01,07d626f (RTL of e8142ab),mtu_top,final (flow report),0.0110,0,0.0121,,0,,metal_rules.py PASS on the final GDS with the eight partition copies (run 048: 3953 markers); insertion at most 545.4 ps skew 85.3 ps SS; port budgets 4.6 ps tighter; 4 slew pins by the flow; whole signoff run not run
