Sardine-AFD specification
=========================

Sardine-AFD is the format autodetector and sync acquisition engine of the
eight-channel analog-HD DVR receiver. For each coax channel it decides whether
the input is AHD, TVI or CVI at 720p or 1080p, or NTSC or PAL, and it tells the
channel decoder when it may close its line loop and its burst loop. One engine
is time-shared across the eight inputs. It is built as one flat hard block,
``afd`` (top module ``afd_top``), in the sky130_fd_sc_hd library at 81 MHz,
with eight SRAM macros.

This document implements the Sardine-AFD block implementation specification.
What is seen at the ports and registers is given in the Sardine-AFD interface
description. The findings of the design review and the tests that cover them
are in the design review.

Data flow
---------

Eight 10-bit sample streams arrive at 27 MSPS on ``smp_clk`` and are written
into eight asynchronous FIFOs. The channel scheduler binds ``CH_PAR`` lanes
(2 in this build, 1 to 3 accepted) to a group of channels for a dwell, a
programmed number of lines. Each lane holds a sync separator, a line-period
unit, a burst correlator and a vertical-sync matcher. At the end of each dwell
the lanes report to the hypothesis arbiter, which updates the channel's format
code and lock enables.

.. code-block:: text

   smp_fifo x8 --> chan_sched --> lane 0..CH_PAR-1 --------------> hyp_arbiter --> dec_*
                                   sync_sep   --level events--> hist_ctrl (level x2)
                                   line_period --line events--> hist_ctrl (line x4)
                                   vsync_match --slicer events-> hist_ctrl (event x2)
                                   burst_corr
   s_axi_* --> axi_slave ==req/ack==> csr --> registers, memory window via hist_ctrl

Sample cadence
--------------

The sample cadence is an enable, not a clock. No register counts ``det_clk``
cycles as time: every interval (edges, line periods, burst gate, dwell length)
is counted in samples.

In acquisition (``det_clk`` from ``pll_clk``, 81 MHz) a cadence counter runs
0, 1, 2 and lane *k* may take one sample on phase *k*. Two lanes never take a
sample, and so never raise a histogram event, in the same cycle. In monitor
(``det_clk`` from ``xtal_clk``, 27 MHz) lane 0 alone runs, on the monitored
channel, and may take a sample in every cycle.

A lane takes a sample at its slot when its FIFO holds at least one entry as
seen by the read side. An empty FIFO at a slot delays the sample, it loses
nothing, because the lane counts samples and not slots. Every FIFO that is not
bound to a lane is drained by one entry per cycle and the entries are
discarded.

Sample FIFOs and the slip rule
------------------------------

Each FIFO holds 16 entries of 12 bits: the sample and a 2-bit mark. The
pointers are 5-bit Gray counts, synchronized through three stages into the
other domain. The write side computes its fill level from its own pointer and
the synchronized read pointer. That level can only overstate the true
occupancy.

Consumption never exceeds the arrival rate, so a backlog (from a source switch,
or from a frequency offset of up to 200 ppm between ``smp_clk`` and the
crystal) is removed on the write side:

* If the write side sees more than 6 entries and did not skip the previous
  sample, it skips this sample and marks the next written entry ``SKIPPED``.
  The lane then advances its sample count by two for that entry, so every
  interval stays exact.
* If the FIFO is full (16 entries seen), the sample is lost and the next
  written entry is marked ``LOST``. The lane then bins no interval that spans
  it. This rule goes before the skip rule.
* The entry written first after a reset of either side is marked ``LOST``.

The read side always pops one entry per sample, so a slip never moves the read
pointer by two.

The slip level of 6 is derived from the worst case. In steady state the write
side skips every second sample once it sees more than 6 entries, so the true
occupancy stays at or below 7. A switch from ``pll_clk`` to ``xtal_clk`` holds
``det_clk`` low for about 150 ns (4 samples) and the lane then runs at one
sample in three crystal cycles for up to 3 crystal cycles until the leg enable
is synchronized (2 more samples). With skips active, the occupancy rises by at
most 4 in that time, to 11, which leaves 5 entries of the 16 for the
synchronizer lag of the pointers (3 samples) and one spare. A FIFO standing at
the slip level when a switch starts therefore never overflows.

Every marked entry that is popped or drained counts in the channel's ``SLIPS``
register, ``SKIPPED`` and ``LOST`` entries in separate fields.

Sync separator
--------------

The sync separator of a lane receives the lane's samples and keeps the lane's
sample count (24 bits, wrapping), which advances by one per sample and by two
for a ``SKIPPED`` entry. A lane restart (dwell start) clears all state below.
A restart sets the count to all ones, so the first sample is at count 0, or 1
for a ``SKIPPED`` entry.

Level tracking:

* Sync-tip level ``T`` starts at 1023. A sample below ``T`` sets ``T`` to it.
  Otherwise ``T`` rises by one every 64th sample (sample count modulo 64 is 0),
  up to 1023.
* Blanking level ``B`` is unknown after a restart. The first sample taken 8
  samples after an accepted trailing edge sets it, and each later such sample
  ``x`` moves it by ``(x - B) >>> 3`` (arithmetic shift, truncating toward
  minus infinity). Each such sample also sets the tip reference ``R`` to the
  ``T`` that it is sliced with.
* A sample below ``R - 64`` while ``B`` is known makes ``B`` unknown again and
  cancels a blanking sample still due, so the next accepted pulse sets ``B``
  afresh. Such a sample also voids the line intervals before and after the
  pulse that it falls in, as a ``LOST`` entry in that pulse and at its leading
  edge would. Which intervals such a sample voids when it falls in no pulse
  is undefined. A dwell that starts in the last cycle of a burst has ``T`` at a
  shallow burst trough, slices the blanking after the burst as a pulse and
  takes ``B`` from the picture. The next sync tip lies far below that trough,
  and this rule then takes ``B`` from the blanking after it.
* The slice level ``S`` is ``T + 96`` while ``B`` is unknown, and
  ``T + ((B - T) >> 1)`` once it is known, with ``B - T`` taken as 0 when
  negative.

