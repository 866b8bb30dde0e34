Fourth sign-off pass
====================

Runs s04 and s06 are ``make signoff SIGNOFF_ARGS=--record`` in clean
checkouts beside the working tree, so the command compared the lock as well.
Against run s03 they have no lockup latch after the clock-mux leg enables,
the ECO's pads on early ``det_clk`` leaves (record b09), the scan shift timing
models, the comparison of every model with flat timing, and the power runs of
monitor and scan shift. Every stage was rebuilt from synthesis, and the final
DEF of both runs was identical to that of attempt 4 of record b09.

Run s04
-------

Run s04 (commit 1811cc8) ended in ``SIGNOFF FAIL afd (not signed off): 28
passed; failed: crossings``, and both switching checks failed:

.. code-block:: text

   fail unlisted/mon: 1 crossings with no [[crossing]] entry:
     u_clocks.u_det_mux.pll_en_q[1] (pll_clk) to u_clocks.u_pll_active_sync.stage_q[0] (xtal_clk)
   %Error: tb/afd_switch_tb.sv:26:7: Duplicate declaration of signal: 'measuring'

In monitor ``det_clk`` runs from the crystal, and the PLL leg's enable
reaches ``det_clk`` through the bit synchronizer that selects the monitor
mode. Run s03 had not reported this crossing, which appeared once the lockup
latch after the leg enable was gone. It is now listed as a synchronizer
(commit 7a93975). The power workloads had added a flag to the shared bench
file under a name that the switching bench also declares, so that bench no
longer elaborated; the flag was renamed (commit c2b4c87). Every other check
of the command and of the project passed. Run s05 of c2b4c87 was stopped
during its project checks once the crossing was found.

The mutants check of run s04 passed with 26 of 30 and 17 of 20 in control
logic: mutant 97, which ends a line memory's power-up clear after its first
address, survived, although the directed register test had caught it in run
s03. What caught it there was not traced. Nothing read a line memory during
its clear, so the crystal start test now does (commit db2a676), and the
mutant fails it (``signoff run --only bench,mutants`` on that commit: 26 of 30
and 18 of 20, mutant 97 caught by ``test=crystal_start,seed=12``).

Run s06
-------

Run s06 (commit 7a93975) rebuilt every stage and passed:

.. code-block:: text

   SIGNOFF PASS afd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_lane_samples_per_kcycle=333.32 synth_cells=34763 die_area_um2=5.3371e+06
     core_area_um2=5.2861e+06 cell_area_um2=5.3322e+05 wire_length_um=2.6401e+06 power_mw=111.89
     period_ns=12.345 setup_slack_ns=1.0742 hold_slack_ns=0.08241 timed_endpoints=72979 exceptions=31

The lock was compared and passed, and the record of the main figures was
written to ``runs/signoff.csv``. The worst setup slack at ss is a real path's
margin in every mode, and no lockup latch borrows:

===== ======================= ================= ==========================================================
Mode  Worst setup at ss (ns)  Hold at ff (ns)   Worst path at ss
===== ======================= ================= ==========================================================
acq   +1.074                  0.082             ``u_csr.nco_inc[64]`` to a lane 1 burst correlator phase
mon   +3.147                  0.082             ``pll_en_q[1]`` to the scan input of the next chain flop
shift +3.778                  0.114             recovery from ``det_rst_n``, which test_mode passes
===== ======================= ================= ==========================================================

The three remaining lockup latches (``lockup-latches.rpt`` of the final
stage) borrow 0.000 ns in every mode, with setup slack from 9.187 to
22.426 ns at ss. The bench's twelve runs stayed under the command's 40 s this
time (no note). Mutants were 26 of 30 and 17 of 20 in control logic, with
mutant 97 surviving as in run s04; see above for the test that followed.

============================ ====== =============================================
Check                        Result Figure
============================ ====== =============================================
Four-state reset, RTL        PASS
Four-state reset, netlist    PASS
Four-state self-test         PASS   faulty copy caught
Scan shift, final netlist    PASS   8 chains, 1,197 or 1,198 shift cycles
Scan shift self-test         PASS   reordered chain file caught
Clock tree                   PASS   insertion 3.060 to 3.470 ns acq, 3.106 to
                                    3.517 ns mon at ss (3.0 to 3.6)
Clock tree self-test         PASS   cut SRAM clock caught
Floorplan                    PASS   43 of 43
Floorplan self-test          PASS   3 faulty layouts caught
Switching, RTL               PASS   shortest det_clk phase 6.173 ns
Switching, final netlist     PASS   shortest det_clk phase 6.173 ns
Model comparison             PASS   worst 10.9 ps (late clock-to-output, shift
                                    at ss), tolerance 25 ps
View self-tests              PASS   LEF, SDC, insertion report and model faults
                                    caught
Power, monitor and shift     PASS   66.4 mW and 0.052%, 76.2 mW and 0.049%
============================ ====== =============================================

The skew was 0.410 / 0.253 / 0.194 ns at ss / tt / ff and the duty-cycle
distortion 5 to 17 ps. The clock gating checks at the leg gates were those
of record b09, attempt 4.

Release bars
------------

After run s06 renewed ``runs/signoff.csv`` and the file was committed
(commit 8454348, which also holds the testbench check of commit db2a676), the
release bars were run in the working tree on the build of run s06
(``signoff run signoff/afd.toml --release -j 8``, output in
``build/signoff/afd.release``):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        19 of 19 items passed, 98 s
           note: the runs took 42 s in all; over 40 s makes gatesim and mutants slow
           note: no run toggles the clock scan_clk
   PASS  mutants      2 of 2 items passed, 1963 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS afd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check passed under the release bars, the lock and the record included.
The bench, coverage, mutants, gatesim and power checks ran with the
testbench of commit db2a676: mutants were 26 of 30 and 18 of 20 in control
logic, mutant 97 caught, and the power and figures equalled run s06's. The
bench's twelve runs took 42 s under the command's load, over the 40 s it
asks for, as in run s03; it is a note, and driving ``scan_en`` and
``test_mode`` from the bench made each run about 12% slower in the
simulator. ``make power-modes`` on the same build and commit gave the same
figures as run s06 (66.39 mW in monitor, 76.18 mW in shift).

A local CI run (``.ci/run`` in a fresh clone of commit db2a676, empty
``HOME``) passed both of its steps.
