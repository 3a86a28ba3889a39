// Reset synchronizer with asynchronous assertion and two-flop release.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // test_mode keeps every flop it feeds out of reset during scan
  assign rst_out_n = stage[1] | test_mode;

endmodule
