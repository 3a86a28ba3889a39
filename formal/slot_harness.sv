// One context engine with both of its parsers, driven from free inputs.
module slot_harness
  import xcor_pkg::*;
#(
  parameter bit SIDE = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  lane_word_t  word_even,
  input  lane_word_t  word_odd,
  input  logic        cut_even,
  input  logic        cut_odd,
  input  logic [31:0] now,
  input  peer_req_t   peer_write,
  input  peer_req_t   unlink_in
);

  // RESET
  // The run starts in reset, and a core reset may come again at any edge.
  logic first_cycle = 1'b1;

  always @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always @* begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // PARSERS AND ENGINE
  ctx_result_t result;
  ctx_req_t    req_even;
  ctx_req_t    req_odd;
  corr_req_t   corr_even;
  corr_req_t   corr_odd;
  frame_desc_t desc_even;
  frame_desc_t desc_odd;
  peer_req_t   unlink_out;
  logic        sweep_done;
  logic [1:0]  frame_count;
  logic [1:0]  error_count;
  logic        evict_count;
  logic        peer_drop_count;

  frame_parser #(
    .LANE (2 * SIDE)
  ) u_parser_even (
    .clk         (clk),
    .rst_n       (rst_n),
    .word        (word_even),
    .cut         (cut_even),
    .now         (now),
    .ctx_result  (result),
    .ctx_req     (req_even),
    .corr_req    (corr_even),
    .desc        (desc_even),
    .frame_count (frame_count[0]),
    .error_count (error_count[0])
  );

  frame_parser #(
    .LANE (2 * SIDE + 1)
  ) u_parser_odd (
    .clk         (clk),
    .rst_n       (rst_n),
    .word        (word_odd),
    .cut         (cut_odd),
    .now         (now),
    .ctx_result  (result),
    .ctx_req     (req_odd),
    .corr_req    (corr_odd),
    .desc        (desc_odd),
    .frame_count (frame_count[1]),
    .error_count (error_count[1])
  );

  context_engine #(
    .SIDE (SIDE)
  ) u_engine (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .req_even        (req_even),
    .req_odd         (req_odd),
    .peer_write      (peer_write),
    .unlink_in       (unlink_in),
    .result          (result),
    .unlink_out      (unlink_out),
    .sweep_done      (sweep_done),
    .evict_count     (evict_count),
    .peer_drop_count (peer_drop_count)
  );

  // LANE WORDS
  // The lanes hold every word back until core_ready, which rises only after
  // the sweeps, so no word reaches a parser before its engine is swept.
  always @* begin
    if (!sweep_done) begin
      assume (!word_even.valid && !word_odd.valid);
    end
  end

endmodule