Slicer and edges. A sample below ``S`` is low. A leading edge is a low sample
after a high one, a trailing edge a high sample after a low one. The edge time
is given in sixteenths of a sample: for samples ``a`` (before) and ``b``
(after) at counts ``n-1`` and ``n``, the fraction is
``f = floor(16 * |a - S| / |a - b|)`` and the edge time is ``16*(n-1) + f``.
A ``LOST`` entry anywhere from one accepted leading edge to the next, both
ends included, voids the interval between them. The width of a pulse is the number of low samples, counted in sample-count
units, so a ``SKIPPED`` entry inside a pulse adds two. Across a ``SKIPPED``
entry the earlier sample stands two counts back, and the edge time is
``16*(n-2) + 2f``. The edge time is undefined when ``S`` changes between ``a``
and ``b``, and a pulse's width is undefined by one count when a ``SKIPPED``
entry is its first or last sample. A sample is sliced with the levels as they stood before it
updates them. The first sample after a restart cannot make an edge, so a pulse
already running at a restart is never accepted. A pulse narrower than 8
samples is ignored. A pulse is also ignored, whatever its width, when one of
its low samples lies more than 64 below the ``T`` that its leading edge was
sliced with, and the line interval from the accepted pulse before it to the
next accepted pulse is then void. Such a pulse began against a ``T`` that no
sync tip had set: a dwell that starts in a burst or in the picture has ``T``
at a burst trough or a picture sample, and the low stretch that follows runs
into the next sync tip. With a dark picture it holds the rest of the line and
that sync tip, as wide as a broad pulse. The sync tip sets ``T``, and the
next sync pulse is the first one accepted. A pulse is accepted at its trailing edge, and the sync
separator then reports its leading-edge time, its width (saturating at 4095)
and whether a ``LOST`` entry or a restart lies between this pulse and the
previous accepted one.

Level histogram. Every sample in acquisition, and every second sample in
monitor, raises a level event for bin ``sample[9:4]`` (64 bins).

Burst gate. After an accepted pulse of width below ``BROAD_MIN`` whose first
low sample is at sample count ``L``, the samples at counts ``L + BURST_START`` to
``L + BURST_START + 63`` (64 samples) are the burst gate. A gate never opens
for a broad pulse, and a new leading edge drops an armed or open gate without
a result. Only samples after the pulse has been accepted are gated. A ``LOST``
entry drops an armed or open gate, and a gate still open at the end of the
dwell is dropped. A gate whose ``BURST_START`` does not exceed its pulse's
width by more than 8 samples gives undefined scores.

Line-period unit
----------------

For each accepted pulse that is not the first after a restart or a loss, the
interval is the difference of the leading-edge times, rounded to whole samples
(``(delta + 8) >> 4``). Its bin is ``(interval - 720) >> 2``, limited to 0 and
255. The unit raises one line event for that bin.

Nominal bins of the formats (27 MSPS):

========== ============== =====
Class      Line (samples) Bin
========== ============== =====
1080p30    800            20
1080p25    960            60
720p30     1200           120
720p25     1440           180
NTSC       1716           249
PAL        1728           252
========== ============== =====

At the end of a dwell the unit asks the line-histogram controller to scan the
channel's 256 bins, reading and zeroing each. It keeps the bin with the largest
count (compared on the full 32 bits), the lowest bin on a tie, and reports the
peak bin and its count saturated at 65,535.

Burst correlator
----------------

Six numerically controlled oscillators run at the candidate subcarriers. For
each gated sample ``x``, with ``v = x - B`` as an 11-bit signed value, and each
candidate *k*:

* ``I[k] += v * C(p[k])``, ``Q[k] += v * S(p[k])``, then ``p[k] += INC[k]``
  (16 bits, wrapping). Phases start at 0 when the gate opens, accumulators at
  0. A ``SKIPPED`` entry moves the phase on by ``2 * INC[k]``, so the phase
  stays tied to the sample count.
* ``C`` and ``S`` are tables indexed by ``p[15:8]`` holding
  ``round(127 * cos(2*pi*i/256))`` and ``round(127 * sin(2*pi*i/256))``.

When the gate closes, each candidate adds ``(|I[k]| + |Q[k]|) >> 8`` to its
dwell score, which saturates at 2^24 - 1. At the end of the dwell the
correlator reports the candidate with the highest score (the lowest index on a
tie) and that score.

The twelve products of a sample are formed by four two-stage multipliers over
the three cycles of the acquisition cadence. In monitor the correlators are
clock-gated and report nothing.

Default increments, chosen so that over a 64-sample gate any two candidates
differ by a whole number of cycles and so do not respond to each other:

========== ========== ======= ============
Candidate  Format     INC     Frequency
========== ========== ======= ============
0          AHD 720p   0x2000  3.375 MHz
1          AHD 1080p  0x2800  4.21875 MHz
2          TVI 720p   0x3000  5.0625 MHz
3          TVI 1080p  0x3800  5.90625 MHz
4          CVI 720p   0x4000  6.75 MHz
5          CVI 1080p  0x4800  7.59375 MHz
========== ========== ======= ============

Vertical-sync matcher
---------------------

An accepted pulse is broad when its width is at least ``BROAD_MIN`` samples.
A run is a sequence of consecutive broad pulses, and it ends at the next
accepted pulse that is not broad. The matcher keeps the length of the last
complete run in the dwell (saturating at 7, 0 if none). A ``LOST`` entry does
not end a run, and a run still going at the end of the dwell does not count.

Each accepted pulse of an acquisition dwell writes one slicer event byte
``{broad, min(width >> 3, 127)}`` into the event memory of its channel at the
channel's event index. The index is set to 0 at a lane restart and at the
first broad pulse of a run, and advances by one per event. Events past index
255 are not written, so the memory holds one field of events from the start of
the last vertical interval. Monitor dwells write no slicer events.

Templates (expected run length by line class): HD classes 5, NTSC 6, PAL 5.

