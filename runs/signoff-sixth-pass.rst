Sixth sign-off pass
===================

This pass takes the power change of release 1.1 from run s11, which failed
the sign-off command's crossings and clocks checks (record of the fifth
pass), to its release run. Runs s12 to s14 are ``make signoff
SIGNOFF_ARGS=--record`` in clean checkouts beside the working tree, with
eight layout threads; run s14 is the release run.

Structure check in CI
---------------------

With the SRAM clocks gated, CI failed its structure check after placement:
in shift ``scan_en`` holds all 16 SRAM clock pins, so the SRAM inputs and the
registers that capture SRAM read data (510 endpoints) carry no timing check,
and the check failed on any unconstrained endpoint. Commit a3a223b traces each
unconstrained endpoint instead: a macro input stands only if every clock pin
of its macro is held in the mode, and a register input only if each of its
startpoints is such a pin. ``tests/check_structure_faults.sh``, a new CI step,
shows it failing on three spoiled shift reports (a timed register among the
unconstrained endpoints, one SRAM clock pin no longer held, a short list).

Crossing into the monitor-select synchronizer
---------------------------------------------

The acquisition and monitor constraints held the idle leg of the clock mux by
case analysis on its gate's enable pin. In s11's netlist the PLL leg's enable
reached that pin and the input of ``u_pll_active_sync`` through two
inverters and one shared net, and the crossing search found no crossing from
the enable at all in monitor, as if the hold covered that whole net; in the
netlists where a repair buffer split the two branches (s04, s06 and the
partial run of c2df5cc) the crossing was there. s03 also lacked it; its
netlist was not read for the cause. Commit b27ba77 holds the leg at its gate's output instead, whose
net feeds only the mux's output gate. Synthesis gives the same netlist with
the new constraints, and on run s11's netlist the crossings, sdc, constrained
and exceptions checks passed (13, 33, 26 and 3 items).

AXI slave's clock branches
--------------------------

The tree builder balanced the AXI slave's two gated branches apart from the
root net: at ss the ungated state and handshake registers arrived at 1.92 to
2.06 ns and the gated ones at 2.99 to 3.05 ns in run s11. Commit 0111172 gives
each early group of ungated registers on one net a buffer and pads it to the
mean of the gated branches (24 cells on s11's placement, where the registers
then spread 0.11 ns at the tree stage instead of 1.31 ns).

Run s12
-------

Run s12 (commit 0111172) placed a little differently from s11, since the
placement reads the new constraints (42,759 instances at placement against
42,920). It failed two project checks:

.. code-block:: text

   check_clock_tree: FAIL mon ss_100C_1v60: insertion 3.141 to 3.621 ns outside 3.0 to 3.6 ns
   sdc faults: the edit for unmatched_pin changed nothing in build/afd/views/handoff/afd_acq.sdc

The latest sink was an arbiter channel register behind its gate. The eight
channel gates clock 28 registers each through a buffer and a leaf level, and
hang at the end of the gates' inverter chain, so even as ``sdlclkp_4`` their
registers reached 3.50 to 3.57 ns in acquisition. The SDC fault test still
spoiled the old hold pin. ``signoff run --only crossings,clocks`` on s12's
build (``build/signoff/afd.cc``) passed both: crossings 13 of 13, clocks 27 of
27, with the ``axi_clk`` port registers within 0.076 ns of their mean at ss
(0.759 ns in s11).

ECO gate feed
-------------

Commit ddd3595 adds an ECO step: every ``det_clk`` gate that an inverter pair
drives, and whose registers still arrive after 3.50 ns at ss with 0.35 ns of
room above the leaf floor, moves to a ``clkbuf_16`` beside the pair's first
inverter, fed from the pair's input. On a copy of s12's finished block the
ECO fed the eight arbiter gates from one buffer, and the clock tree check
gave 3.080 to 3.512 ns in acquisition and 3.141 to 3.574 ns in monitor, skew
0.433 ns. Commit f5d1f8a follows the SDC fault test to the new hold pin.

Run s13 of ddd3595 was stopped at its clock tree stage, once the fault test
was found to need the change of f5d1f8a.

