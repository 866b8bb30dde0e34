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
   scripts/run_bench.sh directed            # one test of a shared run, with that run's seed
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

Plusargs: ``+test=NAME`` selects the test, ``+seed=N`` seeds every random
choice (clock phases, source phases, reset times), and ``+period_ns`` sets
the ``pll_clk`` period. ``+rotations=N`` lengthens the workload run. A run can
name several tests separated by commas (``+test=regs,directed``), which then
follow each other in that order, each from its own power-on reset. The
sign-off command takes at most twelve runs, so the directed test shares the
first run with regs.

Runs
----

Every run starts from a power-on reset of all three domains and issues its
first AXI request in the first ``axi_clk`` cycle after the resets end. Every
AXI response is checked against the 48-cycle latency limit outside clock
switches and resets. The gate-level and mutant checks repeat the twelve runs,
so they are kept short. Wall times are from one run of
``scripts/run_bench.sh`` with the bench of commit 44d3e52 and the RTL of
commit 5c13d2b, on the build machine with no other load (12 runs, 168.9 s in
all). The runs that gained no test took about 1.5 times as long as in the
timing of the bench of commit 264b1ed on the same RTL (99.9 s in all), so
most of the rise comes from the machine, not from the new tests.

.. list-table::
   :header-rows: 1
   :widths: 14 6 68 8

   * - Run
     - Seed
     - What it checks
     - Time (s)
   * - regs,directed
     - 1
     - Reset values, read-write fields under every byte strobe, read-only,
       window and unmapped responses, a write and a read raised together (the
       write goes first), responses held off by the master for 1 to 9 cycles.
       Then the directed test: a ``SKIPPED`` entry inside an open gate of
       lane 1, and a register write in the cycle of a dwell start (see below).
     - 2.4
   * - workload
     - 2
     - One rotation of 1080p sources on all channels with exact STATUS and
       outputs, then ``CTRL.ENABLE`` cleared. ``LANE_SAMPLES`` and
       ``DWELL_CYCLES`` give ``FIGURE lane_samples_per_kcycle``, which must be
       at least 333. A round trip to the crystal with no dwell running must
       still show in ``MODE``. This run gives the activity for power.
     - 7.2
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
     - 17.2
   * - formats_sd
     - 4
     - NTSC and PAL decided once on every channel, then eight sources that
       must give no decision (no burst, wrong burst resolution, flat, burst
       below ``BURST_MIN`` or a run of 6 on PAL, each giving format 0, and a
       run of 4 on HD or of 5 on NTSC, which gives no hypothesis and keeps
       the format) and two that must
     - 16.2
   * - histogram
     - 5
     - Exact level, line and event memories on channel 0, then on channels 4
       (same macros as channel 0) and 5 (lane 1) together: back-to-back events
       to one bin, video with a vertical interval, a bin read while it counts,
       and the dwell-end clear. Channel 0 also gets 270 short pulses (event
       index past 255), nine broad pulses (run length saturates at 7) and a
       4,200-sample pulse (width saturates at 4,095). Channel 5 then gets a
       ``LOST`` entry from ``smp_rst_n`` at the start of a pulse.
     - 6.8
   * - monitor,idle_input,stopped_input,monitor_sd
     - 6
     - Entry to monitor in mid-dwell: the aborted dwell leaves no result and
       no counts, AXI reads of the monitored level histogram meet the
       latency limit, a monitor dwell keeps the format and writes no slicer
       event, and the rotation restarts with the aborted group. Then one
       channel without samples, in lane 0 and in lane 1: the rotation goes
       on, the other channels lock, and the idle dwell ends at
       ``DWELL_LINES * 1836`` slots and gives no format. Then a channel
       whose samples stop in mid-dwell: its lane stops 131,072 slots after
       the last sample, and a lane whose first sample comes shortly before
       the first limit does not stop. Then monitor_sd: one 7-line
       acquisition dwell at ``HYST`` 1 locks channel 0 to AHD 1080p and
       channel 1 to NTSC lines without a vertical interval, which give the
       same result from every start. In monitor on channel 0, a dwell on
       its own source keeps the format. ``CTRL.ENABLE`` is cleared during
       that dwell, so no dwell follows, and the source turns to NTSC. The
       dwell that starts when ``CTRL.ENABLE`` is set again must give
       ``H = 0`` and clear the format, the lock and both enables. A round
       trip to acquisition then applies ``MON_CH`` 1, and the NTSC channel
       must keep its format and lock through two monitor dwells, with the
       burst lock rising at the first. Every result is checked against the
       model with exact STATUS and outputs.
     - 40.6
   * - switching
     - 7
     - ``smp_clk`` 200 ppm fast, 12 round trips to the crystal at random
       phases: registers, STATUS and outputs kept, no ``LOST`` entry. A
       2 us stop of ``pll_clk`` then overflows every FIFO, which must count
       exactly one ``LOST`` entry per channel. Candidate 0 runs at
       ``NCO_INC`` 0x0100, so its gate reads every table entry.
     - 9.3
   * - ppm_fast
     - 8
     - ``smp_clk`` 200 ppm fast: decisions of groups 0 and 1 in acquisition
       (the switching run has every group at that offset), then 1.2 ms on the
       crystal, which must give ``SKIPPED`` entries and no ``LOST`` entry
     - 4.8
   * - ppm_slow
     - 9
     - ``smp_clk`` 200 ppm slow: decisions of every group and no ``SKIPPED``
       entry in acquisition, no ``LOST`` entry across a stay on the crystal
     - 4.9
   * - resets
     - 10
     - ``smp_rst_n``, ``axi_rst_n``, ``det_rst_n`` and all three at their
       minimum length at random times in traffic, twice: kept or reset
       registers, one ``LOST`` entry per FIFO, and the first dwell after
       ``det_rst_n`` with the reset settings (16 lines, ``HYST`` 2,
       ``BURST_MIN`` 0x1000)
     - 8.7
   * - reset_sweep,det_reset_axi,burst_end,short_vertical,dark_burst,single_broad
     - 11
     - ``det_rst_n`` and ``axi_rst_n`` at every ``det_clk`` or ``axi_clk``
       offset across an AXI read and write (SLVERR or a correct answer, never
       a lost request), and ``smp_rst_n`` and ``det_rst_n`` at ten offsets
       across a FIFO pointer transfer (no stale sample counted). Then 40
       requests from 3 ``axi_clk`` cycles before to 3 after ``det_rst_n``
       asserts, at its minimum length or up to 474 ns: a request accepted in
       reset gets SLVERR (data 0), none is accepted more than 3 cycles after
       the assertion, and the run prints how many were accepted in reset and
       the latest acceptance. Then burst_end: 720p30 with a bright picture and
       a burst of amplitude 120 on every channel at the reset settings, with
       every dwell predicted exactly from its planned start. The channels of
       group 0 lock from three dwells in the picture, and their fourth dwells
       start 247 and 234 samples into line 732, in the last burst cycle,
       and run into the broad pulses. The other groups take one-line dwells.
       The locked channels must keep their format, lock and both enables,
       watched every cycle. Then short_vertical: the same at ``DWELL_LINES``
       5 with 720p30 on channel 0 and 1080p30 on channel 1, whose later
       dwells hold all five broad-pulse lines or start inside them. Then
       dark_burst: the same as burst_end on 720p30 with a dark picture, 5
       codes above blanking. The fourth dwells start in line 748, the
       second-to-last of the frame, at sample 100 (40 samples ahead of a
       burst of 64) on channel 0 and at sample 247 (the last burst cycle of
       a burst of 120) on channel 1. Such a dwell takes ``T`` from a burst
       trough, and its next low stretch runs through the picture and the
       sync tip of line 749, so the model must ignore a pulse in each of
       them. Then single_broad: AHD 720p30 with a bright picture on channel
       0 and NTSC on channel 1 lock with ``HYST`` 1 from two 5-line dwells in
       the picture. Their third dwells start inside the second-to-last broad
       pulse of a field, so the last broad pulse is a complete run of one.
       Such a dwell is decided on its line class, and ``N`` must rise to 3.
       The run fails if the model gives one of these dwells another run
       length or no hypothesis. The dwells take 12 lines, the shortest length
       at which the NTSC line intervals (8) outnumber the half-line intervals
       after the broad pulses (7).
     - 44.0
   * - crystal_start
     - 12
     - Reset on the crystal with ``pll_clk`` stopped: window reads of line
       memory 0 and both event memories during the power-up clear and of all
       eight memories
       once it is over (see below), monitor at once on channel 0 (the reset
       value of ``MON_CH``), one-line monitor dwells until the count ``N``
       stands at 15, the move to ``pll_clk``, two groups, and a second entry
       to monitor on channel 3
     - 6.8

