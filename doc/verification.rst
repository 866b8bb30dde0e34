Verification
============

The block is verified at its ports. The top-level testbench ``afd_tb``
instantiates ``afd_top`` once, drives the eight sample streams and the
AXI4-Lite slave, switches and stops the clocks, pulses the resets, and
compares every status register, histogram word and ``dec_*`` output with a
reference model. Expected values come from the Sardine-AFD specification and
the Sardine-AFD interface description, never from the RTL. The same bench
runs on the RTL and on netlists, and the sign-off command runs it for its
bench, gate-level, coverage and mutant checks.

Running the bench
-----------------

From the project root:

.. code-block:: sh

   scripts/run_bench.sh                     # every run, on the RTL
   scripts/run_bench.sh resets monitor      # some runs
   scripts/run_bench.sh --netlist FILE.f    # a netlist instead of rtl/
   scripts/run_bench.sh --fourstate         # each run once in the four-state simulator
   signoff run signoff/afd.toml --only lock,design,bench

The script builds the bench once into ``build/verif/tb`` (set ``AFD_BUILD`` to
move it), then runs each entry of the ``bench`` section of ``design.json``
with its own seed, and prints one line per run with its wall time and verdict,
followed by ``N passed, N failed``. A run passes when its last line is
``BENCH PASS``. Each run has a watchdog in simulated time (``+timeout_us``,
40 ms by default) and stops after 20 errors. The simulator command lines are
kept with the other tool settings in ``tools/``.

Plusargs: ``+test=NAME`` selects the run, ``+seed=N`` seeds every random
choice (clock phases, source phases, reset times), and ``+period_ns`` sets
the ``pll_clk`` period. ``+rotations=N`` lengthens the workload run.

Runs
----

Every run starts from a power-on reset of all three domains and issues its
first AXI request in the first ``axi_clk`` cycle after the resets end. Every
AXI response is checked against the 48-cycle latency limit outside clock
switches and resets. The twelve runs must stay under 40 s together, because
the gate-level and mutant checks repeat them. Wall times are from one run of
``scripts/run_bench.sh`` on this revision's RTL on the shared build machine
(12 runs, 30.0 s in all, with other jobs on the machine). The same runs took
34.9 s at a heavier load a few minutes before, so expect that spread.

