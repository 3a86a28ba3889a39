// Core half of the register file: handshake responder, configuration copies and event counters.
module regs_core
  import xcor_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,
  input  logic                              pclk_reset_flag,    // pclk domain
  input  logic [3:0]                        control,            // pclk domain
  input  logic                              req_toggle,         // pclk domain
  input  logic [5:0]                        req_addr,           // qualified by req_toggle
  input  logic [14:0]                       req_wdata,          // qualified by req_toggle
  input  logic                              req_write,          // qualified by req_toggle
  input  logic                              req_load,           // qualified by req_toggle
  output logic                              ack_toggle,
  output logic [15:0]                       resp_data,
  output logic                              resp_ok,
  output logic                              resp_tag,           // the toggle of the request served
  output logic                              core_reset_flag,
  input  logic                              sweeps_done,
  input  logic [3:0]                        lane_drop_count,
  input  logic [3:0]                        frame_count,
  input  logic [3:0]                        error_count,
  input  logic [1:0]                        evict_count,
  input  logic [1:0]                        peer_drop_count,
  input  logic                              pair_count,
  input  logic                              overwrite_count,
  input  logic [2:0]                        record_drop_count,
  output logic [3:0]                        lane_enable,
  output logic [LANES-1:0][OFFSET_BITS-1:0] lane_offset,
  output logic [WINDOW_BITS-1:0]            window,
  output logic                              core_ready
);

  localparam logic [5:0] ADDR_COUNTER_CLEAR = 6'd3;
  localparam logic [5:0] ADDR_WINDOW = 6'd8;
  localparam logic [5:0] ADDR_COUNTER_FIRST = 6'd16;
  localparam logic [5:0] ADDR_COUNTER_LAST = 6'd34;
  localparam int COUNTERS = 19;
  localparam logic [14:0] WINDOW_RESET = 15'h7FFF;

  // SYNCHRONIZERS
  logic req_seen;
  logic pclk_in_reset;
  logic [3:0] control_seen;

  sync_bit u_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (req_toggle),
    .q     (req_seen)
  );

  sync_bit u_pclk_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (pclk_reset_flag),
    .q     (pclk_in_reset)
  );

  sync_bit u_enable_sync0 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (control[0]),
    .q     (control_seen[0])
  );

  sync_bit u_enable_sync1 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (control[1]),
    .q     (control_seen[1])
  );

  sync_bit u_enable_sync2 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (control[2]),
    .q     (control_seen[2])
  );

  sync_bit u_enable_sync3 (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (control[3]),
    .q     (control_seen[3])
  );

  // Feed the pclk synchronizer from a flop rather than from the reset net.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_flag <= 1'b1;
    end else begin
      core_reset_flag <= 1'b0;
    end
  end

  // REQUEST DECODE
  logic serve;
  logic accept;
  logic write_config;
  logic clear_counters;
  logic load_finished;
  logic is_counter;
  logic [4:0] counter_index;

  assign serve = (req_seen != ack_toggle) && !pclk_in_reset;
  assign accept = serve && (req_load || core_ready);
  assign write_config = accept && req_write && req_addr[5:2] == 4'd1;
  assign clear_counters = accept && req_write && req_addr == ADDR_COUNTER_CLEAR;
  assign load_finished = accept && req_load && req_addr == ADDR_WINDOW;
  assign is_counter = req_addr >= ADDR_COUNTER_FIRST && req_addr <= ADDR_COUNTER_LAST;
  assign counter_index = req_addr[4:0] - ADDR_COUNTER_FIRST[4:0];

  // CONFIGURATION COPIES
  logic config_loaded;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_offset <= '0;
    end else if (write_config) begin
      lane_offset[req_addr[1:0]] <= req_wdata[7:0];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window <= WINDOW_RESET;
    end else if (accept && req_write && req_addr == ADDR_WINDOW) begin
      window <= req_wdata;
    end
  end

  // The window is the last value of the load sequence.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_loaded <= 1'b0;
    end else if (load_finished) begin
      config_loaded <= 1'b1;
    end
  end

  // RELOAD AFTER A PCLK RESET
  // From the cycle in which the core sees a pclk reset until the WINDOW
  // transfer of the reload that follows it is accepted, the core holds every
  // lane disabled and core_ready low. WINDOW is the last of the five load
  // transfers, so no lane runs while its offset changes. Lane enables and
  // core_ready leave the hold in the same cycle, so a held lane counts no
  // drop. A core reset clears the hold, since core_ready then waits for
  // its own load.
  logic reload_pending;
  logic reload_pending_next;

  assign reload_pending_next = pclk_in_reset || (reload_pending && !load_finished);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reload_pending <= 1'b0;
    end else begin
      reload_pending <= reload_pending_next;
    end
  end

  assign lane_enable = control_seen & {4{!reload_pending}};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= sweeps_done && config_loaded && !reload_pending_next;
    end
  end

  // EVENT COUNTERS
  // RECORD_DROPS is the last counter and adds every record dropped in a
  // cycle, up to five.
  logic [COUNTERS-2:0]      increment;
  logic [COUNTERS-1:0][15:0] counter;
  logic [16:0]              record_drop_sum;

  assign increment = {overwrite_count, pair_count, peer_drop_count, evict_count, error_count, frame_count, lane_drop_count};
  assign record_drop_sum = {1'b0, counter[COUNTERS-1]} + {14'd0, record_drop_count};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      counter[COUNTERS-1] <= '0;
    end else if (clear_counters) begin
      counter[COUNTERS-1] <= '0;
    end else if (record_drop_sum[16]) begin
      counter[COUNTERS-1] <= 16'hFFFF;
    end else begin
      counter[COUNTERS-1] <= record_drop_sum[15:0];
    end
  end

  for (genvar i = 0; i < COUNTERS - 1; i++) begin : g_counter
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        counter[i] <= '0;
      end else if (clear_counters) begin
        counter[i] <= '0;
      end else if (increment[i] && counter[i] != 16'hFFFF) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  // COUNTER READ MUX
  // Indices past the last counter read zero, so the mux holds no unknown value.
  logic [15:0] counter_read;

  always_comb begin
    counter_read = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (counter_index == 5'(i)) begin
        counter_read = counter[i];
      end
    end
  end

  // HANDSHAKE RESPONDER
  // A pclk reset seen here holds the acknowledge at zero with the pclk side's
  // own reset of the request, so the two ends restart in phase. The response
  // has no reset and changes only when a request is served, because pclk can
  // be loading it when a core reset arrives. Its tag names the request it
  // answers, so pclk can tell it from an acknowledge that a core reset
  // dropped.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_toggle <= 1'b0;
    end else if (pclk_in_reset) begin
      ack_toggle <= 1'b0;
    end else if (serve) begin
      ack_toggle <= req_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (serve) begin
      resp_tag <= req_seen;
      resp_ok <= accept;
      if (accept && is_counter && !req_write) begin
        resp_data <= counter_read;
      end else begin
        resp_data <= '0;
      end
    end
  end

endmodule
