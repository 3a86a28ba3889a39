// Core time counter and the per-lane Gray copies of its low half.
module timebase
  import xcor_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  output logic [47:0]          now,
  output logic [3:0][15:0]     lane_time_gray
);

  // TIME COUNTER
  logic [15:0] low_next;
  logic        low_wrap;

  assign low_next = now[15:0] + 16'd1;
  assign low_wrap = &now[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now[15:0] <= low_next;
      if (low_wrap) begin
        now[47:16] <= now[47:16] + 32'd1;
      end
    end
  end

  // GRAY COPIES
  // Each lane gets its own register, placed beside its synchronizer. The four
  // hold the same value, so synthesis must keep them apart and never merge them.
  logic [15:0] gray_next;

  assign gray_next = low_next ^ (low_next >> 1);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_time_gray[lane] <= '0;
      end else begin
        lane_time_gray[lane] <= gray_next;
      end
    end
  end

endmodule
