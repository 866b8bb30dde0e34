// Sample FIFO gating miter

module smp_fifo_miter (
  input  logic       test_mode,
  input  logic       wr_clk,
  input  logic       wr_rst_n,
  input  logic [9:0] wr_data,
  input  logic       wr_valid,
  input  logic       rd_clk,
  input  logic       rd_rst_n,
  input  logic       rd_pop
);

  logic        first;
  logic        outputs_equal;
  logic        registers_equal;
  logic [15:0] entry_equal;
  logic [4:0]  sync_equal;

  formal_initstate u_first (
    .active (first)
  );

  smp_fifo_ref reference (
    .*,
    .rd_nonempty (),
    .rd_data     (),
    .rd_mark     ()
  );

  smp_fifo gated (
    .*,
    .scan_en     (1'b0),
    .rd_nonempty (),
    .rd_data     (),
    .rd_mark     ()
  );

  // compare the outputs
  assign outputs_equal = reference.rd_nonempty == gated.rd_nonempty
                      && reference.rd_data == gated.rd_data
                      && reference.rd_mark == gated.rd_mark;

  // compare every register with its twin, the memory by entry
  for (genvar e = 0; e < 16; e++) begin : g_entry
    assign entry_equal[e] = reference.mem_q[e] == gated.g_entry[e].entry_q;
  end

  for (genvar i = 0; i < 5; i++) begin : g_sync
    assign sync_equal[i] = reference.gen_rd_sync[i].u_sync.stage_q == gated.gen_rd_sync[i].u_sync.stage_q
                        && reference.gen_wr_sync[i].u_sync.stage_q == gated.gen_wr_sync[i].u_sync.stage_q;
  end

  assign registers_equal = entry_equal == '1
                        && sync_equal == '1
                        && reference.flush_q == gated.flush_q
                        && reference.ack_low_q == gated.ack_low_q
                        && reference.ack_q == gated.ack_q
                        && reference.data_q == gated.data_q
                        && reference.valid_q == gated.valid_q
                        && reference.wr_bin_q == gated.wr_bin_q
                        && reference.wr_gray_q == gated.wr_gray_q
                        && reference.mark_q == gated.mark_q
                        && reference.skip_q == gated.skip_q
                        && reference.rd_bin_q == gated.rd_bin_q
                        && reference.rd_gray_q == gated.rd_gray_q
                        && reference.u_ack_sync.stage_q == gated.u_ack_sync.stage_q
                        && reference.u_flush_sync.stage_q == gated.u_flush_sync.stage_q;

  // start both sides in one state with both clocks low
  always_comb begin
    if (first) begin
      assume (!wr_clk && !rd_clk);
      assume (registers_equal);
    end
  end

  always_comb begin
    outputs_match: assert (outputs_equal);
    registers_match: assert (registers_equal);
  end

endmodule
