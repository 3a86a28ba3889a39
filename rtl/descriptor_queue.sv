// Frame descriptors of one lane waiting in the merger for their engine and correlator results.
module descriptor_queue
  import xcor_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic         clk,
  // The checks below also use the reset as a condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,
  input  frame_desc_t  desc,
  input  ctx_result_t  ctx_result,
  input  corr_result_t corr_result,
  input  logic         pop,
  output logic         head_valid,
  output logic         head_complete,
  output record_t      head_record,
  output logic         drop
);

  localparam int DEPTH = 4;
  localparam logic [1:0] LANE_ID = LANE[1:0];

  typedef struct packed {
    logic [31:0] eof_time;
    logic [9:0]  sof_delta;
    logic [23:0] s_id;
    logic [23:0] d_id;
    logic [15:0] ox_id;
    logic [7:0]  r_ctl;
    logic        fcp_cmnd;
    logic        crc_error;
    logic        code_error;
    logic        truncated;
    logic        expect_ctx;
    logic        expect_corr;
  } entry_t;

  typedef struct packed {
    logic out_of_order;
    logic lost;
    logic new_exchange;
    logic evicted;
    logic peer_valid;
  } ctx_flags_t;

  typedef struct packed {
    logic paired;
    logic ambiguous;
  } corr_flags_t;

  // First set bit of mask in age order, starting at the head.
  function automatic logic [DEPTH-1:0] oldest(input logic [DEPTH-1:0] mask, input logic [1:0] start);
    logic [1:0] position;
    oldest = '0;
    for (int step = DEPTH - 1; step >= 0; step--) begin
      position = start + 2'(step);
      if (mask[position]) begin
        oldest = '0;
        oldest[position] = 1'b1;
      end
    end
  endfunction

  // POINTERS
  logic [DEPTH-1:0] filled;
  logic [1:0]       read_pointer;
  logic [1:0]       write_pointer;
  logic             push;

  assign push = desc.valid && !(&filled);
  assign drop = desc.valid && (&filled);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      if (push) begin
        filled[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        filled[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  // DESCRIPTOR STORAGE
  entry_t             new_entry;
  entry_t [DEPTH-1:0] entry;

  always_comb begin
    new_entry.eof_time = desc.eof_time;
    new_entry.sof_delta = desc.sof_delta;
    new_entry.s_id = desc.s_id;
    new_entry.d_id = desc.d_id;
    new_entry.ox_id = desc.ox_id;
    new_entry.r_ctl = desc.r_ctl;
    new_entry.fcp_cmnd = desc.fcp_cmnd;
    new_entry.crc_error = desc.crc_error;
    new_entry.code_error = desc.code_error;
    new_entry.truncated = desc.truncated;
    new_entry.expect_ctx = desc.expect_ctx;
    new_entry.expect_corr = desc.expect_corr;
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 2'(slot))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= new_entry;
    end

    assign entry[slot] = stored;
  end

  // RESULT MATCHING
  // Each result goes to the oldest descriptor of this lane still waiting for
  // that kind of result.
  logic [DEPTH-1:0] ctx_waiting;
  logic [DEPTH-1:0] corr_waiting;
  logic [DEPTH-1:0] ctx_apply;
  logic [DEPTH-1:0] corr_apply;
  logic             ctx_here;
  logic             corr_here;

  logic unused_fields;

  assign unused_fields = ^{desc.lane, ctx_result.index, ctx_result.generation};
  assign ctx_here = ctx_result.valid && (ctx_result.lane == LANE_ID);
  assign corr_here = corr_result.valid && (corr_result.lane == LANE_ID);

  logic [DEPTH-1:0]  ctx_done;
  logic [DEPTH-1:0]  corr_done;
  ctx_flags_t        ctx_flags [DEPTH];
  corr_flags_t       corr_flags [DEPTH];
  ctx_flags_t        ctx_arrived;
  corr_flags_t       corr_arrived;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      ctx_waiting[slot] = filled[slot] && entry[slot].expect_ctx && !ctx_done[slot];
      corr_waiting[slot] = filled[slot] && entry[slot].expect_corr && !corr_done[slot];
    end
  end

  assign ctx_apply = ctx_here ? oldest(ctx_waiting, read_pointer) : '0;
  assign corr_apply = corr_here ? oldest(corr_waiting, read_pointer) : '0;

  assign ctx_arrived.out_of_order = ctx_result.out_of_order;
  assign ctx_arrived.lost = ctx_result.lost;
  assign ctx_arrived.new_exchange = ctx_result.new_exchange;
  assign ctx_arrived.evicted = ctx_result.evicted;
  assign ctx_arrived.peer_valid = ctx_result.peer_valid;
  assign corr_arrived.paired = corr_result.paired;
  assign corr_arrived.ambiguous = corr_result.ambiguous;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (push && (write_pointer == 2'(slot))) begin
        ctx_done[slot] <= 1'b0;
        corr_done[slot] <= 1'b0;
        ctx_flags[slot] <= '0;
        corr_flags[slot] <= '0;
      end else begin
        if (ctx_apply[slot]) begin
          ctx_done[slot] <= 1'b1;
          ctx_flags[slot] <= ctx_arrived;
        end
        if (corr_apply[slot]) begin
          corr_done[slot] <= 1'b1;
          corr_flags[slot] <= corr_arrived;
        end
      end
    end
  end

  // HEAD
  // A result for the head is used in the cycle it arrives, so the record can
  // leave at once.
  entry_t      head;
  ctx_flags_t  head_ctx;
  corr_flags_t head_corr;
  logic        head_ctx_done;
  logic        head_corr_done;
  logic        head_clean;

  assign head = entry[read_pointer];
  assign head_valid = filled[read_pointer];
  assign head_ctx_done = ctx_done[read_pointer] || ctx_apply[read_pointer];
  assign head_corr_done = corr_done[read_pointer] || corr_apply[read_pointer];
  assign head_ctx = ctx_apply[read_pointer] ? ctx_arrived : ctx_flags[read_pointer];
  assign head_corr = corr_apply[read_pointer] ? corr_arrived : corr_flags[read_pointer];
  assign head_complete = head_valid && (!head.expect_ctx || head_ctx_done) && (!head.expect_corr || head_corr_done);
  assign head_clean = !head.crc_error && !head.code_error && !head.truncated;

  always_comb begin
    head_record.eof_time = head.eof_time;
    head_record.sof_delta = head.sof_delta;
    head_record.lane = LANE_ID;
    head_record.s_id = head.s_id;
    head_record.d_id = head.d_id;
    head_record.ox_id = head.ox_id;
    head_record.r_ctl = head.r_ctl;
    head_record.fcp_cmnd = head_clean && head.fcp_cmnd;
    head_record.crc_error = head.crc_error;
    head_record.code_error = head.code_error;
    head_record.truncated = head.truncated;
    head_record.out_of_order = head_clean && head.expect_ctx && head_ctx.out_of_order;
    head_record.lost = head_clean && head.expect_ctx && head_ctx.lost;
    head_record.new_exchange = head_clean && head.expect_ctx && head_ctx.new_exchange;
    head_record.evicted = head_clean && head.expect_ctx && head_ctx.evicted;
    head_record.peer_valid = head_clean && head.expect_ctx && head_ctx.peer_valid;
    head_record.paired = head_clean && head.expect_corr && head_corr.paired;
    head_record.ambiguous = head_clean && head.expect_corr && head_corr.ambiguous;
    head_record.loss = 1'b0;
  end

  // CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(ctx_here && (ctx_waiting == '0)))
    else $error("%m: context result for lane %0d with no descriptor waiting", LANE);
  assert property (@(posedge clk) disable iff (!rst_n) !(corr_here && (corr_waiting == '0)))
    else $error("%m: correlator result for lane %0d with no descriptor waiting", LANE);
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !head_complete))
    else $error("%m: incomplete descriptor popped");
`endif

endmodule
