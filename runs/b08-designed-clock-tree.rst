det_clk tree built by query
===========================

det_clk must reach every sink 3.0 to 3.6 ns after ``pll_clk`` or ``xtal_clk``
at ss_100C_1v60, with at most 0.6 ns of skew. Every tree from the tree builder
missed the window (5.24 to 5.64 ns in run s02, 4.32 to 4.77 ns in s01, 3.78 to
4.18 ns at best in study b07), and moved by up to 0.8 ns with small netlist
changes. These runs replace the builder on det_clk by a tree that the clock
tree stage builds from the placed sinks (``flow/clock_tree.tcl``), and keep the
builder for ``smp_clk`` and ``axi_clk``. The latency budget that the last of
them follows is derived in the specification, section det_clk tree.

Every attempt started from the placement of commit e0ad647 (run s02), which the RTL and
placement of this revision share. Figures marked CTS are the clock tree
stage's own estimate (placement wires, midpoint of early and late arrival at
ss, twelve sinks sampled per region). Figures marked routed are from
``scripts/check_clock_tree.tcl`` on the final DEF and its extracted
parasitics, as ``make check-clock-tree`` runs it.

Attempts
--------

1. **Spine of buffer stations.** A clkbuf_16 station every 600 um up the
   channel east of the level macros, branch buffers from each station to taps
   of 8 leaves, leaves of 20 sinks, and each clock gate hung on a branch as a
   tap. CTS: 2.24 to 9.37 ns (late arrival). Each station drove 0.40 to
   0.58 pF of branch wire and took 1.0 to 1.15 ns. The correlator gate
   (sdlclkp_2) drove eight mid-level buffers directly, 0.22 pF at 1.7 ns of
   slew, and took 1.58 ns.
2. **Spine of inverters.** clkinv_16 stages every 450 um (0.16 to 0.24 ns
   each), an inverter at every odd stage driving its band, and a binary tree
   of clkbuf_16 from the band to the taps. CTS: taps at 2.67 to 4.51 ns. A
   band inverter drove 22 branch loads (0.49 pF), and the branch trees were
   four to seven buffers deep, about 0.35 to 0.55 ns a level.
3. **Regions and inverter chains** (commit 5649d45). Leaves of up to 30 sinks
   on clkbuf_16, regions of up to 24 leaves within 1,000 um, each with one
   driver and at most one branch level, and clkinv_16 chains from the root to
   the regions, halved by the longer side of their spread at each branch.
   Gates with 100 registers or more got a trunk of their own, and the other
   gates one shared trunk to the middle of the die, with their inputs directly
   on chain ends. Routed: 3.488 to 4.165 ns in acq, skew 0.676 ns (over the
   0.6 ns limit), duty-cycle distortion 72 ps at tt (limit 70). The mux NAND
   drove the six trunk root buffers itself (0.060 pF, 0.49 ns of slew), which
   put 0.25 ns on every sink and slowed each root buffer by another 0.15 ns.
   Delay cells in front of a region driver's 38 fF input added 0.3 ns more
   than their tables, so padded regions ended above the latest one.
4. **Attempt 3 with a single root buffer at the mux**, three trunk root buffers
   for the ungated regions, two buffers beside each large gate, branch trees
   of equal depth, a buffer in front of each padded region driver with the
   delay cells ahead of it, and padding to 0.2 ns below the latest region.
   Routed: 3.121 to 3.618 ns in acq, 3.098 to 3.595 ns in mon, skew 0.496 ns,
   duty-cycle distortion at most 23 ps. The latest sinks were the lane 1
   correlator (3.47 to 3.61 ns), the north-east line controller region (3.35
   to 3.59 ns) and the lane 0 correlator (3.40 to 3.59 ns).
5. **Attempt 4 with a chain pitch of 800 um** in place of 650 um. A clkinv_16
   stage costs about 0.128 ns plus its wire, so a longer stage should cover
   the distance in less time. CTS: latest region 3.50 ns against 3.575 ns.
   Routed: 2.990 to 3.648 ns, skew 0.658 ns. The longer chain nets took
   detours that the estimate did not see, and the spread grew. Reverted.
6. **Two root buffers at the mux** and a finer fanout below the large gates.
   CTS: latest region 3.625 ns, later than attempt 4. Stopped before
   routing and reverted.
7. **Attempt 4 with double width and spacing** on 525 tree nets (chains,
   roots, region drivers, branches and leaves). Routed: 3.206 to 3.725 ns,
   skew 0.519 ns. The wider wires added more area capacitance than the
   spacing took off. Reverted.
8. **Attempt 4 with double spacing only** on the 82 chain, root and region
   driver nets, and padding to 0.3 ns below the latest region. Routed: 3.010
   to 3.614 ns in acq and 2.995 to 3.599 ns in mon, skew 0.604 ns. The two
   correlator gates were the latest (3.42 to 3.61 ns and 3.45 to 3.59 ns),
   then the north-east line controller region (3.33 to 3.57 ns), and every
   other region ended by 3.50 ns. The deeper padding put the earliest sinks
   at 3.0 ns.

