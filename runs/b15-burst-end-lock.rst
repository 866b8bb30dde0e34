Lock through a dwell that starts at the end of a burst
======================================================

The tree past release 1.4 mends a fault of the function: a locked HD channel
lost its lock and both enables after one dwell that started in the last cycle
of a burst, or one short dwell over the broad pulses of a frame. This record
gives the bench results and the layout trials of the change. None of the
trials was a clean checkout, and no ``make signoff`` of the change has run.

The function
------------

On the RTL of release 1.4, with the bench of commit 63ce9d3, the run
``reset_sweep,det_reset_axi,burst_end,short_vertical`` (seed 11) failed with
22 errors. burst_end reported ``ch0 lost its lock`` and ``STATUS0 0x05780101,
expected 0x05781471`` (F 1, C 0, N 1 after the dwell from sample 247 of line
732), and short_vertical ``STATUS0 0x00780101, expected 0x00781371``. On the
new RTL the same run passed in 15.3 s, and all twelve sign-off runs passed
(``scripts/run_bench.sh``). The long runs passed too, the broadcast, long-dwell
and idle runs as before and burst_end_sweep at ``CH_PAR`` 2 and 3 and
short_vertical_sweep as new ones.

A sweep of the model alone (not committed) ran dwells from every sample of
one line in the middle of a field and from every third sample around the
vertical interval, at ``DWELL_LINES`` 1 to 16 with the reset ``BURST_MIN``,
on the bench's broadcast sources and on the bright-picture source. With the
new rules no dwell of 16 lines lost the lock. The shortest dwells that held it
from every start, and the fewest gates a dwell without a vertical interval
closed, are what the specification's Lock time paragraph states. The
gating proofs of the arbiter and the matcher passed on the new references.

Layout trials
-------------

Each trial ran in the working tree's build. The first layout of the new RTL
(d01) placed the arbiter's decision registers apart, and the clock tree
check failed:

.. code-block:: text

    check_clock_tree: acq   ss_100C_1v60   7766 sinks (16 SRAM) insertion 3.109 to 3.968 ns skew 0.859 ns
    check_clock_tree: FAIL acq ss_100C_1v60: insertion 3.109 to 3.968 ns outside 3.06 to 3.54 ns

Commit 2330ddc changes the tree's rules (the specification, section det_clk
tree, gives them). The trials, at the tree stage unless routed:

===== =========================================================== ====================
Trial Change                                                      det_clk acq ss
===== =========================================================== ====================
d01   none (routed)                                               3.109 to 3.968 ns
d02   one-level gates up to 1,500 um on the shared trunk          3.077 to 3.668 ns
d03   small one-level gates on the late root buffer instead       3.065 to 3.619 ns
d04   no feed beside any trunk root buffer                        latest tap 3.545 ns
d05   d04, split parts split again at gaps over 150 um            3.076 to 3.533 ns
d06   d05, feeds kept for the shared trunk                        3.076 to 3.572 ns
d07   one-level gates of 50 registers get a trunk                 3.072 to 3.503 ns
d08   those trunks on the late root buffer instead                3.068 to 3.529 ns
d09   d07, routed                                                 3.109 to 3.583 ns
d10   d07, correlator split from 1,000 um                         3.072 to 3.454 ns
===== =========================================================== ====================

d02 and d08 were set aside. d10 is commit 2330ddc. It was not routed.

Spare cells and the routed tree
-------------------------------

On the placement of the new RTL the spare cover planned 84 logic groups and
62 flop groups and kept 1,295 spare cells, 3.00% of 43,097 placed
instances, so the floorplan check failed its 3% bound (the project's CI
stopped there). Commit 470b866 replaces any two planned spots by one where one
spot reaches every register that only those two reached: 69 logic groups and
54 flop groups, 1,088 spare cells, 2.54% of 42,890, every register still
covered. The placement changed with it, and the trials below ran on that
placement (routed unless marked):

===== =========================================================== ====================
Trial Change                                                      det_clk acq ss
===== =========================================================== ====================
d11   470b866 as it stands                                        3.108 to 3.609 ns
d12   chain length rounded to the nearest count (tree stage)      3.079 to 3.650 ns
d13   long det_clk nets at triple spacing                         3.113 to 3.611 ns
d14   d13, correlator split from 1,500 um                         mon 3.101 to 3.787 ns
d15   trunk inverters at a third and two thirds of the way        3.108 to 3.644 ns
d16   trunk buffers in place of inverter pairs (tree stage)       3.072 to 3.697 ns
d17   a chain stage on a macro moved to the edge toward the root  3.113 to 3.593 ns
d18   one buffer beside a gate for every six leaves               3.108 to 3.607 ns
d19   d18, shared-trunk band 0.20 ns below the top                3.110 to 3.575 ns
d20   d19, a second root buffer for the large gates' trunks       3.107 to 3.464 ns
===== =========================================================== ====================

