det_clk insertion delay
=======================

det_clk must reach every sink 3.0 to 3.6 ns after pll_clk or xtal_clk at the slow corner (ss_100C_1v60). The
routed run6 reached them at 5.10 to 5.61 ns in acq and 5.08 to 5.58 ns in mon, with 0.51 ns of skew. This record
covers the clock-tree study runs (b07) that looked for the cause. The window is still not met: the best
routed tree (runs ``s2`` and ``final``) reaches the sinks at 3.78 to 4.18 ns, so the top of the window is missed by 0.58 ns.

Cause
-----

The clock path of run6 and of the current placement was traced sink by sink at ss with ``report_arrival``. The
latest path of the current placement under the committed flow (run ``basefast``) has four parts:

======================================== ============= =================================================
Part                                     Time at ss    Note
======================================== ============= =================================================
pll_clk pin through its port buffer      0.28 ns       clkbuf_16 that the tree builder puts on the port
Three test and clock mux NAND pairs      0.94 ns       last nand2_2 drives 280 um to the root buffer
Root buffer to the top of the tree       1.14 ns       1.6 mm in one clkbuf_16 and one clkbuf_8 stage
Tree below the top                       2.22 ns       14 to 18 levels, clock gate and two levels behind it
======================================== ============= =================================================

Two parts of the common path come from the root buffers, not from the tree below them:

- The tree builder puts a clkbuf_16 root buffer on each clock port, although pll_clk and xtal_clk only feed their
  test mux beside the pin. ``remove_buffers`` refuses it as a port buffer (RSZ-0097).
- Legalizing moves the det_clk root buffer about 280 um north of the clock region, so the nand2_2 at the det_clk
  root drives that wire at 0.39 ns of slew, and the last NAND pair takes 0.40 ns instead of 0.26 ns.

The rest is the depth of the builder's tree. Gated branches set the latest arrival. The builder reaches the
burst_corr gates (946 registers each) about 1.9 ns before their last register (CTS-0927), and puts two buffer
levels behind every arbiter gate, although each of those gates clocks only 28 registers.

Change
------

After the tree is built, ``flow/cts.tcl`` joins the pll_clk and xtal_clk test mux inputs to their ports again and
deletes the two port buffers, and puts the det_clk root buffer back beside the mux. Neither step changes the tree
below the root, so skew stays as built. The ports are listed in ``flow/settings/cts.tcl`` as ``cts_direct_ports``.
The source part of the latency fell from 1.17 to 1.29 ns to 0.74 to 0.82 ns (CTS report, acq), and the duty-cycle
distortion at the root from 24 ps to 7 ps. The clock-tree log of the committed flow and of the patched one, on the
same placement:

.. code-block:: text

   cts: det_clk insertion 4.179 to 4.951 ns at ss, midpoint 4.565 ns against 3.150 ns, 0 delay cells

   cts: pll_clk drives u_clocks.u_pll_tmux.u_nand_func without clkbuf_0_pll_clk
   cts: xtal_clk drives u_clocks.u_xtal_tmux.u_nand_func without clkbuf_0_xtal_clk
   cts: root buffer clkbuf_0__00417_ moved from (925.1, 301.9) to the mux
   cts: det_clk insertion 3.702 to 4.424 ns at ss, midpoint 4.063 ns against 3.150 ns, 0 delay cells

The clock mux and test mux NANDs were also tried at nand2_4, keeping the NAND-NAND structure and matched stages.
On one fixed tree this moves every sink 0.10 ns earlier and lowers the root's duty-cycle distortion from 15 ps to
5 ps. nand2_8 gives nothing more, because its input loads the stage in front. Resynthesized with the change, the
netlist came out 145 instances smaller, and on that placement the builder's tree was 0.8 ns later (s4). Swapped into
the base placement before the tree, the builder made a different tree that ended where s2 did (s5). The wrapper
patches are therefore kept apart, under ``patches/optional``, and are not proposed on their own.

Runs
----

Every run starts from the placement of build/afd/place as copied at 15:51 (``base``), unless named otherwise. The
CTS figures are the flow's own line (``cts: det_clk insertion``, early minimum to late maximum, estimated wires) or,
where the run stopped earlier, the builder's CTS-0901 latency. The builder's own figure for basefast is 4.19 to
4.58 ns, and that is the one to compare with the rows marked builder.

