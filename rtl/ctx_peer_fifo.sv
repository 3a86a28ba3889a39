// Four-entry queue that merges peer writes and unlinks into the engine's peer port in arrival order.
module ctx_peer_fifo
  import xcor_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  peer_req_t peer_write,
  input  peer_req_t unlink_in,
  input  logic      take,
  output peer_req_t head
);

  localparam int DEPTH = 4;

  peer_req_t        entry [DEPTH];
  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic [1:0]       pushes;
  peer_req_t        first;
  logic             popped;

  // PUSH
  // A peer write and an unlink in the same cycle both enter, the peer write first.
  assign pushes = {1'b0, peer_write.valid} + {1'b0, unlink_in.valid};
  assign first = peer_write.valid ? peer_write : unlink_in;
  assign popped = take && (count != 3'd0);

  always_ff @(posedge clk) begin
    if (pushes != 2'd0) begin
      entry[write_pointer] <= first;
    end
    if (pushes == 2'd2) begin
      entry[write_pointer + 2'd1] <= unlink_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + pushes;
      read_pointer <= read_pointer + {1'b0, popped};
      count <= count + {1'b0, pushes} - {2'b0, popped};
    end
  end

  // HEAD
  always_comb begin
    head = entry[read_pointer];
    head.valid = count != 3'd0;
  end

  // CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) {1'b0, count} + {2'b0, pushes} <= 4'(DEPTH) + {3'b0, popped})
    else $error("%m: peer queue overflow");
`endif

endmodule