The design review lists the run that covers each of its findings.

Long runs
---------

``scripts/run_bench.sh --long`` runs the tests that take from a few seconds
to about five minutes each and so stand outside the twelve sign-off runs;
``make check-bench-long`` runs them in ``make signoff``. A run with
``+ch_par=3`` uses a bench built at ``CH_PAR`` 3 from a copy of the top level.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Run
     - Seed
     - What it checks
   * - broadcast_pal, broadcast_ntsc, broadcast_ahd720, broadcast_ahd1080,
       broadcast_tvi720, broadcast_tvi1080, broadcast_cvi720,
       broadcast_cvi1080
     - 21 to 28
     - Broadcast field timing of the format on all eight channels, each
       free-running from its own phase, at the reset settings. PAL and NTSC
       carry their equalizing and broad pulses every half line, and the HD
       formats five broad pulses at line rate in a frame of 750 or 1,125
       lines. Every channel must be locked by the end of its third dwell and
       burst-locked by the end of its fourth, and must keep its format, lock
       and enables through four more dwells, watched every cycle. Each dwell
       is checked against the arbiter's rules.
   * - broadcast_ntsc at ``CH_PAR`` 3
     - 29
     - The same with three lanes.
   * - broadcast_ahd1080, broadcast_tvi720 with ``+dark``
     - 33, 34
     - The same with the active picture at the blanking level, where a dwell
       that starts in the burst sees one broad pulse.
   * - long_dwell_pal, long_dwell_hd
     - 30, 31
     - A channel locked with ``HYST`` 1 keeps its lock and both enables
       through a 255-line dwell that holds no vertical interval (PAL, and
       TVI 1080p25).
   * - idle_input, stopped_input at ``CH_PAR`` 3
     - 32, 35
     - The idle input of the monitor run in each of the three lane
       positions, and the stopped input in one lane that the seed picks.
   * - burst_end_sweep, and at ``CH_PAR`` 3
     - 36, 37
     - burst_end on all eight channels, each locked from three dwells in the
       picture. The next four dwells of each channel start at every sample
       from 234 to 259 of line 732 (the last two burst cycles and the
       blanking before the picture), channel 0 first at sample 247.
   * - short_vertical_sweep
     - 38
     - short_vertical on all eight channels (720p30 on the even ones, 1080p30
       on the odd ones). Three dwells of each channel start at 24 points
       that hold the whole vertical interval, and the fourth inside it.
   * - dark_burst at ``CH_PAR`` 3
     - 39
     - dark_burst with three lanes. Channel 2 starts at sample 190 of line
       748, inside the burst of 64.
   * - dark_burst_sweep with ``+format=1`` or ``2`` and ``+amplitude=64`` or
       ``120``
     - 40 to 43
     - dark_burst on all eight channels, on 720p30 (1,200-sample lines, a
       24-sample sync tip and 400-sample broad pulses, line 748) or 1080p30
       (800-sample lines, a 20-sample sync tip and 300-sample broad pulses,
       line 1123), with a burst of 64 or 120. After three dwells in the
       picture, the dwells of the eight channels start at every sample from
       the first sample of the trailing sync edge (26 or 22) to the last of
       the burst (249) of that line. The run prints how many of them had a
       pulse ignored by the model and the starts of the others, which stay
       low from their first sample up to the sync tip.
   * - dark_short
     - 44
     - The shortest dwells of the specification's lock time on a dark
       picture with a burst of 64: 720p30 at ``DWELL_LINES`` 5 on channels
       0 and 1, TVI 720p25 at 6 on channels 2 and 3, 1080p30 at 3 on
       channels 4 and 5, and TVI 1080p25 at 4 on channels 6 and 7. Every
       channel locks from three dwells in the picture. Its fourth dwell
       starts in the second-to-last line of the frame, on the even channels
       in the blanking ahead of the burst and on the odd ones in the burst,
       and its fifth in the burst of the last line, so that it holds the
       vertical interval. The model must ignore a pulse in each of these
       dwells.

