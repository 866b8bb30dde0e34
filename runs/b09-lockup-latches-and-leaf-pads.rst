Lockup latches on the launching clock, and leaf pads
====================================================

Run s03 signed off with a worst setup slack of 0.000 ns in every mode. The
path ran from a clock-mux leg enable to the lockup latch that followed it in
its chain (acq, ss):

.. code-block:: text

    9.4803 v u_clocks.u_det_mux.pll_en_q[1]$_DFF_NN0_/CLK_N (sdfrtn_1)
   10.2239 ^ scan_lockup_0_2/D (dlxtn_1)
    6.4185 v scan_lockup_0_2/GATE_N (dlxtn_1)
    4.1455   time borrowed from endpoint (max 5.8295)

The leg enable flops are clocked through one delay chain per leg, about
3 ns into the tree, but the latch after them stayed on the raw leg, so it
opened before its data could arrive. Read on the s03 database with
``report_checks -format full_clock_expanded`` to each latch's D pin at ss, the
two leg latches borrowed 4.19 and 4.92 ns in acq and mon and 5.32 and 5.31 ns
in shift. The three other latches, on the ``smp_clk`` and ``axi_clk`` builder
trees, sat within 0.15 ns of their launching flop's clock and borrowed
nothing.

Cause and fix
-------------

A falling-edge flop launches half a cycle ahead of the rising-edge flop after
it, so it needs no lockup latch, and one on its own clock would open with the
launch and borrow the whole path. The scan stage now places a latch only where
a chain changes tree on the same edge, which leaves three latches. The finish
stage writes ``lockup-latches.rpt`` with each latch's path, both clock arrivals
and any borrowing in every mode at ss.

The placement moved with the two cells, and the routed ``det_clk`` tree fell
below the 3.0 ns floor. The early end was set by leaves of one to eight sinks
in padded regions. Compared leaf by leaf with the routed figures, the clock
tree stage's placement estimate put those leaves 0.10 to 0.19 ns later than
routing did, so padding at that stage could not see them. The ECO now measures
every leaf on the extracted parasitics and puts a pad driver
(``clkbuf_8``) in front of each leaf whose sinks reach below 3.06 ns in acq at
ss.

Attempts
--------

Each started from the same synthesis and floorplan. Routed figures come from
``make check-clock-tree`` on the final DEF and its SPEF (acq and mon at ss).

=== =============================================== ================ ================ ======= ==========
#   Change                                          det_clk acq (ns) det_clk mon (ns) Skew    Result
=== =============================================== ================ ================ ======= ==========
1   no latch after a falling-edge flop              2.977-3.470      3.023-3.517      0.494   below floor
2   1, regions padded to 0.12 ns below the latest   2.972-3.510      3.003-3.540      0.538   reverted
3   1, leaves padded to 3.22 ns at the tree stage   same as 1        same as 1        0.494   no leaf padded, reverted
4   1, leaves below 3.06 ns padded in the ECO       3.060-3.470      3.106-3.517      0.410   window met
=== =============================================== ================ ================ ======= ==========

In attempt 2 a padded region overshot and became the latest, while the early
leaves stayed where they were. Attempt 4 padded 62 of 542 leaves; the ECO
added or changed 159 cells and routed 255 nets again.

Figures of attempt 4
--------------------

The finish stage on the final database, at ss, worst setup +0.942 ns (acq),
+3.092 ns (mon) and +3.655 ns (shift), and hold at ff +0.092 ns. No lockup
latch borrows in any mode. The clock gating checks at the leg gates (setup and
hold, ns):

==== ====== ======= =======
Mode Corner Setup   Hold
==== ====== ======= =======
acq  ss     1.580   3.751
acq  ff     4.344   1.252
mon  ss     13.502  3.409
mon  ff     16.053  1.137
==== ====== ======= =======

The sign-off command's slack, electrical, clocks, routing, antenna and
placement checks passed on this layout; the full sign-off run is recorded in
the fourth sign-off pass.
