Broadcast lock, idle inputs and the timed switching run
=======================================================

Release 1.4 mends two faults of the function (broadcast video that never
locked at the reset settings and lost any lock on a dwell without a vertical
interval, and an input without samples that stopped the rotation), states the
AXI slave's window after ``det_rst_n`` asserts as a miss, runs the switching
bench on the final netlist with routed delays, and buffers a macro input that
breaks the DEF-based antenna rule. This record gives the layout runs behind
it. Trials ran the flow in a build of their own beside the working tree at
the Makefile's thread counts; runs s29 to s31, s33 and s34 are clean-checkout
runs of ``make signoff SIGNOFF_ARGS=--record``, and run s32 a clean checkout
built to the final stage.

The function
------------

The new arbiter rule and the dwell bound come with tests in the bench that
fail on release 1.3 and pass on the new RTL (the verification guide lists
them): the broadcast runs on every listed format, the long-dwell runs, the
idle and stopped inputs at ``CH_PAR`` 2 and 3, and the ``det_rst_n`` window
of the AXI slave. On release 1.3 the first broadcast PAL run reported
``ch0 dwell 3: STATUS 0x00fc0300, not locked to PAL``, the long PAL dwell
``ch0 lost its lock: dec_format 0 (expected 8)``, and the idle input
``rotation stopped at group 1 (dwell running 1) with ch2 idle``. The AXI
window test accepted 17 of 40 requests in reset, the latest 2.98 ``axi_clk``
cycles (73.6 ns) after the assertion, all answered with SLVERR.

The det_clk window
------------------

The first layout of the new RTL (build d04) reached 3.074 to 3.636 ns at the
tree stage, and run s29 routed at 3.106 to 3.797 ns with 0.691 ns of skew.
The enable multiplexers that held each channel's decision in the arbiter had
pulled those registers toward the decoder ports: each channel's 28 registers
spread over 1,100 to 1,850 um of leaf wire, against 100 to 380 um in release
1.3, so all eight channel gates took trunks of their own. With 20 trunks the
root buffer drove 19 loads (0.404 ns against 0.319), and the lane 0
correlator gate, moved up its chain by a feed buffer, saw 0.348 ns of slew
at its clock pin:

.. code-block:: text

    Lane 0 correlator register, routed, ss    1.3 (commit 7f668dd)   s29
    gate clock pin after the edge              1.896 ns               2.091 ns
    gate delay                                 0.336 ns               0.428 ns
    register clock pin                         3.261 ns               3.599 ns

Trial t31 put the decision registers behind a second gate per channel, so
they take the shared next value without a multiplexer. The channels' gates
then drove 0 levels over 60 to 160 um, and 11 trunks stood on the root. The
tree stage gave 3.071 to 3.655 ns and the routed tree 3.098 to 3.718 ns: the
lane 1 correlator's 946 registers now lay in two clusters 200 um apart
(1,057 to 1,745 um in x, 906 to 2,274 um in y, a gap of 215 um), and its one
gate drove them through a buffer and two levels of leaves. Trial t32 splits a
gate with at least 500 registers over more than 1,500 um between it and a
copy with the same enables, half along the longer side each, and gave 3.068
to 3.448 ns at the tree stage and 3.110 to 3.502 ns routed (skew 0.392 ns).
Run s30, the clean checkout of that flow, gave the same final DEF and GDS as
t32 (sha256 1c033690...e07031c6 and f2915928...e46c53bb3), and its clock
tree check passed.

Spare cells
-----------

Run s30 failed the floorplan check: the cover's second round had added two
logic groups and three flop groups for seven registers, and the 1,322 spares
were 3.06% of the placed instances. The placement stage now removes every
group whose registers all reach another group that stays, within the reach
less 5 um, which on that netlist removed 9 groups (63 cells) and left 1,259
spares, 2.92% (trial t33, floorplan check 50 of 50). The logic placement was
unchanged, but the routed tree moved: the lane 1 correlator's second half
routed at 3.554 ns, 0.11 ns later than the tree stage's 3.448 ns, 14 ps over
the release window and inside the specification's.