Each broadcast run takes about 70 s in Verilator. In one run of
``scripts/run_bench.sh --long`` with the bench of commit 264b1ed, each
dark_burst_sweep run took 239 to 278 s, dark_burst at ``CH_PAR`` 3 took 20 s
and dark_short 10 s.

The directed test checks two single events that the other runs meet only by
chance, each against the model:

* A ``SKIPPED`` entry inside an open burst gate of lane 1. Channel 1 carries
  CVI 720p, sent from scripts from a known start, and ``NCO_INC0`` is set to
  0x4000, so candidate 0 ties candidate 4 and is best. With ``pll_clk``
  stopped, nine samples enter the empty FIFO, which keeps seven, skips the
  eighth and marks the ninth ``SKIPPED``, 32 counts into the gate. A phase
  that is not stepped twice over the skip turns the rest of the gate by half
  a cycle at this increment. ``BURST_MIN`` stands at the exact score, and
  ``SLIPS1`` must show exactly that one skip.
* A register write in the cycle of a dwell start. For this part ``axi_clk``
  runs at exactly half the ``pll_clk`` rate, at a fixed phase, so a request
  issued a fixed number of ``axi_clk`` cycles after a ``det_rst_n`` release
  reaches the registers in the same ``det_clk`` cycle every time. A search
  over the release time finds where a ``MODE`` read first sees the first
  dwell running, which is the dwell start cycle. A write of ``NCO_INC4``
  (0x4800, so candidate 4 ties candidate 5 and wins) there must be used by
  that 1-line dwell of CVI 1080p on channel 0, and the same write one cycle
  later must not. The bench takes a read and a write issued in the same cycle
  to reach the registers in the same cycle, because both cross in the one
  request path of the AXI slave.

