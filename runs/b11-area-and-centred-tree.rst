Area recovery and a centred det_clk tree
========================================

Release 1.1 (run s14) placed 45,071 instances against 44,412 in release
1.0.1, and its ``det_clk`` tree met its window only through ECO steps after
placement, with 26 ps to spare at the top in monitor. The changes toward
release 1.2 take the area back in the sample FIFOs and build the tree to the
middle of its window at the clock tree stage. Run s15 met the area and leg
targets but routed the tree 27 ps over the release's window and failed the
sign-off command's antenna check on one net, so 1.2 is not released.

Hold multiplexers
-----------------

Each of the 1,536 sample FIFO entry bits kept a hold multiplexer behind a gate
that was enabled by its write slot (``valid_q`` and the slot), while the entry
loaded on ``write_now`` and the slot. The gate now carries the load enable
itself, and the entry loads on every edge that the gate passes.
``scripts/find_hold_muxes.py`` then opened, for every register behind a 1.1
gate, its D input and the gate's enable together, with the register's reset
held inactive, and called a hold redundant where it can never be selected
while the enable is true. On the netlist with the FIFO change it found 122
such bits in four groups, and none after the changes below. Each change only
drops the register's ``if``, and no gate enable changed.

================================================= ============== ========
Change                                            Synthesis      Removed
================================================= ============== ========
Release 1.1 (run s14)                             35,147 cells
FIFO entries gated by their own load enable       33,183         1,964
Register interface request fields (53 bits)       33,154         29
AXI slave request copy (51 bits)                  33,096         58
Scheduler lane counts (5 bits)                    33,052         44
Vertical-sync matcher index and run counters      32,983         69
================================================= ============== ========

Each synthesis run optimizes the whole design again, so the smaller figures
carry some noise (53 request bits took 29 cells). The candidates that were
kept: the AXI slave's request, response and done gates, whose registers load
on a narrower condition that would need inputs or registers of other units in
the enable (against review row P7), the register interface's answer gate and
stored registers (the byte-strobe merge is function), the correlator gate
(one enable for 946 registers with different loads), the arbiter's channel
gates, the slip counters and the matcher's event registers. The bench passed
12 of 12 on the changed RTL, and the sign-off command's mutant check gave 26
of 30 and 17 of 20, the same figures as release 1.1. The survivors are not
all the same ones, since the draw follows the RTL.

The gating check (``make check-gating``, the verification guide's register
clock gates section) proves every gated unit equal to its ungated reference.

Clock mux legs
--------------

In run s14, monitor reached every sink about 60 ps after acquisition. The
routed root path in each mode showed why:

.. code-block:: text

    Stage (late, ss)                     acq (PLL leg)   mon (crystal leg)
    source pin                           0.041           0.032
    test mux NAND (func)                 0.101           0.115
    test mux NAND (out)                  0.132           0.163
    leg gate                             0.116           0.127
    mux NAND (out)                       0.097           0.115
    det_clk test mux, both NANDs         0.207           0.212
    at the root                          0.694           0.764

The placer had put the crystal leg's test mux output NAND 27 um from its
input NAND, so the weak NANDs drove 32 um and 34 um of wire where the PLL
leg's drove 10 and 24 um. The legs also enter the mux's output NAND on
different pins. The clock tree stage now places each leg's cells in a mirrored
column above the clock pins and steps the earlier leg's gate outward until the
root arrivals agree within 5 ps. On the placement of run s14 the mirrored
columns alone left 32 ps (0.773 ns against 0.805 ns at the root), and ten
steps of about 3 ps closed it. The legs are balanced again after the leg
enable clocks are buffered, because that buffering takes the enable flops'
wires off the legs and moves the root by about 0.15 ns.

Tree at the clock tree stage
----------------------------

