// Sardine-AFD top-level testbench

`timescale 1ns/1ps

module afd_tb;

`include "afd_bench.svh"

  // Watchdog in simulated time
  initial begin
    automatic int limit_us = 40000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us in test %s", limit_us, test_name);
    $finish;
  end

  // Source sets

  localparam int HD_SET[8] = '{2, 6, 2, 6, 6, 2, 6, 2};

  task automatic use_sources(const ref int codes[8]);
    for (int c = 0; c < 8; c++) begin
      source[c] = new(codes[c]);
      source_index[c] = $urandom_range(0, 5000);
    end
  endtask

  task automatic use_hd_set();
    int codes[8] = HD_SET;
    use_sources(codes);
  endtask

  task automatic run_groups(int count, int timeout_us = 3000);
    int finished;
    repeat (count) begin
      wait_group_end(finished, timeout_us);
      if (finished < 0)
        return;
      check_group(finished);
    end
  endtask

  task automatic read_slips(output logic [31:0] slips[8]);
    for (int c = 0; c < 8; c++)
      axi_read(16'h0060 + 16'(4 * c), slips[c]);
  endtask

  // Register access

  task automatic test_regs();
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    bit aborted;
    logic [15:0] rw_list[$] = '{16'h0004, 16'h0008, 16'h000C, 16'h0010,
                                16'h0020, 16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034};
    logic [15:0] ro_list[$] = '{16'h0000, 16'h0040, 16'h005C, 16'h0060, 16'h007C,
                                16'h0080, 16'h0084, 16'h0088, 16'h008C};
    logic [15:0] window_list[$] = '{16'h4000, 16'h5FFC, 16'h6000, 16'h67FC, 16'h8000, 16'h9FFC};
    logic [15:0] unmapped_list[$] = '{16'h0014, 16'h0018, 16'h001C, 16'h0038, 16'h003C, 16'h0090,
                                      16'h00FC, 16'h0100, 16'h2000, 16'h3FFC, 16'h6800, 16'h7FFC,
                                      16'hA000, 16'hFFFC};

    power_on(16, 2, 16'h1000, 0);

    // check reset values with no samples
    note("reset values");
    expect_read(16'h0000, 32'h4146_4401, '1, "ID");
    foreach (rw_list[i])
      expect_read(rw_list[i], registers.read(rw_list[i]), '1, "reset value");
    for (int c = 0; c < 8; c++) begin
      expect_read(16'h0040 + 16'(4 * c), 0, '1, "STATUS reset");
      expect_read(16'h0060 + 16'(4 * c), 0, '1, "SLIPS reset");
    end
    expect_read(16'h008C, 32'h2, '1, "CONFIG");
    expect_read(16'h0084, 0, '1, "LANE_SAMPLES with no samples");
    if (dec_format !== 0 || dec_locked !== 0 || dec_line_lock_en !== 0 || dec_burst_lock_en !== 0)
      fail("dec_* not 0 after reset");
    #20000;
    expect_read(16'h0080, 32'h2, '1, "MODE with group 0 waiting for samples");
    for (int c = 0; c < 8; c++) begin
      expect_read(line_address(c, c * 31), 0, '1, "line histogram after the first clear");
      expect_read(level_address(c, c * 9), 0, '1, "level histogram after the first clear");
    end

    // check read-write fields with full and single-byte strobes
    note("read-write fields");
    foreach (rw_list[i]) begin
      axi_write(rw_list[i], 32'hFFFF_FFFF);
      expect_read(rw_list[i], registers.read(rw_list[i]), '1, "all ones");
      axi_write(rw_list[i], 32'h0);
      expect_read(rw_list[i], 32'h0, '1, "all zeros");
      for (int b = 0; b < 4; b++) begin
        axi_write(rw_list[i], 32'hFFFF_FFFF, 4'(1 << b));
        expect_read(rw_list[i], registers.read(rw_list[i]), '1, $sformatf("strobe %0d", b));
      end
    end
    repeat (40) begin
      logic [15:0] address = rw_list[$urandom_range(0, rw_list.size() - 1)];
      axi_write(address | 16'($urandom_range(0, 3)), $urandom(), 4'($urandom_range(0, 15)));
      expect_read(address | 16'($urandom_range(0, 3)), registers.read(address), '1, "random value and strobe");
    end
    axi_write(16'h0004, 32'h0000_0051);
    expect_read(16'h0007, 32'h0000_0051, '1, "CTRL through address bits 1:0");

    // check responses of read-only, window and unmapped addresses
    note("error responses");
    foreach (ro_list[i]) begin
      logic [31:0] counts_before;
      axi_read(ro_list[i], counts_before);
      axi_write_raw(ro_list[i], 32'hA5A5_5A5A, 4'hF, response, latency, aborted);
      if (response !== SLVERR)
        fail($sformatf("write to read-only 0x%04h: response %b, expected SLVERR", ro_list[i], response));
    end
    expect_read(16'h0000, 32'h4146_4401, '1, "ID after a write");
    expect_read(16'h008C, 32'h2, '1, "CONFIG after a write");
    expect_read(16'h0040, 0, '1, "STATUS0 after a write");
    expect_read(16'h0064, 0, '1, "SLIPS1 after a write");
    foreach (window_list[i]) begin
      axi_read_raw(window_list[i], data, response, latency, aborted);
      if (response !== OKAY)
        fail($sformatf("window read 0x%04h: response %b, expected OKAY", window_list[i], response));
      axi_write_raw(window_list[i], 32'h1234_5678, 4'hF, response, latency, aborted);
      if (response !== SLVERR)
        fail($sformatf("window write 0x%04h: response %b, expected SLVERR", window_list[i], response));
    end
    expect_read(16'h4000, 0, '1, "line bin after a refused write");
    expect_read(16'h6000, 0, '1, "level bin after a refused write");
    foreach (unmapped_list[i]) begin
      axi_read_raw(unmapped_list[i], data, response, latency, aborted);
      if (response !== SLVERR || data !== 0)
        fail($sformatf("unmapped read 0x%04h: response %b data 0x%08h, expected SLVERR and 0",
                       unmapped_list[i], response, data));
      axi_write_raw(unmapped_list[i], 32'hFFFF_FFFF, 4'hF, response, latency, aborted);
      if (response !== SLVERR)
        fail($sformatf("unmapped write 0x%04h: response %b, expected SLVERR", unmapped_list[i], response));
    end
    foreach (rw_list[i])
      expect_read(rw_list[i], registers.read(rw_list[i]), '1, "after unmapped writes");

    // hold each response off for a few cycles
    note("responses held off");
    for (int delay = 1; delay <= 9; delay += 4) begin
      axi_result result;
      logic [31:0] value = $urandom();
      axi_transfer(1, 16'h000C, value, 4'hF, 0, result, delay);
      if (result.aborted || result.response !== OKAY)
        fail($sformatf("held-off write: response %b aborted %0d", result.response, result.aborted));
      registers.write(16'h000C, value, 4'hF);
      axi_transfer(0, 16'h000C, 0, 0, 0, result, delay);
      if (result.aborted || result.response !== OKAY || result.data !== registers.read(16'h000C))
        fail($sformatf("held-off read: response %b data 0x%08h, expected 0x%08h", result.response, result.data,
                       registers.read(16'h000C)));
      axi_transfer(0, 16'h0014, 0, 0, 0, result, delay);
      if (result.aborted || result.response !== SLVERR || result.data !== 0)
        fail($sformatf("held-off unmapped read: response %b data 0x%08h", result.response, result.data));
    end

    // raise a write and a read together; the write goes first
    note("write before read");
    foreach (rw_list[i]) begin
      logic [31:0] value = $urandom();
      bit write_done = 0;
      bit read_seen = 0;
      @(negedge axi_clk);
      s_axi_awaddr = rw_list[i];
      s_axi_wdata = value;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1;
      s_axi_wvalid = 1;
      s_axi_araddr = rw_list[i];
      s_axi_arvalid = 1;
      s_axi_bready = 1;
      s_axi_rready = 1;
      registers.write(rw_list[i], value, 4'hF);
      for (int cycle = 0; cycle < 400 && !read_seen; cycle++) begin
        bit read_taken;
        bit write_taken;
        @(negedge axi_clk);
        read_taken = s_axi_arready === 1'b1 && s_axi_arvalid;
        write_taken = s_axi_awready === 1'b1 && s_axi_awvalid;
        if (read_taken && !write_done && !write_taken)
          fail($sformatf("0x%04h: read accepted before the waiting write", rw_list[i]));
        if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          write_done = 1;
          if (s_axi_bresp !== OKAY)
            fail($sformatf("0x%04h: write response %b", rw_list[i], s_axi_bresp));
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          read_seen = 1;
          if (!write_done)
            fail($sformatf("0x%04h: read answered before the write", rw_list[i]));
          if (s_axi_rdata !== registers.read(rw_list[i]))
            fail($sformatf("0x%04h: read after write got 0x%08h, expected 0x%08h",
                           rw_list[i], s_axi_rdata, registers.read(rw_list[i])));
        end
        @(posedge axi_clk);
        #1;
        if (read_taken)
          s_axi_arvalid = 0;
        if (write_taken) begin
          s_axi_awvalid = 0;
          s_axi_wvalid = 0;
        end
        if (write_done)
          s_axi_bready = 0;
        if (read_seen)
          s_axi_rready = 0;
      end
      if (!read_seen)
        fail($sformatf("0x%04h: write and read together never completed", rw_list[i]));
      s_axi_arvalid = 0;
      s_axi_awvalid = 0;
      s_axi_wvalid = 0;
      s_axi_bready = 0;
      s_axi_rready = 0;
    end
  endtask

  // Sustained workload on all channels

  task automatic test_workload();
    logic [31:0] samples;
    logic [31:0] cycles;
    int monitor, running, group;
    int rotations = 1;
    int lines = 7;
    int dwells;
    longint low, high;
    real figure;
    void'($value$plusargs("rotations=%d", rotations));
    power_on(lines, 1);
    use_hd_set();
    run_groups(4 * rotations);
    dwells = 4 * rotations;

    // stop the rotation, then read both counters while they stand still
    read_mode(monitor, running, group);
    axi_write(16'h0004, 32'h0);
    for (int i = 0; i < 400; i++) begin
      read_mode(monitor, running, group);
      if (!running)
        break;
      #4000;
    end
    if (running)
      fail("dwell still running long after CTRL.ENABLE was cleared");
    check_group(group);
    dwells++;
    axi_read(16'h0084, samples);
    axi_read(16'h0088, cycles);

    // the engine follows the clock source while no dwell runs
    check_latency = 0;
    clk_sel = 0;
    wait_monitor(1, 50);
    clk_sel = 1;
    wait_monitor(0, 50);
    check_latency = 1;
    expect_read(16'h0084, samples, '1, "LANE_SAMPLES after a round trip with no dwell");
    low = longint'(2 * 1728) * lines * dwells;
    high = low + longint'(2 * 1728) * (16 - lines);
    if (samples < low || samples > high || (samples % (2 * 1728)) != 0)
      fail($sformatf("LANE_SAMPLES %0d, expected %0d for %0d dwells of %0d lines (the first may have %0d)",
                     samples, low, dwells, lines, 16));
    if (cycles == 0) begin
      fail("DWELL_CYCLES is 0");
    end else begin
      figure = 1000.0 * samples / (2.0 * cycles);
      $display("FIGURE lane_samples_per_kcycle %0.2f", figure);
      note($sformatf("LANE_SAMPLES %0d, DWELL_CYCLES %0d over %0d dwells", samples, cycles, dwells));
      if (figure < 333.0)
        fail($sformatf("throughput %0.2f samples per lane per 1000 cycles, at least 333 required", figure));
    end
  endtask

  // Every format on every channel

  // The HD bursts ride this far above blanking. Over the whole cycles of a gate the offset cancels only
  // if every table entry has its exact sign, so a wrong sign moves the scores.
  localparam int BURST_OFFSET = 96;

  // Each group takes the formats in its own order. The two channels of a group share a line length,
  // so the dwell is as short as that format allows, and carry different bursts where two formats have it.
  function automatic video_source format_source(string set, int channel, int round);
    localparam int HD_ORDER[6] = '{2, 4, 1, 6, 3, 5};
    localparam int HD_PAIR[9] = '{0, 5, 6, 3, 4, 1, 2, 7, 8};
    localparam int SD_ORDER[2] = '{8, 7};
    int group = channel / 2;
    int code;
    video_source s;
    if (set == "hd") begin
      code = HD_ORDER[(round + group) % 6];
      if (channel % 2)
        code = HD_PAIR[code];
    end else if (round < 2) begin
      code = SD_ORDER[(round + channel) % 2];
    end else begin
      return bad_source(channel);
    end
    s = new(code);
    if (set == "hd")
      s.burst_offset = BURST_OFFSET;
    return s;
  endfunction

  task automatic test_formats(string set);
    int rounds = set == "hd" ? 6 : 3;
    int round_of_group[4] = '{default: 0};
    int finished;
    int decided[8][9];

    // hold every channel until its group's dwell has started
    channel_hold = '{default: 1};
    for (int c = 0; c < 8; c++)
      source[c] = format_source(set, c, 0);
    power_on(max_lines(0), 1);
    start_group(0, rounds, round_of_group, set);

    for (int g = 0; round_of_group[3] < rounds; g = (g + 1) % 4) begin
      wait_group_end(finished, 4000);
      if (finished != g) begin
        fail($sformatf("group %0d ended while group %0d was expected", finished, g));
        return;
      end
      hold_group(g);
      start_group((g + 1) % 4, rounds, round_of_group, set);
      check_group(g);
      for (int k = 0; k < 2; k++) begin
        int c = 2 * g + k;
        if (above_scores[g]) begin
          if (state[c].candidate != 0)
            fail($sformatf("ch%0d: format %0d gave H %0d with BURST_MIN above its score", c, source[c].code,
                           state[c].candidate));
        end else if (round_of_group[g] < 2 || set == "hd") begin
          if (state[c].candidate != source[c].code)
            fail($sformatf("ch%0d: format %0d gave H %0d, so the stimulus decides nothing",
                           c, source[c].code, state[c].candidate));
          decided[c][dec_format[4 * c +: 4]]++;
        end
      end
      above_scores[g] = 0;
      round_of_group[g]++;
      if (round_of_group[g] < rounds)
        for (int k = 0; k < 2; k++)
          source[2 * g + k] = format_source(set, 2 * g + k, round_of_group[g]);
    end

    // every format of the set was decided on every channel, except the workload's own format where
    // BURST_MIN stood above the scores
    for (int c = 0; c < 8; c++) begin
      int wanted[$] = set == "hd" ? '{1, 2, 3, 4, 5, 6} : '{7, 8};
      foreach (wanted[i])
        if (decided[c][wanted[i]] != 1 && !(set == "hd" && wanted[i] == HD_SET[c] && decided[c][wanted[i]] == 0))
          fail($sformatf("ch%0d decided format %0d in %0d dwells, expected 1", c, wanted[i], decided[c][wanted[i]]));
    end
  endtask

  bit above_scores[4];

  // Release a group as soon as its dwell runs, and set the length that the group after it takes at its start
  task automatic start_group(int group, int rounds, int round_of_group[4], string set);
    int next = (group + 1) % 4;
    if (round_of_group[group] >= rounds)
      return;
    wait_group_running(group, 4000);
    release_group(group);
    if (round_of_group[next] >= rounds)
      return;
    if (max_lines(next) != registers.dwell_lines())
      axi_write(16'h0008, 32'(max_lines(next) | (1 << 8)));

    // Plan the next group's starts, and set BURST_MIN to the lower of its two exact best scores, so
    // that a score short by one gives no decision. Where the group carries the workload's formats,
    // which the workload run decides, set it one above the higher score instead, so that a score
    // long by one gives a decision.
    begin
      longint lowest = 32'hFFFF;
      longint highest = 0;
      longint minimum;
      for (int k = 0; k < 2; k++) begin
        int c = 2 * next + k;
        dwell_result result;
        planned_phase[c] = field_phase(source[c]);
        result = run_dwell_with(source[c], planned_phase[c], registers, first_lost[c] ? 2 : 0);
        if (source[c].candidate >= 0 && result.best_score < lowest)
          lowest = result.best_score;
        if (result.best_score > highest)
          highest = result.best_score;
      end
      above_scores[next] = set == "hd" && source[2 * next].code == HD_SET[2 * next]
                           && source[2 * next + 1].code == HD_SET[2 * next + 1];
      minimum = above_scores[next] ? highest + 1 : lowest;
      note($sformatf("group %0d takes %0d lines and BURST_MIN %0d (best scores %0d and %0d)", next,
                     max_lines(next), minimum, lowest, highest));
      if (minimum > 0 && minimum <= 32'hFFFF && minimum != registers.burst_min())
        axi_write(16'h0010, {16'(minimum), 16'h00A0});
    end
  endtask

  function automatic int max_lines(int group);
    int first = aligned_lines(source[2 * group]);
    int second = aligned_lines(source[2 * group + 1]);
    return first > second ? first : second;
  endfunction

  // Signals that must give no decision, and two that must
  function automatic video_source bad_source(int channel);
    video_source s;
    case (channel)
      0: s = new(1, -1);
      1: s = new(2, 0);
      2: s = new(1, 0, 4);
      3: s = new(0);
      4: s = new(8, -1, 6);
      5: s = new(7, -1, 5);
      6: begin
        s = new(4, 3);
        s.amplitude = 2;
      end
      default: s = new(3, 4);
    endcase
    return s;
  endfunction

  // Histogram counts through the memory window

  task automatic check_level_hist(int channel, lane_model lane, string when);
    logic [31:0] data;
    for (int b = 0; b < 64; b++) begin
      axi_read(level_address(channel, b), data);
      if (data !== 32'(lane.level_hist[b]))
        fail($sformatf("%s: level bin %0d of ch%0d is %0d, expected %0d", when, b, channel, data, lane.level_hist[b]));
    end
  endtask

  task automatic check_line_hist(int channel, lane_model lane, string when);
    logic [31:0] data;
    for (int b = 0; b < 256; b++) begin
      axi_read(line_address(channel, b), data);
      if (data !== 32'(lane.line_hist[b]))
        fail($sformatf("%s: line bin %0d of ch%0d is %0d, expected %0d", when, b, channel, data, lane.line_hist[b]));
    end
  endtask

  task automatic check_events(int channel, lane_model lane, string when);
    logic [31:0] data;
    for (int i = 0; i < lane.event_index && i < 256; i++) begin
      axi_read(event_address(channel, i), data);
      if (data !== 32'(lane.event_byte[i]))
        fail($sformatf("%s: event %0d of ch%0d is 0x%02h, expected 0x%02h", when, i, channel, data, lane.event_byte[i]));
    end
  endtask

  task automatic push(int channel, lane_model lane, int value, int count = 1);
    repeat (count) begin
      script[channel].push_back(value);
      lane.take(value);
    end
  endtask

  task automatic push_video(int channel, lane_model lane, video_source s, int count);
    for (int i = 0; i < count; i++)
      push(channel, lane, s.sample(i));
  endtask

  task automatic wait_group_running(int wanted, int timeout_us);
    int monitor, running, group;
    realtime limit = $realtime + timeout_us * 1000.0;
    forever begin
      read_mode(monitor, running, group);
      if (running && group == wanted)
        return;
      if ($realtime > limit) begin
        fail($sformatf("group %0d never started", wanted));
        return;
      end
      #2000;
    end
  endtask

  task automatic histogram_channel(int channel, string when, bit limits = 0);
    lane_model lane;
    video_source pulses;
    logic [31:0] first, second;
    lane = new(256, 160);
    histogram_lane[channel] = lane;
    pulses = new(2);
    note($sformatf("%s: exact histograms on ch%0d", when, channel));
    wait_group_running(channel / 2, 4000);
    check_level_hist(channel, lane, {when, ", empty"});

    // send one tip sample, then a run of one level
    push(channel, lane, 64);
    push(channel, lane, 256, 300);
    wait_script_sent(channel);
    #2000;
    check_level_hist(channel, lane, {when, ", one bin back to back"});

    // send a spread of levels
    for (int i = 0; i < 256; i++)
      push(channel, lane, 256 + 16 * (i % 7) + (i % 3));
    wait_script_sent(channel);
    #2000;
    check_level_hist(channel, lane, {when, ", spread"});

    // send lines with a vertical interval
    push_video(channel, lane, pulses, 9 * 800);
    wait_script_sent(channel);
    #2000;
    check_level_hist(channel, lane, {when, ", video"});
    check_line_hist(channel, lane, {when, ", video"});
    check_events(channel, lane, {when, ", video"});

    // read one bin while it counts: the order is free, the count only grows
    push(channel, lane, 300, 600);
    axi_read(level_address(channel, 300 >> 4), first);
    repeat (5) begin
      axi_read(level_address(channel, 300 >> 4), second);
      if (second < first || second > 32'(lane.level_hist[300 >> 4]))
        fail($sformatf("%s: bin read during counting went from %0d to %0d (final %0d)",
                       when, first, second, lane.level_hist[300 >> 4]));
      first = second;
    end
    wait_script_sent(channel);
    #2000;
    expect_read(level_address(channel, 300 >> 4), 32'(lane.level_hist[300 >> 4]), '1, "bin after counting");
    if (!limits)
      return;

    // send 270 short pulses, so that the event index runs past the memory
    for (int i = 0; i < 270; i++) begin
      push(channel, lane, 64, 8);
      push(channel, lane, 256, 12);
    end
    wait_script_sent(channel);
    #2000;
    check_line_hist(channel, lane, {when, ", short pulses"});
    check_events(channel, lane, {when, ", short pulses"});

    // send nine broad pulses, past the saturation of the run length, then a pulse past the width limit
    for (int i = 0; i < 9; i++) begin
      push(channel, lane, 64, 300);
      push(channel, lane, 256, 60);
    end
    push(channel, lane, 64, 20);
    push(channel, lane, 256, 60);
    push(channel, lane, 64, 4200);
    push(channel, lane, 256, 60);
    wait_script_sent(channel);
    #2000;
    check_level_hist(channel, lane, {when, ", long pulses"});
    check_line_hist(channel, lane, {when, ", long pulses"});
    check_events(channel, lane, {when, ", long pulses"});
    histogram_result = lane.finish();
  endtask

  dwell_result histogram_result;
  lane_model histogram_lane[8];

  task automatic test_histogram();
    int finished;
    logic [31:0] data;
    power_on(13, 1);
    for (int c = 0; c < 8; c++)
      source[c] = new(0);
    channel_hold[0] = 1;
    channel_hold[4] = 1;
    histogram_channel(0, "channel 0 alone on its line macro", 1);

    // let channel 0 finish its dwell, with a short dwell of group 1 behind it
    axi_write(16'h0008, 32'h0101);
    channel_hold[0] = 0;
    wait_group_end(finished, 4000);
    axi_write(16'h0008, 32'h0106);
    #30000;

    // the flat end of the dwell adds no pulse, so the lane's result stands in STATUS
    axi_read(16'h0040, data);
    if (data[23:16] != histogram_result.peak_bin || data[26:24] != histogram_result.run_length
        || data[29:27] != histogram_result.best)
      fail($sformatf("STATUS0 0x%08h after the limit pulses, expected %s", data, histogram_result.text()));

    // the cleared bins read 0
    expect_read(line_address(0, 20), 0, '1, "ch0 line bin after its dwell-end scan");
    expect_read(level_address(0, 16), 0, '1, "ch0 level bin after its dwell-end scan");
    expect_read(level_address(0, 18), 0, '1, "ch0 level bin after its dwell-end scan");

    // channel 4 shares channel 0's line macro and level macro, and channel 5 runs on lane 1 beside it
    channel_hold[5] = 1;
    fork
      histogram_channel(4, "channel 4 beside channel 0");
      histogram_channel(5, "channel 5 on lane 1");
    join

    // reset the FIFO write sides with both channels idle, so the next ch5 sample is the LOST entry
    pulse_reset(RESET_SMP, SMP_RESET_NS);
    #2000;
    begin
      lane_model lane = histogram_lane[5];
      video_source pulses = new(2);
      script[5].push_back(64);
      lane.take(64, 2);
      push_video(5, lane, pulses, 3 * 800);
      wait_script_sent(5);
      #2000;
      check_line_hist(5, lane, "after a LOST entry");
      check_events(5, lane, "after a LOST entry");
    end
    expect_read(line_address(0, 20), 0, '1, "ch0 line bin while ch4 counts");
    expect_read(level_address(0, 16), 0, '1, "ch0 level bin while ch4 counts");
    expect_read(level_address(2, 16), 0, '1, "ch2 level bin while ch4 counts");
    expect_read(level_address(6, 16), 0, '1, "ch6 level bin while ch4 counts");
    channel_hold[4] = 0;
    channel_hold[5] = 0;
    wait_group_end(finished, 4000);
  endtask

  // Monitor entry in mid-dwell and return

  task automatic test_monitor();
    int finished;
    int monitor, running, group;
    logic [31:0] data;
    logic [31:0] status_before[8];
    logic [31:0] line_before;
    logic [31:0] events_before[8];
    int monitored = 1;
    int hyst;
    power_on(7, 1);
    axi_write(16'h0004, 32'h1 | (monitored << 4));
    use_hd_set();

    // enter monitor halfway through the dwell of group 1, with the monitored channel decided
    run_groups(1);
    #200000;
    axi_read(line_address(2, 20), line_before);
    if (line_before == 0)
      fail("ch2 line bin 20 is 0 in the middle of its dwell");
    for (int c = 0; c < 8; c++)
      axi_read(16'h0040 + 16'(4 * c), status_before[c]);
    for (int i = 0; i < 8; i++)
      axi_read(event_address(monitored, i), events_before[i]);

    // widen the monitored channel's sync pulses; the matcher is stopped in monitor, so its events must stay
    source[monitored].sync_width = 80;
    note("entering monitor");
    check_latency = 0;
    clk_sel = 0;
    wait_monitor(1, 50);
    #40000;
    check_latency = 1;

    // the aborted dwell leaves no result and no counts
    for (int c = 0; c < 8; c++)
      expect_read(16'h0040 + 16'(4 * c), status_before[c], '1, "STATUS after monitor entry");
    for (int b = 0; b < 256; b++)
      expect_read(line_address(2, b), 0, '1, "ch2 line histogram after the abort");
    expect_read(line_address(3, 60), 0, '1, "ch3 line bin after the abort");
    for (int b = 0; b < 64; b++)
      expect_read(level_address(3, b), 0, '1, "ch3 level histogram after the abort");

    // read the monitored channel's level histogram while it counts every second sample
    for (int i = 0; i < 60; i++)
      axi_read(level_address(monitored, 16 + i % 3), data);
    note($sformatf("longest AXI latency so far %0d cycles", max_latency));

    // wait for a monitor dwell result
    hyst = registers.hysteresis();
    begin
      realtime limit = $realtime + 2000000.0;
      forever begin
        axi_read(16'h0040 + 16'(4 * monitored), data);
        if (data[11:8] != status_before[monitored][11:8])
          break;
        if ($realtime > limit) begin
          fail("no monitor dwell result within 2 ms");
          break;
        end
        #10000;
      end
    end
    #5000;
    state[monitored].update(state[monitored].format, hyst);
    axi_read(16'h0040 + 16'(4 * monitored), data);
    state[monitored].peak_bin = data[23:16];
    state[monitored].run_length = data[26:24];
    state[monitored].best = data[29:27];
    check_status(monitored, "monitor dwell end");
    for (int c = 0; c < 8; c++)
      check_outputs(c, "monitor dwell end");

    // return in the middle of the next monitor dwell
    #200000;
    axi_read(16'h0040 + 16'(4 * monitored), status_before[monitored]);
    for (int i = 0; i < 8; i++)
      expect_read(event_address(monitored, i), events_before[i], '1, "monitored channel's event after a monitor dwell");
    source[monitored].sync_width = 40;
    note("returning to acquisition");
    check_latency = 0;
    clk_sel = 1;
    wait_monitor(0, 50);
    check_latency = 1;
    #30000;
    expect_read(16'h0040 + 16'(4 * monitored), status_before[monitored], '1, "monitored STATUS after the abort");
    read_mode(monitor, running, group);
    if (group != 1)
      fail($sformatf("rotation restarted with group %0d, expected the aborted group 1", group));
    run_groups(2);
  endtask

  // Source switching in traffic

  task automatic test_switching();
    int monitor, running, group;
    logic [31:0] slips_before[8];
    logic [31:0] slips_after[8];
    logic [31:0] status_before[8];
    logic [31:0] data;
    int round_trips = 12;

    // run smp_clk 200 ppm fast, so the FIFOs stand near the slip level when a switch starts
    smp_period = SMP_PERIOD * (1.0 - 200.0e-6);
    power_on(7, 1);
    axi_write(16'h0004, 32'h1 | (3 << 4));
    axi_write(16'h000C, 32'h0F0);

    // step candidate 0 by one table entry a sample, so its gate reads every table entry
    axi_write(16'h0020, 32'h0100);
    take_first_settings();
    use_hd_set();
    run_groups(4);
    read_slips(slips_before);
    for (int c = 0; c < 8; c++)
      axi_read(16'h0040 + 16'(4 * c), status_before[c]);

    for (int i = 0; i < round_trips; i++) begin
      check_latency = 0;
      #($urandom_range(0, 40000) / 1000.0);
      clk_sel = 0;
      #($urandom_range(3000, 30000));
      expect_read(16'h000C, 32'h0F0, '1, "SYNC in monitor");
      #($urandom_range(0, 40000) / 1000.0);
      clk_sel = 1;
      #($urandom_range(3000, 30000));
      expect_read(16'h0008, registers.read(16'h0008), '1, "DWELL after a round trip");
    end
    check_latency = 1;
    note($sformatf("%0d round trips done", round_trips));
    foreach (registers.value[address])
      expect_read(16'(address), registers.value[address], '1, "register after switching");
    read_slips(slips_after);
    for (int c = 0; c < 8; c++) begin
      if (slips_after[c][31:16] != slips_before[c][31:16])
        fail($sformatf("ch%0d LOST count moved from %0d to %0d across switching", c,
                       slips_before[c][31:16], slips_after[c][31:16]));
      expect_read(16'h0040 + 16'(4 * c), status_before[c], '1, "STATUS after switching");
      check_outputs(c, "after switching");
    end
    run_groups(4);
    read_slips(slips_after);
    for (int c = 0; c < 8; c++)
      if (slips_after[c][31:16] != slips_before[c][31:16])
        fail($sformatf("ch%0d LOST count moved from %0d to %0d", c, slips_before[c][31:16], slips_after[c][31:16]));

    // stop pll_clk for 2 us without a switch, so every FIFO fills and marks one entry LOST
    slips_before = slips_after;
    read_mode(monitor, running, group);
    check_latency = 0;
    pll_running = 0;
    #2000;
    pll_running = 1;
    #5000;
    check_latency = 1;
    read_slips(slips_after);
    for (int c = 0; c < 8; c++)
      if (slips_after[c][31:16] != slips_before[c][31:16] + 1)
        fail($sformatf("ch%0d LOST count went from %0d to %0d across an overflow, expected one more", c,
                       slips_before[c][31:16], slips_after[c][31:16]));
  endtask

  // Sample clock offset

  task automatic test_ppm(int ppm);
    logic [31:0] slips_before[8];
    logic [31:0] slips_after[8];
    int skipped = 0;
    int monitored = 3;
    smp_period = SMP_PERIOD * (1.0 - ppm * 1.0e-6);
    note($sformatf("smp_clk period %0.6f ns (%0d ppm)", smp_period, ppm));
    power_on(7, 1);
    axi_write(16'h0004, 32'h1 | (monitored << 4));
    use_hd_set();
    run_groups(1);
    read_slips(slips_before);

    // smp_clk fast in acquisition on every group is left to the switching run
    run_groups(ppm > 0 ? 1 : 3);

    // count slips in acquisition alone, where only the offset can cause them
    read_slips(slips_after);
    for (int c = 0; c < 8; c++)
      skipped += 16'(slips_after[c][15:0] - slips_before[c][15:0]);
    note($sformatf("%0d SKIPPED entries in acquisition", skipped));
    if (ppm < 0 && skipped != 0)
      fail("SKIPPED entries in acquisition with smp_clk slow");

    // stay on the crystal, where the monitored channel keeps its FIFO
    check_latency = 0;
    clk_sel = 0;
    wait_monitor(1, 50);
    check_latency = 1;
    #(ppm > 0 ? 1200000 : 400000);
    check_latency = 0;
    clk_sel = 1;
    wait_monitor(0, 50);
    check_latency = 1;
    uncertain[monitored] = 1;
    skipped = 0;
    read_slips(slips_after);
    for (int c = 0; c < 8; c++) begin
      skipped += 16'(slips_after[c][15:0] - slips_before[c][15:0]);
      if (slips_after[c][31:16] != slips_before[c][31:16])
        fail($sformatf("ch%0d LOST count moved from %0d to %0d", c, slips_before[c][31:16], slips_after[c][31:16]));
    end
    note($sformatf("%0d SKIPPED entries over all channels, with a round trip to the crystal", skipped));
    if (ppm > 0 && skipped == 0)
      fail("no SKIPPED entry with smp_clk fast");
  endtask

  // Resets alone and together in traffic

  task automatic check_after_engine_reset(string what);
    first_access(what);
    reset_model();
    foreach (registers.value[address])
      expect_read(16'(address), registers.value[address], '1, {"reset value after ", what});
    for (int c = 0; c < 8; c++) begin
      expect_read(16'h0040 + 16'(4 * c), 0, '1, {"STATUS after ", what});
      check_outputs(c, what);
    end
    #5000;
    for (int c = 0; c < 8; c++)
      expect_read(16'h0060 + 16'(4 * c), 32'h0001_0000, '1, {"SLIPS (first entry LOST) after ", what});
  endtask

  task automatic test_resets();
    logic [31:0] slips_before[8];
    logic [31:0] slips_after[8];
    int monitor, running, group;
    int kinds[4] = '{RESET_SMP, RESET_AXI, RESET_DET, RESET_ALL};
    power_on(7, 1);
    use_hd_set();
    run_groups(1);

    for (int pass = 0; pass < 2; pass++) begin
      foreach (kinds[i]) begin
        int kind = kinds[i];
        real length = kind == RESET_AXI ? AXI_RESET_NS : DET_RESET_NS;
        axi_write(16'h000C, 32'h0F0);
        axi_write(16'h0010, 32'h0300_00A0);
        read_slips(slips_before);
        #($urandom_range(5000, 150000) + $urandom_range(0, 999) / 1000.0);
        note($sformatf("reset %0d for %0.1f ns", kind, length));
        check_latency = 0;
        pulse_reset(kind, length);
        if (kind & RESET_DET) begin
          check_after_engine_reset($sformatf("reset %0d", kind));

          // Wait for group 0 to restart after the power-up clear, so that its dwell keeps the reset
          // settings and these writes apply from group 1.
          wait_group_running(0, 100);
          axi_write(16'h0008, 32'h0107);
          axi_write(16'h0010, 32'h0300_00A0);
        end else begin
          first_access($sformatf("reset %0d", kind));
          #5000;
          foreach (registers.value[address])
            expect_read(16'(address), registers.value[address], '1, "register kept");
          read_slips(slips_after);
          for (int c = 0; c < 8; c++) begin
            int step = kind == RESET_SMP ? 1 : 0;
            if (slips_after[c][31:16] != slips_before[c][31:16] + step)
              fail($sformatf("ch%0d LOST after reset %0d: %0d, expected %0d", c, kind,
                             slips_after[c][31:16], slips_before[c][31:16] + step));
            check_outputs(c, "outputs kept");
          end
          if (kind == RESET_SMP) begin
            read_mode(monitor, running, group);
            uncertain[2 * group] = 1;
            uncertain[2 * group + 1] = 1;
          end
        end
        check_latency = 1;
      end
    end
    run_groups(4);
  endtask

  // Resets in each cycle of a transfer between clocks

  task automatic sweep_axi_request(int kind, bit write);
    logic [31:0] data;
    logic [1:0] response;
    int latency, nominal;
    bit aborted;
    real step = kind == RESET_AXI ? AXI_PERIOD : pll_period;
    logic [31:0] value;

    // measure the undisturbed latency
    axi_read_raw(16'h0004, data, response, nominal, aborted);
    nominal += 3;
    for (int k = 0; k * step < (nominal + 2) * AXI_PERIOD; k++) begin
      logic [31:0] old_value;
      value = 32'(k % 2 ? 32'h0000_0151 : 32'h0000_0061);
      old_value = registers.read(16'h0004);
      check_latency = 0;
      fork
        begin
          if (write)
            axi_write_raw(16'h0004, value, 4'hF, response, latency, aborted);
          else
            axi_read_raw(16'h0004, data, response, latency, aborted);
        end
        begin
          @(negedge axi_clk);
          #(k * step + 0.5);
          pulse_reset(kind, kind == RESET_AXI ? AXI_RESET_NS : DET_RESET_NS);
        end
      join
      #2000;
      if (kind & RESET_DET) begin
        if (!aborted && response == SLVERR && !write && data !== 0)
          fail($sformatf("offset %0d: SLVERR read with data 0x%08h", k, data));
        if (!aborted && response == OKAY && !write && data !== old_value && data !== RESET_CTRL)
          fail($sformatf("offset %0d: read gave 0x%08h, expected 0x%08h or the reset value", k, data, old_value));
        if (aborted)
          fail($sformatf("offset %0d: request lost across det_rst_n", k));
        reset_model();
        expect_read(16'h0004, RESET_CTRL, '1, "CTRL after det_rst_n in a transfer");
      end else begin
        if (!aborted && response !== OKAY)
          fail($sformatf("offset %0d: response %b before axi_rst_n", k, response));
        if (write) begin
          axi_read(16'h0004, data);
          if (data !== old_value && data !== (value & 32'h71))
            fail($sformatf("offset %0d: CTRL 0x%08h after a write cut by axi_rst_n", k, data));
          registers.value[16'h0004] = data;
        end else begin
          expect_read(16'h0004, old_value, '1, "CTRL after a read cut by axi_rst_n");
        end
      end
      check_latency = 1;
      axi_write(16'h0004, 32'h0000_0031);
      expect_read(16'h0004, 32'h0000_0031, '1, "CTRL after recovery");
    end
    note($sformatf("reset %0d swept across %s requests", kind, write ? "write" : "read"));
  endtask

  task automatic sweep_fifo(int kind);
    int bin_list[] = '{16, 63, 32};
    int counts_before[], after_reset[], after_push[];
    int monitor, running, group;
    for (int k = 0; k < 10; k++) begin
      wait_group_running(0, 4000);
      read_bins(0, bin_list, counts_before);

      // push samples and reset while they cross
      for (int i = 0; i < 4; i++)
        script[0].push_back(1008);
      while (script[0].size() > 0)
        @(negedge smp_clk);
      @(posedge smp_clk);
      #(k * pll_period + 1.0);
      check_latency = 0;
      pulse_reset(kind, DET_RESET_NS);
      #3000;
      if (kind & RESET_DET) begin
        reset_model();
        first_access("det_rst_n across a FIFO transfer");
        wait_group_running(0, 4000);
      end
      check_latency = 1;
      read_bins(0, bin_list, after_reset);
      if (kind & RESET_DET) begin
        foreach (bin_list[i])
          if (after_reset[i] != 0)
            fail($sformatf("offset %0d: level bin %0d of ch0 is %0d after det_rst_n", k, bin_list[i], after_reset[i]));
      end else begin
        if (after_reset[0] != counts_before[0] || after_reset[2] != counts_before[2])
          fail($sformatf("offset %0d: stale sample counted after smp_rst_n (bin_list %0d,%0d -> %0d,%0d)",
                         k, counts_before[0], counts_before[2], after_reset[0], after_reset[2]));
        if (after_reset[1] - counts_before[1] > 4)
          fail($sformatf("offset %0d: %0d samples of 4 counted", k, after_reset[1] - counts_before[1]));
      end

      // send fresh samples, and only they count
      for (int i = 0; i < 10; i++)
        script[0].push_back(512);
      wait_script_sent(0);
      #2000;
      read_bins(0, bin_list, after_push);
      if (after_push[2] != after_reset[2] + 10 || after_push[0] != after_reset[0] || after_push[1] != after_reset[1])
        fail($sformatf("offset %0d: after release bin_list %0d,%0d,%0d became %0d,%0d,%0d, expected only +10 in bin 32",
                       k, after_reset[0], after_reset[1], after_reset[2], after_push[0], after_push[1], after_push[2]));
    end
    note($sformatf("reset %0d swept across a FIFO pointer transfer", kind));
  endtask

  task automatic test_reset_sweep();
    power_on(8, 1);
    for (int c = 1; c < 8; c++)
      source[c] = new(0);
    channel_hold[0] = 1;
    sweep_axi_request(RESET_DET, 0);
    sweep_axi_request(RESET_DET, 1);
    sweep_axi_request(RESET_AXI, 0);
    sweep_axi_request(RESET_AXI, 1);
    sweep_fifo(RESET_SMP);
    sweep_fifo(RESET_DET);
  endtask

  // Start from the crystal with no PLL clock

  task automatic wait_monitor_result(int channel, int count_before, string when);
    logic [31:0] data;
    realtime limit = $realtime + 1500000.0;
    forever begin
      axi_read(16'h0040 + 16'(4 * channel), data);
      if (data[11:8] != count_before)
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: no monitor dwell result on ch%0d", when, channel));
        return;
      end
      #10000;
    end
    state[channel].update(state[channel].format, registers.hysteresis());
    state[channel].peak_bin = data[23:16];
    check_status(channel, when);
  endtask

  // Shortest answer of six reads of one window word
  task automatic window_latency(logic [15:0] address, output int shortest);
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    bit aborted;
    shortest = -1;
    repeat (6) begin
      axi_read_raw(address, data, response, latency, aborted);
      if (aborted || response !== OKAY)
        fail($sformatf("window read 0x%04h: response %b, aborted %0d", address, response, aborted));
      else if (shortest < 0 || latency < shortest)
        shortest = latency;
    end
  endtask

  // A window read is issued at once at a memory with nothing else to do. Behind a scan, the power-up clear
  // included, it waits 4 det_clk cycles (6 axi_clk cycles on the crystal) and then for the scan's writes in
  // flight, so it answers at least 6 cycles later. No samples are sent, so nothing counts meanwhile.
  task automatic check_window_latency();
    int during[2];
    int idle[8];
    int fastest;
    int monitor, running, group;
    logic [15:0] words[8];

    // one word in each memory: line 0 to 3, level 0 and 1, event 0 and 1
    for (int m = 0; m < 4; m++)
      words[m] = line_address(m, 9);
    for (int m = 0; m < 2; m++) begin
      words[4 + m] = level_address(m, 9);
      words[6 + m] = event_address(m, 9);
    end

    // read each event memory during its clear, which is the longest
    for (int m = 0; m < 2; m++)
      window_latency(words[6 + m], during[m]);
    read_mode(monitor, running, group);
    if (running) begin
      fail("the power-up clear ended before the reads made during it");
      return;
    end

    // read every memory once the first monitor dwell has started
    for (int i = 0; i < 100 && !running; i++) begin
      #1000;
      read_mode(monitor, running, group);
    end
    if (!running) begin
      fail("no monitor dwell started after the power-up clear");
      return;
    end
    foreach (words[m])
      window_latency(words[m], idle[m]);
    fastest = idle[0];
    foreach (idle[m])
      if (idle[m] < fastest)
        fastest = idle[m];
    note($sformatf("window reads on the crystal: event memories %0d and %0d cycles during the clear, %0d and %0d idle",
                   during[0], during[1], idle[6], idle[7]));
    foreach (idle[m])
      if (idle[m] > fastest + 1)
        fail($sformatf("idle window read 0x%04h answered in %0d cycles, %0d at the fastest memory",
                       words[m], idle[m], fastest));
    for (int m = 0; m < 2; m++)
      if (during[m] < idle[6 + m] + 6)
        fail($sformatf("window read 0x%04h during the clear answered in %0d cycles, %0d idle: no wait behind the clear",
                       words[6 + m], during[m], idle[6 + m]));
  endtask

  task automatic test_crystal_start();
    logic [31:0] data;
    int monitor, running, group;
    pll_running = 0;
    clk_sel = 0;
    #($urandom_range(100, 400));
    pulse_reset(RESET_ALL, DET_RESET_NS);
    reset_model();
    check_latency = 0;
    first_access("reset on the crystal");
    check_latency = 1;
    expect_read(16'h0080, 32'h1, 32'h1, "MODE.monitor on the crystal");
    axi_write(16'h0008, 32'h0101);
    axi_write(16'h0010, 32'h0300_00A0);
    axi_write(16'h0004, 32'h1 | (3 << 4));

    // the power-up clear on the crystal outlasts these writes, so the first monitor dwell takes them
    read_mode(monitor, running, group);
    if (running)
      fail("the first monitor dwell began before the settings were written");
    check_window_latency();
    use_hd_set();

    // The engine entered monitor at the reset, so its dwells stay on MON_CH's reset value, channel 0.
    // A monitor dwell with no format gives H = 0.
    wait_monitor_result(0, 0, "monitor dwell from the crystal");
    expect_read(16'h004C, 0, '1, "STATUS3 while channel 0 is monitored");

    // let one-line monitor dwells run the count N up to its limit of 15, where it must stay
    begin
      realtime limit = $realtime + 1500000.0;
      forever begin
        axi_read(16'h0040, data);
        if (data[11:8] == 15 || $realtime > limit)
          break;
        #20000;
      end
    end
    #150000;
    axi_read(16'h0040, data);
    if (data[11:8] != 15 || data[15:12] != 0 || data[6:0] != 0)
      fail($sformatf("STATUS0 0x%08h after many monitor dwells with H = 0, expected N = 15 and no format", data));
    state[0].adopt(data);
    axi_write(16'h0008, 32'h0107);

    // start the PLL and move to it
    pll_running = 1;
    #2000;
    check_latency = 0;
    clk_sel = 1;
    wait_monitor(0, 50);
    check_latency = 1;
    run_groups(2);

    // MON_CH = 3 applies from this entry, and keeps channel 3's format
    check_latency = 0;
    clk_sel = 0;
    wait_monitor(1, 50);
    check_latency = 1;
    axi_read(16'h004C, data);
    wait_monitor_result(3, data[11:8], "monitor dwell on MON_CH 3");
    for (int c = 0; c < 8; c++)
      check_outputs(c, "monitor dwell on MON_CH 3");
  endtask

  // Directed checks

  // A 720p source started shortly ahead of a field gives a 5-line dwell with one burst gate
  localparam int DIRECTED_LINES = 5;

  task automatic push_source(int channel, longint first, longint last);
    for (longint i = first; i <= last; i++)
      script[channel].push_back(source[channel].sample(dwell_phase[channel] + i));
  endtask

  // Reset the engine alone and issue one request at a fixed distance from the release. With axi_clk locked to
  // pll_clk, the release comes `shift` pll_clk cycles and the request `cycles` axi_clk cycles after one falling
  // edge of axi_clk, so equal arguments give equal det_clk cycles for the dwell start and the request. Every
  // trial first sets a 1-line dwell, long before the request.
  task automatic engine_trial(int shift, int cycles, bit write, logic [31:0] value, output logic [31:0] data);
    logic [1:0] response, setup_response;
    int latency, setup_latency;
    bit aborted, setup_aborted;
    det_rst_n = 0;
    #(DET_RESET_NS);
    @(negedge axi_clk);
    fork
      begin
        repeat (shift) @(negedge pll_clk);
        #1;
        det_rst_n = 1;
      end
      begin
        repeat (100) @(negedge axi_clk);
        axi_write_raw(16'h0008, 32'h0000_0101, 4'hF, setup_response, setup_latency, setup_aborted, 1);
      end
      begin
        repeat (cycles) @(negedge axi_clk);
        if (write)
          axi_write_raw(16'h0030, value, 4'hF, response, latency, aborted, 1);
        else
          axi_read_raw(REG_MODE_ADDRESS, data, response, latency, aborted, 1);
      end
    join
    reset_model();
    registers.write(16'h0008, 32'h0000_0101, 4'hF);
    if (setup_aborted || setup_response !== OKAY)
      fail($sformatf("DWELL write after the release: response %b aborted %0d", setup_response, setup_aborted));
    if (aborted || response !== OKAY)
      fail($sformatf("request %0d axi_clk cycles after the anchor, release shifted by %0d: response %b aborted %0d",
                     cycles, shift, response, aborted));
    if (write)
      registers.write(16'h0030, value, 4'hF);
  endtask

  // Write NCO_INC4 in one trial and compare channel 0's dwell with the model, with or without the new value.
  // Channel 0 is held until the write is done, then sends a CVI 1080p source from a known start.
  task automatic increment_trial(int shift, int cycles, bit taken, string when);
    logic [31:0] data;
    register_model settings = new();
    dwell_result result, other;
    longint phase = source[0].line - $urandom_range(16, 140);
    int finished;
    settings.write(16'h0008, 32'h0000_0101, 4'hF);
    other = run_dwell_with(source[0], phase, settings, 2);
    settings.write(16'h0030, 32'h0000_4800, 4'hF);
    result = run_dwell_with(source[0], phase, settings, 2);
    if (result.best == other.best)
      fail($sformatf("NCO_INC4 stimulus gives best candidate %0d either way", result.best));
    if (!taken)
      result = other;
    channel_hold[0] = 1;
    engine_trial(shift, cycles, 1, 32'h0000_4800, data);
    source_index[0] = phase;
    channel_hold[0] = 0;
    wait_group_end(finished, 200);
    if (finished != 0)
      fail($sformatf("group %0d ended, expected group 0", finished));
    #30000;
    axi_read(16'h0040, data);
    if (data[29:27] != 3'(result.best) || data[23:16] != 8'(result.peak_bin))
      fail($sformatf("NCO_INC4 written %s: STATUS0 0x%08h, expected best candidate %0d and peak bin %0d",
                     when, data, result.best, result.peak_bin));
  endtask

  task automatic test_directed();
    register_model settings;
    dwell_result result;
    int finished;
    longint skipped;
    logic [31:0] slips_before[8];
    logic [31:0] slips_after[8];
    logic [31:0] data;
    longint length = longint'(DIRECTED_LINES) * 1728;

    // Group 0 takes a flat channel 0 and a CVI 720p source on channel 1, both sent from scripts, and no other
    // channel sends anything.
    for (int c = 0; c < 8; c++) begin
      source[c] = null;
      script[c].delete();
    end
    channel_hold = '{default: 1};
    source[0] = new(0);
    source[1] = new(5);
    dwell_phase[0] = 0;
    dwell_phase[1] = field_phase(source[1]);

    // Candidate 0 runs at the increment of candidate 4, so the two tie and candidate 0 is best. The FIFO of
    // channel 1 skips the sample 32 counts into the gate, and a phase that misses its second step there turns
    // the rest of the gate by half a cycle. BURST_MIN stands at the exact score, so a short score decides nothing.
    settings = new();
    settings.write(16'h0008, 32'(DIRECTED_LINES | (1 << 8)), 4'hF);
    settings.write(16'h0020, 32'h0000_4000, 4'hF);
    result = run_dwell_with(source[1], dwell_phase[1], settings, 2);
    skip_index[1] = result.first_gate + 32;
    result = run_dwell_with(source[1], dwell_phase[1], settings, 2, skip_index[1]);
    if (result.first_gate < 0 || hypothesis(result, DIRECTED_LINES, int'(result.best_score)) != 1)
      fail($sformatf("skip stimulus decides nothing at its own score: %s", result.text()));
    note($sformatf("ch1 skips sample %0d, gate from count %0d, %s", skip_index[1], result.first_gate, result.text()));
    power_on(DIRECTED_LINES, 1, int'(result.best_score));
    axi_write(16'h0020, 32'h0000_4000);
    take_first_settings();

    // send both channels up to 8 samples before the skip
    wait_group_running(0, 100);
    read_slips(slips_before);
    skipped = skip_index[1];
    push_source(0, 0, skipped - 8);
    push_source(1, 0, skipped - 8);
    wait_script_sent(0);
    wait_script_sent(1);
    #1000;

    // With det_clk stopped, the FIFO fills from empty: it keeps 7 samples, skips the eighth and marks the ninth
    check_latency = 0;
    pll_running = 0;
    #(3 * pll_period);
    push_source(1, skipped - 7, skipped + 1);
    wait_script_sent(1);
    #(2 * SMP_PERIOD);
    pll_running = 1;
    #1000;
    check_latency = 1;

    // send the rest once the lane has emptied the FIFO
    push_source(0, skipped - 7, length + 8);
    push_source(1, skipped + 2, length + 8);
    wait_group_end(finished, 1000);
    if (finished != 0)
      fail($sformatf("group %0d ended, expected group 0", finished));
    read_slips(slips_after);
    if (slips_after[1] - slips_before[1] !== 32'h0001_0001)
      fail($sformatf("SLIPS1 went from 0x%08h to 0x%08h, expected one SKIPPED and the first entry LOST",
                     slips_before[1], slips_after[1]));
    check_group(0);

    // Channel 0 carries CVI 1080p lines with no vertical interval, so a 1-line dwell holds one gate, and
    // channel 1 is flat. NCO_INC4 = 0x4800 makes candidate 4 tie candidate 5 and win.
    for (int c = 0; c < 8; c++) begin
      source[c] = null;
      script[c].delete();
    end
    source[0] = new(6, -2, 0);
    source[1] = new(0);
    channel_hold = '{default: 1};
    channel_hold[1] = 0;
    axi_locked = 1;
    #100;

    // Find the release shift at which a MODE read first meets the dwell start after det_rst_n, then write
    // NCO_INC4 at that shift and one earlier. The read and the write take the same path to the registers.
    begin
      realtime anchor, cycle, limit;
      logic [1:0] response;
      int latency;
      bit aborted;
      int last_idle = -1;
      int first_running = -1;
      int cycles, low, high, middle;

      // release once and read MODE back to back until it shows the first dwell
      @(negedge axi_clk);
      cycle = $realtime;
      @(negedge axi_clk);
      cycle = $realtime - cycle;
      det_rst_n = 0;
      #(DET_RESET_NS);
      @(negedge axi_clk);
      anchor = $realtime;
      #1;
      det_rst_n = 1;
      reset_model();
      repeat (100) @(negedge axi_clk);
      axi_write_raw(16'h0008, 32'h0000_0101, 4'hF, response, latency, aborted, 1);
      if (aborted || response !== OKAY)
        fail($sformatf("DWELL write after the release: response %b aborted %0d", response, aborted));
      registers.write(16'h0008, 32'h0000_0101, 4'hF);
      limit = anchor + 30000.0;
      while (first_running < 0 && $realtime < limit) begin
        int issue;
        @(negedge axi_clk);
        issue = int'(($realtime - anchor) / cycle);
        axi_read_raw(REG_MODE_ADDRESS, data, response, latency, aborted, 1);
        if (data[1])
          first_running = issue;
        else
          last_idle = issue;
      end
      if (first_running < 0 || last_idle < 0) begin
        fail("no dwell start seen after det_rst_n");
        return;
      end

      // Bracket the release shift at which a read first misses the dwell start, then halve the interval. A
      // later release moves the dwell start later against the read.
      cycles = first_running + 6;
      low = 0;
      high = 2 * (cycles - last_idle) + 2;
      engine_trial(low, cycles, 0, 0, data);
      if (!data[1])
        fail($sformatf("MODE read %0d cycles after the release shows no dwell", cycles));
      engine_trial(high, cycles, 0, 0, data);
      if (data[1])
        fail($sformatf("MODE read with the release %0d cycles later still shows the dwell", high));
      while (high - low > 1) begin
        middle = (low + high) / 2;
        engine_trial(middle, cycles, 0, 0, data);
        if (data[1])
          low = middle;
        else
          high = middle;
      end
      note($sformatf("dwell start meets a request %0d axi_clk cycles after the anchor at release shift %0d",
                     cycles, low));
      if (low == 0) begin
        fail("no release shift puts the write a cycle after the dwell start");
        return;
      end

      // a write in the dwell start cycle is used by that dwell, a write one cycle later is not
      increment_trial(low, cycles, 1, "in the dwell start cycle");
      increment_trial(low - 1, cycles, 0, "a cycle after the dwell start");
    end
  endtask

  // Power workloads

  // Periods of constraints/mon.sdc, where det_clk is xtal_clk through the clock mux
  function automatic real mon_period(int index);
    case (index)
      0: return 12.345;
      1: return 37.037;
      2: return 37.037;
      default: return 24.691;
    endcase
  endfunction

  function automatic string clock_name(int index);
    case (index)
      0: return "pll_clk";
      1: return "xtal_clk";
      2: return "smp_clk";
      default: return "axi_clk";
    endcase
  endfunction

  // Wait for the next monitor dwell of a channel and check its result
  task automatic next_monitor_dwell(int channel, int peak, string when);
    logic [31:0] data;
    int monitor, running, group;
    realtime limit = $realtime + 1500000.0;
    forever begin
      axi_read(16'h0040 + 16'(4 * channel), data);
      if (data[11:8] != 4'(state[channel].count))
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: no monitor dwell result on ch%0d within 1.5 ms", when, channel));
        return;
      end
      #10000;
    end
    state[channel].update(state[channel].format, registers.hysteresis());
    state[channel].peak_bin = data[23:16];
    state[channel].run_length = data[26:24];
    state[channel].best = data[29:27];
    check_status(channel, when);
    for (int c = 0; c < 8; c++)
      check_outputs(c, when);
    if (data[23:16] != 8'(peak))
      fail($sformatf("%s: ch%0d peak bin %0d, %0d in acquisition on the same source", when, channel, data[23:16],
                     peak));
    if (dec_locked[channel] !== 1'b1 || dec_burst_lock_en[channel] !== 1'b1)
      fail($sformatf("%s: ch%0d not locked (locked %b, burst lock %b)", when, channel, dec_locked[channel],
                     dec_burst_lock_en[channel]));
    read_mode(monitor, running, group);
    if (monitor != 1)
      fail($sformatf("%s: MODE.monitor is %0d, so det_clk is not on xtal_clk", when, monitor));
  endtask

  // The engine follows one locked channel on the crystal. FIGURE monitor_from_ns and monitor_to_ns bound whole
  // monitor dwells, after the acquisition dwell that decides the channel and the first monitor dwell.
  task automatic test_monitor_power();
    int monitored = 1;
    int dwells = 4;
    int peak;
    logic [31:0] slips_before[8];
    logic [31:0] slips_after[8];
    void'($value$plusargs("monitor_dwells=%d", dwells));
    if (dwells < 1 || dwells > 12) begin
      fail($sformatf("+monitor_dwells=%0d: the dwell count saturates at 15, so give 1 to 12", dwells));
      return;
    end
    power_on(7, 1);
    axi_write(16'h0004, 32'h1 | (monitored << 4));
    use_hd_set();

    // decide the monitored channel in acquisition
    run_groups(1);
    if (!state[monitored].locked()) begin
      fail($sformatf("ch%0d is not locked after its acquisition dwell", monitored));
      return;
    end
    peak = state[monitored].peak_bin;

    // move to the crystal, which aborts the running acquisition dwell
    note($sformatf("entering monitor on ch%0d, format %0d", monitored, state[monitored].format));
    check_latency = 0;
    clk_sel = 0;
    wait_monitor(1, 50);
    check_latency = 1;
    next_monitor_dwell(monitored, peak, "first monitor dwell");
    read_slips(slips_before);

    // count whole monitor dwells
    $display("FIGURE monitor_from_ns %0.3f", $realtime);
    clock_edges = '{default: 0};
    counting_edges = 1;
    for (int d = 1; d <= dwells; d++)
      next_monitor_dwell(monitored, peak, $sformatf("counted monitor dwell %0d", d));
    counting_edges = 0;
    $display("FIGURE monitor_to_ns %0.3f", $realtime);

    // check the periods that the run applied against the monitor constraints
    for (int i = 0; i < 4; i++) begin
      real period;
      if (clock_edges[i] < 2) begin
        fail($sformatf("%s did not run through the counted dwells", clock_name(i)));
        continue;
      end
      period = (clock_last[i] - clock_first[i]) / (clock_edges[i] - 1);
      note($sformatf("%s ran at %0.4f ns over %0d edges; constraints/mon.sdc gives %0.3f ns", clock_name(i), period,
                     clock_edges[i], mon_period(i)));
      if (period < 0.99 * mon_period(i) || period > 1.01 * mon_period(i))
        fail($sformatf("%s ran at %0.4f ns, not within 1%% of %0.3f ns", clock_name(i), period, mon_period(i)));
    end
    read_slips(slips_after);
    for (int c = 0; c < 8; c++)
      if (slips_after[c][31:16] != slips_before[c][31:16])
        fail($sformatf("ch%0d LOST count moved from %0d to %0d in monitor", c, slips_before[c][31:16],
                       slips_after[c][31:16]));
  endtask

  // Period of constraints/shift.sdc, and the tester's timing of scan_in and scan_out within it
  localparam real SHIFT_PERIOD = 50.0;
  localparam real SCAN_INPUT_DELAY = 5.0;
  localparam real SCAN_STROBE_AHEAD = 5.0;

  // Every chain shifts random bits with test_mode and scan_en high. +chains=N gives the chains of the design
  // under test. Each chain of the final netlist must give back its scan_in bits on scan_out after a fixed number
  // of cycles. The RTL has no chains and ties scan_out low, which is checked with +chains=0. FIGURE shift_from_ns
  // and shift_to_ns bound the cycles after the fill, when every chain holds random bits.
  task automatic test_shift_power();
    int chains = 0;
    int fill = 1400;
    int counted = 1400;
    int total;
    logic [7:0] sent[];
    logic [7:0] seen[];
    void'($value$plusargs("chains=%d", chains));
    void'($value$plusargs("fill_cycles=%d", fill));
    void'($value$plusargs("shift_cycles=%d", counted));
    if (chains < 0 || chains > 8 || fill < 2 || counted < 64) begin
      fail($sformatf("+chains=%0d +fill_cycles=%0d +shift_cycles=%0d: give 0 to 8 chains, 2 or more fill cycles %s",
                     chains, fill, counted, "and 64 or more counted cycles"));
      return;
    end
    total = fill + counted;
    sent = new[total];
    seen = new[total];

    // enter shift with every reset released; the functional clocks keep running behind the test muxes
    test_mode = 1;
    scan_en = 1;
    det_rst_n = 1;
    smp_rst_n = 1;
    axi_rst_n = 1;
    note($sformatf("shifting %0d cycles on scan_clk at %0.1f ns, %0d of them counted, %0d chains expected", total,
                   SHIFT_PERIOD, counted, chains));
    #(SHIFT_PERIOD);

    // drive scan_in after each rising edge and strobe scan_out ahead of the next, as a tester does
    for (int cycle = 0; cycle < total; cycle++) begin
      if (cycle == fill)
        $display("FIGURE shift_from_ns %0.3f", $realtime);
      scan_clk = 1;
      #(SCAN_INPUT_DELAY);
      sent[cycle] = 8'($urandom);
      scan_in = sent[cycle];
      #(SHIFT_PERIOD / 2 - SCAN_INPUT_DELAY);
      scan_clk = 0;
      #(SHIFT_PERIOD / 2 - SCAN_STROBE_AHEAD);
      seen[cycle] = scan_out;
      #(SCAN_STROBE_AHEAD);
    end
    $display("FIGURE shift_to_ns %0.3f", $realtime);

    // check that the RTL holds scan_out low
    if (chains == 0) begin
      int high = 0;
      for (int cycle = 0; cycle < total; cycle++)
        if (seen[cycle] !== 8'h00)
          high++;
      if (high > 0)
        fail($sformatf("scan_out was not low in %0d cycles; the RTL ties it low, and a netlist takes +chains=8", high));
      else
        note("scan_out stayed low in every cycle, as the RTL ties it");
    end

    // find the length of each chain from the counted cycles
    for (int c = 0; c < chains; c++) begin
      int lag = -1;
      for (int candidate = 1; candidate <= fill && lag < 0; candidate++) begin
        bit same = 1;
        for (int cycle = fill; cycle < total && same; cycle++)
          same = seen[cycle][c] === sent[cycle - candidate][c];
        if (same)
          lag = candidate;
      end
      if (lag < 0)
        fail($sformatf("chain %0d: the scan_in[%0d] bits did not come out of scan_out[%0d] within %0d cycles", c, c, c,
                       fill));
      else
        note($sformatf("chain %0d: scan_out[%0d] gave back every scan_in[%0d] bit %0d cycles later", c, c, c, lag));
    end
  endtask

  // Test selection

  // A run names one test or a list separated by commas, and runs them in that order
  string tests[$];
  int turn = 0;
  event turn_changed;

  initial begin
    int start;
    #1;
    note($sformatf("test %s seed %0d pll_clk %0.3f ns", test_name, seed, pll_period));
    start = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    foreach (tests[i])
      if (!(tests[i] inside {"regs", "workload", "formats_hd", "formats_sd", "histogram", "monitor", "switching",
                             "ppm_fast", "ppm_slow", "resets", "reset_sweep", "crystal_start", "directed",
                             "monitor_power", "shift_power"})) begin
        fail({"unknown test ", tests[i]});
        finish_bench();
      end
  end

  // Wait for the turn of a test; returns 0 when the run does not name it
  task automatic take_turn(string name, output bit mine);
    mine = 0;
    foreach (tests[i])
      if (tests[i] == name)
        mine = 1;
    if (mine)
      while (tests[turn] != name)
        @(turn_changed);
  endtask

  task automatic end_turn();
    turn++;
    if (turn >= tests.size())
      finish_bench();
    ->turn_changed;
  endtask

  // Each test runs in its own process to keep the simulator's build small
  initial begin
    bit mine;
    #2;
    take_turn("regs", mine);
    if (mine) begin
      test_regs();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("workload", mine);
    if (mine) begin
      test_workload();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("formats_hd", mine);
    if (mine) begin
      test_formats("hd");
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("formats_sd", mine);
    if (mine) begin
      test_formats("sd");
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("histogram", mine);
    if (mine) begin
      test_histogram();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("monitor", mine);
    if (mine) begin
      test_monitor();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("switching", mine);
    if (mine) begin
      test_switching();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("ppm_fast", mine);
    if (mine) begin
      test_ppm(200);
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("ppm_slow", mine);
    if (mine) begin
      test_ppm(-200);
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("resets", mine);
    if (mine) begin
      test_resets();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("reset_sweep", mine);
    if (mine) begin
      test_reset_sweep();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("crystal_start", mine);
    if (mine) begin
      test_crystal_start();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("directed", mine);
    if (mine) begin
      test_directed();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("monitor_power", mine);
    if (mine) begin
      test_monitor_power();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("shift_power", mine);
    if (mine) begin
      test_shift_power();
      end_turn();
    end
  end

endmodule
