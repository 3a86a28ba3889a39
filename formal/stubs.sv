// Clock gate and context bank for the proof: the gate passes every edge, the bank reads free data.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

module sram_512x32 (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_index,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_index,
  output logic [31:0] read_data
);

  (* anyseq *) logic [31:0] free_data;

  assign read_data = free_data;

endmodule