The 1.1 stage padded every region to 0.2 ns below its latest region, so the
tree sat wherever its latest branch put it, and the ECO then strengthened and
fed the late gates. The new stage brings every tap's sinks into a band round
the window's middle (3.13 to 3.47 ns): a tap whose latest sink is after the
band climbs its own branch by inverter pairs, and a tap whose earliest sink is
before it is padded, each judged over all its sinks. Leaves that a wide tap
keeps near the window's bottom get a pad driver. The stage repairs slew and
load first, since the repair buffers long tree wires and moves their sinks by
up to 0.1 ns.

Ideas that were run on both placements and dropped, with the window over every
sink at ss in acquisition:

============================================== ================ ================
Stage variant                                  1.1 placement    1.2 placement
============================================== ================ ================
1.1 stage (run s14's tree stage database)      3.101 to 3.471   not run
Feed buffers at the nearest early net          3.046 to 3.731   3.042 to 3.859
 (sample of 12 sinks per tap, target 3.30)
Inverter pairs in the gate subtrees            3.050 to 4.086   3.033 to 4.210
Climb past the trunk buffers (single buffer    2.950 to 3.548   2.949 to 3.521
 on the long wire, 0.58 ns slew at the gate)
Band judged on every sink, pads rounded up     3.033 to 3.450   3.054 to 3.521
Band, pads never past the floor                2.970 to 3.450   2.966 to 3.451
============================================== ================ ================

The first three rows ran on a placement of the FIFO change alone, the last
two on the placement of the 1.2 RTL. The correlator gates set the top: a
gate, its buffer, a mid level and a leaf take 1.5 to 1.6 ns from the gate's
input to its registers, and they hang on trunks of their own from the root.
The inverter pairs made that 1.9 ns (clkinv_16 inputs load the gate), and a
single buffer from the root drove 1,300 um at 0.58 ns of slew, which slows
the gate itself. Neither was kept. Rounding the pads up raised a wide region
(263 sinks, 3.26 to 3.52 ns) past the band, so pads now stop below the
floor and the leaves left near the window's bottom get a pad driver each.

The stage of the release (commit 651f1e8), with the same scripts on both
placements, at ss over every sink:

=================== ============================== ==============================
Placement           Acquisition                    Monitor
=================== ============================== ==============================
1.1 RTL (run s14)   3.068 to 3.450 ns, skew 0.382  3.072 to 3.454 ns, skew 0.382
1.2 RTL (run s15)   3.070 to 3.451 ns, skew 0.381  3.074 to 3.454 ns, skew 0.381
=================== ============================== ==============================

On the 1.1 placement the stage fed 2 taps, padded 35 taps and 105 leaves; on
the 1.2 placement (run s15) it fed 2 taps, padded 31 taps and 118 leaves. The
legs took 3 steps of the crystal leg's gate on both.

Routed
------

Run s15, the release run, routed the tree at 3.101 to 3.567 ns at ss in both
modes, with monitor within 0.2 ps of acquisition at every sink and a skew of
0.465 ns. The ECO padded 48 of 542 leaves that routing had made early and
added 80 hold buffers. The top misses the release's 3.54 ns. Per group of
registers, the routed arrival against the tree stage's estimate:

.. code-block:: text

    Group (registers)                    tree stage max  routed max  mean shift
    u_engine.u_csr.addr_q (request)          3.435           3.567      +0.129
    u_engine.u_csr.burst_min_q (stored)      3.401           3.555      +0.152
    u_engine.u_csr.burst_start_q (stored)    3.381           3.541      +0.157
    u_engine.u_arbiter.g_channel             3.399           3.522      +0.120
    u_engine.g_lane.u_lane (correlators)     3.451           3.487      +0.031
    u_engine.u_sched.skipped (slip gate)     3.242           3.449      +0.203
    u_engine.u_hist_line3.u_sram/clk1        3.239           3.461      +0.223

Routing put the sinks behind the register and SRAM gates 0.11 to 0.22 ns
later than the estimate, while half of all sinks moved by less than 0.03 ns
and nine in ten by less than 0.13 ns. The weak gates at the end of the gates'
trunk drive their leaves straight, and their trunk's inverters drove up to
46% more capacitance once routed (det_tree_chain_27: 0.160 pF estimated,
0.234 pF routed). That trunk's nets were routed round the crowded middle of
the die: ``det_tree_chain_27_clk`` took 1,043 um and ``det_tree_chain_26_clk``
957 um, where the chain's inverters stand about 650 um apart. Keeping the
trunks straight in routing, or allowing for the detour at the tree stage, is
not done.

Two fixes were tried, each in a clean run of its own, and both routed worse:

======= ======= ================================================ ===================
Run     Commit  Change at the tree stage                         Routed at ss
======= ======= ================================================ ===================
s15     651f1e8 (release)                                        3.101 to 3.567 ns
s16     1ad0008 gates at the end of the gates' trunk made        3.096 to 3.637 ns
                sdlclkp_4
s17     eaac93f gate taps judged 0.15 ns later, so 28 of them    3.029 to 3.699 ns,
                climbed the gates' trunk by feed buffers          skew 0.670 ns
======= ======= ================================================ ===================

The stronger gates load their trunk's last inverter more and are no faster at
a single leaf, and the feed buffers each drive a long wire from the trunk to
their gate, which routing stretched further. Both runs were stopped after
their clock tree check, and commit 3f14fbd returned the flow to that of
651f1e8. The window's top is listed in ``signoff/pending``.

Run s15
-------

``make signoff SIGNOFF_ARGS=--record`` of commit 651f1e8 from a clean
checkout, beside the working tree:

===================================== ===================== =====================
Figure                                Run s14 (release 1.1) Run s15
===================================== ===================== =====================
Synthesized cells (sign-off's count)  35,147                32,975
Placed instances                      45,071                43,008
Cell area                             547,939 um2           518,899 um2
Power at tt, acq / mon / shift        79.2 / 54.5 / 69.6 mW 80.0 / 54.6 / 68.9 mW
Setup at ss, acq / mon / shift        +1.259 / +2.306 /     +0.480 / +2.452 /
                                      +2.667 ns             +2.250 ns
Hold (ff)                             0.115 ns              0.100 ns
``det_clk`` at ss, acq                3.080 to 3.512 ns     3.101 to 3.567 ns
``det_clk`` at ss, mon                3.141 to 3.574 ns     3.102 to 3.567 ns
Skew, ss                              0.433 ns              0.465 ns
Global route, over adjusted capacity  369 tracks, 281 edges 269 tracks, 214 edges
===================================== ===================== =====================

The sign-off command gave SIGNOFF FAIL with 28 passed: ``antenna`` failed on
net ``_00682_`` into ``u_engine.u_hist_line1.u_sram/addr0[0]``, whose met4
side area is 1341 times the pin's gate area against a limit of 400. The
layout tool's own antenna check, by which the routing and ECO stages repair,
computes the same ratio on that net (1347) but allows 2778 there, so it found
no violation and no diode went in. OpenROAD's check on run s15's final DEF
found that one net and no other in 25 s. Commit 5f178b7 makes the ECO run that
check on its own DEF and put a diode beside each failing pin. On run s15's
finish database the ECO then added one diode on ``_00682_``, routed it again
with no router marker, and its second round found no violation (121 s for the
whole ECO). In run s18, a clean checkout of 2f67b3e, the ECO did the same
(one diode, then no violation), and the sign-off command's antenna check found
no violation. That check still failed, on the pending row that listed the net
(nothing failed under it), and the row was then removed. The worst setup
slack in acquisition fell from +1.259 ns to +0.480 ns. In the flow's final
timing the worst path lies inside a correlator, from its multiplier product
to its accumulator, launched at 3.62 ns and captured at 3.29 ns with the
derates, and the synthesis of that netlist met the clock with 0.22 ns to
spare by its own estimate. Every project check passed but
the clock tree check. The gating proofs passed on all seven units in that
run, and the mutant and coverage figures are in the verification
guide. The record that the run wrote to ``runs/signoff.csv`` was not
committed, since the run is not a release.
