// Simulation model of the 512x32 dual-port SRAM macro, one write-or-read port and one read port.

// Read to write-back loop of the context banks, gathered over every instance.
package sram_probe_pkg;
  bit     armed = 0;           // set by a bench once the sweeps are done
  int     loop_max = 0;
  int     loop_min = 0;
  longint loops = 0;
  longint stale_reads = 0;     // reads never written back, as after a core reset
  longint adjacent_reads = 0;  // reads of one word at consecutive edges

  function automatic void record_loop(int cycles);
    loop_max = (loops == 0 || cycles > loop_max) ? cycles : loop_max;
    loop_min = (loops == 0 || cycles < loop_min) ? cycles : loop_min;
    loops++;
  endfunction
endpackage

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [512];

  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [8:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [8:0]  addr1_reg;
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

  // LOOP PROBE
  // The context engines read a word on port 1 and write it back on port 0,
  // and both ports share one clock. A write closes the oldest open read of its
  // word, and the loop runs from the cycle that ends at the read edge to the
  // cycle that ends at the write edge. Reads open for more than 16 edges are
  // dropped, since an engine's pipeline is flushed by a core reset.
  localparam int STALE_EDGES = 16;

  longint edge_count = 0;
  longint open_reads [int][$];
  longint last_read [int];

  always @(posedge clk1) begin
    edge_count++;
    if (sram_probe_pkg::armed && csb0 === 1'b0 && web0 === 1'b0 && !$isunknown(addr0)) begin
      while (open_reads.exists(int'(addr0)) && open_reads[int'(addr0)].size() > 0
             && edge_count - open_reads[int'(addr0)][0] > STALE_EDGES) begin
        void'(open_reads[int'(addr0)].pop_front());
        sram_probe_pkg::stale_reads++;
      end
      if (open_reads.exists(int'(addr0)) && open_reads[int'(addr0)].size() > 0) begin
        sram_probe_pkg::record_loop(int'(edge_count - open_reads[int'(addr0)].pop_front()) + 1);
      end
    end
    if (sram_probe_pkg::armed && csb1 === 1'b0 && !$isunknown(addr1)) begin
      if (last_read.exists(int'(addr1)) && last_read[int'(addr1)] == edge_count - 1) begin
        sram_probe_pkg::adjacent_reads++;
      end
      last_read[int'(addr1)] = edge_count;
      open_reads[int'(addr1)].push_back(edge_count);
    end
  end

endmodule
