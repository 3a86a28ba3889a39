// Frame parser of one lane, with frame checks, CRC-32, header and FCP_CMND fields, and the requests made at each frame end.
module frame_parser
  import xcor_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  // The checks below also use the reset as a condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  lane_word_t  word,
  input  logic        cut,
  input  logic [31:0] now,
  input  ctx_result_t ctx_result,
  output ctx_req_t    ctx_req,
  output corr_req_t   corr_req,
  output frame_desc_t desc,
  output logic        frame_count,
  output logic        error_count
);

  localparam logic [1:0] LANE_ID = LANE[1:0];
  localparam logic ORIGIN_B = (LANE == 1) || (LANE == 2);
  localparam logic COPY_LANE = (LANE == 1) || (LANE == 3);
  localparam logic [9:0] MIN_WORDS = 10'd7;
  localparam logic [9:0] MAX_WORDS = 10'd535;
  localparam logic [9:0] CMND_WORDS = 10'd15;

  // Reflected CRC-32 over one word, bits 31:24 first, each byte LSB first.
  function automatic logic [31:0] crc_advance(input logic [31:0] state, input logic [31:0] data);
    logic [31:0] value;
    logic        feedback;
    value = state;
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        feedback = value[0] ^ data[8 * byte_index + bit_index];
        value = {1'b0, value[31:1]} ^ (feedback ? 32'hEDB8_8320 : 32'h0);
      end
    end
    return value;
  endfunction

  // WORD DECODE
  logic ordered_set;
  logic eof_code;
  logic is_sof;
  logic is_eof;

  assign ordered_set = (word.k == 4'b1000) && (word.data[31:24] == 8'hBC);
  assign eof_code = (word.data[15:8] == 8'h75) || (word.data[15:8] == 8'hD5) || (word.data[15:8] == 8'hF5) || (word.data[15:8] == 8'h35);
  assign is_sof = word.valid && ordered_set && (word.data[23:16] == 8'hB5) && (word.data[15:8] == word.data[7:0]);
  assign is_eof = word.valid && ordered_set && ((word.data[23:16] == 8'h95) || (word.data[23:16] == 8'h8A)) && (word.data[15:8] == word.data[7:0]) && eof_code;

  // FRAME EVENTS
  // A cut closes the open frame first, so a word in the same cycle sees no
  // frame open and an SOF there starts the next one.
  logic       in_frame;
  logic       open;
  logic       end_cut;
  logic       end_sof;
  logic       end_eof;
  logic       frame_end;
  logic       data_word;
  logic [9:0] count;

  assign open = in_frame && !cut;
  assign end_cut = in_frame && cut;
  assign end_sof = open && is_sof;
  assign end_eof = open && is_eof;
  assign frame_end = end_cut || end_sof || end_eof;
  assign data_word = open && word.valid && !is_sof && !is_eof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (is_sof) begin
      in_frame <= 1'b1;
    end else if (frame_end) begin
      in_frame <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (is_sof) begin
      count <= '0;
    end else if (data_word && (count != '1)) begin
      count <= count + 10'd1;
    end
  end

  // FRAME STATUS
  logic       code_seen;
  logic       gap_seen;
  logic [31:0] sof_time;
  logic [31:0] last_time;     // core time one cycle back

  always_ff @(posedge clk) begin
    if (is_sof) begin
      code_seen <= word.err;
      gap_seen <= 1'b0;
      sof_time <= word.ctime;
    end else if (data_word) begin
      code_seen <= code_seen || word.err || (word.k != 4'b0000);
      gap_seen <= gap_seen || word.gap;
    end
  end

  // A cut frame ends at the core time of the cut, not at its last word. That
  // time is later than every record already released, so the cut record
  // keeps its place in the order even when the lane's clock stopped long
  // before the reset.
  always_ff @(posedge clk) begin
    last_time <= now;
  end

  // CRC DELAY LINE
  // The word is held for one cycle, since the last one before the EOF is the
  // CRC itself. Its share of the CRC update is computed on the way in, which
  // leaves a single XOR after the state term on the feedback path.
  logic [31:0] crc_state;
  logic [31:0] held_word;
  logic [31:0] held_term;
  logic        held_valid;
  logic        crc_match;

  always_ff @(posedge clk) begin
    if (is_sof) begin
      crc_state <= '1;
      held_valid <= 1'b0;
    end else if (data_word) begin
      if (held_valid) begin
        crc_state <= crc_advance(crc_state, 32'h0) ^ held_term;
      end
      held_word <= word.data;
      held_term <= crc_advance(32'h0, word.data);
      held_valid <= 1'b1;
    end
  end

  assign crc_match = held_valid && (held_word == ~crc_state);

  // HEADER CAPTURE
  // S_ID and D_ID are kept as originator and responder, swapped when F_CTL
  // bit 23 arrives, so that the key leaves straight from registers.
  logic [7:0]  r_ctl;
  logic [7:0]  frame_type;
  logic        responder_context;
  logic [23:0] originator;
  logic [23:0] responder;
  logic [7:0]  seq_id;
  logic [15:0] seq_cnt;
  logic [15:0] ox_id;
  logic [15:0] rx_id;

  always_ff @(posedge clk) begin
    if (is_sof) begin
      r_ctl <= '0;
      frame_type <= '0;
      responder_context <= 1'b0;
      originator <= '0;
      responder <= '0;
      seq_id <= '0;
      seq_cnt <= '0;
      ox_id <= '0;
      rx_id <= '0;
    end else if (data_word) begin
      unique case (count)
        10'd0: begin
          r_ctl <= word.data[31:24];
          responder <= word.data[23:0];
        end
        10'd1: begin
          originator <= word.data[23:0];
        end
        10'd2: begin
          frame_type <= word.data[31:24];
          responder_context <= word.data[23];
          if (word.data[23]) begin
            originator <= responder;
            responder <= originator;
          end
        end
        10'd3: begin
          seq_id <= word.data[31:24];
          seq_cnt <= word.data[15:0];
        end
        10'd4: begin
          ox_id <= word.data[31:16];
          rx_id <= word.data[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // FCP_CMND SIGNATURE
  // The signature is a plain XOR of FCP_LUN, the folded FCP_CDB, FCP_DL and
  // the origin, so it is accumulated word by word at payload words 0, 1 and 3 to 7.
  // The fold enters the upper half only, since a copy in both halves would
  // cancel in the byte XOR of the pending index.
  logic [31:0] signature;
  logic [15:0] cdb_fold;

  assign cdb_fold = word.data[31:16] ^ word.data[15:0];

  always_ff @(posedge clk) begin
    if (is_sof) begin
      signature <= {ORIGIN_B, 31'b0};
    end else if (data_word) begin
      unique case (count)
        10'd6, 10'd7, 10'd13: begin
          signature <= signature ^ word.data;
        end
        10'd9, 10'd10, 10'd11, 10'd12: begin
          signature <= signature ^ {cdb_fold, 16'h0000};
        end
        default: begin
        end
      endcase
    end
  end

  // FRAME END DECISION
  logic        crc_error;
  logic        code_error;
  logic        truncated;
  logic        clean;
  logic        command;
  logic [31:0] end_time;
  logic [31:0] elapsed;
  logic [9:0]  sof_delta;

  assign crc_error = !crc_match;
  assign code_error = code_seen || (end_eof && (word.err || (word.k != 4'b1000)));
  assign truncated = !end_eof || gap_seen || word.gap || (count < MIN_WORDS) || (count > MAX_WORDS);
  assign clean = !crc_error && !code_error && !truncated;
  assign command = (r_ctl == 8'h06) && (frame_type == 8'h08) && (count >= CMND_WORDS);
  assign end_time = end_cut ? last_time : word.ctime;
  assign elapsed = end_time - sof_time;
  assign sof_delta = (elapsed[31:10] != '0) ? 10'h3FF : elapsed[9:0];

  // BUCKET PROBE
  // FCP_DL is payload word 7. The probe leaves one cycle later, when the
  // signature register holds the final value, and the drop at the frame end
  // releases it for anything but a clean FCP_CMND.
  logic probe;
  logic probed;
  logic drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe <= 1'b0;
      probed <= 1'b0;
      drop <= 1'b0;
    end else begin
      probe <= data_word && (count == 10'd13) && (r_ctl == 8'h06) && (frame_type == 8'h08);
      drop <= frame_end && probed && !(clean && command);
      if (data_word && (count == 10'd13) && (r_ctl == 8'h06) && (frame_type == 8'h08)) begin
        probed <= 1'b1;
      end else if (frame_end || is_sof) begin
        probed <= 1'b0;
      end
    end
  end

  // DESCRIPTOR AND COUNTERS
  logic        request;
  logic        desc_valid;
  frame_desc_t desc_fields;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      request <= 1'b0;
      frame_count <= 1'b0;
      error_count <= 1'b0;
    end else begin
      desc_valid <= frame_end;
      request <= frame_end && clean;
      frame_count <= frame_end;
      error_count <= frame_end && !clean;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      desc_fields.valid <= 1'b1;
      desc_fields.lane <= LANE_ID;
      desc_fields.eof_time <= end_time;
      desc_fields.sof_delta <= sof_delta;
      desc_fields.s_id <= responder_context ? responder : originator;
      desc_fields.d_id <= responder_context ? originator : responder;
      desc_fields.ox_id <= ox_id;
      desc_fields.r_ctl <= r_ctl;
      desc_fields.fcp_cmnd <= clean && command;
      desc_fields.crc_error <= crc_error;
      desc_fields.code_error <= code_error;
      desc_fields.truncated <= truncated;
      desc_fields.expect_ctx <= clean;
      desc_fields.expect_corr <= clean && command && COPY_LANE;
    end
  end

  always_comb begin
    desc = desc_fields;
    desc.valid = desc_valid;
  end

  // CONTEXT REQUEST
  // The header registers cannot change in the cycle after an EOF, because
  // the next SOF clears them one edge later at the earliest.
  logic                      request_command;
  logic [CTX_STAMP_BITS-1:0] request_stamp;

  always_ff @(posedge clk) begin
    if (frame_end) begin
      request_command <= command;
      request_stamp <= end_time[15:2];
    end
  end

  assign ctx_req.valid = request;
  assign ctx_req.lane = LANE_ID;
  assign ctx_req.key = {originator, responder, ox_id};
  assign ctx_req.seq_id = seq_id;
  assign ctx_req.seq_cnt = seq_cnt;
  assign ctx_req.rx_id = rx_id;
  assign ctx_req.command = request_command;
  assign ctx_req.stamp = request_stamp;

  // OUTSTANDING CONTEXT RESULTS
  // Results come back in request order, one for every clean frame. A flag
  // per request says whether the correlator is waiting for it.
  logic        result_here;
  logic [1:0]  pending;
  logic [1:0]  pending_command;
  logic        push_request;
  logic [15:0] command_time;

  logic unused_result;

  assign unused_result = ^{ctx_result.out_of_order, ctx_result.lost, ctx_result.new_exchange, ctx_result.evicted, ctx_result.peer_valid};
  assign result_here = ctx_result.valid && (ctx_result.lane == LANE_ID) && (pending != 2'd0);
  assign push_request = frame_end && clean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_command <= '0;
    end else begin
      unique case ({push_request, result_here})
        2'b10: begin
          if (pending != 2'd2) begin
            pending <= pending + 2'd1;
            pending_command[pending[0]] <= command;
          end
        end
        2'b01: begin
          pending <= pending - 2'd1;
          pending_command[0] <= pending_command[1];
        end
        2'b11: begin
          if (pending == 2'd1) begin
            pending_command[0] <= command;
          end else begin
            pending_command[0] <= pending_command[1];
            pending_command[1] <= command;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (push_request && command) begin
      command_time <= end_time[15:0];
    end
  end

  // CORRELATOR REQUESTS
  // The commit is issued in the cycle that the context result arrives, to
  // keep the command copy inside the record latency budget.
  logic [7:0] pending_index;

  assign pending_index = signature[31:24] ^ signature[23:16] ^ signature[15:8] ^ signature[7:0];

  assign corr_req.valid = result_here && pending_command[0];
  assign corr_req.probe = probe;
  assign corr_req.drop = drop;
  assign corr_req.lane = LANE_ID;
  assign corr_req.signature = signature;
  assign corr_req.bucket = pending_index[5:0] ^ {4'b0000, pending_index[7:6]};
  assign corr_req.time_low = command_time;
  assign corr_req.ctx_index = ctx_result.index;
  assign corr_req.ctx_generation = ctx_result.generation;

  // CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !(push_request && !result_here && (pending == 2'd2)))
    else $error("%m: more than two context results outstanding");
  assert property (@(posedge clk) disable iff (!rst_n) !(ctx_result.valid && (ctx_result.lane == LANE_ID) && (pending == 2'd0)))
    else $error("%m: context result with no request outstanding");
  assert property (@(posedge clk) disable iff (!rst_n) !(push_request && command && !probed))
    else $error("%m: clean FCP_CMND ended without a bucket probe");
`endif

endmodule