In d11 the lane 0 correlator's split part routed latest. Its trunk's
inverter drove 0.295 pF routed against 0.202 pF estimated, 0.116 pF of it
coupling, and its root buffer drove a wire of 1,250 um: the two came 0.126 ns
later than the tree stage gave. The shared trunk's gates and the arbiter's
decision gates routed 0.06 to 0.14 ns late too, within 10 ps of 3.54 ns.

- d12: the chain code divides whole database units, so a chain gets the
  whole number of pitches below the distance, not the nearest count, and
  the 2,200 um trunks get two inverters. Four made the trunks slower. The
  code was left as it stands.
- d13: the coupling of that net fell to 0.058 pF, but its wire took a longer
  way and its ground capacitance rose from 0.143 to 0.196 pF.
- d15, d16 and d17 moved the chain stages or swapped them for buffers; none
  brought the late taps in.
- d18 took the mid level out of the correlator gates: their taps came to
  3.09 to 3.25 ns at the tree stage, and the shared trunk's gates, whose feeds
  stand as high as their 1,700 um reach allows, became the latest (3.607 ns).
- d19 and d20: a lower band for those gates and a root buffer of their own for
  the large gates' trunks (the other root buffer had 14 loads) brought the
  window to 3.107 to 3.464 ns, skew 0.357 ns. d20 is commit 503deb4.

Run s35, a clean checkout of 607994c (before 503deb4) with ``make signoff
SIGNOFF_ARGS=--record``, gave the same routed window as d11 (clock tree check
failed), and passed the X-propagation, SRAM port, scan, clock self-test,
floorplan, long-run (18 of 18) and RTL and netlist switching checks. It was
stopped in the timed switching check, once 503deb4 was ready.

Run s36
-------

Run s36 is a clean checkout of commit 503deb4 with ``make signoff
SIGNOFF_ARGS=--record``, from 18:10 to 20:33 UTC. Its routed tree is that of
trial d20. Every project check passed, and the sign-off command ended with
``SIGNOFF PASS afd: 29 passed; not applicable: frozen, rebuilt, levels,
faults, record`` and wrote the record, which is committed as
``runs/signoff.csv``.

.. code-block:: text

    PASS  xprop-rtl, xprop-netlist, xprop-self-test, sram-ports, sram-self-test,
          scan-shift, scan-self-test, clock-tree, clock-self-test,
          clock-leg-self-test, floorplan (50 of 50), floorplan-self-test,
          bench-long (18 of 18), switch-rtl, switch-netlist,
          switch-netlist-timed (ss and ff), switch-timed-self-test,
          views-compare, views-self-test, power-modes, gating, gating-faults,
          signoff

.. code-block:: text

    Figure                                   1.4 release (s34)        1.5 (s36)
    Synthesized cells (sign-off's count)     34,305                   34,285
    Placed instances without spares          44,485                   44,477
    Spare cells                              1,259 (2.92% at place)   1,088 (2.54% at place)
    det_clk, acq / mon                       3.111-3.478 / 3.114-3.480 3.107-3.464 / 3.098-3.456 ns
    det_clk skew, ss / tt / ff               0.367 / 0.212 / 0.163    0.357 / 0.239 / 0.182 ns
    Setup, acq / mon / shift                 +1.783 / +2.664 / +3.336 +1.453 / +2.672 / +3.295 ns
    Hold (ff)                                0.102 ns                 0.096 ns
    Global route, tracks / edges             1,413 / 929              342 / 295
    Power at tt, acq / mon / shift           81.4 / 55.1 / 69.9 mW    82.1 / 55.4 / 69.8 mW
    Coverage, lines / branches               99.6 / 98.4%            99.7 / 98.4%
    Mutants caught, all / control            26 of 30 / 19 of 20      26 of 30 / 18 of 20
    Timed switching, ss                      6.168 / 6.178 ns         6.168 / 6.178 ns
    Timed switching, ff                      6.162 / 6.184 ns         6.150 / 6.196 ns

The placed count, 44,477, still misses the release target of 44,412, by 65.
The new draw of mutants left control survivors 104 and 112, which no test
catches yet (``doc/verification.rst``, Coverage and mutants). The sign-off
command noted that the bench runs took 77 s in all, over the 40 s that keep
its gate-level and mutant runs short.

Not run
-------

The timing of the arbiter's and the matcher's gates at their latch is left to
static timing, as before. The long bench runs ran on the RTL only.

Release bars
------------

``signoff run signoff/afd.toml -j 8 --release`` on the build of run s36, in
its checkout at commit 5895a19 with s36's record committed, from 20:33 to
21:23 UTC:

.. code-block:: text

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS afd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.5 is commit 31afb80.
