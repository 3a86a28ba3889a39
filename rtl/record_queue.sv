// Trace record queue with clock-gated storage, ahead of the skid buffer at the trace port.
module record_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 128
) (
  input  logic             clk,
  // The checks below also use the reset as a condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  assign head_valid = (count != '0);
  assign full = (count == (POINTER_BITS + 1)'(DEPTH));

  // STORAGE
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk) begin
      stored <= push_data;
    end

    assign storage[slot] = stored;
  end

  assign head_data = storage[read_pointer];

  // CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(push && full && !pop))
    else $error("%m: push into a full queue");
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_valid))
    else $error("%m: pop from an empty queue");
`endif

endmodule