Hypothesis arbiter
------------------

At the end of each acquisition dwell the arbiter forms the hypothesis ``H``
for the channel:

1. If the peak count is below ``DWELL_LINES / 2``, rounded down, ``H = 0``.
2. A peak bin from 33 to 37 comes from the half-line pulses of an SD vertical
   interval (NTSC 858 samples, bin 34, and PAL 864 samples, bin 36), which
   outnumber the line intervals in a short dwell. Such a dwell gives no
   hypothesis, and the channel's ``F``, ``C``, ``N`` and enables stay as they
   are. ``STATUS`` still takes the dwell's peak bin, run length and best
   candidate.
3. Otherwise the line class is the class whose nominal bin lies within 1 of
   the peak bin. With no class, ``H = 0``.
4. A complete run longer than the template of the class gives ``H = 0``. A
   complete run of 2 or more that is shorter than the template, which a dwell
   that starts inside the vertical interval sees, gives no hypothesis, as in
   step 2. A dwell without a complete run, which is most dwells on broadcast
   video, is decided on its line class alone, and so is a dwell whose run is a
   single pulse, which a dwell that starts between the last two broad pulses
   of a vertical interval sees.
5. For an HD class, the best candidate must have a score of at least
   ``BURST_MIN`` and the resolution of the class (candidates 0, 2, 4 are 720p
   and 1, 3, 5 are 1080p). ``H`` is then the candidate's format code
   (candidate *k* gives code *k* + 1), and 0 otherwise. A dwell whose best
   score is below ``BURST_MIN`` but that accepted a broad pulse gives no
   hypothesis, as in step 2, because the broad lines of an HD vertical
   interval open no burst gate. For NTSC ``H`` is 7, and for PAL it is 8.

At the end of a monitor dwell on channel ``MON_CH``, which measures no run,
steps 1 and 2 apply as above. Otherwise ``H`` is the current format if the peak bin's class agrees
with that format's resolution and family (720p, 1080p, NTSC or PAL), and 0 if
it does not.

Each channel keeps its format ``F``, a candidate ``C`` and a count ``N``
(0 to 15). All are 0 after reset. With ``HYST`` from the ``DWELL`` register,
a dwell that gives ``H`` updates them:

* If ``H = C``, ``N`` rises by one (saturating at 15). Otherwise ``C = H`` and
  ``N = 1``.
* If ``N >= HYST``, ``F = C``.
* The channel is locked when ``F != 0``, ``C = F`` and ``N >= HYST``.
* ``dec_line_lock_en`` is the locked flag. ``dec_burst_lock_en`` is the locked
  flag with ``N >= HYST + 1``, so the burst loop closes one dwell after the
  line loop.

A channel that no dwell visits keeps its outputs.

Lock time. Broadcast video of a listed format gives ``H`` equal to its format
in every dwell, wherever it starts, except dwells on the half-line pulses,
dwells that start inside the vertical interval and HD dwells that hold broad
pulses and score below ``BURST_MIN``, which give none. This holds with the
reset settings. A shorter dwell holds it while every dwell without a vertical
interval measures enough:

* An SD dwell needs ``DWELL_LINES`` of at least 5. A dwell of
  ``DWELL_LINES * 1728`` samples can lose up to three of its line intervals to
  its start and end, since the first sync pulse after a start outside a sync
  pulse is missed or ignored, and the peak count must reach
  ``DWELL_LINES / 2``.
* An HD dwell on lines of ``L`` samples closes at least
  ``ceil(DWELL_LINES * 1728 / L) - 2`` burst gates. For a burst of amplitude
  ``A`` codes, each gate adds at least ``15.8 * A`` to the score of its
  candidate (``64 * 127 * A / 2``, shifted right by 8, at the least favourable
  phase). That product must reach ``BURST_MIN``. With the reset ``BURST_MIN``
  and ``A`` of 64, it takes ``DWELL_LINES`` of at least 5 for 720p30, 6 for
  720p25, 3 for 1080p30 and 4 for 1080p25.
* ``DWELL_LINES`` 1 holds no lock.

With the reset settings (``DWELL_LINES`` 16, ``HYST`` 2) and ``CH_PAR`` 2 or 3, the
rotation returns to a channel within 64 lines, so four successive dwells of
one channel lie within 208 lines. That is less than a field (262.5 or 312.5
lines) less its vertical interval, so at most one of them holds an SD vertical
interval. A channel that carries such video is therefore locked by the end of
its third acquisition dwell, and ``dec_burst_lock_en`` follows by the end of
its fourth. It then stays locked, with both enables, while the input stays
valid.

Channel scheduler
-----------------

With ``CTRL.ENABLE`` set, the scheduler runs dwell groups in a fixed rotation.
Group *g* holds the channels ``(g * CH_PAR + k) mod 8`` for lanes
*k* = 0 .. ``CH_PAR`` - 1, and *g* runs 0, 1, 2, ... wrapping where the
channel sequence wraps. With ``CH_PAR`` = 2 the groups are {0, 1}, {2, 3},
{4, 5}, {6, 7}. A group never holds two channels of one line-histogram macro,
nor more than two of one level-histogram macro.

A dwell starts with a lane restart on every lane, once no dwell-end scan is
running on a macro that the group uses. It ends when every lane has counted
``DWELL_LINES * 1728`` samples or has stopped. The results then go to the
arbiter as soon as each lane's line-histogram scan has finished, and the
level histograms of the group's channels are cleared by a scan of their own.

An input may deliver no samples, as an unused input or a powered-down front
end does. A lane stops when it has taken no sample of its dwell after
``DWELL_LINES * 1836`` sample slots, or no sample for 131,072 slots
(4.85 ms at 27 MSPS) after its last one. A slot is one cadence round in
acquisition and one cycle in monitor. The first limit lies 1/16 above the
dwell's sample count, far beyond the 200 ppm offset of a delivering input,
and the second is longer than any pause of an input that delivers. A lane
that stops takes no more samples and reports what it has taken, like a lane
that finished, and its histograms are scanned. A dwell on a channel without
samples has a peak count of 0, so ``H = 0`` and the channel is not locked.
Each visit to such a channel costs the rotation one dwell at the first
limit, and the other channels are detected at the pace of the rotation.

