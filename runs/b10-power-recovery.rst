Power recovery: SRAM clock gates and register clock gates
=========================================================

Release 1.0.1 (run s06) took 111.9 mW in acquisition at tt, against 85.0 mW
for release 1.1. The sign-off command's power report of that run
(``power/instances.tsv``, workload ``test=workload,seed=2``) was broken down
by group and by unit with ``scripts/power_breakdown.py``:

.. code-block:: text

    Group                              mW
    SRAM                            30.30
    clock network                   18.64
    sequential                      21.48
    combinational                    1.48
    SRAM, fixed per macro           40.00
    total                          111.89

    Unit                                              mW    SRAM   clock     seq  flops
    (clock tree)                                  18.519   0.000  18.519   0.000      0
    u_engine.u_hist_line0 .. line3 (each)          4.490   4.490   0.000   0.000      0
    u_engine.u_hist_level0, level1 (each)          3.117   3.117   0.000   0.000      0
    u_engine.u_event0, event1 (each)               3.051   3.051   0.000   0.000      0
    u_engine.u_sched                               1.873   0.000   0.000   1.873    475
    u_engine.g_line[0..3] (each)                   1.515   0.000   0.000   1.515    401
    u_engine.g_level[0..1] (each)                  1.339   0.000   0.000   1.339    345
    u_engine.g_lane[0..1].u_lane.u_sync_sep        1.292   0.000   0.000   1.292    387
    u_engine.g_event[0..1] (each)                  0.726   0.000   0.000   0.726    191
    u_engine.u_arbiter                             0.573   0.000   0.018   0.555    369
    u_axi                                          0.497   0.000   0.000   0.497    199
    u_engine.g_lane[0..1].u_lane.u_burst_corr      0.497   0.000   0.002   0.494   1067
    gen_fifo[0..7].u_fifo (each)                   0.382   0.000   0.000   0.382    263

Synthesized logic cells carry no unit name, so combinational power is not
split by unit, and the clock tree's buffers are one line. In monitor
(66.4 mW) the SRAMs took 10.2 mW, the clock network 7.1 mW and the registers
8.7 mW; in shift (76.2 mW) 7.6, 7.2 and 12.9 mW.

Cause
-----

Every SRAM clock pin toggled on every ``det_clk`` cycle, and the macros'
Liberty charges each rise and fall whatever the selects are: 13.8 pJ on the
2 KB line macros, 9.6 pJ on the level macros and 9.4 pJ on the event macros,
which is 2.24, 1.55 and 1.52 mW per pin at 81 MHz. The activity of the same
run shows how seldom the ports are selected in acquisition:

========== ====== ======================= ============================
Macro      Pins   Port 0 selected          Port 1 selected
========== ====== ======================= ============================
line (4)   2      1.1% of cycles           never
level (2)  2      32.6%                    32.4%
event (2)  2      0.6%                     never
========== ====== ======================= ============================

The registers are mostly clock-pin power: 4,622 flops with an asynchronous
reset at 3.3 uW each and 4,819 without at 1.2 uW each. The groups already
behind clock gates (the correlators, 1,067 flops each) take 0.46 uW a flop.

Expected savings
----------------

Each figure is an estimate from the typical Liberty and the s06 activity.

================================================ ============ =================
Change                                           Expected acq Measured acq, s11
================================================ ============ =================
line macros clocked only when selected           17.7 mW      17.69 mW
event macros clocked only when selected          6.0 mW       6.04 mW
level macros clocked when either port selected   2.2 to 4.1   4.17 mW
register clock gates, as first planned           10.2 mW      see below
================================================ ============ =================

The level figure depends on how often the two ports are selected in the same
cycle: at the three-cycle cadence each write meets the read of the next
sample, which gives the upper figure.

Design review
-------------

