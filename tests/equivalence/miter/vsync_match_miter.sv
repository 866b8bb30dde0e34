// Vertical-sync matcher gating miter

module vsync_match_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic [11:0] broad_min,
  input  logic        stream_valid,
  input  logic        stream_accepted,
  input  logic [11:0] stream_width,
  input  logic        stream_restart,
  input  logic        stream_mon,
  input  logic        stream_end
);

  logic first;
  logic outputs_equal;
  logic registers_equal;

  formal_initstate u_first (
    .active (first)
  );

  vsync_match_ref reference (
    .*,
    .event_valid (),
    .event_index (),
    .event_byte  (),
    .run_length  (),
    .broad_seen  ()
  );

  vsync_match gated (
    .*,
    .scan_en     (1'b0),
    .event_valid (),
    .event_index (),
    .event_byte  (),
    .run_length  (),
    .broad_seen  ()
  );

  // compare the outputs
  assign outputs_equal = reference.event_valid == gated.event_valid
                      && reference.event_index == gated.event_index
                      && reference.event_byte == gated.event_byte
                      && reference.run_length == gated.run_length
                      && reference.broad_seen == gated.broad_seen;

  // compare every register with its twin
  assign registers_equal = reference.dwell_mon == gated.dwell_mon
                        && reference.index == gated.index
                        && reference.in_run == gated.in_run
                        && reference.run_count == gated.run_count
                        && reference.last_run == gated.last_run
                        && reference.any_broad == gated.any_broad
                        && reference.event_index == gated.event_index
                        && reference.event_byte == gated.event_byte
                        && reference.event_valid == gated.event_valid
                        && reference.run_length == gated.run_length
                        && reference.broad_seen == gated.broad_seen;

  // start both sides in one state with the clock low
  always_comb begin
    if (first) begin
      assume (!clk);
      assume (registers_equal);
    end
  end

  always_comb begin
    outputs_match: assert (outputs_equal);
    registers_match: assert (registers_equal);
  end

endmodule