A FIFO that a group is about to use stops being drained when its dwell is set
up, so a sample waits at the lane's first slot. A dwell counts a ``SKIPPED``
entry as two samples, as the lane does, while ``LANE_SAMPLES`` counts entries
taken. The histogram scans start 32 cycles after the dwell ends, by which time
every lane event of the dwell has been written. A new dwell waits until all
eight controllers are idle, which costs time only after an abort. ``HYST``,
``BURST_MIN``, ``DWELL_LINES`` and the lane settings are taken at dwell start.

When ``det_clk`` moves to the crystal (the synchronized leg enable shows the
crystal leg), the engine enters monitor: every dwell still taking samples is
aborted (one that has taken all its samples finishes and reports), its
partial histograms are cleared by scans, and no result goes to the arbiter.
Monitor dwells on ``MON_CH`` then run on lane 0 with the same length. The
level histogram counts the first sample of a monitor dwell and every second
one after it. A monitor dwell updates only the peak bin in ``STATUS``. On the
return to ``pll_clk`` the monitor dwell is aborted the same way, and the
rotation restarts with the group whose dwell was aborted. If none was
aborted, it continues with the group after the last one that reported, or
with group 0 if none has reported since ``det_rst_n``.

Histogram controllers
---------------------

One controller stands at each macro. A controller performs read-modify-write
operations in a four-stage pipeline:

======== ======== ===========================================================
Edge     Stage    Action
======== ======== ===========================================================
e        lane     the event is registered in the lane
e+1      S0       the request is registered at the controller (the one stage)
e+2      S1       the macro captures the read address
e+3      S2       the read data is registered, with no logic in front
e+4      S3       the new value (forwarded, plus one or zero) is registered
e+5      --       the macro captures the write
======== ======== ===========================================================

So every increment is written within 5 ``det_clk`` cycles of its event,
counting from the edge that registers the event in the lane. A read of a
word that has a write in flight (in S3, or written at one of the two edges
before the read was captured) takes the newest such value instead of the read
data, so the next event to the same bin sees every earlier one, including a
read and a write of one address in one cycle.

The level-histogram macros read on port 1 and write on port 0, so every
operation gets its slots and one operation enters per cycle. The line and
event macros use port 0 for both, and an operation that would read at the edge
where an earlier one writes is held in S0. Increments never meet that case,
because a lane's pulses are at least 8 samples apart and a dwell-end scan runs
only on a macro that no dwelling lane uses.

Requests meet in this order: increments, then the dwell-end scan (read and
zero), then the register interface. A register-interface read that has waited
4 cycles goes ahead of the scan, so it is issued within 8 ``det_clk`` cycles of
reaching the controller.

Clocking
--------

========= ================== ========= ===================================
Clock     Source             MHz       Use
========= ================== ========= ===================================
pll_clk   video PLL          81        acquisition leg of the clock mux
xtal_clk  crystal            27        monitor leg of the clock mux
det_clk   clock mux output   81 or 27  engine, SRAMs, ``dec_*`` outputs
smp_clk   front ends         27        FIFO write sides, ``smp_*`` inputs
axi_clk   fabric             40.5      AXI4-Lite slave
scan_clk  test pin           20        scan shift
========= ================== ========= ===================================

The glitch-free mux is built from standard cells. Each leg has an enable pair
clocked on that leg's falling edge. ``clk_sel`` = 1 selects ``pll_clk``. A leg
is switched off only while it is low, and the other leg is switched on only
after the first is seen off. The legs are combined by NAND-NAND gates, whose
rise and fall delays match, so the mux keeps the duty cycle. Test muxes, built
from matched NAND stages, put ``scan_clk`` on each leg ahead of its enable
pair, after the clock mux, and on ``smp_clk`` and ``axi_clk`` when
``test_mode`` = 1.

``det_rst_n`` clears both leg enables asynchronously, while every ``det_clk``
register is in reset too, and each enable pair is released synchronously in
its own leg. So ``det_clk`` starts from whichever leg ``clk_sel`` selects, even
if the other leg has no clock. The asynchronous clear can cut the ``det_clk``
phase in progress short. That is accepted because every ``det_clk`` register is
in reset at the same moment, and every SRAM is cleared again before the first
dwell.

In acquisition and monitor the constraints define ``det_clk`` once, as a clock
generated through the mux from ``pll_clk`` or ``xtal_clk``, and disable the
other leg by case analysis on the output of its leg gate (held at 1, which
the NAND gives when its enable is low). The hold stands on the gate's output
rather than on its enable input, so that the leg enable itself stays live in
the crossing analysis: in monitor the PLL leg's enable reaches ``det_clk``
through the bit synchronizer ``u_pll_active_sync``, whatever buffers timing
repair puts on the enable's net. In shift, ``det_clk`` is ``scan_clk``.

SRAM clocks
-----------

Each macro clock pin is driven by a clock gate in its SRAM wrapper
(``u_clk0_gate`` at ``clk0`` and ``u_clk1_gate`` at ``clk1``, which lie at
opposite corners of the macro). Both gates of a macro share one enable, the
select of the macro: ``csb0`` low on the line and event macros, ``csb0`` or
``csb1`` low on the level macros. A macro is therefore clocked in exactly the
``det_clk`` cycles whose rising edge selects one of its ports: lane
increments, the power-up clear, dwell-end scans and register-interface reads.
The gate's latch is open while ``det_clk`` is low and holds the enable from
the rising edge, so an enabled cycle passes the whole high phase and the
falling edge, at which the macro reads and writes. Between accesses the
clocks stay low, and the read data keeps its value, as it did before when the
port was deselected at an edge. The controllers register the read data only
in the cycle after a read, so they see no difference.