The plan was reviewed before layout (``doc/design_review.rst``, findings P1
to P8). Two findings changed the design: a port keeps its row open until its
own next edge, so both clocks of a level macro take every edge that selects
either port (P1), and port 1 of the line and event macros, never selected,
is clocked with port 0 instead of being held low, so its select flop cannot
keep a random row open from power-up (P2). All 16 SRAM clock pins are
therefore gated, none tied. ``make check-sram-ports`` and its self-test
cover both.

Clock tree stage
----------------

Each attempt was judged at the clock tree stage (placement parasitics, acq at
ss, midpoint of early and late arrival). The tap figure is the latest region
or gate before padding, which sets the padding target 0.2 ns below it, and
the flow's own line gives the derated early and late ends.

=== ============================================================ ============ ======================= ==================================
#   Change                                                       Padded to    Flow's insertion (ns)   Result
=== ============================================================ ============ ======================= ==================================
--  release 1.0.1 (run s06)                                      3.323        2.923 to 3.714          routed 3.060 to 3.470
1   ten SRAM gates as small gates on the shared gate trunk       3.874        3.436 to 4.279          late
2   sixteen SRAM gates and 37 register gates, same tree          4.356        3.747 to 4.787          late
3   2, each SRAM gate on a trunk of its own beside its pin       4.190        3.732 to 4.611          late
4   3, legal side search, two-level small gates on trunks        4.070        3.616 to 4.488          late
5   4, SRAM gates fed at leaf level, far ones sdlclkp_4          4.039        3.540 to 4.568          late
6   5, lane and arbiter register gates left out (RTL)            3.635        3.156 to 4.031          late
7   6, gate regions of eight gates                               not read     not read                late (arbiter gates 3.75 to 3.83)
8   6, gate regions within 600 um                                3.410        2.938 to 3.856          near
9   8, small-gate trunks on a buffer of their own, reach 50 um   3.345        2.977 to 3.724          kept
=== ============================================================ ============ ======================= ==================================

In attempts 1 to 5 the latest sinks were the corner port-1 SRAM pins (their
gates sit about 430 um away, round the die-edge strips) and the registers
behind the new two-level gates of the lane units, whose registers sit at
their consumers (the sync separator's stream registers spread over 1,800
to 3,700 um of leaf wire). Leaving those groups ungated (attempt 6) took the
padding down by 0.4 ns. The arbiter's gates, unchanged since 1.0.1, then
came out 0.55 ns later at their inputs than in 1.0.1 (2.53 against 1.99 ns),
because the hub that feeds the small gates served ten gate regions, and its
root buffer drove 13 loads against seven. Wider gate regions (attempt 8) and
one buffer for the trunks of the smaller gates (attempt 9) brought both back.
In attempt 9 the SRAM pins land at 3.18 to 3.35 ns.

Routed tree
-----------

Clean-checkout runs (``make signoff``) judged the routed tree with the clock
tree check, on the final DEF and its extracted SPEF at ss.

===== ======== ========================== ========================== ======= =========================================================
Run   Commit   acq (ns)                   mon (ns)                   Skew    Latest and earliest sinks, and the change after it
===== ======== ========================== ========================== ======= =========================================================
s07   e4439f0  2.918 to 3.605             2.983 to 3.670             0.687   early: corner port-1 SRAM pins (gates 430 um from the
                                                                             pin, 0.3 ns earlier than estimated); late: lane 0
                                                                             vsync-match registers behind a buffered gate on the hub.
                                                                             ECO pads early SRAM gates, trunk for that gate.
s08   480e48c  not routed                 not routed                 --      stopped at the tree stage: a trunk for every buffered
                                                                             gate padded the regions to 3.522 ns
s09   8440550  not routed                 not routed                 --      stopped at the tree stage: six leaves per gate made the
                                                                             arbiter gates latest (3.437 ns)
s10   eb745cd  3.073 to 3.545             3.136 to 3.609             0.472   late: the register interface's request gate, whose
                                                                             trunk hung on the small gates' buffer; ECO made it a
                                                                             sdlclkp_4 (-11 ps). Register-gate trunks moved to the root.
