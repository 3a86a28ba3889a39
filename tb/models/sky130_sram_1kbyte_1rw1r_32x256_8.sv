// Simulation model of the 256x32 dual-port SRAM macro, one write-or-read port and one read port.
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [256];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [7:0]  addr1_reg;
  logic [31:0] merged;
  logic        collision;

  // INPUT REGISTERS
  always_ff @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
  end

  always_ff @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
  end

  // PORT 0
  always_comb begin
    merged = mem[addr0_reg];
    for (int part = 0; part < 4; part++) begin
      if (wmask0_reg[part]) begin
        merged[part*8 +: 8] = din0_reg[part*8 +: 8];
      end
    end
  end

  always_ff @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      mem[addr0_reg] <= merged;
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= mem[addr0_reg];
    end
  end

  // PORT 1
  // A read of the word that port 0 writes at the same edge is undefined in
  // the macro. Return the inverted old word so that missing forwarding shows
  // in two-state simulation too.
  assign collision = !csb0_reg && !web0_reg && (addr0_reg == addr1_reg);

  always_ff @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= collision ? ~mem[addr1_reg] : mem[addr1_reg];
    end
  end

endmodule
