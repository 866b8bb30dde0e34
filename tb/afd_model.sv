// Sardine-AFD reference model

`timescale 1ns/1ps

`ifndef AFD_CH_PAR
`define AFD_CH_PAR 2
`endif

package afd_model;

  // lanes of the bench's build and the channels of each dwell group
  localparam int LANES = `AFD_CH_PAR;

  function automatic int group_channel(int group, int lane);
    return (group * LANES + lane) % 8;
  endfunction

  // groups in one rotation, until the channel sequence wraps
  function automatic int group_count();
    int groups = 1;
    while ((groups * LANES) % 8 != 0)
      groups++;
    return groups;
  endfunction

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

  // lines of one HD frame, which is also its field
  localparam int FRAME_LINES[9] = '{0, 750, 1125, 750, 1125, 750, 1125, 0, 0};

  // peak bins of the half-line pulses of an SD vertical interval
  localparam int HALF_LINE_LOW = 33;
  localparam int HALF_LINE_HIGH = 37;

  // hypothesis of a dwell that leaves the channel as it stands
  localparam int NO_HYPOTHESIS = -1;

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
      if (word == 16'h008C) return 32'(LANES);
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

    // sync edges, burst window and phase, and active picture, in samples from the leading edge
    int sync_edge;
    int burst_first;
    int burst_last;
    real burst_phase;
    int active_first;
    int active_end;

    // broadcast field timing
    bit broadcast;
    int field_length;
    int vertical_length;
    int half_line;
    int pulse_count;
    int equalizing_width;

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
      sync_edge = 0;
      burst_first = 120;
      burst_last = 300;
      burst_phase = 0.0;
      active_first = 360;
      active_end = line - 24;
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

    // Switch to broadcast timing at 27 MSPS. An SD field opens with equalizing, broad and equalizing
    // pulses at half-line spacing, an HD frame with five broad lines. The HD lines keep the synthetic
    // sync, broad pulse and burst, at the broadcast levels.
    function void use_broadcast();
      broadcast = 1;
      flat = 0;
      tip = 40;
      blank = 300;
      active = 600;
      if (code == 7 || code == 8) begin
        half_line = line / 2;
        pulse_count = code == 7 ? 6 : 5;
        equalizing_width = code == 7 ? 62 : 63;
        broad_width = code == 7 ? 731 : 737;
        sync_width = 127;
        field_length = code == 7 ? 450450 : 540000;
        vertical_length = 3 * pulse_count * half_line;
      end else begin
        field_length = line * FRAME_LINES[code];
        vertical_length = run * line;
      end
    endfunction

    // Switch to HD broadcast timing with a bright picture and a large burst that ends shortly before it.
    // The sync tip lasts 24 samples between edges of 2, the burst runs from 140 to 250 samples after the
    // leading edge as 120 * sin(2 pi f n + 0.3), and the picture from 260 to 20 samples before the next line.
    function void use_bright_picture();
      use_broadcast();
      sync_width = 24;
      sync_edge = 2;
      broad_width = 400;
      amplitude = 120;
      burst_first = 140;
      burst_last = 250;
      burst_phase = 0.3 - 3.14159265358979 / 2.0;
      active = 700;
      active_first = 260;
      active_end = line - 20;
    endfunction

    // Switch to HD broadcast timing with the picture 5 codes above blanking. The 1080p formats get a sync tip
    // of 20 samples and broad pulses of 300, the 720p formats keep 24 and 400. A dwell that starts in the burst
    // then takes T from a burst trough, and the picture lies below T + 96.
    function void use_dark_picture(int burst_amplitude);
      use_bright_picture();
      if (format_class(code) == CLASS_1080) begin
        sync_width = 20;
        broad_width = 300;
      end
      amplitude = burst_amplitude;
      active = 305;
    endfunction

    // Give a pulse of a given width at the tip level, with the sync edges as straight ramps
    function int pulse_sample(int offset, int width);
      if (offset < sync_edge)
        return blank - (blank - tip) * (offset + 1) / (sync_edge + 1);
      if (offset < sync_edge + width)
        return tip;
      if (offset < 2 * sync_edge + width)
        return tip + (blank - tip) * (offset - sync_edge - width + 1) / (sync_edge + 1);
      return blank;
    endfunction

    // Give a line's samples from its leading edge
    function int line_sample(int offset);
      if (offset < 2 * sync_edge + sync_width)
        return pulse_sample(offset, sync_width);
      if (candidate >= 0 && offset >= burst_first && offset < burst_last)
        return blank + burst_offset
               + round_real(amplitude * $cos(2.0 * 3.14159265358979 * (8 + 2 * candidate) * offset / 64.0
                                             + burst_phase));
      if (offset < active_first)
        return blank;
      if (offset < active_end)
        return active;
      return blank;
    endfunction

    function int broadcast_sample(longint index);
      int position = int'(index % field_length);
      int offset;
      int pulse;
      if (position < vertical_length) begin
        if (code == 7 || code == 8) begin
          pulse = position / half_line;
          offset = position % half_line;
          return offset < (pulse / pulse_count == 1 ? broad_width : equalizing_width) ? tip : blank;
        end
        return pulse_sample(position % line, broad_width);
      end

      // The last NTSC line of a field is a half line, so the field ends 858 samples after its sync.
      offset = (position - vertical_length) % line;
      return line_sample(offset);
    endfunction

    function int sample(longint index);
      longint field_samples;
      int line_index;
      int position;
      int broad;
      if (broadcast)
        return broadcast_sample(index);
      if (flat)
        return blank;
      field_samples = longint'(line) * field_lines();
      line_index = int'((index % field_samples) / line);
      position = int'(index % line);
      broad = line_index < run;
      if (broad)
        return position < broad_width ? tip : blank;
      return line_sample(position);
    endfunction
  endclass

  // Results of one dwell of one lane

  class dwell_result;
    int peak_bin;
    int peak_count;
    int run_length;
    int best;
    longint best_score;
    int first_gate;
    int gates;
    bit broad_seen;
    int deep_pulses;

    function bit same(dwell_result other);
      return peak_bin == other.peak_bin && run_length == other.run_length && best == other.best
             && broad_seen == other.broad_seen;
    endfunction

    function string text();
      return $sformatf("peak bin %0d count %0d run %0d best %0d score %0d gates %0d%s",
                       peak_bin, peak_count, run_length, best, best_score, gates, broad_seen ? " broad" : "");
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
    int blank_tip;
    bit pulse_lost;
    int edge_tip;
    bit deep_pulse;
    int deep_pulses;
    bit first_pulse;
    longint previous_lead;
    int blank_due;

    bit gate_armed;
    int gate_start;
    int gate_starts[$];
    int gate_phase[6];
    longint gate_i[6];
    longint gate_q[6];
    longint score[6];
    int gates;

    bit in_run;
    int run_count;
    int last_run;
    bit broad_seen;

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
      edge_tip = 1023;
      deep_pulse = 0;
      deep_pulses = 0;
      first_pulse = 1;
      previous_lead = 0;
      blank_due = -1;
      gate_armed = 0;
      gate_starts.delete();
      foreach (score[k])
        score[k] = 0;
      gates = 0;
      in_run = 0;
      run_count = 0;
      last_run = 0;
      broad_seen = 0;
      blank_tip = 0;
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
        broad_seen = 1;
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
        gate_starts.push_back(gate_start);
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
      bit tip_drop;
      if (mark == 1)
        count++;
      n = count;

      // A lost entry drops the gate
      if (lost_now)
        gate_armed = 0;
      count = (count + 1) & 24'hFF_FFFF;

      slice = slice_level();
      low = x < slice;
      tip_drop = blank_known && x + 64 < blank_tip;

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
        pulse_lost = lost_before | lost_now | tip_drop;
        lost_in_pulse = 0;
        edge_tip = tip_level;
        deep_pulse = 0;
      end
      if (in_pulse && low) begin
        width++;
        lost_in_pulse |= lost_now | tip_drop;
        pulse_lost |= tip_drop;
        deep_pulse |= x + 64 < edge_tip;
      end

      // A pulse that reaches more than 64 below the T of its leading edge began against a T that no sync tip
      // set. It is ignored whatever its width, and the interval across it is void.
      if (have_previous && !low && previous_low && in_pulse) begin
        in_pulse = 0;
        if (deep_pulse) begin
          lost_before = 1;
          deep_pulses++;
        end else if (width >= 8) begin
          accept_pulse();
          blank_due = n + 8;
          accepted = 1;
        end
      end

      // An interval is void when a loss lies anywhere from the earlier leading edge to the later one
      if (accepted)
        lost_before = lost_in_pulse | lost_now;
      else
        lost_before |= lost_now | tip_drop;

      // blanking level
      if (blank_due >= 0 && n >= blank_due) begin
        blank_due = -1;
        blank_tip = tip_level;
        if (!blank_known) begin
          blank_level = x;
          blank_known = 1;
        end else begin
          blank_level = blank_level + ((x - blank_level) >>> 3);
        end
      end

      // A tip far below the one that went with the blanking sample shows that the blanking level came from
      // a pulse that was no sync pulse, so it is taken again from the next one
      if (tip_drop) begin
        blank_known = 0;
        blank_due = -1;
      end

      // Correlate the burst. Each phase follows the sample count, so it steps twice over a SKIPPED entry,
      // and a gate whose last count was skipped closes at the next sample.
      if (gate_armed && n >= gate_start) begin
        if (n <= gate_start + 63) begin
          v = x - blank_level;
          foreach (gate_phase[k]) begin
            gate_phase[k] = int'((longint'(n - gate_start) * increment[k]) & 16'hFFFF);
            gate_i[k] += v * cos_table(gate_phase[k] >> 8);
            gate_q[k] += v * sin_table(gate_phase[k] >> 8);
          end
        end
        if (n >= gate_start + 63) begin
          gate_armed = 0;
          gates++;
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
      result.first_gate = gate_starts.size() > 0 ? gate_starts[0] : -1;
      result.broad_seen = broad_seen;
      result.gates = gates;
      result.deep_pulses = deep_pulses;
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

  function automatic bit half_line_bin(int bin);
    return bin >= HALF_LINE_LOW && bin <= HALF_LINE_HIGH;
  endfunction

  // A peak on the half-line pulses of an SD vertical interval, or a complete run shorter than the template of
  // the class (a dwell that started inside the vertical interval), gives NO_HYPOTHESIS. A longer run gives 0,
  // and a dwell without a complete run is decided on its class.
  function automatic int hypothesis(dwell_result result, int dwell_lines, int burst_min);
    int cls;
    int template_run;
    if (result.peak_count < dwell_lines / 2)
      return 0;
    if (half_line_bin(result.peak_bin))
      return NO_HYPOTHESIS;
    cls = line_class(result, dwell_lines);
    if (cls == CLASS_NONE)
      return 0;
    template_run = cls == CLASS_NTSC ? 6 : 5;
    if (result.run_length > template_run)
      return 0;
    if (result.run_length > 1 && result.run_length < template_run)
      return NO_HYPOTHESIS;
    case (cls)
      CLASS_720, CLASS_1080: begin
        if (result.best_score < burst_min)
          return result.broad_seen ? NO_HYPOTHESIS : 0;
        if ((result.best % 2 == 1) != (cls == CLASS_1080))
          return 0;
        return result.best + 1;
      end
      CLASS_NTSC: return 7;
      default: return 8;
    endcase
  endfunction

  // A monitor dwell measures no run. A low peak count gives 0 and a half-line peak NO_HYPOTHESIS, as in
  // acquisition, and otherwise the current format stands where the peak bin's class is that of its
  // resolution and family.
  function automatic int monitor_hypothesis(dwell_result result, int dwell_lines, int format);
    int cls;
    if (result.peak_count < dwell_lines / 2)
      return 0;
    if (half_line_bin(result.peak_bin))
      return NO_HYPOTHESIS;
    cls = line_class(result, dwell_lines);
    return cls != CLASS_NONE && cls == format_class(format) ? format : 0;
  endfunction

  // Run a dwell with every lane setting taken from a register copy. Where skip_index is given, that sample
  // is skipped by the FIFO and the one after it arrives marked SKIPPED.
  function automatic dwell_result run_dwell_with(video_source source, longint phase, register_model settings,
                                                 int first_mark = 0, longint skip_index = -1);
    lane_model lane;
    longint length = longint'(settings.dwell_lines()) * 1728;
    lane = new(settings.broad_min(), settings.burst_start());
    foreach (lane.increment[k])
      lane.increment[k] = settings.read(16'h0020 + 16'(4 * k)) & 16'hFFFF;
    for (longint i = 0; lane.count < length; i++) begin
      int mark;
      if (i == skip_index)
        continue;
      mark = i == 0 ? first_mark : 0;
      if (skip_index >= 0 && i == skip_index + 1)
        mark = 1;
      lane.take(source.sample(phase + i), mark);
    end
    return lane.finish();
  endfunction

  // Run the dwell of a lane that takes a given number of samples and then stops
  function automatic dwell_result run_stopped_dwell(video_source source, longint phase, longint taken,
                                                    register_model settings);
    lane_model lane = new(settings.broad_min(), settings.burst_start());
    foreach (lane.increment[k])
      lane.increment[k] = settings.read(16'h0020 + 16'(4 * k)) & 16'hFFFF;
    for (longint i = 0; i < taken; i++)
      lane.take(source.sample(phase + i));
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
      if (h == NO_HYPOTHESIS)
        return;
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
