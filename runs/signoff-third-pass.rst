Third sign-off pass
===================

Run s03 is ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of
commit c86a0f9. It rebuilt every stage from synthesis, so it also shows that
the block builds from committed files alone. Against run s02 it has the
``det_clk`` tree built by the clock tree stage (record b08), the leg enable
flops clocked through one delay chain per leg, the ECO's second slew repair,
the directed test that kills mutants 90 and 96, and the hand-off views of
both functional modes.

Sign-off command
----------------

.. code-block:: text

   SIGNOFF PASS afd: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   figures: bench_lane_samples_per_kcycle=333.32 synth_cells=34763 die_area_um2=5.3371e+06
     core_area_um2=5.2861e+06 cell_area_um2=5.2586e+05 wire_length_um=2.602e+06 power_mw=111.08
     period_ns=12.345 setup_slack_ns=0 hold_slack_ns=0.090952 timed_endpoints=72985 exceptions=31

Every check of the command passed, ``clocks`` included (27 of 27: the clock
pin slew and the shift port skew of run s02 are gone), and the record of the
main figures was written to ``runs/signoff.csv``. The worst setup slack is
0.000 ns in each mode at a scan lockup latch that borrows 4.15 ns of the
5.83 ns it may borrow; the worst path between registers has +0.937 ns (acq),
+2.390 ns (mon) and +1.867 ns (shift) at ss. Hold is 0.091 ns at ff. Mutants
were 26 of 30 and 18 of 20 in control logic, coverage 99.6% of lines and
98.6% of branches, power 111.1 mW and IR drop 0.076% (both estimates on the
typical SRAM views), DRC 0 and LVS 12 of 12. The command noted that the
bench took 47 s under its load, over the 40 s it asks for.

A second run of the command on the same build with ``--release`` (output in
``build/signoff/afd.release``) applied the release bars:

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail power_mw: 111.08, recorded as 105.8 (within 2.12)
   SIGNOFF FAIL afd (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

It ran while run s03 was still going, so it compared the figures with the
record of run s02, and the power, 5.3 mW above that run's figure, was
outside the tolerance. Every other check passed under
the release bars. Run s03 then renewed the record, and the release run was
not repeated.

Both runs compared nothing with a lock file, since the clean checkout stood
outside the project's working tree (``lock`` not applicable). CI compares it
on every landing.

Project checks
--------------

============================ ====== =============================================
Check                        Result Figure
============================ ====== =============================================
Four-state reset, RTL        PASS
Four-state reset, netlist    PASS
Four-state self-test         PASS   faulty copy caught
Scan shift, final netlist    PASS   8 chains, every flop probed
Scan shift self-test         PASS   reordered chain file caught
Clock tree                   PASS   insertion 3.048 to 3.544 ns at ss (3.0 to 3.6)
Clock tree self-test         PASS   cut SRAM clock caught
Floorplan                    PASS   43 of 43
Floorplan self-test          PASS   3 faulty layouts caught
Switching, RTL               PASS   shortest det_clk phase 6.173 ns
Switching, final netlist     PASS   shortest det_clk phase 6.173 ns
============================ ====== =============================================

Clock tree figures (``scripts/check_clock_tree.tcl`` on the final DEF and
extracted parasitics, registers and SRAM clock pins):

=========== ================= ====================== ===========
Mode        Insertion at ss   Skew ss / tt / ff      Duty (ps)
=========== ================= ====================== ===========
acq         3.048 to 3.544    0.497 / 0.306 / 0.222  3 to 16
mon         3.037 to 3.534    0.497 / 0.306 / 0.222  2 to 17
shift       2.859 to 3.356    0.497 / 0.306 / 0.222  2 to 7
=========== ================= ====================== ===========

The views of the release (``make views``) were built from this run's final
database: the LEF check and the three constraints checks passed, and each
stand-alone SDC gave the project's own worst slack on the netlist alone.

The clock gating check at the leg gates (``leg-gating.rpt`` of the final
stage) gave the same slack as attempt 10 of record b08: setup +1.732 ns and
hold +3.612 ns in acq at ss, +4.406 and +1.198 ns at ff; +13.605 and +3.327 ns
in mon at ss, +16.094 and +1.112 ns at ff.