The crystal_start run times window reads while no samples are sent. A read
at a memory with nothing else to do is issued at once, so the shortest of six
reads must be the same, within one ``axi_clk`` cycle, on all eight memories.
A read behind a scan, the power-up clear included, waits 4 ``det_clk``
cycles and then for the scan's writes in flight. On the crystal 4 ``det_clk``
cycles are 6 ``axi_clk`` cycles, so a read during the clear must answer at
least 6 cycles later than the same read once the clear is over. The run
fails if the clear has ended before its reads are done.

Power workloads
---------------

Two more tests give the activity for the power of the monitor and shift
modes. They are not among the twelve runs. The sign-off command runs them on
the final netlist for its power and ir checks, with the configurations
``signoff/afd-power-mon.toml`` and ``signoff/afd-power-shift.toml``
(``make power-modes``). Each prints ``FIGURE`` lines that bound the part of
the run that is counted (``monitor_from_ns`` and ``monitor_to_ns``,
``shift_from_ns`` and ``shift_to_ns``), and those configurations count
activity only between them.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Test
     - Plusargs
     - Checks
   * - monitor_power
     - ``+seed=13``
     - One acquisition dwell decides and locks channel 1. The engine then
       moves to the crystal and follows channel 1 through a first monitor
       dwell and four counted ones (``+monitor_dwells=N``, 1 to 12). Every
       monitor dwell result must match the model, with channel 1 locked and
       at the peak bin of its acquisition dwell, every ``dec_*`` output
       unchanged and ``MODE`` in monitor. No entry may be lost, and each
       clock must run within 1% of its period in ``constraints/mon.sdc``
       over the counted dwells.
   * - shift_power
     - ``+seed=14 +chains=8``
     - ``test_mode`` and ``scan_en`` high, every reset released and random
       bits on ``scan_in[7:0]`` at the 50 ns ``scan_clk`` period of
       ``constraints/shift.sdc``, with the functional clocks running behind
       the test muxes. The first 1,400 cycles fill the chains
       (``+fill_cycles``) and the next 1,400 are counted (``+shift_cycles``).
       On the final netlist each chain must give back its ``scan_in`` bits on
       ``scan_out`` after a fixed number of cycles (1,197 or 1,198). The RTL
       has no chains, so with ``+chains=0`` (the default) the test checks
       that ``scan_out`` stays low instead.

