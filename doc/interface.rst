Sardine-AFD interface
=====================

This page gives everything that is seen at the ports and registers of
``afd_top``, fully enough to verify the block from. The algorithms behind the
figures are in the Sardine-AFD specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - Port
     - Dir
     - Clock
     - Function
   * - smp_data[79:0]
     - in
     - smp_clk
     - Channel *n* sample at [10n+9:10n], unsigned
   * - smp_valid[7:0]
     - in
     - smp_clk
     - Channel *n* sample is valid in this cycle
   * - dec_format[31:0]
     - out
     - det_clk
     - Channel *n* format code at [4n+3:4n]
   * - dec_locked[7:0]
     - out
     - det_clk
     - Channel *n* is locked to its format
   * - dec_line_lock_en[7:0]
     - out
     - det_clk
     - Channel *n* decoder may close its line loop
   * - dec_burst_lock_en[7:0]
     - out
     - det_clk
     - Channel *n* decoder may close its burst loop
   * - s_axi_*
     - both
     - axi_clk
     - AXI4-Lite slave, 16-bit address, 32-bit data
   * - pll_clk
     - in
     - clock
     - 81 MHz, acquisition leg of the clock mux
   * - xtal_clk
     - in
     - clock
     - 27 MHz, monitor leg of the clock mux
   * - smp_clk
     - in
     - clock
     - 27 MHz sample clock
   * - axi_clk
     - in
     - clock
     - 40.5 MHz bus clock
   * - scan_clk
     - in
     - clock
     - scan shift clock
   * - clk_sel
     - in
     - async
     - 1 selects pll_clk, 0 selects xtal_clk
   * - det_rst_n, smp_rst_n, axi_rst_n
     - in
     - async
     - active-low resets
   * - test_mode
     - in
     - static
     - 1 in scan test
   * - scan_en
     - in
     - scan_clk
     - scan shift enable, clock-gate test enable
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - scan_clk
     - scan chains (outputs low in the RTL)

Format codes: 0 no decision, 1 AHD 720p, 2 AHD 1080p, 3 TVI 720p, 4 TVI 1080p,
5 CVI 720p, 6 CVI 1080p, 7 NTSC, 8 PAL.

All ``dec_*`` outputs are driven from registers and are 0 while ``det_rst_n``
is active and after it. They change only at the end of a dwell of their
channel.

Decisions follow the hypothesis arbiter of the specification. With broadcast
video of a listed format and the reset settings, at ``CH_PAR`` 2 or 3, a
channel is locked by the end of its third acquisition dwell and
``dec_burst_lock_en`` rises by the end of its fourth. The channel then stays
locked, with both enables, while the input stays valid, through dwells that
start anywhere in the signal, with and without a vertical interval. A dwell
whose peak bin lies from 33 to 37 (the half-line pulses of an SD vertical
interval), whose complete vertical run of 2 or more pulses is shorter than the
template of its line class (a dwell that starts inside the vertical interval),
or that has an HD line class, accepted a broad pulse and whose best burst score
is below ``BURST_MIN`` (the broad lines carry no burst), leaves the format, the
lock and the enables as they are, and updates only the measurements in
``STATUS``. Any other dwell
that gives no format (a peak count below ``DWELL_LINES / 2`` rounded down, a
peak bin of no line class, a failed burst test, or a complete vertical run
longer than the template) clears the lock and both enables at once, whatever
``HYST`` is.

The sync separator takes the blanking level again from the next pulse when a
sample falls more than 64 codes below the sync-tip level that went with the
last blanking sample. A dwell that starts in the last cycle of a burst, and so
first takes the picture for the blanking level, is therefore measured
correctly from the next sync pulse on. It also ignores a pulse that holds a
sample more than 64 codes below the sync-tip level that its leading edge was
sliced with, and voids the line interval across it. A dwell that starts in a
burst or in the picture therefore takes no pulse before the sync tip that
follows, which with a dark picture would be as wide as a broad pulse, and
measures correctly from the next sync pulse on.

