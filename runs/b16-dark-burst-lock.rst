Lock through a dwell that starts in the burst of a dark picture
===============================================================

Release 1.6 mends one fault of the function. A locked HD channel with a dark
picture (active video near the blanking level) lost its lock and both
enables after one dwell that started in the burst, or in the blanking before
it, of the second-to-last line of a frame. This record gives the cause, the
bench results and the layout trials of the change.

Cause
-----

Until the blanking level is known, the slice level is ``T + 96``, and a dwell
that starts in a burst has ``T`` at a burst trough. With a dark picture the
slice then lies above the blanking and the picture, so the last burst trough
began a low stretch that ran on through the picture, the blanking and the
next sync tip. On 720p it was accepted as one pulse of 975 samples (slicer
event 0xF9), the five broad pulses of the next frame continued its run, and
the complete run of 6 against the template of 5 gave ``H = 0``: STATUS0 went
to F 1, C 0, N 1, run 6, and ``dec_locked[0]`` and both enables fell.

Commit 5c13d2b keeps the tip level that a pulse's leading edge was sliced
with, and ignores a pulse that holds a low sample more than 64 below it,
whatever its width. The line interval across it is void. The sync tip
inside it sets ``T``, and the next sync pulse is the first one accepted. The
specification (Sync separator and Hypothesis arbiter) and the interface
description (Ports) state the rule.

The function
------------

The bench of commit 264b1ed adds dark_burst to sign-off run 11, and
dark_burst at ``CH_PAR`` 3, four dark_burst_sweep runs and dark_short to the
long runs. On the RTL of release 1.5:

.. code-block:: text

    dark_burst (run 11)     ERROR ch0 lost its lock: dec_format 1 (expected 1), locked 0, line 0, burst 0
                            ERROR group 0 end: STATUS0 0x06780101, expected 0x05781471   BENCH FAIL: 23 errors
    dark_burst, CH_PAR 3    ch0 and ch1 lose their lock                                   BENCH FAIL: 26 errors
    sweep, 720p, burst 64   ERROR ch1 lost its lock (start 27)                            BENCH FAIL: 31 errors
    sweep, 720p, burst 120  ERROR ch5 lost its lock (start 247), STATUS5 0x06780101       BENCH FAIL: 11 errors
    sweep, 1080p, burst 64  ERROR ch1 lost its lock: dec_format 2 (start 23)              BENCH FAIL: 21 errors
    sweep, 1080p, burst 120 BENCH PASS
    dark_short              ERROR ch0 lost its lock, STATUS0 0x06780101                   BENCH FAIL: 20 errors

The 1080p sweep with a burst of 120 finds no failing start on release 1.5,
and is kept as a run of the rule. On the new RTL all twelve sign-off runs
passed (99.9 s, run 11 25.3 s) and the long runs passed, the new ones in 10.4
s (dark_short) to 277.8 s (the 720p sweep with a burst of 64). Between commit
5c13d2b and 264b1ed the model did not follow the new rule, and
short_vertical_sweep (seed 38) failed on N (``STATUS4 0x05781371, expected
0x05781471``); the model of 264b1ed follows it.

The first and last failing starts differ a little from the fault report. On
release 1.5, starts 26 (720p) and 22 (1080p) kept the lock, and the first
failures were at 27 and 23. A 1080p30 dwell of 3 lines holds a complete run
only if it starts 440 samples or more into line 1123, so it cannot fail
from that burst. dark_short with its error limit raised (a copy, not
committed) showed TVI 720p25 at 6 lines and TVI 1080p25 at 4 losing their
lock on release 1.5, and 1080p30 at 3 keeping it. Starts 247 to 249 (720p,
burst 64), 248 and 249 (720p, burst 120), 243 to 249 (1080p, burst 64) and
249 (1080p, burst 120) are low from their first sample to the sync tip and
make no leading edge to ignore, so the sweep checks the lock there but not
the count of ignored pulses.

A sweep of the model alone (not committed) ran every start of the
second-to-last line of a frame and of one picture line, and every third
start from three lines before the vertical interval to its end. It covered
NTSC and PAL with bright and dark pictures and the six HD formats with
bright and dark pictures and bursts of 64 and 120, at each format's dwell
limit, one line below and above it, and 16 lines. With the new rule no start
at or above a limit gave ``H = 0`` or another format. On the model of release
1.5 the dark pictures with a burst of 64 failed at 218 to 224 starts of the
second-to-last line, from just after the sync pulse to the end of the burst,
on every HD format at its limit and at 16 lines (1080p30 from 4 lines), and
the burst of 120 at one start (720p30, sample 247 of line 748). The limits of
the Lock time paragraph therefore stand.

Layout trials
-------------