On the RTL the monitor test takes about 4 s and the shift test under 1 s.

Reference model
---------------

The model (``tb/afd_model.sv``) is a package of plain classes:

* ``register_model`` holds the register map with its masks and reset values.
* ``video_source`` makes a synthetic field: ``run`` broad lines, then one
  normal line with its sync, a burst at the candidate's frequency (centred on
  blanking, or ``burst_offset`` above it) and active video. The line length
  sets the line class. Broadcast timing gives SD fields and HD frames at
  their real lengths, and an HD frame can carry a bright picture with a
  burst of 120 or a dark picture, 5 codes above blanking, with a burst of
  64 or 120.
* ``lane_model`` takes one sample at a time and follows the sync separator,
  line-period unit, burst correlator and vertical-sync matcher of the
  specification, with its level, line and event memories. Each correlator
  phase is formed from the sample count, so it steps twice over a
  ``SKIPPED`` entry, and a gate whose last count was skipped closes at the
  next sample. A dwell can be run with one sample skipped by the FIFO. The
  model counts the pulses that it ignores because a low sample lies more
  than 64 below the ``T`` of their leading edge, and the dark-picture tests
  check that their chosen starts meet that rule.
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

On the final netlist the bench runs twice more with the routed delays, once
with the late delays of ss and once with the early delays of ff
(``make check-switch-netlist-timed``). A layout session for each corner
writes the delay file from the final database and that corner's parasitics
(``scripts/write_sdf.tcl``), and ``scripts/check_switch_timed.sh`` runs the
bench with the kit's timed cell models and judges it. The run fails on a
phase under 6.1 ns, a bench error, a cell without delays other than fill,
tap, decap, diode and tie cells, a delay file entry that the simulator did
not apply, other than a wire to an output port whose delay rounds to 0 at
the simulation's 1 ps precision, a negative delay that the simulator clamps
to zero on a cell in the fan-in of the ``det_clk`` root (through the clock
pins of registers), or one of more than 25 ps on any cell that drives a net,
or a timing-check violation outside the first stages of the
synchronizers and the scheduler registers that take the FIFO head, whose
captures are used only once the synchronized pointer has passed them. The
SRAM models are timed at their pins from the typical views, the same at both
corners. ``make check-switch-timed-self-test`` gives the PLL leg's enable flop a
6 ns clock-to-output in a copy of the ss delay file, which moves the enable
change into the next high phase, and sees the run fail on a short phase.
``--judge-only`` judges a simulation log again without simulating. A clamped
delay makes its cell that much later than the delay file, so each one is
listed in the run's ``coverage.log``; outside the root's fan-in it moves no
measured edge.
Each corner takes about ten minutes.

Project checks
--------------

