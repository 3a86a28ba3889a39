// Lane front end: write side in rclk, asynchronous buffer and release stage in core_clk.
module lane_frontend
  import xcor_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        rclk,
  input  logic        rst_rclk_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_k,
  input  logic        lane_err,
  input  logic [15:0] time_gray,
  input  logic        core_clk,
  // The core reset is also data to the write side's synchronizer.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [47:0] now,
  input  logic [7:0]  offset,
  input  logic        enable,
  input  logic        core_ready,
  output lane_word_t  word,
  output logic        cut,
  output logic        drop
);

  localparam int DEPTH = LANE_BUFFER_DEPTH;
  localparam int POINTER_BITS = $clog2(2 * DEPTH);
  localparam int ENTRY_BITS = 54;

  // RESETS
  // Each side clears synchronously while it sees the other side in reset.
  // The core side sees the write side's running flag, which also drops while
  // the write side sees a core reset.
  logic lane_rst_n;
  logic core_running;
  logic lane_running;

  reset_sync u_rst_lane (
    .clk       (rclk),
    .rst_in_n  (rst_rclk_n),
    .test_mode (test_mode),
    .rst_out_n (lane_rst_n)
  );

  sync_bit u_core_seen (
    .clk   (rclk),
    .rst_n (lane_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sync_bit u_lane_seen (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (core_running),
    .q     (lane_running)
  );

  // BUFFER
  logic [POINTER_BITS-1:0]          write_gray;
  logic [POINTER_BITS-1:0]          read_gray;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] storage;

  lane_write_side #(
    .DEPTH        (DEPTH),
    .POINTER_BITS (POINTER_BITS),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_write (
    .rclk         (rclk),
    .rst_n        (lane_rst_n),
    .scan_en      (scan_en),
    .core_running (core_running),
    .lane_data    (lane_data),
    .lane_k       (lane_k),
    .lane_err     (lane_err),
    .time_gray    (time_gray),
    .read_gray    (read_gray),
    .write_gray   (write_gray),
    .storage      (storage)
  );

  lane_read_side #(
    .DEPTH        (DEPTH),
    .POINTER_BITS (POINTER_BITS),
    .ENTRY_BITS   (ENTRY_BITS)
  ) u_read (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .lane_running (lane_running),
    .write_gray   (write_gray),
    .storage      (storage),
    .read_gray    (read_gray),
    .now          (now),
    .offset       (offset),
    .enable       (enable),
    .core_ready   (core_ready),
    .word         (word),
    .cut          (cut),
    .drop         (drop)
  );

endmodule
