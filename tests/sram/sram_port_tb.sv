// SRAM wrapper port testbench

module sram_port_tb;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  real  period_ns = 12.345;
  int   cycles = 4000;
  int   seed = 1;
  int   cycle = 0;
  int   failures = 0;

  logic        level_write_csb;
  logic [7:0]  level_write_addr;
  logic [31:0] level_write_data;
  logic        level_read_csb;
  logic [7:0]  level_read_addr;
  logic [31:0] level_read_data;
  logic        line_csb;
  logic        line_web;
  logic [8:0]  line_addr;
  logic [31:0] line_din;
  logic [31:0] line_dout;
  logic        event_csb;
  logic        event_web;
  logic [9:0]  event_addr;
  logic [7:0]  event_din;
  logic [7:0]  event_dout;

  logic level_done;
  logic line_done;
  logic event_done;
  int   level_reads;
  int   level_writes;
  int   level_compared;
  int   level_mismatches;
  int   line_reads;
  int   line_writes;
  int   line_compared;
  int   line_mismatches;
  int   event_reads;
  int   event_writes;
  int   event_compared;
  int   event_mismatches;

  // read the run settings and start det_clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    $display("SRAM: seed %0d, %0d cycles at %0.3f ns, scan_en low", seed, cycles, period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  sram_level u_level (
    .clk        (clk),
    .scan_en    (scan_en),
    .write_csb  (level_write_csb),
    .write_addr (level_write_addr),
    .write_data (level_write_data),
    .read_csb   (level_read_csb),
    .read_addr  (level_read_addr),
    .read_data  (level_read_data)
  );

  sram_line u_line (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (line_csb),
    .web     (line_web),
    .addr    (line_addr),
    .din     (line_din),
    .dout    (line_dout)
  );

  sram_event u_event (
    .clk     (clk),
    .scan_en (scan_en),
    .csb     (event_csb),
    .web     (event_web),
    .addr    (event_addr),
    .din     (event_din),
    .dout    (event_dout)
  );

  level_traffic u_level_traffic (
    .clk        (clk),
    .seed       (seed * 3 + 1),
    .cycles     (cycles),
    .done       (level_done),
    .reads      (level_reads),
    .writes     (level_writes),
    .compared   (level_compared),
    .mismatches (level_mismatches),
    .write_csb  (level_write_csb),
    .write_addr (level_write_addr),
    .write_data (level_write_data),
    .read_csb   (level_read_csb),
    .read_addr  (level_read_addr),
    .read_data  (level_read_data)
  );

  port0_traffic #(.NAME("line"), .ADDR_BITS(9), .DATA_BITS(32)) u_line_traffic (
    .clk        (clk),
    .seed       (seed * 3 + 2),
    .cycles     (cycles),
    .done       (line_done),
    .reads      (line_reads),
    .writes     (line_writes),
    .compared   (line_compared),
    .mismatches (line_mismatches),
    .csb        (line_csb),
    .web        (line_web),
    .addr       (line_addr),
    .din        (line_din),
    .dout       (line_dout)
  );

  port0_traffic #(.NAME("event"), .ADDR_BITS(10), .DATA_BITS(8)) u_event_traffic (
    .clk        (clk),
    .seed       (seed * 3 + 3),
    .cycles     (cycles),
    .done       (event_done),
    .reads      (event_reads),
    .writes     (event_writes),
    .compared   (event_compared),
    .mismatches (event_mismatches),
    .csb        (event_csb),
    .web        (event_web),
    .addr       (event_addr),
    .din        (event_din),
    .dout       (event_dout)
  );

  // report progress
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 0 && cycle % 1000 == 0) begin
      $display("SRAM: cycle %0d: level %0d reads %0d writes, line %0d reads %0d writes, event %0d reads %0d writes",
               cycle, level_reads, level_writes, line_reads, line_writes, event_reads, event_writes);
    end
  end

  // compare the macros' access counts with the traffic
  task automatic count_check(string name, int issued, int done, string access);
    if (issued != done) begin
      failures++;
      $display("SRAM ERROR: lost access: %s: %0d %s issued, %0d done by the macro", name, issued, access, done);
    end else begin
      $display("SRAM: %s: %0d %s issued and done", name, issued, access);
    end
  endtask

  task automatic data_check(string name, int compared, int mismatches);
    $display("SRAM: %s: %0d reads compared with the reference memory, %0d mismatches", name, compared, mismatches);
    failures += mismatches;
    if (compared < 100) begin
      failures++;
      $display("SRAM ERROR: %s: only %0d reads could be compared", name, compared);
    end
  endtask

  // judge the run once every port has drained
  initial begin
    wait (level_done && line_done && event_done);
    repeat (2) @(posedge clk);

    count_check("level port 0", level_writes, u_level.u_sram.u_check.writes0, "writes");
    count_check("level port 0", 0, u_level.u_sram.u_check.reads0, "reads");
    count_check("level port 1", level_reads, u_level.u_sram.u_check.reads1, "reads");
    count_check("line port 0", line_writes, u_line.u_sram.u_check.writes0, "writes");
    count_check("line port 0", line_reads, u_line.u_sram.u_check.reads0, "reads");
    count_check("line port 1", 0, u_line.u_sram.u_check.reads1, "reads");
    count_check("event port 0", event_writes, u_event.u_sram.u_check.writes0, "writes");
    count_check("event port 0", event_reads, u_event.u_sram.u_check.reads0, "reads");
    count_check("event port 1", 0, u_event.u_sram.u_check.reads1, "reads");
    data_check("level", level_compared, level_mismatches);
    data_check("line", line_compared, line_mismatches);
    data_check("event", event_compared, event_mismatches);

    $display("SRAM: open-row errors: level %0d, line %0d, event %0d", u_level.u_sram.u_check.errors,
             u_line.u_sram.u_check.errors, u_event.u_sram.u_check.errors);
    failures += u_level.u_sram.u_check.errors + u_line.u_sram.u_check.errors + u_event.u_sram.u_check.errors;

    if (failures == 0) begin
      $display("SRAM TB PASS");
    end else begin
      $display("SRAM: %0d errors", failures);
      $display("SRAM TB FAIL");
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #1;
    #((cycles + 1000) * period_ns);
    $display("SRAM ERROR: watchdog after %0d cycles", cycle);
    $display("SRAM TB FAIL");
    $finish;
  end

