// Sardine-AFD reference model

`timescale 1ns/1ps

package afd_model;

  // format codes and line classes
  localparam int FORMATS = 8;
  localparam int CLASS_NONE = 0;
  localparam int CLASS_1080 = 1;
  localparam int CLASS_720 = 2;
  localparam int CLASS_NTSC = 3;
  localparam int CLASS_PAL = 4;

  localparam int NOMINAL_BIN[6] = '{20, 60, 120, 180, 249, 252};
  localparam int NOMINAL_CLASS[6] = '{CLASS_1080, CLASS_1080, CLASS_720, CLASS_720, CLASS_NTSC, CLASS_PAL};

  // line period used by the stimulus for each format code 1..8
  localparam int FORMAT_LINE[9] = '{0, 1200, 800, 1440, 960, 1200, 800, 1716, 1728};
  localparam int FORMAT_RUN[9] = '{0, 5, 5, 5, 5, 5, 5, 6, 5};

  localparam logic [31:0] RESET_CTRL = 32'h0000_0001;
  localparam logic [31:0] RESET_DWELL = 32'h0000_0210;
  localparam logic [31:0] RESET_SYNC = 32'h0000_0100;
  localparam logic [31:0] RESET_BURST = 32'h1000_00A0;
  localparam logic [15:0] RESET_INC[6] = '{16'h2000, 16'h2800, 16'h3000, 16'h3800, 16'h4000, 16'h4800};

  function automatic int format_class(int code);
    case (code)
      1, 3, 5: return CLASS_720;
      2, 4, 6: return CLASS_1080;
      7: return CLASS_NTSC;
      8: return CLASS_PAL;
      default: return CLASS_NONE;
    endcase
  endfunction

  function automatic int round_real(real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  // Fill the tables once, because the model reads them twelve times a gated sample
  int cosine[256];
  int sine[256];
  bit tables_ready = 0;

  function automatic void fill_tables();
    for (int i = 0; i < 256; i++) begin
      cosine[i] = round_real(127.0 * $cos(2.0 * 3.14159265358979 * i / 256.0));
      sine[i] = round_real(127.0 * $sin(2.0 * 3.14159265358979 * i / 256.0));
    end
    tables_ready = 1;
  endfunction

  function automatic int cos_table(int index);
    if (!tables_ready)
      fill_tables();
    return cosine[index];
  endfunction

  function automatic int sin_table(int index);
    if (!tables_ready)
      fill_tables();
    return sine[index];
  endfunction

  // Register map

  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_RW = 1;
  localparam int KIND_RO = 2;
  localparam int KIND_WINDOW = 3;

  function automatic int reg_kind(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    if (word == 16'h0000) return KIND_RO;
    if (word inside {16'h0004, 16'h0008, 16'h000C, 16'h0010}) return KIND_RW;
    if (word >= 16'h0020 && word <= 16'h0034) return KIND_RW;
    if (word >= 16'h0040 && word <= 16'h008C) return KIND_RO;
    if (word >= 16'h4000 && word <= 16'h5FFC) return KIND_WINDOW;
    if (word >= 16'h6000 && word <= 16'h67FC) return KIND_WINDOW;
    if (word >= 16'h8000 && word <= 16'h9FFC) return KIND_WINDOW;
    return KIND_UNMAPPED;
  endfunction

  function automatic logic [31:0] rw_mask(logic [15:0] address);
    logic [15:0] word;
    word = {address[15:2], 2'b00};
    case (word)
      16'h0004: return 32'h0000_0071;
      16'h0008: return 32'h0000_0FFF;
      16'h000C: return 32'h0000_0FFF;
      16'h0010: return 32'hFFFF_07FF;
      default: return (word >= 16'h0020 && word <= 16'h0034) ? 32'h0000_FFFF : 32'h0;
    endcase
  endfunction

  class register_model;
    logic [31:0] value[int];

    function new();
      reset();
    endfunction

    function void reset();
      value.delete();
      value[16'h0004] = RESET_CTRL;
      value[16'h0008] = RESET_DWELL;
      value[16'h000C] = RESET_SYNC;
      value[16'h0010] = RESET_BURST;
      for (int k = 0; k < 6; k++)
        value[16'h0020 + 4 * k] = {16'h0, RESET_INC[k]};
    endfunction

    function logic [31:0] merged(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] byte_mask;
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      return ((value[word] & ~byte_mask) | (data & byte_mask)) & rw_mask(word);
    endfunction

    function void write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      if (reg_kind(word) == KIND_RW)
        value[word] = merged(word, data, strobe);
    endfunction

    function logic [31:0] read(logic [15:0] address);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      if (word == 16'h0000) return 32'h4146_4401;
      if (word == 16'h008C) return 32'h0000_0002;
      if (value.exists(word)) return value[word];
      return 32'h0;
    endfunction

    function register_model copy();
      register_model twin = new();
      twin.value = value;
      return twin;
    endfunction

    function int broad_min();
      return value[16'h000C][11:0];
    endfunction

    function int burst_start();
      return value[16'h0010][10:0];
    endfunction

    function int burst_min();
      return value[16'h0010][31:16];
    endfunction

    function int dwell_lines();
      int lines = value[16'h0008][7:0];
      return lines == 0 ? 1 : lines;
    endfunction

    function int hysteresis();
      int hyst = value[16'h0008][11:8];
      return hyst == 0 ? 1 : hyst;
    endfunction
  endclass

  // Synthetic video source

  class video_source;
    int code;
    int line;
    int run;
    int normal_lines;
    int sync_width;
    int broad_width;
    int candidate;
    int amplitude;
    int burst_offset;
    int tip;
    int blank;
    int active;
    int flat;

    function new(int format_code = 0, int burst_candidate = -2, int run_length = -1);
      code = format_code;
      flat = (format_code == 0);
      line = FORMAT_LINE[format_code];
      run = run_length >= 0 ? run_length : FORMAT_RUN[format_code];
      normal_lines = 1;
      sync_width = 40;
      broad_width = 320;
      amplitude = 64;
      burst_offset = 0;
      tip = 64;
      blank = 256;
      active = 256;
      if (burst_candidate != -2)
        candidate = burst_candidate;
      else if (format_code >= 1 && format_code <= 6)
        candidate = format_code - 1;
      else
        candidate = -1;
    endfunction

    function int field_lines();
      return run + normal_lines;
    endfunction

    function int sample(longint index);
      longint field_samples;
      int line_index;
      int position;
      int broad;
      if (flat)
        return blank;
      field_samples = longint'(line) * field_lines();
      line_index = int'((index % field_samples) / line);
      position = int'(index % line);
      broad = line_index < run;
      if (broad)
        return position < broad_width ? tip : blank;
      if (position < sync_width)
        return tip;
      if (candidate >= 0 && position >= 120 && position < 300)
        return blank + burst_offset
               + round_real(amplitude * $cos(2.0 * 3.14159265358979 * (8 + 2 * candidate) * position / 64.0));
      if (position < 360)
        return blank;
      if (position < line - 24)
        return active;
      return blank;
    endfunction
  endclass

  // Results of one dwell of one lane

  class dwell_result;
    int peak_bin;
    int peak_count;
    int run_length;
    int best;
    longint best_score;

    function bit same(dwell_result other);
      return peak_bin == other.peak_bin && run_length == other.run_length && best == other.best;
    endfunction

    function string text();
      return $sformatf("peak bin %0d count %0d run %0d best %0d score %0d",
                       peak_bin, peak_count, run_length, best, best_score);
    endfunction
  endclass

  // One lane in acquisition: sync separator, line period, correlator, matcher

  class lane_model;
    int broad_min;
    int burst_start;
    int increment[6];

    int tip_level;
    int blank_level;
    bit blank_known;
    int count;
    int have_previous;
    int previous_sample;
    bit previous_low;
    bit in_pulse;
    int width;
    longint lead_time;
    int lead_count;
    bit lost_before;
    bit lost_in_pulse;
    bit pulse_lost;
    bit first_pulse;
    longint previous_lead;
    int blank_due;

    bit gate_armed;
    int gate_start;
    int gate_phase[6];
    longint gate_i[6];
    longint gate_q[6];
    longint score[6];

    bit in_run;
    int run_count;
    int last_run;

    int line_hist[256];
    int level_hist[64];
    int event_byte[256];
    int event_index;
    int events_written;

    function new(int broad = 256, int start = 160);
      broad_min = broad;
      burst_start = start;
      foreach (increment[k])
        increment[k] = RESET_INC[k];
      restart();
    endfunction

    function void restart();
      tip_level = 1023;
      blank_level = 0;
      blank_known = 0;
      count = 0;
      have_previous = 0;
      previous_sample = 0;
      previous_low = 0;
      in_pulse = 0;
      width = 0;
      lead_time = 0;
      lead_count = 0;
      lost_before = 0;
      lost_in_pulse = 0;
      pulse_lost = 0;
      first_pulse = 1;
      previous_lead = 0;
      blank_due = -1;
      gate_armed = 0;
      foreach (score[k])
        score[k] = 0;
      in_run = 0;
      run_count = 0;
      last_run = 0;
      foreach (line_hist[b])
        line_hist[b] = 0;
      foreach (level_hist[b])
        level_hist[b] = 0;
      event_index = 0;
      events_written = 0;
    endfunction

    function int slice_level();
      int span;
      if (!blank_known)
        return tip_level + 96;
      span = blank_level - tip_level;
      if (span < 0)
        span = 0;
      return tip_level + (span >> 1);
    endfunction

    function void accept_pulse();
      bit broad;
      longint delta;
      int interval;
      int bin;
      int saturated;
      saturated = width > 4095 ? 4095 : width;
      broad = saturated >= broad_min;

      // bin the interval
      if (!first_pulse && !pulse_lost) begin
        delta = (lead_time - previous_lead) & 64'hFFF_FFFF;
        interval = int'((delta + 8) >> 4);
        bin = (interval - 720) >>> 2;
        if (interval < 720)
          bin = 0;
        if (bin > 255)
          bin = 255;
        line_hist[bin]++;
      end
      first_pulse = 0;
      previous_lead = lead_time;

      // follow broad runs
      if (broad) begin
        if (!in_run) begin
          in_run = 1;
          run_count = 0;
          event_index = 0;
        end
        if (run_count < 7)
          run_count++;
      end else if (in_run) begin
        in_run = 0;
        last_run = run_count;
      end

      // write the slicer event
      if (event_index <= 255) begin
        event_byte[event_index] = {broad, 7'(saturated >> 3 > 127 ? 127 : saturated >> 3)};
        event_index++;
        events_written++;
      end

      // arm the burst gate
      if (!broad) begin
        gate_armed = 1;
        gate_start = lead_count + burst_start;
        foreach (gate_phase[k]) begin
          gate_phase[k] = 0;
          gate_i[k] = 0;
          gate_q[k] = 0;
        end
      end
    endfunction

    // mark: 0 plain, 1 skipped, 2 lost
    function void take(int x, int mark = 0);
      int n;
      int slice;
      bit low;
      int fraction;
      longint v;
      bit lost_now = mark == 2;
      bit accepted = 0;
      if (mark == 1)
        count++;
      n = count;

      // A lost entry drops the gate
      if (lost_now)
        gate_armed = 0;
      count = (count + 1) & 24'hFF_FFFF;

      slice = slice_level();
      low = x < slice;

      // level event
      level_hist[x >> 4]++;

      // edges
      if (have_previous && low && !previous_low) begin
        fraction = (16 * (previous_sample > slice ? previous_sample - slice : slice - previous_sample)) /
                   (previous_sample > x ? previous_sample - x : x - previous_sample);
        lead_time = 16 * longint'(n - 1) + fraction;
        lead_count = n;
        in_pulse = 1;
        width = 0;
        gate_armed = 0;
        pulse_lost = lost_before | lost_now;
        lost_in_pulse = 0;
      end
      if (in_pulse && low) begin
        width++;
        lost_in_pulse |= lost_now;
      end
      if (have_previous && !low && previous_low && in_pulse) begin
        in_pulse = 0;
        if (width >= 8) begin
          accept_pulse();
          blank_due = n + 8;
          accepted = 1;
        end
      end

      // An interval is void when a loss lies anywhere from the earlier leading edge to the later one
      if (accepted)
        lost_before = lost_in_pulse | lost_now;
      else
        lost_before |= lost_now;

      // blanking level
      if (blank_due >= 0 && n >= blank_due) begin
        blank_due = -1;
        if (!blank_known) begin
          blank_level = x;
          blank_known = 1;
        end else begin
          blank_level = blank_level + ((x - blank_level) >>> 3);
        end
      end

      // burst correlation
      if (gate_armed && n >= gate_start && n <= gate_start + 63) begin
        v = x - blank_level;
        foreach (gate_phase[k]) begin
          gate_i[k] += v * cos_table(gate_phase[k] >> 8);
          gate_q[k] += v * sin_table(gate_phase[k] >> 8);
          gate_phase[k] = (gate_phase[k] + increment[k]) & 16'hFFFF;
        end
        if (n == gate_start + 63) begin
          gate_armed = 0;
          foreach (score[k]) begin
            score[k] += ((gate_i[k] < 0 ? -gate_i[k] : gate_i[k]) + (gate_q[k] < 0 ? -gate_q[k] : gate_q[k])) >> 8;
            if (score[k] > 24'hFF_FFFF)
              score[k] = 24'hFF_FFFF;
          end
        end
      end

      // sync tip level
      if (x < tip_level)
        tip_level = x;
      else if (n % 64 == 0 && tip_level < 1023)
        tip_level++;

      previous_sample = x;
      previous_low = low;
      have_previous = 1;
    endfunction

    function dwell_result finish();
      dwell_result result;
      result = new();
      result.peak_bin = 0;
      result.peak_count = line_hist[0];
      for (int b = 1; b < 256; b++)
        if (line_hist[b] > result.peak_count) begin
          result.peak_bin = b;
          result.peak_count = line_hist[b];
        end
      result.best = 0;
      result.best_score = score[0];
      for (int k = 1; k < 6; k++)
        if (score[k] > result.best_score) begin
          result.best = k;
          result.best_score = score[k];
        end
      result.run_length = last_run;
      return result;
    endfunction
  endclass

  // Hypothesis of an acquisition dwell

  function automatic int line_class(dwell_result result, int dwell_lines);
    if (result.peak_count < dwell_lines / 2)
      return CLASS_NONE;
    foreach (NOMINAL_BIN[i])
      if (result.peak_bin >= NOMINAL_BIN[i] - 1 && result.peak_bin <= NOMINAL_BIN[i] + 1)
        return NOMINAL_CLASS[i];
    return CLASS_NONE;
  endfunction

  function automatic int hypothesis(dwell_result result, int dwell_lines, int burst_min);
    int cls = line_class(result, dwell_lines);
    case (cls)
      CLASS_720, CLASS_1080: begin
        if (result.best_score < burst_min)
          return 0;
        if ((result.best % 2 == 1) != (cls == CLASS_1080))
          return 0;
        if (result.run_length != 5)
          return 0;
        return result.best + 1;
      end
      CLASS_NTSC: return result.run_length == 6 ? 7 : 0;
      CLASS_PAL: return result.run_length == 5 ? 8 : 0;
      default: return 0;
    endcase
  endfunction

  // Run a dwell with every lane setting taken from a register copy
  function automatic dwell_result run_dwell_with(video_source source, longint phase, register_model settings,
                                                 int first_mark = 0);
    lane_model lane;
    lane = new(settings.broad_min(), settings.burst_start());
    foreach (lane.increment[k])
      lane.increment[k] = settings.read(16'h0020 + 16'(4 * k)) & 16'hFFFF;
    for (int i = 0; i < settings.dwell_lines() * 1728; i++)
      lane.take(source.sample(phase + i), i == 0 ? first_mark : 0);
    return lane.finish();
  endfunction

  // Per-channel arbiter state

  class channel_state;
    int format;
    int candidate;
    int count;
    int peak_bin;
    int run_length;
    int best;
    bit lock_flag;
    bit burst_flag;
    bit known;

    function new();
      clear();
    endfunction

    function void clear();
      format = 0;
      candidate = 0;
      count = 0;
      peak_bin = 0;
      run_length = 0;
      best = 0;
      lock_flag = 0;
      burst_flag = 0;
      known = 1;
    endfunction

    // The flags follow the HYST of the dwell that updated the channel, and hold until its next update
    function void update(int h, int hyst);
      if (h == candidate) begin
        if (count < 15)
          count++;
      end else begin
        candidate = h;
        count = 1;
      end
      if (count >= hyst)
        format = candidate;
      lock_flag = format != 0 && candidate == format && count >= hyst;
      burst_flag = lock_flag && count >= hyst + 1;
    endfunction

    function bit locked();
      return lock_flag;
    endfunction

    function bit burst_lock();
      return burst_flag;
    endfunction

    function logic [31:0] status();
      logic [31:0] word = 0;
      word[3:0] = 4'(format);
      word[4] = lock_flag;
      word[5] = lock_flag;
      word[6] = burst_flag;
      word[11:8] = 4'(count);
      word[15:12] = 4'(candidate);
      word[23:16] = 8'(peak_bin);
      word[26:24] = 3'(run_length);
      word[29:27] = 3'(best);
      return word;
    endfunction

    function void adopt(logic [31:0] word);
      format = word[3:0];
      count = word[11:8];
      candidate = word[15:12];
      peak_bin = word[23:16];
      run_length = word[26:24];
      best = word[29:27];
      lock_flag = word[4];
      burst_flag = word[6];
      known = 1;
    endfunction
  endclass

endpackage
