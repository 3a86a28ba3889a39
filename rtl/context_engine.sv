// Context table of one side, with one read, compare and write-back of a 128-bit context every cycle.
module context_engine
  import xcor_pkg::*;
#(
  parameter bit SIDE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  ctx_req_t    req_even,
  input  ctx_req_t    req_odd,
  input  peer_req_t   peer_write,
  input  peer_req_t   unlink_in,
  output ctx_result_t result,
  output peer_req_t   unlink_out,
  output logic        sweep_done,
  output logic        evict_count,
  output logic        peer_drop_count
);

  // TYPES
  typedef enum logic [1:0] {
    ACCESS_FRAME  = 2'd0,
    ACCESS_PEER   = 2'd1,
    ACCESS_UNLINK = 2'd2
  } access_kind_t;

  typedef struct packed {
    logic [63:0] key;
    logic [7:0]  seq_id;
    logic [15:0] seq_cnt;
    logic [15:0] rx_id;
    logic        command;
    logic [CTX_STAMP_BITS-1:0] stamp;
  } frame_fields_t;

  typedef struct packed {
    access_kind_t              kind;
    logic                      odd;
    logic [63:0]               key;
    logic [7:0]                seq_id;
    logic [15:0]               seq_cnt;
    logic [15:0]               rx_id;
    logic                      command;
    logic [CTX_GEN_BITS-1:0]   generation;
    logic [CTX_STAMP_BITS-1:0] stamp;
    logic [CTX_INDEX_BITS-1:0] peer_index;
    logic [CTX_GEN_BITS-1:0]   peer_generation;
  } access_t;

  // Bank 0 holds bits 127:96, bank 3 bits 31:0. Key bits 8:0 are not
  // stored, since they follow from the index and the other key bits.
  typedef struct packed {
    logic [63:9]               key_high;
    logic                      valid;
    logic [CTX_GEN_BITS-1:0]   generation;
    logic [CTX_STAMP_BITS-1:0] stamp;
    logic [15:0]               rx_id;
    logic [7:0]                seq_id;
    logic [15:0]               expected;
    logic                      peer_valid;
    logic [CTX_INDEX_BITS-1:0] peer_index;
    logic [CTX_GEN_BITS-1:0]   peer_generation;
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);

  function automatic logic [CTX_INDEX_BITS-1:0] key_hash(input logic [63:0] key);
    key_hash = key[8:0] ^ key[17:9] ^ key[26:18] ^ key[35:27] ^ key[44:36] ^ key[53:45] ^ key[62:54] ^ {8'b0, key[63]};
  endfunction

  // REQUESTERS
  frame_fields_t even_fields;
  frame_fields_t odd_fields;
  logic          even_waiting;
  logic          odd_waiting;
  frame_fields_t even_request;
  frame_fields_t odd_request;
  peer_req_t     peer_request;
  logic [2:0]    grant;

  assign even_fields = '{key: req_even.key, seq_id: req_even.seq_id, seq_cnt: req_even.seq_cnt, rx_id: req_even.rx_id,
                         command: req_even.command, stamp: req_even.stamp};
  assign odd_fields = '{key: req_odd.key, seq_id: req_odd.seq_id, seq_cnt: req_odd.seq_cnt, rx_id: req_odd.rx_id,
                        command: req_odd.command, stamp: req_odd.stamp};

  ctx_hold #(.WIDTH($bits(frame_fields_t))) u_hold_even (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (req_even.valid),
    .in_data   (even_fields),
    .take      (grant[0]),
    .out_valid (even_waiting),
    .out_data  (even_request)
  );

  ctx_hold #(.WIDTH($bits(frame_fields_t))) u_hold_odd (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (req_odd.valid),
    .in_data   (odd_fields),
    .take      (grant[1]),
    .out_valid (odd_waiting),
    .out_data  (odd_request)
  );

  ctx_peer_fifo u_peer_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .peer_write (peer_write),
    .unlink_in  (unlink_in),
    .take       (grant[2]),
    .head       (peer_request)
  );

  // E0 ARBITRATION
  // Rotation order is even parser, odd parser, peer port. Nothing is granted
  // until the sweep is done, so early requests wait in their registers.
  logic [2:0] want;
  logic [1:0] turn;

  assign want = {peer_request.valid, odd_waiting, even_waiting} & {3{sweep_done}};

  always_comb begin
    unique case (turn)
      2'd1:    grant = want[1] ? 3'b010 : (want[2] ? 3'b100 : (want[0] ? 3'b001 : 3'b000));
      2'd2:    grant = want[2] ? 3'b100 : (want[0] ? 3'b001 : (want[1] ? 3'b010 : 3'b000));
      default: grant = want[0] ? 3'b001 : (want[1] ? 3'b010 : (want[2] ? 3'b100 : 3'b000));
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (grant[0]) begin
      turn <= 2'd1;
    end else if (grant[1]) begin
      turn <= 2'd2;
    end else if (grant[2]) begin
      turn <= 2'd0;
    end
  end

  // E0 REQUEST SELECT
  // Each parser key is hashed before the select to keep the read address path short.
  access_t                   even_access;
  access_t                   odd_access;
  access_t                   peer_access;
  logic                      e0_valid;
  logic [CTX_INDEX_BITS-1:0] e0_index;
  access_t                   e0_access;

  always_comb begin
    even_access = '0;
    even_access.kind = ACCESS_FRAME;
    even_access.key = even_request.key;
    even_access.seq_id = even_request.seq_id;
    even_access.seq_cnt = even_request.seq_cnt;
    even_access.rx_id = even_request.rx_id;
    even_access.command = even_request.command;
    even_access.stamp = even_request.stamp;
  end

  always_comb begin
    odd_access = '0;
    odd_access.kind = ACCESS_FRAME;
    odd_access.odd = 1'b1;
    odd_access.key = odd_request.key;
    odd_access.seq_id = odd_request.seq_id;
    odd_access.seq_cnt = odd_request.seq_cnt;
    odd_access.rx_id = odd_request.rx_id;
    odd_access.command = odd_request.command;
    odd_access.stamp = odd_request.stamp;
  end

  always_comb begin
    peer_access = '0;
    peer_access.kind = peer_request.unlink ? ACCESS_UNLINK : ACCESS_PEER;
    peer_access.generation = peer_request.generation;
    peer_access.stamp = peer_request.stamp;
    peer_access.peer_index = peer_request.peer_index;
    peer_access.peer_generation = peer_request.peer_generation;
  end

  assign e0_valid = |grant;

  always_comb begin
    e0_index = peer_request.index;
    e0_access = peer_access;
    if (grant[0]) begin
      e0_index = key_hash(even_request.key);
      e0_access = even_access;
    end else if (grant[1]) begin
      e0_index = key_hash(odd_request.key);
      e0_access = odd_access;
    end
  end

  // E1 READ
  logic                      clk_e1;
  logic                      e1_valid;
  logic [CTX_INDEX_BITS-1:0] e1_index;
  access_t                   e1_access;
  logic [3:0][31:0]          read_word;

  clock_gate u_gate_e1 (
    .clk         (clk),
    .enable      (e0_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e1)
  );

  always_ff @(posedge clk_e1) begin
    e1_index <= e0_index;
    e1_access <= e0_access;
  end

  // FORWARDING SELECT
  // Three writes can be missing from the array when E2 uses the read data:
  // the access one ahead (in E3 by then), two ahead (one cycle past its
  // commit) and three ahead, which committed at the read edge itself and so
  // left the read undefined. The match is taken here, one cycle early, so
  // that E2 sees a registered one-hot select.
  logic                      e2_valid;
  logic [CTX_INDEX_BITS-1:0] e2_index;
  logic                      e3_valid;
  logic [CTX_INDEX_BITS-1:0] e3_index;
  logic                      h1_valid;
  logic [CTX_INDEX_BITS-1:0] h1_index;
  logic                      match_e2;
  logic                      match_e3;
  logic                      match_h1;

  assign match_e2 = e2_valid && (e2_index == e1_index);
  assign match_e3 = e3_valid && (e3_index == e1_index);
  assign match_h1 = h1_valid && (h1_index == e1_index);

  // E2 REGISTERS
  logic             clk_e2;
  access_t          e2_access;
  logic [15:0]      e2_seq_next;
  logic             e2_rx_known;
  logic [127:0]     e2_read;
  logic             from_e3;
  logic             from_h1;
  logic             from_h2;
  logic             from_array;

  clock_gate u_gate_e2 (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    e2_index <= e1_index;
    e2_access <= e1_access;
    e2_seq_next <= e1_access.seq_cnt + 16'd1;
    e2_rx_known <= e1_access.rx_id != 16'hFFFF;
    e2_read <= {read_word[0], read_word[1], read_word[2], read_word[3]};
    from_e3 <= match_e2;
    from_h1 <= !match_e2 && match_e3;
    from_h2 <= !match_e2 && !match_e3 && match_h1;
    from_array <= !match_e2 && !match_e3 && !match_h1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
    end else begin
      e1_valid <= e0_valid;
      e2_valid <= e1_valid;
    end
  end

  // E2 FORWARD
  context_t e3_context;
  context_t h1_context;
  context_t h2_context;
  context_t stored;

  assign stored = ({CONTEXT_BITS{from_e3}} & e3_context)
                | ({CONTEXT_BITS{from_h1}} & h1_context)
                | ({CONTEXT_BITS{from_h2}} & h2_context)
                | ({CONTEXT_BITS{from_array}} & e2_read);

  // E2 COMPARE
  logic        frame;
  logic        peer;
  logic        unlink;
  logic        tag_match;
  logic        same_sequence;
  logic [15:0] distance;
  logic        behind;
  logic        ahead;
  logic        opened;
  logic        evicted;
  logic        generation_match;
  logic        stamp_match;
  logic        link_match;
  logic        peer_set;
  logic        peer_dropped;
  logic        peer_cleared;

  assign frame = e2_valid && (e2_access.kind == ACCESS_FRAME);
  assign peer = e2_valid && (e2_access.kind == ACCESS_PEER);
  assign unlink = e2_valid && (e2_access.kind == ACCESS_UNLINK);

  assign tag_match = stored.valid && (stored.key_high == e2_access.key[63:9]);
  assign same_sequence = stored.seq_id == e2_access.seq_id;
  assign distance = e2_access.seq_cnt - stored.expected;
  assign behind = distance[15];
  assign ahead = !distance[15] && (distance != 16'd0);

  assign opened = frame && !tag_match;
  assign evicted = opened && stored.valid;

  assign generation_match = stored.valid && (stored.generation == e2_access.generation);
  assign link_match = (stored.peer_index == e2_access.peer_index) && (stored.peer_generation == e2_access.peer_generation);
  assign stamp_match = stored.stamp == e2_access.stamp;
  assign peer_set = peer && generation_match && stamp_match;
  assign peer_dropped = peer && !(generation_match && stamp_match);
  assign peer_cleared = unlink && generation_match && link_match;

  // E2 UPDATE
  context_t updated;

  always_comb begin
    updated = stored;
    if (opened) begin
      updated = '0;
      updated.key_high = e2_access.key[63:9];
      updated.valid = 1'b1;
      updated.generation = stored.generation + 1'b1;
      updated.stamp = e2_access.stamp;
      updated.rx_id = e2_access.rx_id;
      updated.seq_id = e2_access.seq_id;
      updated.expected = e2_seq_next;
    end
    if (frame && tag_match) begin
      updated.seq_id = e2_access.seq_id;
      if (!(same_sequence && behind)) begin
        updated.expected = e2_seq_next;
      end
      if (e2_rx_known) begin
        updated.rx_id = e2_access.rx_id;
      end
      if (e2_access.command) begin
        updated.stamp = e2_access.stamp;
      end
    end
    if (peer_set) begin
      updated.peer_valid = 1'b1;
      updated.peer_index = e2_access.peer_index;
      updated.peer_generation = e2_access.peer_generation;
    end
    if (peer_cleared) begin
      updated.peer_valid = 1'b0;
    end
  end

  // UNLINK TARGET
  // A dropped peer write also unlinks the other half of the pair, which the
  // other engine may already have accepted, so no half link is left behind.
  logic [CTX_INDEX_BITS-1:0] unlink_target_index;
  logic [CTX_GEN_BITS-1:0]   unlink_target_generation;
  logic [CTX_GEN_BITS-1:0]   unlink_own_generation;

  assign unlink_target_index = peer_dropped ? e2_access.peer_index : stored.peer_index;
  assign unlink_target_generation = peer_dropped ? e2_access.peer_generation : stored.peer_generation;
  assign unlink_own_generation = peer_dropped ? e2_access.generation : stored.generation;

  // E2 RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      unlink_out <= '0;
      evict_count <= 1'b0;
      peer_drop_count <= 1'b0;
    end else begin
      result.valid <= frame;
      result.lane <= {SIDE, e2_access.odd};
      result.out_of_order <= frame && tag_match && same_sequence && behind;
      result.lost <= frame && tag_match && same_sequence && ahead;
      result.new_exchange <= opened;
      result.evicted <= evicted;
      result.peer_valid <= updated.peer_valid;
      result.index <= e2_index;
      result.generation <= updated.generation;
      unlink_out.valid <= (evicted && stored.peer_valid) || peer_dropped;
      unlink_out.unlink <= 1'b1;
      unlink_out.index <= unlink_target_index;
      unlink_out.generation <= unlink_target_generation;
      unlink_out.peer_index <= e2_index;
      unlink_out.peer_generation <= unlink_own_generation;
      evict_count <= evicted;
      peer_drop_count <= peer_dropped;
    end
  end

  // SWEEP
  logic [CTX_INDEX_BITS-1:0] sweep_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_index <= sweep_index + 1'b1;
      sweep_done <= &sweep_index;
    end
  end

  // E3 WRITE-BACK
  // Every access writes its whole context back, changed or not. The sweep
  // uses the same registers, so its writes are forwarded like any other.
  logic clk_e3;

  clock_gate u_gate_e3 (
    .clk         (clk),
    .enable      (e2_valid || !sweep_done),
    .test_enable (scan_en),
    .gated_clk   (clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    e3_index <= sweep_done ? e2_index : sweep_index;
    e3_context <= sweep_done ? updated : '0;
  end

  // WRITE HISTORY
  logic                      clk_h1;
  logic                      clk_h2;

  clock_gate u_gate_h1 (
    .clk         (clk),
    .enable      (e3_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_h1)
  );

  clock_gate u_gate_h2 (
    .clk         (clk),
    .enable      (h1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_h2)
  );

  always_ff @(posedge clk_h1) begin
    h1_index <= e3_index;
    h1_context <= e3_context;
  end

  always_ff @(posedge clk_h2) begin
    h2_context <= h1_context;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid || !sweep_done;
      h1_valid <= e3_valid;
    end
  end

  // BANKS
  sram_512x32 u_bank0 (
    .clk          (clk),
    .write_enable (e3_valid),
    .write_index  (e3_index),
    .write_data   (e3_context[127:96]),
    .read_enable  (e0_valid),
    .read_index   (e0_index),
    .read_data    (read_word[0])
  );

  sram_512x32 u_bank1 (
    .clk          (clk),
    .write_enable (e3_valid),
    .write_index  (e3_index),
    .write_data   (e3_context[95:64]),
    .read_enable  (e0_valid),
    .read_index   (e0_index),
    .read_data    (read_word[1])
  );

  sram_512x32 u_bank2 (
    .clk          (clk),
    .write_enable (e3_valid),
    .write_index  (e3_index),
    .write_data   (e3_context[63:32]),
    .read_enable  (e0_valid),
    .read_index   (e0_index),
    .read_data    (read_word[2])
  );

  sram_512x32 u_bank3 (
    .clk          (clk),
    .write_enable (e3_valid),
    .write_index  (e3_index),
    .write_data   (e3_context[31:0]),
    .read_enable  (e0_valid),
    .read_index   (e0_index),
    .read_data    (read_word[3])
  );

  // CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge clk) disable iff (!rst_n) !req_even.valid || (req_even.lane == {SIDE, 1'b0}))
    else $error("%m: even request from lane %0d", req_even.lane);
  assert property (@(posedge clk) disable iff (!rst_n) !req_odd.valid || (req_odd.lane == {SIDE, 1'b1}))
    else $error("%m: odd request from lane %0d", req_odd.lane);
`endif

endmodule
