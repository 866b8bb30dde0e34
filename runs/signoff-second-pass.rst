Second sign-off pass
====================

Run s02 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit e0ad647, with the pending list of the commit that follows it. It
rebuilt every stage from synthesis, so it also shows that the block builds
from committed files alone. Against run s01 it has and2_0 barred from
synthesis and repair, the clock mux legs fed straight from their ports, and
the leg enable flops clocked straight from their leg after the tree.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF FAIL afd (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: synth_cells=34763 cell_area_um2=5.2055e+05 wire_length_um=2.577e+06 power_mw=105.8 setup_slack_ns=0
     hold_slack_ns=0.091589 placed_cells=44342 ir_drop_pct=0.0759 drc_violations=0

Every check of function, logic, timing and layout passed except ``clocks``,
which failed on six items of two kinds:

.. code-block:: text

   fail slew/acq/tt_025C_1v80: 151.59 ps (at most 150), u_clocks.u_det_mux.xtal_en_q[1]$_DFF_NN0_/CLK_N; 2 of 9589 pins over
   fail port_skew/shift/ss_100C_1v60/scan_clk: 4.4813 ns (at most 1.5), u_clocks.u_det_mux.pll_en_q[0]$_DFF_NN0_/CLK_N at 0.6283, mean 5.11

Both come from the leg enable change. In the first build of this revision
the tree builder had balanced the four leg enable flops against the det_clk
sinks behind the leg gates, at up to 5.5 ns, and the enable launched on the
leg's falling edge then missed the clock gating check at the leg gate by
0.336 ns in acq. Clocked straight from the leg, the flops meet that check,
but the leg net is now driven by a nand2_2 with no buffer (151.6 ps of slew
at tt), and in shift the first flop of chains 0 and 1, which is a port
register of ``scan_in``, is clocked 4.5 ns before the mean of the other port
registers. The fix that serves all three checks is a set delay of about 4 ns
on the leg enable clocks (between 3.6 and 5.3 ns at ss), or a det_clk tree
inside its insertion window, which would bring the mean down to the leg.

DRC found no marker (the 8 npc.2 markers of run s01 are gone with and2_0),
LVS passed 12 of 12, mutants 26 of 30 and 16 of 20, and the record of the
main figures was written to ``runs/signoff.csv``. The verdict was FAIL and
not OPEN because the two ``clocks`` items were not yet listed as pending
when the run started.

Project checks
--------------

============================ ====== =============================================
Check                        Result Figure
============================ ====== =============================================
Four-state reset, RTL        PASS
Four-state reset, netlist    PASS
Four-state self-test         PASS   dropped output reset caught
Scan shift, final netlist    PASS   8 chains, every flop probed
Scan shift self-test         PASS   reversed chain section caught
Clock tree                   FAIL   insertion 5.24 to 5.64 ns at ss (3.0 to 3.6)
Clock tree self-test         PASS   cut SRAM clock caught
Floorplan                    PASS   43 of 43
Floorplan self-test          PASS   3 faulty layouts caught
Switching, RTL               PASS   shortest det_clk phase 6.173 ns
Switching, final netlist     PASS   shortest det_clk phase 6.173 ns
============================ ====== =============================================

Clock tree figures (``scripts/check_clock_tree.tcl`` on the final DEF and
extracted parasitics):

=========== ================= ====================== ===========
Mode        Insertion at ss   Skew ss / tt / ff      Duty (ps)
=========== ================= ====================== ===========
acq         5.242 to 5.638    0.395 / 0.204 / 0.147  4 to 25
mon         5.246 to 5.641    0.395 / 0.204 / 0.147  5 to 27
shift       4.952 to 5.347    0.395 / 0.204 / 0.147  2 to 6
=========== ================= ====================== ===========

The insertion delay was 4.32 to 4.77 ns in run s01 on a netlist that
differed only in and2_0, which shows how far the tree builder's result moves
with small changes. The study in record b07 found no setting of the builder
that reaches the window.