These scripts cover what the sign-off command does not measure. Each prints
its verdict on its last line, and each has a test on a bad input:
``--self-test`` for the first three, ``tests/check_floorplan_faults.sh`` for the
floorplan check, ``tests/check_structure_faults.sh`` for the structure check,
and the trees in ``tests/clock`` for the clock tree check.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Script
     - Check
   * - ``scripts/check_xprop.sh``
     - Four-state simulation from X: no control output is unknown after
       reset. The self-test runs it on RTL with an output reset removed.
   * - ``scripts/check_sram_ports.sh``
     - Drives the three SRAM wrappers, with their clock gates, against a
       model of the macros in which a port keeps its row open from a
       selected edge to its own next edge. A port-0 write into a row that
       port 1 holds open, or may hold open, fails, and so does a read that
       differs from a reference memory or an access that is lost. The
       self-test runs it on a level wrapper whose gates follow their own
       port's select and on a line wrapper with ``clk1`` held low.
   * - ``scripts/check_scan_shift.sh``
     - Shifts patterns through every scan chain of the placed netlist in
       shift mode and compares them at ``scan_out``. Through the whole
       shift, every select pin of the eight SRAMs must stay high and none of
       their 16 clock pins may change. The self-test runs it on a chain file
       in the wrong order and on a netlist with one SRAM gate held open.
   * - ``scripts/check_clock_tree.tcl``
     - ``det_clk`` insertion delay at the slow corner (the specification's
       3.0 to 3.6 ns by default, the release's 3.06 to 3.54 ns in ``make
       check-clock-tree``), skew (0.6 ns), duty-cycle distortion at the root
       (70 ps) and clock slew, per mode and corner, on the routed and
       extracted layout, and monitor against acquisition at every sink
       (20 ps at the slow corner). ``tests/clock/cut_sram_clock.sh`` runs it
       on a tree with two SRAM clock pins cut, and
       ``tests/clock/slow_crystal_leg.sh`` on a tree whose crystal leg has
       its test mux NANDs swapped for the weakest NAND.
   * - ``scripts/check_gating_equivalence.sh``
     - Every unit with register clock gates against its ungated reference,
       by an unbounded proof (see below). ``tests/equivalence/check_gating_faults.sh``
       runs it on three spoiled copies.
   * - ``scripts/check_floorplan.tcl``
     - Utilization, keep-outs, pin sides, macro orientation, scan chains and
       routing layers of the placed design against the floorplan settings,
       and the spare cells: every register has a whole spare logic group
       within 150 um and two spare flip-flops of its own clock within 200 um,
       the spares are 1% to 3% of the placed instances, every spare input is
       on a tie cell and every spare output is open. The fault test also
       removes the spare logic group that alone reaches the most registers.
   * - ``flow/check.tcl``
     - Structure of the placed design (``make ci``): macros fixed and apart,
       every supply pin on its supply net, the power grid, and in each mode
       no warning while the constraints are read and no unconstrained
       endpoint except behind clocks that the mode holds. In shift,
       ``scan_en`` gates off all 16 SRAM clock pins, so the SRAM inputs and
       the registers that capture SRAM read data (510 endpoints) carry no
       timing check there; each of them is traced to held clock pins, and
       any other fails. ``tests/check_structure_faults.sh`` runs it on three
       spoiled shift reports: a timed register among the unconstrained
       endpoints, one SRAM clock pin no longer held, and a count that differs
       from the pins listed.
   * - ``scripts/check_models.tcl``
     - Each hand-off timing model (acq, mon and shift at ss, tt and ff)
       against flat timing of the hand-off netlist with that corner's SPEF,
       under the mode's stand-alone constraints: every input's setup and hold
       within 5 ps and every output's clock-to-output within 25 ps
       (``make views-compare``). ``tests/views/check_model_faults.sh`` shows
       it failing on faulty copies of a model.

Register clock gates
--------------------

A register clock gate may change when a register group is clocked, never what
it holds. The gating check proves this for every unit with register gates,
against a copy of the unit in which each gate is replaced by a plain load
enable and every register runs on the unit's own clock port.