FIFO entries gated by their own load enable (not taken)
-------------------------------------------------------

Each FIFO entry gate is enabled by the write side's valid flag and the
entry's slot, and the entry keeps its own load enable behind the gate, so
every one of the 1,536 entry bits keeps a hold multiplexer (``a22o``).
Enabling the gate by the load enable itself and dropping it from the entry
takes synthesis from 35,155 to 33,183 cells and passed the sign-off
command's bench, coverage and mutants checks. Its flow to the final layout
(on 0111172, before the gate feed) put the ``det_clk`` tree at 3.170 to
3.731 ns in acquisition, with a dozen register gates late, not only gates on
an inverter pair, so the change was not taken into this release (branch
``fifo-enable``; a clean run of it was stopped). The placed count therefore
stays above what the gates alone add (``signoff/pending``).

Run s14
-------

Run s14 (commit f5d1f8a) passed every project check and the sign-off
command:

.. code-block:: text

   SIGNOFF PASS afd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_lane_samples_per_kcycle=333.32 synth_cells=35147 power_mw=79.217 setup_slack_ns=1.259 hold_slack_ns=0.11546
   check_clock_tree: acq ss_100C_1v60 7609 sinks (16 SRAM) insertion 3.080 to 3.512 ns skew 0.433 ns
   check_clock_tree: mon ss_100C_1v60 7609 sinks (16 SRAM) insertion 3.141 to 3.574 ns skew 0.433 ns

Its flow reproduced s12's stages up to the ECO, and the ECO fed the eight
arbiter gates as on the copy (e01), with the same window. Crossings passed 13
of 13 items and clocks 27 of 27, DRC found nothing, LVS matched 12 of 12, and
the mutants check caught 26 of 30 and 17 of 20 in control logic. Power at tt,
split by ``scripts/power_breakdown.py`` (mW):

============= ====== ===================== ===== ========== =============
Mode          Total  SRAM (Liberty, fixed) Clock Sequential Combinational
============= ====== ===================== ===== ========== =============
Acquisition   79.22  2.35, 40.00           17.29 18.09      1.49
Monitor       54.46  1.17, 40.00           6.37  6.46       0.46
Scan shift    69.57  0.11, 40.00           8.58  12.99      7.89
============= ====== ===================== ===== ========== =============

Every power goal is met (85.0, 57.0 and 70.0 mW); the shift margin is
0.43 mW. The placed count is 45,071, 659 over release 1.0.1, which
``signoff/pending`` lists as a miss of the release's count target. Its record
is ``runs/signoff.csv``. Release bars
------------

With the record committed (release commit f3ecd4c), ``signoff run
signoff/afd.toml --release`` in the working tree on run s14's build
(``build/signoff/afd.release``) gave:

.. code-block:: text

   PASS  record       16 of 16 items passed
   SIGNOFF PASS afd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own row in ``signoff/pending`` (the placed count) names no
check of the command, and the bars ran every check.

While the bars ran, a ``make ci-structure ci-structure-faults`` in run s14's
clean checkout, with four threads in place of eight, wrote the synthesis,
floorplan and power grid stages of the same build again, since the thread
count is one of their inputs. The three outputs came out byte for byte equal
to those of run s12 (the same RTL and settings), no later stage ran again,
and the structure check and its fault test passed on s14's placement. Only
the placement's timing reports and picture were rewritten, which no sign-off
check reads.

Noticed and not changed
-----------------------

* The ECO's gate strengthening takes every ``sdlclkp_2`` whose registers
  arrive after 3.48 ns at ss, whatever its clock, so in s12 and s14 it also
  made the AXI slave's two ``axi_clk`` gates ``sdlclkp_4``. The ``axi_clk``
  port skew passed with them (0.076 ns), and the step was left as it is.
* Monitor runs about 0.06 ns behind acquisition at every ``det_clk`` sink:
  the crystal leg of the mux reaches the tree's root that much later (0.687
  against 0.627 ns at ss in s12). The window's top is therefore set in
  monitor, with 26 ps to spare in s14.
* The shift power goal is met by 0.43 mW, and the all-logic mutant bar by
  one mutant (26 of 30).