Two attempts on that placement made the branch later, and a third brought it
back inside:

.. code-block:: text

    Trial  Change                                             Tree stage (ns)  Routed, acq (ns)
    t33    spare pruning (the flow of run s31)                3.068-3.448      3.103-3.554
    t34    t33, split halves fed to the hub ceiling (3.37)    3.069-3.524      3.103-3.640
    t35    t33, late leaves split in the ECO above 3.50 ns    3.068-3.448      3.102-3.680
    t36    t33, split at the widest gap                       3.068-3.405      3.111-3.478

In t34 the feed buffer above the half's chain added its own delay and a long
wire, as in run s25. In t35 each new leaf buffer loaded its mid-level net,
and in the ECO's second pass the split leaves stood at 3.56 to 3.58 ns. Both
changes were taken back. The late half had been split at the middle of the
registers, so it still spanned both clusters: its trunk root buffer drove
0.215 pF of wire to the chain (0.444 ns) and a mid-level buffer 0.141 pF
(0.390 ns). Trial t36 splits at the widest gap along the longer side, with
at least a fifth of the registers on each side (596 and 350). On the same
placement the taps came out at 3.220 to 3.308 and 3.266 to 3.377 ns, the
tree stage at 3.068 to 3.405 ns and the routed tree at 3.111 to 3.478 ns in
acquisition and 3.114 to 3.480 ns in monitor, with skew 0.367, 0.212 and
0.163 ns at ss, tt and ff, and the clock tree check passed. That flow (commit
63a323b) has had no clean run yet.

Global route
------------

The first global route overflowed far more than in release 1.3:

.. code-block:: text

    Build  Change                             Tracks/edges over capacity
    s28    release 1.3                        181/161
    d04    first new RTL                      485/402
    s29    commit 609fc90                     417/345
    t31    decision gates in the arbiter      1,626/977
    s30    gate split (as t32)                1,488/972
    s31    spare pruning                      1,551/1,039

In run s31, 1,221 of the 1,451 tracks lie in the channel between
``u_hist_level0`` and ``u_event0`` at y 1,480 to 1,660 um, just above its
south mouth, where runs s21 and s28 overflowed too. The rise came with t31's
arbiter gates; the arbiter's registers stand where they stood in release 1.3
(mean x 1,278 um, y 1,978 um), and the cause has not been analysed. Detailed
routing stayed clean in every run.

Antenna
-------

On the layout of run s28 the ECO's new macro-pin branch buffered
``u_hist_line1``'s ``addr0[0]`` with one ``buf_2`` 11 um below the macro,
and the sign-off command's antenna check passed (``0 nets break an antenna
rule``), with setup and hold at the pin within 0.2 ns of before and the block
slack unchanged. The failing met4 run was a 25.2 um jog beside the driver,
128 um from the pin; the pin had only a 0.68 um met4 stub. No antenna
violation arose in runs s30 and s31.

Timed switching
---------------

On the final netlist of run s29 at ss (late delays) the shortest ``det_clk``
phases were 6.168 ns high and 6.178 ns low over 100 switches each way, with
every cell annotated (45,281 of 45,281) and 14,360 timing-check violations,
all on the 81 synchronizer first stages, and one on a FIFO head register.
Run s31's figures are in the table below.

In run s31 the ff run failed its annotation count: the simulator applied
125,019 of the 125,022 INTERCONNECT entries and named none of the other
three. A top that holds only the final netlist annotates the delay file in
2 s, and bisecting the file's INTERCONNECT rows on it found them: the wires
to the scalar outputs ``s_axi_awready``, ``s_axi_bvalid`` and
``s_axi_wready``, 0.4 ps each at ff (0.5 ps at ss). A wire to an output port
delays the whole port, and 0.4 ps rounds to 0 at the simulation's 1 ps
precision, so it has nothing to apply. The same row at 0.5 ps or 10 ps was
applied, and a bus bit of 0.4 ps was applied as long as another bit of its
port had a delay. The coverage script now counts the port wires whose every
value rounds to 0, and the check expects exactly those entries to go
unapplied. Judged again (``--judge-only``) on s31's ff log, the check passes
with 3 such wires, and against the count of the ss delay file (0) it fails
on the 3 entries.

