Design review
=============

The plan was reviewed against the Sardine-AFD block implementation
specification before any design work, and again by a second reading of the
plan and the requirements. Each row gives a case that failed on the plan, its
severity, the fix that is now in the specification, and the test or run that
would fail if the fault came back. Bench runs are named by their ``+test``
plusarg, as listed in the verification guide.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An AND-OR clock mux at ss 100C rises in 0.43 ns and falls in 1.02 ns,
       so a 6.17 ns low phase of ``pll_clk`` becomes 5.58 ns, below the
       6.1 ns floor. A mux2 test mux takes 0.26 ns more.
     - serious
     - Legs combined by NAND-NAND, and test muxes built from matched NAND
       stages. Duty-cycle distortion at the ``det_clk`` root at most 70 ps.
     - Duty-cycle distortion at the ``det_clk`` root in the clock tree check
       at each corner; the switching bench ``afd_switch_tb`` on RTL and final
       netlist (shortest phase 6.173 ns, run s01).
   * - R2
     - Two added register stages put the histogram write at e+6, and two
       channels on one line macro needed four port slots in one cycle.
     - serious
     - One stage between lane and controller, counted from the lane's event
       register. Line macro chosen by ``ch[1:0]``; lanes on separate cadence
       phases; groups never share a line macro.
     - Assertion ``lane_write_in_budget`` in ``hist_ctrl`` on every increment
       in every run; the ``histogram`` run with back-to-back events to one bin
       and channels that share a macro.
   * - R3
     - Consumption equals arrival, so the backlog of a source switch (about 4
       samples) or of a 50 ppm offset is never removed and the FIFO
       overflows.
     - serious
     - Slip rule with a level of 6, applied on the write side, and slips
       counted.
     - The ``ppm_fast`` and ``ppm_slow`` runs; the ``switching`` run at
       +200 ppm with no ``LOST`` entry.
   * - R4
     - In monitor the level macro reads and writes every cycle, so an AXI
       read of that histogram never gets a slot and the master hangs.
     - serious
     - Monitor counts every second sample; at most two lanes per level macro;
       the AXI read gets a slot within 8 cycles.
     - The ``monitor`` run reads the monitored channel's level histogram and
       fails any response later than 48 ``axi_clk`` cycles.
   * - R5
     - Releasing both resets together after 4 samples swapped the pointers
       and left 28 phantom entries; clearing the pointers on ``smp_rst_n``
       alone changed three Gray bits at once.
     - serious
     - Reset request and acknowledge between the FIFO sides; each side
       restarts at zero in its own domain.
     - The ``resets`` and ``reset_sweep`` runs, from non-empty FIFOs and in
       each cycle of a pointer transfer.
   * - R6
     - With test muxes after the leg gates, the enable registers shift on
       ``pll_clk`` and ``xtal_clk`` and corrupt every chain through them.
     - serious
     - Test mux on each leg ahead of its enable pair, and one after the mux.
     - ``scripts/check_scan_shift.sh`` on the final netlist; timing in the
       ``shift`` mode.
   * - R7
     - An acquisition dwell interrupted by monitor bins a line interval that
       spans thousands of lost samples.
     - serious
     - Every dwell is aborted on a mode change and its histograms cleared;
       no interval across a loss is binned.
     - The ``monitor`` run, entering monitor in mid-dwell and returning.
   * - R8
     - Port 1 pins of the corner and east macros face the die edge with no
       track to tie them.
     - minor
     - A 20 um hard placement blockage between those macros and the core
       edge.
     - ``scripts/check_floorplan.tcl`` in CI (edge strips, macro orientation).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - ``det_rst_n`` alone, asserted while a read waits for its
       acknowledge, flushes the crossing and leaves the master waiting for
       ``rvalid`` forever.
     - serious
     - Response state kept in ``axi_clk``; an outstanding request is answered
       with SLVERR; the engine side takes no request until it has seen the
       request line low.
     - The ``reset_sweep`` run, ``det_rst_n`` across read and write requests.
   * - S2
     - In monitor a slip on the read side discards the only pop of the cycle,
       so the FIFO stays above the level and every later sample is lost.
       Popping two would step two Gray bits at once.
     - serious
     - Slip on the write side (skip one sample, mark the next), so the read
       side always pops one.
     - The ``ppm_fast`` run, which goes to the crystal at +200 ppm.
   * - S3
     - A FIFO standing at a slip level of 12 overflows during a source switch,
       and the lost samples are not counted.
     - serious
     - Slip level 6, derived in the specification; a full FIFO marks the next
       entry ``LOST`` so no interval spans the loss.
     - The ``switching`` run at +200 ppm, checking that no ``LOST`` entry is
       counted.
   * - S4
     - A leg enable that powers up set cannot be cleared by its synchronous
       reset while its clock is stopped, so ``det_clk`` never starts from the
       crystal.
     - serious
     - ``det_rst_n`` clears both leg enables asynchronously; each is released
       in its own leg. Every SRAM is cleared before the first dwell.
     - The ``crystal_start`` run.
   * - S5
     - ``smp_rst_n`` alone cleared the FIFO read side asynchronously while the
       engine ran, so a pop could see a sample that the count did not.
     - serious
     - The reset request is synchronized into ``det_clk``; the read side stops
       popping and clears itself synchronously; the write side waits for the
       acknowledge.
     - The ``resets`` run (``smp_rst_n`` alone in mid-traffic) and the
       ``reset_sweep`` run across a FIFO transfer.

