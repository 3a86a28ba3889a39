// Four-state reset check of a netlist: no control output is unknown once reset has acted.
`timescale 1ns / 1ps
module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 12.549;
  localparam realtime RCLK_PERIOD = 18.821;
  localparam realtime PCLK_PERIOD = 20.0;
  localparam int RESET_CYCLES = 16;     // pclk cycles with every reset asserted
  localparam int READY_TIMEOUT = 2000;  // pclk cycles for core_ready
  localparam int ACCESS_TIMEOUT = 64;   // pclk cycles for apb_pready
  localparam int REPORT_LIMIT = 4;      // unknown samples printed per output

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
  logic         rst_core_n = 1'b0;
  logic         rst_pclk_n = 1'b0;
  logic [3:0]   rst_rclk_n = '0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [127:0] trace_tdata;
  logic         trace_tvalid;
  logic [12:0]  scan_out;

  xcor u_dut (
    .rclk0        (rclk[0]),
    .rclk1        (rclk[1]),
    .rclk2        (rclk[2]),
    .rclk3        (rclk[3]),
    .rst_rclk0_n  (rst_rclk_n[0]),
    .rst_rclk1_n  (rst_rclk_n[1]),
    .rst_rclk2_n  (rst_rclk_n[2]),
    .rst_rclk3_n  (rst_rclk_n[3]),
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
    .rst_core_n   (rst_core_n),
    .trace_tdata  (trace_tdata),
    .trace_tvalid (trace_tvalid),
    .trace_tready (1'b1),
    .pclk         (pclk),
    .rst_pclk_n   (rst_pclk_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (13'd0),
    .scan_out     (scan_out)
  );

  // CHECKS
  // Outputs are sampled half a cycle after each rising edge of their own
  // clock, from the point where every reset has been asserted for a while.
  typedef enum int {
    TRACE_TVALID,
    TRACE_TDATA,
    APB_PREADY,
    APB_PSLVERR,
    APB_PRDATA,
    SCAN_OUT_FIRST
  } output_check_e;

  localparam int CHECKS = SCAN_OUT_FIRST + 13;

  bit checking = 1'b0;
  int samples [CHECKS];
  int unknowns [CHECKS];
  int failed_steps = 0;

  function automatic string check_name(int check);
    case (check)
      TRACE_TVALID: return "trace_tvalid";
      TRACE_TDATA: return "trace_tdata (valid)";
      APB_PREADY: return "apb_pready";
      APB_PSLVERR: return "apb_pslverr";
      APB_PRDATA: return "apb_prdata (read access)";
      default: return $sformatf("scan_out[%0d]", check - SCAN_OUT_FIRST);
    endcase
  endfunction

  function automatic void sample(int check, bit unknown);
    samples[check]++;
    if (unknown) begin
      unknowns[check]++;
      if (unknowns[check] <= REPORT_LIMIT) begin
        $display("%t  %s is unknown", $realtime, check_name(check));
      end
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      sample(TRACE_TVALID, $isunknown(trace_tvalid));
      if (trace_tvalid === 1'b1) begin
        sample(TRACE_TDATA, $isunknown(trace_tdata));
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample(APB_PREADY, $isunknown(apb_pready));
      sample(APB_PSLVERR, $isunknown(apb_pslverr));
      if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1) begin
        sample(APB_PRDATA, $isunknown(apb_prdata));
      end
    end
  end

  for (genvar chain = 0; chain < 13; chain++) begin : g_scan_out
    wire clock;

    if (chain < 8) begin : g_core
      assign clock = core_clk;
    end else if (chain < 12) begin : g_lane
      assign clock = rclk[chain - 8];
    end else begin : g_pclk
      assign clock = pclk;
    end

    always @(negedge clock) begin
      if (checking) begin
        sample(SCAN_OUT_FIRST + chain, $isunknown(scan_out[chain]));
      end
    end
  end

  // APB ACCESS
  // Inputs change 1 ns after a rising edge, and pready is looked at then,
  // which is the value the next rising edge takes.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output bit done);
    @(posedge pclk);
    #1;
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    done = 1'b0;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT && !done; cycle++) begin
      #0.5;
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
      end
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic expect_read(string name, logic [11:0] address, logic [31:0] value, bit error_expected);
    logic [31:0] read_data;
    logic error;
    bit done;

    apb_access(1'b0, address, '0, read_data, error, done);
    if (!done || read_data !== value || error !== error_expected) begin
      failed_steps++;
      $display("%t  read %s (0x%03h): %s data %h, pslverr %b, expected %h, %b  FAIL", $realtime,
               name, address, done ? "completed" : "no apb_pready,", read_data, error, value,
               error_expected);
    end else begin
      $display("%t  read %s (0x%03h): %h, pslverr %b", $realtime, name, address, read_data, error);
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] read_data;
    logic error;
    bit done;
    realtime start;
    int passed;
    int failed;

    repeat (RESET_CYCLES) @(posedge pclk);
    checking = 1'b1;

    // Releases are staggered and fall at no particular phase of each clock.
    for (int lane = 0; lane < 4; lane++) begin
      #(RCLK_PERIOD * 0.7);
      rst_rclk_n[lane] = 1'b1;
    end
    #(PCLK_PERIOD * 1.3);
    rst_pclk_n = 1'b1;
    #(CORE_PERIOD * 2.4);
    rst_core_n = 1'b1;

    expect_read("ID", 12'h000, 32'h5843_4F52, 1'b0);
    expect_read("CONTROL", 12'h004, 32'h0000_0000, 1'b0);

    // A core register before core_ready completes in error.
    apb_access(1'b0, 12'h020, '0, read_data, error, done);
    $display("%t  read WINDOW before core_ready: %s, pslverr %b", $realtime,
             done ? "completed" : "no apb_pready", error);

    read_data = '0;
    start = $realtime;
    while ($realtime - start < READY_TIMEOUT * PCLK_PERIOD && read_data[0] !== 1'b1) begin
      apb_access(1'b0, 12'h008, '0, read_data, error, done);
      repeat (6) @(posedge pclk);
    end
    if (read_data[0] === 1'b1) begin
      $display("%t  core_ready seen in STATUS", $realtime);
    end else begin
      failed_steps++;
      $display("%t  core_ready not seen within %0d pclk cycles, STATUS %h  FAIL", $realtime,
               READY_TIMEOUT, read_data);
    end

    expect_read("WINDOW", 12'h020, 32'h0000_7FFF, 1'b0);
    apb_access(1'b1, 12'h010, 32'h0000_0005, read_data, error, done);
    $display("%t  write LANE_OFFSET0: %s, pslverr %b", $realtime,
             done ? "completed" : "no apb_pready", error);
    expect_read("LANE_OFFSET0", 12'h010, 32'h0000_0005, 1'b0);
    expect_read("FRAMES0", 12'h050, 32'h0000_0000, 1'b0);

    repeat (64) @(posedge pclk);
    checking = 1'b0;

    // REPORT
    passed = 0;
    failed = 0;
    for (int check = 0; check < CHECKS; check++) begin
      bit good;
      good = unknowns[check] == 0 && (samples[check] > 0 || check == TRACE_TDATA);
      $display("%6d samples %6d unknown  %s  %s", samples[check], unknowns[check],
               good ? "pass" : "FAIL", check_name(check));
      if (good) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("register accesses: %0d failed", failed_steps);
    $display("outputs: %0d passed, %0d failed", passed, failed);
    if (failed > 0 || failed_steps > 0) begin
      $error("unknown outputs or failed accesses after reset");
    end
    $finish;
  end

endmodule