endmodule

// Level traffic in the pattern of the histogram controller
// Every read is followed by a write of the same or a neighbouring word 3 cycles later. Gaps and dwell-end
// scans (a burst of reads, then a burst of clearing writes) come between runs of increments. A read never
// shares a row with the write of the same cycle, since the controller forwards that case.
module level_traffic (
  input  logic        clk,
  input  int          seed,
  input  int          cycles,
  output logic        done,
  output int          reads,
  output int          writes,
  output int          compared,
  output int          mismatches,
  output logic        write_csb,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic        read_csb,
  output logic [7:0]  read_addr,
  input  logic [31:0] read_data
);

  typedef enum {INCREMENT, GAP, DRAIN, SCAN_READ, SCAN_WRITE} mode_t;

  logic [31:0] reference [256];
  bit          known [256];
  bit          due [8];
  logic [7:0]  due_addr [8];
  logic [31:0] due_data [8];
  bit          check_pending [2];
  bit          expect_known [2];
  logic [7:0]  expect_addr [2];
  logic [31:0] expect_data [2];
  logic [31:0] state;
  mode_t       mode;
  int          left;
  int          window;
  int          scan_base;
  int          scan_count;
  int          scan_index;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit pending_writes();
    for (int slot = 0; slot < 8; slot++) begin
      if (due[slot]) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    done = 1'b0;
    reads = 0;
    writes = 0;
    compared = 0;
    mismatches = 0;
    write_csb = 1'b1;
    read_csb = 1'b1;
    write_addr = '0;
    write_data = '0;
    read_addr = '0;
    check_pending = '{1'b0, 1'b0};
    foreach (due[slot]) due[slot] = 1'b0;
    foreach (known[word]) known[word] = 1'b0;
    mode = GAP;
    left = 3;
    window = 0;

    @(posedge clk);
    state = 32'h9e3779b9 ^ seed;

    for (int cycle = 0; cycle < cycles + 8; cycle++) begin
      int slot;
      logic [7:0] address;
      logic [7:0] target;

      @(posedge clk);
      #1;

      // compare the read of two cycles ago
      if (check_pending[1] && expect_known[1]) begin
        compared++;
        if (read_data !== expect_data[1]) begin
          mismatches++;
          $display("SRAM ERROR: level read of address %0d returned %h, expected %h", expect_addr[1], read_data, expect_data[1]);
        end
      end
      check_pending[1] = check_pending[0];
      expect_known[1] = expect_known[0];
      expect_addr[1] = expect_addr[0];
      expect_data[1] = expect_data[0];
      check_pending[0] = 1'b0;
      write_csb = 1'b1;
      read_csb = 1'b1;

      // issue the write that falls due
      slot = cycle % 8;
      if (due[slot]) begin
        write_csb = 1'b0;
        write_addr = due_addr[slot];
        write_data = due_data[slot];
        due[slot] = 1'b0;
      end

      // choose the next pattern
      if (cycle >= cycles) begin
        mode = GAP;
        left = 1;
      end else if (left == 0 && mode != DRAIN && mode != SCAN_READ && mode != SCAN_WRITE) begin
        case (next_random() % 10)
          0, 1, 2, 3, 4, 5: begin
            mode = INCREMENT;
            left = 20 + next_random() % 180;
            window = next_random() % 240;
          end
          6, 7: begin
            mode = GAP;
            left = 1 + next_random() % 30;
          end
          default: begin
            mode = DRAIN;
          end
        endcase
      end

      case (mode)
        INCREMENT: begin
          left--;
          if (next_random() % 3 != 0) begin
            address = 8'(window + next_random() % 16);
            if (!write_csb && address[7:1] == write_addr[7:1]) begin
              address = address ^ 8'h02;
            end
            read_csb = 1'b0;
            read_addr = address;
            target = (next_random() % 4 == 0) ? ((next_random() % 2 == 0) ? address ^ 8'h01 : address + 8'h01) : address;
            due[(cycle + 3) % 8] = 1'b1;
            due_addr[(cycle + 3) % 8] = target;
            due_data[(cycle + 3) % 8] = known[target] ? reference[target] + 32'd1 : next_random();
          end
        end
        GAP: begin
          if (left > 0) left--;
        end
        DRAIN: begin
          if (!pending_writes()) begin
            mode = SCAN_READ;
            scan_base = next_random() % 256;
            scan_count = 8 + next_random() % 57;
            scan_index = 0;
          end
        end
        SCAN_READ: begin
          read_csb = 1'b0;
          read_addr = 8'(scan_base + scan_index);
          scan_index++;
          if (scan_index == scan_count) begin
            mode = SCAN_WRITE;
            scan_index = 0;
          end
        end
        SCAN_WRITE: begin
          write_csb = 1'b0;
          write_addr = 8'(scan_base + scan_index);
          write_data = '0;
          scan_index++;
          if (scan_index == scan_count) begin
            mode = GAP;
            left = 0;
          end
        end
      endcase

      // note the expected read data and enter the write in the reference
      if (!read_csb) begin
        reads++;
        check_pending[0] = 1'b1;
        expect_known[0] = known[read_addr];
        expect_addr[0] = read_addr;
        expect_data[0] = reference[read_addr];
      end
      if (!write_csb) begin
        writes++;
        reference[write_addr] = write_data;
        known[write_addr] = 1'b1;
      end
    end

    done = 1'b1;
  end

