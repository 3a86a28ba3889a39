// Outstanding context results of one parser, bound into frame_parser for the proof.
module slot_check (
  input logic       clk,
  input logic       rst_n,
  input logic       push_request,
  input logic       result_here,
  input logic [1:0] pending
);

  // SECOND SLOT
  always @(posedge clk) begin
    if (rst_n) begin
      assert (pending != 2'd2);
      assert (!(push_request && !result_here && (pending == 2'd1)));
    end
  end

endmodule

bind frame_parser slot_check u_slot_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .push_request (push_request),
  .result_here  (result_here),
  .pending      (pending)
);
