Single-pulse runs and monitor dwells on NTSC
============================================

Two one-line changes of the hypothesis arbiter passed all twelve sign-off
runs of the bench of release 1.6. The bench of commit 44d3e52 adds a test for
each. The RTL is that of release 1.6 and is not changed.

============================================== ================================= =============
Change in ``hyp_arbiter.sv``                   What a port shows                 Test (run)
============================================== ================================= =============
``run_short`` takes ``pick_run >= 1``          no hypothesis from a dwell whose  single_broad
                                               last complete run is one broad    (run 11)
                                               pulse, so ``N`` stays in STATUS
monitor NTSC term takes ``current_format !=    a channel locked to NTSC loses    monitor_sd
FMT_NTSC``                                     its lock at its first monitor     (run 6)
                                               dwell, and a channel of another
                                               format keeps its lock on NTSC
                                               lines
============================================== ================================= =============

Cause
-----

The specification (Hypothesis arbiter, step 4) decides a dwell whose last
complete run is a single broad pulse on its line class alone. No run planned
a dwell start inside the second-to-last broad pulse of a field, which is
where such a run comes from, so the reference model was never asked for one.
The monitor runs followed only channels locked to 1080p, so the NTSC term of
the monitor hypothesis was never used.

single_broad locks AHD 720p30 on channel 0 and NTSC on channel 1 with
``HYST`` 1 from two 5-line dwells in the picture, then starts their third
dwells at least 16 samples inside the tip of the second-to-last broad pulse.
Those dwells take 12 lines, the shortest at which the eight NTSC line
intervals outnumber the seven half-line intervals. The test fails when the
model gives such a dwell a run other than 1, or no hypothesis.

monitor_sd locks channel 0 to AHD 1080p and channel 1 to NTSC lines. In
monitor on channel 0 the source turns to NTSC between two dwells, and that
dwell must clear the format, the lock and both enables. After a round trip
that applies ``MON_CH`` 1, the NTSC channel must keep its lock through two
monitor dwells.

Results
-------

Each change was applied to a copy of the RTL in a separate worktree, and the
test that joined the run was run alone on it:

.. code-block:: text

    single_broad  seed 11   BENCH FAIL: 2 errors
      2161473.3 ns ERROR group 0 end: STATUS0 0x01781271, expected 0x01781371
      2161744.9 ns ERROR group 0 end: STATUS1 0x01f97277, expected 0x01f97377
    monitor_sd    seed 6    BENCH FAIL: 20 errors, stopping
      1499766.6 ns ERROR monitor dwell on NTSC lines with format 2: STATUS0 0x0df92372, expected 0x0df90100
      1499766.6 ns ERROR monitor dwell on NTSC lines with format 2: dec_format[ch0] 2, expected 0

Under the monitor change the NTSC channel also fails at its first monitor
dwell (STATUS1 0x00f90100 where 0x00f97277 is expected). On the RTL of
release 1.6 all twelve runs pass (``scripts/run_bench.sh``, 168.9 s in all).
The single_broad self-check was seen to fail on two spoiled versions of the
test: a start 20 samples past the pulse gave run 0, and 11 lines gave NTSC no
hypothesis.

Run t44, ``signoff run signoff/afd.toml -j 8 --only
lock,design,bench,coverage,mutants`` on commit 44d3e52, gave SIGNOFF PARTIAL
with those five checks passed:

========================= ===================== =====================
Figure                    Run s37 (release 1.6) Run t44
========================= ===================== =====================
Bench runs                12 of 12              12 of 12
Lines                     1,438 of 1,443        1,438 of 1,443
Branches                  603 of 613            603 of 613
Mutants, all logic        26 of 30              26 of 30
Mutants, control logic    18 of 20              18 of 20
========================= ===================== =====================

The draw follows the RTL, so it is the draw of release 1.6, and the
survivors stay 6, 20, 22, 23, 104 and 107. The bench runs took 166 s in
all under the command, against its guidance of 40 s.

Not checked
-----------

* single_broad runs 720p30 and NTSC only, not 1080p or PAL, and only starts
  inside the tip of the pulse give a run of one.
* No run monitors a channel locked to 720p or PAL, so the 720p and PAL terms
  of the monitor hypothesis are not checked. The NTSC sources of monitor_sd
  carry no vertical interval.
* Neither test was run at ``CH_PAR`` 3, in the four-state simulator or on a
  netlist, and no layout or full sign-off was run for this change.
