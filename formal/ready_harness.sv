// Register core and one lane's read side, driven from free inputs.
module ready_harness
  import xcor_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      pclk_reset_flag,
  input  logic [3:0]                                control,
  input  logic                                      req_toggle,
  input  logic [5:0]                                req_addr,
  input  logic [14:0]                               req_wdata,
  input  logic                                      req_write,
  input  logic                                      req_load,
  input  logic                                      sweeps_done,
  input  logic                                      lane_running,
  input  logic [4:0]                                write_gray,
  input  logic [LANE_BUFFER_DEPTH-1:0][53:0]        storage
);

  // RESET
  logic first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // SWEEPS
  // Each sweep_done is set once after a core reset and then holds.
  logic sweeps_seen;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweeps_seen <= 1'b0;
    end else begin
      sweeps_seen <= sweeps_done;
    end
  end

  always @* begin
    if (rst_n && sweeps_seen) begin
      assume (sweeps_done);
    end
  end

  // UNITS
  logic                              ack_toggle;
  logic [15:0]                       resp_data;
  logic                              resp_ok;
  logic                              core_reset_flag;
  logic [3:0]                        lane_enable;
  logic [LANES-1:0][OFFSET_BITS-1:0] lane_offset;
  logic [WINDOW_BITS-1:0]            window;
  logic                              core_ready;
  logic [4:0]                        read_gray;
  lane_word_t                        word;
  logic                              cut;
  logic                              drop;

  regs_core u_regs (
    .core_clk          (clk),
    .core_rst_n        (rst_n),
    .pclk_reset_flag   (pclk_reset_flag),
    .control           (control),
    .req_toggle        (req_toggle),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_write         (req_write),
    .req_load          (req_load),
    .ack_toggle        (ack_toggle),
    .resp_data         (resp_data),
    .resp_ok           (resp_ok),
    .core_reset_flag   (core_reset_flag),
    .sweeps_done       (sweeps_done),
    .lane_drop_count   (4'b0),
    .frame_count       (4'b0),
    .error_count       (4'b0),
    .evict_count       (2'b0),
    .peer_drop_count   (2'b0),
    .pair_count        (1'b0),
    .overwrite_count   (1'b0),
    .record_drop_count (1'b0),
    .lane_enable       (lane_enable),
    .lane_offset       (lane_offset),
    .window            (window),
    .core_ready        (core_ready)
  );

  lane_read_side #(
    .DEPTH        (LANE_BUFFER_DEPTH),
    .POINTER_BITS (5),
    .ENTRY_BITS   (54)
  ) u_read (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_running (lane_running),
    .write_gray   (write_gray),
    .storage      (storage),
    .read_gray    (read_gray),
    .now          (48'd0),
    .offset       (lane_offset[2]),
    .enable       (lane_enable[2]),
    .core_ready   (core_ready),
    .word         (word),
    .cut          (cut),
    .drop         (drop)
  );

  // NO WORD BEFORE THE SWEEPS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!word.valid || sweeps_done);
      cover (word.valid);
    end
  end

endmodule