s11   d384256  3.053 to 3.530             3.117 to 3.594             0.477   window met; late: lane 0 correlator registers
===== ======== ========================== ========================== ======= =========================================================

Runs s07 and s10 were stopped once the clock tree check had failed, and s08
and s09 once their tree stage showed a later tree. Monitor runs 0.064 ns
behind acquisition throughout, because the crystal leg of the mux is the
longer one, so the window's top is set in monitor. Run s11 meets it with
6 ps to spare there, which is the margin that this release leaves.

Measured power
--------------

Run s11 (commit d384256, clean checkout), tt, each mode's workload, split by
``scripts/power_breakdown.py`` from the sign-off command's instance tables of
runs s06 and s11 (mW, the 40 mW for the SRAMs left out of the groups):

============= ========= ====== ============= ====== =========== ===== ======= =====
Mode          Total s06 s11    SRAM s06, s11        Clock s06, s11    Registers s06, s11
============= ========= ====== ============= ====== =========== ===== ======= =====
acq           111.9     79.3   30.30         2.35   18.64       17.34 21.48   18.10
mon           66.4      54.4   10.17         1.17   7.05        6.29  8.71    6.46
shift         76.2      69.4   7.57          0.11   7.15        8.63  12.91   12.90
============= ========= ====== ============= ====== =========== ===== ======= =====

Every goal of release 1.1 is met in s11: 79.3 mW against 85.0 in acq, 54.4
against 57.0 in mon and 69.4 against 70.0 in shift. In shift the register
gates are held open by ``scan_en``, and the 128 FIFO entry gates add clock
power on the ``scan_clk`` tree (+1.5 mW), so shift gains from the SRAMs
alone. The shift margin is 0.6 mW.

Register clock gates
--------------------

The first plan gated 14 groups behind 149 gates, for 10.2 mW by the estimate
(per-flop power of s06 and 1.9 uW per sink of clock tree, times the share of
cycles gated off). The lane and arbiter groups were left out to hold the
``det_clk`` window (clock tree stage, above). The AXI slave's gates broke the
``axi_clk`` port skew in run s11; removing them (c2df5cc) moved the
``det_clk`` tree out of its window, so they stayed (2ab03f3). Measured as the change of each
unit's power from s06 to s11 in acq:

=========================================== ========= ============ ============
Group (gates)                               Registers Expected acq Measured acq
=========================================== ========= ============ ============
scheduler slip counters and lane counts (3) 296       1.61 mW      1.08 mW
register interface request and answer (2)   86        0.49 mW      0.32 mW
AXI slave, both clock sides (4)             169       0.66 mW      0.41 mW
sample FIFO entries (128, smp_clk)          1,536     2.37 mW      1.44 mW
det_clk tree behind the gates                         in the above 1.61 mW
=========================================== ========= ============ ============

Left ungated, with the reason:

* Histogram controllers' pipelines (S1 to H2, read data, scan and register
  answers, 3,676 flops): load every cycle, no load enable.
* Sync separator state and stream (412 flops), edge-fraction divider (242),
  line-period registers (186), lane result (108), arbiter held results (108):
  load on the sample cadence or less often, but their registers sit at their
  consumers, up to 3,700 um of leaf wire apart, and with their gates the
  ``det_clk`` tree came out above its window (attempts 2 to 5).
* Input stages, scheduler state machine and counters, FIFO pointers and
  synchronizers: load most cycles or are small.

Not checked
-----------

The savings are estimates from the typical SRAM Liberty, which charges every
clock edge alike whatever the selects are, and from activity without cell
delays. The measured figures above are run s11's. The release run of 1.1,
s14 (record of the sixth pass), differs from s11 by the constraints' hold on
the idle mux leg, the ``axi_clk`` branch balancing and the ECO gate feed, and
gave 79.2 mW in acquisition, 54.5 mW in monitor and 69.6 mW in shift.
