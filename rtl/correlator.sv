// Pending-command table of four-entry buckets that pairs each stored FCP_CMND with its copy from across the switch.
module correlator
  import xcor_pkg::*;
(
  input  logic         clk,
  // The checks below also use the reset as a condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         scan_en,
  input  logic [47:0]  now,
  input  logic [14:0]  window,
  input  corr_req_t    req0,
  input  corr_req_t    req1,
  input  corr_req_t    req2,
  input  corr_req_t    req3,
  output corr_result_t result,
  output peer_req_t    peer_a,
  output peer_req_t    peer_b,
  output logic         sweep_done,
  output logic         pair_count,
  output logic         overwrite_count
);

  localparam int SLOTS = 1 << SLOT_BITS;

  // TYPES
  // Bank 0 holds the high word of an entry, bank 1 its signature.
  typedef struct packed {
    logic                      valid;
    logic                      origin;
    logic                      ambiguous;
    logic [15:0]               stamp;
    logic [CTX_INDEX_BITS-1:0] ctx_index;
    logic [CTX_GEN_BITS-1:0]   ctx_generation;
  } high_t;

  // One entry as a lane's probe keeps it.
  typedef struct packed {
    logic                      valid;
    logic                      ambiguous;
    logic [15:0]               stamp;
    logic [CTX_INDEX_BITS-1:0] ctx_index;
    logic [CTX_GEN_BITS-1:0]   ctx_generation;
    logic                      match;      // stored signature and origin equal the lane's
  } copy_t;

  typedef struct packed {
    logic [15:0]               time_low;
    logic [CTX_INDEX_BITS-1:0] ctx_index;
    logic [CTX_GEN_BITS-1:0]   ctx_generation;
  } command_t;

  typedef struct packed {
    logic                          with_signature;  // bank 1 written too
    logic [PENDING_INDEX_BITS-1:0] address;
    high_t                         high;
    logic [31:0]                   signature;
  } write_t;

  typedef enum logic [1:0] {
    COMMIT_STORE  = 2'd0,
    COMMIT_LOOKUP = 2'd1,
    COMMIT_SCRUB  = 2'd2
  } commit_kind_t;

  // REQUESTS
  corr_req_t request [4];

  assign request[0] = req0;
  assign request[1] = req1;
  assign request[2] = req2;
  assign request[3] = req3;

  // Rotating priority: the first wanted lane at or after turn.
  function automatic logic [1:0] rotate_pick(input logic [3:0] want, input logic [1:0] turn);
    logic [1:0] pick;
    pick = turn;
    for (int step = 3; step >= 0; step--) begin
      if (want[2'(turn + 2'(step))]) begin
        pick = 2'(turn + 2'(step));
      end
    end
    return pick;
  endfunction

  // Origin of a frame on each lane: A for lanes 0 and 3, B for 1 and 2.
  localparam logic [3:0] LANE_ORIGIN = 4'b0110;

  // PROBE STATE OF EACH LANE
  // A lane holds one probe from its request to its commit grant, or to the
  // end of its reads after a drop.
  logic [3:0]                    held;
  logic [3:0]                    queued;
  logic [3:0]                    dropped;
  logic [3:0][SLOTS-1:0]         loaded;
  logic [3:0][BUCKET_BITS-1:0]   bucket;
  logic [3:0][31:0]              signature;
  copy_t [3:0][SLOTS-1:0]        copy;
  logic [3:0]                    ready;

  for (genvar lane = 0; lane < 4; lane++) begin : g_ready
    assign ready[lane] = held[lane] && (&loaded[lane]) && !dropped[lane];
  end

  // COMMIT HOLDING REGISTERS
  logic [3:0] waiting;
  command_t   offered [4];
  logic [3:0] commit_grant;

  for (genvar lane = 0; lane < 4; lane++) begin : g_hold
    command_t in_command;

    assign in_command = '{time_low: request[lane].time_low, ctx_index: request[lane].ctx_index, ctx_generation: request[lane].ctx_generation};

    ctx_hold #(.WIDTH($bits(command_t))) u_hold (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (request[lane].valid),
      .in_data   (in_command),
      .take      (commit_grant[lane]),
      .out_valid (waiting[lane]),
      .out_data  (offered[lane])
    );
  end

  // READ PORT
  // A probe holds port 1 of both banks for four cycles, one slot a cycle.
  // The scrub reads when no probe waits.
  logic [3:0]                    probe_want;
  logic [1:0]                    probe_turn;
  logic [1:0]                    probe_pick;
  logic [3:0]                    probe_grant;
  logic                          burst;
  logic [1:0]                    burst_lane;
  logic [SLOT_BITS-1:0]          burst_slot;
  logic                          scrub_read;
  logic [PENDING_INDEX_BITS-1:0] scrub_index;
  logic                          read_enable;
  logic                          read_probe;
  logic [1:0]                    read_lane;
  logic [SLOT_BITS-1:0]          read_slot;
  logic [PENDING_INDEX_BITS-1:0] read_index;
  logic [1:0][31:0]              read_word;

  assign probe_want = queued & {4{sweep_done}};
  assign probe_pick = rotate_pick(probe_want, probe_turn);

  always_comb begin
    probe_grant = '0;
    read_probe = 1'b0;
    read_lane = burst_lane;
    read_slot = burst_slot;
    if (burst) begin
      read_probe = 1'b1;
    end else if (|probe_want) begin
      probe_grant[probe_pick] = 1'b1;
      read_probe = 1'b1;
      read_lane = probe_pick;
      read_slot = '0;
    end
  end

  assign read_enable = read_probe || scrub_read;
  assign read_index = read_probe ? {bucket[read_lane], read_slot} : scrub_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_turn <= 2'd0;
      burst <= 1'b0;
      burst_lane <= 2'd0;
      burst_slot <= '0;
    end else begin
      if (read_probe) begin
        burst <= (read_slot != SLOT_BITS'(SLOTS - 1));
        burst_lane <= read_lane;
        burst_slot <= read_slot + 1'b1;
      end
      if (|probe_grant) begin
        probe_turn <= probe_pick + 2'd1;
      end
    end
  end

  // READ LANDING
  // Data is valid after the falling edge and is registered at the end of
  // the cycle after the address. write_history is the write made at the
  // read edge, which leaves that read undefined.
  logic                          land_valid;
  logic                          land_probe;
  logic [1:0]                    land_lane;
  logic [SLOT_BITS-1:0]          land_slot;
  logic [PENDING_INDEX_BITS-1:0] land_index;
  logic                          history_valid;
  logic [PENDING_INDEX_BITS-1:0] history_index;
  logic                          land_stale;
  high_t                         land_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_probe <= 1'b0;
    end else begin
      land_valid <= read_enable;
      land_probe <= read_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      land_lane <= read_lane;
      land_slot <= read_slot;
      land_index <= read_index;
    end
  end

  assign land_stale = history_valid && (history_index == land_index);
  assign land_high = read_word[0];

  // WRITE STAGE (C2)
  logic   write_valid;
  write_t write;

  // COPY UPDATE
  // Each copy takes the landing read, then the write in C2 on top of it.
  // The decision in C1 takes the copy with the same write on top, so it sees
  // every commit granted before it. A complete copy has no read landing, so
  // the decision leaves the read data out.
  copy_t [3:0][SLOTS-1:0] view;
  copy_t [3:0]            written;
  copy_t [3:0]            landed;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      written[lane] = '{valid: write.high.valid, ambiguous: write.high.ambiguous, stamp: write.high.stamp,
                        ctx_index: write.high.ctx_index, ctx_generation: write.high.ctx_generation,
                        match: (write.signature == signature[lane]) && (write.high.origin == LANE_ORIGIN[lane])};
      landed[lane] = '{valid: land_high.valid, ambiguous: land_high.ambiguous, stamp: land_high.stamp,
                       ctx_index: land_high.ctx_index, ctx_generation: land_high.ctx_generation,
                       match: (read_word[1] == signature[lane]) && (land_high.origin == LANE_ORIGIN[lane])};
      for (int slot = 0; slot < SLOTS; slot++) begin
        view[lane][slot] = copy[lane][slot];
        if (land_valid && land_probe && !land_stale && (land_lane == 2'(lane)) && (land_slot == SLOT_BITS'(slot))) begin
          view[lane][slot] = landed[lane];
        end
        if (write_valid && (write.address == {bucket[lane], SLOT_BITS'(slot)})) begin
          view[lane][slot] = written[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    copy <= view;
  end

  // PROBE BOOKKEEPING
  logic [3:0] commit_release;
  logic [3:0] drop_cancel;
  logic [3:0] drop_release;

  for (genvar lane = 0; lane < 4; lane++) begin : g_probe
    assign drop_cancel[lane] = request[lane].drop && queued[lane] && !probe_grant[lane];
    assign drop_release[lane] = dropped[lane] && (&loaded[lane]);
    assign commit_release[lane] = commit_grant[lane];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held[lane] <= 1'b0;
        queued[lane] <= 1'b0;
        dropped[lane] <= 1'b0;
        loaded[lane] <= '0;
      end else begin
        if (request[lane].probe) begin
          held[lane] <= 1'b1;
          queued[lane] <= 1'b1;
        end else if (commit_release[lane] || drop_release[lane] || drop_cancel[lane]) begin
          held[lane] <= 1'b0;
        end

        if (probe_grant[lane] || drop_cancel[lane]) begin
          queued[lane] <= 1'b0;
        end

        if (request[lane].drop && !drop_cancel[lane]) begin
          dropped[lane] <= 1'b1;
        end else if (drop_release[lane]) begin
          dropped[lane] <= 1'b0;
        end

        if (request[lane].probe || probe_grant[lane]) begin
          loaded[lane] <= '0;
        end else if (land_valid && land_probe && (land_lane == 2'(lane))) begin
          loaded[lane][land_slot] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (request[lane].probe) begin
        bucket[lane] <= request[lane].bucket;
        signature[lane] <= request[lane].signature;
      end
    end
  end

  // SCRUB
  // One entry at a time: read, land, then a commit if it has expired. The
  // scrub measures age from now, and a copy from its own EOF time, which
  // trails now by under 32 cycles at its decision. SCRUB_SLACK keeps an
  // entry that a copy can still pair with from being freed.
  localparam logic [15:0] SCRUB_SLACK = 16'd32;

  logic                          scrub_landing;
  logic                          scrub_held;
  logic [PENDING_INDEX_BITS-1:0] scrub_address;
  high_t                         scrub_entry;
  high_t                         scrub_settled;
  high_t                         scrub_view;
  logic [15:0]                   scrub_age;
  logic                          scrub_expired;
  logic                          scrub_want;
  logic                          scrub_grant;

  // As for the lanes, the test leaves the read data out, since the entry is
  // only tested once it has landed.
  always_comb begin
    scrub_settled = scrub_entry;
    scrub_view = scrub_entry;
    if (land_valid && !land_probe && !land_stale) begin
      scrub_view = land_high;
    end
    if (write_valid && (write.address == scrub_address)) begin
      scrub_settled = write.high;
      scrub_view = write.high;
    end
  end

  logic unused_scrub;

  assign unused_scrub = ^{scrub_settled.origin, scrub_settled.ambiguous, scrub_settled.ctx_index, scrub_settled.ctx_generation};
  assign scrub_age = now[15:0] - scrub_settled.stamp;
  assign scrub_expired = scrub_settled.valid && (scrub_age > {1'b0, window} + SCRUB_SLACK);
  assign scrub_want = scrub_held && scrub_expired;
  assign scrub_read = sweep_done && !read_probe && !scrub_landing && !scrub_want;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_index <= '0;
      scrub_landing <= 1'b0;
      scrub_held <= 1'b0;
    end else begin
      scrub_landing <= scrub_read;
      if (scrub_read) begin
        scrub_index <= scrub_index + 1'b1;
      end
      if (scrub_landing) begin
        scrub_held <= 1'b1;
      end else if (scrub_grant || !scrub_expired) begin
        scrub_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_read) begin
      scrub_address <= scrub_index;
    end
    scrub_entry <= scrub_view;
  end

  // C0 COMMIT GRANT
  // Lanes whose probe is complete take turns. The scrub goes when no lane
  // commit is ready.
  logic [3:0]   commit_want;
  logic [1:0]   commit_turn;
  logic [1:0]   commit_pick;
  logic         c0_valid;
  commit_kind_t c0_kind;

  assign commit_want = waiting & ready & {4{sweep_done}};
  assign commit_pick = rotate_pick(commit_want, commit_turn);
  assign commit_grant = (|commit_want) ? (4'b0001 << commit_pick) : 4'b0000;
  assign scrub_grant = scrub_want && !(|commit_want) && sweep_done;
  assign c0_valid = (|commit_want) || scrub_grant;

  always_comb begin
    c0_kind = commit_pick[0] ? COMMIT_LOOKUP : COMMIT_STORE;
    if (!(|commit_want)) begin
      c0_kind = COMMIT_SCRUB;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_turn <= 2'd0;
    end else if (|commit_want) begin
      commit_turn <= commit_pick + 2'd1;
    end
  end

  // C1 REGISTERS
  logic         clk_c1;
  logic         c1_valid;
  commit_kind_t c1_kind;
  logic [1:0]   c1_lane;
  command_t     c1_command;

  clock_gate u_gate_c1 (
    .clk         (clk),
    .enable      (c0_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_c1)
  );

  always_ff @(posedge clk_c1) begin
    c1_kind <= c0_kind;
    c1_lane <= commit_pick;
    c1_command <= offered[commit_pick];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= c0_valid;
    end
  end

  // C1 DECISION
  // Ages are taken from the command's own EOF time, so that they do not
  // depend on how long the commit waited. An entry stored by an earlier
  // commit can be up to 16 cycles newer than this EOF, so ages down to -32
  // count as live. Anything further below is an expired entry whose age
  // has wrapped.
  copy_t [SLOTS-1:0]       entry;
  logic  [SLOTS-1:0][15:0] age;
  logic  [SLOTS-1:0]       live;
  logic  [SLOTS-1:0]       candidate;
  logic                    several;
  logic  [SLOTS-1:0]       oldest_live;
  logic  [SLOTS-1:0]       oldest_candidate;
  logic  [SLOTS-1:0]       first_free;
  logic  [SLOTS-1:0]       store_slot;
  logic  [SLOTS-1:0]       pair_slot;
  logic                    store;
  logic                    lookup;
  logic                    scrubbing;
  logic                    full;
  logic                    paired;
  copy_t                   partner;
  logic  [SLOT_BITS-1:0]   store_index;
  logic  [SLOT_BITS-1:0]   pair_index;

  // One-hot oldest of mask: the greatest age as a signed number, the lower
  // slot on equal age.
  function automatic logic [SLOTS-1:0] oldest(input logic [SLOTS-1:0] mask, input logic [SLOTS-1:0][15:0] ages);
    logic [SLOTS-1:0] pick;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick[slot] = mask[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other < slot) begin
          pick[slot] = pick[slot] && (!mask[other] || ($signed(ages[slot]) > $signed(ages[other])));
        end else if (other > slot) begin
          pick[slot] = pick[slot] && (!mask[other] || ($signed(ages[slot]) >= $signed(ages[other])));
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [SLOT_BITS-1:0] encode(input logic [SLOTS-1:0] one_hot);
    logic [SLOT_BITS-1:0] index;
    index = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (one_hot[slot]) begin
        index = index | SLOT_BITS'(slot);
      end
    end
    return index;
  endfunction

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      entry[slot] = copy[c1_lane][slot];
      if (write_valid && (write.address == {bucket[c1_lane], SLOT_BITS'(slot)})) begin
        entry[slot] = written[c1_lane];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      age[slot] = c1_command.time_low - entry[slot].stamp;
      live[slot] = entry[slot].valid && (age[slot][15] ? (&age[slot][15:5]) : (age[slot][14:0] <= window));
      candidate[slot] = live[slot] && entry[slot].match;
    end
    first_free = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!live[slot]) begin
        first_free = '0;
        first_free[slot] = 1'b1;
      end
    end
  end

  assign oldest_live = oldest(live, age);
  assign oldest_candidate = oldest(candidate, age);

  assign store = c1_valid && (c1_kind == COMMIT_STORE);
  assign lookup = c1_valid && (c1_kind == COMMIT_LOOKUP);
  assign scrubbing = c1_valid && (c1_kind == COMMIT_SCRUB) && scrub_expired;
  assign full = &live;
  assign store_slot = full ? oldest_live : first_free;
  assign pair_slot = oldest_candidate;
  assign paired = lookup && (|candidate);
  assign several = |(candidate & (candidate - SLOTS'(1)));
  assign store_index = encode(store_slot);
  assign pair_index = encode(pair_slot);
  assign partner = entry[pair_index];

  logic unused_partner;

  assign unused_partner = ^{partner.valid, partner.stamp[1:0], partner.match};

  // C1 RESULTS
  // The copy's context lives in the engine of its own side (B for lane 3,
  // A for lane 1) and the command's in the other one.
  peer_req_t to_command;
  peer_req_t to_copy;

  // Fields stay zero without a pair, since a copy that never loaded is unknown.
  always_comb begin
    to_command = '0;
    to_copy = '0;
    if (paired) begin
      to_command.valid = paired;
      to_command.unlink = 1'b0;
      to_command.index = partner.ctx_index;
      to_command.generation = partner.ctx_generation;
      to_command.stamp = partner.stamp[15:2];
      to_command.peer_index = c1_command.ctx_index;
      to_command.peer_generation = c1_command.ctx_generation;
      to_copy.valid = paired;
      to_copy.unlink = 1'b0;
      to_copy.index = c1_command.ctx_index;
      to_copy.generation = c1_command.ctx_generation;
      to_copy.stamp = c1_command.time_low[15:2];
      to_copy.peer_index = partner.ctx_index;
      to_copy.peer_generation = partner.ctx_generation;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
      peer_a <= '0;
      peer_b <= '0;
      pair_count <= 1'b0;
      overwrite_count <= 1'b0;
    end else begin
      result.valid <= lookup;
      result.lane <= c1_lane;
      result.paired <= paired;
      result.ambiguous <= paired && (partner.ambiguous || several);
      peer_a <= c1_lane[1] ? to_command : to_copy;
      peer_b <= c1_lane[1] ? to_copy : to_command;
      pair_count <= paired;
      overwrite_count <= store && full;
    end
  end

  // SWEEP
  logic [PENDING_INDEX_BITS-1:0] sweep_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_index <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_index <= sweep_index + 1'b1;
      sweep_done <= &sweep_index;
    end
  end

  // C2 WRITE
  // A store writes the whole entry, a pair or scrub only clears the high
  // word. The sweep uses the same register.
  logic   clk_c2;
  logic   next_valid;
  write_t next_write;

  assign next_valid = !sweep_done || store || paired || scrubbing;

  always_comb begin
    next_write = '0;
    if (!sweep_done) begin
      next_write.with_signature = 1'b1;
      next_write.address = sweep_index;
    end else if (store) begin
      // For a store the candidates are its live twins.
      next_write.with_signature = 1'b1;
      next_write.address = {bucket[c1_lane], store_index};
      next_write.high = '{valid: 1'b1, origin: c1_lane[1], ambiguous: full || (|candidate), stamp: c1_command.time_low,
                          ctx_index: c1_command.ctx_index, ctx_generation: c1_command.ctx_generation};
      next_write.signature = signature[c1_lane];
    end else if (paired) begin
      next_write.address = {bucket[c1_lane], pair_index};
    end else if (scrubbing) begin
      next_write.address = scrub_address;
    end
  end

  clock_gate u_gate_c2 (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_c2)
  );

  always_ff @(posedge clk_c2) begin
    write <= next_write;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      write_valid <= next_valid;
      history_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    history_index <= write.address;
  end

  // BANKS
  sram_256x32 u_bank0 (
    .clk          (clk),
    .write_enable (write_valid),
    .write_index  (write.address),
    .write_data   (write.high),
    .read_enable  (read_enable),
    .read_index   (read_index),
    .read_data    (read_word[0])
  );

  sram_256x32 u_bank1 (
    .clk          (clk),
    .write_enable (write_valid && write.with_signature),
    .write_index  (write.address),
    .write_data   (write.signature),
    .read_enable  (read_enable),
    .read_index   (read_index),
    .read_data    (read_word[1])
  );

  // CHECKS
`ifndef SYNTHESIS
  for (genvar lane = 0; lane < 4; lane++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) !(request[lane].probe && held[lane]))
      else $error("%m: probe on lane %0d while its previous probe is still held", lane);
    assert property (@(posedge clk) disable iff (!rst_n) !(request[lane].valid && !held[lane]))
      else $error("%m: commit on lane %0d with no probe held", lane);
    assert property (@(posedge clk) disable iff (!rst_n) !(request[lane].drop && !held[lane]))
      else $error("%m: drop on lane %0d with no probe held", lane);
  end
`endif

endmodule
