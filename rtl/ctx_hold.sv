// One-entry holding register that keeps a request until the arbiter takes it.
module ctx_hold #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  input  logic             take,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             held;
  logic [WIDTH-1:0] held_data;
  logic             load;

  // OFFER
  assign out_valid = held || in_valid;
  assign out_data = held ? held_data : in_data;

  // STORE
  // A new request is kept when it is not taken at once, or when it arrives
  // in the cycle that the held one leaves.
  assign load = in_valid && (held ? take : !take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (load) begin
      held <= 1'b1;
    end else if (take) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_data <= in_data;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(held && !take && in_valid))
    else $error("%m: request arrived while the holding register was full");
`endif

endmodule