========== ================================================================== ===================== =========
Run        Setting                                                            det_clk at CTS (ns)   Verdict
========== ================================================================== ===================== =========
basefast   committed flow                                                     4.18 to 4.95          before
e2a        clock gates released and ``-clone_clock_gates`` (23 gates to 96)   builder 4.63 to 5.06  worse
e2b        as e2a, sdlclkp_4, trees only on the mux outputs (``-clk_nets``)   gated nets untreed    failed
e3         own trunk of two clkbuf_16 to (1000, 1500), south sinks on root    builder 4.79 to 5.13  worse
e4         sdlclkp_4 gates                                                    builder 4.93 to 5.34  worse
e5         sdlclkp_4 gates and nand2_4 muxes                                  builder 5.07 to 5.38  worse
s1         root buffer beside the mux                                         3.93 to 4.68          better
s2         s1 and no root buffers on pll_clk and xtal_clk                     3.70 to 4.42          better
s3         s2 with cluster diameter 300 um                                    builder 4.94 to 5.47  worse
s4         s2 on a placement resynthesized with nand2_4                       4.46 to 5.38          worse
s5         s2 with nand2_4 swapped into the base placement before the tree    3.69 to 4.42          no gain
final      committed flow with ``patches/flow_*.patch`` applied                 3.70 to 4.42          as s2
========== ================================================================== ===================== =========

Trees from the builder move by up to 0.8 ns for small changes of the netlist or placement (e3 to e5, s3, s4), so a
setting of the builder can be judged only against its own placement. The two steps of s1 and s2 act after the
tree and were measured on the same tree as basefast.

Results
-------

Runs s2 and final (the delivered patch on the committed tree, which built the same tree as s2) were taken through
route and the finish stage (extraction with the kit's rules), and measured with ``scripts/check_clock_tree.tcl`` on
their DEF and SPEF. The ECO stage was not run, since it adds no clock cells. Routing of s2 ended with 0 violations
and 0 antenna nets, and global routing with 203 tracks over on 173 edges of adjusted capacity (none short of
tracks), against 70 on 54 in run6.

========= ============== ======================= ======================= ========== ========== ============
Mode      Corner         run6 insertion (ns)     final insertion (ns)    run6 skew  final skew Duty (ps)
========= ============== ======================= ======================= ========== ========== ============
acq       ss_100C_1v60   5.099 to 5.605          3.775 to 4.180          0.506      0.405      7
acq       tt_025C_1v80   2.781 to 3.030          2.054 to 2.261          0.249      0.207      20
acq       ff_n40C_1v95   1.845 to 2.011          1.349 to 1.504          0.166      0.155      14
mon       ss_100C_1v60   5.079 to 5.584          3.764 to 4.169          0.506      0.405      4
mon       tt_025C_1v80   2.773 to 3.022          2.049 to 2.256          0.249      0.207      16
mon       ff_n40C_1v95   1.842 to 2.007          1.347 to 1.502          0.166      0.155      13
shift     ss_100C_1v60   --                      --                      0.506      0.405      4
========= ============== ======================= ======================= ========== ========== ============

About 0.9 ns of the gain over run6 comes from the newer placement, on which the committed flow already reaches
4.18 to 4.95 ns at CTS. The flow change gives the other 0.5 ns.

Timing of final (the same as s2), worst slack in ns (setup met everywhere, no negative slack):

============================ ========== ========== ========== ==========
Stage                        acq ss     acq ff     shift ss   shift ff
============================ ========== ========== ========== ==========
Hold after CTS repair        +0.514     +0.103     +0.412     +0.102
Hold after finish            +0.532     +0.117     +0.505     +0.088
============================ ========== ========== ========== ==========

mon gives the same figures as acq.

Open points
-----------

- The insertion window is missed in acq and mon at ss by 0.58 ns (``CLOCK TREE CHECK FAIL``).
- A tree that meets it needs the gates as branch points at the leaf level and no padding levels. An estimate from
  the cell tables puts the farthest registers (the north histogram controllers, about 2.5 mm from the clock pins)
  at 3.3 to 3.7 ns even with such a tree, so the window is tight on this floorplan. A tree built by hand (trunk, taps at the leaf
  clusters, gates cloned per cluster, ``-clk_nets`` on every tap and gated net) was not tried.
- A placement that pulls the det_clk logic south was not tried. The latest registers are the arbiter's (y of about
  1,900 to 2,070 um), the farthest ones are held at their north macros by the floorplan, and the builder's variation
  would hide an effect of a few tenths of a nanosecond.
- ``signoff --only slack,electrical,clocks`` was not run on final. Shift port skew (1.5 ns limit) depends on the delay
  cells that ``cts.tcl`` puts on the smp_clk and axi_clk roots to match the det_clk tree, which is now shorter.
- The nand2_4 wrappers were not run through the bench, the switching simulation or equivalence.