A shorter dwell than the reset's 16 lines holds the lock from every start
where every dwell without a vertical interval measures enough. SD needs
``DWELL_LINES`` of at least 5. HD needs ``(ceil(DWELL_LINES * 1728 / L) - 2) *
15.8 * A`` to reach ``BURST_MIN``, for lines of ``L`` samples and a burst of
amplitude ``A`` codes. With the reset ``BURST_MIN`` and ``A`` of 64 that is
``DWELL_LINES`` 5 for 720p30, 6 for 720p25, 3 for 1080p30 and 4 for 1080p25.
``DWELL_LINES`` 1 holds no lock.

Samples
-------

A sample is taken at a rising edge of ``smp_clk`` where ``smp_valid[n]`` is 1.
``smp_valid[n]`` may stay low for good, as for an unused input or a
powered-down front end. A dwell on such a channel ends after
``DWELL_LINES * 1836`` sample slots (``DWELL_LINES`` * 68 us at 27 MSPS)
instead of ``DWELL_LINES * 1728`` samples, and gives no format, so the
channel is not locked. An input that stops in mid-dwell ends its lane's part
of the dwell 131,072 slots (4.85 ms) after its last sample. The other
channels go on being detected at the pace of the rotation.
Samples that arrive while ``smp_rst_n`` or ``det_rst_n`` is active, or while
the FIFO is still being released from either, are dropped. The FIFO overflow
and slip behaviour is given in the specification.

AXI4-Lite
---------

The slave handles one transaction at a time. ``awready`` and ``wready`` are
raised together, for one cycle, only when ``awvalid`` and ``wvalid`` are both
high, so a write is accepted as one beat. ``arready`` is raised for one cycle
when ``arvalid`` is high and no complete write is waiting. If a read and a
complete write wait in the same cycle, the write is taken first. The next
transaction is accepted only after the response has been taken
(``bvalid``/``bready`` or ``rvalid``/``rready``).

Address bits [1:0] are ignored. ``wstrb`` selects the bytes written in
read-write registers. Responses:

==================================================== ========================
Access                                               Response
==================================================== ========================
read or write of a read-write register                OKAY
read of a read-only register or of a memory window    OKAY
write to a read-only register or a memory window      SLVERR, nothing changes
read of an unmapped address                           SLVERR, data 0
write to an unmapped address                          SLVERR, nothing changes
any request still waiting when ``det_rst_n`` is seen  SLVERR, data 0
==================================================== ========================

The unmapped addresses are 0x0014 to 0x001C, 0x0038 to 0x003C, 0x0090 to
0x3FFF, 0x6800 to 0x7FFF, and 0xA000 and above. Every register reads 0 outside
its fields.

Latency. With both clocks running and no reset or clock switch in progress,
``rvalid`` or ``bvalid`` rises at most 48 ``axi_clk`` cycles after the address
handshake, in acquisition and in monitor. During a switch of ``det_clk`` the
response waits for ``det_clk`` to run again.

Reset. ``awready``, ``wready`` and ``arready`` are low while ``axi_rst_n`` is
active, while ``det_rst_n`` is active, until the engine side has come out of
either reset, and while the response of a request is still in progress, with
one exception. The bus side sees ``det_rst_n`` through a synchronizer, so in
the first 3 ``axi_clk`` cycles after ``det_rst_n`` asserts (4 if the
synchronizer resolves late) a ready output can still rise and a request can
still be accepted. Such a request is answered with SLVERR. A request that was
waiting for the engine when the reset is seen is answered with SLVERR too,
but one whose response had already reached the bus side is answered normally,
with OKAY and its data, up to 3 ``axi_clk`` cycles after the assertion. A
write that was accepted before ``axi_rst_n`` asserts may or may not take
effect, and it gets no response. The first request after any reset is
accepted as soon as the ready outputs rise.

Registers
---------

All registers are 32 bits. Reset values apply after ``det_rst_n``.

