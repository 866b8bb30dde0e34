// Engine registers

module csr #(
  parameter int CH_PAR = 2
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // requests from the bus crossing
  input  logic              csr_req,
  input  logic              csr_write,
  input  logic [15:0]       csr_addr,       // [1:0] ignored
  input  logic [31:0]       csr_wdata,
  input  logic [3:0]        csr_wstrb,
  output logic              csr_done,
  output logic [31:0]       csr_rdata,
  output logic              csr_err,

  // settings
  output logic              enable,
  output logic [2:0]        mon_channel,
  input  logic              config_load,
  output logic [7:0]        dwell_lines,
  output logic [3:0]        hyst,
  output logic [11:0]       broad_min,
  output logic [10:0]       burst_start,
  output logic [15:0]       burst_min,
  output logic [5:0][15:0]  nco_inc,

  // status
  input  logic [7:0][31:0]  status,
  input  logic [7:0][31:0]  slips,
  input  logic              monitor,
  input  logic              dwell_running,
  input  logic [2:0]        group,
  input  logic [31:0]       lane_samples,
  input  logic [31:0]       dwell_cycles,

  // memory window reads
  output logic              mem_request,
  output logic [7:0]        mem_select,
  output logic [9:0]        mem_addr,
  input  logic              mem_done,
  input  logic [31:0]       mem_data
);

  import afd_pkg::*;

  localparam int REGISTERS = 10;
  localparam logic [REGISTERS-1:0][15:0] RW_OFFSET = {
    REG_NCO_INC0 + 16'h14, REG_NCO_INC0 + 16'h10, REG_NCO_INC0 + 16'h0C,
    REG_NCO_INC0 + 16'h08, REG_NCO_INC0 + 16'h04, REG_NCO_INC0,
    REG_BURST, REG_SYNC, REG_DWELL, REG_CTRL
  };

  // request stage
  logic              req_q;
  logic              write_q;
  logic [15:0]       addr_q;
  logic [31:0]       wdata_q;
  logic [3:0]        wstrb_q;
  logic              mem_wait;

  // decode
  logic [REGISTERS-1:0] hit_rw;
  logic              hit_id;
  logic              hit_status;
  logic              hit_slips;
  logic              hit_mode;
  logic              hit_lane_samples;
  logic              hit_dwell_cycles;
  logic              hit_config;
  logic              hit_line;
  logic              hit_level;
  logic              hit_event;
  logic              hit_read_only;
  logic              hit_window;
  logic [2:0]        window_channel;
  logic [31:0]       read_value;

  // stored registers, one clock gate each
  logic [REGISTERS-1:0] write_enable;
  logic [REGISTERS-1:0] register_gclk;
  logic [REGISTERS-1:0][31:0] stored;
  logic [REGISTERS-1:0][31:0] merged;
  logic [REGISTERS-1:0][31:0] next_dwell;
  logic              shadow_gclk;

  logic              ctrl_enable;
  logic [2:0]        ctrl_mon_channel;
  logic [7:0]        dwell_lines_q;
  logic [3:0]        hyst_q;
  logic [11:0]       broad_min_q;
  logic [10:0]       burst_start_q;
  logic [15:0]       burst_min_q;
  logic [15:0]       nco_inc_q [6];

  logic [7:0]        shadow_lines;
  logic [3:0]        shadow_hyst;

  // register the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= csr_req;
    end
  end

  // Gate the request fields and the answer between requests, and keep both
  // gates open in reset so that a reset held from the start clears them.
  logic request_gclk;
  logic answer_gclk;

  clk_gate u_request_gate (
    .clk         (clk),
    .enable      (csr_req || !rst_n),
    .test_enable (scan_en),
    .gclk        (request_gclk)
  );

  // The gate passes only request edges, so the fields need no load condition.
  always_ff @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
      wstrb_q <= '0;
    end else begin
      write_q <= csr_write;
      addr_q <= {csr_addr[15:2], 2'b00};
      wdata_q <= csr_wdata;
      wstrb_q <= csr_wstrb;
    end
  end

  // decode the address
  always_comb begin
    for (int r = 0; r < REGISTERS; r++) begin
      hit_rw[r] = (addr_q == RW_OFFSET[r]);
    end
  end

  assign hit_id = (addr_q == REG_ID);
  assign hit_status = (addr_q[15:5] == REG_STATUS0[15:5]);
  assign hit_slips = (addr_q[15:5] == REG_SLIPS0[15:5]);
  assign hit_mode = (addr_q == REG_MODE);
  assign hit_lane_samples = (addr_q == REG_LANE_SAMPLES);
  assign hit_dwell_cycles = (addr_q == REG_DWELL_CYCLES);
  assign hit_config = (addr_q == REG_CONFIG);
  assign hit_line = (addr_q[15:13] == WIN_LINE[15:13]);
  assign hit_level = (addr_q[15:11] == WIN_LEVEL[15:11]);
  assign hit_event = (addr_q[15:13] == WIN_EVENT[15:13]);
  assign hit_read_only = hit_id || hit_status || hit_slips || hit_mode || hit_lane_samples
                         || hit_dwell_cycles || hit_config;
  assign hit_window = hit_line || hit_level || hit_event;

  // map the window onto the controllers
  always_comb begin
    window_channel = hit_level ? addr_q[10:8] : addr_q[12:10];
    mem_select = '0;
    mem_addr = '0;
    if (hit_line) begin
      mem_select[{1'b0, window_channel[1:0]}] = 1'b1;
      mem_addr = {1'b0, window_channel[2], addr_q[9:2]};
    end else if (hit_level) begin
      mem_select[3'd4 + 3'(window_channel[0])] = 1'b1;
      mem_addr = {2'b00, window_channel[2:1], addr_q[7:2]};
    end else begin
      mem_select[3'd6 + 3'(window_channel[0])] = 1'b1;
      mem_addr = {window_channel[2:1], addr_q[9:2]};
    end
  end

  assign mem_request = req_q && !write_q && hit_window;

  // select the read value
  always_comb begin
    read_value = '0;
    for (int r = 0; r < REGISTERS; r++) begin
      if (hit_rw[r]) begin
        read_value = stored[r];
      end
    end
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_status) begin
      read_value = status[addr_q[4:2]];
    end
    if (hit_slips) begin
      read_value = slips[addr_q[4:2]];
    end
    if (hit_mode) begin
      read_value = {27'd0, group, dwell_running, monitor};
    end
    if (hit_lane_samples) begin
      read_value = lane_samples;
    end
    if (hit_dwell_cycles) begin
      read_value = dwell_cycles;
    end
    if (hit_config) begin
      read_value = 32'(CH_PAR);
    end
  end

  // answer the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csr_done <= 1'b0;
      mem_wait <= 1'b0;
    end else begin
      csr_done <= 1'b0;
      if (mem_wait) begin
        if (mem_done) begin
          mem_wait <= 1'b0;
          csr_done <= 1'b1;
        end
      end else if (req_q) begin
        if (write_q) begin
          csr_done <= 1'b1;
        end else if (hit_window) begin
          mem_wait <= 1'b1;
        end else begin
          csr_done <= 1'b1;
        end
      end
    end
  end

  clk_gate u_answer_gate (
    .clk         (clk),
    .enable      (mem_wait || req_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (answer_gclk)
  );

  always_ff @(posedge answer_gclk or negedge rst_n) begin
    if (!rst_n) begin
      csr_rdata <= '0;
      csr_err <= 1'b0;
    end else if (mem_wait) begin
      if (mem_done) begin
        csr_rdata <= mem_data;
        csr_err <= 1'b0;
      end
    end else if (req_q) begin
      if (write_q) begin
        csr_rdata <= '0;
        csr_err <= (hit_rw == '0);
      end else if (!hit_window) begin
        csr_rdata <= read_value;
        csr_err <= (hit_rw == '0) && !hit_read_only;
      end
    end
  end

  // lay out the stored fields as words
  always_comb begin
    stored = '0;
    stored[0][0] = ctrl_enable;
    stored[0][6:4] = ctrl_mon_channel;
    stored[1][7:0] = dwell_lines_q;
    stored[1][11:8] = hyst_q;
    stored[2][11:0] = broad_min_q;
    stored[3][10:0] = burst_start_q;
    stored[3][31:16] = burst_min_q;
    for (int k = 0; k < 6; k++) begin
      stored[4 + k][15:0] = nco_inc_q[k];
    end
  end

  // merge the written bytes
  always_comb begin
    for (int r = 0; r < REGISTERS; r++) begin
      write_enable[r] = req_q && write_q && hit_rw[r];
      for (int b = 0; b < 4; b++) begin
        merged[r][8*b +: 8] = wstrb_q[b] ? wdata_q[8*b +: 8] : stored[r][8*b +: 8];
      end
      next_dwell[r] = write_enable[r] ? merged[r] : stored[r];
    end
  end

  // Open the gates while in reset, so that a simulator that starts with the
  // reset already low still clocks the reset values in.
  for (genvar r = 0; r < REGISTERS; r++) begin : g_gate
    clk_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[r] || !rst_n),
      .test_enable (scan_en),
      .gclk        (register_gclk[r])
    );
  end

  // store CTRL
  always_ff @(posedge register_gclk[0] or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_mon_channel <= '0;
    end else begin
      ctrl_enable <= merged[0][0];
      ctrl_mon_channel <= merged[0][6:4];
    end
  end

  // store DWELL
  always_ff @(posedge register_gclk[1] or negedge rst_n) begin
    if (!rst_n) begin
      dwell_lines_q <= 8'h10;
      hyst_q <= 4'h2;
    end else begin
      dwell_lines_q <= merged[1][7:0];
      hyst_q <= merged[1][11:8];
    end
  end

  // store SYNC
  always_ff @(posedge register_gclk[2] or negedge rst_n) begin
    if (!rst_n) begin
      broad_min_q <= 12'h100;
    end else begin
      broad_min_q <= merged[2][11:0];
    end
  end

  // store BURST
  always_ff @(posedge register_gclk[3] or negedge rst_n) begin
    if (!rst_n) begin
      burst_start_q <= 11'h0A0;
      burst_min_q <= 16'h1000;
    end else begin
      burst_start_q <= merged[3][10:0];
      burst_min_q <= merged[3][31:16];
    end
  end

  // store NCO_INC0 to NCO_INC5
  for (genvar k = 0; k < 6; k++) begin : g_nco
    logic [15:0] increment;

    always_ff @(posedge register_gclk[4 + k] or negedge rst_n) begin
      if (!rst_n) begin
        increment <= 16'h2000 + 16'(k) * 16'h0800;
      end else begin
        increment <= merged[4 + k][15:0];
      end
    end

    assign nco_inc_q[k] = increment;
  end

  assign enable = ctrl_enable;
  assign mon_channel = ctrl_mon_channel;

  // Load the dwell copies at the dwell start from the value being written in
  // the same cycle, if any, so that such a write applies to that dwell.
  clk_gate u_shadow_gate (
    .clk         (clk),
    .enable      (config_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (shadow_gclk)
  );

  always_ff @(posedge shadow_gclk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_lines <= 8'h10;
      shadow_hyst <= 4'h2;
      broad_min <= 12'h100;
      burst_start <= 11'h0A0;
      burst_min <= 16'h1000;
      for (int k = 0; k < 6; k++) begin
        nco_inc[k] <= 16'h2000 + 16'(k) * 16'h0800;
      end
    end else begin
      shadow_lines <= next_dwell[1][7:0];
      shadow_hyst <= next_dwell[1][11:8];
      broad_min <= next_dwell[2][11:0];
      burst_start <= next_dwell[3][10:0];
      burst_min <= next_dwell[3][31:16];
      for (int k = 0; k < 6; k++) begin
        nco_inc[k] <= next_dwell[4 + k][15:0];
      end
    end
  end

  // treat zero as one
  assign dwell_lines = (shadow_lines == 8'd0) ? 8'd1 : shadow_lines;
  assign hyst = (shadow_hyst == 4'd0) ? 4'd1 : shadow_hyst;

endmodule