.. list-table::
   :header-rows: 1
   :widths: 14 6 68 8

   * - Run
     - Seed
     - What it checks
     - Time (s)
   * - regs
     - 1
     - Reset values, read-write fields under every byte strobe, read-only,
       window and unmapped responses, a write and a read raised together (the
       write goes first), responses held off by the master for 1 to 9 cycles
     - 0.1
   * - workload
     - 2
     - One rotation of 1080p sources on all channels with exact STATUS and
       outputs, then ``CTRL.ENABLE`` cleared. ``LANE_SAMPLES`` and
       ``DWELL_CYCLES`` give ``FIGURE lane_samples_per_kcycle``, which must be
       at least 333. A round trip to the crystal with no dwell running must
       still show in ``MODE``. This run gives the activity for power.
     - 1.7
   * - formats_hd
     - 3
     - The six HD formats on every channel, each dwell predicted exactly from
       its known start (see below). Before every group the dwell length is
       set, and ``BURST_MIN`` is set to the lower of the two exact best
       scores, so a score short by one gives no decision. In one round of
       groups 1 to 3, where both channels carry their workload format (which
       the random-phase runs decide), ``BURST_MIN`` stands one above the
       higher score instead, so a score long by one gives a decision. Every
       burst rides 96 codes above blanking. Over the whole cycles of a gate
       the offset cancels only if every table entry has its exact sign, so a
       wrong sign raises the scores of the wrong candidates.
     - 5.9
   * - formats_sd
     - 4
     - NTSC and PAL decided once on every channel, then eight sources that
       must give no decision (no burst, wrong burst resolution, run of 4 or
       6, flat, burst below ``BURST_MIN``) and two that must
     - 4.7
   * - histogram
     - 5
     - Exact level, line and event memories on channel 0, then on channels 4
       (same macros as channel 0) and 5 (lane 1) together: back-to-back events
       to one bin, video with a vertical interval, a bin read while it counts,
       and the dwell-end clear. Channel 0 also gets 270 short pulses (event
       index past 255), nine broad pulses (run length saturates at 7) and a
       4,200-sample pulse (width saturates at 4,095). Channel 5 then gets a
       ``LOST`` entry from ``smp_rst_n`` at the start of a pulse.
     - 1.8
   * - monitor
     - 6
     - Entry to monitor in mid-dwell: the aborted dwell leaves no result and
       no counts, AXI reads of the monitored level histogram meet the
       latency limit, a monitor dwell keeps the format and writes no slicer
       event, and the rotation restarts with the aborted group
     - 2.2
   * - switching
     - 7
     - ``smp_clk`` 200 ppm fast, 12 round trips to the crystal at random
       phases: registers, STATUS and outputs kept, no ``LOST`` entry. A
       2 us stop of ``pll_clk`` then overflows every FIFO, which must count
       exactly one ``LOST`` entry per channel. Candidate 0 runs at
       ``NCO_INC`` 0x0100, so its gate reads every table entry.
     - 4.9
   * - ppm_fast
     - 8
     - ``smp_clk`` 200 ppm fast: decisions of groups 0 and 1 in acquisition
       (the switching run has every group at that offset), then 1.2 ms on the
       crystal, which must give ``SKIPPED`` entries and no ``LOST`` entry
     - 1.7
   * - ppm_slow
     - 9
     - ``smp_clk`` 200 ppm slow: decisions of every group and no ``SKIPPED``
       entry in acquisition, no ``LOST`` entry across a stay on the crystal
     - 1.6
   * - resets
     - 10
     - ``smp_rst_n``, ``axi_rst_n``, ``det_rst_n`` and all three at their
       minimum length at random times in traffic, twice: kept or reset
       registers, one ``LOST`` entry per FIFO, and the first dwell after
       ``det_rst_n`` with the reset settings (16 lines, ``HYST`` 2,
       ``BURST_MIN`` 0x1000)
     - 2.8
   * - reset_sweep
     - 11
     - ``det_rst_n`` and ``axi_rst_n`` at every ``det_clk`` or ``axi_clk``
       offset across an AXI read and write (SLVERR or a correct answer, never
       a lost request), and ``smp_rst_n`` and ``det_rst_n`` at ten offsets
       across a FIFO pointer transfer (no stale sample counted)
     - 0.4
   * - crystal_start
     - 12
     - Reset on the crystal with ``pll_clk`` stopped: window reads of both
       event memories during the power-up clear and of all eight memories
       once it is over (see below), monitor at once on channel 0 (the reset
       value of ``MON_CH``), one-line monitor dwells until the count ``N``
       stands at 15, the move to ``pll_clk``, two groups, and a second entry
       to monitor on channel 3
     - 2.2

The design review lists the run that covers each of its findings.

The crystal_start run times window reads while no samples are sent. A read
at a memory with nothing else to do is issued at once, so the shortest of six
reads must be the same, within one ``axi_clk`` cycle, on all eight memories.
A read behind a scan, the power-up clear included, waits 4 ``det_clk``
cycles and then for the scan's writes in flight. On the crystal 4 ``det_clk``
cycles are 6 ``axi_clk`` cycles, so a read during the clear must answer at
least 6 cycles later than the same read once the clear is over. The run
fails if the clear has ended before its reads are done.

Reference model
---------------

The model (``tb/afd_model.sv``) is a package of plain classes:

* ``register_model`` holds the register map with its masks and reset values.
* ``video_source`` makes a synthetic field: ``run`` broad lines, then one
  normal line with its sync, a burst at the candidate's frequency (centred on
  blanking, or ``burst_offset`` above it) and active video. The line length
  sets the line class.