======= =============== ==== ============ ===================================================
Offset  Name            Kind Reset        Fields
======= =============== ==== ============ ===================================================
0x0000  ID              RO   0x41464401   identification
0x0004  CTRL            RW   0x00000001   [0] ENABLE, [6:4] MON_CH
0x0008  DWELL           RW   0x00000210   [7:0] DWELL_LINES (0 acts as 1), [11:8] HYST (0 acts as 1)
0x000C  SYNC            RW   0x00000100   [11:0] BROAD_MIN (samples)
0x0010  BURST           RW   0x100000A0   [10:0] BURST_START (samples), [31:16] BURST_MIN
0x0020  NCO_INC0..5     RW   see below    [15:0] INC of candidate 0..5, at 0x20 + 4k
0x0040  STATUS0..7      RO   0            channel n at 0x40 + 4n: [3:0] format, [4] locked,
                                          [5] line_lock_en, [6] burst_lock_en, [11:8] count N,
                                          [15:12] candidate C, [23:16] last peak bin,
                                          [26:24] last run length, [29:27] last best candidate
0x0060  SLIPS0..7       RO   0            channel n at 0x60 + 4n: [15:0] SKIPPED entries, [31:16] LOST
                                          entries, each wrapping
0x0080  MODE            RO   0            [0] monitor, [1] dwell running, [4:2] group index
0x0084  LANE_SAMPLES    RO   0            samples taken by all lanes in acquisition dwells, wrapping
0x0088  DWELL_CYCLES    RO   0            det_clk cycles of acquisition dwells, from the first sample slot until
                                          every lane has taken its last sample or stopped (waits on an empty
                                          FIFO and aborted dwells included), wrapping
0x008C  CONFIG          RO   --           [1:0] CH_PAR
======= =============== ==== ============ ===================================================

NCO_INC reset values: 0x2000, 0x2800, 0x3000, 0x3800, 0x4000, 0x4800.

The throughput figure of a run is ``1000 * LANE_SAMPLES / (CH_PAR * DWELL_CYCLES)``,
samples per selected channel per 1000 ``det_clk`` cycles. At 81 MHz it is at
least 333.

A change of ``DWELL``, ``SYNC``, ``BURST`` or ``NCO_INC`` takes effect at the
next dwell start. A change of ``CTRL.MON_CH`` takes effect at the next entry
to monitor. Clearing ``CTRL.ENABLE`` lets the running dwell finish and starts
no new one. Setting it again continues the rotation with the next group.
Monitor dwells start and stop with ``CTRL.ENABLE`` in the same way.

Memory window
-------------

The memory window is read-only. Each word read returns the stored value,
zero-extended.

=============== ====================== =========================================
Address         Content                Word
=============== ====================== =========================================
0x4000 + 0x400c + 4b  line histogram   channel c, bin b (0..255), 32-bit count
0x6000 + 0x100c + 4b  level histogram  channel c, bin b (0..63), 32-bit count
0x8000 + 0x400c + 4i  slicer events    channel c, index i (0..255), byte in [7:0]
=============== ====================== =========================================

After ``det_rst_n`` the engine clears every SRAM, which takes 1,024
``det_clk`` cycles (12.6 us in acquisition), and starts its first dwell at
once with the reset values of the registers, since ``CTRL.ENABLE`` resets to 1.
A register write that must reach the first dwell has to land within that
time. After a reset on the crystal the engine monitors channel 0, the reset
value of ``CTRL.MON_CH``.

Histograms hold the counts of the dwell in progress on that channel, and the
counts of its last dwell until the dwell-end scan clears them. The contents of
the SRAMs are unknown after power-up. The engine clears every histogram of a
channel by a scan before the first dwell on it after ``det_rst_n``, and the
event memory holds valid bytes only below the index that the current field
has reached.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two increments to one bin in successive cycles
     - Both are counted, and the second sees the first.
   * - Increment and AXI read of one word
     - The increment goes first. The read returns the value before or after it, and the order is free.
   * - Dwell-end scan and AXI read of one word
     - Either order. The read returns the count or 0.
   * - Two lanes on one level-histogram macro
     - Each takes its own cadence phase, and both are counted.
   * - Increment and scan on one macro
     - Cannot happen, because a scan runs only on a macro that no dwelling lane uses.
   * - AXI request during a ``det_clk`` switch
     - Answered after ``det_clk`` runs again.
   * - AXI request during ``det_rst_n``
     - Not accepted (ready low), except in the first 3 ``axi_clk`` cycles (4 if the synchronizer resolves late), where an accepted one gets SLVERR.
   * - AXI request during ``axi_rst_n``
     - Not accepted. An accepted write may or may not take effect.
   * - Register write and dwell start in one cycle
     - The new value is used by that dwell.
