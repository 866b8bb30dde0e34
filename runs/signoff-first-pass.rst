First sign-off pass
===================

Run s01 is the first ``make signoff``. It rebuilt every stage from synthesis
to the GDS in ``build/afd`` from empty stage folders, with the RTL and flow
of commit 16c4cf0 and the testbench as it stood in ``tb/`` during the run,
and then ran the project's own checks and the sign-off command with 8
threads. The build took about 10 minutes, the project's checks 20 and the
sign-off command 43. The routed layout is drawn in
``build/afd/final/afd_routed.png``, and ``doc/afd_layout.png`` is a copy
reduced to 700 pixels by ``make doc-picture``.

The block is not signed off. The sign-off command ended in SIGNOFF FAIL, and
the clock tree check failed on the insertion window.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF FAIL afd (not signed off): 24 passed; failed: mutants, structure, power, ir, drc, record;
     not applicable: frozen, rebuilt, levels, faults
   figures: synth_cells=34997 cell_area_um2=5.3169e+05 wire_length_um=2.5452e+06 setup_slack_ns=0
     hold_slack_ns=0.091332 timed_endpoints=72985

Timing, clocks, electrical, equivalence of the synthesized and the final
netlist, crossings, routing, antennas, the grid, LVS, the testbench, gate
simulation and coverage all passed. The failures fall into four classes.

Configuration. The structure check found the five scan lockup latches and
the two low address bits of each AXI address, which the configuration did
not list. The power and IR checks did not start, because the workload was
named ``test=workload`` where the bench names its run
``test=workload,seed=2``:

.. code-block:: text

   fail latch: 5 latches not listed under [[allow]] what = "latch": scan_lockup_0_1198, scan_lockup_0_2, ...
   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], ...
   error run: power.workload is plusargs, or one of the bench's runs: test=regs,seed=1, test=workload,seed=2, ...

``signoff/afd.toml`` now lists the latches and the address bits, each with
its reason, and names the workload run in full. A run of the structure check
alone (``--only structure``, in its own folder) then passed 7 of 7 items.
A run of power and IR drop alone, also in its own folder, then passed both:
105.8 mW in the workload, of which 70.3 mW is the SRAMs, and a static drop
of 1.37 mV (0.076%) against the specification's 3%. The drop is fed over
every met5 pin of the block with ideal supplies, so it shows the grid inside
the block only. The SRAM power rests on the 5 mW per macro of the
specification and on typical views, so both figures are estimates.

Layout. The kit's DRC deck found 8 markers of one rule:

.. code-block:: text

   fail rule/npc.2: 8 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um'
     at (726.72, 1976.32) in afd_top, (1610.54, 1399.64) in afd_top, (1610.84, 1443.12) in afd_top and 5 more

Each marker lies on the right edge of an ``and2_0``, where it abuts a decap
cell (``decap_4``, ``decap_6`` or ``decap_8``) or an ``o21ai``. The flow keeps
decap away from the tie cells only. Since this run, ``and2_0`` is barred from
synthesis and repair, and no full run has judged that yet.

Verification. Mutation testing caught 24 of 30 mutants (80%, at least 85%).
The survivors sit in the lane's result flag, a histogram controller's age
counter, the sine table, the SRAM clock of the event memory, a result-valid
reset, and the det_clk reset synchronizer. Bench tests added since this run
aim at some of them, and no full run has judged them yet.

Record. ``runs/signoff.csv`` holds no recorded run yet, so the record check
failed. It is written with ``--record`` once a run passes.

Project checks
--------------

======================= ======= ====================================================
Check                   Result  Figure
======================= ======= ====================================================
Four-state, RTL         pass    no control output unknown after reset
Four-state, netlist     pass    final netlist
Four-state, self-test   pass    the copy without the dec_locked reset fails
Scan shift              pass    8 chains through the final netlist
Scan, self-test         pass    the reordered chain file fails at the reordered flops
Clock tree              FAIL    det_clk 4.322 to 4.771 ns at ss, window 3.0 to 3.6 ns
Clock tree, self-test   pass    the cut SRAM clock fails on the SRAM count
Floorplan               pass    43 of 43 items on the placed block
Floorplan, self-test    pass    3 of 3 faulty layouts caught
Switching, RTL          pass    689,098 phases, shortest 6.173 ns
Switching, netlist      pass    689,098 phases, shortest 6.173 ns, at the test mux output
======================= ======= ====================================================

The clock tree figures at each corner, from the final DEF and its extracted
parasitics:

========= ============== ================ ========= ============
Mode      Corner         Insertion (ns)   Skew (ns) Duty (ps)
========= ============== ================ ========= ============
acq       ss_100C_1v60   4.322 to 4.771   0.449     26
acq       tt_025C_1v80   2.357 to 2.571   0.214     27
acq       ff_n40C_1v95   1.545 to 1.707   0.162     28
mon       ss_100C_1v60   4.322 to 4.771   0.449     30
shift     ss_100C_1v60   3.872 to 4.321   0.449     12
========= ============== ================ ========= ============

The switching bench on the netlist uses the kit's functional cell models
without delays, so it checks the mux's logic and not its glitches in time.
No constraint limits the clock-path slew, so the clock tree check measured
none.

Against the last back-end run
-----------------------------

s01 starts from a new placement, which differs from that of b06 in the scan
chain ends. The clock tree came out shorter on it.

=================================== =========== ===========
Figure                              b06         s01
=================================== =========== ===========
det_clk insertion, acq ss (ns)      5.10-5.61   4.32-4.77
Skew, ss (ns)                       0.506       0.449
Skew, tt (ns)                       0.249       0.214
Skew, ff (ns)                       0.166       0.162
Hold, sign-off (ns)                 0.103       0.091
Global route overflow (tracks)      70          75
Router violations                   0           0
Cells changed by the ECO            133         151
=================================== =========== ===========

Not run
-------

The sign-off command found nothing to judge in frozen, rebuilt, levels and
faults. The equivalence job of ``make equivalence`` was not run on the final
netlist, since the sign-off command's own equivalence and rtl checks passed on
it. Density was not checked by the DRC deck.