============ ====== ==================== ===================================
Macro        Port   Use                  Clock enabled by
============ ====== ==================== ===================================
line (4)     0      read and write       ``csb0`` low
line (4)     1      never selected       ``csb0`` low
level (2)    0      write                ``csb0`` or ``csb1`` low
level (2)    1      read                 ``csb0`` or ``csb1`` low
event (2)    0      read and write       ``csb0`` low
event (2)    1      never selected       ``csb0`` low
============ ====== ==================== ===================================

A port of these macros captures its select, through a flop without reset, and
its address at each rising edge of its own clock, and keeps the word line of
the captured row on for as long as the clock then stays low. A port that was
selected at its last edge therefore keeps its row open until its next edge,
and a write by the other port into that row can fail. Both ports of a macro
take every edge for that reason. An edge that writes on port 0 also makes
port 1 capture ``csb1`` high, so port 1 is closed before the write. On the
line and event macros the clock of port 1, whose ``csb1`` is tied high, runs
with port 0 so that its select flop is loaded at the first edge after
power-up whatever it powered up with. Holding that clock low would have left
a random row open on port 1 for good.

A port that stays open between accesses is a state that the macros' Liberty
does not describe. The word line stays on over a row whose cells hold their
data against bitlines that are no longer driven, which is static, and the
next edge precharges as usual. That rests on the macro's transistor netlist,
not on a characterized view.

The Liberty of every macro charges 13.8 pJ (2 KB macro) or 9.4 to 9.6 pJ
(1 KB macros) on every rise and fall of a clock pin, selected or not, which
is why the gates pay. The saving is an estimate from that typical view only.
Outside scan shift ``scan_en`` is 0, so selects, addresses and data reach the
macros as they did before the gates.

Register clock gates
--------------------

Register groups that load on the sample cadence or less often, and that sit
close together, are clocked through a clock gate (``clk_gate``) enabled by
the group's own load condition, with ``scan_en`` as its test enable, so they
change exactly as before. A gate over registers with an asynchronous reset is
also open while the reset is asserted, so a reset that is already low when
the clock starts still clears them.

============================ ========================================= ==========================================
Unit (gate)                  Registers                                 Enable
============================ ========================================= ==========================================
scheduler (slip)             slip counters of the eight channels       a marked entry popped, or reset
scheduler (count, per lane)  remaining samples and done flag           dwell load or a lane sample, or reset
arbiter (measured, per ch.)  peak bin, run length and best candidate   a result of the channel, or reset
arbiter (decision, per ch.)  format, candidate, count and flags        a result that gives a hypothesis, or reset
register interface           request and answer holds                  request; answer pending
AXI slave (four gates)       request and response holds, both sides    handshake or transfer in flight
sample FIFO (16 per FIFO)    one entry each                            its write slot
============================ ========================================= ==========================================

These groups stay ungated:

* The histogram controllers' pipelines, the input stages and the scheduler's
  state load every cycle.
* The sync separator's state and stream registers, the edge-fraction
  divider, the line-period registers, the lane result and the arbiter's held
  results load one cycle in three or less often, but they sit at their
  consumers across the die. Each of their gates would need a buffer and two
  more levels behind it and a trunk of its own, and with them the ``det_clk``
  tree could not be held in its window.
* The FIFO pointers and synchronizers, and the counters, are small or load
  most cycles.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - det_rst_n
     - 2 cycles of 37.037 ns
     - Engine, clock-mux enables, registers and histogram controllers, both
       sides of every sample FIFO. The AXI slave answers an outstanding
       request with SLVERR.
   * - smp_rst_n
     - 2 cycles of 37.037 ns
     - FIFO write sides at once. Each read side stops popping and clears
       itself synchronously in ``det_clk``, and the write side stays in reset
       until the read side has done so.
   * - axi_rst_n
     - 2 cycles of 24.691 ns
     - AXI slave and its side of the request crossing.

Every reset is asserted asynchronously and released synchronously in its own
domain through a reset synchronizer. A reset that reaches another domain does
so through a flag that it sets asynchronously and that the other domain
synchronizes and clears, so a reset of the minimum length is never missed. The
minimum length is that of the reset synchronizer and the flag, in cycles of
the slowest clock that the reset must clear. In shift mode ``test_mode``
bypasses the reset synchronizers so that every reset is controlled from its
pin.

Sample FIFO reset. Either reset sets the FIFO's reset request, which holds the
write side in reset (pointer and synchronizers at zero, samples dropped). The
read side synchronizes the request, stops popping and clears its pointer and
synchronizers in ``det_clk``, and returns an acknowledge. The request is
cleared only when ``smp_rst_n`` is high and the acknowledge has been seen, so
the FIFO always restarts empty. The read side ignores the synchronized write
pointer while the request is seen, and the request arrives through two
stages, one fewer than the pointer, so a pointer cleared by the reset is never
used.

AXI reset. The AXI slave holds ``awready``, ``wready`` and ``arready`` low
while ``axi_rst_n`` or the synchronized ``det_rst_n`` flag is active, and while
an acknowledge from the engine side is still high. The flag is set at once by
``det_rst_n`` but reaches the ready logic through a two-stage synchronizer, so
a ready output can still rise, and a request can still be accepted, up to 3
``axi_clk`` cycles after ``det_rst_n`` asserts, or 4 where the first stage
resolves late. This misses the requirement that no port accepts a transfer
while the logic behind it is in reset. A request that is waiting for the
engine when the flag is seen, or accepted after that, is answered with
``SLVERR`` (and read data 0). A request whose acknowledge the bus side saw
before the flag is answered normally, so an ``OKAY`` response with its data
can still appear up to 3 ``axi_clk`` cycles after the assertion. After its
own reset, the engine side takes no request until it has seen the request line
low, so a request from before the reset is never performed twice.

Floorplan
---------

The die is 1.5 times as tall as it is wide. The starting utilization (the
standard-cell area at the start of placement, with scan flops and taps, plus
the macro area, over the core area) is 46%.

