// Top level of the exchange correlator: resets, units and their wiring.
module xcor
  import xcor_pkg::*;
(
  input  logic         rclk0,
  input  logic         rclk1,
  input  logic         rclk2,
  input  logic         rclk3,
  input  logic         rst_rclk0_n,
  input  logic         rst_rclk1_n,
  input  logic         rst_rclk2_n,
  input  logic         rst_rclk3_n,
  input  logic [31:0]  lane0_data,
  input  logic [31:0]  lane1_data,
  input  logic [31:0]  lane2_data,
  input  logic [31:0]  lane3_data,
  input  logic [3:0]   lane0_k,
  input  logic [3:0]   lane1_k,
  input  logic [3:0]   lane2_k,
  input  logic [3:0]   lane3_k,
  input  logic         lane0_err,
  input  logic         lane1_err,
  input  logic         lane2_err,
  input  logic         lane3_err,
  input  logic         core_clk,
  input  logic         rst_core_n,
  output logic [127:0] trace_tdata,
  output logic         trace_tvalid,
  input  logic         trace_tready,
  input  logic         pclk,
  input  logic         rst_pclk_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic pclk_rst_n;

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_rst_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_pclk_n),
    .test_mode (test_mode),
    .rst_out_n (pclk_rst_n)
  );

  // TIME
  logic [47:0]      now;
  logic [3:0][15:0] lane_time_gray;

  timebase u_time (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .now            (now),
    .lane_time_gray (lane_time_gray)
  );

  // CONFIGURATION AND STATUS
  logic [3:0]      lane_enable;
  logic [3:0][7:0] lane_offset;
  logic [14:0]     window;
  logic            core_ready;
  logic            sweeps_done;

  // LANES
  lane_word_t lane_word [4];
  logic [3:0] lane_cut;
  logic [3:0] lane_drop_count;

  lane_frontend #(
    .LANE (0)
  ) u_lane0 (
    .rclk       (rclk0),
    .rst_rclk_n (rst_rclk0_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .lane_data  (lane0_data),
    .lane_k     (lane0_k),
    .lane_err   (lane0_err),
    .time_gray  (lane_time_gray[0]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .now        (now),
    .offset     (lane_offset[0]),
    .enable     (lane_enable[0]),
    .core_ready (core_ready),
    .word       (lane_word[0]),
    .cut        (lane_cut[0]),
    .drop       (lane_drop_count[0])
  );

  lane_frontend #(
    .LANE (1)
  ) u_lane1 (
    .rclk       (rclk1),
    .rst_rclk_n (rst_rclk1_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .lane_data  (lane1_data),
    .lane_k     (lane1_k),
    .lane_err   (lane1_err),
    .time_gray  (lane_time_gray[1]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .now        (now),
    .offset     (lane_offset[1]),
    .enable     (lane_enable[1]),
    .core_ready (core_ready),
    .word       (lane_word[1]),
    .cut        (lane_cut[1]),
    .drop       (lane_drop_count[1])
  );

  lane_frontend #(
    .LANE (2)
  ) u_lane2 (
    .rclk       (rclk2),
    .rst_rclk_n (rst_rclk2_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .lane_data  (lane2_data),
    .lane_k     (lane2_k),
    .lane_err   (lane2_err),
    .time_gray  (lane_time_gray[2]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .now        (now),
    .offset     (lane_offset[2]),
    .enable     (lane_enable[2]),
    .core_ready (core_ready),
    .word       (lane_word[2]),
    .cut        (lane_cut[2]),
    .drop       (lane_drop_count[2])
  );

  lane_frontend #(
    .LANE (3)
  ) u_lane3 (
    .rclk       (rclk3),
    .rst_rclk_n (rst_rclk3_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .lane_data  (lane3_data),
    .lane_k     (lane3_k),
    .lane_err   (lane3_err),
    .time_gray  (lane_time_gray[3]),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .now        (now),
    .offset     (lane_offset[3]),
    .enable     (lane_enable[3]),
    .core_ready (core_ready),
    .word       (lane_word[3]),
    .cut        (lane_cut[3]),
    .drop       (lane_drop_count[3])
  );

  // PARSERS
  ctx_result_t ctx_result_a;
  ctx_result_t ctx_result_b;
  ctx_req_t    ctx_req [4];
  corr_req_t   corr_req [4];
  frame_desc_t desc [4];
  logic [3:0]  frame_count;
  logic [3:0]  error_count;

  frame_parser #(
    .LANE (0)
  ) u_parser0 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .word        (lane_word[0]),
    .cut         (lane_cut[0]),
    .now         (now[31:0]),
    .ctx_result  (ctx_result_a),
    .ctx_req     (ctx_req[0]),
    .corr_req    (corr_req[0]),
    .desc        (desc[0]),
    .frame_count (frame_count[0]),
    .error_count (error_count[0])
  );

  frame_parser #(
    .LANE (1)
  ) u_parser1 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .word        (lane_word[1]),
    .cut         (lane_cut[1]),
    .now         (now[31:0]),
    .ctx_result  (ctx_result_a),
    .ctx_req     (ctx_req[1]),
    .corr_req    (corr_req[1]),
    .desc        (desc[1]),
    .frame_count (frame_count[1]),
    .error_count (error_count[1])
  );

  frame_parser #(
    .LANE (2)
  ) u_parser2 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .word        (lane_word[2]),
    .cut         (lane_cut[2]),
    .now         (now[31:0]),
    .ctx_result  (ctx_result_b),
    .ctx_req     (ctx_req[2]),
    .corr_req    (corr_req[2]),
    .desc        (desc[2]),
    .frame_count (frame_count[2]),
    .error_count (error_count[2])
  );

  frame_parser #(
    .LANE (3)
  ) u_parser3 (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .word        (lane_word[3]),
    .cut         (lane_cut[3]),
    .now         (now[31:0]),
    .ctx_result  (ctx_result_b),
    .ctx_req     (ctx_req[3]),
    .corr_req    (corr_req[3]),
    .desc        (desc[3]),
    .frame_count (frame_count[3]),
    .error_count (error_count[3])
  );

  // CONTEXT ENGINES
  peer_req_t  peer_a;
  peer_req_t  peer_b;
  peer_req_t  unlink_a;
  peer_req_t  unlink_b;
  logic       sweep_done_a;
  logic       sweep_done_b;
  logic [1:0] evict_count;
  logic [1:0] peer_drop_count;

  context_engine #(
    .SIDE (1'b0)
  ) u_ctx_a (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_even        (ctx_req[0]),
    .req_odd         (ctx_req[1]),
    .peer_write      (peer_a),
    .unlink_in       (unlink_b),
    .result          (ctx_result_a),
    .unlink_out      (unlink_a),
    .sweep_done      (sweep_done_a),
    .evict_count     (evict_count[0]),
    .peer_drop_count (peer_drop_count[0])
  );

  context_engine #(
    .SIDE (1'b1)
  ) u_ctx_b (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .req_even        (ctx_req[2]),
    .req_odd         (ctx_req[3]),
    .peer_write      (peer_b),
    .unlink_in       (unlink_a),
    .result          (ctx_result_b),
    .unlink_out      (unlink_b),
    .sweep_done      (sweep_done_b),
    .evict_count     (evict_count[1]),
    .peer_drop_count (peer_drop_count[1])
  );

  // CORRELATOR
  corr_result_t corr_result;
  logic         sweep_done_corr;
  logic         pair_count;
  logic         overwrite_count;

  correlator u_corr (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .now             (now),
    .window          (window),
    .req0            (corr_req[0]),
    .req1            (corr_req[1]),
    .req2            (corr_req[2]),
    .req3            (corr_req[3]),
    .result          (corr_result),
    .peer_a          (peer_a),
    .peer_b          (peer_b),
    .sweep_done      (sweep_done_corr),
    .pair_count      (pair_count),
    .overwrite_count (overwrite_count)
  );

  assign sweeps_done = sweep_done_a & sweep_done_b & sweep_done_corr;

  // MERGER
  logic [2:0] record_drop_count;

  merger u_merge (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .now               (now),
    .desc0             (desc[0]),
    .desc1             (desc[1]),
    .desc2             (desc[2]),
    .desc3             (desc[3]),
    .ctx_result_a      (ctx_result_a),
    .ctx_result_b      (ctx_result_b),
    .corr_result       (corr_result),
    .trace_tdata       (trace_tdata),
    .trace_tvalid      (trace_tvalid),
    .trace_tready      (trace_tready),
    .record_drop_count (record_drop_count)
  );

  // REGISTERS
  apb_regs u_regs (
    .pclk              (pclk),
    .pclk_rst_n        (pclk_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .apb_paddr         (apb_paddr),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .sweeps_done       (sweeps_done),
    .lane_drop_count   (lane_drop_count),
    .frame_count       (frame_count),
    .error_count       (error_count),
    .evict_count       (evict_count),
    .peer_drop_count   (peer_drop_count),
    .pair_count        (pair_count),
    .overwrite_count   (overwrite_count),
    .record_drop_count (record_drop_count),
    .lane_enable       (lane_enable),
    .lane_offset       (lane_offset),
    .window            (window),
    .core_ready        (core_ready)
  );

  // SCAN
  // The chains are stitched in the layout flow, which drives scan_out and uses scan_in.
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