Each trial ran in the working tree's build.

===== =========================================================== ====================
Trial Change                                                      det_clk acq ss
===== =========================================================== ====================
e01   5c13d2b as it stands (routed)                               3.106 to 3.656 ns
e02   a late shared-trunk tap takes a trunk of its own (tree)     3.054 to 3.435 ns
e03   e02, routed                                                 3.107 to 3.501 ns
===== =========================================================== ====================

In e01 the arbiter's decision registers lay together, so the eight decision
gates had no leaf level and joined the gates' shared trunk (31 gates in 7
regions against 23 in 5 in release 1.5). Feeding the late ones put 25 feeds on
the shared trunk's root buffer, and the gates of the NCO increment registers
(``u_csr.g_gate[4]`` to ``[7]``) and the AXI answer gate, whose next feed
would have stood 1,724 to 1,925 um from them, stayed late:

.. code-block:: text

    check_clock_tree: FAIL acq ss_100C_1v60: insertion 3.106 to 3.656 ns outside 3.06 to 3.54 ns
    check_clock_tree: FAIL mon ss_100C_1v60: insertion 3.095 to 3.645 ns outside 3.06 to 3.54 ns

Commit 8eeddc7 gives such a tap a trunk of its own on the buffer behind the
root buffer, once, and pads it into the band (the specification, section
det_clk tree). e03 routed the mon window at 3.102 to 3.497 ns, skew 0.395 ns,
with setup WNS +1.166 ns (acq ss), hold WNS +0.106 ns (ff) and no DRC or
antenna violation. The sign-off command's logic, timing and layout checks
passed on the build of e03 (``--only`` runs, not a whole run).

Run s37
-------

Run s37 is a clean checkout of commit 54e5a50 with ``make signoff
SIGNOFF_ARGS=--record``, from 00:43 to 04:03 UTC, with the build in a new,
empty folder. Its figures match those of trial e03: synthesis (34,347
cells), placement (43,025 instances, 1,093 spares), tree stage (3.054 to
3.435 ns) and routed figures. Every project check passed:

.. code-block:: text

    PASS  clock-tree           CLOCK TREE CHECK PASS
    PASS  floorplan            check_floorplan: 50 passed, 0 failed
    PASS  bench-long           24 passed, 0 failed
    PASS  switch-netlist-timed switch: timed netlist PASS at ss ff
    PASS  views-compare        MODEL CHECK PASS
    PASS  gating               GATING EQUIVALENCE PASS
    PASS  signoff              SIGNOFF PASS afd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

(6 of the 23 lines of ``build/afd/signoff_summary.txt``; the others are the
x-propagation, SRAM port, scan, clock cut and leg, floorplan, switching,
model, power-mode and gating-fault checks and self-tests, all PASS.)

Figures:

* ``det_clk`` at ss: 3.107 to 3.501 ns in acq, 3.102 to 3.497 ns in mon;
  skew 0.395, 0.236 and 0.197 ns at ss, tt and ff; monitor against
  acquisition at most -4.9 ps (ss); duty distortion 4 to 24 ps.
* Sign-off timing at ss: setup +1.360 ns acq, +2.788 ns mon, +4.952 ns
  shift; hold 0.099 ns at ff. The flow's own figures: setup +1.166, +2.698
  and +4.239 ns, hold 0.106 ns.
* Power at tt: 83.83 mW acq, 55.92 mW mon, 69.96 mW shift. Static IR drop
  0.069% (1.24 mV) acq, at a feed buffer of the ``det_clk`` tree, 0.049%
  mon, 0.041% shift.
* Timed switching on the final netlist: shortest phases 6.166 ns high and
  6.180 ns low at ss, 6.156 and 6.190 ns at ff; every timed cell annotated.
  The self-test's slowed leg enable failed on a 2.734 ns phase.
* Coverage 99.7% of lines and 98.4% of branches. Mutants 26 of 30 and 18 of
  20 in control logic, survivors 6, 20, 22, 23, 104 and 107.
* Placed instances 44,827 (7,250 rebuffered cells and 1,156 hold buffers),
  spares 1,093 (2.38% at the final stage); global route 240 tracks on 216
  edges, 203 of them vertical, 143 of those in the channel between
  u_hist_level0 and u_event0; 0 DRC markers, LVS 12 of 12, no antenna
  violation.

The sign-off command wrote its record, which commit c3bd755 takes as
``runs/signoff.csv``.

Release bars
------------

``signoff run signoff/afd.toml -j 8 --release`` on the build of run s37, in
its checkout at commit c3bd755 with s37's record committed, from 04:10 to
05:11 UTC:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 3657 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS afd: 30 passed; not applicable: frozen, rebuilt, levels, faults