* ``lane_model`` takes one sample at a time and follows the sync separator,
  line-period unit, burst correlator and vertical-sync matcher of the
  specification, with its level, line and event memories.
* ``hypothesis`` and ``channel_state`` give ``H``, the hysteresis and the lock
  flags.

Settings are taken at dwell start, so the bench keeps a copy of the registers
for each group, taken when it sees that group start (``MODE.group`` moves on),
and predicts each dwell from that copy. After ``det_rst_n`` every copy returns
to the reset values. The power-up clear of the event memories takes 1,024
``det_clk`` cycles, and the bench reads ``MODE`` to see on which side of a
dwell start its writes fell. The lock flags use the ``HYST`` of the dwell that
last updated the channel.

The start phase of a free-running source is unknown, so the model runs such a
dwell from seven start phases and fails the run if the result depends on the
phase. The formats runs instead hold each channel (no ``smp_valid``) until its
dwell has started, and then send the source from a chosen point 16 to 140
samples ahead of a field. The first sample sent is then the first sample of
the dwell, the dwell is predicted exactly, and it can be as short as the
format allows: 3 lines for 800-sample lines up to 8 lines for NTSC.

A ``LOST`` entry voids every interval whose leading edges, both included,
enclose it. So a ``LOST`` entry at the first low sample of a pulse voids the
interval that ends at that pulse and the one that starts there, because the
edge time is formed across the gap.

Where the bench cannot know the exact samples of a dwell (after
``smp_rst_n`` or an overflow in traffic), it takes the channel's STATUS over
and checks only the later dwells.

Switching bench
---------------

``tb/afd_switch_tb.sv`` shares the harness and the model. It locks every
channel, then switches ``clk_sel`` 100 times each way at random phases with
``smp_clk`` 200 ppm fast (``+switches``, ``+ppm``). It measures every
``det_clk`` phase at the ``det_clk`` root and fails on one under 6.1 ns, on an
unknown level there, on any change of ``dec_*`` while switching, and on a
``LOST`` entry. It then checks registers and STATUS and lets four more groups
decide.

.. code-block:: sh

   scripts/run_switch.sh --seed 3
   scripts/run_switch.sh --netlist FILE.f --probe NET   # NET is the det_clk root net in the netlist

One RTL run with seed 3 took 7.3 s.

Project checks
--------------

These scripts cover what the sign-off command does not measure. Each prints
its verdict on its last line, and each has a test on a bad input:
``--self-test`` for the first two, ``tests/check_floorplan_faults.sh`` for the
floorplan check, and the trees in ``tests/clock`` for the clock tree check.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Check
   * - ``scripts/check_xprop.sh``
     - Four-state simulation from X: no control output is unknown after
       reset. The self-test runs it on RTL with an output reset removed.
   * - ``scripts/check_scan_shift.sh``
     - Shifts patterns through every scan chain of the placed netlist in
       shift mode and compares them at ``scan_out``.
   * - ``scripts/check_clock_tree.tcl``
     - ``det_clk`` insertion delay (3.0 to 3.6 ns at the slow corner), skew
       (0.6 ns), duty-cycle distortion at the root (70 ps) and clock slew,
       per mode and corner, on the routed and extracted layout.
   * - ``scripts/check_floorplan.tcl``
     - Utilization, keep-outs, pin sides, macro orientation, scan chains and
       routing layers of the placed design against the floorplan settings.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all twelve runs
and draws mutants of the RTL. The figures below are from its checks on this
revision's bench: ``--only lock,design,bench,coverage`` with its output in
``build/verif2/so_bench``, and ``--only mutants`` with its output in
``build/verif2/so_mutants``. The mutant list with each verdict is
``build/verif2/so_mutants/mutants/mutants.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Result
     - Bar
   * - Lines
     - 99.4% (1383 of 1391)
     - 90%
   * - Branches
     - 98.5% (582 of 591)
     - 90%
   * - Mutants, all logic
     - 26 of 30
     - 26 of 30
   * - Mutants, control logic
     - 16 of 20 (one more proved equivalent and replaced)
     - 14 of 20

