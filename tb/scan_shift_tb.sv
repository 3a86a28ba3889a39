// Scan shift through every chain of the stitched netlist, one clock per chain.
`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int CHAINS = 13;
  localparam int MARGIN = 16;

  // The clocks keep their functional periods rather than the common shift
  // period, so a flop stitched into a chain of another domain corrupts it.
  localparam realtime CORE_PERIOD = 12.549;
  localparam realtime RCLK_PERIOD = 18.821;
  localparam realtime PCLK_PERIOD = 20.0;

  // CLOCKS
  logic       core_clk = 1'b0;
  logic [3:0] rclk = '0;
  logic       pclk = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(PCLK_PERIOD / 2) pclk = !pclk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rclk
    initial begin
      #(RCLK_PERIOD * (lane + 1) / 5);
      forever #(RCLK_PERIOD / 2) rclk[lane] = !rclk[lane];
    end
  end

  // DUT
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  xcor u_dut (
    .rclk0        (rclk[0]),
    .rclk1        (rclk[1]),
    .rclk2        (rclk[2]),
    .rclk3        (rclk[3]),
    .rst_rclk0_n  (1'b1),
    .rst_rclk1_n  (1'b1),
    .rst_rclk2_n  (1'b1),
    .rst_rclk3_n  (1'b1),
    .lane0_data   (32'd0),
    .lane1_data   (32'd0),
    .lane2_data   (32'd0),
    .lane3_data   (32'd0),
    .lane0_k      (4'd0),
    .lane1_k      (4'd0),
    .lane2_k      (4'd0),
    .lane3_k      (4'd0),
    .lane0_err    (1'b0),
    .lane1_err    (1'b0),
    .lane2_err    (1'b0),
    .lane3_err    (1'b0),
    .core_clk     (core_clk),
    .rst_core_n   (1'b1),
    .trace_tdata  (),
    .trace_tvalid (),
    .trace_tready (1'b0),
    .pclk         (pclk),
    .rst_pclk_n   (1'b1),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERN
  // Zeros flush the chain, a single one walks through it, and an
  // alternating stretch follows. Each part is the chain's length plus the
  // margin, so the walking one is still found on a chain somewhat longer
  // than its report says.
  function automatic bit pattern_bit(int cycle, int span);
    if (cycle < span) begin
      return 1'b0;
    end else if (cycle == span) begin
      return 1'b1;
    end else if (cycle < 2 * span) begin
      return 1'b0;
    end else if (cycle < 3 * span) begin
      return cycle[0];
    end
    return 1'b0;
  endfunction

  // CHAINS
  int  expected [CHAINS];
  int  latency [CHAINS];
  int  mismatches [CHAINS];
  bit  finished [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock;

    if (chain < 8) begin : g_core
      assign clock = core_clk;
    end else if (chain < 12) begin : g_lane
      assign clock = rclk[chain - 8];
    end else begin : g_pclk
      assign clock = pclk;
    end

    initial begin
      int length;
      int span;
      int cycles;
      bit observed [];

      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length) || length <= 0) begin
        length = 0;
      end
      expected[chain] = length;
      latency[chain] = -1;
      span = length + MARGIN;
      cycles = 4 * span;
      observed = new[cycles];

      // The output is read half a cycle after each rising edge, and the next
      // bit is put on the input at the same time.
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clock);
        observed[cycle] = scan_out[chain];
        scan_in[chain] = pattern_bit(cycle, span);
      end

      for (int cycle = span + 1; cycle < cycles; cycle++) begin
        if (observed[cycle]) begin
          latency[chain] = cycle - span;
          break;
        end
      end
      mismatches[chain] = 0;
      for (int cycle = 0; cycle + length < cycles; cycle++) begin
        if (observed[cycle + length] != pattern_bit(cycle, span)) begin
          mismatches[chain]++;
        end
      end
      finished[chain] = 1'b1;
    end
  end

  // REPORT
  initial begin
    int passed;
    int failed;
    string clock_name;

    wait (finished.and() == 1'b1);
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      clock_name = chain < 8 ? "core_clk" : chain < 12 ? $sformatf("rclk%0d", chain - 8) : "pclk";
      good = expected[chain] > 0 && latency[chain] == expected[chain] && mismatches[chain] == 0;
      $display("chain %2d  length %4d  walking one after %4d cycles  %4d mismatches  %s  %s",
               chain, expected[chain], latency[chain], mismatches[chain], good ? "pass" : "FAIL",
               clock_name);
      if (good) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("scan-shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift failed on %0d chains", failed);
    end
    $finish;
  end

endmodule
