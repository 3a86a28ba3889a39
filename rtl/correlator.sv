// Pending-command table that pairs each stored FCP_CMND with its copy from across the switch.
module correlator
  import xcor_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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

  // TYPES
  typedef enum logic [1:0] {
    ACCESS_STORE  = 2'd0,
    ACCESS_LOOKUP = 2'd1,
    ACCESS_SCRUB  = 2'd2
  } access_kind_t;

  typedef struct packed {
    logic [31:0]               signature;
    logic [15:0]               time_low;
    logic [CTX_INDEX_BITS-1:0] ctx_index;
    logic [CTX_GEN_BITS-1:0]   ctx_generation;
  } command_t;

  typedef struct packed {
    access_kind_t              kind;
    logic [1:0]                lane;
    command_t                  command;
  } access_t;

  // Bank 0 holds bits 63:32, bank 1 the signature.
  typedef struct packed {
    logic                      valid;
    logic                      origin;
    logic                      ambiguous;
    logic [15:0]               stamp;
    logic [CTX_INDEX_BITS-1:0] ctx_index;
    logic [CTX_GEN_BITS-1:0]   ctx_generation;
    logic [31:0]               signature;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  // REQUESTERS
  corr_req_t                       request [4];
  logic [3:0]                      waiting;
  command_t                        offered [4];
  logic [3:0][PENDING_INDEX_BITS-1:0] offered_index;
  logic [3:0]                      grant;

  assign request[0] = req0;
  assign request[1] = req1;
  assign request[2] = req2;
  assign request[3] = req3;

  for (genvar lane = 0; lane < 4; lane++) begin : g_hold
    command_t in_command;

    assign in_command = '{signature: request[lane].signature, time_low: request[lane].time_low, ctx_index: request[lane].ctx_index, ctx_generation: request[lane].ctx_generation};

    ctx_hold #(.WIDTH(PENDING_INDEX_BITS + $bits(command_t))) u_hold (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (request[lane].valid),
      .in_data   ({request[lane].index, in_command}),
      .take      (grant[lane]),
      .out_valid (waiting[lane]),
      .out_data  ({offered_index[lane], offered[lane]})
    );
  end

  // E0 ARBITRATION
  // Rotating priority over lanes 0 to 3. A cycle with no request scrubs.
  logic [3:0] want;
  logic [1:0] turn;
  logic [1:0] chosen;

  assign want = waiting & {4{sweep_done}};

  always_comb begin
    grant = 4'b0000;
    chosen = turn;
    for (int step = 3; step >= 0; step--) begin
      if (want[2'(turn + 2'(step))]) begin
        grant = 4'b0001 << (turn + 2'(step));
        chosen = 2'(turn + 2'(step));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else if (|want) begin
      turn <= chosen + 2'd1;
    end
  end

  // E0 REQUEST SELECT
  logic                          scrub;
  logic [PENDING_INDEX_BITS-1:0] scrub_index;
  logic                          e0_valid;
  logic [PENDING_INDEX_BITS-1:0] e0_index;
  access_t                       e0_access;

  assign scrub = sweep_done && !(|want);
  assign e0_valid = sweep_done;

  always_comb begin
    e0_access.kind = chosen[0] ? ACCESS_LOOKUP : ACCESS_STORE;
    e0_access.lane = chosen;
    e0_access.command = offered[chosen];
    e0_index = offered_index[chosen];
    if (scrub) begin
      e0_access.kind = ACCESS_SCRUB;
      e0_index = scrub_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_index <= '0;
    end else if (scrub) begin
      scrub_index <= scrub_index + 1'b1;
    end
  end

  // E1 READ
  logic                          clk_e1;
  logic                          e1_valid;
  logic [PENDING_INDEX_BITS-1:0] e1_index;
  access_t                       e1_access;
  logic [1:0][31:0]              read_word;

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
  // As in the context engines, the three accesses ahead are matched here and
  // E2 takes a registered one-hot select. The oldest of them committed at
  // the read edge, which leaves the read data undefined.
  logic                          e2_valid;
  logic [PENDING_INDEX_BITS-1:0] e2_index;
  logic                          e3_valid;
  logic [PENDING_INDEX_BITS-1:0] e3_index;
  logic                          h1_valid;
  logic [PENDING_INDEX_BITS-1:0] h1_index;
  logic                          match_e2;
  logic                          match_e3;
  logic                          match_h1;

  assign match_e2 = e2_valid && (e2_index == e1_index);
  assign match_e3 = e3_valid && (e3_index == e1_index);
  assign match_h1 = h1_valid && (h1_index == e1_index);

  // E2 REGISTERS
  logic    clk_e2;
  access_t e2_access;
  entry_t  e2_read;
  logic    from_e3;
  logic    from_h1;
  logic    from_h2;
  logic    from_array;

  clock_gate u_gate_e2 (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_e2)
  );

  always_ff @(posedge clk_e2) begin
    e2_index <= e1_index;
    e2_access <= e1_access;
    e2_read <= {read_word[0], read_word[1]};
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
  entry_t e3_entry;
  entry_t h1_entry;
  entry_t h2_entry;
  entry_t stored;

  assign stored = ({ENTRY_BITS{from_e3}} & e3_entry)
                | ({ENTRY_BITS{from_h1}} & h1_entry)
                | ({ENTRY_BITS{from_h2}} & h2_entry)
                | ({ENTRY_BITS{from_array}} & e2_read);

  // E2 COMPARE
  // Stores and scrubs age the entry against now, a lookup against the
  // copy's own EOF time. That time trails now by up to 31 cycles, so the
  // scrub waits SCRUB_SLACK past the window to avoid freeing an entry that
  // a copy can still pair with.
  localparam logic [15:0] SCRUB_SLACK = 16'd32;

  logic        store;
  logic        lookup;
  logic        scrubbing;
  logic [15:0] age;
  logic [15:0] copy_age;
  logic        live;
  logic        in_window;
  logic        paired;
  logic        overwrote;
  logic        expired;

  assign store = e2_valid && (e2_access.kind == ACCESS_STORE);
  assign lookup = e2_valid && (e2_access.kind == ACCESS_LOOKUP);
  assign scrubbing = e2_valid && (e2_access.kind == ACCESS_SCRUB);

  assign age = now[15:0] - stored.stamp;
  assign copy_age = e2_access.command.time_low - stored.stamp;
  assign live = stored.valid && !age[15] && (age[14:0] <= window);
  assign in_window = !copy_age[15] && (copy_age[14:0] <= window);

  assign paired = lookup && stored.valid && (stored.signature == e2_access.command.signature) && in_window;
  assign overwrote = store && live;
  assign expired = scrubbing && stored.valid && (age > {1'b0, window} + SCRUB_SLACK);

  // E2 UPDATE
  entry_t updated;
  logic   changed;

  always_comb begin
    updated = stored;
    if (store) begin
      updated.valid = 1'b1;
      updated.origin = e2_access.lane[1];
      updated.ambiguous = live;
      updated.stamp = e2_access.command.time_low;
      updated.ctx_index = e2_access.command.ctx_index;
      updated.ctx_generation = e2_access.command.ctx_generation;
      updated.signature = e2_access.command.signature;
    end
    if (paired || expired) begin
      updated.valid = 1'b0;
    end
  end

  assign changed = store || paired || expired;

  // E2 RESULTS
  // The copy's context lives in the engine of its own side (B for lane 3,
  // A for lane 1) and the command's in the other one.
  peer_req_t to_command;
  peer_req_t to_copy;

  always_comb begin
    to_command.valid = paired;
    to_command.unlink = 1'b0;
    to_command.index = stored.ctx_index;
    to_command.generation = stored.ctx_generation;
    to_command.peer_index = e2_access.command.ctx_index;
    to_command.peer_generation = e2_access.command.ctx_generation;
    to_copy.valid = paired;
    to_copy.unlink = 1'b0;
    to_copy.index = e2_access.command.ctx_index;
    to_copy.generation = e2_access.command.ctx_generation;
    to_copy.peer_index = stored.ctx_index;
    to_copy.peer_generation = stored.ctx_generation;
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
      result.lane <= e2_access.lane;
      result.paired <= paired;
      result.ambiguous <= paired && stored.ambiguous;
      peer_a <= e2_access.lane[1] ? to_command : to_copy;
      peer_b <= e2_access.lane[1] ? to_copy : to_command;
      pair_count <= paired;
      overwrite_count <= overwrote;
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

  // E3 WRITE-BACK
  // E3 carries every access so that forwarding sees the entry as it now
  // stands, but only a changed entry is written.
  logic clk_e3;
  logic e3_write;

  clock_gate u_gate_e3 (
    .clk         (clk),
    .enable      (e2_valid || !sweep_done),
    .test_enable (scan_en),
    .gated_clk   (clk_e3)
  );

  always_ff @(posedge clk_e3) begin
    e3_index <= sweep_done ? e2_index : sweep_index;
    e3_entry <= sweep_done ? updated : '0;
  end

  // WRITE HISTORY
  logic clk_h1;
  logic clk_h2;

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
    h1_entry <= e3_entry;
  end

  always_ff @(posedge clk_h2) begin
    h2_entry <= h1_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_write <= 1'b0;
      h1_valid <= 1'b0;
    end else begin
      e3_valid <= e2_valid || !sweep_done;
      e3_write <= (e2_valid && changed) || !sweep_done;
      h1_valid <= e3_valid;
    end
  end

  // BANKS
  sram_256x32 u_bank0 (
    .clk          (clk),
    .write_enable (e3_write),
    .write_index  (e3_index),
    .write_data   (e3_entry[63:32]),
    .read_enable  (e0_valid),
    .read_index   (e0_index),
    .read_data    (read_word[0])
  );

  sram_256x32 u_bank1 (
    .clk          (clk),
    .write_enable (e3_write),
    .write_index  (e3_index),
    .write_data   (e3_entry[31:0]),
    .read_enable  (e0_valid),
    .read_index   (e0_index),
    .read_data    (read_word[1])
  );

endmodule