The branches left are the test-mode reset bypass (``reset_sync``,
``smp_fifo``), the unused state code of the scheduler, the table index above
64, the held S0 stage of a single-port controller (the specification shows
that increments never meet it), the clock-gated idle arm of the vertical-sync
matcher, the score and peak count saturations, and a ``SKIPPED`` entry in an
open gate.

The all-logic figure stands exactly at its bar. The mutants left are listed
below with what hides each of them from the bench.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Why the bench does not see it
   * - 6
     - Lane 0 keeps ``result_pending`` set after a result
     - A report scan on lane 0's line macro always follows a dwell end of
       lane 0, which sets the flag again, so the extra state never meets a
       scan result.
   * - 13
     - Event memory 1 clocked on the inverted ``det_clk``
     - The memory model captures on one edge and acts on the other, so both
       move by half a cycle and every read and write still lands where the
       controller expects it. Only the memory's own timing would show it.
   * - 20
     - Lane 0 edge-fraction ``result_valid`` has no reset
     - The flag reloads from a stage that is in reset at every ``det_clk``
       edge before the synchronized reset releases the sync separator, so its
       start value never reaches the separator.
   * - 21
     - ``det_rst_n`` synchronizer one stage short
     - The engine leaves reset one ``det_clk`` cycle early. No port behaviour
       is specified to one cycle of the release.
   * - 90
     - CSR write enable inverted
     - A register write lands one ``det_clk`` cycle late. Only a dwell start
       in the cycle of the write request would show it, and no run places
       one there.
   * - 96
     - Phase step over a ``SKIPPED`` entry in an open gate, lane 1
     - No run puts a ``SKIPPED`` entry inside a gate (see below).
   * - 102
     - Scheduler takes the lane channels in the cycle that a mode change
       is taken
     - The channels are written again in the next cycle, before any dwell
       starts with them.
   * - 106
     - Lane 1 score written in every bank clock cycle
     - Outside the score sequence the candidate index stands past the last
       candidate, so the extra writes reach no score. In the first gate after
       ``det_rst_n`` it stands at 0, so candidate 0 gains on lane 1, but no
       run sends a candidate-0 burst on lane 1 in that dwell with
       ``BURST_MIN`` just above its score.

What is not covered
-------------------

* Scan shift paths (``test_mode`` = 1, reset synchronizer bypass) are
  reached only by the scan shift check, not by the bench.
* The correlator score saturation at 2^24 - 1 needs about 16,000 gates in
  one dwell, and the peak count saturation at 65,535 needs more line events
  than a dwell can hold, so neither is simulated.
* A histogram count past 65,535 (the carry into the upper half of the
  forwarded value) is reachable with a 41-line dwell on one level, about
  2.6 ms of simulation, and is not run.
* A ``SKIPPED`` entry inside an open burst gate (phase step of two
  increments) is not provoked on purpose. The ppm runs give skips at
  random places, and none was seen in a gate.
* The correlator scores are seen only through ``BURST_MIN`` and the best
  candidate in ``STATUS``. A score that is too low is caught in every
  formats dwell, but a score that is too high is caught only for candidates
  1 and 5, in the rounds that carry the workload formats, or when it lifts a
  wrong candidate above the right one, as a wrong table sign does under the
  offset bursts.
* The wait of a register read behind a scan is timed only at the power-up
  clear on the crystal. At a dwell-end scan the order is seen only through
  the 48-cycle latency limit, so a change there that keeps the limit is not
  detected.
* Only ``CH_PAR`` = 2 is simulated.
* STATUS is taken over, not predicted, for the dwell in progress at an
  ``smp_rst_n`` or an overflow, and ``SLIPS`` counts in the ppm runs are
  checked only as zero or non-zero.