The self-test's 9 ns clock-to-output on the PLL leg's enable flop gave no
short phase in s31 (6.110 ns). The clock tree clocks both leg enable flops
through delay cells at 3.1 ns at ss, 0.2 ns ahead of the ``det_clk``
target, so the enable changed 12.1 ns after the falling edge at the leg
gate, next to the following falling edge, where it shortened a phase by
63 ps (on the layout of commit 7f668dd, 0.25 ns). A 6 ns clock-to-output
moves the change to about 9.1 ns, inside the high phase. On s31's layout the
spoiled run then failed on high phases of 3.026 to 3.110 ns, and the
self-test passed.

Run s31
-------

Run s31 is a clean checkout of commit 23e4d96 (the spare pruning of t33).
Its ``make signoff SIGNOFF_ARGS=--record`` ran the project checks, and the
sign-off command ran beside it in the same checkout as ``signoff run
signoff/afd.toml -j 6``, without ``--record``. That run ended with
``SIGNOFF FAIL afd (not signed off): 29 passed; failed: record``; the record
check compares the figures with the record of release 1.2 unless
``--record`` renews it. The ``make signoff`` run was stopped in its own
sign-off command, so no record of build 1.4 was written or committed, and
``runs/signoff.csv`` stays that of release 1.2. The project checks:

.. code-block:: text

    PASS  xprop-rtl, xprop-netlist, xprop-self-test, sram-ports, sram-self-test,
          scan-shift, scan-self-test, clock-self-test, clock-leg-self-test,
          floorplan (50 of 50), floorplan-self-test, bench-long (15 of 15),
          switch-rtl, switch-netlist, views-compare, views-self-test,
          power-modes, gating-faults
    FAIL  clock-tree             insertion 3.103 to 3.554 ns outside 3.06 to 3.54 ns
    FAIL  switch-netlist-timed   FAIL ff: interconnects_applied 125019 against interconnects 125022
    FAIL  switch-timed-self-test the check passed with a slowed leg enable
    FAIL  gating                 hyp_arbiter and chan_sched against references of the old function

The gating references and miters were brought to the new function in commit
d0e474e, and both units then proved equal (z3, k-induction). The other three
misses stand in ``signoff/pending``.