.. code-block:: sh

   make check-gating            # every unit, four at a time (make signoff)
   make check-gating-faults     # the check on spoiled gates (make ci too)

``scripts/check_gating_equivalence.sh`` builds one miter per unit from the
file in ``rtl/`` and its reference in ``tests/equivalence/ref/``, and proves
it by k-induction in SymbiYosys (prove mode, ``multiclock on``) on
``smtbmc z3``. Both sides share every input. Every clock (both clocks of
``smp_fifo`` and of ``axi_slave``) and every reset is a free input that can
change at any step, ``scan_en`` is tied to 0, ``test_mode`` is free, and
``CH_PAR`` is 2. Both sides start from one arbitrary register state with the
clocks low. At every step the miter asserts that the outputs are equal and
that every register equals its twin. Each unit has a budget of 900 s on one
thread. A time-out, an unknown result, a model that does not build or a log
that cannot be read fails the unit, and the script ends with
``GATING EQUIVALENCE PASS`` only when every unit is proved. It also fails when
a file in ``rtl/`` other than the listed units and the SRAM wrappers
instantiates a clock gate.

The references are the units of release 1.0.1. For ``axi_slave``,
``chan_sched``, ``smp_fifo`` and the request and answer registers of ``csr``,
that is the code before gating. ``burst_corr``, ``vsync_match``,
``hyp_arbiter`` and the register and dwell copy gates of ``csr`` were gated
from their first version, so their references replace each gate by a load
enable equal to its enable. The leaf modules without gates are read from
``rtl/`` by both sides, so a gate added inside one of them would not be seen.

The gate cell is modelled in ``tests/equivalence/sky130_fd_sc_hd__sdlclkp_2.sv``:
a latch, transparent while ``CLK`` is low, holds ``GATE`` or ``SCE``, and
``GCLK`` is ``CLK`` ANDed with it. The formal flow takes a reset released at a
clock edge as released after it, as a synchronized reset is. The internal
assertions of ``burst_corr`` are left out, so its proof holds for any input
sequence.

The SRAM wrappers are not in this check. Their gates drive the macros' clock
pins, not registers with load enables, and ``make check-sram-ports`` checks
them.

Results of ``make check-gating`` on the working tree of release 1.2, at a load
average of 10 to 16:

============= ==== ============= ========
Unit          k    Base case     Time (s)
============= ==== ============= ========
burst_corr    1    depth 2       190
chan_sched    1    depth 8       79
smp_fifo      1    depth 8       66
csr           1    depth 8       39
hyp_arbiter   1    depth 8       16
axi_slave     1    depth 8       4
vsync_match   1    depth 8       1
============= ==== ============= ========

Yices did not finish the base case of ``burst_corr`` in 900 s, so every unit
runs on z3. The base case of ``burst_corr`` stops at depth 2, because each
further step takes over a minute.

``tests/equivalence/check_gating_faults.sh`` runs the check on spoiled copies
and passes only when each one ends in a counterexample on the outputs. The
FIFO entry gate opened on every valid sample (the release 1.1 enable, behind
the entry that no longer has a load condition), the ``csr`` answer gate
without its request term, and a gate model without its latch each gave one,
with the outputs apart at the first clock edge.

Coverage and mutants
--------------------

The sign-off command measures line and branch coverage over all twelve runs
and draws mutants of the RTL. The figures below are from run s37 (``make
signoff`` of commit 54e5a50, the release run of 1.6), whose mutant list with
each change and verdict is ``build/signoff/afd/mutants/mutants.csv`` of that
run. The draw follows the RTL, so the RTL of release 1.6 drew a new set.
Run t44 (``signoff run signoff/afd.toml --only
lock,design,bench,coverage,mutants`` on commit 44d3e52, which adds
single_broad and monitor_sd) gave the same figures and survivors.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Figure
     - Result
     - Bar
   * - Lines
     - 99.7% (1,438 of 1,443)
     - 90%
   * - Branches
     - 98.4% (603 of 613)
     - 90%
   * - Mutants, all logic
     - 26 of 30 (86.7%)
     - 85%
   * - Mutants, control logic
     - 18 of 20 (90%), two more proved equivalent (92 and 94)
     - 70%

