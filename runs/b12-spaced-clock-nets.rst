Spaced clock nets and a second ECO pass
=======================================

Run s15 routed the ``det_clk`` tree at 3.101 to 3.567 ns at ss, 27 ps over
the release's 3.54 ns, while its clock tree stage had put every sink at 3.070
to 3.451 ns. This record gives the trials that found the cause and the three
changes that brought the routed tree inside 3.06 to 3.54 ns. Each trial ran
the flow of its change from a copy of run s15's placement (or of its clock
tree stage database where only later stages changed), at 8 threads, in a
build beside the working tree, and was judged by ``make check-clock-tree`` on
its final database. None of them is a sign-off run.

Where the estimate and the route part
-------------------------------------

For each clock net of run s15, the wire capacitance of the tree stage's
placement estimate was set against that of the final extraction at ss. Over
all clock nets the routed sum is 10% above the estimate, but single nets
part much more, and the long ones both ways:

.. code-block:: text

    Net (run s15)                  estimate   routed   routed length
    det_tree_chain_0_clk           0.160 pF   0.254    1,427 um
    det_tree_chain_2_clk           0.193      0.281    1,546
    det_tree_chain_27_clk          0.120      0.193    1,043
    det_tree_chain_6_clk           0.142      0.195    1,120
    det_tree_chain_20_clk (r01)    0.162      0.109      834

A fit of the routed wire capacitance of the tree's nets over 200 um against
their routed length per layer gives about 0.20 fF/um on met1 and met2,
0.18 on met3 and 0.14 on met4, with 12% rms error per net; the estimate uses
0.215 for met3 and 0.148 for met4. So no single scale on the layers would
have foretold the late branch. The nets that came out heavy run through the
channels between the macro columns, where the router led them round the
level macros (``det_tree_chain_27_clk`` 1,043 um for inverters 650 um apart)
and packed signal wires beside them.

Trials
------

================ ============================================== ================ ===================
Trial            Change                                         Tree stage (ns)  Routed at ss (ns)
================ ============================================== ================ ===================
s15              release flow of 651f1e8                        3.070 to 3.451   3.101 to 3.567
t19              chain stages placed along a path round the     3.102 to 3.583   not routed
                 macros
r01              t19, routed                                    3.102 to 3.583   3.105 to 3.944,
                                                                                 skew 0.839
r02              s15's tree stage; det_clk nets of 200 um or    3.070 to 3.451   3.049 to 3.555
                 more routed at double spacing on met3, met4
r03              r02 with the gates on the gates' shared trunk  3.070 to 3.451   3.047 to 3.520
                 made sdlclkp_4 (the change of run s16)
r04              r03 with a second ECO pass on the ECO's own    3.070 to 3.451   3.098 to 3.662
                 extracted result
r05              r04 with the tree walks passing repair         3.070 to 3.451   3.098 to 3.521 acq,
                 buffers (the flow of commit 2b8de0c)                            3.098 to 3.520 mon
================ ============================================== ================ ===================

t19 and r01: a chain whose straight course crossed a macro placed its stages
along the shortest rectilinear path round the macros' halos, so that the
estimate would price the wire that the router lays. With the stage count
taken from the path's length (a first form of t19), the middle of the lane 0
correlator gate's sinks came out at 3.547 ns; with the count from the
straight distance, as before, at 3.422 ns, with its latest sinks still over
the band's ceiling. The stage then fed the gate from above its only inverter
pair, so one clkbuf_16 drove the rest of the way (1,490 um once routed).
Routed, that gate's registers came out at 3.944 ns, and the register
interface's request registers stayed at 3.567 ns. The change was not
committed.

r02: the spacing rule took the late branch from 3.567 to 3.555 ns and made the
far SRAM gates' long trunks faster; the ECO padded 54 leaves, and the port 1
clock of ``u_engine.u_hist_line2.u_sram`` was left at 3.049 ns.

