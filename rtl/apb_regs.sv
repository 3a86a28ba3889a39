// APB register file in pclk, reaching the core registers through a toggle handshake.
module apb_regs
  import xcor_pkg::*;
(
  input  logic                              pclk,
  input  logic                              pclk_rst_n,
  input  logic                              test_mode,
  input  logic                              scan_en,
  input  logic [11:0]                       apb_paddr,
  input  logic                              apb_psel,
  input  logic                              apb_penable,
  input  logic                              apb_pwrite,
  input  logic [31:0]                       apb_pwdata,
  output logic [31:0]                       apb_prdata,
  output logic                              apb_pready,
  output logic                              apb_pslverr,
  input  logic                              core_clk,
  input  logic                              core_rst_n,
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

  // ADDRESS MAP (word index)
  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_CONTROL = 10'd1;
  localparam logic [9:0] ADDR_STATUS = 10'd2;
  localparam logic [9:0] ADDR_COUNTER_CLEAR = 10'd3;
  localparam logic [9:0] ADDR_LANE_OFFSET0 = 10'd4;
  localparam logic [9:0] ADDR_WINDOW = 10'd8;
  localparam logic [9:0] ADDR_COUNTER_FIRST = 10'd16;
  localparam logic [9:0] ADDR_COUNTER_LAST = 10'd34;
  localparam logic [31:0] ID_VALUE = 32'h58434F52;
  localparam logic [14:0] WINDOW_RESET = 15'h7FFF;

  // Test inputs are not used here because both resets arrive synchronized
  // and no clock is gated. Address bits 1:0 and high data bits are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^{test_mode, scan_en, apb_paddr[1:0], apb_pwdata[31:15]};
  /* verilator lint_on UNUSEDSIGNAL */

  // ADDRESS DECODE
  logic [9:0] word;
  logic       is_pclk_reg;
  logic       is_core_reg;
  logic       setup;
  logic       access;

  assign word = apb_paddr[11:2];
  assign is_pclk_reg = word <= ADDR_STATUS;
  assign is_core_reg = (word >= ADDR_COUNTER_CLEAR && word <= ADDR_WINDOW) || (word >= ADDR_COUNTER_FIRST && word <= ADDR_COUNTER_LAST);
  assign setup = apb_psel && !apb_penable;
  assign access = apb_psel && apb_penable;

  // ACCESS START
  // An access whose setup phase fell while the synchronized reset was still
  // low starts from its access phase instead, one cycle late.
  logic setup_seen;
  logic start;

  assign start = setup || (access && !setup_seen);

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      setup_seen <= 1'b0;
    end else if (access && apb_pready) begin
      setup_seen <= 1'b0;
    end else if (start) begin
      setup_seen <= 1'b1;
    end
  end

  // CROSSING SIGNALS
  logic        req_toggle;
  logic [5:0]  req_addr;
  logic [14:0] req_wdata;
  logic        req_write;
  logic        req_load;
  logic        ack_toggle;
  logic        ack_seen;
  logic        resp_tag;
  logic        answered;
  logic [15:0] resp_data;
  logic        resp_ok;
  logic        pclk_reset_flag;
  logic        core_reset_flag;
  logic        core_in_reset;
  logic        core_ready_core;
  logic        core_ready_seen;

  sync_bit u_ack_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (ack_toggle),
    .q     (ack_seen)
  );

  sync_bit u_core_reset_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (core_reset_flag),
    .q     (core_in_reset)
  );

  sync_bit u_core_ready_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (core_ready_core),
    .q     (core_ready_seen)
  );

  // Feed the core's synchronizer from a flop rather than from the reset net.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      pclk_reset_flag <= 1'b1;
    end else begin
      pclk_reset_flag <= 1'b0;
    end
  end

  // PCLK REGISTERS
  logic [3:0]      control;
  logic [3:0][7:0] offset_copy;
  logic [14:0]     window_copy;
  logic [31:0]     pclk_rdata;

  always_comb begin
    pclk_rdata = '0;
    case (word)
      ADDR_ID: pclk_rdata = ID_VALUE;
      ADDR_CONTROL: pclk_rdata[3:0] = control;
      ADDR_STATUS: pclk_rdata[1:0] = {core_in_reset, core_ready_seen};
      default: pclk_rdata = '0;
    endcase
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      control <= '0;
    end else if (access && apb_pready && apb_pwrite && word == ADDR_CONTROL) begin
      control <= apb_pwdata[3:0];
    end
  end

  // HANDSHAKE REQUESTER
  logic        waiting;
  logic        apb_pending;
  logic        load_needed;
  logic [2:0]  load_index;
  logic        done;
  logic        apb_done;
  logic [31:0] config_rdata;
  logic [14:0] load_wdata;
  logic        launch_load;
  logic        launch_access;

  assign done = waiting && (ack_seen == req_toggle);
  assign apb_done = done && !req_load;
  assign answered = resp_ok && (resp_tag == req_toggle);

  always_comb begin
    config_rdata = '0;
    if (req_addr == ADDR_WINDOW[5:0]) begin
      config_rdata[14:0] = window_copy;
    end else if (req_addr[5:2] == 4'd1) begin
      config_rdata[7:0] = offset_copy[req_addr[1:0]];
    end else begin
      config_rdata[15:0] = resp_data;
    end
  end

  always_comb begin
    if (load_index[2]) begin
      load_wdata = window_copy;
    end else begin
      load_wdata = {7'd0, offset_copy[load_index[1:0]]};
    end
  end

  // LAUNCH HOLD
  // After a pclk reset the first request waits four pclk cycles beyond the
  // release of pclk_reset_flag. By then the acknowledge that the core may
  // still have changed before it saw the reset, up to three core cycles
  // after rst_pclk_n fell, has crossed, and so has the core's own reset
  // state, so the first request starts in phase.
  logic [3:0] launch_hold;

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      launch_hold <= '1;
    end else begin
      launch_hold <= {launch_hold[2:0], pclk_reset_flag};
    end
  end

  // The request fields have no reset and change only while the core cannot
  // be loading them, because a pclk reset can arrive while it does. They are
  // set when a request is launched and left as a read once the core has
  // answered it, so a request that a pclk reset makes of the toggle repeats
  // the request in flight or reads.
  assign launch_load = !waiting && load_needed && !core_in_reset && !launch_hold[3];
  assign launch_access = !waiting && !load_needed && apb_pending && !core_in_reset && !launch_hold[3];

  always_ff @(posedge pclk) begin
    if (launch_load) begin
      req_addr <= ADDR_LANE_OFFSET0[5:0] + {3'd0, load_index};
      req_wdata <= load_wdata;
      req_write <= 1'b1;
      req_load <= 1'b1;
    end else if (launch_access) begin
      req_addr <= word[5:0];
      req_wdata <= apb_pwdata[14:0];
      req_write <= apb_pwrite;
      req_load <= 1'b0;
    end else if (done && resp_tag == req_toggle) begin
      req_write <= 1'b0;
      req_load <= 1'b0;
    end
  end

  // A core reset seen here drops both toggles to zero with the core's own
  // reset, so the two ends restart in phase. An access it cuts ends in error.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      req_toggle <= 1'b0;
      waiting <= 1'b0;
      apb_pending <= 1'b0;
      load_needed <= 1'b1;
      load_index <= '0;
    end else if (core_in_reset) begin
      req_toggle <= 1'b0;
      waiting <= 1'b0;
      apb_pending <= 1'b0;
      load_needed <= 1'b1;
      load_index <= '0;
    end else begin
      if (start && is_core_reg) begin
        apb_pending <= 1'b1;
      end

      if (done) begin
        waiting <= 1'b0;
        if (req_load && !answered) begin
          load_index <= '0;
        end else if (req_load && load_index[2]) begin
          load_needed <= 1'b0;
          load_index <= '0;
        end else if (req_load) begin
          load_index <= load_index + 3'd1;
        end
      end else if (launch_load) begin
        req_toggle <= !req_toggle;
        waiting <= 1'b1;
      end else if (launch_access) begin
        req_toggle <= !req_toggle;
        waiting <= 1'b1;
        apb_pending <= 1'b0;
      end
    end
  end

  // Copies update only when the core accepted the write, so a write cut by a
  // core reset leaves the old value for the reload.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      offset_copy <= '0;
      window_copy <= WINDOW_RESET;
    end else if (apb_done && answered && req_write && !core_in_reset) begin
      if (req_addr == ADDR_WINDOW[5:0]) begin
        window_copy <= req_wdata;
      end else if (req_addr[5:2] == 4'd1) begin
        offset_copy[req_addr[1:0]] <= req_wdata[7:0];
      end
    end
  end

  // APB RESPONSE
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (start && is_pclk_reg) begin
        apb_pready <= 1'b1;
        apb_prdata <= pclk_rdata;
      end else if (start && !is_core_reg) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (start && core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (core_in_reset && (apb_pending || (waiting && !req_load))) begin
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
      end else if (apb_done) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !answered;
        if (answered && !req_write) begin
          apb_prdata <= config_rdata;
        end
      end
    end
  end

  // CORE HALF
  regs_core u_core (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .pclk_reset_flag   (pclk_reset_flag),
    .control           (control),
    .req_toggle        (req_toggle),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_write         (req_write),
    .req_load          (req_load),
    .ack_toggle        (ack_toggle),
    .resp_data         (resp_data),
    .resp_ok           (resp_ok),
    .resp_tag          (resp_tag),
    .core_reset_flag   (core_reset_flag),
    .sweeps_done       (sweeps_done),
    .lane_drop_count   (lane_drop_count),
    .frame_count       (frame_count),
    .error_count       (error_count),
    .evict_count       (evict_count),
    .peer_drop_count   (peer_drop_count),
    .pair_count        (pair_count),
    .overwrite_count   (overwrite_count),
    .record_drop_count (record_drop_count),
    .lane_enable       (lane_enable),
    .lane_offset       (lane_offset),
    .window            (window),
    .core_ready        (core_ready_core)
  );

  assign core_ready = core_ready_core;

endmodule