The branches left are the test-mode reset bypass (``reset_sync``,
``smp_fifo``), the unused state code of the scheduler, the table index above
64, the held S0 stage of a single-port controller (the specification shows
that increments never meet it), the score and peak count saturations, and
the empty last arms of two ``if``/``else if`` chains in the AXI slave and one
in the CSR answer block, whose reason is not analysed.
The clock-gated idle arm of the vertical-sync matcher is gone with its hold.

The all-logic figure stands one mutant above its bar. No test has been added
for the survivors of this draw yet, and they are listed here as they are:

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Mutant
     - Change
     - Why no port shows it
   * - 6
     - Lane 0 keeps ``result_pending`` set after a result
     - The flag is read only at the end of a report scan on the line macro
       of lane 0's channel. A report scan is requested only at the end of a
       completed dwell, whose dwell end sets the flag on lane 0 anyway. Lane 0
       moves to another macro only at a dwell start, which waits until every
       scan is over. In acquisition lane 1 scans macros 1 and 3 while lane 0
       stands at 0 or 2, and in monitor only lane 0 runs.
   * - 20
     - Lane 0 edge-fraction ``result_valid`` has no reset
     - The flag reloads from a stage that is in reset at every ``det_clk``
       edge before the synchronized reset releases the sync separator, so its
       start value never reaches the separator.
   * - 22
     - First stage of the ``det_rst_n`` synchronizer stuck at 1
     - Not analysed. The release is then taken from the second stage alone,
       one ``det_clk`` cycle early, like mutant 21 of the earlier draw, and
       no cycle count from the release of ``det_rst_n`` to the first dwell
       is specified.
   * - 23
     - Port 0 clock gate of line macro 2 enabled on every cycle
     - Not analysed. The gate then passes every edge, which costs power and
       changes no access, because the macro acts only on a selected edge.
   * - 104
     - The scheduler never sees a change of ``MODE`` monitor (``mode_mon !=
       mon_q`` stuck at 0)
     - Not analysed.
   * - 107
     - Lane 1 burst correlator takes ``score`` on every cycle (``sum_valid``
       stuck at 1)
     - Not analysed.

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
  increments) is provoked once, on lane 1, by the directed test. Lane 0 meets
  one only where the ppm runs happen to put a skip, and none was seen in a
  gate.
* A register write in the cycle of a dwell start is simulated for
  ``NCO_INC4`` alone, at the first dwell after ``det_rst_n``. The other dwell
  settings are written in that cycle by no run.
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
* A dwell whose last complete run is a single broad pulse is simulated on
  AHD 720p30 and NTSC only (single_broad), not on a 1080p format or PAL.
* Monitor dwells are run on channels locked to 1080p and to NTSC only. No
  run monitors a channel locked to 720p or PAL, and only NTSC lines are
  sent to a monitored channel of another format, so the 720p and PAL terms
  of the monitor hypothesis are not checked.
* The twelve sign-off runs simulate ``CH_PAR`` = 2 alone. Only the long runs
  listed with ``CH_PAR`` 3 simulate three lanes, and ``CH_PAR`` 1 is not
  simulated.
* The gating check proves function with ``scan_en`` at 0. Whether the gate
  enables meet setup at the latch is left to static timing.
* The SRAM port check drives the wrappers with traffic shaped like the
  controllers', not with the controllers themselves, and its model follows
  the rule of the macros' netlist (a port is open until its next edge), not a
  transistor-level simulation. A read and a write of one row in the same
  cycle on the level macros, which the controllers make as release 1.0.1
  did, is outside that rule and is not judged.
* STATUS is taken over, not predicted, for the dwell in progress at an
  ``smp_rst_n`` or an overflow, and ``SLIPS`` counts in the ppm runs are
  checked only as zero or non-zero.
