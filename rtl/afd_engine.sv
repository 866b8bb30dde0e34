// Engine core in det_clk

module afd_engine #(
  parameter int CH_PAR = 2
) (
  input  logic        clk,            // det_clk
  input  logic        rst_n,          // det_clk reset, synchronized release
  input  logic        scan_en,        // clock-gate test enable
  input  logic        mode_mon,       // synchronized: det_clk runs from the crystal leg

  // sample FIFO read sides
  output logic [7:0]       fifo_pop,
  input  logic [7:0]       fifo_nonempty,
  input  logic [7:0][9:0]  fifo_data,
  input  logic [7:0][1:0]  fifo_mark,   // 0 plain, 1 SKIPPED, 2 LOST

  // register requests from the AXI crossing (det_clk side)
  input  logic        csr_req,        // one-cycle pulse
  input  logic        csr_write,
  input  logic [15:0] csr_addr,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_done,       // one-cycle pulse, one per request
  output logic [31:0] csr_rdata,
  output logic        csr_err,

  // decisions, to the output registers
  output logic [7:0][3:0] format,
  output logic [7:0]  locked,
  output logic [7:0]  line_lock_en,
  output logic [7:0]  burst_lock_en
);

endmodule
