run,stage,wns_acq_ss_ns,wns_mon_ss_ns,wns_shift_ss_ns,tns_ns,hold_ns,overflow,drc,area_um2,instances,note
p01,place,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.135,not routed,not run,484636,40219,"CH_PAR 2, engine RTL still being written; det_clk +0.49; 16 unconstrained endpoints in acq and mon"
p02a,place,-1.423,not recorded,not recorded,-2.101,0.134,not routed,not run,485900,40744,"CH_PAR 2, density 0.60; det_clk +0.42; wire 2.854 m"
p02b,place,-1.423,not recorded,not recorded,-2.101,0.135,not routed,not run,not measured,not measured,"CH_PAR 2, density 0.45; det_clk +0.40; wire 3.139 m; reverted"
p03,place,-1.421,not recorded,not recorded,-2.103,0.134,not routed,not run,381427,31081,CH_PAR 1 count
p04,place,-1.422,not recorded,not recorded,-2.100,0.134,not routed,not run,489287,41317,CH_PAR 2 count; det_clk +0.38
p05,place,-1.421,not recorded,not recorded,-2.102,0.134,not routed,not run,598495,52214,CH_PAR 3 count
p06,place,-1.423,-1.423,not recorded,-2.102,0.134,not routed,not run,489815,41653,CH_PAR 2 with 5% synthesis margin; det_clk +0.83; acq and mon WNS from scan_in only
p07,place,-1.421,not recorded,not recorded,-2.103,0.134,not routed,not run,381292,30996,CH_PAR 1 count with the margin
p08,place,-1.421,not recorded,not recorded,-2.102,0.134,not routed,not run,598044,52295,CH_PAR 3 count with the margin
p09,place,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.134,not routed,not run,498474,42663,CH_PAR 2; chains end on det_clk flops known after reset; scan_in held by case analysis in acq and mon; controller regions; port 1 clocked; det_clk +0.30; wire 3.375 m
b01,cts,-2.300,not recorded,not recorded,not measured,-0.230,not run,not run,not measured,not measured,"first clock tree, stopped before repair; det_clk 5.33-6.12 ns at acq ss against 3.0-3.6; probes d400, d800 and A to E"
b02,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.090,76,0,not measured,not measured,"p09 placement; overflow in tracks over adjusted capacity, none short of tracks; det_clk 4.42-4.84 ns; electrical 18 of 28 (scan_en slew, port buffers)"
b03,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.104,not recorded,0,not measured,not measured,"controllers at their macros; port buffers and electrical mode; det_clk +0.101, 5.10-5.60 ns; clocks 26 of 27 (shift port skew 1.80 ns)"
b04,cts,not run,not run,not run,not run,not run,not run,not run,not measured,not measured,delay cells at the test muxes refused on kept cells (RSZ-3017); stopped
b05,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.101,not recorded,0,not measured,not measured,"scan_clk one buffer, no tree; det_clk +0.142, 5.08-5.58 ns; clocks 26 of 27 (shift port skew 1.5056 ns)"
b06,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.112,70,0,not measured,not measured,"delay cells at the smp_clk and axi_clk roots; det_clk +0.088, 5.10-5.61 ns; slack, electrical and clocks passed, sign-off hold 0.103"
s01,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.091,75,8,531694,44626,"clean build by make signoff; SIGNOFF FAIL on mutants, structure, power, ir, drc (npc.2) and record; det_clk 4.32-4.77 ns at ss; instances are placed cells without fill, decap and taps"
s02,signoff,0.895,2.396,2.043,0.000,0.092,101,0,520545,44342,"clean checkout of e0ad647; sign-off FAIL on clocks only (leg enable slew 151.6 ps at tt, shift port skew 4.48 ns); DRC 0, LVS pass; det_clk 5.24-5.64 ns; overflow is the last global route, 101 tracks over on 79 edges, none short"
b08-3,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.098,not recorded,0,not measured,not measured,"det_clk tree built by query, commit 5649d45; det_clk 3.488-4.165 ns at acq ss, skew 0.676 ns, duty 74 ps at tt"
b08-4,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,not recorded,not recorded,0,not measured,not measured,"one root buffer at the mux, balanced branches, commit b35519f; det_clk 3.121-3.618 ns acq, 3.098-3.595 ns mon, skew 0.496 ns"
b08-5,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.101,97,0,not measured,not measured,"chain pitch 800 um; det_clk 2.990-3.648 ns acq, skew 0.658 ns; reverted"
b08-7,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.092,213,0,not measured,not measured,"double width and spacing on 525 tree nets; det_clk 3.206-3.725 ns acq, skew 0.519 ns; reverted"
b08-8,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,not recorded,101,0,not measured,not measured,"double spacing on 82 trunk nets, padding 0.3 ns below the latest region; det_clk 3.010-3.614 ns acq, skew 0.604 ns; reverted"
b08-10,final,"positive, not recorded","positive, not recorded","positive, not recorded",0.000,0.090,103,0,not measured,not measured,"one delay chain per clock-mux leg, commit 320d266; det_clk 3.048-3.544 ns acq, 3.037-3.534 ns mon, skew 0.497 ns; clock tree check passes"
s03,signoff,0.000,0.000,0.000,0.000,0.091,103,0,525860,44295,"clean checkout of c86a0f9 by make signoff; setup slack is 0.000 where a scan lockup latch borrows, worst register paths +0.937 acq, +2.390 mon, +1.867 shift at ss; det_clk 3.048-3.544 ns acq, 3.037-3.534 ns mon; overflow is the last global route, 103 tracks over on 79 edges, none short"
b09-1,final,0.942,3.092,3.656,0.000,0.092,126,0,not measured,not measured,"no lockup latch after a falling-edge leg enable, 3 latches left and none borrows; det_clk 2.977-3.470 ns acq, 3.023-3.517 ns mon, skew 0.494 ns, below the window"
b09-2,final,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not measured,not measured,"b09-1 with regions padded to 0.12 ns below the latest; det_clk 2.972-3.510 ns acq, 3.003-3.540 ns mon, skew 0.538 ns; reverted"
b09-3,cts,not recorded,not recorded,not recorded,not recorded,not recorded,not routed,not run,not measured,not measured,"b09-1 with leaves padded to 3.22 ns at the clock tree stage; no leaf fell short on the estimate, so the tree equalled b09-1's; reverted"
b09-4,final,0.942,3.092,3.655,0.000,0.092,126,0,not measured,not measured,"b09-1 with 62 leaves below 3.06 ns padded in the ECO, commit 5cf2e65; det_clk 3.060-3.470 ns acq, 3.106-3.517 ns mon, skew 0.410 ns; clock tree check passes"
s04,signoff,1.074,3.147,3.778,0.000,0.082,126,0,533218,44412,"clean checkout of 1811cc8 by make signoff; SIGNOFF FAIL on one unlisted crossing in mon (PLL leg enable into u_pll_active_sync), switching checks stopped at a bench name clash; final DEF identical to b09-4"
s06,signoff,1.074,3.147,3.778,0.000,0.082,126,0,533218,44412,"clean checkout of 7a93975 by make signoff; SIGNOFF PASS, 29 passed with lock; every project check passed; det_clk 3.060-3.470 ns acq, 3.106-3.517 ns mon, skew 0.410 ns; no lockup latch borrows; overflow is the last global route, 126 tracks over on 101 edges, none short"
r101,release,1.074,3.147,3.778,0.000,0.082,126,0,533218,44412,"signoff run --release in the working tree at commit 8454348 on the build of s06; SIGNOFF PASS, 30 passed, lock and record included; mutants 26 of 30 and 18 of 20"
b10-1,cts,not recorded,not recorded,not recorded,not recorded,not recorded,not routed,not run,not measured,not measured,"ten SRAM gates (port 1 of line and event held low) as small gates on the shared gate trunk, commit cf11be4; regions padded to 3.874 ns, tree 3.436-4.279 ns by the flow's line"
b10-2,cts,0.311,3.634,3.140,0.000,-0.871,not routed,not run,not measured,not measured,"16 SRAM gates and 37 register gates (9ebab52), tree of 1.0.1; padded to 4.356 ns, tree 3.747-4.787 ns; hold before repair"
b10-6,cts,0.720,3.687,2.240,0.000,-0.627,not routed,not run,not measured,42920,"lane and arbiter register gates left out (80f8771), SRAM gates at leaf level, far ones on trunks; padded to 3.635 ns; arbiter gates latest"
b10-9,cts,0.840,2.669,1.328,0.000,0.100,not routed,not run,not measured,42920,"gate regions within 600 um, small-gate trunks on a buffer of their own (e4439f0); padded to 3.345 ns, tree 2.977-3.724 ns; SRAM pins 3.18-3.35 ns"
s07,signoff,0.671,2.514,0.459,0.000,0.111,not read,not run,not measured,42920,"clean checkout of e4439f0 by make signoff; stopped after the switching checks: clock tree check failed (2.918-3.605 ns acq, 2.983-3.670 ns mon, skew 0.687 ns: corner port-1 SRAM pins early, lane 0 vsync-match registers late), floorplan check lost chain 4 at a bufinv_8; every other project check before them passed"
s08,signoff,not recorded,not recorded,not recorded,not recorded,not recorded,not routed,not run,not measured,not measured,"clean checkout of 480e48c, stopped after its clock tree stage: every one-level gate on a trunk padded the regions to 3.522 ns (csr request gate 3.722 ns)"
s09,signoff,not recorded,not recorded,not recorded,not recorded,not recorded,not routed,not run,not measured,not measured,"clean checkout of 8440550, stopped after its clock tree stage: six leaves per gate made the arbiter gates latest, padded to 3.437 ns"
s10,signoff,not read,not read,not read,not read,not read,not read,not run,not measured,not measured,"clean checkout of eb745cd, stopped during the switching checks: det_clk 3.073-3.545 ns acq, 3.136-3.609 ns mon, skew 0.472 ns, 9 ps over the window in mon (register interface request gate); every project check before it passed"
s11,signoff,0.624,2.646,0.649,0.000,0.096,not read,0,545496,45037,"clean checkout of d384256 by make signoff; every project check passed (det_clk 3.053-3.530 ns acq, 3.117-3.594 ns mon, skew 0.477 ns; power 79.3 mW acq, 54.4 mon, 69.4 shift); SIGNOFF FAIL on crossings (PLL enable entry matched nothing) and clocks (axi_clk port skew 0.759 ns against 0.741); DRC 0, LVS 12 of 12, mutants 26 of 30 and 17 of 20, coverage 99.6% lines and 97.7% branches"
f01,final,not read,not read,not read,not read,not read,not read,not run,not measured,not measured,"working tree at c2df5cc (AXI gates and the crossing entry removed), flow to final and signoff --only crossings,clocks: clocks 27 of 27 (port skew met), the crossing is back unlisted, det_clk 3.068-3.712 ns acq, 3.085-3.728 ns mon; reverted by 2ab03f3"
s12,signoff,1.261,2.306,2.665,0.000,0.116,not read,0,547868,45059,"clean checkout of 0111172 by make signoff (idle mux leg held at its gate's output, AXI ungated registers delayed to the gated branches); SIGNOFF PASS afd, 29 passed (crossings 13 of 13, clocks 27 of 27, axi_clk port skew 0.076 ns); failed two project checks: clock tree (3.080-3.559 ns acq, 3.141-3.621 ns mon, arbiter channel registers) and the views self-test (SDC fault test spoiled the old hold pin)"
e01,final,1.137,2.237,2.574,0.000,0.120,not read,not run,not measured,not measured,"copy of s12's finished block through the ECO of ddd3595 and the final stage (flow figures): the eight arbiter gates fed from one buffer above their last inverter pair; clock tree check passed, 3.080-3.512 ns acq, 3.141-3.574 ns mon, skew 0.433 ns"
f02,final,0.569,2.240,2.395,0.000,0.109,not read,not run,485217,40405,"working tree at 0111172 with each FIFO entry gated by its own load enable (branch fifo-enable), flow to final (flow figures, instances at placement): synthesis 33,183 cells; clock tree check failed, 3.170-3.731 ns acq (register interface gates, lane correlator gates); not taken"
s13,signoff,not read,not read,not read,not read,not read,not routed,not run,not measured,not measured,"clean checkout of ddd3595, stopped at its clock tree stage once the SDC fault test was found to need f5d1f8a; a clean checkout of the FIFO variant on it was stopped with it"
s14,signoff,1.259,2.306,2.667,0.000,0.115,not read,0,547939,45071,"clean checkout of f5d1f8a by make signoff --record; every project check passed (det_clk 3.080-3.512 ns acq, 3.141-3.574 ns mon, skew 0.433 ns; power 79.2 mW acq, 54.5 mon, 69.6 shift); SIGNOFF PASS afd, 29 passed; DRC 0, LVS 12 of 12, mutants 26 of 30 and 17 of 20, coverage 99.6% lines and 97.7% branches; release run of 1.1; release bars on its build at f3ecd4c: SIGNOFF PASS afd, 30 passed"
p12,place,0.690,not recorded,not recorded,0.000,0.140,not routed,not run,483620,40447,"1.2 RTL (FIFO entries and four groups without hold multiplexers, synthesis 32,983 cells) placed in a build beside the working tree at 77c2099; ideal clocks"
t14,cts,not read,not read,not read,not read,not read,not routed,not run,not measured,not measured,"clock tree stage of 651f1e8 on run s14's placement (1.1 RTL), 4 threads: det_clk 3.068-3.450 ns acq, 3.072-3.454 ns mon over every sink at the tree stage (cts/window.rpt); figures of the trial stages before it are in runs/b11-area-and-centred-tree.rst"
s15,signoff,0.480,2.452,2.250,0.000,0.100,"269 tracks over the adjusted capacity on 214 gcell edges, 0 edges short of tracks",0,518899,43008,"clean checkout of 651f1e8 by make signoff --record; SIGNOFF FAIL afd, 28 passed, antenna failed (1 net into an SRAM address pin, side-area ratio 1341 against 400); project checks all passed except the clock tree check: det_clk 3.101-3.567 ns in acq and mon against 3.06-3.54 (tree stage 3.070-3.451), monitor within 0.2 ps of acq, skew 0.465 ns; ECO 48 leaf pads and 80 hold buffers; power 80.0/54.6/68.9 mW; synthesis 32,975 cells; flow's acq WNS at finish 0.266"
s16,views,0.271,2.429,2.242,0.000,0.107,"279 tracks over the adjusted capacity on 219 gcell edges",not run,not measured,not measured,"clean checkout of 1ad0008 (gates at the end of the gates' trunk made sdlclkp_4), flow figures at finish; det_clk 3.096-3.637 ns routed (clock tree check failed even the specification's 3.0-3.6); stopped during the project checks"
s17,views,0.258,2.430,1.960,0.000,0.110,"287 tracks over the adjusted capacity on 228 gcell edges",not run,not measured,not measured,"clean checkout of eaac93f (gate taps judged 0.15 ns later; 28 taps fed from higher up the gates' trunk), flow figures at finish; tree stage 3.006-3.451 ns, routed 3.029-3.699 ns with skew 0.670 ns; ECO 43 leaf pads and 203 hold buffers; stopped after its clock tree check"
a01,eco,not read,not read,not read,not read,not read,not read,0,not measured,not measured,"ECO of 5f178b7 on run s15's finish database, 8 threads, 121 s: 48 leaf pads and 80 hold buffers as in s15, then the DEF antenna check found _00682_ into u_engine.u_hist_line1.u_sram/addr0[0], put one diode beside it and routed it again; second round 0 violations, 0 router markers"
s18,signoff,not read,not read,not read,not read,not read,"as s15",not read,not measured,not measured,"clean checkout of 2f67b3e (s15's flow with the ECO's DEF antenna check) by make signoff --record: ECO put one diode on _00682_ and found no violation after; clock tree as s15 (3.101-3.567 ns); the sign-off command's antenna check found no violating net but failed on the now stale pending row afd:antenna; lock, design, size, structure, equiv, bench, grid, crossings, placement, routing, parasitics, electrical, slack, corners, coverage, power, rtl, macros, lvs and ir passed; clocks, exceptions, constrained, sdc, gatesim, drc, mutants and goals had not reported when this row was written"
t19,cts,not read,not read,not read,not read,not read,not routed,not run,not measured,not measured,"clock tree stage on run s15's placement with chain stages along a path round the macros (count from the straight distance), 6 threads: det_clk 3.102-3.583 ns acq; the lane 0 correlator gate fed from above its only inverter pair; not committed (runs/b12-spaced-clock-nets.rst)"
r01,final,not read,not read,not read,not read,not read,not read,not run,not measured,not measured,"t19 routed to the final stage, 8 threads: det_clk 3.105-3.944 ns at ss, skew 0.839 ns; the fed correlator gate latest, the register interface's request registers at 3.567 ns"
r02,final,not read,not read,not read,not read,not read,not read,not run,not measured,not measured,"run s15's clock tree stage database routed with det_clk nets of 200 um or more at double spacing on met3 and met4 (129 nets): det_clk 3.049-3.555 ns at ss; ECO 54 leaf pads; u_engine.u_hist_line2.u_sram/clk1 lowest"
r03,final,not read,not read,not read,not read,not read,not read,not run,not measured,not measured,"r02 with the gates on the gates' shared trunk made sdlclkp_4 (tree stage 3.070-3.451 ns): det_clk 3.047-3.520 ns at ss, skew 0.473 ns; ECO 60 leaf pads; u_engine.u_hist_line2.u_sram/clk1 3.119 ns at finish and 3.047 ns after the ECO"
r04,final,not read,not read,not read,not read,not read,not read,not run,not measured,not measured,"r03 with a second ECO pass on the ECO's extracted result: the pass padded trunk buffer det_tree_root_6, whose repair buffer the leaf walk took for a sink; det_clk 3.098-3.662 ns at ss"
r05,final,0.255,2.407,2.303,0.000,0.107,"299 tracks over the adjusted capacity on 234 gcell edges, 0 edges short of tracks",not run,not measured,not measured,"flow of 2b8de0c from run s15's placement, 8 threads, flow figures at the final stage: tree stage 3.070-3.451 ns (122 leaf pads), ECO passes 59 and 8 leaf pads, 87 and 28 hold buffers; det_clk 3.098-3.521 ns acq, 3.098-3.520 ns mon at ss, skew 0.423 ns, monitor within 0.8 ps of acq; clock tree check passed"
s19,signoff,0.480,2.452,2.250,0.000,0.100,"as s15",0,518901,43009,"clean checkout of 2a25263 (s15's flow with the ECO's DEF antenna check) by make signoff --record: SIGNOFF PASS afd, 29 passed; every project check passed but the clock tree check, det_clk 3.101-3.567 ns at ss as in s15; power 80.0 mW acq; not a release, record not committed"
t20,cts,not read,not read,not read,not read,not read,not routed,not run,not measured,not measured,"clock tree stage of 2f99e46 (flow of 5fba02c) on run s14's placement (1.1 RTL), 6 threads: det_clk 3.068-3.450 ns acq, 3.072-3.454 ns mon over every sink at the tree stage; 2 taps fed, 35 taps and 108 leaves padded, 3 leg steps"
s20,signoff,0.469,2.444,2.508,0.000,0.101,"299 tracks over the adjusted capacity on 234 gcell edges, 0 edges short of tracks",0,519557,43078,"clean checkout of 5fba02c by make signoff --record: every project check passed (det_clk 3.098-3.521 ns acq, 3.098-3.520 ns mon at ss, skew 0.423 ns); SIGNOFF FAIL afd, 28 passed, electrical failed: 2 pins over the 0.75 ns slew limit (0.97 ns) on the buffered tie net of the SRAM gates' test enables; ECO passes 59 and 8 leaf pads, 87 and 28 hold buffers; power 80.1 mW acq; record not committed"
r06,final,not read,not read,not read,not read,not read,"as s20",not run,not measured,not measured,"ECO of 65d3c6c and the stages after it on run s20's finish database, 8 threads: 14 tie cells in place of 13 buffers on tie nets; det_clk 3.098-3.520 ns acq, 3.097-3.519 ns mon at ss, skew 0.422 ns; the sign-off command's electrical check alone (--only electrical) passed, 28 of 28"
s21,signoff,0.469,2.444,2.511,0.000,0.101,"299 tracks over the adjusted capacity on 234 gcell edges, 0 edges short of tracks",0,519489,43081,"clean checkout of 65d3c6c by make signoff --record; SIGNOFF PASS afd, 29 passed; every project check passed: det_clk 3.098-3.520 ns acq, 3.097-3.519 ns mon at ss (tree stage 3.070-3.451), monitor within 0.8 ps of acq, skew 0.422/0.239/0.185 ns; ECO passes 59 and 8 leaf pads, 14 tie cells for 13 buffers, 87 and 28 hold buffers; power 80.1/54.7/69.0 mW; DRC 0, LVS 12 of 12, mutants 26 of 30 and 17 of 20, coverage 99.6% lines and 98.3% branches; release run of 1.2"
d01,final,as s21,as s21,as s21,as s21,as s21,as s21,not run,as s21,as s21,"clean checkout of 65d3c6c built to the final stage at the pinned threads in another folder: every stage's DEF, database, netlist and SPEF byte-identical to run s21's; only the GDS differed, in the time stamps of its library and 695 cells"
t21,cts,not read,not read,not read,not read,not read,not routed,not run,not measured,not measured,"spare cells placed on run s21's placement (77 logic groups, 59 flop pairs, 1,237 cells), spare gates treated as register clock gates, 4 threads: the gates' trunk grew from 25 gates in 27 regions to 72 in 45, 180 taps fed; det_clk 3.072-3.916 ns acq at the tree stage; not taken"
t22,final,0.214,2.603,1.818,0.000,0.108,"257 tracks over the adjusted capacity (met1 47, met2 187, met3 13, met4 10), 0 edges short of tracks",not run,not measured,43078,"t21 with each spare gate beside its nearest leaf buffer, 4 and 8 threads alike, flow figures at the finish stage, instances without the 1,237 spares: tree stage 3.061-3.450 ns; routed 3.104-3.586 ns acq (u_csr registers behind the gates' trunk 0.13 ns later than the tree stage); clock tree check failed"
t23,final,1.388,3.018,3.050,0.000,0.094,not read,not run,not measured,"43,476 by the place stage's count","release 1.2 flow with synthesis paths built 15% long (no spares), 4 threads, sign-off command's slack item (84 of 84 passed): synthesis 33,783 cells; placed netlist equivalent to the RTL; det_clk 3.109-3.572 ns acq (u_axi and u_csr registers behind the gates' trunk), clock tree check failed"
t24,final,1.016,3.081,2.090,0.000,0.102,"117 tracks on 102 gcell edges (met1 15, met2 92, met3 8, met4 2), 0 edges short of tracks",not run,not measured,43680,"spares, 15% synthesis paths and a 0.10 ns lower band for the gates on the gates' trunk, flow figures at the finish stage: tree stage 3.091-3.448 ns (36 taps fed); routed 3.111-3.673 ns (feed buffer padded twice by the ECO, which took an antenna diode on its net for a sink); clock tree check failed"
t25,final,1.200,3.198,2.283,0.000,0.098,as t24,0 router markers,not measured,43604,"t24 with antenna diodes skipped in the tree walks; sign-off command's structure, slack, power (acq 80.3 mW) and electrical items: electrical failed on 0.756 ns of slew at the u_axi take gate's clock pin, whose feed buffer stood 1,900 um away; det_clk 3.111-3.509 ns acq, 3.112-3.510 mon, skew 0.398/0.257/0.186 ns; clock tree check passed"
t26,final,1.148,3.204,2.101,0.000,0.099,"159 tracks on 138 gcell edges (met1 21, met2 131, met3 5, met4 2), 0 edges short of tracks",0 router markers,not measured,43563,"t25 with feed buffers kept within 1,700 um of their taps (commit aeab33a): sign-off command's structure, electrical, slack and clocks items passed; det_clk 3.111-3.513 ns acq, 3.112-3.514 mon, skew 0.402/0.245/0.183 ns; clock tree check passed; 1,251 spares (2.79%)"
g01,global route,not read,not read,not read,not read,not read,"393 tracks on 279 edges (met1 309, met2 29, met3 54, met4 1)",not run,not measured,not measured,"run s21's flow with both level-event channels soft-blocked whole, 4 threads: tree stage skew 0.801 ns"
g02,global route,not read,not read,not read,not read,not read,"109 tracks on 85 edges (met1 42, met2 55, met3 9, met4 3)",not run,not measured,not measured,"run s21's flow with the north level-event channel held to 25% density between its mouths: tree stage skew 0.539 ns, acq setup 0.457 ns after the tree"
g03,global route,not read,not read,not read,not read,not read,"216 tracks on 143 edges (met1 78, met2 119, met3 13, met4 6)",not run,not measured,not measured,g02 with the box stopped at the event0 controller region: tree stage skew 0.645 ns
g04,global route,not read,not read,not read,not read,not read,"242 tracks on 173 edges (met1 20, met2 207, met3 5, met4 10)",not run,not measured,not measured,g02 with the controller region cut out of the box: tree stage skew 0.482 ns
g05,global route,not read,not read,not read,not read,not read,"97 tracks on 77 edges (met1 47, met2 39, met3 10, met4 1)",not run,not measured,not measured,"run s21's flow with both level macros 55.66 um west (channel 277.8 um): tree stage skew 0.549 ns, acq setup 1.080 ns after the tree"
g06,global route,not read,not read,not read,not read,not read,"101 tracks on 86 edges (met1 41, met2 40, met3 17, met4 3)",not run,not measured,not measured,g05 with 30% density over 110 um at level0's north-east corner: tree stage skew 0.560 ns
g07,global route,not read,not read,not read,not read,not read,"134 tracks on 106 edges (met1 57, met2 55, met3 17, met4 5)",not run,not measured,not measured,"t24's flow with g05's macro shift: tree stage 3.085-3.687 ns, skew 0.603 ns"
g08,global route,not read,not read,not read,not read,not read,"433 tracks on 300 edges (met1 18, met2 407, met3 2, met4 6)",not run,not measured,not measured,t24's flow with 40% density over the crossing of the east channel and the middle band: tree stage 3.075-3.622 ns
g09,global route,not read,not read,not read,not read,not read,"104 tracks on 88 edges (met1 38, met2 57, met3 7, met4 2)",not run,not measured,not measured,t24's tree stage database routed with met2 adjusted 0.30
g10,global route,not read,not read,not read,not read,not read,"56 tracks on 46 edges (met1 33, met2 12, met3 8, met4 3)",not run,not measured,not measured,t24's tree stage database routed with met2 adjusted 0.25
g11,global route,not read,not read,not read,not read,not read,as t24,not run,not measured,not measured,"t24's tree stage database routed with a limit of 150 congestion rounds: the router stopped after ten, once every edge had free tracks (GRT-9010)"
s22,signoff,1.148,3.204,2.101,0.000,0.099,"159 tracks on 138 gcell edges (met1 21, met2 131, met3 5, met4 2), 0 edges short of tracks",0,532720,43563,"clean checkout of 87574ea by make signoff --record, same layout as t26: SIGNOFF FAIL afd, 28 passed, crossings failed (a scan lockup latch behind u_axi.u_axi_flag_back_sync.stage_q[0]); every project check passed (det_clk 3.111-3.513 ns acq, 3.112-3.514 mon; power 80.2/54.7/69.0 mW); 1,251 spares; a second clean build of the same flow (079005e, s23 and d02) gave the same final DEF and GDS"
s23,signoff,as s22,as s22,as s22,as s22,as s22,as s22,not run,as s22,43563,clean checkout of 079005e (s22 with the structure check's fault test picking an SRAM clock pin by name) by make signoff --record: final DEF and GDS identical to s22's; stopped during the project checks once s22's crossing failure was read
d02,final,as s22,as s22,as s22,as s22,as s22,as s22,not run,as s22,43563,"second clean build of 079005e to the final stage at the pinned threads: final DEF sha256 528b0bf9...a7331929 and GDS 99807710...ed96111bb, the same as s23's (and s22's)"
s24,signoff,"0.951 (flow, finish stage)",2.653 (flow),3.094 (flow),0.000,not read,"133 tracks on 118 gcell edges (met1 11, met2 117, met3 2, met4 3), 0 edges short of tracks",not run,not measured,43695,"clean checkout of a55b0ff (no synchronizer stage before a lockup latch) by make signoff --record, stopped after the flow and views: det_clk 3.109-3.547 ns acq, 3.105-3.544 mon at ss (lane 0 correlator registers 0.085 ns later than the tree stage's 3.462), over the release window; crossings passed (signoff --only crossings, 13 of 13); 1,234 spares"
s25,cts,not read,not read,not read,not read,not read,not routed,not run,not measured,not measured,"clean checkout of 467b074 (gates on trunks of their own fed to a 3.42 ns ceiling), stopped at the tree stage: feeding made the lane 0 correlator gate later (3.399 to 3.525 ns), tree stage 3.078-3.589 ns"
s26,signoff,not read,not read,not read,not read,not read,as s24,not read,not measured,43695,"clean checkout of 885d85c (467b074 taken back, the flow of s24) by make signoff --record, the fallback while s27 and s28 ran: same layout as s24; the clock tree check failed (3.109-3.547 ns acq) and every other project check that ran passed; stopped before the sign-off command once s28's tree passed"
s27,eco,not read,not read,not read,not read,not read,"181 tracks on 161 gcell edges, 0 edges short of tracks",not run,not measured,not measured,"clean checkout of 58edd43 (register gates on trunks of their own made sdlclkp_4): tree stage 3.074-3.410 ns, skew 0.336 ns; stopped in the ECO's second pass, whose diode for a DEF antenna violation on an SRAM address pin took a name the first pass had used"
d03,final,as s28,as s28,as s28,as s28,as s28,as s28,not run,as s28,43511,"second clean build of b54848c to the final stage at the pinned threads, in another folder: final DEF sha256 21c1825b...3497772c and GDS ef72a7a7...97b96, the same as run s28's"
s28,signoff,1.297,2.767,2.860,0.000,0.104,"181 tracks on 161 gcell edges (met1 24, met2 145, met3 9, met4 3), 0 edges short of tracks",0,537560,43511,"clean checkout of b54848c by make signoff --record: every project check passed (19 of 19; det_clk 3.110-3.500 ns acq, 3.106-3.496 mon, skew 0.390/0.227/0.161 ns; power 81.0/55.0/69.3 mW); SIGNOFF FAIL afd, 28 passed, antenna failed on _00681_ at u_hist_line1's addr0[0] (met4 side-area ratio 724.67 against 400) despite six ECO diodes; 1,234 spares; record not committed; a second build (d03) gave the same DEF and GDS"
d04,signoff-subset,1.285,not read,not read,0.000,0.100,"485 tracks on 402 gcell edges, 0 edges short of tracks",not run,not measured,not measured,"working-tree build of the first new RTL (arbiter rule, a shared slot limit): tree stage 3.074-3.636 ns; the sign-off command's antenna, slack, clocks and electrical checks passed, and antenna found nothing under the pending row of run s28"
s29,checks,not read,not read,not read,not read,not read,"417 tracks on 345 gcell edges, 0 edges short of tracks",0,not measured,41828,"clean checkout of 609fc90 by make signoff --record, stopped after the timed switching run: clock tree check failed at 3.106-3.797 ns acq (skew 0.691 ns) behind 20 gate trunks; bench-long 14 of 14, switching RTL and netlist passed, timed ss 6.168/6.178 ns"
t31,final,not read,not read,not read,not read,not read,"1,626 tracks on 977 gcell edges",0,not measured,not measured,"two gates a channel in the arbiter: tree stage 3.071-3.655 ns, routed 3.098-3.718 ns (skew 0.620 ns), lane 1 correlator in two clusters"
t32,final,not read,not read,not read,not read,not read,"1,488 tracks on 972 gcell edges",0,not measured,41824,"t31 with the large spread gate split at the middle: tree stage 3.068-3.448 ns, routed 3.110-3.502 ns (skew 0.392 ns); final DEF sha256 1c033690...e07031c6 and GDS f2915928...e46c53bb3"
s30,checks,not read,not read,not read,not read,not read,"1,488 tracks on 972 gcell edges",0,not measured,41824,"clean checkout of 375d777 by make signoff --record, stopped in bench-long: the same DEF and GDS as t32, clock tree check passed, floorplan check failed (1,322 spares, 3.06% of the placed instances)"
t33,final,not read,not read,not read,not read,not read,"1,551 tracks on 1,039 gcell edges",0,not measured,41824,"spare groups made redundant removed (9 groups, 63 cells; 1,259 spares, 2.92%): routed 3.103-3.554 ns, the flow of run s31"
t34,final,not read,not read,not read,not read,not read,as t33,not run,not measured,41824,"t33 with the split halves fed to the hub ceiling: tree stage 3.069-3.524 ns, routed 3.103-3.640 ns; taken back"
t35,final,not read,not read,not read,not read,not read,as t33,not run,not measured,41824,"t33 with late leaves split in the ECO above 3.50 ns: second pass found them at 3.56-3.58 ns, routed 3.102-3.680 ns; taken back"
t36,final,not read,not read,not read,not read,not read,as t33,not run,not measured,41824,"t33 with the split at the widest gap (596 and 350 registers): tree stage 3.068-3.405 ns, routed 3.111-3.478 ns acq and 3.114-3.480 ns mon (skew 0.367/0.212/0.163 ns), clock tree check passed; commit 63a323b"
s31,signoff,1.334,2.710,4.104,0.000,0.101,"1,551 tracks on 1,039 gcell edges, 0 edges short of tracks",0,546210,44150,"clean checkout of 23e4d96 by make signoff --record, stopped in its sign-off command; the sign-off command beside it without --record: SIGNOFF FAIL afd, 29 passed, failed only record (against release 1.2's record); project checks failed: clock tree (3.103-3.554 ns), timed switching at ff (3 interconnect entries not applied), its self-test, and gating (references of the old function, mended in d0e474e); power 81.2/55.0/69.9 mW; mutants 26 of 30, 19 of 20; record not written"
s32,final,not read,not read,not read,not read,not read,"1,413 tracks on 929 gcell edges, 0 edges short of tracks",0,not measured,not measured,"clean checkout of 2c3967a to the final stage (the widest-gap split of commit 63a323b): det_clk 3.111-3.478 ns acq, 3.114-3.480 mon, skew 0.367/0.212/0.163 ns, clock tree check passed; timed switching ss 6.168/6.178 ns passed, ff 6.162/6.184 ns failed coverage on negative fall delays of 14 repair inverters on driven nets, 13 of them clamped (mended in 24bedd3); final DEF sha256 bdb4ac40...dc1369106 and GDS 16d5e36e...65912a75e7"
s33,checks,not read,not read,not read,not read,not read,as s32,not run,not measured,not measured,"clean checkout of 9fdf3eb by make signoff --record, stopped in bench-long once run s32 had shown the ff coverage miss; every check before it passed"
s34,signoff,1.783,2.664,3.336,0.000,0.102,"1,413 tracks on 929 gcell edges, 0 edges short of tracks",0,548012,44485,"clean checkout of 24bedd3 by make signoff --record: every project check passed (23 of 23; det_clk 3.111-3.478 ns acq, 3.114-3.480 mon, skew 0.367/0.212/0.163 ns; timed switching ss 6.168/6.178 ns, ff 6.162/6.184 ns; self-test 2.922 ns); SIGNOFF PASS afd, 29 passed, record written; power 81.4/55.1/69.9 mW; mutants 26 of 30, 19 of 20; placed count 44,485 over the release target of 44,412; final DEF and GDS those of s32"
r14,release,1.783,2.664,3.336,0.000,0.102,"1,413 tracks on 929 gcell edges, 0 edges short of tracks",0,548012,44485,"signoff run --release on the build of s34 in its checkout at commit 0715f7b (s34's record committed); SIGNOFF PASS afd, 30 passed, lock and record included"
s35,checks,not read,not read,not read,not read,not read,not read,not run,not measured,not measured,"clean checkout of 607994c (spare cover of 470b866, tree rules of 2330ddc) by make signoff --record, stopped in the timed switching check: clock tree check failed (det_clk 3.108-3.609 ns acq, as trial d11); xprop, SRAM port, scan, clock self-tests, floorplan (50 of 50), long runs (18 of 18) and RTL and netlist switching passed"
s36,signoff,1.453,2.672,3.295,0.000,0.096,"342 tracks on 295 gcell edges, 0 edges short of tracks",0,542816,44477,"clean checkout of 503deb4 by make signoff --record: every project check passed (det_clk 3.107-3.464 ns acq, 3.098-3.456 mon, skew 0.357/0.239/0.182 ns; timed switching ss 6.168/6.178 ns, ff 6.150/6.196 ns; self-test 3.055 ns); SIGNOFF PASS afd, 29 passed, record written; power 82.1/55.4/69.8 mW; mutants 26 of 30, 18 of 20; coverage 99.7/98.4%; placed count 44,477 over the release target of 44,412; spares 1,088"
r15,release,1.453,2.672,3.295,0.000,0.096,"342 tracks on 295 gcell edges, 0 edges short of tracks",0,542816,44477,"signoff run --release on the build of s36 in its checkout at commit 5895a19 (s36's record committed); SIGNOFF PASS afd, 30 passed, lock and record included"
e01,final,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not recorded,not measured,not measured,"first layout of 5c13d2b (pulse sliced against no sync tip ignored) in the working tree's build; det_clk 3.106-3.656 ns acq, 3.095-3.645 mon at ss, clock tree check failed; 31 gates on the shared trunk"
e03,final,1.166,2.698,4.239,0.000,0.106,"240 tracks on 216 gcell edges, 0 edges short of tracks",0,549210,44827,"8eeddc7 (late shared-trunk tap gets a trunk of its own) in the working tree's build; det_clk 3.107-3.501 ns acq, 3.102-3.497 mon, skew 0.395 ns; tree stage 3.054-3.435 ns; sign-off --only logic, timing and layout checks passed; 1,093 spares (2.38%)"
s37,signoff,1.360,2.788,4.952,0.000,0.099,"240 tracks on 216 gcell edges, 0 edges short of tracks",0,549212,44827,"clean checkout of 54e5a50 by make signoff --record: every project check passed, 23 of 23 (det_clk 3.107-3.501 ns acq, 3.102-3.497 mon, skew 0.395/0.236/0.197 ns; timed switching ss 6.166/6.180 ns, ff 6.156/6.190 ns; self-test 2.734 ns; long runs 24 of 24); SIGNOFF PASS afd, 29 passed, record written; power 83.83/55.92/69.96 mW; IR 0.069% acq; mutants 26 of 30, 18 of 20; coverage 99.7/98.4%; placed count 44,827 over the release target of 44,412; spares 1,093"
r16,release,1.360,2.788,4.952,0.000,0.099,"240 tracks on 216 gcell edges, 0 edges short of tracks",0,549212,44827,"signoff run --release on the build of s37 in its checkout at commit c3bd755 (s37's record committed); SIGNOFF PASS afd, 30 passed, lock and record included"
t44,bench,not run,not run,not run,not run,not run,not routed,not run,not run,not run,"signoff --only lock,design,bench,coverage,mutants on 44d3e52 (single_broad and monitor_sd added): SIGNOFF PARTIAL, 5 passed; coverage 1438/1443 lines, 603/613 branches; mutants 26 of 30, 18 of 20; bench 166 s"