9. **A root buffer of its own for the large gates' trunks**, each trunk
   starting with an inverter, and five trunk root buffers for the regions.
   CTS: latest region 3.657 ns and the lane 1 correlator 3.614 ns, both later
   than attempt 4. The second root buffer drove three inverter inputs, and
   the NAND two root buffers. Stopped before routing and reverted.
10. **Attempt 4 with one delay chain for both leg enable flops of a leg**
    (commit 320d266). Each clock-mux leg net also carries every ``det_clk``
    sink, and it had driven two delay chains, a lockup latch and the leg gate
    (0.024 pF). With one chain per leg the load fell to 0.018 pF and the leg
    NAND from 0.186 to 0.153 ns, which with the slew it passes on took about
    0.07 ns off every sink. Routed: **3.048 to 3.544 ns in acq and 3.037 to
    3.534 ns in mon, skew 0.497 ns, duty-cycle distortion at most 17 ps**.
    The project's clock tree check passes.

Routed figures
--------------

========= =========================== =============== =============== ========= =========
Attempt   Change                      acq ss (ns)     mon ss (ns)     Skew (ns) Duty (ps)
========= =========================== =============== =============== ========= =========
s02       tree builder                5.242 to 5.638  5.246 to 5.641  0.395     27
3         regions and chains          3.488 to 4.165  3.482 to 4.158  0.676     74
4         one root buffer, balanced   3.121 to 3.618  3.098 to 3.595  0.496     23
5         800 um pitch                2.990 to 3.648  2.962 to 3.620  0.658     21
7         double width and spacing    3.206 to 3.725  3.188 to 3.707  0.519     22
8         double spacing, deeper pad  3.010 to 3.614  2.995 to 3.599  0.604     21
10        one chain per leg           3.048 to 3.544  3.037 to 3.534  0.497     17
========= =========================== =============== =============== ========= =========

Attempts 3, 5, 7 and 10 met setup in every mode and had hold of at least
0.090 ns at ff after the ECO, with no router marker and no antenna net. The
finish reports of attempts 4 and 8 were not read.

Latest branch
-------------

The latest unpadded branch of attempt 10 is the north-east line controller's
region. Its clock path to ``u_engine.g_line[1].u_ctrl.scan_count[8]``, routed
and extracted, early arrival at ss (the midpoint is about 5% later, 3.52 ns):

.. code-block:: text

   u_clocks.u_det_tmux.u_nand_out/Y   0.121   13.049   source part 0.704
   det_tree_root/X                    0.283   13.332   root buffer, 7 loads
   det_tree_root_main2/X              0.408   13.739   trunk root buffer, 2 chains
   det_tree_chain_31..34/Y            0.955   14.694   four clkinv_16
   det_tree_chain_37/Y                0.166   14.861   stage that sets the sense
   det_tree_region_19/Y               0.139   15.000   region driver
   det_tree_region_19_branch_1/X      0.313   15.312   branch buffer
   det_tree_root_leaf_312/X           0.368   15.680   leaf buffer, 29 sinks

The lane 0 correlator's path has the gate in it: its trunk reaches the gate
input at 14.102 (two clkinv_16 after the trunk root buffer), and the gate,
the buffer beside it, a mid-level buffer and a leaf take 1.418 ns more.

Clock gating check at the leg gates
-----------------------------------

The leg enable flops launch on the leg's falling edge through their delay
chain, and the enable must settle at the leg gate while the leg is low. The
finish stage reports the check (``leg-gating.rpt``). Attempt 10, routed and
extracted:

===== ============= ============ =========== ==========
Mode  Gate          Corner       Setup (ns)  Hold (ns)
===== ============= ============ =========== ==========
acq   u_gate_pll    ss_100C_1v60 +1.732      +3.612
acq   u_gate_pll    ff_n40C_1v95 +4.406      +1.198
mon   u_gate_xtal   ss_100C_1v60 +13.605     +3.327
mon   u_gate_xtal   ff_n40C_1v95 +16.094     +1.112
===== ============= ============ =========== ==========

Sign-off checks on attempt 10
-----------------------------

``signoff run --only clocks,slack,electrical`` on the layout of attempt 10
passed ``clocks`` (27 of 27: clock-pin slew at tt, port skew in every mode)
and ``slack`` (87 of 87), and failed ``electrical`` on one net:

.. code-block:: text

   fail slew/acq/ss_100C_1v60: 2 pins over; worst u_engine.g_line[2].u_ctrl.csr_data[14]$_DFF_PP0_/SCD 0.963 ns (at most 0.75), hold11662/X 0.9627 ns (at most 0.75)

A clkbuf_1 that the ECO's hold repair had put on a long scan net drove it.
The ECO stage now repairs slew and load once more after hold, and hold after
that (commit c86a0f9). Run s03 shows the result.