Review of the power change
--------------------------

The plan of the release 1.1 power change (clock gates on every SRAM clock
pin, register clock gates, and the ``det_clk`` tree branches for them) was
reviewed separately from its design, with the specification, the plan and
the RTL in hand. Besides working each case through cycle by cycle, the review
read the macros' transistor netlist (control logic, select and address
flops), ran the gated wrappers beside ungated copies in a scratch simulation
(power-up clear, increments at the two- and three-cycle cadences, register
reads and dwell-end scans, five seeds, no difference), and ran one bit cell
of the level macro in SPICE.

That bit-cell case is kept as the deck ``tests/cases/sram_open_row.spice``,
which ``make sram-open-row`` runs outside CI with the kit's models and the
macro's own bit cell, precharge, column mux and write driver, taken from the
installed kit. Port 0 writes the cell against its stored value, once with
port 1's word line on and its bitline on the cell's low side at 0 V, and once
with port 1 closed. Every bitline carries an assumed 60 or 150 fF, the write
enable lasts an assumed 0.3 to 1.5 ns, and port 0's word line stays on after
it, as in the macro. The cell is read 20 ns after the write at tt (1.80 V,
25 C), ss (1.60 V, 100 C) and ff (1.95 V, -40 C). In the run of commit
b3c8b2b (``make sram-open-row``, 60 runs in 182 s), with port 1 open the
write was lost at tt from 0.3 to 0.9 ns on 150 fF and at 0.3 ns on 60 fF. At ss the cell was left between its states
from 0.6 to 1.2 ns on 60 fF and from 0.9 to 1.5 ns on 150 fF, and lost below
that. At ff it was lost below 0.9 ns on 150 fF. It held at the longer pulses
on 60 fF and at every ff 60 fF point. With port 1 closed every write held,
except at 0.3 ns (tt 150 fF, and ss) and 0.6 ns (ss 150 fF), where the write
driver does not pull the bitline down in time. Those points say nothing
about P1, but the target fails on them and stays so, as a listed miss. A cell
left between its states is not safe: in a 200 ns run (open, ss, 150 fF,
1.5 ns) it sat near 0.7 V for 80 ns and then fell back to its old value. All
these figures rest on the assumed load and pulse, and no whole macro was
run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A port keeps the word line of its last selected row on until its own
       next rising edge. With each level port gated by its own select, a
       read on port 1 at e+4 and the write of an earlier event on port 0 at
       e+5 leave port 1 open on its row, with one bitline at 0 V, while
       port 0 writes. Two bins share a row, so the write can be lost (the
       one-cell SPICE run lost it, or left it undecided, at ss and tt). The
       same holds for the last
       zero writes of every level scan and after a skipped sample.
     - serious
     - Both clock pins of a level macro take every edge that selects either
       port, so an edge that writes on port 0 also closes port 1.
     - ``make check-sram-ports`` (open-row model) and its self-test, which
       sees 143 open-row errors on a level wrapper whose gates follow their
       own port's select. At transistor level, ``make sram-open-row``
       (outside CI) runs one bit cell with the assumed load and pulse. It
       fails at the shortest pulses, where neither case writes.
   * - P2
     - With ``clk1`` held low on the line and event macros, port 1's select
       flop, which has no reset, keeps its power-up value for good. If it
       powers up selected, a random row stays open on port 1 and every
       port-0 write into it meets P1, from the power-up clear on.
       ``det_rst_n`` cannot clear it.
     - serious
     - ``clk1`` runs with ``clk0`` (a second gate with the same enable at
       the ``clk1`` corner), so port 1 captures ``csb1`` high at the first
       edge. Port 1 is still never selected.
     - ``make check-sram-ports`` and its self-test, which sees 1,262
       open-row errors on a line wrapper with ``clk1`` held low.
   * - P3
     - Fed like a large gate, with a trunk of its own, an SRAM gate that
       drives one pin would put the macro pin about 1.7 to 2.5 ns after the
       source at ss, below the 3.0 ns floor (estimate from the tree budget
       and the gate's Liberty).
     - serious
     - Each SRAM gate is placed at its pin and fed as a member of its
       region, like a leaf buffer. The gates of the corner port-1 pins,
       which must stand about 430 um from their pin, are ``sdlclkp_4``
       cells on trunks of their own, and the ECO pads any SRAM gate whose
       pin arrives below 3.06 ns.
     - The clock tree check on the routed layout of run s11, with all 16
       SRAM clock pins measured behind their gates (3.05 to 3.53 ns in acq
       at ss), and its self-test, which cuts two of them.
   * - P4
     - A port stays open between accesses, which the macros' Liberty does
       not describe.
     - hazard
     - Stated in the specification (SRAM clocks). The state is static and
       the next edge precharges as usual.
     - Not covered by a test. No transistor-level run of a whole macro was
       made.
   * - P5
     - A capture cycle can write a macro at the pattern's address, and test
       leaves the controllers and the macros' port flops arbitrary.
     - hazard
     - The specification (Scan) and the integration notes require
       ``det_rst_n`` after ``test_mode`` returns to 0 and before the first
       dwell.
     - The ``crystal_start`` run checks the power-up clear after
       ``det_rst_n``. No run goes from capture back to function.
   * - P6
     - The plan gave the 2 KB macro's figures (13.8 pJ, 0.978 ns pulse
       width) for every macro, and the saving rests on a Liberty that charges
       every edge alike, selected or not.
     - minor
     - Figures given per macro, and every saving marked as an estimate from
       the typical Liberty.
     - None needed.
   * - P7
     - A register gate's input is reached 0.6 to 1.5 ns before its
       registers, so its enable has that much less than a cycle, and an
       enable from across the die may miss.
     - hazard
     - Each gate's enable is a register or one or two gates from one, in
       the same unit as the gate.
     - The clock gating checks of sign-off timing at ss in acq, mon and
       shift.
   * - P8
     - A four-state simulation that starts with the reset low and the clock
       running gives one edge from 0 to X on a gated SRAM clock, and the
       model captures an unknown select, which makes no access.
     - none
     - None.
     - None.

Every other case of the review was worked and found sound: the power-up
clear, an increment and the next event to the same bin on both port types,
a register-interface read during a dwell, a dwell end with its scans, the
switch to the crystal and back in mid-access, a phase cut short by
``det_rst_n``, each reset alone, and scan shift and capture.