=================================== ============== =====
Macro                               Size (um)      Count
=================================== ============== =====
sky130_sram_2kbyte_1rw1r_32x512_8   683.1 x 416.54 4
sky130_sram_1kbyte_1rw1r_32x256_8   479.78 x 397.5 2
sky130_sram_1kbyte_1rw1r_8x1024_8   455.3 x 446.46 2
=================================== ============== =====

The macro area is 1.926 mm2. With about 0.5 mm2 of cells the core is about
5.3 mm2, roughly 1,880 um by 2,820 um.

The RTL is frozen at commit 35e147f. At freeze the standard-cell area at the
start of placement, scan flops and taps included, is 507,076 um2 (454,796 um2
of cells and 52,280 um2 of taps), so the 46% rule gives a core of
1,875.88 um by 2,817.92 um (5.286 mm2) and a die of 1,886.29 um by
2,829.43 um (5,337,125 um2). From now on an RTL change needs a reason from a
report, a review or a failing test. The four line-histogram macros sit in the corners with
port 0 facing the middle band, the two event macros near the east edge with
their port 0 edges facing the arbiter, and the two level-histogram macros as
islands beside the lanes. Port 1 pins of the corner and east macros face the
die edge, so a 20 um strip with a hard placement blockage is kept between
those macros and the core edge to route the tie-offs.

Each histogram controller is held by a placement region in an L along its
macro's port-0 data and control edges, just outside the halo, so the
controller stands at its macro as the 5-cycle budget assumes. The clock mux,
its test muxes and the leg enables are held in a region beside the
side-by-side ``pll_clk`` and ``xtal_clk`` pins in the south.

Signal pins are on met2 (north and south) and met3 (west and east). Signals
route on met1 to met4. The grid uses met1 rails, met4 vertical straps and
met5 horizontal straps, which cross every macro and join its met4 supply pins.

Spare cells
~~~~~~~~~~~

The base layers hold spare cells, so that a late fix can be made in metal
alone. A spare logic group holds the cells that small fixes most often need:

===================================== ======================================
Cell                                  Use
===================================== ======================================
``inv_2``, ``buf_8``                  both polarities of a signal, and a
                                      buffer strong enough for a long net
``nand2_2``, ``and2_2``               two-input AND in both polarities
``nor2_2``, ``or2_2``                 two-input OR in both polarities
``a21o_2``, ``o21a_2``                an AND-OR and an OR-AND term
``xor2_2``                            a compare or a parity bit
``mux2_2``                            a select or a hold multiplexer
``dlygate4sd3_1`` (2)                 hold fixes
``conb_1``                            the group's tie cell
===================================== ======================================

The drive of 2 lets a changed gate drive a few loads across its group's
neighbourhood. Every register has a whole group within 150 um (Manhattan, to
every cell of the group) and at least two spare flip-flops of its own clock
within 200 um. The spare flip-flops are ``sdfrtp_1``, the design's scan flop
with reset, in pairs behind a spare ``sdlclkp_2`` clock gate. The gate's clock
pin is a sink of the clock tree of ``det_clk``, ``smp_clk`` or ``axi_clk``,
and its enable and test enable are tied low, so that the pair draws no clock
power while unused. A change that uses a pair ties the gate's enable high in
metal, and the pair then clocks inside the tree's window, since the tree
builds to the gate like to any register clock gate. Every spare input is
tied to the group's own ``conb_1``, and every spare output is left open.

The spare flip-flops are not on the scan chains. On a chain, a spare's
output would feed the next scan input and could not be left open, a change
that uses the spare would have to restitch the chain, and a gate tied off
passes no shift clock in any case. A change that uses a spare flip-flop can
put it on a chain in the same metal change, since its scan input and scan
enable are tied through metal.

The placement stage places the spares after global placement and
legalization. It finds the registers and their clocks by query, covers them
with the fewest spots that bring each register within reach (planned 15 um
short of the reach, and 30 um short for registers that a crowded group
leaves out), and puts each cell on the free sites nearest its spot. The
spots come from a greedy cover; then any two spots are replaced by one
wherever one spot reaches every register that only those two reached. Spares
stay out of the macro halos, the placement blockages (the channel mouths
included) and a 40 um band along the middle of each channel between macros,
where the clock tree's trunks run. The spare logic and the tie cells are
kept from timing repair. The spare flip-flops and gates are not, because the
clock tree moves their clock pins.

det_clk tree
------------

``det_clk`` must reach every register and SRAM clock pin 3.0 to 3.6 ns after
``pll_clk`` or ``xtal_clk`` at the slow corner, with no more than 0.6 ns
between the earliest and the latest of them. These are about 7,600 clock
pins, 16 of them on the SRAMs. 38 clock gates stand in front of registers,
and 16 in front of the SRAM clock pins, one at each pin. The two correlator gates clock 946 registers each. A gate's own input
is reached 0.6 to 1.5 ns before its registers, since the gate and its buffers
stand between them, so the window is held at the registers. The farthest registers are the north line-histogram
controllers, about 2,600 um from the clock pins in the south.

The budget below is for the latest branch at ss, the region of the north-east
line controller, with the midpoint of early and late arrival. A clkinv_16 that
drives about 650 um of wire and the next inverter takes about 0.23 ns, while
a clkbuf_16 with the same load takes about 0.35 ns, so the long distances are
covered by inverter chains and buffers are used only where the load is many
small pins.

=========================================== ========== ==============================
Part                                        Time (ns)  Cells
=========================================== ========== ==============================
Source pin through the three NAND pairs     0.74       test mux, clock mux, test mux
Root buffer beside the mux                  0.30       one of two clkbuf_16
Trunk root buffer                           0.43       one clkbuf_16 per trunk
Inverter chain, about 2,600 um              1.18       five clkinv_16
Region driver                               0.15       clkinv_16 or clkbuf_16
Branch buffer                               0.33       clkbuf_16
Leaf buffer, up to 30 sinks                 0.39       clkbuf_16
Total                                       3.52
=========================================== ========== ==============================

