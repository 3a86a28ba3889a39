// Time-ordered merge of the four lanes' frame descriptors into trace records, with record queue and trace skid buffer.
module merger
  import xcor_pkg::*;
(
  input  logic         clk,
  // The checks below also use the reset as a condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,
  input  logic [47:0]  now,
  input  frame_desc_t  desc0,
  input  frame_desc_t  desc1,
  input  frame_desc_t  desc2,
  input  frame_desc_t  desc3,
  input  ctx_result_t  ctx_result_a,
  input  ctx_result_t  ctx_result_b,
  input  corr_result_t corr_result,
  output logic [127:0] trace_tdata,
  output logic         trace_tvalid,
  input  logic         trace_tready,
  output logic [2:0]   record_drop_count
);

  localparam logic [31:0] RELEASE_AGE = 32'(RELEASE_LATENCY + 2);

  // LANE QUEUES
  frame_desc_t [LANES-1:0] desc;
  ctx_result_t [LANES-1:0] lane_ctx_result;
  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0]        head_complete;
  record_t [LANES-1:0]     head_record;
  logic [LANES-1:0]        desc_drop;
  logic [LANES-1:0]        leave;

  assign desc = {desc3, desc2, desc1, desc0};
  assign lane_ctx_result = {ctx_result_b, ctx_result_b, ctx_result_a, ctx_result_a};

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    descriptor_queue #(
      .LANE (lane)
    ) u_queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .desc          (desc[lane]),
      .ctx_result    (lane_ctx_result[lane]),
      .corr_result   (corr_result),
      .pop           (leave[lane]),
      .head_valid    (head_valid[lane]),
      .head_complete (head_complete[lane]),
      .head_record   (head_record[lane]),
      .drop          (desc_drop[lane])
    );
  end

  // HEAD ORDER
  // Times compare as 32-bit modular differences. later_first[i][j], for i
  // below j, says that lane j's head has the strictly earlier EOF.
  logic [31:0]            head_time [LANES];
  logic [LANES-1:0][LANES-1:0] later_first;
  logic [LANES-1:0]       first;

  always_comb begin
    later_first = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      head_time[lane] = head_record[lane].eof_time;
    end
    for (int low = 0; low < LANES; low++) begin
      for (int high = low + 1; high < LANES; high++) begin
        later_first[low][high] = (head_time[high] - head_time[low]) >> 31 != 32'd0;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane] = head_valid[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          first[lane] = first[lane] && (!head_valid[other] || later_first[other][lane]);
        end else if (other > lane) begin
          first[lane] = first[lane] && (!head_valid[other] || !later_first[lane][other]);
        end
      end
    end
  end

  // RELEASE
  // release_mark is now - RELEASE_LATENCY - 3, registered from the previous
  // cycle's now. This keeps the adder off the head path and relies on now
  // advancing by one every cycle from 0 after reset.
  logic [31:0]      release_mark;
  logic [LANES-1:0] settled;
  logic             all_present;

  logic unused_time;

  assign unused_time = ^now[47:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_mark <= 32'h0 - RELEASE_AGE - 32'd1;
    end else begin
      release_mark <= now[31:0] - RELEASE_AGE;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      settled[lane] = ((release_mark - head_time[lane]) >> 31) == 32'd0;
    end
  end

  assign all_present = &head_valid;
  assign leave = first & head_complete & (all_present ? '1 : settled);

  // RECORD
  record_t record;
  logic    record_write;

  always_comb begin
    record = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      record = record | (first[lane] ? head_record[lane] : '0);
    end
  end

  assign record_write = |leave;

  // DROPPED DESCRIPTORS
  // A descriptor dropped at a full lane queue keeps its time here until a
  // record that follows it in (eof_time, lane) order is written, which then
  // carries loss. A kept time with no record before it that is settled, or
  // that every lane's head follows, passes its loss to the next record. The
  // times are 16-bit, since a kept time lives only until the records before
  // it have left.
  localparam int KEPT = 4;

  logic [LANES-1:0][KEPT-1:0]       kept_valid;
  logic [LANES-1:0][KEPT-1:0][15:0] kept_time;
  logic [LANES-1:0][KEPT-1:0]       kept_first;
  logic [LANES-1:0][KEPT-1:0]       kept_done;
  logic [LANES-1:0][KEPT-1:0]       kept_free;
  logic [LANES-1:0][KEPT-1:0]       kept_take;
  logic [LANES-1:0][KEPT-1:0][15:0] kept_ahead;
  logic [LANES-1:0][KEPT-1:0][15:0] kept_age;
  logic                             kept_loss;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < KEPT; slot++) begin
        kept_ahead[lane][slot] = record.eof_time[15:0] - kept_time[lane][slot];
        kept_age[lane][slot] = release_mark[15:0] - kept_time[lane][slot];
        kept_first[lane][slot] = !(|head_valid) || (kept_ahead[lane][slot] != 16'd0 && !kept_ahead[lane][slot][15])
                               || (kept_ahead[lane][slot] == 16'd0 && 2'(lane) < record.lane);
        kept_done[lane][slot] = kept_valid[lane][slot] && kept_first[lane][slot]
                              && (record_write || all_present || !kept_age[lane][slot][15]);
      end
    end
  end

  assign kept_loss = |kept_done;

  // Each dropped descriptor takes the lowest slot of its lane that was free
  // at the start of the cycle, which keeps the record compare off this path.
  always_comb begin
    kept_free = ~kept_valid;
    kept_take = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = KEPT - 1; slot >= 0; slot--) begin
        if (desc_drop[lane] && kept_free[lane][slot]) begin
          kept_take[lane] = '0;
          kept_take[lane][slot] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_valid <= '0;
    end else begin
      kept_valid <= (kept_valid & ~kept_done) | kept_take;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < KEPT; slot++) begin
        if (kept_take[lane][slot]) begin
          kept_time[lane][slot] <= desc[lane].eof_time[15:0];
        end
      end
    end
  end

  // RECORD QUEUE AND LOSS
  logic         loss_pending;
  logic         queue_full;
  logic         queue_pop;
  logic         queue_valid;
  logic [127:0] queue_data;
  logic         record_accept;
  logic         record_refused;
  record_t      record_sent;

  assign record_accept = record_write && (!queue_full || queue_pop);
  assign record_refused = record_write && !record_accept;

  always_comb begin
    record_sent = record;
    record_sent.loss = loss_pending || kept_loss;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loss_pending <= 1'b0;
      record_drop_count <= '0;
    end else begin
      loss_pending <= !record_accept && (loss_pending || kept_loss || record_write);
      record_drop_count <= 3'(desc_drop[0]) + 3'(desc_drop[1]) + 3'(desc_drop[2]) + 3'(desc_drop[3])
                         + 3'(record_refused);
    end
  end

  record_queue #(
    .DEPTH (8),
    .WIDTH (128)
  ) u_records (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (record_accept),
    .push_data  (record_sent),
    .pop        (queue_pop),
    .head_valid (queue_valid),
    .head_data  (queue_data),
    .full       (queue_full)
  );

  // SKID BUFFER
  // The queue is popped on the skid register's state alone, so trace_tready
  // reaches only the two output stages.
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         port_free;

  assign port_free = !trace_tvalid || trace_tready;
  assign queue_pop = queue_valid && !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_free) begin
      trace_tvalid <= skid_valid || queue_valid;
      skid_valid <= 1'b0;
    end else if (queue_pop) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (skid_valid) begin
        trace_tdata <= skid_data;
      end else if (queue_valid) begin
        trace_tdata <= queue_data;
      end
    end else if (queue_pop) begin
      skid_data <= queue_data;
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_kept_check
    assert property (@(posedge clk) disable iff (!rst_n) !(desc_drop[lane] && !(|kept_free[lane])))
      else $error("%m: lane %0d dropped a descriptor with every kept slot in use", lane);
  end
`endif

endmodule