r03: with the spacing, the stronger gates that had routed worse alone in run
s16 (3.096 to 3.637 ns) brought the top to 3.520 ns (the register
interface's stored registers); skew 0.473 ns. The same SRAM clock pin stayed
below the window: at the finish stage it measured 3.119 ns, above the ECO's
3.10 ns floor, and after the ECO 3.047 ns, as the extracted capacitance of
its gate's 504 um output net fell from 0.087 to 0.066 pF with the wire
unchanged. Across all other sinks the ECO moved the unpadded ones by at most
20 ps.

r04: the second ECO pass padded that gate, but also ``det_tree_root_6``, a
trunk buffer: the first pass's repair had put plain buffers on a long tree
net, and the walk down ``det_clk`` took such a buffer's input, at 1.944 ns,
for a sink. That put the far SRAM branch at 3.662 ns.

r05: every walk down the tree (sinks of a tap, leaves, long nets) now passes
clock gates and every buffer, inverter and delay cell. The tree stage padded
122 leaves (118 before), the first ECO pass 59 leaves and 87 hold buffers, the
second 8 leaves and 28 hold buffers. Routed, the tree is at 3.098 to 3.521 ns
in acquisition and 3.098 to 3.520 ns in monitor at ss, with a skew of
0.423 ns and monitor within 0.8 ps of acquisition at every sink; the clock
tree check passed. The flow's own worst setup slack in acquisition at the
finish of the final stage was +0.255 ns.

Tie nets
--------

Run s20, a clean checkout of 5fba02c, passed every project check with the
tree at 3.098 to 3.521 ns, but the sign-off command's electrical check failed
on two pins: ``load_slew11404``, a buf_4 that the repair at placement had put
on the tie net of the SRAM clock gates' test enables, drove 1,008 um of
routed wire (580 um apart) at 0.97 ns of slew against 0.75 ns. The flow's
timing sees no transition on a constant net, so none of its repairs saw it;
in run s19 the same buffers drove shorter routes. Commit 65d3c6c makes the ECO
give every load behind a buffered tie net a tie cell of its own and remove
the buffers. On run s20's finish database (trial r06) it put in 14 tie cells
for 13 buffers, the tree stayed at 3.098 to 3.520 ns, and the sign-off
command's electrical check alone passed, 28 of 28.

Both placements
---------------

The clock tree stage of the release flow (commit 5fba02c), with the same
scripts on both placements, at ss over every sink:

=================== ============================== ==============================
Placement           Acquisition                    Monitor
=================== ============================== ==============================
1.1 RTL (trial t20) 3.068 to 3.450 ns, skew 0.382  3.072 to 3.454 ns, skew 0.382
1.2 RTL (run s20)   3.070 to 3.451 ns, skew 0.381  3.074 to 3.454 ns, skew 0.381
=================== ============================== ==============================

On the 1.1 placement (run s14's, at 6 threads) the stage fed 2 taps and
padded 35 taps and 108 leaves; on the 1.2 placement (run s20, at 8 threads)
it fed 2 taps and padded 31 taps and 122 leaves. The legs took 3 steps of the
crystal leg's gate on both. The routing, which the changes above are about,
was run on the 1.2 placement only.

Run s21
-------

Run s21, ``make signoff SIGNOFF_ARGS=--record`` of commit 65d3c6c from a
clean checkout beside the working tree, is the release run of 1.2. It passed
every project check and the sign-off command:

.. code-block:: text

   SIGNOFF PASS afd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_clock_tree: acq ss_100C_1v60 7609 sinks (16 SRAM) insertion 3.098 to 3.520 ns skew 0.422 ns
   check_clock_tree: mon ss_100C_1v60 7609 sinks (16 SRAM) insertion 3.097 to 3.519 ns skew 0.422 ns
   check_clock_tree: ss_100C_1v60 monitor against acquisition at 7609 sinks, at most -0.8 ps

===================================== ===================== =====================
Figure                                Run s14 (release 1.1) Run s21 (release 1.2)
===================================== ===================== =====================
Synthesized cells (sign-off's count)  35,147                32,975
Placed instances                      45,071                43,081
Cell area                             547,939 um2           519,489 um2
Power at tt, acq / mon / shift        79.2 / 54.5 / 69.6 mW 80.1 / 54.7 / 69.0 mW
Setup at ss, acq / mon / shift        +1.259 / +2.306 /     +0.469 / +2.444 /
                                      +2.667 ns             +2.511 ns
Hold (ff)                             0.115 ns              0.101 ns
``det_clk`` at ss, acq                3.080 to 3.512 ns     3.098 to 3.520 ns
``det_clk`` at ss, mon                3.141 to 3.574 ns     3.097 to 3.519 ns
Skew, ss / tt / ff                    0.433 / 0.259 / 0.204 0.422 / 0.239 / 0.185
Global route, over adjusted capacity  369 tracks, 281 edges 299 tracks, 234 edges
===================================== ===================== =====================

The ECO's step reports of the run count what each step changed:

.. code-block:: text

   eco (first pass)
   eco: det_clk leaf pads      59 cells added, 59 cells padded
   eco: tie cells (13 buffers removed) 14 cells added
   eco: slew and load repair   4 cells added
   eco: setup repair           0 cells added
   eco: hold repair            87 cells added
   eco: 189 cells added or changed in all, 326 nets routed again
   eco: DEF antenna round 1    0 pins in violation, 0 diodes added
   eco_again (second pass)
   eco: det_clk leaf pads      8 cells added, 8 cells padded
   eco: tie cells (0 buffers removed) 0 cells added
   eco: slew and load repair   0 cells added
   eco: setup repair           0 cells added
   eco: hold repair            28 cells added
   eco: 40 cells added or changed in all, 73 nets routed again
   eco: DEF antenna round 1    0 pins in violation, 0 diodes added

Every power goal is met (85.0, 57.0 and 70.0 mW); the shift margin is about
1 mW. The worst setup slack in acquisition is +0.469 ns (+0.480 ns in run
s15); which path sets it in this run was not read. DRC found nothing, LVS matched 12 of 12, the antenna check found no violation,
and the mutants check caught 26 of 30 and 17 of 20 in control logic, the same
draw as s15. Its record is ``runs/signoff.csv``.

Release bars
------------

With the record committed (release commit 737d8b5), ``signoff run
signoff/afd.toml --release`` in the working tree on run s21's build
(``build/signoff/afd.release``, 8 threads) gave:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS afd: 30 passed; not applicable: frozen, rebuilt, levels, faults

While the bars ran, ``.ci/run`` passed in a clean checkout of f5f7274 (2
passed, 0 failed), the last commit before the release commit, which
changes only documents and records.