A clock gate with more than three leaves, or with leaf wire over 300 um,
drives one buffer beside it for every six leaves, and each buffer drives its
six leaves straight, or through a mid level only where their wire exceeds
2,000 um. With one buffer for every 30 leaves and a mid level under each, the
lane 0 correlator's registers routed up to 0.07 ns over the window in the
layout of release 1.5; one level fewer brought its taps 0.2 ns earlier at the
tree stage. A large gate still adds itself and a buffer to its branch, so
each gate with 50 registers or more gets a trunk of its own, and so does a
smaller gate whose registers lie far enough apart to need two levels. A one-level gate with 50 registers sits 0.9 to 1.0 ns above
them, about 0.2 ns more than the other gates of the shared trunk, and the
trunk's feeds could not make that up within their reach. The trunks of the gates with 50
registers or more hang on a root buffer of their own beside the first, which
drives the other trunks: with all of them on one root buffer of 14 loads, the
gates' trunks and the shared trunk's gates routed up to 0.07 ns over the
window in the layout of release 1.5. A smaller one-level
gate over more than 1,000 um of leaf wire gets a trunk that hangs on the
buffer behind the root buffer, with the far SRAM gates' trunks, because every
trunk on the root buffer delays every sink: the eight arbiter decision gates,
whose 14 registers each spread over 1,000 to 1,200 um in the layout of release
1.5, put 20 trunks on the root buffer, and the correlator gates came 0.3 ns
late. The gates with trunks are ``sdlclkp_4`` cells, since the lane 0
correlator's registers, behind an ``sdlclkp_2``, routed 7 ps over the window
(run s24). A gate with 500 registers or more whose registers spread over more
than 1,000 um (width plus height) is first split: a copy with the same enable
and test enable takes the part beyond the widest gap along the longer side,
and each part gets its own trunk. A part with 50 registers or more is split
again where its widest gap exceeds 150 um. The lane 1 correlator's registers
were placed in two clusters 200 um apart (trial t31), and behind one gate they
routed 0.18 ns over the window. In release 1.5 they lay in three clusters, and
the upper part of the first split, across a 547 um gap, spanned 0.27 ns at
the tree stage. The lane 0 correlator's registers, 1,090 um across, routed up
to 0.043 ns over the window behind one gate in that layout. A gate on a trunk of its own is never fed from beside the
trunk's root buffer, since that feed would drive the whole trunk wire: the
lane 0 correlator gate, fed so, took a 0.31 ns slew at its input and came
0.14 ns later than through its two chain inverters. The other
small gates share one trunk to the middle of the die, where short chains end
directly on their inputs, in regions of up to eight gates within 600 um.
These gates drive their leaves straight, so they are ``sdlclkp_4`` cells. A
gate of the shared trunk that is still late where the next feed would stand
more than 1,700 um from it takes a trunk of its own on the buffer behind the
root buffer, and is then padded into the band like an early tap. Such a trunk
can be fed beside its root buffer in a later round. In the layout of release
1.6 the arbiter's decision registers lay together, so the eight decision
gates joined the shared trunk (31 gates), its feeds put 25 loads on its root
buffer, and without this rule four CSR register gates and the AXI answer
gate routed 0.06 to 0.12 ns over the window.

An SRAM gate drives its pin alone and takes about 0.3 ns at ss. It is placed
just outside the macro halo on the nearest macro edge with a legal spot, and
its input is fed as a member of its region, like a leaf buffer, so the pin
lands about as late as the registers there. The port 1 pins of the corner
line macros face the die-edge strips, so their gates stand about 430 um away,
round the macro corner. Those gates, and the event port 1 gates (65 um
away), are ``sdlclkp_4`` cells on trunks of their own, which hang on one
buffer behind the root buffer. They come out up to 0.37 ns earlier once
routed than the placement estimate says.

The two legs of the clock mux reach the root through different pins of its
output NAND, and the placer left the crystal leg with longer wires on its weak
cells, so monitor ran about 60 ps behind acquisition (release 1.1). The clock
tree stage therefore places each leg's test mux NANDs and gate in a column of
its own, 4.6 um either side of the midpoint between the two clock pins, row by
row above them, with the shared NANDs on the midpoint above, and locks them.
It then steps the gate of the leg that reaches the root earlier outward by
four sites at a time, which lengthens both its wires by about 3 ps a step,
until the two modes reach the root within 5 ps at ss. Every ``det_clk`` sink
then sees monitor and acquisition within 20 ps.

The tree is built to the middle of the window, 3.30 ns at ss. The release
aims inside the specification's window, at 3.06 to 3.54 ns. A tap (a region
driver, a large gate on its trunk, a far SRAM gate or a gate at the end of the
gates' trunk) has its own delay from its input to its sinks: about 0.7 to
0.9 ns for a region driver with its branches and leaves, and about 0.9 to
1.3 ns for a gate with its buffers.
That delay sets where the tap's branch must leave the tree. The stage first
repairs slew and load, since the repair buffers long tree wires and moves
their sinks by up to 0.1 ns. It then brings every tap's sinks into a band of
0.17 ns either side of the middle, judged over all of them. The band of the
gates at the end of the gates' trunk ends 0.20 ns lower, at 3.27 ns, because
their sinks routed 0.07 to 0.14 ns later than the estimate (run s21 and the
trials of release 1.3), and up to 0.25 ns later in the layout of release 1.5. A tap whose latest
sink comes after the band is moved up its own branch: a buffer beside the
first inverter of the pair above it feeds it from the pair's input, in place
of the two inverters (about 0.2 ns), for up to four rounds, as long as the
buffer stays within 1,700 um of the tap. Two pairs up, a feed buffer stood
1,900 um from its tap, whose routed wire broke the 0.75 ns slew limit. A tap whose
earliest sink comes before the band is padded with delay cells at its input,
behind a buffer that drives the tap's heavy input, as long as its latest sink
stays inside the band. A tap whose sinks spread wider than the band keeps a
few leaves near the window's bottom, and every leaf whose earliest sink is
within 0.04 ns of it gets a pad driver at its input. The stage writes the
window over every sink in acquisition and monitor at ss to
``cts/window.rpt``. The estimate prices each wire by its layer's own
capacitance. Routed in the crowded channels between the macros at the
default spacing, the long trunk nets took on up to 60% more, and the sinks
behind the gates at the end of the gates' trunk came out 0.11 to 0.22 ns
later than the estimate (run s15). The routing stage therefore gives every
``det_clk`` net whose pins span 200 um or more a rule of double spacing on
met3 and met4, which keeps their coupling low, so that routing moves a tap
earlier rather than later, and the ECO pads what comes early. The two leg enable flops of each clock-mux leg share one
delay chain, so each leg, which also carries every ``det_clk`` sink, drives a
single extra input. Those chains are built before the legs are balanced,
since taking the enable flops' wires off the legs moves the root by about
0.15 ns.

