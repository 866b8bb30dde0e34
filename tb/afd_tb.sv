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
    int previous_candidate[2];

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
      for (int k = 0; k < 2; k++)
        previous_candidate[k] = state[2 * g + k].candidate;
      check_group(g);
      for (int k = 0; k < 2; k++) begin
        int c = 2 * g + k;
        // An aligned dwell holds broad pulses, so a failed burst test leaves C as it stands
        if (above_scores[g]) begin
          if (state[c].candidate != previous_candidate[k])
            fail($sformatf("ch%0d: format %0d moved C from %0d to %0d with BURST_MIN above its score", c,
                           source[c].code, previous_candidate[k], state[c].candidate));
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
    state[monitored].update(monitor_h(monitored, registers), hyst);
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
    state[channel].update(monitor_h(channel, registers), registers.hysteresis());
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
    int line_during;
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

    // read line memory 0 during its clear, which is the shortest, then each event memory during its own
    window_latency(words[0], line_during);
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
    note($sformatf("window reads on the crystal: line memory 0 %0d cycles during the clear, %0d idle", line_during,
                   idle[0]));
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
    if (line_during < idle[0] + 6)
      fail($sformatf("window read 0x%04h during the clear answered in %0d cycles, %0d idle: no wait behind the clear",
                     words[0], line_during, idle[0]));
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
      if (data[15:8] != {4'(state[channel].candidate), 4'(state[channel].count)})
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: no monitor dwell result on ch%0d within 1.5 ms", when, channel));
        return;
      end
      #10000;
    end
    state[channel].update(monitor_h(channel, registers), registers.hysteresis());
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

  // Monitor dwells on NTSC lines. Channel 0 is locked to AHD 1080p and turns to NTSC in monitor, so its next
  // dwell must clear the lock. Channel 1 is locked to NTSC and must keep it. The NTSC sources carry no vertical
  // interval, so a 7-line dwell gives the same result from every start.
  task automatic test_monitor_sd();
    int monitor, running, group;
    int hd_peak, ntsc_peak;
    logic [31:0] data;
    power_on(7, 1);
    use_hd_set();
    source[1] = new(7, -2, 0);

    // lock both channels of group 0 in acquisition
    run_groups(1);
    if (state[0].format != 2 || !state[0].locked() || state[1].format != 7 || !state[1].locked()) begin
      fail($sformatf("ch0 format %0d and ch1 format %0d after their acquisition dwell, expected locked 2 and 7",
                     state[0].format, state[1].format));
      return;
    end
    hd_peak = state[0].peak_bin;
    ntsc_peak = state[1].peak_bin;

    // enter monitor on ch0 and clear CTRL.ENABLE once its first dwell runs, so no second dwell starts
    note("entering monitor on ch0, format 2");
    check_latency = 0;
    clk_sel = 0;
    wait_monitor(1, 50);
    check_latency = 1;
    begin
      realtime limit = $realtime + 100000.0;
      do begin
        read_mode(monitor, running, group);
        if ($realtime > limit) begin
          fail("no monitor dwell running within 100 us of the entry");
          break;
        end
      end while (!running);
    end
    axi_write(16'h0004, 32'h0);
    next_monitor_dwell(0, hd_peak, "monitor dwell on AHD 1080p");
    #20000;
    read_mode(monitor, running, group);
    if (running)
      fail("a monitor dwell is running with CTRL.ENABLE clear");

    // turn ch0 to NTSC between dwells and start the next one
    note("ch0 source turns to NTSC");
    source[0] = new(7, -2, 0);
    axi_write(16'h0004, 32'h1);
    begin
      realtime limit = $realtime + 1500000.0;
      forever begin
        axi_read(16'h0040, data);
        if (data[15:8] != {4'(state[0].candidate), 4'(state[0].count)})
          break;
        if ($realtime > limit) begin
          fail("no monitor dwell result on ch0 within 1.5 ms of CTRL.ENABLE");
          break;
        end
        #10000;
      end
    end
    state[0].update(monitor_h(0, registers), registers.hysteresis());
    state[0].peak_bin = data[23:16];
    check_status(0, "monitor dwell on NTSC lines with format 2");
    for (int c = 1; c < 8; c++)
      check_outputs(c, "monitor dwell on NTSC lines with format 2");
    if (data[23:16] != 8'(ntsc_peak))
      fail($sformatf("ch0 peak bin %0d on NTSC lines, ch1 gave %0d", data[23:16], ntsc_peak));
    if (dec_locked[0] !== 1'b0 || dec_line_lock_en[0] !== 1'b0 || dec_burst_lock_en[0] !== 1'b0)
      fail($sformatf("ch0 kept its lock on NTSC lines (locked %b, line lock %b, burst lock %b)", dec_locked[0],
                     dec_line_lock_en[0], dec_burst_lock_en[0]));
    note($sformatf("ch0 monitor dwell on NTSC lines: STATUS0 0x%08h", data));

    // take MON_CH 1 through a round trip to acquisition
    axi_write(16'h0004, 32'h1 | (1 << 4));
    note("returning to acquisition");
    check_latency = 0;
    clk_sel = 1;
    wait_monitor(0, 50);
    #20000;
    note("entering monitor on ch1, format 7");
    clk_sel = 0;
    wait_monitor(1, 50);
    check_latency = 1;

    // follow ch1 through two dwells, where it keeps its format and the burst lock rises at the first
    for (int d = 1; d <= 2; d++) begin
      next_monitor_dwell(1, ntsc_peak, $sformatf("monitor dwell %0d on NTSC", d));
      note($sformatf("ch1 monitor dwell %0d: format %0d, N %0d", d, state[1].format, state[1].count));
    end
    note("leaving monitor");
    check_latency = 0;
    clk_sel = 1;
    wait_monitor(0, 50);
    check_latency = 1;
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

  // Locked channels under watch, whose format and lock outputs must hold in every cycle

  bit [7:0] lock_watch = '0;
  int watch_format[8];

  always @(dec_format or dec_locked or dec_line_lock_en or dec_burst_lock_en or lock_watch)
    for (int c = 0; c < 8; c++)
      if (lock_watch[c] && (dec_format[4 * c +: 4] !== 4'(watch_format[c]) || dec_locked[c] !== 1'b1
                            || dec_line_lock_en[c] !== 1'b1 || dec_burst_lock_en[c] !== 1'b1)) begin
        fail($sformatf("ch%0d lost its lock: dec_format %0d (expected %0d), locked %b, line %b, burst %b", c,
                       dec_format[4 * c +: 4], watch_format[c], dec_locked[c], dec_line_lock_en[c],
                       dec_burst_lock_en[c]));
        lock_watch[c] = 1'b0;
      end

  function automatic string format_name(int code);
    case (code)
      1: return "AHD 720p30";
      2: return "AHD 1080p30";
      3: return "TVI 720p25";
      4: return "TVI 1080p25";
      5: return "CVI 720p30";
      6: return "CVI 1080p30";
      7: return "NTSC";
      8: return "PAL";
      default: return "no format";
    endcase
  endfunction

  // Samples of the vertical intervals that lie between two sample indices, both included
  function automatic longint vertical_samples(video_source s, longint first, longint last);
    longint total = 0;
    if (first < 0)
      first = 0;
    for (longint field = first / s.field_length; field * s.field_length <= last; field++) begin
      longint low = field * s.field_length;
      longint high = low + s.vertical_length - 1;
      if (low < first)
        low = first;
      if (high > last)
        high = last;
      if (high >= low)
        total += high - low + 1;
    end
    return total;
  endfunction

  // Broadcast video with the reset settings

  // The bench sees a dwell start up to a few microseconds late, so the dwell's samples are known to this margin
  localparam int START_MARGIN = 300;

  // Check one dwell of a channel against the arbiter rules. A half-line peak or a complete run shorter than the
  // template leaves the channel as it stands, and every other dwell of broadcast video of a listed format gives
  // its format.
  task automatic broadcast_dwell(int channel, int code, int dwell, longint first, ref int counts[4]);
    logic [31:0] data;
    logic [31:0] expected;
    string kind;
    longint length = longint'(registers.dwell_lines()) * 1728;
    longint held;
    bit undecided;
    string problems = "";
    video_source s = source[channel];
    axi_read(16'h0040 + 16'(4 * channel), data);
    undecided = half_line_bin(data[23:16]) || (data[26:24] > 1 && data[26:24] < FORMAT_RUN[code]);
    state[channel].update(undecided ? NO_HYPOTHESIS : code, registers.hysteresis());
    state[channel].peak_bin = data[23:16];
    state[channel].run_length = data[26:24];
    state[channel].best = data[29:27];
    expected = state[channel].status();

    // name the part of a vertical interval that the dwell holds
    held = vertical_samples(s, first - START_MARGIN, first + length + START_MARGIN);
    if (held == 0)
      kind = "no vertical interval";
    else if (vertical_samples(s, first, first + length - START_MARGIN) == s.vertical_length)
      kind = "a whole vertical interval";
    else
      kind = "part of a vertical interval";
    note($sformatf("ch%0d dwell %0d from sample %0d of its field: STATUS 0x%08h, peak bin %0d, run %0d, %s", channel,
                   dwell, first % s.field_length, data, data[23:16], data[26:24], kind));
    if (dwell > 4) begin
      if (held == 0)
        counts[0]++;
      else
        counts[1]++;
      if (undecided)
        counts[2]++;
      if (data[26:24] != 0)
        counts[3]++;
    end

    // Check the lock time and the arbiter's rules, and report every miss of the dwell on one line, so that
    // the lock time is still reported after wrong decisions on every channel.
    if (dwell >= 3 && (data[3:0] != 4'(code) || !data[4] || !data[5]
                       || dec_format[4 * channel +: 4] !== 4'(code) || dec_locked[channel] !== 1'b1
                       || dec_line_lock_en[channel] !== 1'b1))
      problems = {problems, $sformatf(", not locked to %s by the end of this dwell", format_name(code))};
    if (dwell >= 4 && (!data[6] || dec_burst_lock_en[channel] !== 1'b1))
      problems = {problems, ", no burst lock by the end of this dwell"};
    if (data[15:0] !== expected[15:0])
      problems = {problems, $sformatf(", format, flags, N and C differ from 0x%08h", expected)};
    if (data[26:24] > FORMAT_RUN[code])
      problems = {problems, $sformatf(", run length %0d", data[26:24])};
    if (code <= 6 && !half_line_bin(data[23:16]) && data[29:27] != 3'(code - 1))
      problems = {problems, $sformatf(", best candidate %0d", data[29:27])};
    if (dec_format[4 * channel +: 4] !== 4'(state[channel].format) || dec_locked[channel] !== state[channel].locked()
        || dec_line_lock_en[channel] !== state[channel].locked() || dec_burst_lock_en[channel] !== state[channel].burst_lock())
      problems = {problems, $sformatf(", outputs format %0d, locked %b, line %b, burst %b", dec_format[4 * channel +: 4],
                                      dec_locked[channel], dec_line_lock_en[channel], dec_burst_lock_en[channel])};
    if (problems != "")
      fail($sformatf("ch%0d dwell %0d: STATUS 0x%08h%s", channel, dwell, data, problems));

    // watch the outputs from the fourth dwell on
    if (dwell == 4) begin
      watch_format[channel] = code;
      lock_watch[channel] = 1'b1;
    end
  endtask

  task automatic test_broadcast(int code);
    int groups = group_count();
    int dwells[8] = '{default: 0};
    longint first[8];
    int counts[4] = '{default: 0};
    int wanted = 8;
    int monitor, running, group, previous;
    bit waiting;
    realtime change;

    // every channel free-running from its own phase
    for (int c = 0; c < 8; c++) begin
      source[c] = new(code);
      source[c].use_broadcast();
      source_index[c] = $urandom_range(0, source[c].field_length - 1);
      script[c].delete();
    end
    channel_hold = '{default: 0};

    // +dark draws the active picture at the blanking level
    if ($test$plusargs("dark")) begin
      for (int c = 0; c < 8; c++)
        source[c].active = source[c].blank;
      note("dark picture: active video at the blanking level");
    end

    // Aim two channels so that their sixth and seventh dwells start 8,000 samples ahead of a field, because
    // the watched dwells of an HD frame hold its vertical interval only by chance. A group's dwell takes
    // its samples and about 180 more for its scans and result.
    begin
      int aimed = $urandom_range(0, 7);
      for (int i = 0; i < 2; i++) begin
        int c = (aimed + 3 * i) % 8;
        int seen = 0;
        longint elapsed = -1;
        for (int slot = 0; elapsed < 0; slot++)
          for (int k = 0; k < LANES; k++)
            if (group_channel(slot % groups, k) == c) begin
              seen++;
              if (seen == 6 + i)
                elapsed = 400 + longint'(slot) * (16 * 1728 + 180);
            end
        source_index[c] = ((source[c].field_length - 8000 - elapsed) % source[c].field_length
                           + source[c].field_length) % source[c].field_length;
        note($sformatf("ch%0d starts at sample %0d of its field, so that its dwell %0d starts ahead of a field",
                       c, source_index[c], 6 + i));
      end
    end
    note($sformatf("%s broadcast timing on every channel: %0d samples a line, %0d a field, vertical interval %0d",
                   format_name(code), source[0].line, source[0].field_length, source[0].vertical_length));
    power_on(16, 2, 16'h1000, 0);
    expect_read(16'h008C, 32'(LANES), '1, "CONFIG against the lane count of the bench");

    // follow the rotation and check every dwell as its group ends
    read_mode(monitor, running, previous);
    waiting = 1;
    change = $realtime;
    forever begin
      bit short = 0;
      #4000;
      read_mode(monitor, running, group);
      if (waiting && running) begin
        for (int k = 0; k < LANES; k++)
          first[group_channel(group, k)] = source_index[group_channel(group, k)];
        waiting = 0;
      end
      if (group != previous) begin
        #2000;
        for (int k = 0; k < LANES; k++) begin
          int c = group_channel(previous, k);
          dwells[c]++;
          broadcast_dwell(c, code, dwells[c], first[c], counts);
        end
        for (int k = 0; k < LANES; k++)
          first[group_channel(group, k)] = source_index[group_channel(group, k)];
        previous = group;
        change = $realtime;
        foreach (dwells[c])
          short |= dwells[c] < wanted;
        if (!short)
          break;
      end
      if ($realtime - change > 3000000.0) begin
        fail($sformatf("group %0d still running 3 ms after the last group change", group));
        return;
      end
    end
    lock_watch = '0;
    note($sformatf("%s: dwells 5 to %0d of every channel, %0d with no vertical interval and %0d with all or part of one,",
                   format_name(code), wanted, counts[0], counts[1]));
    note($sformatf("%s: %0d that decided nothing (half-line peak or short run) and %0d with a complete run",
                   format_name(code), counts[2], counts[3]));
    if (counts[0] == 0 || counts[1] == 0)
      fail("the watched dwells do not include both dwells with and without a vertical interval");
  endtask

  // A long dwell without a vertical interval keeps the lock

  // Channel 0 carries broadcast video and is sent from chosen points, so that each of its dwells is predicted
  // exactly. Two 40-line dwells that hold a field start lock it with HYST 1, then a 255-line dwell from 30,000
  // samples into a field holds no vertical interval.
  task automatic test_long_dwell(int code);
    logic [31:0] data;
    int finished;
    int field;
    longint phase;
    dwell_result result;
    register_model settings;
    for (int c = 0; c < 8; c++) begin
      source[c] = new(0);
      script[c].delete();
    end
    source[0] = new(code);
    source[0].use_broadcast();
    field = source[0].field_length;
    channel_hold = '{default: 0};
    hold_group(0);
    note($sformatf("%s broadcast timing on ch0, blanking on the other channels", format_name(code)));
    power_on(40, 1);

    for (int visit = 0; visit < 3; visit++) begin
      phase = visit < 2 ? longint'(visit + 1) * field - 2 * source[0].line - 100 : 3 * longint'(field) + 30000;
      wait_group_running(0, 20000);
      planned_phase[0] = phase;
      planned_phase[1] = 0;
      release_group(0);
      settings = started[0];
      note($sformatf("ch0 dwell %0d: %0d lines from sample %0d of its field", visit + 1, settings.dwell_lines(),
                     phase % field));

      // the groups after group 0 take one line
      axi_write(16'h0008, 32'h0101);
      wait_group_end(finished, 20000);
      if (finished != 0) begin
        fail($sformatf("group %0d ended, expected group 0", finished));
        return;
      end
      hold_group(0);
      result = run_dwell_with(source[0], phase, settings, first_lost[0] ? 2 : 0);
      note($sformatf("model: ch0 dwell %0d gives %s", visit + 1, result.text()));
      check_group(0);
      if (visit == 1) begin
        if (!state[0].locked() || !state[0].burst_lock() || state[0].format != code)
          fail($sformatf("the model has ch0 unlocked after two dwells that hold a field start: 0x%08h",
                         state[0].status()));
        watch_format[0] = code;
        lock_watch[0] = 1'b1;
        note("ch0 locked with both enables, now watched in every cycle");
      end
      if (visit == 2) begin
        if (result.run_length != 0 || result.peak_bin != (FORMAT_LINE[code] - 720) >> 2)
          fail($sformatf("the long dwell is not the intended stimulus: %s", result.text()));
        break;
      end

      // set the next length while group 3 runs
      run_groups(2);
      wait_group_running(3, 2000);
      axi_write(16'h0008, visit == 0 ? 32'h0128 : 32'h01FF);
      run_groups(1);
    end
    #20000;
    lock_watch = '0;
    axi_read(16'h0040, data);
    note($sformatf("ch0 after the long dwell: STATUS0 0x%08h, format %0d, C %0d, N %0d", data, data[3:0], data[15:12],
                   data[11:8]));
    if (data[3:0] != 4'(code) || data[15:12] != 4'(code) || data[6:4] != 3'b111)
      fail($sformatf("ch0 did not keep %s with both enables through the long dwell", format_name(code)));
  endtask

  // Dwells from planned starts on a bright HD picture

  // Start of each channel's dwells, by the number of dwells the channel has had since power-on, and the
  // dwell length of each group (0 leaves DWELL as it stands)
  longint plan[40][8];
  int group_lines[8];

  // Run groups in rotation until every channel has had a given number of dwells. Every channel is held
  // until its group runs and is then sent from its planned start, so the model predicts each dwell
  // exactly. The next group's length is written while a group runs, since a group takes it at its start.
  task automatic run_planned(int wanted, ref int dwells[8], ref int group);
    int finished;
    int next;
    bit short;
    forever begin
      short = 0;
      foreach (dwells[c])
        short |= dwells[c] < wanted;
      if (!short)
        return;
      wait_group_running(group, 20000);
      for (int k = 0; k < LANES; k++) begin
        int c = group_channel(group, k);
        planned_phase[c] = plan[dwells[c]][c];
        note($sformatf("ch%0d dwell %0d of %0d lines from line %0d, sample %0d", c, dwells[c] + 1,
                       started[group].dwell_lines(), (plan[dwells[c]][c] % source[c].field_length) / source[c].line,
                       plan[dwells[c]][c] % source[c].line));
      end
      release_group(group);
      next = (group + 1) % group_count();
      if (group_lines[next] != 0 && group_lines[next] != registers.dwell_lines())
        axi_write(16'h0008, 32'(group_lines[next] | (registers.hysteresis() << 8)));
      wait_group_end(finished, 20000);
      if (finished != group) begin
        fail($sformatf("group %0d ended, expected group %0d", finished, group));
        return;
      end
      hold_group(group);
      check_group(group);
      for (int k = 0; k < LANES; k++)
        dwells[group_channel(group, k)]++;
      group = next;
    end
  endtask

  // Check that the model has each chosen channel locked to its format with both enables, and watch its
  // outputs in every cycle
  task automatic watch_locks(bit [7:0] channels, string when);
    for (int c = 0; c < 8; c++)
      if (channels[c]) begin
        if (!state[c].locked() || !state[c].burst_lock() || state[c].format != source[c].code)
          fail($sformatf("%s: the model has ch%0d at 0x%08h, not locked to %s with both enables", when, c,
                         state[c].status(), format_name(source[c].code)));
        watch_format[c] = source[c].code;
        lock_watch[c] = 1'b1;
      end
    note($sformatf("%s: channels 0x%02h locked with both enables, now watched in every cycle", when, channels));
  endtask

  // Give every channel a start between lines 100 and 350 for each of the first rows of dwells
  task automatic plan_picture_starts(int rows = 8);
    for (int d = 0; d < rows; d++)
      for (int c = 0; c < 8; c++)
        plan[d][c] = longint'($urandom_range(100, 350)) * source[c].line + $urandom_range(0, source[c].line - 1);
  endtask

  // Pick the channels under test. The short form tests the channels of group 0 and gives the groups without
  // them one-line dwells, so that the run stays short. The sweep tests every channel.
  function automatic bit [7:0] tested_channels(bit sweep, int lines);
    bit [7:0] channels = '0;
    for (int k = 0; k < LANES; k++)
      channels[group_channel(0, k)] = 1'b1;
    for (int g = 0; g < 8; g++) begin
      bit tested = sweep;
      for (int k = 0; k < LANES; k++)
        tested |= channels[group_channel(g, k)];
      group_lines[g] = tested ? lines : 1;
    end
    return sweep ? 8'hFF : channels;
  endfunction

  // With the reset settings, every channel locks on 720p30 from three dwells in the picture. Its later
  // dwells start 234 to 259 samples into line 732, in the last two burst cycles and the blanking after
  // them, and run into the next frame's broad pulses. Channel 0 starts first at sample 247, where T is
  // set by a burst trough of 244 and the blanking after the burst is sliced as a pulse.
  task automatic test_burst_end(bit sweep);
    int dwells[8] = '{default: 0};
    int group = 0;
    int slot = 0;
    bit [7:0] channels = tested_channels(sweep, 16);
    for (int c = 0; c < 8; c++) begin
      source[c] = new(1);
      source[c].use_bright_picture();
      script[c].delete();
    end
    channel_hold = '{default: 1};
    plan_picture_starts();
    for (int d = 3; d < 7; d++)
      for (int c = 0; c < 8; c++)
        if (channels[c]) begin
          plan[d][c] = 732 * 1200 + (slot == 0 ? 247 : 234 + (slot - 1) % 26);
          slot++;
        end
    note("AHD 720p30 with a bright picture on every channel, the reset settings");
    power_on(16, 2, 16'h1000, 0);
    run_planned(3, dwells, group);
    watch_locks(channels, "after three dwells in the picture");
    run_planned(sweep ? 7 : 4, dwells, group);
    #20000;
    lock_watch = '0;
    watch_locks(channels, "after the dwells from the end of a burst");
    lock_watch = '0;
  endtask

  // With DWELL_LINES 5, 720p30 on channels 0, 2, 4, 6 and 1080p30 on channels 1, 3, 5, 7 lock from three
  // dwells in the picture. Each later dwell holds the five broad-pulse lines of a frame or starts inside
  // them, so that it closes few burst gates.
  task automatic test_short_vertical(bit sweep);
    int dwells[8] = '{default: 0};
    int group = 0;
    bit [7:0] channels = tested_channels(sweep, 5);
    for (int c = 0; c < 8; c++) begin
      source[c] = new(c % 2 == 0 ? 1 : 2);
      source[c].use_bright_picture();
      script[c].delete();
    end
    channel_hold = '{default: 1};
    plan_picture_starts();
    for (int d = 3; d < 7; d++)
      for (int c = 0; c < 8; c++)
        if (channels[c]) begin
          longint frame = source[c].field_length;
          longint spare = 5 * 1728 - source[c].vertical_length;
          int step = (d - 3) * 8 + c;
          // the first three of each channel (one in the short form) hold the whole vertical interval, and
          // the next starts inside it
          if (d < 6 && (sweep || d == 3))
            plan[d][c] = 2 * frame - spare + spare * step / 24;
          else
            plan[d][c] = 2 * frame + 300 + source[c].line * (c % 4);
        end
    note("AHD 720p30 on even and AHD 1080p30 on odd channels, bright pictures, DWELL_LINES 5");
    power_on(5, 2, 16'h1000);
    run_planned(3, dwells, group);
    watch_locks(channels, "after three dwells in the picture");
    run_planned(sweep ? 7 : 5, dwells, group);
    #20000;
    lock_watch = '0;
    watch_locks(channels, "after the dwells on the vertical interval");
    lock_watch = '0;
  endtask

  // Count the planned dwells from the fourth on in which the model ignored a pulse sliced against a T that no
  // sync tip set, and name the starts of the others. A dwell that is low from its first sample up to the sync
  // tip has no leading edge there, so only the chosen starts of a short form must all meet the rule.
  task automatic check_deep_dwells(bit [7:0] channels, int planned, bit every, string when);
    int total = 0;
    int deep = 0;
    string others = "";
    for (int c = 0; c < 8; c++)
      if (channels[c])
        for (int i = 0; i < planned - 3; i++) begin
          total++;
          if (i < deep_dwell[c].size() && deep_dwell[c][i])
            deep++;
          else
            others = {others, $sformatf(" ch%0d:%0d", c, plan[3 + i][c] % source[c].line)};
        end
    note($sformatf("%s: the model ignored such a pulse in %0d of %0d planned dwells", when, deep, total));
    if (others != "")
      note($sformatf("%s: none in the dwells from channel:sample%s", when, others));
    if (every && deep != total)
      fail($sformatf("%s: %0d planned dwells do not meet the rule on a pulse sliced against a T that no sync tip set",
                     when, total - deep));
  endtask

  // With the reset settings, every channel locks on a dark HD picture from three dwells in the picture. Its
  // later dwells start in the second-to-last line of a frame, from the trailing edge of the sync to the end
  // of the burst, and run into the next frame's broad pulses. T then comes from an edge sample or a burst
  // trough, and the low stretch from the last trough on runs through the picture and the next sync tip. In
  // the short form on 720p30, channel 0 starts at sample 100 of line 748, ahead of the burst, channel 1 with
  // a burst of 120 at sample 247, and with three lanes channel 2 at sample 190. The sweep takes its format
  // and burst amplitude from +format and +amplitude, and starts at every sample of that stretch.
  task automatic test_dark_burst(bit sweep);
    int dwells[8] = '{default: 0};
    int group = 0;
    int code = 1;
    int amplitude = 64;
    int first, starts, planned;
    longint row;
    bit [7:0] channels = tested_channels(sweep, 16);
    if (sweep) begin
      void'($value$plusargs("format=%d", code));
      void'($value$plusargs("amplitude=%d", amplitude));
      if (!(code inside {[1:6]})) begin
        fail($sformatf("+format=%0d is no HD format code", code));
        return;
      end
    end
    for (int c = 0; c < 8; c++) begin
      source[c] = new(code);
      source[c].use_dark_picture(!sweep && c == 1 ? 120 : amplitude);
      script[c].delete();
    end

    // plan the starts from the sync's trailing edge to the last burst sample
    row = longint'(FRAME_LINES[code] - 2) * source[0].line;
    first = source[0].sync_edge + source[0].sync_width;
    starts = source[0].burst_last - first;
    planned = sweep ? 3 + (starts + 7) / 8 : 4;
    channel_hold = '{default: 1};
    plan_picture_starts($size(plan));
    if (sweep) begin
      for (int slot = 0; slot < 8 * (planned - 3); slot++)
        plan[3 + slot / 8][slot % 8] = row + first + slot % starts;
    end else begin
      plan[3][0] = row + 100;
      plan[3][1] = row + 247;
      if (LANES > 2)
        plan[3][2] = row + 190;
    end
    note($sformatf("%s with a dark picture on every channel, bursts of %0d, the reset settings", format_name(code),
                   sweep ? amplitude : 64));
    if (sweep)
      note($sformatf("dwells from samples %0d to %0d of line %0d", first, first + starts - 1, FRAME_LINES[code] - 2));

    power_on(16, 2, 16'h1000, 0);
    run_planned(3, dwells, group);
    watch_locks(channels, "after three dwells in the picture");
    foreach (deep_dwell[c])
      deep_dwell[c].delete();
    run_planned(planned, dwells, group);
    #20000;
    lock_watch = '0;
    watch_locks(channels, "after the dwells from the second-to-last line");
    lock_watch = '0;
    check_deep_dwells(channels, planned, !sweep, "after the dwells from the second-to-last line");
  endtask

  // The shortest dwells that hold the lock on a dark HD picture with a burst of 64: 720p30 at DWELL_LINES 5,
  // 720p25 at 6, 1080p30 at 3 and 1080p25 at 4, on channels 0-1, 2-3, 4-5 and 6-7. Each group takes the
  // longest length of its channels, which is their own with two lanes. Every channel locks from three
  // dwells in the picture. Its fourth dwell starts in the second-to-last line of a frame, on the even
  // channels in the blanking ahead of the burst and on the odd ones in the burst, and its fifth in the burst
  // of the last line, so that it holds the vertical interval.
  localparam int SHORT_CODE[4] = '{1, 3, 2, 4};
  localparam int SHORT_LINES[4] = '{5, 6, 3, 4};

  task automatic test_dark_short();
    int dwells[8] = '{default: 0};
    int group = 0;
    for (int c = 0; c < 8; c++) begin
      source[c] = new(SHORT_CODE[c / 2]);
      source[c].use_dark_picture(64);
      script[c].delete();
    end
    for (int g = 0; g < group_count(); g++) begin
      group_lines[g] = 0;
      for (int k = 0; k < LANES; k++)
        if (SHORT_LINES[group_channel(g, k) / 2] > group_lines[g])
          group_lines[g] = SHORT_LINES[group_channel(g, k) / 2];
    end

    // plan the dwells from the last two lines of a frame
    channel_hold = '{default: 1};
    plan_picture_starts($size(plan));
    for (int c = 0; c < 8; c++) begin
      longint row = longint'(FRAME_LINES[source[c].code] - 2) * source[c].line;
      plan[3][c] = row + (c % 2 == 0 ? 40 + 30 * (c / 2) : 160 + 28 * (c / 2));
      plan[4][c] = row + source[c].line + 150 + 12 * c;
    end
    note("dark pictures with bursts of 64: AHD 720p30, TVI 720p25, AHD 1080p30 and TVI 1080p25 on channel pairs");

    power_on(group_lines[0], 2, 16'h1000);
    run_planned(3, dwells, group);
    watch_locks(8'hFF, "after three dwells in the picture");
    foreach (deep_dwell[c])
      deep_dwell[c].delete();
    run_planned(5, dwells, group);
    #20000;
    lock_watch = '0;
    watch_locks(8'hFF, "after the dwells from the last two lines");
    lock_watch = '0;
    check_deep_dwells(8'hFF, 5, 1, "after the dwells from the last two lines");
  endtask

  // A dwell whose last complete run is a single broad pulse

  // AHD 720p30 with a bright picture on the even channels and NTSC on the odd ones. With HYST 1 the channels of
  // group 0 lock with both enables from two 5-line dwells in the picture. Their third dwells start inside the
  // second-to-last broad pulse of a field, so that the last broad pulse makes a run of one, and such a dwell is
  // decided on its line class: N must rise to 3.
  localparam int SINGLE_PICTURE_LINES = 5;
  localparam int SINGLE_BROAD_LINES = 12;

  // Give the leading edge of the second-to-last broad pulse, in samples from the start of a field
  function automatic longint second_to_last_broad(video_source s);
    if (s.code == 7 || s.code == 8)
      return longint'(2 * s.pulse_count - 2) * s.half_line;
    return longint'(s.run - 2) * s.line;
  endfunction

  task automatic test_single_broad();
    int dwells[8] = '{default: 0};
    int group = 0;
    int count_before[8];
    bit [7:0] channels = tested_channels(0, SINGLE_PICTURE_LINES);
    for (int c = 0; c < 8; c++) begin
      source[c] = new(c % 2 == 0 ? 1 : 7);
      if (c % 2 == 0)
        source[c].use_bright_picture();
      else
        source[c].use_broadcast();
      script[c].delete();
    end
    channel_hold = '{default: 1};

    // Start the picture dwells between lines 20 and 200, because an NTSC field is 262.5 lines long and a start
    // from line 250 on holds the next vertical interval.
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 8; c++)
        plan[d][c] = longint'($urandom_range(20, 200)) * source[c].line + $urandom_range(0, source[c].line - 1);

    // start the third dwells at least 16 samples inside the tip of the second-to-last broad pulse
    for (int c = 0; c < 8; c++)
      plan[2][c] = source[c].field_length + second_to_last_broad(source[c]) + source[c].sync_edge
                   + $urandom_range(16, source[c].broad_width - 16);
    note("AHD 720p30 with a bright picture on even channels, NTSC on odd channels, HYST 1");
    power_on(SINGLE_PICTURE_LINES, 1, 16'h1000);
    run_planned(1, dwells, group);

    // Give the third dwells of the tested channels 12 lines. The 7 half-line intervals after the NTSC broad
    // pulses would win the peak over fewer line intervals, and then no dwell gives a hypothesis.
    void'(tested_channels(0, SINGLE_BROAD_LINES));
    run_planned(2, dwells, group);
    watch_locks(channels, "after two dwells in the picture");
    foreach (count_before[c])
      count_before[c] = state[c].count;

    // run group 0 alone, since the other groups' dwells test nothing here
    foreach (dwells[c])
      if (!channels[c])
        dwells[c] = 3;
    foreach (planned_result[c]) begin
      planned_result[c].delete();
      planned_hypothesis[c].delete();
    end
    run_planned(3, dwells, group);
    lock_watch = '0;

    // check that the stimulus is still the case under test
    for (int c = 0; c < 8; c++)
      if (channels[c]) begin
        if (planned_result[c].size() != 1) begin
          fail($sformatf("ch%0d: %0d planned dwells from the broad pulse, expected 1", c, planned_result[c].size()));
          continue;
        end
        note($sformatf("model: ch%0d dwell 3 from sample %0d of the broad pulse gives H %0d (%s), N %0d to %0d", c,
                       (plan[2][c] - source[c].field_length - second_to_last_broad(source[c])), planned_hypothesis[c][0],
                       planned_result[c][0].text(), count_before[c], state[c].count));
        if (planned_result[c][0].run_length != 1 || planned_hypothesis[c][0] != source[c].code
            || state[c].count != count_before[c] + 1)
          fail($sformatf("ch%0d: the dwell from the broad pulse is not the intended stimulus: H %0d, %s, N %0d to %0d",
                         c, planned_hypothesis[c][0], planned_result[c][0].text(), count_before[c], state[c].count));
      end
  endtask

  // An input without samples

  // The idle channel's dwell ends at the slot limit, and the rotation goes on. Every other channel carries
  // 1080p30 lines. The sync separator misses the first sync after a restart that falls outside a sync pulse,
  // so a one-line dwell holds no line interval from most start phases, and the dwells take two lines. A start
  // in the burst slices the rest of that line low, up to the next sync, so BROAD_MIN stands above that width
  // and the pulse is not taken for a run of one.
  task automatic idle_trial(int lane);
    int groups = group_count();
    int group = $urandom_range(0, groups - 1);
    int idle = group_channel(group, lane);
    int rounds = 2;
    int ends[8] = '{default: 0};
    int monitor, running, current, previous;
    int h;
    logic [31:0] cycles_before, cycles_after, samples_before, samples_after;
    longint slots;
    realtime change;
    dwell_result result;
    for (int c = 0; c < 8; c++) begin
      if (c == idle)
        source[c] = null;
      else
        source[c] = new(HD_SET[c], -2, 0);
      source_index[c] = $urandom_range(0, 5000);
      script[c].delete();
    end
    channel_hold = '{default: 0};
    note($sformatf("ch%0d idle from reset on, timed in lane %0d of group %0d of %0d", idle, lane, group, groups));
    power_on(2, 1, 16'h0200);
    axi_write(16'h000C, 32'h0000_0300);
    take_first_settings();
    expect_read(16'h008C, 32'(LANES), '1, "CONFIG against the lane count of the bench");
    for (int c = 0; c < 8; c++)
      if (c != idle) begin
        h = expected_h(source[c], registers, result);
        if (h != source[c].code)
          fail($sformatf("ch%0d: format %0d gives H %0d in a %0d-line dwell", c, source[c].code, h,
                         registers.dwell_lines()));
      end

    // check the dwell from every eighth start phase of a line, since the rotation meets any of them
    for (int i = 0; i < 2; i++)
      for (int phase = 0; phase < FORMAT_LINE[HD_SET[i]]; phase += 8) begin
        video_source lines = new(HD_SET[i], -2, 0);
        dwell_result other = run_dwell_with(lines, phase, registers);
        if (other.peak_bin != 20 || other.run_length != 0 || other.best != HD_SET[i] - 1
            || hypothesis(other, registers.dwell_lines(), registers.burst_min()) != HD_SET[i])
          fail($sformatf("format %0d from phase %0d: %s", HD_SET[i], phase, other.text()));
      end

    // every group must end in turn, the idle one included
    read_mode(monitor, running, previous);
    change = $realtime;
    forever begin
      bit short = 0;
      #4000;
      read_mode(monitor, running, current);
      if (current != previous) begin
        started[current] = registers.copy();
        if (current != (previous + 1) % groups)
          fail($sformatf("group %0d followed group %0d", current, previous));
        ends[previous]++;
        #2000;
        for (int k = 0; k < LANES; k++) begin
          int c = group_channel(previous, k);
          if (c == idle) begin
            h = 0;
            result = new();
          end else begin
            h = expected_h(source[c], started[previous], result);
          end
          state[c].update(h, started[previous].hysteresis());
          state[c].peak_bin = result.peak_bin;
          state[c].run_length = result.run_length;
          state[c].best = result.best;
          idle_status(c, $sformatf("group %0d end %0d", previous, ends[previous]));
        end
        previous = current;
        change = $realtime;
        for (int g = 0; g < groups; g++)
          short |= ends[g] < rounds;
        if (!short)
          break;
      end
      if ($realtime - change > 1000000.0) begin
        fail($sformatf("rotation stopped at group %0d (dwell running %0d) with ch%0d idle", current, running, idle));
        return;
      end
    end
    note($sformatf("every group ended %0d times with ch%0d idle", rounds, idle));
    for (int c = 0; c < 8; c++)
      if (c == idle ? dec_locked[c] !== 1'b0 || dec_format[4 * c +: 4] !== 0
                    : dec_locked[c] !== 1'b1 || dec_format[4 * c +: 4] !== 4'(source[c].code))
        fail($sformatf("ch%0d: dec_format %0d, locked %b", c, dec_format[4 * c +: 4], dec_locked[c]));

    // stop with the group ahead of the idle one, then run the idle group's dwell alone
    wait_group_running((group + groups - 1) % groups, 2000);
    axi_write(16'h0004, 32'h0);
    wait_dwell_stopped();
    axi_read(16'h0088, cycles_before);
    axi_read(16'h0084, samples_before);
    axi_write(16'h0004, 32'h1);
    wait_group_running(group, 200);
    axi_write(16'h0004, 32'h0);
    wait_dwell_stopped();
    axi_read(16'h0088, cycles_after);
    axi_read(16'h0084, samples_after);
    slots = longint'(registers.dwell_lines()) * 1836;
    note($sformatf("idle group %0d: DWELL_CYCLES rose by %0d (slot limit %0d slots, %0d cycles), LANE_SAMPLES by %0d",
                   group, cycles_after - cycles_before, slots, 3 * slots, samples_after - samples_before));
    if (cycles_after - cycles_before < 3 * slots - 3 || cycles_after - cycles_before > 3 * slots + 3)
      fail($sformatf("the idle group's dwell ran %0d cycles, expected %0d slots of 3 cycles", cycles_after - cycles_before,
                     slots));
    if (samples_after - samples_before != 32'((LANES - 1) * 1728 * registers.dwell_lines()))
      fail($sformatf("LANE_SAMPLES rose by %0d over the idle group's dwell, expected %0d from the other lanes",
                     samples_after - samples_before, (LANES - 1) * 1728 * registers.dwell_lines()));
    axi_write(16'h0004, 32'h1);
  endtask

  // Compare STATUS and the outputs of a channel with the model in one line, so that a wrong decision on
  // every channel still leaves room in the error count for a stopped rotation
  task automatic idle_status(int channel, string when);
    logic [31:0] data;
    axi_read(16'h0040 + 16'(4 * channel), data);
    if (data !== state[channel].status() || dec_format[4 * channel +: 4] !== 4'(state[channel].format)
        || dec_locked[channel] !== state[channel].locked() || dec_line_lock_en[channel] !== state[channel].locked()
        || dec_burst_lock_en[channel] !== state[channel].burst_lock())
      fail($sformatf("%s: ch%0d STATUS 0x%08h, format %0d, locked %b, line %b, burst %b, expected 0x%08h, %0d, %b, %b, %b",
                     when, channel, data, dec_format[4 * channel +: 4], dec_locked[channel], dec_line_lock_en[channel],
                     dec_burst_lock_en[channel], state[channel].status(), state[channel].format, state[channel].locked(),
                     state[channel].locked(), state[channel].burst_lock()));
  endtask

  task automatic wait_dwell_stopped();
    int monitor, running, group;
    for (int i = 0; i < 400; i++) begin
      read_mode(monitor, running, group);
      if (!running)
        return;
      #2000;
    end
    fail("dwell still running 800 us after CTRL.ENABLE was cleared");
  endtask

  task automatic test_idle_input();
    for (int lane = 0; lane < LANES; lane++)
      idle_trial(lane);
  endtask

  // An input that stops in mid-dwell

  // slots that a lane waits after its last sample before it stops
  localparam longint GAP_SLOTS = 131072;

  // channel of an ending group whose dwell result the test gives, and that result
  int given_channel = -1;
  dwell_result given_result;

  // Apply the model to a group that has reported and compare its channels. Every channel but the given one
  // carries lines without a vertical interval, whose dwell result does not depend on the start phase.
  task automatic stopped_group_end(int group, string when);
    for (int k = 0; k < LANES; k++) begin
      int c = group_channel(group, k);
      dwell_result result;
      int h;
      if (c == given_channel) begin
        result = given_result;
        h = hypothesis(result, registers.dwell_lines(), registers.burst_min());
        note($sformatf("model: ch%0d gives H %0d (%s)", c, h, result.text()));
      end else begin
        h = expected_h(source[c], registers, result);
      end
      state[c].update(h, registers.hysteresis());
      state[c].peak_bin = result.peak_bin;
      state[c].run_length = result.run_length;
      state[c].best = result.best;
      idle_status(c, $sformatf("%s, group %0d end", when, group));
    end
    given_channel = -1;
  endtask

  // Check every group that ends, in rotation order, until the wanted group is running
  task automatic follow_until(int wanted, string when);
    int monitor, running, group, previous;
    realtime limit = $realtime + 3000000.0;
    read_mode(monitor, running, previous);
    while (!running || previous != wanted) begin
      #4000;
      read_mode(monitor, running, group);
      if (group != previous) begin
        if (group != (previous + 1) % group_count())
          fail($sformatf("%s: group %0d followed group %0d", when, group, previous));
        #2000;
        stopped_group_end(previous, when);
        previous = group;
      end
      if ($realtime > limit) begin
        fail($sformatf("%s: group %0d not running within 3 ms", when, wanted));
        return;
      end
    end
  endtask

  // Check the next group ends, in rotation order
  task automatic follow_ends(int count, string when);
    int monitor, running, group, previous;
    realtime change = $realtime;
    read_mode(monitor, running, previous);
    while (count > 0) begin
      #4000;
      read_mode(monitor, running, group);
      if (group != previous) begin
        if (group != (previous + 1) % group_count())
          fail($sformatf("%s: group %0d followed group %0d", when, group, previous));
        #2000;
        stopped_group_end(previous, when);
        previous = group;
        change = $realtime;
        count--;
      end
      if ($realtime - change > 1000000.0) begin
        fail($sformatf("%s: rotation stopped at group %0d (dwell running %0d)", when, group, running));
        return;
      end
    end
  endtask

  // Clear CTRL.ENABLE while a group runs and wait until it has reported, so that the next dwell starts at a
  // known write and the counters stand still around it
  task automatic stop_after(int group, string when);
    int monitor, running, current;
    realtime limit;
    axi_write(16'h0004, 32'h0);
    limit = $realtime + 1000000.0;
    forever begin
      #2000;
      read_mode(monitor, running, current);
      if (!running && current == (group + 1) % group_count())
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: group %0d did not report and stop after CTRL.ENABLE was cleared", when, group));
        return;
      end
    end
    #2000;
    stopped_group_end(group, when);
  endtask

  // Periods of pll_clk and smp_clk as the simulator runs them. Each half period is rounded to the time
  // precision, which over 131,072 slots moves the end of a dwell by hundreds of nanoseconds.
  real run_cycle;
  real run_sample;

  task automatic clock_period(bit sample_clock, int edges, output real period);
    realtime first;
    if (sample_clock)
      @(posedge smp_clk);
    else
      @(posedge pll_clk);
    first = $realtime;
    repeat (edges)
      if (sample_clock)
        @(posedge smp_clk);
      else
        @(posedge pll_clk);
    period = ($realtime - first) / edges;
  endtask

  task automatic read_counters(output logic [31:0] cycles, output logic [31:0] samples);
    axi_read(16'h0088, cycles);
    axi_read(16'h0084, samples);
  endtask

  // A first sample shortly before the no-sample limit. The rotation stands before the group, so the dwell
  // starts between the two ends of the CTRL.ENABLE write. One channel is held and then sent so that its first
  // sample is taken 16 to about 30 slots ahead of DWELL_LINES * 1836 slots. An entry is written at the next
  // rising edge of smp_clk, seen through three synchronizer stages (at most 4 det_clk cycles) and taken at the
  // lane's next slot (at most 3 cycles), so an empty FIFO's first sample is taken within half a sample period
  // and 7 cycles of being driven. The lane must go on and take all of its samples.
  task automatic first_sample_trial(int group, int lane);
    int c = group_channel(group, lane);
    int monitor, running, current;
    longint length = longint'(registers.dwell_lines()) * 1728;
    longint slot_limit = longint'(registers.dwell_lines()) * 1836;
    longint phase = $urandom_range(0, FORMAT_LINE[source[c].code] - 1);
    longint cycles, latest, measured;
    real slot = 3.0 * run_cycle;
    realtime issued, answered, due, sent, limit;
    logic [31:0] cycles_before, cycles_after, samples_before, samples_after;

    note($sformatf("first sample late: ch%0d in lane %0d of group %0d held from the dwell start", c, lane, group));
    channel_hold[c] = 1;
    #2000;
    read_counters(cycles_before, samples_before);

    // start the dwell, and let the rotation stop again after it
    issued = $realtime;
    axi_write(16'h0004, 32'h1);
    answered = $realtime;
    axi_write(16'h0004, 32'h0);

    // send the first sample at a falling edge of smp_clk no later than due
    due = issued + (slot_limit - 16) * slot - run_sample / 2 - 7 * run_cycle;
    if (due - 2 * run_sample > $realtime)
      #(due - 2 * run_sample - $realtime);
    @(negedge smp_clk);
    #1;
    source_index[c] = phase;
    channel_hold[c] = 0;
    @(negedge smp_clk);
    sent = $realtime;
    latest = longint'($floor((sent + run_sample / 2 + 7 * run_cycle - issued) / slot));
    note($sformatf("ch%0d sends its first sample %0.1f ns after the dwell start write, so it is taken by slot %0d, the limit is %0d",
                   c, sent - issued, latest, slot_limit));

    limit = $realtime + 1000000.0;
    forever begin
      #2000;
      read_mode(monitor, running, current);
      if (!running && current == (group + 1) % group_count())
        break;
      if ($realtime > limit) begin
        fail($sformatf("group %0d still running 1 ms after its late lane began", group));
        return;
      end
    end
    read_counters(cycles_after, samples_after);
    cycles = cycles_after - cycles_before;
    measured = cycles / 3 - length;
    note($sformatf("late lane dwell: DWELL_CYCLES rose by %0d, so the first sample came at slot %0d (%0d ahead of the limit), LANE_SAMPLES by %0d",
                   cycles, measured, slot_limit - measured, samples_after - samples_before));

    // the late lane took all of its samples, after the first limit had passed
    if (samples_after - samples_before != 32'(LANES * length))
      fail($sformatf("LANE_SAMPLES rose by %0d over the dwell with a late first sample, expected %0d: the late lane stopped",
                     samples_after - samples_before, LANES * length));
    if (cycles <= 3 * slot_limit)
      fail($sformatf("the dwell with a late first sample ran %0d cycles, not past the limit of %0d slots", cycles,
                     slot_limit));
    if (cycles > 3 * (latest + length + 1) + 3)
      fail($sformatf("the dwell with a late first sample ran %0d cycles, at most %0d once the lane had its samples",
                     cycles, 3 * (latest + length + 1) + 3));
    if (measured < slot_limit - 48)
      fail($sformatf("the first sample came %0d slots ahead of the limit, not shortly before it", slot_limit - measured));

    given_channel = c;
    given_result = run_dwell_with(source[c], phase, registers);
    stopped_group_end(group, "first sample late");
  endtask

  // An input that stops about 2.5 lines into the dwell. It carries 720p30 lines into the dwell, so a sample
  // waits at the lane's first slot and the lane takes one a slot. Its part of the dwell must end 131,072 slots
  // after its last sample, and the rotation must go on by itself. LANE_SAMPLES gives the samples that the lane
  // took, within the bounds of the bench's own timing. The entries that arrive while the dwell is set up (2 at
  // most, since the set-up takes under two slots) stay queued, because the lane takes them at the rate they
  // arrive. So the last sample is taken from half a sample period and 2 cycles to half a sample period,
  // 7 cycles and 2 slots after it is driven.
  task automatic gap_trial(int group, int lane);
    int c = group_channel(group, lane);
    int monitor, running, current;
    longint length = longint'(registers.dwell_lines()) * 1728;
    longint slot_limit = longint'(registers.dwell_lines()) * 1836;
    longint last, taken, fewest, most, cycles, low, high;
    real slot = 3.0 * run_cycle;
    realtime issued, answered, stopped, earliest, latest, running_seen, stopped_seen, start, limit;
    logic [31:0] cycles_before, cycles_after, samples_before, samples_after;
    video_source saved[8];

    source[c] = new(1, -2, 0);
    source_index[c] = $urandom_range(0, 5000);
    note($sformatf("input stops: ch%0d in lane %0d of group %0d carries AHD 720p30 lines into the dwell", c, lane,
                   group));
    #2000;
    read_counters(cycles_before, samples_before);
    issued = $realtime;
    axi_write(16'h0004, 32'h1);
    answered = $realtime;

    // drive the last sample at a falling edge of smp_clk
    #(3000 * run_sample);
    @(negedge smp_clk);
    #1;
    channel_hold[c] = 1;
    last = source_index[c] - 1;
    stopped = $realtime - 1;

    // stop 131,072 slots after the slot of the last sample, and leave MODE.running within 2 cycles
    earliest = stopped + run_sample / 2 + 2 * run_cycle + GAP_SLOTS * slot;
    latest = stopped + run_sample / 2 + 12 * run_cycle + 2 * slot + GAP_SLOTS * slot;
    note($sformatf("ch%0d sent its last sample %0.1f ns after the dwell start write; its lane must stop from %0.1f to %0.1f ns",
                   c, stopped - issued, earliest, latest));

    // Quiet the other inputs once the other lanes have their samples, to shorten the run. No other lane is
    // bound then.
    #((length - 3000) * run_sample + 20000);
    saved = source;
    for (int x = 0; x < 8; x++)
      source[x] = null;
    #((slot_limit - length) * slot + 50000);
    read_mode(monitor, running, current);
    if (!running || current != group)
      fail($sformatf("group %0d ended at the first limit, although ch%0d had sent samples", group, c));
    #(earliest - 20000 - $realtime);
    source = saved;
    running_seen = $realtime;
    read_mode(monitor, running, current);
    if (!running || current != group)
      fail($sformatf("group %0d ended more than 20 us before ch%0d's lane was due to stop", group, c));

    // poll MODE back to back: the dwell ends after the start of the last read that sees it running, and before
    // the end of the first that does not
    forever begin
      start = $realtime;
      read_mode(monitor, running, current);
      if (!running || current != group)
        break;
      running_seen = start;
      if ($realtime > latest + 20000) begin
        fail($sformatf("group %0d still running 20 us after ch%0d's lane was due to stop", group, c));
        return;
      end
    end
    stopped_seen = $realtime;

    // The scans start 32 cycles after the dwell ends and take 256 bins, so the counters stand still long enough
    // for these reads. MODE then shows whether the next dwell had begun.
    read_counters(cycles_after, samples_after);
    read_mode(monitor, running, current);
    if (running && current != group)
      fail("the next dwell began before the counters of the stopped dwell were read");
    note($sformatf("group %0d ended from %0.1f to %0.1f ns, %0.1f to %0.1f ns after ch%0d's last sample (131,072 slots are %0.1f ns)",
                   group, running_seen, stopped_seen, running_seen - stopped, stopped_seen - stopped, c, GAP_SLOTS * slot));
    if (stopped_seen < earliest || running_seen > latest)
      fail($sformatf("ch%0d's lane stopped from %0.1f to %0.1f ns after its last sample, expected %0.1f to %0.1f ns",
                     c, running_seen - stopped, stopped_seen - stopped, earliest - stopped, latest - stopped));

    // take samples in slots 0 to N - 1 (one later where the FIFO ran empty once), then wait 131,072 slots
    taken = (samples_after - samples_before) - (LANES - 1) * length;
    fewest = longint'($floor((stopped - answered - 2 * slot) / run_sample)) + 1;
    most = longint'($floor((stopped - issued + run_sample / 2 + 5 * run_cycle) / run_sample)) + 1;
    cycles = cycles_after - cycles_before;
    low = 3 * (taken + GAP_SLOTS) - 3;
    high = 3 * (taken + GAP_SLOTS + 1) + 3;
    note($sformatf("ch%0d's lane took %0d samples (the bench's timing gives %0d to %0d), DWELL_CYCLES rose by %0d (%0d to %0d)",
                   c, taken, fewest, most, cycles, low, high));
    if (taken < fewest || taken > most || taken >= length)
      fail($sformatf("LANE_SAMPLES gives %0d samples to ch%0d's lane, expected %0d to %0d", taken, c, fewest, most));
    if (cycles < low || cycles > high)
      fail($sformatf("the dwell with a stopped input ran %0d cycles, expected %0d to %0d for %0d samples and %0d slots",
                     cycles, low, high, taken, GAP_SLOTS));

    // the rotation goes on, and the lane reports the samples it took
    limit = $realtime + 100000.0;
    while (!running || current != (group + 1) % group_count()) begin
      #1000;
      read_mode(monitor, running, current);
      if ($realtime > limit) begin
        fail($sformatf("group %0d did not start within 100 us of the stopped dwell's end", (group + 1) % group_count()));
        break;
      end
    end
    given_channel = c;
    given_result = run_stopped_dwell(source[c], last - taken + 1, taken, registers);
    stopped_group_end(group, "input stopped in mid-dwell");
    source[c] = new(HD_SET[c], -2, 0);
    channel_hold[c] = 0;
  endtask

  task automatic test_stopped_input();
    int groups = group_count();
    int group = $urandom_range(0, groups - 1);
    int late = $urandom_range(0, LANES - 1);
    int stopping = $urandom_range(0, LANES - 1);
    for (int c = 0; c < 8; c++) begin
      source[c] = new(HD_SET[c], -2, 0);
      source_index[c] = $urandom_range(0, 5000);
      script[c].delete();
    end
    channel_hold = '{default: 0};

    // Time the clocks. Three pll_clk cycles and a sample period must agree to well within a slot over a
    // dwell, so that a lane that keeps pace with its input misses one slot at most.
    fork
      clock_period(0, 1200, run_cycle);
      clock_period(1, 400, run_sample);
    join
    note($sformatf("pll_clk runs at %0.6f ns and smp_clk at %0.6f ns", run_cycle, run_sample));
    if (3 * run_cycle > run_sample * 1.0001 || 3 * run_cycle < run_sample * 0.9999)
      fail($sformatf("three pll_clk cycles of %0.6f ns differ from the sample period %0.6f ns by more than 100 ppm",
                     run_cycle, run_sample));
    power_on(2, 1, 16'h0200);
    axi_write(16'h000C, 32'h0000_0300);
    take_first_settings();

    // stand the rotation before the group, then run the two trials in its dwell and the next
    follow_until((group + groups - 1) % groups, "before the trials");
    stop_after((group + groups - 1) % groups, "before the trials");
    first_sample_trial(group, late);
    gap_trial((group + 1) % groups, stopping);

    // one more round, and every channel detected
    follow_ends(groups, "after the stopped input");
    for (int c = 0; c < 8; c++)
      if (dec_format[4 * c +: 4] !== 4'(HD_SET[c]) || dec_locked[c] !== 1'b1)
        fail($sformatf("ch%0d after the round: dec_format %0d, locked %b, expected %0d locked", c,
                       dec_format[4 * c +: 4], dec_locked[c], HD_SET[c]));
  endtask

  // AXI requests around a det_rst_n assertion

  bit bus_watch = 0;
  bit handshake_seen;
  bit response_seen;
  realtime handshake_time;
  realtime response_time;
  realtime assert_time;
  realtime release_time;

  // A ready or valid seen at a falling edge was raised at the rising edge half a cycle before it, and a
  // handshake seen there completes at the rising edge after it.
  always @(negedge axi_clk)
    if (bus_watch) begin
      if (det_rst_n === 1'b0 && $realtime - AXI_PERIOD / 2 > assert_time + 3 * AXI_PERIOD + 0.001
          && (s_axi_arready === 1'b1 || s_axi_awready === 1'b1 || s_axi_wready === 1'b1))
        fail($sformatf("ready high %0.1f ns after the det_rst_n assertion, with det_rst_n still low",
                       $realtime - AXI_PERIOD / 2 - assert_time));
      if (!handshake_seen && ((s_axi_arvalid && s_axi_arready === 1'b1)
                              || (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1))) begin
        handshake_seen = 1;
        handshake_time = $realtime + AXI_PERIOD / 2;
      end else if (handshake_seen && !response_seen && (s_axi_rvalid === 1'b1 || s_axi_bvalid === 1'b1)) begin
        response_seen = 1;
        response_time = $realtime - AXI_PERIOD / 2;
      end
    end

  task automatic test_det_reset_axi();
    int trials = 40;
    int accepted_low = 0;
    int okay_count = 0;
    int error_count = 0;
    int after_release = 0;
    real latest = -1.0e9;
    real latest_okay = -1.0e9;
    real low_limit = 474.0;
    power_on(16, 2, 16'h1000, 0);
    for (int c = 0; c < 8; c++) begin
      source[c] = null;
      script[c].delete();
    end

    for (int trial = 0; trial < trials; trial++) begin
      int kind = $urandom_range(0, 2);
      int candidate = $urandom_range(0, 5);
      bit write = kind == 2;
      logic [15:0] address = kind == 0 ? 16'h0000 : kind == 1 ? 16'h0008 : 16'h0020 + 16'(4 * candidate);
      logic [31:0] value = write ? 32'($urandom_range(0, 16'hFFFF)) : 32'h0;
      real offset = $urandom_range(0, 6000) / 1000.0;
      real length = $urandom_range(0, 1) ? DET_RESET_NS
                    : DET_RESET_NS + $urandom_range(0, int'((low_limit - DET_RESET_NS) * 1000.0)) / 1000.0;
      logic [31:0] old_value;
      axi_result result;
      real since, answered;
      string side;
      string answer;
      string access = "read";

      if (write)
        access = "write";

      // Set DWELL away from its reset value, so that a read of it shows which side of the reset served it
      check_latency = 1;
      axi_write(16'h0008, 32'h0000_0105);
      old_value = registers.read(address);
      repeat (4) @(negedge axi_clk);

      // present the request 3 cycles after an edge, and assert det_rst_n 0 to 6 cycles after the same edge
      check_latency = 0;
      handshake_seen = 0;
      response_seen = 0;
      assert_time = 1.0e12;
      release_time = 1.0e12;
      bus_watch = 1;
      @(negedge axi_clk);
      fork
        begin
          #(offset * AXI_PERIOD);
          det_rst_n = 0;
          assert_time = $realtime;
          #(length);
          det_rst_n = 1;
          release_time = $realtime;
        end
        begin
          repeat (3) @(negedge axi_clk);
          axi_transfer(write, address, value, 4'hF, 1, result);
        end
      join
      repeat (2) @(negedge axi_clk);
      bus_watch = 0;
      reset_model();

      // judge the answer by the side of the reset on which the request was accepted
      since = (handshake_time - assert_time) / AXI_PERIOD;
      answered = (response_time - assert_time) / AXI_PERIOD;
      if (!handshake_seen || !response_seen || result.aborted) begin
        fail($sformatf("request %0d: handshake %0d, response %0d, aborted %0d", trial, handshake_seen, response_seen,
                       result.aborted));
        continue;
      end
      if (handshake_time < assert_time) begin
        side = "before the assertion";
        if (result.response === OKAY && answered > 3.0 + 0.001)
          fail($sformatf("request %0d: OKAY answer %0.2f cycles after the assertion", trial, answered));
        if (answered < 0.0 && result.response !== OKAY)
          fail($sformatf("request %0d: answered %b before the assertion", trial, result.response));
        if (result.response === OKAY && !write && result.data !== old_value)
          fail($sformatf("request %0d: OKAY read of 0x%04h gave 0x%08h, expected 0x%08h", trial, address, result.data,
                         old_value));
      end else if (handshake_time <= release_time) begin
        side = "with det_rst_n low";
        accepted_low++;
        if (since > latest)
          latest = since;
        if (since > 3.0 + 0.001)
          fail($sformatf("request %0d accepted %0.2f cycles after the assertion", trial, since));
        if (result.response !== SLVERR)
          fail($sformatf("request %0d accepted with det_rst_n low, answered %b", trial, result.response));
      end else begin
        side = "after the release";
        after_release++;
        if (result.response !== OKAY)
          fail($sformatf("request %0d accepted after the release, answered %b", trial, result.response));
        if (result.response === OKAY && !write && result.data !== registers.read(address))
          fail($sformatf("request %0d: read of 0x%04h gave 0x%08h after the reset, expected 0x%08h", trial, address,
                         result.data, registers.read(address)));
        if (write)
          registers.write(address, value, 4'hF);
      end
      if (result.response === SLVERR && !write && result.data !== 0)
        fail($sformatf("request %0d: SLVERR read with data 0x%08h", trial, result.data));
      if (result.response === OKAY) begin
        okay_count++;
        if (handshake_time < assert_time && answered > latest_okay)
          latest_okay = answered;
      end else begin
        error_count++;
      end
      answer = "SLVERR";
      if (result.response === OKAY)
        answer = "OKAY";
      note($sformatf("request %0d: %s 0x%04h, det_rst_n low for %0.1f ns, accepted %s at %0.2f cycles (%0.1f ns), %s at %0.2f cycles",
                     trial, access, address, length, side, since, handshake_time - assert_time,
                     answer, answered));

      // registers after the reset
      #2000;
      expect_read(16'h0008, RESET_DWELL, '1, "DWELL after det_rst_n");
      if (write)
        expect_read(address, registers.read(address), '1, "NCO_INC after a write across det_rst_n");
    end
    check_latency = 1;
    note($sformatf("%0d requests across det_rst_n: %0d accepted with det_rst_n low, the latest %0.2f axi_clk cycles (%0.1f ns) after the assertion",
                   trials, accepted_low, latest, latest * AXI_PERIOD));
    note($sformatf("%0d OKAY, %0d SLVERR, %0d accepted after the release", okay_count, error_count, after_release));
    if (latest_okay > -1.0e8)
      note($sformatf("latest OKAY answer to a request accepted before the assertion: %0.2f cycles after it", latest_okay));
    else
      note("no request accepted before the assertion got an OKAY answer");
  endtask

  // Test selection

  // A run names one test or a list separated by commas, and runs them in that order
  string tests[$];
  int turn = 0;
  event turn_changed;

  initial begin
    int start;
    int lanes;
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
                             "monitor_power", "monitor_sd", "shift_power", "idle_input", "stopped_input",
                             "det_reset_axi", "burst_end", "burst_end_sweep", "short_vertical",
                             "short_vertical_sweep", "dark_burst", "dark_burst_sweep", "dark_short", "single_broad"})
          && broadcast_code(tests[i]) == 0 && long_dwell_code(tests[i]) == 0) begin
        fail({"unknown test ", tests[i]});
        finish_bench();
      end

    // A run for another lane count must not run on this build
    if ($value$plusargs("ch_par=%d", lanes) && lanes != LANES) begin
      fail($sformatf("+ch_par=%0d on a bench built with CH_PAR %0d", lanes, LANES));
      finish_bench();
    end
  end

  function automatic int broadcast_code(string name);
    case (name)
      "broadcast_ahd720": return 1;
      "broadcast_ahd1080": return 2;
      "broadcast_tvi720": return 3;
      "broadcast_tvi1080": return 4;
      "broadcast_cvi720": return 5;
      "broadcast_cvi1080": return 6;
      "broadcast_ntsc": return 7;
      "broadcast_pal": return 8;
      default: return 0;
    endcase
  endfunction

  function automatic int long_dwell_code(string name);
    case (name)
      "long_dwell_hd": return 4;
      "long_dwell_pal": return 8;
      default: return 0;
    endcase
  endfunction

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
    take_turn("monitor_sd", mine);
    if (mine) begin
      test_monitor_sd();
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

  initial begin
    bit mine;
    #2;
    take_turn("idle_input", mine);
    if (mine) begin
      test_idle_input();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("stopped_input", mine);
    if (mine) begin
      test_stopped_input();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("det_reset_axi", mine);
    if (mine) begin
      test_det_reset_axi();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("burst_end", mine);
    if (mine) begin
      test_burst_end(0);
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("burst_end_sweep", mine);
    if (mine) begin
      test_burst_end(1);
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("short_vertical", mine);
    if (mine) begin
      test_short_vertical(0);
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("short_vertical_sweep", mine);
    if (mine) begin
      test_short_vertical(1);
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("dark_burst", mine);
    if (mine) begin
      test_dark_burst(0);
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("dark_burst_sweep", mine);
    if (mine) begin
      test_dark_burst(1);
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("dark_short", mine);
    if (mine) begin
      test_dark_short();
      end_turn();
    end
  end

  initial begin
    bit mine;
    #2;
    take_turn("single_broad", mine);
    if (mine) begin
      test_single_broad();
      end_turn();
    end
  end

  // Each broadcast and long-dwell test names its format
  initial begin
    #2;
    foreach (tests[i])
      if (broadcast_code(tests[i]) != 0 || long_dwell_code(tests[i]) != 0) begin
        while (turn != i)
          @(turn_changed);
        if (broadcast_code(tests[i]) != 0)
          test_broadcast(broadcast_code(tests[i]));
        else
          test_long_dwell(long_dwell_code(tests[i]));
        end_turn();
      end
  end

endmodule
