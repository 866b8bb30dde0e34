// Engine register gating miter

module csr_miter #(
  parameter int CH_PAR = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [15:0]      csr_addr,
  input  logic [31:0]      csr_wdata,
  input  logic [3:0]       csr_wstrb,
  input  logic             config_load,
  input  logic [7:0][31:0] status,
  input  logic [7:0][31:0] slips,
  input  logic             monitor,
  input  logic             dwell_running,
  input  logic [2:0]       group,
  input  logic [31:0]      lane_samples,
  input  logic [31:0]      dwell_cycles,
  input  logic             mem_done,
  input  logic [31:0]      mem_data
);

  logic       first;
  logic       outputs_equal;
  logic       registers_equal;
  logic [5:0] increment_equal;

  formal_initstate u_first (
    .active (first)
  );

  csr_ref #(
    .CH_PAR (CH_PAR)
  ) reference (
    .*,
    .csr_done    (),
    .csr_rdata   (),
    .csr_err     (),
    .enable      (),
    .mon_channel (),
    .dwell_lines (),
    .hyst        (),
    .broad_min   (),
    .burst_start (),
    .burst_min   (),
    .nco_inc     (),
    .mem_request (),
    .mem_select  (),
    .mem_addr    ()
  );

  csr #(
    .CH_PAR (CH_PAR)
  ) gated (
    .*,
    .scan_en     (1'b0),
    .csr_done    (),
    .csr_rdata   (),
    .csr_err     (),
    .enable      (),
    .mon_channel (),
    .dwell_lines (),
    .hyst        (),
    .broad_min   (),
    .burst_start (),
    .burst_min   (),
    .nco_inc     (),
    .mem_request (),
    .mem_select  (),
    .mem_addr    ()
  );

  // compare the outputs
  assign outputs_equal = reference.csr_done == gated.csr_done
                      && reference.csr_rdata == gated.csr_rdata
                      && reference.csr_err == gated.csr_err
                      && reference.enable == gated.enable
                      && reference.mon_channel == gated.mon_channel
                      && reference.dwell_lines == gated.dwell_lines
                      && reference.hyst == gated.hyst
                      && reference.broad_min == gated.broad_min
                      && reference.burst_start == gated.burst_start
                      && reference.burst_min == gated.burst_min
                      && reference.nco_inc == gated.nco_inc
                      && reference.mem_request == gated.mem_request
                      && reference.mem_select == gated.mem_select
                      && reference.mem_addr == gated.mem_addr;

  // compare every register with its twin
  for (genvar k = 0; k < 6; k++) begin : g_nco
    assign increment_equal[k] = reference.g_nco[k].increment == gated.g_nco[k].increment;
  end

  assign registers_equal = increment_equal == '1
                        && reference.req_q == gated.req_q
                        && reference.write_q == gated.write_q
                        && reference.addr_q == gated.addr_q
                        && reference.wdata_q == gated.wdata_q
                        && reference.wstrb_q == gated.wstrb_q
                        && reference.mem_wait == gated.mem_wait
                        && reference.csr_done == gated.csr_done
                        && reference.csr_rdata == gated.csr_rdata
                        && reference.csr_err == gated.csr_err
                        && reference.ctrl_enable == gated.ctrl_enable
                        && reference.ctrl_mon_channel == gated.ctrl_mon_channel
                        && reference.dwell_lines_q == gated.dwell_lines_q
                        && reference.hyst_q == gated.hyst_q
                        && reference.broad_min_q == gated.broad_min_q
                        && reference.burst_start_q == gated.burst_start_q
                        && reference.burst_min_q == gated.burst_min_q
                        && reference.shadow_lines == gated.shadow_lines
                        && reference.shadow_hyst == gated.shadow_hyst
                        && reference.broad_min == gated.broad_min
                        && reference.burst_start == gated.burst_start
                        && reference.burst_min == gated.burst_min
                        && reference.nco_inc == gated.nco_inc;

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
