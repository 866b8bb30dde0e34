// Sardine-AFD bench harness

  import afd_model::*;

  // ports
  logic [79:0] smp_data = '0;
  logic [7:0]  smp_valid = '0;
  logic [31:0] dec_format;
  logic [7:0]  dec_locked;
  logic [7:0]  dec_line_lock_en;
  logic [7:0]  dec_burst_lock_en;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 0;
  logic        pll_clk = 0;
  logic        xtal_clk = 0;
  logic        smp_clk = 0;
  logic        axi_clk = 0;
  logic        scan_clk = 0;
  logic        clk_sel = 1;
  logic        det_rst_n = 0;
  logic        smp_rst_n = 0;
  logic        axi_rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  afd_top dut (.*);

  // Clocks

  localparam real XTAL_PERIOD = 37.037;
  localparam real SMP_PERIOD = 37.037;
  localparam real AXI_PERIOD = 24.691;
  localparam real DET_RESET_NS = 2 * 37.037 + 0.1;
  localparam real SMP_RESET_NS = 2 * 37.037 + 0.1;
  localparam real AXI_RESET_NS = 2 * 24.691 + 0.1;

  real pll_period = 12.345;
  real smp_period = SMP_PERIOD;
  bit  axi_locked = 0;
  bit  pll_running = 1;
  bit  xtal_running = 1;
  int  seed = 1;
  string test_name = "regs";

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      pll_period = value;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
  end

  // Rising edges of pll_clk, xtal_clk, smp_clk and axi_clk, counted while counting_edges is set
  bit counting_edges = 0;
  int clock_edges[4];
  realtime clock_first[4];
  realtime clock_last[4];

  function automatic void count_edge(int index, logic level);
    if (!counting_edges || !level)
      return;
    if (clock_edges[index] == 0)
      clock_first[index] = $realtime;
    clock_last[index] = $realtime;
    clock_edges[index]++;
  endfunction

  initial begin
    #($urandom_range(0, 12000) / 1000.0);
    forever begin
      #(pll_period / 2);
      pll_clk = pll_running ? !pll_clk : 1'b0;
      count_edge(0, pll_clk);
    end
  end

  initial begin
    #($urandom_range(0, 37000) / 1000.0);
    forever begin
      #(XTAL_PERIOD / 2);
      xtal_clk = xtal_running ? !xtal_clk : 1'b0;
      count_edge(1, xtal_clk);
    end
  end

  initial begin
    #($urandom_range(0, 37000) / 1000.0);
    forever begin
      #(smp_period / 2);
      smp_clk = !smp_clk;
      count_edge(2, smp_clk);
    end
  end

  // A locked axi_clk toggles at every falling edge of pll_clk, so it keeps one phase to det_clk
  initial begin
    #($urandom_range(0, 24000) / 1000.0);
    forever begin
      if (axi_locked)
        @(negedge pll_clk);
      else
        #(AXI_PERIOD / 2);
      axi_clk = !axi_clk;
      count_edge(3, axi_clk);
    end
  end

  // Error count and verdict

  int errors = 0;
  int max_latency = 0;
  bit check_latency = 1;

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    $display("%0.1f ns test %s done, %0d errors, longest AXI latency %0d cycles",
             $realtime, test_name, errors, max_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Sample driver

  video_source source[8];
  longint source_index[8];
  bit channel_hold[8];
  int script[8][$];

  // Drive samples at the falling edge, so the gated sample clock never races them
  always @(negedge smp_clk) begin
    for (int c = 0; c < 8; c++) begin
      if (script[c].size() > 0) begin
        smp_data[10 * c +: 10] = 10'(script[c].pop_front());
        smp_valid[c] = 1'b1;
      end else if (!channel_hold[c] && source[c] != null) begin
        smp_data[10 * c +: 10] = 10'(source[c].sample(source_index[c]));
        source_index[c] = source_index[c] + 1;
        smp_valid[c] = 1'b1;
      end else begin
        smp_valid[c] = 1'b0;
      end
    end
  end

  task automatic wait_script_sent(int channel);
    while (script[channel].size() > 0)
      @(negedge smp_clk);
    repeat (2) @(posedge smp_clk);
  endtask

  // AXI4-Lite master

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // One process drives the bus, so the transfer code exists once
  typedef struct {
    bit write;
    bit now;
    int ready_delay;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0] strobe;
  } axi_request;

  typedef struct {
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    bit aborted;
  } axi_result;

  axi_request request_queue[$];
  axi_result result_table[int];
  int requests_issued = 0;
  int requests_done = 0;
  event request_added;
  event request_finished;

  initial begin
    axi_request request;
    axi_result result;
    int guard;
    forever begin
      while (request_queue.size() == 0)
        @(request_added);
      request = request_queue.pop_front();
      result.aborted = 0;
      result.latency = -1;
      result.data = 'x;
      result.response = 'x;
      if (!request.now)
        @(negedge axi_clk);

      // drive and sample at the falling edge, away from the gated clock's edge
      if (request.write) begin
        s_axi_awaddr = request.address;
        s_axi_wdata = request.data;
        s_axi_wstrb = request.strobe;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_bready = request.ready_delay == 0;
      end else begin
        s_axi_araddr = request.address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = request.ready_delay == 0;
      end

      // address phase: ready seen here completes at the next rising edge
      guard = 0;
      forever begin
        @(negedge axi_clk);
        if (!axi_rst_n) begin
          result.aborted = 1;
          break;
        end
        if (request.write && s_axi_awready !== s_axi_wready)
          fail($sformatf("write 0x%04h: awready %b and wready %b differ", request.address, s_axi_awready, s_axi_wready));
        if (request.write ? (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) : s_axi_arready === 1'b1)
          break;
        if (++guard > 4000) begin
          fail($sformatf("%s 0x%04h: ready never rose", request.write ? "write" : "read", request.address));
          result.aborted = 1;
          break;
        end
      end
      if (!result.aborted)
        @(negedge axi_clk);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;

      // response phase
      if (!result.aborted) begin
        result.latency = -1;
        forever begin
          result.latency++;
          if (!axi_rst_n) begin
            result.aborted = 1;
            break;
          end
          if ((request.write ? s_axi_bvalid : s_axi_rvalid) === 1'b1)
            break;
          if (result.latency > 4000) begin
            fail($sformatf("%s 0x%04h: no response", request.write ? "write" : "read", request.address));
            result.aborted = 1;
            break;
          end
          @(negedge axi_clk);
        end
      end
      if (!result.aborted) begin
        result.data = request.write ? 32'h0 : s_axi_rdata;
        result.response = request.write ? s_axi_bresp : s_axi_rresp;

        // hold the response off, and it must stand unchanged until it is taken
        if (request.ready_delay > 0) begin
          repeat (request.ready_delay) begin
            @(negedge axi_clk);
            if ((request.write ? s_axi_bvalid : s_axi_rvalid) !== 1'b1
                || (request.write ? s_axi_bresp : s_axi_rresp) !== result.response
                || (!request.write && s_axi_rdata !== result.data))
              fail($sformatf("0x%04h: response changed or dropped while the master held ready low", request.address));
          end
          s_axi_bready = request.write;
          s_axi_rready = !request.write;
          @(negedge axi_clk);
          if ((request.write ? s_axi_bvalid : s_axi_rvalid) !== 1'b0)
            fail($sformatf("0x%04h: response still valid after it was taken", request.address));
        end
        if (check_latency) begin
          if (result.latency > max_latency)
            max_latency = result.latency;
          if (result.latency > 48)
            fail($sformatf("0x%04h: response %0d axi_clk cycles after the address handshake, limit 48",
                           request.address, result.latency));
        end
        @(negedge axi_clk);
      end
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      result_table[requests_done] = result;
      requests_done++;
      ->request_finished;
    end
  end

  task automatic axi_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit now, output axi_result result,
                              input int ready_delay = 0);
    axi_request request;
    int ticket = requests_issued++;
    request.write = write;
    request.now = now;
    request.ready_delay = ready_delay;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request_queue.push_back(request);
    ->request_added;
    while (requests_done <= ticket)
      @(request_finished);
    result = result_table[ticket];
    result_table.delete(ticket);
  endtask

  task automatic axi_read_raw(input logic [15:0] address, output logic [31:0] data,
                              output logic [1:0] response, output int latency,
                              output bit aborted, input bit now = 0);
    axi_result result;
    axi_transfer(0, address, 0, 0, now, result);
    data = result.data;
    response = result.response;
    latency = result.latency;
    aborted = result.aborted;
  endtask

  task automatic axi_write_raw(input logic [15:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output logic [1:0] response,
                               output int latency, output bit aborted, input bit now = 0);
    axi_result result;
    axi_transfer(1, address, data, strobe, now, result);
    response = result.response;
    latency = result.latency;
    aborted = result.aborted;
  endtask

  register_model registers = new();

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    int latency;
    bit aborted;
    axi_read_raw(address, data, response, latency, aborted);
    if (aborted)
      fail($sformatf("read 0x%04h aborted", address));
    else if (response !== OKAY)
      fail($sformatf("read 0x%04h: response %b, expected OKAY", address, response));
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    int latency;
    bit aborted;
    axi_write_raw(address, data, strobe, response, latency, aborted);
    if (aborted)
      fail($sformatf("write 0x%04h aborted", address));
    else if (response !== OKAY)
      fail($sformatf("write 0x%04h: response %b, expected OKAY", address, response));
    registers.write(address, data, strobe);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    axi_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read 0x%04h %s: got 0x%08h, expected 0x%08h (mask 0x%08h)",
                     address, what, data, expected, mask));
  endtask

  // Engine state views

  localparam logic [15:0] REG_MODE_ADDRESS = 16'h0080;

  task automatic read_mode(output int monitor, output int running, output int group);
    logic [31:0] data;
    axi_read(REG_MODE_ADDRESS, data);
    monitor = data[0];
    running = data[1];
    group = data[4:2];
  endtask

  function automatic logic [15:0] line_address(int channel, int bin);
    return 16'h4000 + 16'(16'h400 * channel) + 16'(4 * bin);
  endfunction

  function automatic logic [15:0] level_address(int channel, int bin);
    return 16'h6000 + 16'(16'h100 * channel) + 16'(4 * bin);
  endfunction

  function automatic logic [15:0] event_address(int channel, int index);
    return 16'h8000 + 16'(16'h400 * channel) + 16'(4 * index);
  endfunction

  // Wait for a mode bit; gives up after a timeout in microseconds
  task automatic wait_monitor(int value, int timeout_us);
    int monitor, running, group;
    realtime limit = $realtime + timeout_us * 1000.0;
    forever begin
      read_mode(monitor, running, group);
      if (monitor == value) begin
        if (value == 0)
          started[group] = registers.copy();
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("MODE.monitor did not become %0d within %0d us", value, timeout_us));
        return;
      end
      #1000;
    end
  endtask

  // Wait until the running group changes; returns the group that finished
  task automatic wait_group_end(output int finished, input int timeout_us);
    int monitor, running, group, start_group;
    realtime limit = $realtime + timeout_us * 1000.0;
    read_mode(monitor, running, start_group);
    forever begin
      #4000;
      read_mode(monitor, running, group);
      if (group != start_group) begin
        started[group] = registers.copy();
        finished = start_group;
        note($sformatf("group %0d finished, group %0d running", start_group, group));
        return;
      end
      if ($realtime > limit) begin
        fail($sformatf("group %0d still running after %0d us", start_group, timeout_us));
        finished = -1;
        return;
      end
    end
  endtask

  // Arbiter model and its checks

  channel_state state[8];
  bit uncertain[8];

  // Settings that the running or last dwell of each group took at its start
  register_model started[8];

  // A held channel sends nothing, so its FIFO is empty when its dwell starts and the first sample
  // sent after the release is the first of the dwell. Such a dwell is predicted from its exact phase.
  longint dwell_phase[8];
  longint planned_phase[8];
  bit first_lost[8];

  // Sample of such a dwell that the FIFO skips, so the one after it arrives SKIPPED
  longint skip_index[8];

  // Whether the model ignored a pulse that fell more than 64 below the T of its leading edge, for each such
  // dwell of a channel since a test cleared the list
  bit deep_dwell[8][$];

  // Model result and hypothesis of each such dwell of a channel since a test cleared the lists
  dwell_result planned_result[8][$];
  int planned_hypothesis[8][$];

  initial
    foreach (state[c]) begin
      state[c] = new();
      started[c] = new();
      dwell_phase[c] = -1;
      planned_phase[c] = -1;
      skip_index[c] = -1;
    end

  function automatic int burst_min();
    return registers.burst_min();
  endfunction

  // Expected result of a dwell on a source, checked over several start phases
  function automatic dwell_result expected_result(video_source s, register_model settings, output int h);
    dwell_result first;
    dwell_result other;
    longint field_samples;
    int lines = settings.dwell_lines();
    field_samples = s.flat ? 1000 : longint'(s.line) * s.field_lines();
    first = run_dwell_with(s, 0, settings);
    h = hypothesis(first, lines, settings.burst_min());
    for (int j = 1; j < 7; j++) begin
      longint phase;
      case (j)
        1: phase = 150;
        2: phase = longint'(s.run) * s.line + 130;
        3: phase = longint'(s.run) * s.line + 250;
        4: phase = longint'(s.run) * s.line + s.line - 12;
        5: phase = field_samples / 2 + 37;
        default: phase = longint'(s.line) / 2 + 20;
      endcase
      other = run_dwell_with(s, phase, settings);
      if (!other.same(first) || hypothesis(other, lines, settings.burst_min()) != h)
        fail($sformatf("stimulus of format %0d is not phase invariant: %s against %s",
                       s.code, first.text(), other.text()));
    end
    return first;
  endfunction

  dwell_result cached_result[string];
  int cached_h[string];

  function automatic int expected_h(video_source s, register_model settings, output dwell_result result);
    int h;
    string key = $sformatf("%0d/%0d/%0d/%0d/%0d/%0d/%0d/%0h/%0h", s.code, s.line, s.run, s.candidate, s.amplitude,
                           s.burst_offset, settings.dwell_lines(), settings.read(16'h000C), settings.read(16'h0010));
    for (int k = 0; k < 6; k++)
      key = {key, $sformatf("/%0h", settings.read(16'h0020 + 16'(4 * k)))};
    if (!cached_result.exists(key)) begin
      cached_result[key] = expected_result(s, settings, h);
      cached_h[key] = h;
      note($sformatf("model: format %0d line %0d run %0d burst %0d gives H %0d (%s)",
                     s.code, s.line, s.run, s.candidate, h, cached_result[key].text()));
    end
    result = cached_result[key];
    return cached_h[key];
  endfunction

  // Hypothesis of a monitor dwell on a channel's source, which must not depend on the dwell's start
  function automatic int monitor_h(int channel, register_model settings);
    int h = 0;
    video_source s = source[channel];
    longint step;
    if (s == null)
      return 0;
    step = (s.broadcast ? longint'(s.field_length) : longint'(s.line) * s.field_lines()) / 4 + 37;
    for (int j = 0; j < 4; j++) begin
      int other = monitor_hypothesis(run_dwell_with(s, j * step, settings), settings.dwell_lines(),
                                     state[channel].format);
      if (j == 0)
        h = other;
      else if (other != h)
        fail($sformatf("monitor dwell on ch%0d gives H %0d from one start and %0d from another", channel, h, other));
    end
    return h;
  endfunction

  // Lines that an aligned dwell needs: up to 140 samples ahead of the sync before a field, the field,
  // and the burst gate after the next normal sync
  function automatic int aligned_lines(video_source s);
    if (s.flat)
      return 2;
    return int'((140 + longint'(s.run + 1) * s.line + 224 + 1727) / 1728);
  endfunction

  task automatic hold_group(int group);
    for (int k = 0; k < LANES; k++)
      channel_hold[group_channel(group, k)] = 1;
  endtask

  // Pick a random start shortly ahead of a field
  function automatic longint field_phase(video_source s);
    if (s.flat)
      return 0;
    return longint'(s.run) * s.line - $urandom_range(16, 140);
  endfunction

  // Start each channel of a running group at its planned start, or at a random one
  task automatic release_group(int group);
    for (int k = 0; k < LANES; k++) begin
      int c = group_channel(group, k);
      longint phase = planned_phase[c] >= 0 ? planned_phase[c] : field_phase(source[c]);
      planned_phase[c] = -1;
      source_index[c] = phase;
      dwell_phase[c] = phase;
      channel_hold[c] = 0;
    end
  endtask

  task automatic check_outputs(int channel, string when);
    if (dec_format[4 * channel +: 4] !== 4'(state[channel].format))
      fail($sformatf("%s: dec_format[ch%0d] %0d, expected %0d", when, channel,
                     dec_format[4 * channel +: 4], state[channel].format));
    if (dec_locked[channel] !== state[channel].locked())
      fail($sformatf("%s: dec_locked[ch%0d] %b, expected %b", when, channel,
                     dec_locked[channel], state[channel].locked()));
    if (dec_line_lock_en[channel] !== state[channel].locked())
      fail($sformatf("%s: dec_line_lock_en[ch%0d] %b, expected %b", when, channel,
                     dec_line_lock_en[channel], state[channel].locked()));
    if (dec_burst_lock_en[channel] !== state[channel].burst_lock())
      fail($sformatf("%s: dec_burst_lock_en[ch%0d] %b, expected %b", when, channel,
                     dec_burst_lock_en[channel], state[channel].burst_lock()));
  endtask

  task automatic check_status(int channel, string when);
    logic [31:0] data;
    logic [31:0] expected;
    axi_read(16'h0040 + 16'(4 * channel), data);
    if (uncertain[channel]) begin
      note($sformatf("%s: ch%0d result not predicted, STATUS 0x%08h taken over", when, channel, data));
      state[channel].adopt(data);
      uncertain[channel] = 0;
    end
    expected = state[channel].status();
    if (data !== expected)
      fail($sformatf("%s: STATUS%0d 0x%08h, expected 0x%08h", when, channel, data, expected));
    check_outputs(channel, when);
  endtask

  // Apply the model to the channels of a finished acquisition group and compare
  task automatic check_group(int group);
    dwell_result result;
    int h;
    register_model settings = started[group];
    #30000;
    for (int k = 0; k < LANES; k++) begin
      int c = group_channel(group, k);
      if (!uncertain[c] && source[c] != null) begin
        if (dwell_phase[c] >= 0) begin
          result = run_dwell_with(source[c], dwell_phase[c], settings, first_lost[c] ? 2 : 0, skip_index[c]);
          h = hypothesis(result, settings.dwell_lines(), settings.burst_min());
          first_lost[c] = 0;
          skip_index[c] = -1;
          deep_dwell[c].push_back(result.deep_pulses > 0);
          planned_result[c].push_back(result);
          planned_hypothesis[c].push_back(h);
        end else begin
          h = expected_h(source[c], settings, result);
        end
        state[c].update(h, settings.hysteresis());
        state[c].peak_bin = result.peak_bin;
        state[c].run_length = result.run_length;
        state[c].best = result.best;
      end
      check_status(c, $sformatf("group %0d end", group));
    end
    for (int c = 0; c < 8; c++)
      check_outputs(c, $sformatf("group %0d end, other channels", group));
  endtask

  // Every dwell copy returns to its reset value with the registers
  task automatic reset_model();
    registers.reset();
    foreach (state[c]) begin
      state[c].clear();
      uncertain[c] = 0;
      started[c] = registers.copy();
    end
  endtask

  // Resets

  task automatic pulse_reset(int which, real length_ns);
    if (which & 1) det_rst_n = 0;
    if (which & 2) smp_rst_n = 0;
    if (which & 4) axi_rst_n = 0;
    #(length_ns);
    if (which & 1) det_rst_n = 1;
    if (which & 2) smp_rst_n = 1;
    if (which & 4) axi_rst_n = 1;
  endtask

  localparam int RESET_DET = 1;
  localparam int RESET_SMP = 2;
  localparam int RESET_AXI = 4;
  localparam int RESET_ALL = 7;

  // First request after a reset: issued in the first axi_clk cycle after release
  task automatic first_access(string what);
    logic [31:0] data;
    logic [1:0] response;
    int latency;
    bit aborted;
    bit saved = check_latency;
    check_latency = 0;
    @(negedge axi_clk);
    axi_read_raw(16'h0000, data, response, latency, aborted, 1);
    check_latency = saved;
    if (aborted || response !== OKAY || data !== 32'h4146_4401)
      fail($sformatf("first access after %s: response %b data 0x%08h aborted %0d", what, response, data, aborted));
    else
      note($sformatf("first access after %s answered %0d cycles after its handshake", what, latency));
  endtask

  task automatic power_on(int dwell_lines, int hyst, int minimum = 16'h0300, bit configure = 1);
    det_rst_n = 0;
    smp_rst_n = 0;
    axi_rst_n = 0;
    #(200 + $urandom_range(0, 100));
    axi_rst_n = 1;
    #($urandom_range(0, 40));
    smp_rst_n = 1;
    #($urandom_range(0, 40));
    det_rst_n = 1;
    reset_model();
    first_lost = '{default: 1};
    first_access("power-on reset");
    if (!configure)
      return;
    axi_write(16'h0008, 32'(dwell_lines | (hyst << 8)));
    axi_write(16'h0010, {16'(minimum), 16'h00A0});
    take_first_settings();
  endtask

  // The power-up clear outlasts the first few writes, so the first dwell takes them
  task automatic take_first_settings();
    int monitor, running, group;
    read_mode(monitor, running, group);
    if (running)
      fail("group 0 began its first dwell before the settings were written");
    started[0] = registers.copy();
  endtask

  // Level-histogram snapshot of a few bin_list
  task automatic read_bins(int channel, int bin_list[], output int counts[]);
    logic [31:0] data;
    counts = new[bin_list.size()];
    foreach (bin_list[i]) begin
      axi_read(level_address(channel, bin_list[i]), data);
      counts[i] = data;
    end
  endtask
