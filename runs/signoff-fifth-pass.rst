Fifth sign-off pass
===================

Runs s07 to s11 are ``make signoff SIGNOFF_ARGS=--record`` in clean
checkouts beside the working tree, of the power change of release 1.1: a
clock gate at every SRAM clock pin, register clock gates, and the ``det_clk``
tree and ECO steps for them (record b10). Every run rebuilt every stage from
synthesis with eight layout threads.

Runs s07 to s10
---------------

Run s07 (commit e4439f0) failed the clock tree check (2.918 to 3.605 ns in
acq, 2.983 to 3.670 ns in mon at ss, skew 0.687 ns) and the floorplan check,
which lost chain 4 at a link that timing repair had built with a
``bufinv_8``. The floorplan check follows that cell now; the scan shift check,
which shifts through the netlist itself, had passed. Runs s08 (480e48c) and
s09 (8440550) were stopped at their clock tree stage, and s10 (eb745cd) after
its clock tree check, 9 ps over the window in mon. Record b10 gives each
cause and change.

Run s11
-------

Run s11 (commit d384256) passed every project check: four-state reset, the
SRAM port check and its self-test, scan shift with the SRAM pins held and its
self-test, clock tree (3.053 to 3.530 ns acq, 3.117 to 3.594 ns mon, skew
0.477 ns) and its self-test, floorplan and its self-test, source switching on
RTL and final netlist, the model comparison, the views' self-tests and the
power of monitor and shift (54.391 mW and 69.383 mW, goals met). The
sign-off command failed two of its checks:

.. code-block:: text

   FAIL  crossings    12 of 13 items passed
     fail synchroniser/*u_det_mux.pll_en_q[1]: *u_det_mux.pll_en_q[1], *u_pll_active_sync.stage_q[0]:
          matches no crossing that an earlier entry has not taken
   FAIL  clocks       25 of 27 items passed
     fail port_skew/acq/ss_100C_1v60/axi_clk: 0.75862 ns (at most 0.74073),
          u_axi.state_q[1]$_DFFE_PP0P_/CLK at 2.1, mean 2.858; 7 of 92 port registers over
     fail port_skew/mon/ss_100C_1v60/axi_clk: the same

The crossing that run s04 had reported, from the PLL leg enable into the
monitor-select synchronizer, is not found in s11's netlist at all, so its
entry matched nothing. The ``axi_clk`` port registers behind the AXI slave's
new gates came 0.76 ns after the ungated state registers beside them.
Because s11 failed, its record was not committed, and ``runs/signoff.csv``
still holds run s06's figures.

Partial run of c2df5cc
----------------------

Commit c2df5cc removed the crossing entry and the AXI slave's gates. Its own
flow to the final layout in the working tree, followed by ``signoff run
signoff/afd.toml --only crossings,clocks`` and ``make check-clock-tree``,
showed neither fix holding:

.. code-block:: text

   FAIL  crossings    11 of 12 items passed
     fail unlisted/mon: 1 crossings with no [[crossing]] entry: u_clocks.u_det_mux.pll_en_q[1] (pll_clk)
          to u_clocks.u_pll_active_sync.stage_q[0] (xtal_clk)
   check_clock_tree: FAIL acq ss_100C_1v60: insertion 3.068 to 3.712 ns outside 3.0 to 3.6 ns
   check_clock_tree: FAIL mon ss_100C_1v60: insertion 3.085 to 3.728 ns outside 3.0 to 3.6 ns

So the crossing is in some netlists and not in others (s04, s06 and c2df5cc
have it, s03 and s11 do not), and an entry for it fails whichever way the
netlist falls. The tree moved 0.18 ns at its late end when two small gates
left, against the 6 ps that s11 had to spare. The clocks check of that
partial run passed, 27 of 27, so removing the AXI slave's gates does mend the
port skew. Commit 2ab03f3 put both back, and both items stay open.

The sign-off command's verdict on s11:

.. code-block:: text

   SIGNOFF FAIL afd (not signed off): 27 passed; failed: crossings, clocks; not applicable: frozen, rebuilt, levels, faults, record
   figures: synth_cells=35147 power_mw=79.261 setup_slack_ns=0.62363 hold_slack_ns=0.09611

DRC found nothing, LVS matched 12 of 12, and the mutants check caught 26 of
30 and 17 of 20 in control logic. The acquisition power goal (85.0 mW) passed
in the goals check.
