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

@S06@