Routing makes some leaves earlier than the placement estimate of the tree
stage: a leaf with few sinks in a padded region by up to 0.19 ns, and an SRAM
gate far from its macro pin by up to 0.37 ns. The ECO walks ``det_clk`` down
from its root and gives every cell that drives a register, latch or macro
clock pin, and whose routed sinks arrive before 3.10 ns at ss, a pad driver at
its input. That is the ECO's only change to the tree, and its step report
counts the pads. The ECO's own routing moves some leaves again (a far SRAM
gate by 72 ps in trial r03), so its result is extracted once more and the ECO
runs a second time on those parasitics, with a step report of its own. Each
walk down ``det_clk`` passes through clock gates and through every buffer,
inverter and delay cell, those of the repairs included, and skips antenna
diodes, which are no sinks.

Each spare clock gate (see Spare cells) hangs beside its nearest leaf buffer,
on the leaf's input net, so that its pair clocks about as late as the leaf's
registers. The tree stage and the clock tree check time every spare gate as
enabled, and its flip-flops count in the window. The ECO also gives
every pin behind a buffered tie net a tie cell of its own and removes those
buffers: timing sees no transition on a constant net, and in run s20 one such
buffer drove a long routed wire at 0.97 ns of slew by the sign-off command's
count. After routing, the ECO writes its DEF and checks the
antennas on it in an OpenROAD session, because the layout tool's own check
allowed a side-area ratio of 2778 on an SRAM address pin where the DEF-based
check allows 400 (run s15). Each failing pin gets a diode at the nearest legal
spot, and its net is routed again, for up to three rounds.

The tree is built by the clock tree stage from the placed sinks (leaves of up
to 30 sinks, regions of up to 24 leaves within 1,000 um, chains halved by the
longer side of the regions' spread), so it follows the placement and needs no
hand edits. ``smp_clk`` and ``axi_clk`` trees come from the tree builder.
The builder balances each gated branch apart from its root net, which left
the AXI slave's ungated state and handshake registers about 0.95 ns before
its gated request and response registers. The clock tree stage therefore
gives each early group of ungated ``axi_clk`` registers on one net a buffer
of its own and pads it with delay cells to the mean of the gated branches, so
that the port registers of ``axi_clk`` stay within their port skew.

Scan
----

Every flop is a scan flop, the clock-mux enables and the synchronizers
included. The flops are stitched by location after a first placement into 8
chains of 1,198 flops. The falling-edge leg enables open chains 0 and 1, the
``smp_clk`` and ``axi_clk`` flops follow, and ``det_clk`` flops close every
chain, with a lockup latch (``dlxtn``) on the launching flop's clock wherever a
chain passes from one tree to another on the same edge. A falling-edge leg
enable launches half a cycle ahead of the rising-edge flop after it, so no
latch follows it: a latch there would open with the launch and borrow the whole
path. Every chain ends on a ``det_clk`` flop with an asynchronous reset, so
``scan_out`` is a known ``det_clk`` output after reset in the functional modes,
and no chain ends on a synchronizer stage. No lockup latch follows a
synchronizer stage either, since the latch would be a second load on the
stage. The spare flip-flops are on no chain (see Spare cells). ``scan_en`` is the test enable of
every clock gate and drives the scan-enable pins through a buffer tree. In
acquisition and monitor ``scan_en`` is 0, so ``scan_in`` reaches no register
and is held at 0 by case analysis.

The SRAM gates take no test enable. In shift ``scan_en`` forces every SRAM
select high and closes every SRAM gate, so no port is selected and no SRAM
clock pulses while the chains carry random data, and the scan shift check
asserts both through every chain. In capture (``scan_en`` = 0,
``test_mode`` = 1) the SRAM gates follow the selects that the loaded pattern
gives, as in function. A selected port then makes one access at the capture
edge: a write of the pattern's address and data, or a read whose data appears
after the falling edge and reaches only a controller's read-data register at
the next edge, which is a shift edge. The macro contents are therefore
undefined after test mode, as after power-up, and the return to function goes
through ``det_rst_n``, whose power-up clear writes every word of every macro
before the first dwell.

Timing budget
-------------

At 81 MHz and the slow corner (ss, 1.60 V, 100 C), a register-to-register path
has 12.345 ns, less 0.371 ns of uncertainty, 5% derate on cells and nets (10%
on the SRAMs, which have only a typical view) and about 0.7 ns for setup and
clock-to-output of a scan flop, which leaves about 10.6 ns of logic and wire.
A full adder or a mux4 takes about 1.2 ns there, so each multiplier is split
into two stages and the sine and cosine tables get their own register stage.
SRAM read data arrives about 0.6 ns after the falling edge, which leaves about
5 ns to the register that captures it.

========================= ========= =========== ===========
Interface                 Clock     Input (ns)  Output (ns)
========================= ========= =========== ===========
smp_data, smp_valid       smp_clk   17.0        --
dec_*                     det_clk   --          5.6
s_axi_*                   axi_clk   11.0        11.0
========================= ========= =========== ===========

Port budgets count from the mean clock arrival at the port registers. Every
port is registered next to its pin.