.. code-block:: text

    Figure                                   1.3 build (s28)          1.4 build (s31)
    Synthesized cells (sign-off's count)     33,775                   34,305
    Placed instances without spares          43,511                   44,150
    Spare cells                              1,234 (2.76%)            1,259 (2.77%, 2.92% at placement)
    det_clk, acq / mon                       3.110-3.500 / 3.106-3.496 3.103-3.554 / 3.105-3.557 ns
    det_clk skew, ss / tt / ff               0.390 / 0.227 / 0.161    0.452 / 0.281 / 0.198 ns
    Setup, acq / mon / shift                 +1.297 / +2.767 / +2.860 +1.334 / +2.710 / +4.104 ns
    Hold (ff)                                0.104 ns                 0.101 ns
    Global route, tracks / edges             181 / 161                1,551 / 1,039
    Power at tt, acq / mon / shift           81.0 / 55.0 / 69.3 mW    81.2 / 55.0 / 69.9 mW
    IR drop, acq                             0.051%                   0.054% (0.97 mV)
    Coverage, lines / branches               99.6 / 98.3%             99.6 / 98.4%
    Mutants caught, all / control            26 of 30 / 17 of 20      26 of 30 / 19 of 20
    Timed switching, ss                      not run                  6.168 ns high, 6.178 ns low
    Timed switching, ff                      not run                  6.160 ns high, 6.186 ns low

The surviving mutants are 6, 20, 22 and 23 (all logic) and 103 in the
scheduler (control), which changes ``lane_channel`` for one cycle in IDLE on a
mode change, when nothing reads it; that reading is not proved. Trial t32 and
run s30, two builds of the same layout inputs in different folders, gave the
same final DEF and GDS.

Run s32
-------

Run s32 is a clean checkout of commit 2c3967a (the widest-gap split of
commit 63a323b) built to the final stage. It routed ``det_clk`` at 3.111 to
3.478 ns in acquisition and 3.114 to 3.480 ns in monitor, with skew 0.367,
0.212 and 0.163 ns, as trial t36 had, and the clock tree check passed. Its
first global route overflowed by 1,413 tracks on 929 edges; of the 1,339
tracks of the congestion report, 1,164 are vertical in the same channel at
y 1,480 to 1,660 um, x 1,150 to 1,400 um.

The timed switching run on its final netlist passed at ss (6.168 ns high,
6.178 ns low). At ff the phases passed (6.162 and 6.184 ns), and the zero
port wires were accounted for, but the coverage script failed: 14 repair
inverters (``inv_6`` to ``inv_12``, ``rebuffer*``) had a negative fall delay
of 0.2 to 10.4 ps on a driven net, where s31 had one only, on an output that
drives nothing. The simulator clamped 13 of them (-0.2 ps rounds to 0). None
of the 14 lies in the fan-in of the ``det_clk`` root, which the script now
walks through register clock pins (38 cells: the muxes, the test muxes, the
leg enable flops and their clock delay cells), so a clamp there moves no
measured edge; it makes the cell up to 10.4 ps later than the delay file on
a data net at ff, against the 0.1 ns of hold that static timing carries. The
check now fails a clamped delay inside that fan-in or beyond 25 ps anywhere,
and lists each one. Judged again, s32's ff run passes, and it fails with the
root put on ``net4271`` (on ``rebuffer4271``) and with a bound of 5 ps (on
``rebuffer4271`` and ``rebuffer5205``). Run s33, a clean ``make signoff`` of
commit 9fdf3eb, was stopped in its long bench runs for that mend; every
check before them had passed.

Run s34
-------

Run s34 is a clean checkout of commit 24bedd3 with ``make signoff
SIGNOFF_ARGS=--record``, from 04:19 to 06:23 UTC. Its final DEF and GDS are
those of run s32 (sha256 bdb4ac40...dc1369106 and 16d5e36e...65912a75e7).
Every project check passed, and the sign-off command ended with ``SIGNOFF
PASS afd: 29 passed; not applicable: frozen, rebuilt, levels, faults,
record`` and wrote the record, which is committed as ``runs/signoff.csv``.

.. code-block:: text

    PASS  xprop-rtl, xprop-netlist, xprop-self-test, sram-ports, sram-self-test,
          scan-shift, scan-self-test, clock-tree, clock-self-test,
          clock-leg-self-test, floorplan (50 of 50), floorplan-self-test,
          bench-long (15 of 15), switch-rtl, switch-netlist,
          switch-netlist-timed (ss and ff), switch-timed-self-test,
          views-compare, views-self-test, power-modes, gating, gating-faults,
          signoff

.. code-block:: text

    Figure                                   1.3 build (s28)          1.4 release (s34)
    Synthesized cells (sign-off's count)     33,775                   34,305
    Placed instances without spares          43,511                   44,485
    Spare cells                              1,234 (2.76%)            1,259 (2.75%, 2.92% at placement)
    det_clk, acq / mon                       3.110-3.500 / 3.106-3.496 3.111-3.478 / 3.114-3.480 ns
    det_clk skew, ss / tt / ff               0.390 / 0.227 / 0.161    0.367 / 0.212 / 0.163 ns
    Setup, acq / mon / shift                 +1.297 / +2.767 / +2.860 +1.783 / +2.664 / +3.336 ns
    Hold (ff)                                0.104 ns                 0.102 ns
    Global route, tracks / edges             181 / 161                1,413 / 929
    Power at tt, acq / mon / shift           81.0 / 55.0 / 69.3 mW    81.4 / 55.1 / 69.9 mW
    IR drop, acq                             0.051%                   0.054% (0.97 mV)
    Coverage, lines / branches               99.6 / 98.3%             99.6 / 98.4%
    Mutants caught, all / control            26 of 30 / 17 of 20      26 of 30 / 19 of 20
    Timed switching, ss                      not run                  6.168 ns high, 6.178 ns low
    Timed switching, ff                      not run                  6.162 ns high, 6.184 ns low
    Timed self-test, shortest spoiled phase  not run                  2.922 ns (high)

At ss every one of the 125,303 INTERCONNECT entries was applied; at ff
125,300, the other 3 being the zero port wires. At ff the simulator clamped
14 negative delays, none in the ``det_clk`` root's fan-in, the largest
10.4 ps. The timing-check violations were all on synchronizer first stages
(14,290 on 82 at ss, 2,870 on 80 at ff) and, at ss, on 2 FIFO head
registers, whose captures the scheduler uses only once the synchronized
pointer has passed them. The surviving mutants are those of run s31: 6, 20,
22 and 23 (all logic) and 103 in the scheduler (control).

The release bars ran once, as ``signoff run signoff/afd.toml -j 8
--release`` on s34's build in its checkout, brought to commit 0715f7b (the
record of s34 committed), from 06:25 to 07:10 UTC. The sign-off command's
lines (run r14):

.. code-block:: text

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 29 s
    PASS  crossings    13 of 13 items passed, 127 s
    PASS  grid         7 of 7 items passed, 133 s
    PASS  placement    4 of 4 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 182 s
    PASS  antenna      1 of 1 items passed, 232 s
    PASS  bench        19 of 19 items passed, 324 s
    PASS  parasitics   3 of 3 items passed, 360 s
    PASS  electrical   28 of 28 items passed, 363 s
    PASS  slack        84 of 84 items passed, 369 s
    PASS  corners      15 of 15 items passed, 398 s
    PASS  rtl          6 of 6 items passed, 400 s
    PASS  routing      6 of 6 items passed, 445 s
    PASS  coverage     3 of 3 items passed, 491 s
    PASS  clocks       27 of 27 items passed, 713 s
    PASS  exceptions   3 of 3 items passed, 713 s
    PASS  constrained  26 of 26 items passed, 714 s
    PASS  sdc          33 of 33 items passed, 714 s
    PASS  lvs          12 of 12 items passed, 1070 s
    PASS  power        6 of 6 items passed, 1118 s
    PASS  ir           2 of 2 items passed, 1282 s
    PASS  macros       15 of 15 items passed, 1465 s
    PASS  drc          3 of 3 items passed, 1783 s
    PASS  gatesim      24 of 24 items passed, 2450 s
    PASS  mutants      2 of 2 items passed, 2693 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS afd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The placed count, 44,485, misses the release target of 44,412 by 73, where
run s31 placed 44,150 from the same placement. The widest-gap split came with
more repair after the tree and at global route: 800 slew buffers against
505, 413 remapped cells against 274 and 6,842 rebuffered cells against
6,771, with 800 hold buffers against 898. The miss stands in
``signoff/pending`` (``placed_instances``); why the repairs grew is not
analysed.

Not run or not checked
----------------------

- The trials ran no sign-off command, except build d04's antenna, slack,
  clock and electrical checks.
- Runs s29 and s30 were stopped before the sign-off command, when the clock
  tree and then the floorplan check had failed and the next change was ready,
  and run s33 in its long bench runs, when the ff coverage mend was ready.
- Run s31's sign-off command under ``make signoff`` was stopped; the one
  beside it compared its record with release 1.2's.
- The rise of the global-route overflow with the arbiter's decision gates is
  not analysed.
- The timed switching run uses one seed a corner, and the SRAMs are timed
  from their typical views at both corners.