endmodule

// Port 0 traffic for the line and event macros
// Reads and writes land in a window of 32 words that moves now and then, so that most reads find a written word.
module port0_traffic #(
  parameter string NAME = "",
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  int                   seed,
  input  int                   cycles,
  output logic                 done,
  output int                   reads,
  output int                   writes,
  output int                   compared,
  output int                   mismatches,
  output logic                 csb,
  output logic                 web,
  output logic [ADDR_BITS-1:0] addr,
  output logic [DATA_BITS-1:0] din,
  input  logic [DATA_BITS-1:0] dout
);

  localparam int WORDS = 1 << ADDR_BITS;

  logic [DATA_BITS-1:0] reference [WORDS];
  bit                   known [WORDS];
  bit                   check_pending [2];
  bit                   expect_known [2];
  logic [ADDR_BITS-1:0] expect_addr [2];
  logic [DATA_BITS-1:0] expect_data [2];
  logic [31:0]          state;
  bit                   busy;
  int                   left;
  int                   window;

  function automatic int unsigned next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    done = 1'b0;
    reads = 0;
    writes = 0;
    compared = 0;
    mismatches = 0;
    csb = 1'b1;
    web = 1'b1;
    addr = '0;
    din = '0;
    check_pending = '{1'b0, 1'b0};
    foreach (known[word]) known[word] = 1'b0;
    busy = 1'b0;
    left = 5;
    window = 0;

    @(posedge clk);
    state = 32'h85ebca6b ^ seed;

    for (int cycle = 0; cycle < cycles + 4; cycle++) begin
      @(posedge clk);
      #1;

      // compare the read of two cycles ago
      if (check_pending[1] && expect_known[1]) begin
        compared++;
        if (dout !== expect_data[1]) begin
          mismatches++;
          $display("SRAM ERROR: %s read of address %0d returned %h, expected %h", NAME, expect_addr[1], dout, expect_data[1]);
        end
      end
      check_pending[1] = check_pending[0];
      expect_known[1] = expect_known[0];
      expect_addr[1] = expect_addr[0];
      expect_data[1] = expect_data[0];
      check_pending[0] = 1'b0;
      csb = 1'b1;
      web = 1'b1;

      // switch between bursts and gaps
      if (left == 0) begin
        busy = next_random() % 4 != 0;
        left = busy ? 20 + next_random() % 280 : 1 + next_random() % 40;
        if (busy && next_random() % 2 == 0) window = next_random() % (WORDS - 32);
      end
      left--;

      // issue a read, a write or nothing
      if (busy && cycle < cycles) begin
        case (next_random() % 3)
          0: begin
            csb = 1'b0;
            web = 1'b1;
            addr = ADDR_BITS'(window + next_random() % 32);
            reads++;
            check_pending[0] = 1'b1;
            expect_known[0] = known[addr];
            expect_addr[0] = addr;
            expect_data[0] = reference[addr];
          end
          1: begin
            csb = 1'b0;
            web = 1'b0;
            addr = ADDR_BITS'(window + next_random() % 32);
            din = DATA_BITS'(next_random());
            writes++;
            reference[addr] = din;
            known[addr] = 1'b1;
          end
          default: begin
          end
        endcase
      end
    end

    done = 1'b1;
  end

endmodule
