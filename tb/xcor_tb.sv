`timescale 1ns/1ps

module xcor_tb;
  import xcor_ref_pkg::*;

  localparam int LANES = xcor_pkg::LANES;
  localparam int OFFSET_MAX = (xcor_pkg::LANE_BUFFER_DEPTH - 4) * 3 / 2;
  localparam int LATENCY_LIMIT = 10;
  localparam int DESKEW_LIMIT = 1;
  localparam int CONTEXT_LOOP_LIMIT = 5;
  localparam int FIRST_ACCESS_WAITS = 4;  // pclk cycles, the release synchronizer and margin
  localparam real RCLK_PERIOD_NS = 18.821;
  localparam real PCLK_PERIOD_NS = 20.0;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_LANE_OFFSET = 12'h010;
  localparam logic [11:0] ADDR_WINDOW = 12'h020;
  localparam logic [11:0] ADDR_LANE_DROPS = 12'h040;
  localparam logic [11:0] ADDR_FRAMES = 12'h050;
  localparam logic [11:0] ADDR_ERRORS = 12'h060;
  localparam logic [11:0] ADDR_EVICTIONS = 12'h070;
  localparam logic [11:0] ADDR_PEER_DROPS = 12'h078;
  localparam logic [11:0] ADDR_PAIRS = 12'h080;
  localparam logic [11:0] ADDR_OVERWRITES = 12'h084;
  localparam logic [11:0] ADDR_RECORD_DROPS = 12'h088;
  localparam logic [31:0] ID_VALUE = 32'h58434F52;

  // RECORD FIELDS
  localparam int FLAG_PEER_VALID = 1;
  localparam int FLAG_AMBIGUOUS = 2;
  localparam int FLAG_PAIRED = 3;
  localparam int FLAG_EVICTED = 4;
  localparam int FLAG_NEW_EXCHANGE = 5;
  localparam int FLAG_LOST = 6;
  localparam int FLAG_OUT_OF_ORDER = 7;
  localparam int FLAG_TRUNCATED = 8;
  localparam int FLAG_CODE_ERROR = 9;
  localparam int FLAG_CRC_ERROR = 10;
  localparam int FLAG_FCP_CMND = 11;

  // FRAME TO SEND
  class tb_frame;
    logic [31:0] data[$];
    logic [3:0] k[$];
    logic err[$];
    int gap_before = 2;
    real not_before_ns = 0.0;
    longint start_edge = 0;
    int tag = -1;
    int group = -1;
    int exchange = -1;
    int step = 0;
    bit last_of_sequence = 0;
    bit [11:0] expect_mask = 0;
    bit [11:0] expect_value = 0;
    bit [11:0] model_free = 0;  // flags whose value depends on an order the bench leaves free
    int end_words_after = -1;  // the record's end, in words after the last one sent; -1 unchecked
    bit seen = 0;
    logic [127:0] record = 0;
    real eof_ns = 0.0;

    function void push(logic [31:0] word, logic [3:0] flags = 4'b0000, logic error = 1'b0);
      data.push_back(word);
      k.push_back(flags);
      err.push_back(error);
    endfunction

    function void expect_flag(int bit_index, bit value);
      expect_mask[bit_index] = 1'b1;
      expect_value[bit_index] = value;
    endfunction
  endclass

  // ONE FCP EXCHANGE OF THE WORKLOAD
  class tb_exchange;
    int id = 0;
    int side = 0;  // 0 host on side A, 1 host on side B
    bit write = 0;
    int data_frames = 0;
    int data_words[$];
    logic [23:0] host_id = 0;
    logic [23:0] target_alias = 0;
    logic [23:0] host_alias = 0;
    logic [23:0] target_id = 0;
    logic [15:0] ox_host = 0;
    logic [15:0] ox_target = 0;
    logic [15:0] rx_host = 0;
    logic [15:0] rx_target = 0;
    logic [63:0] lun = 0;
    logic [127:0] cdb = 0;
    logic [31:0] fcp_dl = 0;
    logic [8:0] ctx_host = 0;
    logic [8:0] ctx_target = 0;
    logic [7:0] pending = 0;
    logic [7:0] seq_host = 0;
    logic [7:0] seq_target = 0;
    int copies_seen = 0;
  endclass

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  real core_period_ns = 12.549;
  int fail_count = 0;
  string first_failure = "";
  bit debug = 0;
  int note_count = 0;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic [3:0] rclk = 4'b0000;
  logic rst_core_n = 1'b1;  // asserted at 1 ns
  logic rst_pclk_n = 1'b1;
  logic [3:0] rst_rclk_n = 4'b1111;
  longint rclk_period_ps[4] = '{default: 0};
  longint rclk_start_ps[4] = '{default: 0};
  bit rclk_restart[4] = '{default: 0};
  bit rclk_hold[4] = '{default: 0};  // stop low after the current cycle
  longint rclk_count[4] = '{default: 0};
  real rclk_rise_ns[4] = '{default: 0.0};
  real pclk_rise_ns = 0.0;

  // PORTS
  logic [31:0] lane_data[4] = '{default: 0};
  logic [3:0] lane_k[4] = '{default: 0};
  logic lane_err[4] = '{default: 0};
  logic [127:0] trace_tdata;
  logic trace_tvalid;
  logic trace_tready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  xcor dut (
    .rclk0(rclk[0]),
    .rclk1(rclk[1]),
    .rclk2(rclk[2]),
    .rclk3(rclk[3]),
    .rst_rclk0_n(rst_rclk_n[0]),
    .rst_rclk1_n(rst_rclk_n[1]),
    .rst_rclk2_n(rst_rclk_n[2]),
    .rst_rclk3_n(rst_rclk_n[3]),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_k(lane_k[0]),
    .lane1_k(lane_k[1]),
    .lane2_k(lane_k[2]),
    .lane3_k(lane_k[3]),
    .lane0_err(lane_err[0]),
    .lane1_err(lane_err[1]),
    .lane2_err(lane_err[2]),
    .lane3_err(lane_err[3]),
    .core_clk(core_clk),
    .rst_core_n(rst_core_n),
    .trace_tdata(trace_tdata),
    .trace_tvalid(trace_tvalid),
    .trace_tready(trace_tready),
    .pclk(pclk),
    .rst_pclk_n(rst_pclk_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // REPORTING
  function automatic void fail(string message);
    if (fail_count == 0)
      first_failure = message;
    fail_count++;
    if (fail_count <= 40)
      $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    note_count++;
    if (note_count <= 40)
      $display("%0.3f ns NOTE %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d check(s) failed in run %s, first: %s", fail_count, test_name, first_failure);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // A local generator keeps every simulator on the same sequence for one seed.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // CORE CLOCK AND PCLK
  function automatic longint to_ps(real ns);
    return longint'(ns * 1000.0 + 0.5);
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  task automatic run_core_clock();
    longint period;
    longint high;
    period = to_ps(core_period_ns);
    high = period / 2;
    forever begin
      #((period - high) / 1000.0);
      core_clk = 1'b1;
      #(high / 1000.0);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    longint period;
    period = to_ps(PCLK_PERIOD_NS);
    #3.1;
    forever begin
      #((period / 2) / 1000.0);
      pclk = 1'b1;
      pclk_rise_ns = $realtime;
      #((period - period / 2) / 1000.0);
      pclk = 1'b0;
    end
  endtask

  // RCLK GENERATORS
  // Edges follow start + n x period exactly, so lanes with equal periods keep their phase.
  task automatic run_rclk(int lane);
    longint base;
    longint edge_index;
    longint next_edge;
    longint delay;
    base = rclk_start_ps[lane];
    edge_index = 0;
    forever begin
      if (rclk_hold[lane])
        wait (!rclk_hold[lane]);
      if (rclk_restart[lane]) begin
        rclk_restart[lane] = 0;
        base = rclk_start_ps[lane];
        edge_index = 0;
        rclk_count[lane] = 0;
      end
      next_edge = base + edge_index * rclk_period_ps[lane];
      delay = next_edge - now_ps();
      if (delay > 0)
        #(delay / 1000.0);
      rclk_count[lane]++;
      rclk_rise_ns[lane] = $realtime;
      rclk[lane] = 1'b1;
      #((rclk_period_ps[lane] / 2) / 1000.0);
      rclk[lane] = 1'b0;
      edge_index++;
    end
  endtask

  // Event controls take constant indexes, so a task can wait on any lane.
  task automatic rclk_edge(int n, bit rising);
    case ({n[1:0], rising})
      3'b000: @(negedge rclk[0]);
      3'b001: @(posedge rclk[0]);
      3'b010: @(negedge rclk[1]);
      3'b011: @(posedge rclk[1]);
      3'b100: @(negedge rclk[2]);
      3'b101: @(posedge rclk[2]);
      3'b110: @(negedge rclk[3]);
      default: @(posedge rclk[3]);
    endcase
  endtask

  // Lanes must be idle. Every lane starts again at base + shift.
  task automatic restart_rclks(real period_ns[4], real shift_ns[4]);
    longint base;
    base = now_ps() + 200000;
    for (int n = 0; n < LANES; n++) begin
      rclk_period_ps[n] = to_ps(period_ns[n]);
      rclk_start_ps[n] = base + to_ps(shift_ns[n]);
      rclk_restart[n] = 1;
    end
    #(300.0 + 40.0);
  endtask

  // CORE TIME
  // The time counter reads 0 in the cycle after the second core edge that follows the
  // release of rst_core_n, which the bench releases between edges.
  real t_now0 = 0.0;
  longint bench_now = 0;
  int core_sync_count = 0;
  bit core_time_valid = 0;

  real t_last_edge = 0.0;

  // The simulator rounds the clock's half periods, so long runs use the period measured
  // since the release, not the nominal one.
  function automatic real core_cycles_at(real t_ns);
    if (bench_now < 1000)
      return (t_ns - t_now0) / core_period_ns;
    return (t_ns - t_now0) * bench_now / (t_last_edge - t_now0);
  endfunction

  // CONFIGURATION IN FORCE
  int offset_low[4] = '{default: 0};
  int offset_high[4] = '{default: 0};
  int window_written = 15'h7FFF;

  // SCOREBOARD STATE
  xcor_ref_model model;
  ref_lane_parser parser[4];
  ref_frame expect_q[4][$];
  tb_frame frames_by_tag[$];
  int offered = 0;
  int received = 0;
  int dropped = 0;
  bit drops_allowed = 0;
  int loss_records = 0;
  int latency_max = 0;
  bit latency_check = 0;
  longint last_eof_time = 0;
  int last_lane = 0;
  bit have_last = 0;
  real lag_min[4] = '{default: 0.0};
  real lag_max[4] = '{default: 0.0};
  real lag_limit_low = 0.0;
  real lag_limit_high = 6.0;
  int tie_count = 0;
  longint group_min[int];
  longint group_max[int];
  int group_members[int];
  real disturb_from[4][$];
  real disturb_to[4][$];
  bit lane_overflow_expected[4] = '{default: 0};
  bit core_cut_any_damage = 0;  // a core reset cut leaves only some damage bit defined
  int lane_word_log_count[4] = '{default: 0};
  bit lane_word_log_on = 0;
  real lane_word_log_from = 0.0;
  real lane_word_log_to = 0.0;
  ref_lane_hold lane_hold;
  real pclk_release_ns = 0.0;

  // Frames that overlap a disturbed interval of their lane may be missing.
  function automatic void disturb(int lane, real from_ns, real to_ns);
    disturb_from[lane].push_back(from_ns);
    disturb_to[lane].push_back(to_ns);
  endfunction

  function automatic void close_disturbances(real to_ns);
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < disturb_to[n].size(); i++)
        if (disturb_to[n][i] > 1.0e12)
          disturb_to[n][i] = to_ns;
  endfunction

  function automatic bit disturbed(int lane, real from_ns, real to_ns);
    for (int i = 0; i < disturb_from[lane].size(); i++)
      if (from_ns <= disturb_to[lane][i] && to_ns >= disturb_from[lane][i])
        return 1;
    return 0;
  endfunction

  // EXPECTATION OF ONE ENDED FRAME
  function automatic void frame_ended(ref_frame f);
    real cycles;
    real span;
    int sof_offset;
    if (disturbed(f.lane, f.sof_ns, f.eof_ns))
      f.optional = 1;
    if (lane_hold.discards(f.sof_ns)) begin
      f.held = 1;
      f.optional = 1;
    end else if (lane_hold.uncertain(f.sof_ns)) begin
      f.hold_edge = 1;
      f.optional = 1;
    end
    cycles = core_cycles_at(f.eof_ns);
    f.eof_low = longint'($floor(cycles + offset_low[f.lane] - lag_limit_high));
    f.eof_high = longint'($ceil(cycles + offset_high[f.lane] - lag_limit_low));
    span = (f.eof_ns - f.sof_ns) / core_period_ns;
    sof_offset = offset_low[f.lane];
    if (f.sof_offset_low >= 0 && f.sof_offset_low == f.sof_offset_high && offset_low[f.lane] == offset_high[f.lane])
      sof_offset = f.sof_offset_low;
    f.sof_delta = expected_sof_delta(span, sof_offset, offset_low[f.lane]);
    f.sof_slack = 2 + offset_high[f.lane] - offset_low[f.lane];
    expect_q[f.lane].push_back(f);
    if (!f.optional)
      offered++;
  endfunction

  // WORD CAPTURED AT A LANE PIN
  function automatic void lane_capture(int n, logic [31:0] data, logic [3:0] k, logic err, int tag);
    bit outside_fill;
    outside_fill = !parser[n].in_frame && is_fill(data, k);
    if (!outside_fill) begin
      if (lane_word_log_on && $realtime >= lane_word_log_from && $realtime <= lane_word_log_to)
        lane_word_log_count[n]++;
    end
    parser[n].word(data, k, err, $realtime, tag);
    if (parser[n].in_frame && parser[n].current.sof_ns == $realtime) begin
      parser[n].current.sof_offset_low = offset_low[n];
      parser[n].current.sof_offset_high = offset_high[n];
    end
    if (lane_overflow_expected[n])
      parser[n].mark_gap();
    while (parser[n].ended.size() > 0) begin
      ref_frame f;
      f = parser[n].ended.pop_front();
      if (f.forced_truncation && lane_overflow_expected[n])
        f.loose = 1;
      frame_ended(f);
    end
  endfunction

  // LANE DRIVERS
  tb_frame lane_frames[4][$];
  tb_frame lane_current[4];
  int lane_word_index[4] = '{default: 0};
  int lane_gap_left[4] = '{default: 0};
  logic [31:0] pin_data[4] = '{default: 0};
  logic [3:0] pin_k[4] = '{default: 0};
  logic pin_err[4] = '{default: 0};
  int pin_tag[4] = '{default: 0};
  bit pin_last[4] = '{default: 0};
  bit pin_valid[4] = '{default: 0};
  tb_frame pin_frame[4];
  logic [31:0] next_data[4] = '{default: 0};
  logic [3:0] next_k[4] = '{default: 0};
  logic next_err[4] = '{default: 0};
  int next_tag[4] = '{default: 0};
  bit next_last[4] = '{default: 0};
  tb_frame next_frame[4];
  int lane_frames_sent[4] = '{default: 0};
  bit occupancy_on = 0;
  int occupancy_edges[4] = '{default: 0};
  int occupancy_busy[4] = '{default: 0};

  function automatic int queued_words(int n);
    int total;
    total = 0;
    for (int i = 0; i < lane_frames[n].size(); i++)
      total += lane_frames[n][i].data.size() + lane_frames[n][i].gap_before;
    if (lane_current[n] != null)
      total += lane_current[n].data.size() - lane_word_index[n];
    return total;
  endfunction

  function automatic bit lane_idle(int n);
    return lane_frames[n].size() == 0 && lane_current[n] == null;
  endfunction

  task automatic lane_edge(int n);
    tb_frame f;
    logic [31:0] word;
    logic [3:0] flags;
    logic error;
    int tag;
    bit last;
    if (rst_rclk_n[n] === 1'b1 && pin_valid[n]) begin
      lane_capture(n, pin_data[n], pin_k[n], pin_err[n], pin_tag[n]);
      if (pin_last[n] && pin_frame[n] != null) begin
        pin_frame[n].eof_ns = $realtime;
        frame_on_line_done(n, pin_frame[n]);
      end
    end
    pin_valid[n] = 1;
    word = WORD_IDLE;
    flags = 4'b1000;
    error = 1'b0;
    tag = -1;
    last = 0;
    f = null;
    if (rst_rclk_n[n] !== 1'b1) begin
      lane_current[n] = null;
    end else begin
      if (lane_current[n] == null && lane_frames[n].size() > 0) begin
        f = lane_frames[n][0];
        if ($realtime >= f.not_before_ns && rclk_count[n] >= f.start_edge) begin
          void'(lane_frames[n].pop_front());
          lane_current[n] = f;
          lane_word_index[n] = 0;
          lane_gap_left[n] = f.gap_before;
        end
      end
      f = lane_current[n];
      if (occupancy_on) begin
        occupancy_edges[n]++;
        if (f != null)
          occupancy_busy[n]++;
      end
      if (f != null) begin
        if (lane_gap_left[n] > 0) begin
          lane_gap_left[n]--;
        end else begin
          word = f.data[lane_word_index[n]];
          flags = f.k[lane_word_index[n]];
          error = f.err[lane_word_index[n]];
          tag = f.tag;
          lane_word_index[n]++;
          if (lane_word_index[n] == f.data.size()) begin
            last = 1;
            lane_current[n] = null;
            lane_frames_sent[n]++;
          end
        end
      end
    end
    next_data[n] = word;
    next_k[n] = flags;
    next_err[n] = error;
    next_tag[n] = tag;
    next_last[n] = last;
    next_frame[n] = last ? f : null;
  endtask

  // The word chosen at a rising edge goes on the pins at the falling edge.
  function automatic void lane_drive(int n);
    pin_data[n] = next_data[n];
    pin_k[n] = next_k[n];
    pin_err[n] = next_err[n];
    pin_tag[n] = next_tag[n];
    pin_last[n] = next_last[n];
    pin_frame[n] = next_frame[n];
    lane_data[n] = next_data[n];
    lane_k[n] = next_k[n];
    lane_err[n] = next_err[n];
  endfunction

  for (genvar g = 0; g < LANES; g++) begin : gen_lane_driver
    always @(posedge rclk[g])
      lane_edge(g);
    always @(negedge rclk[g])
      lane_drive(g);
  end

  function automatic void register_frame(tb_frame f);
    f.tag = frames_by_tag.size();
    frames_by_tag.push_back(f);
  endfunction

  function automatic void send(int n, tb_frame f, int gap = 2);
    if (f.tag < 0)
      register_frame(f);
    f.gap_before = gap;
    lane_frames[n].push_back(f);
  endfunction

  task automatic wait_lanes_idle();
    int guard;
    guard = 0;
    while (!(lane_idle(0) && lane_idle(1) && lane_idle(2) && lane_idle(3))) begin
      #100;
      guard++;
      if (guard > 20000) begin
        fail("lanes never went idle");
        return;
      end
    end
    #200;
  endtask

  function automatic bit expectations_done();
    for (int n = 0; n < LANES; n++)
      for (int i = 0; i < expect_q[n].size(); i++)
        if (!expect_q[n][i].optional)
          return 0;
    return 1;
  endfunction

  // Waits for every expected record, then lets optional frames go.
  task automatic wait_records(real limit_ns = 20000.0);
    real deadline;
    deadline = $realtime + limit_ns;
    while (!expectations_done() && $realtime < deadline)
      #50;
    #(40 * core_period_ns);
    for (int n = 0; n < LANES; n++) begin
      while (expect_q[n].size() > 0) begin
        ref_frame f;
        f = expect_q[n].pop_front();
        if (!f.optional) begin
          if (drops_allowed) begin
            drop_frame(f);
          end else begin
            fail($sformatf("no record for %s, eof_time expected %0d..%0d", f.describe(), f.eof_low, f.eof_high));
          end
        end
      end
    end
  endtask

  task automatic send_and_wait(int n, tb_frame f, int gap = 2);
    real deadline;
    send(n, f, gap);
    deadline = $realtime + 30000.0;
    while (!f.seen && $realtime < deadline)
      #20;
    if (!f.seen)
      fail($sformatf("record of frame tag %0d on lane %0d never seen", f.tag, n));
  endtask

  // FRAME BUILDERS
  function automatic tb_frame make_frame(logic [7:0] r_ctl, logic [23:0] d_id, logic [23:0] s_id,
                                         logic [7:0] type_code, logic [23:0] f_ctl, logic [7:0] seq_id,
                                         logic [15:0] seq_cnt, logic [15:0] ox_id, logic [15:0] rx_id,
                                         logic [31:0] payload[$]);
    tb_frame f;
    logic [31:0] body[$];
    logic [2:0] form;
    f = new();
    body.push_back({r_ctl, d_id});
    body.push_back({8'h00, s_id});
    body.push_back({type_code, f_ctl});
    body.push_back({seq_id, 8'h00, seq_cnt});
    body.push_back({ox_id, rx_id});
    body.push_back(32'h00000000);
    foreach (payload[i])
      body.push_back(payload[i]);
    f.push(seq_cnt == 0 ? WORD_SOFI3 : WORD_SOFN3, 4'b1000);
    foreach (body[i])
      f.push(body[i]);
    f.push(crc32_words(body, body.size()));
    form = 3'(random32() % 8);
    f.push(eof_word(form), 4'b1000);
    return f;
  endfunction

  // EOF forms 0 to 7: second byte 95 or 8A, then two bytes of 75, D5, F5 or 35.
  function automatic logic [31:0] eof_word(logic [2:0] form);
    logic [7:0] codes[4];
    codes = '{8'h75, 8'hD5, 8'hF5, 8'h35};
    return {8'hBC, form[2] ? 8'h8A : 8'h95, codes[form[1:0]], codes[form[1:0]]};
  endfunction

  function automatic void random_payload(ref logic [31:0] payload[$], int words);
    payload.delete();
    for (int i = 0; i < words; i++)
      payload.push_back(random32());
  endfunction

  // Extra words after FCP_DL (additional CDB or a read length) leave the bucket probe more time.
  function automatic tb_frame make_command(logic [23:0] s_id, logic [23:0] d_id, logic [15:0] ox_id,
                                           logic [7:0] seq_id, logic [63:0] lun, logic [127:0] cdb,
                                           logic [31:0] fcp_dl, int extra_words = 0);
    logic [31:0] payload[$];
    payload.push_back(lun[63:32]);
    payload.push_back(lun[31:0]);
    payload.push_back(32'h00000002);
    payload.push_back(cdb[127:96]);
    payload.push_back(cdb[95:64]);
    payload.push_back(cdb[63:32]);
    payload.push_back(cdb[31:0]);
    payload.push_back(fcp_dl);
    for (int i = 0; i < extra_words; i++)
      payload.push_back(32'h00000000);
    return make_frame(8'h06, d_id, s_id, 8'h08, 24'h290000, seq_id, 16'd0, ox_id, 16'hFFFF, payload);
  endfunction

  function automatic tb_frame make_data(logic [23:0] s_id, logic [23:0] d_id, bit responder,
                                        logic [15:0] ox_id, logic [15:0] rx_id, logic [7:0] seq_id,
                                        logic [15:0] seq_cnt, int words, logic [7:0] r_ctl = 8'h01);
    logic [31:0] payload[$];
    random_payload(payload, words);
    return make_frame(r_ctl, d_id, s_id, 8'h08, {responder, 23'h080000}, seq_id, seq_cnt, ox_id, rx_id,
                      payload);
  endfunction

  // Rebuilds the CRC word after the header or payload was changed on purpose.
  function automatic void fix_crc(tb_frame f);
    logic [31:0] body[$];
    for (int i = 1; i < f.data.size() - 2; i++)
      body.push_back(f.data[i]);
    f.data[f.data.size() - 2] = crc32_words(body, body.size());
  endfunction

  // An OX_ID that puts the key at a chosen context index.
  function automatic logic [15:0] ox_for_index(logic [23:0] originator, logic [23:0] responder,
                                               logic [8:0] index);
    logic [8:0] base;
    logic [15:0] ox;
    logic [6:0] high;
    base = ctx_index({originator, responder, 16'h0000});
    high = 7'(random32());
    repeat (128) begin
      ox = {high, base ^ index ^ {2'b00, high}};
      if (ctx_index({originator, responder, ox}) == index && ox != 16'hFFFF)
        return ox;
      high++;
    end
    fail("no OX_ID reaches the context index");
    return 16'h0000;
  endfunction

  // APB MASTER
  // One process runs every transfer, so callers stay small.
  bit apb_request = 0;
  bit apb_request_write = 0;
  logic [11:0] apb_request_address = 0;
  logic [31:0] apb_request_wdata = 0;
  bit apb_request_immediate = 0;
  logic [31:0] apb_response_rdata = 0;
  bit apb_response_slverr = 0;
  int apb_response_waits = 0;
  bit apb_response_abandoned = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int waits,
                              output bit abandoned, input bit immediate = 0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_immediate = immediate;
    apb_request = 1;
    wait (apb_request == 0);
    rdata = apb_response_rdata;
    slverr = apb_response_slverr;
    waits = apb_response_waits;
    abandoned = apb_response_abandoned;
  endtask

  task automatic run_apb_master();
    forever begin
      wait (apb_request == 1);
      apb_cycle(apb_request_write, apb_request_address, apb_request_wdata, apb_response_rdata,
                apb_response_slverr, apb_response_waits, apb_response_abandoned, apb_request_immediate);
      apb_request = 0;
    end
  endtask

  // Outputs change 1 ns after a pclk edge and inputs are sampled at the falling edge,
  // so no simulator ordering at the rising edge matters.
  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit slverr, output int waits,
                           output bit abandoned, input bit immediate);
    abandoned = 0;
    waits = 0;
    rdata = '0;
    slverr = 0;
    if (!immediate) begin
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (rst_pclk_n !== 1'b1) begin
        abandoned = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if ($isunknown(apb_pready))
        fail($sformatf("apb_pready unknown in an access to %03h", address));
      waits++;
      if (waits > 500) begin
        fail($sformatf("APB access to %03h never completed", address));
        break;
      end
    end
    if (!abandoned) begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
      @(posedge pclk);
      #1;
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  function automatic bit is_pclk_register(logic [11:0] address);
    return address[11:2] == ADDR_ID[11:2] || address[11:2] == ADDR_CONTROL[11:2] ||
           address[11:2] == ADDR_STATUS[11:2];
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit slverr,
                          input bit immediate = 0);
    int waits;
    bit abandoned;
    apb_transfer(0, address, '0, rdata, slverr, waits, abandoned, immediate);
    if (!abandoned && is_pclk_register(address) && waits != 0)
      fail($sformatf("read of pclk register %03h took %0d wait states", address, waits));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit slverr,
                           input bit immediate = 0);
    int waits;
    bit abandoned;
    logic [31:0] unused;
    apb_transfer(1, address, wdata, unused, slverr, waits, abandoned, immediate);
    if (!abandoned && is_pclk_register(address) && waits != 0)
      fail($sformatf("write of pclk register %03h took %0d wait states", address, waits));
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input bit expect_error,
                            input string what);
    logic [31:0] value;
    bit slverr;
    apb_read(address, value, slverr);
    if (slverr !== expect_error)
      fail($sformatf("%s: read of %03h gave PSLVERR %0b, expected %0b", what, address, slverr, expect_error));
    else if (value !== expected)
      fail($sformatf("%s: read of %03h gave %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] value, input string what);
    bit slverr;
    apb_write(address, value, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("%s: write of %08h to %03h gave PSLVERR", what, value, address));
  endtask

  task automatic wait_core_ready(output real ready_ns, input real limit_ns = 40000.0);
    logic [31:0] status;
    bit slverr;
    real deadline;
    deadline = $realtime + limit_ns;
    ready_ns = 0.0;
    forever begin
      apb_read(ADDR_STATUS, status, slverr);
      if (slverr)
        fail("STATUS read gave PSLVERR");
      if (status[0] === 1'b1) begin
        ready_ns = $realtime;
        if (status[1] !== 1'b0)
          fail($sformatf("STATUS %08h: core_ready with core_in_reset", status));
        if (status[31:2] !== '0)
          fail($sformatf("STATUS %08h: unused bits set", status));
        return;
      end
      if ($realtime > deadline) begin
        fail("core_ready never rose");
        return;
      end
    end
  endtask

  task automatic set_offset(int n, int value);
    write_ok(ADDR_LANE_OFFSET + 12'(4 * n), value, "LANE_OFFSET");
    offset_low[n] = value;
    offset_high[n] = value;
  endtask

  // The scrub has freed, under the old window, every entry that expired a pass or more ago.
  task automatic set_window(int value);
    model.scrub(bench_now);
    write_ok(ADDR_WINDOW, value, "WINDOW");
    window_written = value;
    model.window = value;
  endtask

  task automatic set_enables(logic [3:0] value);
    write_ok(ADDR_CONTROL, {28'h0, value}, "CONTROL");
  endtask

  // COUNTERS AGAINST THE MODEL
  int expected_lane_drops[4] = '{default: 0};
  bit lane_drops_free = 0;

  task automatic check_counters(string what);
    logic [11:0] address[$];
    int expected[$];
    string name[$];
    for (int n = 0; n < LANES; n++) begin
      address.push_back(ADDR_FRAMES + 12'(4 * n));
      expected.push_back(model.frames[n]);
      name.push_back($sformatf("FRAMES%0d", n));
      address.push_back(ADDR_ERRORS + 12'(4 * n));
      expected.push_back(model.errors[n]);
      name.push_back($sformatf("ERRORS%0d", n));
      if (!lane_drops_free) begin
        address.push_back(ADDR_LANE_DROPS + 12'(4 * n));
        expected.push_back(expected_lane_drops[n]);
        name.push_back($sformatf("LANE_DROPS%0d", n));
      end
    end
    for (int e = 0; e < 2; e++) begin
      address.push_back(ADDR_EVICTIONS + 12'(4 * e));
      expected.push_back(model.evictions[e]);
      name.push_back(e == 0 ? "EVICTIONS_A" : "EVICTIONS_B");
      address.push_back(ADDR_PEER_DROPS + 12'(4 * e));
      expected.push_back(model.peer_drops[e]);
      name.push_back(e == 0 ? "PEER_DROPS_A" : "PEER_DROPS_B");
    end
    address.push_back(ADDR_PAIRS);
    expected.push_back(model.pairs);
    name.push_back("PAIRS");
    address.push_back(ADDR_OVERWRITES);
    expected.push_back(model.overwrites);
    name.push_back("OVERWRITES");
    address.push_back(ADDR_RECORD_DROPS);
    expected.push_back(dropped);
    name.push_back("RECORD_DROPS");
    foreach (address[i])
      check_read(address[i], xcor_ref_model::saturate(expected[i]), 0, {what, " ", name[i]});
  endtask

  // TRACE MONITOR
  logic [127:0] previous_tdata = 0;
  logic previous_tvalid = 0;
  logic previous_tready = 0;
  bit monitor_on = 0;
  int held_count = 0;
  int held_time_bit12 = 0;

  function automatic bit same_header(ref_frame f, logic [127:0] record);
    return record[83:60] == f.s_id && record[59:36] == f.d_id && record[35:20] == f.ox_id &&
           record[19:12] == f.r_ctl;
  endfunction

  function automatic bit strict_match(ref_frame f, logic [127:0] record);
    longint eof_time;
    eof_time = record[127:96];
    if (f.loose || f.held)
      return 0;
    // A cut frame whose words all reached the parser matches by its header, and
    // check_cut judges its time.
    if (!(f.forced_truncation && f.cut_known) && (eof_time < f.eof_low || eof_time > f.eof_high))
      return 0;
    return same_header(f, record);
  endfunction

  // The offset that a record's eof_time implies, taking the middle of the timestamp lag.
  localparam real LAG_MIDDLE = 2.32;

  function automatic int offset_seen(ref_frame f, logic [127:0] record);
    longint eof_time;
    eof_time = record[127:96];
    return int'($floor(eof_time - core_cycles_at(f.eof_ns) + LAG_MIDDLE + 0.5));
  endfunction

  // What a record of a frame that should have had none shows about the offsets.
  function automatic string offset_story(ref_frame f, logic [127:0] record);
    int delta;
    int seen;
    string story;
    delta = record[95:86];
    seen = offset_seen(f, record);
    story = "";
    if (delta == 1023 && f.sof_delta < 1023)
      story = " (sof_delta 1023: its SOF carried a larger offset than its EOF)";
    else if (delta > f.sof_delta + 2 || delta + 2 < f.sof_delta)
      story = $sformatf(" (sof_delta %0d cycles off: the offset changed under the frame)", delta - f.sof_delta);
    if (seen > 1 || seen < -1)
      story = {story, $sformatf(" (eof_time carries an offset of about %0d)", seen)};
    return story;
  endfunction

  // A frame whose SOF came while the lanes were held off must leave no record. The model
  // still counts it, so that the counters show only this error.
  function automatic void held_record(ref_frame f, logic [127:0] record);
    string when;
    if (f.sof_ns < pclk_release_ns)
      when = "while rst_pclk_n was low";
    else
      when = $sformatf("%0.1f cycles after rst_pclk_n rose, before the reload ended,", (f.sof_ns - pclk_release_ns) /
                       core_period_ns);
    fail($sformatf("%s: record at eof_time %0d, sof_delta %0d for a frame of %0d cycles, but its SOF came %s so the lane must not have taken it%s",
                   f.describe(), record[127:96], record[95:86], f.sof_delta, when, offset_story(f, record)));
    void'(model.process(f, record[127:96]));
    received++;
  endfunction

  function automatic void mistimed_record(ref_frame f, logic [127:0] record);
    fail($sformatf("%s: record at eof_time %0d, expected %0d..%0d, sof_delta %0d, expected %0d +/- %0d%s",
                   f.describe(), record[127:96], f.eof_low, f.eof_high, record[95:86], f.sof_delta, f.sof_slack,
                   offset_story(f, record)));
    void'(model.process(f, record[127:96]));
    received++;
  endfunction

  function automatic void drop_frame(ref_frame f);
    ref_result unused;
    unused = model.process(f, (f.eof_low + f.eof_high) / 2);
    dropped++;
  endfunction

  // Records in the order taken, and a window in which the order is only observed.
  bit record_log_on = 0;
  longint record_log_time[$];
  int record_log_lane[$];
  bit order_free = 0;
  int order_breaks = 0;
  int order_odd_deltas = 0;
  longint order_step_back = 0;

  // A directed case names the word that must end its frame, counted from the last word it
  // sent. The record's eof_time and sof_delta are checked against that word's capture.
  function automatic void check_end(tb_frame sent, int lane, logic [127:0] record);
    real period_ns;
    real end_cycles;
    longint low;
    longint high;
    longint eof_time;
    real span;
    int delta;
    period_ns = rclk_period_ps[lane] / 1000.0;
    end_cycles = core_cycles_at(sent.eof_ns + sent.end_words_after * period_ns);
    low = longint'($floor(end_cycles + offset_low[lane] - lag_limit_high));
    high = longint'($ceil(end_cycles + offset_high[lane] - lag_limit_low));
    eof_time = record[127:96];
    if (eof_time < low || eof_time > high)
      fail($sformatf("lane %0d frame tag %0d: eof_time %0d, the test expects %0d..%0d (word %0d after its last)",
                     lane, sent.tag, eof_time, low, high, sent.end_words_after));
    span = (sent.data.size() - 1 + sent.end_words_after) * period_ns / core_period_ns;
    delta = record[95:86];
    if (delta > span + 2.0 || delta < span - 2.0)
      fail($sformatf("lane %0d frame tag %0d: sof_delta %0d, the test expects %0.1f +/- 2", lane, sent.tag, delta,
                     span));
  endfunction

  // A cut record carries the time of the cut, and its sof_delta counts from the SOF's
  // corrected time, which lies 1.50 to 3.14 cycles behind the SOF's capture (specification,
  // Timestamp lag). Half a cycle of margin on each side covers the rounding of the capture.
  localparam real CUT_LAG_LOW = 1.0;
  localparam real CUT_LAG_HIGH = 3.64;

  function automatic void check_cut(ref_frame f, logic [127:0] record);
    longint eof_time;
    real sof_cycles;
    longint delta_low;
    longint delta_high;
    int delta;
    int low_offset;
    int high_offset;
    eof_time = record[127:96];
    delta = record[95:86];
    $display("%0.3f ns cut record lane %0d eof_time %0d, window %0d..%0d, sof_delta %0d", $realtime, f.lane, eof_time,
             f.eof_low, f.eof_high, delta);
    if (eof_time < f.eof_low || eof_time > f.eof_high)
      fail($sformatf("%s: cut record at eof_time %0d, expected %0d..%0d", f.describe(), eof_time, f.eof_low,
                     f.eof_high));
    // the SOF keeps the offset it was taken with, also when a pclk reset has cleared it since
    sof_cycles = core_cycles_at(f.sof_ns);
    low_offset = f.sof_offset_low >= 0 ? f.sof_offset_low : offset_low[f.lane];
    high_offset = f.sof_offset_high >= 0 ? f.sof_offset_high : offset_high[f.lane];
    delta_low = longint'($floor(f.eof_low - (sof_cycles + high_offset - CUT_LAG_LOW)));
    delta_high = longint'($ceil(f.eof_high - (sof_cycles + low_offset - CUT_LAG_HIGH)));
    if (delta_low > 1023)
      delta_low = 1023;
    if (delta_high > 1023)
      delta_high = 1023;
    if (delta < delta_low || delta > delta_high)
      fail($sformatf("%s: cut record sof_delta %0d, expected %0d..%0d", f.describe(), delta, delta_low, delta_high));
  endfunction

  function automatic void check_record(ref_frame f, logic [127:0] record, longint cycle);
    ref_result result;
    longint eof_time;
    logic [10:0] mask;
    logic [10:0] got;
    int latency;
    real lag;
    tb_frame sent;
    eof_time = record[127:96];
    result = model.process(f, eof_time);
    received++;
    if (debug)
      $display("%0.3f ns record %s eof_time %0d flags %03h model %03h ctx %0d/%0d bucket %02h slot %0d", $realtime,
               f.describe(), eof_time, record[11:0], {result.flags(), 1'b0}, result.ctx_index,
               result.ctx_generation, result.bucket, result.slot);
    mask = 11'h7FF;
    if (f.tag >= 0 && f.tag < frames_by_tag.size())
      mask = mask & ~frames_by_tag[f.tag].model_free[11:1];
    if (result.crc_free)
      mask[FLAG_CRC_ERROR - 1] = 1'b0;
    if (f.any_damage) begin
      mask[FLAG_CRC_ERROR - 1] = 1'b0;
      mask[FLAG_CODE_ERROR - 1] = 1'b0;
      if (core_cut_any_damage)
        mask[FLAG_TRUNCATED - 1] = 1'b0;
      note($sformatf("%s cut by a disabled lane or a reset: record flags %03h", f.describe(), record[11:0]));
    end
    got = record[11:1];
    if ((got & mask) !== (result.flags() & mask))
      fail($sformatf("%s at eof_time %0d: flags %03h, model %03h under mask %03h", f.describe(), eof_time,
                     record[11:0], {result.flags() & mask, record[0]}, {mask, 1'b1}));
    if (result.crc_free && record[FLAG_CRC_ERROR])
      note($sformatf("%s has crc_error, which is not checked for it", f.describe()));
    if (f.forced_truncation && f.cut_known)
      check_cut(f, record);
    else if (!f.loose) begin
      if (record[95:86] > f.sof_delta + f.sof_slack || record[95:86] + f.sof_slack < f.sof_delta) begin
        if (order_free)
          order_odd_deltas++;
        else
          fail($sformatf("%s: sof_delta %0d, expected %0d +/- %0d", f.describe(), record[95:86], f.sof_delta,
                         f.sof_slack));
      end
      lag = core_cycles_at(f.eof_ns) + offset_low[f.lane] - eof_time;
      if (!f.optional && offset_low[f.lane] == offset_high[f.lane] && lag < lag_min[f.lane])
        lag_min[f.lane] = lag;
      if (!f.optional && offset_low[f.lane] == offset_high[f.lane] && lag > lag_max[f.lane])
        lag_max[f.lane] = lag;
    end
    if (f.damaged && record[11:1] != {1'b0, record[10:8], 7'b0})
      fail($sformatf("damaged %s has context flags %03h", f.describe(), record[11:1]));
    if (!drops_allowed && record[0])
      fail($sformatf("%s: loss set with no record dropped", f.describe()));
    if (record[0])
      loss_records++;
    latency = int'(cycle - (eof_time + RELEASE_LATENCY));
    if (latency > latency_max)
      latency_max = latency;
    if (latency_check && latency > LATENCY_LIMIT)
      fail($sformatf("%s: %0d cycles from release to record, limit %0d", f.describe(), latency, LATENCY_LIMIT));
    if (f.tag >= 0 && f.tag < frames_by_tag.size()) begin
      sent = frames_by_tag[f.tag];
      sent.seen = 1;
      sent.record = record;
      if ((record[11:0] & sent.expect_mask) !== (sent.expect_value & sent.expect_mask))
        fail($sformatf("%s: flags %03h where the test expects %03h under mask %03h", f.describe(), record[11:0],
                       sent.expect_value & sent.expect_mask, sent.expect_mask));
      if (sent.end_words_after >= 0)
        check_end(sent, f.lane, record);
      if (sent.group >= 0) begin
        if (!group_members.exists(sent.group)) begin
          group_members[sent.group] = 0;
          group_min[sent.group] = eof_time;
          group_max[sent.group] = eof_time;
        end
        group_members[sent.group]++;
        if (eof_time < group_min[sent.group])
          group_min[sent.group] = eof_time;
        if (eof_time > group_max[sent.group])
          group_max[sent.group] = eof_time;
      end
    end
  endfunction

  function automatic void take_record(logic [127:0] record, longint cycle);
    int lane;
    longint eof_time;
    int found;
    bit mistimed;
    lane = record[85:84];
    eof_time = record[127:96];
    if (have_last) begin
      if (eof_time < last_eof_time || (eof_time == last_eof_time && lane <= last_lane)) begin
        if (order_free) begin
          order_breaks++;
          if (last_eof_time - eof_time > order_step_back)
            order_step_back = last_eof_time - eof_time;
        end else begin
          fail($sformatf("record order: eof_time %0d lane %0d after eof_time %0d lane %0d, taken in core cycle %0d",
                         eof_time, lane, last_eof_time, last_lane, cycle));
        end
      end
      if (eof_time == last_eof_time)
        tie_count++;
    end
    if (record_log_on) begin
      record_log_time.push_back(eof_time);
      record_log_lane.push_back(lane);
    end
    have_last = 1;
    last_eof_time = eof_time;
    last_lane = lane;
    found = -1;
    for (int i = 0; i < expect_q[lane].size(); i++) begin
      ref_frame candidate;
      bit cut_after_eof;
      candidate = expect_q[lane][i];
      if (candidate.held) begin
        if (same_header(candidate, record)) begin
          found = i;
          break;
        end
        continue;
      end
      // A clean frame near a reset or a disable may have been cut although its EOF had
      // been captured, and then it can also match by its eof_time.
      cut_after_eof = candidate.optional && !candidate.damaged && record[10:8] != 3'b000;
      if (strict_match(candidate, record) && !cut_after_eof) begin
        found = i;
        break;
      end
      // A frame cut by a lane reset, a disable or a pclk reset ends as truncated. One cut by
      // a core reset is not specified beyond being damaged.
      if ((candidate.loose && record[FLAG_TRUNCATED]) ||
          (!candidate.loose && candidate.optional && !candidate.hold_edge && record[10:8] != 3'b000)) begin
        if (!candidate.loose) begin
          candidate.loose = 1;
          candidate.any_damage = 1;
          candidate.forced_truncation = 1;
          candidate.decode();
          if (candidate.cut_known) begin
            candidate.eof_low = candidate.cut_low;
            candidate.eof_high = candidate.cut_high;
          end
        end
        found = i;
        break;
      end
    end
    // A frame that the record names by its header, but with the wrong time.
    mistimed = 0;
    for (int i = 0; i < expect_q[lane].size() && found < 0; i++)
      if (!expect_q[lane][i].loose && same_header(expect_q[lane][i], record)) begin
        found = i;
        mistimed = 1;
      end
    if (found < 0) begin
      fail($sformatf("record with no frame: lane %0d eof_time %0d s_id %06h d_id %06h ox_id %04h flags %03h (%0d frames waiting, first %s eof %0d..%0d)",
                     lane, eof_time, record[83:60], record[59:36], record[35:20], record[11:0], expect_q[lane].size(),
                     expect_q[lane].size() > 0 ? expect_q[lane][0].describe() : "none",
                     expect_q[lane].size() > 0 ? expect_q[lane][0].eof_low : 0,
                     expect_q[lane].size() > 0 ? expect_q[lane][0].eof_high : 0));
      return;
    end
    for (int i = 0; i < found; i++) begin
      ref_frame skipped;
      skipped = expect_q[lane].pop_front();
      if (!skipped.optional) begin
        if (drops_allowed)
          drop_frame(skipped);
        else
          fail($sformatf("no record for %s (eof_time %0d..%0d) before eof_time %0d", skipped.describe(),
                         skipped.eof_low, skipped.eof_high, eof_time));
      end
    end
    if (expect_q[lane][0].held)
      held_record(expect_q[lane].pop_front(), record);
    else if (mistimed)
      mistimed_record(expect_q[lane].pop_front(), record);
    else
      check_record(expect_q[lane].pop_front(), record, cycle);
  endfunction

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if (rst_core_n !== 1'b1) begin
        if (trace_tvalid !== 1'b0)
          fail("trace_tvalid not low during core reset");
      end else if (core_time_valid) begin
        if ($isunknown(trace_tvalid))
          fail("trace_tvalid unknown");
        if (previous_tvalid === 1'b1 && previous_tready === 1'b0) begin
          if (trace_tvalid !== 1'b1)
            fail("trace_tvalid dropped before trace_tready took the record");
          else if (trace_tdata !== previous_tdata)
            fail("trace_tdata changed while waiting for trace_tready");
        end
        if (trace_tvalid === 1'b1 && trace_tready === 1'b1) begin
          if (previous_tvalid === 1'b1 && previous_tready === 1'b0) begin
            held_count++;
            if (trace_tdata[108])
              held_time_bit12++;
          end
          take_record(trace_tdata, bench_now);
        end
      end
      previous_tvalid = rst_core_n === 1'b1 ? trace_tvalid : 1'b0;
      previous_tready = trace_tready;
      previous_tdata = trace_tdata;
    end
    if (rst_core_n !== 1'b1) begin
      core_sync_count = 0;
      core_time_valid = 0;
    end else if (core_sync_count < 2) begin
      core_sync_count++;
      if (core_sync_count == 2) begin
        t_now0 = $realtime;
        t_last_edge = $realtime;
        bench_now = 0;
        core_time_valid = 1;
      end
    end else begin
      bench_now++;
      t_last_edge = $realtime;
    end
  end

  // RESETS
  task automatic release_core_reset();
    @(negedge core_clk);
    rst_core_n = 1'b1;
  endtask

  // A core reset loses every record in flight and every context.
  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    have_last = 0;
    model.reset();
    model.window = window_written;
    for (int n = 0; n < LANES; n++) begin
      expect_q[n].delete();
      parser[n].clear();
    end
  endtask

  int start_offsets[4] = '{default: 0};
  int start_window = 15'h7FFF;
  logic [3:0] start_enables = 4'hF;

  task automatic bring_up();
    real ready_ns;
    bit slverr;
    #(5 * RCLK_PERIOD_NS);
    for (int n = 0; n < LANES; n++)
      rst_rclk_n[n] = 1'b1;
    @(negedge pclk);
    rst_pclk_n = 1'b1;
    #(3 * core_period_ns);
    release_core_reset();
    monitor_on = 1;
    wait_core_ready(ready_ns);
    for (int n = 0; n < LANES; n++)
      if (start_offsets[n] != 0)
        set_offset(n, start_offsets[n]);
    if (start_window != 15'h7FFF)
      set_window(start_window);
    if (start_enables != 4'h0)
      set_enables(start_enables);
    #(20 * core_period_ns);
  endtask

  // CONCLUSION OF A RUN
  task automatic report_lags();
    for (int n = 0; n < LANES; n++)
      if (lag_max[n] >= lag_min[n])
        $display("lane %0d: tap to eof_time lag %0.2f .. %0.2f cycles", n, lag_min[n], lag_max[n]);
  endtask

  task automatic final_checks(bit counters = 1);
    wait_lanes_idle();
    wait_records();
    if (counters)
      check_counters("end of run");
    report_lags();
    $display("frames offered %0d, records %0d, dropped %0d, worst release to record %0d cycles", offered, received,
             dropped, latency_max);
  endtask

  // WORKLOAD
  tb_exchange exchanges[$];
  bit live_ctx[2][512];
  bit live_pending[256] = '{default: 0};
  int live_exchanges = 0;
  bit workload_mixed = 0;
  int commands_started = 0;
  int promised_words[4] = '{default: 0};
  localparam int STEP_COMMAND = 1;
  localparam int STEP_COMMAND_COPY = 2;
  localparam int STEP_TARGET = 3;
  localparam int STEP_TARGET_COPY = 4;
  localparam int STEP_HOST_DATA = 5;
  localparam int STEP_HOST_DATA_COPY = 6;
  localparam real SWITCH_LATENCY_NS = 400.0;
  localparam real TARGET_LATENCY_NS = 1000.0;

  function automatic int host_tx(tb_exchange x);
    return 2 * x.side;
  endfunction

  function automatic int host_rx(tb_exchange x);
    return 2 * x.side + 1;
  endfunction

  function automatic int target_tx(tb_exchange x);
    return 2 * (1 - x.side);
  endfunction

  function automatic int target_rx(tb_exchange x);
    return 2 * (1 - x.side) + 1;
  endfunction

  function automatic logic [15:0] free_ox(int engine, logic [23:0] originator, logic [23:0] responder,
                                          output logic [8:0] index);
    logic [15:0] ox;
    repeat (4000) begin
      ox = random32();
      index = ctx_index({originator, responder, ox});
      if (ox != 16'hFFFF && !live_ctx[engine][index])
        return ox;
    end
    index = ctx_index({originator, responder, ox});
    return ox;
  endfunction

  function automatic int data_length();
    if (!workload_mixed)
      return 528;
    case (random32() % 4)
      0: return 528;
      1: return random_range(1, 16);
      2: return random_range(17, 528);
      default: return random_range(64, 256);
    endcase
  endfunction

  function automatic void start_exchange(int side, bit write);
    tb_exchange x;
    logic [31:0] sig;
    tb_frame f;
    x = new();
    x.id = exchanges.size();
    x.side = side;
    x.write = write;
    x.data_frames = workload_mixed ? random_range(1, 4) : random_range(2, 3);
    for (int i = 0; i < x.data_frames; i++)
      x.data_words.push_back(data_length());
    x.host_id = {8'h10 + 8'(side), 8'(random32()), 8'h01};
    x.target_alias = {8'h20 + 8'(side), 8'(random32() % 8), 8'h02};
    x.host_alias = {8'h30 + 8'(1 - side), 8'(random32()), 8'h03};
    x.target_id = {8'h40 + 8'(1 - side), 8'(random32() % 8), 8'h04};
    x.ox_host = free_ox(side, x.host_id, x.target_alias, x.ctx_host);
    x.ox_target = free_ox(1 - side, x.host_alias, x.target_id, x.ctx_target);
    x.rx_host = random32();
    x.rx_target = random32();
    if (x.rx_host == 16'hFFFF)
      x.rx_host = 16'h0001;
    if (x.rx_target == 16'hFFFF)
      x.rx_target = 16'h0002;
    x.seq_host = 8'(random32());
    x.seq_target = x.seq_host + 8'h80;
    x.fcp_dl = 32'(x.data_frames) * 2048;
    x.cdb = {x.write ? 8'h2A : 8'h28, 8'h00, 32'(random32()), 8'h00, 16'(x.data_frames * 4), 8'h00, 48'h0};
    // The LUN picks a free pending entry.
    repeat (1000) begin
      x.lun = {16'(random32()), 48'h0};
      sig = signature(x.lun, x.cdb, x.fcp_dl, lane_origin(host_tx(x)));
      if (!live_pending[pending_index(sig)])
        break;
    end
    if (live_pending[pending_index(sig)])
      fail("no free pending index for a workload command");
    x.pending = pending_index(sig);
    if (debug)
      $display("%0.3f ns exchange %0d side %0d write %0b pending %02h live %0b", $realtime, x.id, side, write,
               x.pending, live_pending[x.pending]);
    live_pending[x.pending] = 1;
    live_ctx[side][x.ctx_host] = 1;
    live_ctx[1 - side][x.ctx_target] = 1;
    live_exchanges++;
    commands_started++;
    exchanges.push_back(x);
    f = make_command(x.host_id, x.target_alias, x.ox_host, x.seq_host, x.lun, x.cdb, x.fcp_dl);
    f.exchange = x.id;
    f.step = STEP_COMMAND;
    foreach (x.data_words[i])
      promised_words[data_lane(x)] += x.data_words[i] + 9;
    // commands go ahead of queued data, as a switch port interleaves them
    register_frame(f);
    lane_frames[host_tx(x)].push_front(f);
  endfunction

  function automatic int data_lane(tb_exchange x);
    return x.write ? host_tx(x) : target_tx(x);
  endfunction

  function automatic void data_queued(tb_exchange x);
    foreach (x.data_words[i])
      promised_words[data_lane(x)] -= x.data_words[i] + 9;
  endfunction

  // Called when the EOF of a workload frame is captured.
  function automatic void frame_on_line_done(int n, tb_frame f);
    tb_exchange x;
    tb_frame next;
    real at;
    if (f.exchange < 0)
      return;
    x = exchanges[f.exchange];
    at = $realtime;
    case (f.step)
      STEP_COMMAND: begin
        next = make_command(x.host_alias, x.target_id, x.ox_target, x.seq_host, x.lun, x.cdb, x.fcp_dl);
        next.exchange = x.id;
        next.step = STEP_COMMAND_COPY;
        next.not_before_ns = at + SWITCH_LATENCY_NS;
        next.expect_flag(FLAG_PAIRED, 1);
        send(target_rx(x), next);
      end
      STEP_COMMAND_COPY: begin
        if (debug)
          $display("%0.3f ns exchange %0d copy ended, pending %02h free", $realtime, x.id, x.pending);
        live_pending[x.pending] = 0;
        if (!x.write)
          data_queued(x);
        if (x.write) begin
          next = make_data(x.target_id, x.host_alias, 1, x.ox_target, x.rx_target, x.seq_target, 0, 3, 8'h05);
          next.last_of_sequence = 1;
          next.exchange = x.id;
          next.step = STEP_TARGET;
          next.not_before_ns = at + TARGET_LATENCY_NS;
          send(target_tx(x), next);
        end else begin
          for (int i = 0; i < x.data_frames; i++) begin
            next = make_data(x.target_id, x.host_alias, 1, x.ox_target, x.rx_target, x.seq_target, 16'(i),
                             x.data_words[i]);
            next.exchange = x.id;
            next.step = STEP_TARGET;
            next.not_before_ns = at + TARGET_LATENCY_NS;
            send(target_tx(x), next);
          end
          next = make_data(x.target_id, x.host_alias, 1, x.ox_target, x.rx_target, x.seq_target + 8'h01, 0, 6,
                           8'h07);
          next.last_of_sequence = 1;
          next.exchange = x.id;
          next.step = STEP_TARGET;
          next.not_before_ns = at + TARGET_LATENCY_NS;
          send(target_tx(x), next);
        end
      end
      STEP_TARGET: begin
        next = new();
        next.data = f.data;
        next.k = f.k;
        next.err = f.err;
        rewrite_header(next, x.target_alias, x.host_id, x.ox_host, x.rx_host);
        next.exchange = x.id;
        next.step = STEP_TARGET_COPY;
        next.last_of_sequence = f.last_of_sequence;
        next.not_before_ns = at + SWITCH_LATENCY_NS;
        next.expect_flag(FLAG_PEER_VALID, 1);
        send(host_rx(x), next);
      end
      STEP_TARGET_COPY: begin
        if (f.last_of_sequence && x.write && x.copies_seen == 0) begin
          x.copies_seen = 1;
          data_queued(x);
          for (int i = 0; i < x.data_frames; i++) begin
            next = make_data(x.host_id, x.target_alias, 0, x.ox_host, x.rx_host, x.seq_host + 8'h01, 16'(i),
                             x.data_words[i]);
            next.exchange = x.id;
            next.step = STEP_HOST_DATA;
            next.last_of_sequence = i == x.data_frames - 1;
            next.not_before_ns = at + TARGET_LATENCY_NS;
            send(host_tx(x), next);
          end
        end else if (f.last_of_sequence) begin
          live_ctx[x.side][x.ctx_host] = 0;
          live_ctx[1 - x.side][x.ctx_target] = 0;
          live_exchanges--;
        end
      end
      STEP_HOST_DATA: begin
        next = new();
        next.data = f.data;
        next.k = f.k;
        next.err = f.err;
        rewrite_header(next, x.host_alias, x.target_id, x.ox_target, x.rx_target);
        next.exchange = x.id;
        next.step = STEP_HOST_DATA_COPY;
        next.last_of_sequence = f.last_of_sequence;
        next.not_before_ns = at + SWITCH_LATENCY_NS;
        next.expect_flag(FLAG_PEER_VALID, 1);
        send(target_rx(x), next);
      end
      STEP_HOST_DATA_COPY: begin
        if (f.last_of_sequence) begin
          next = make_data(x.target_id, x.host_alias, 1, x.ox_target, x.rx_target, x.seq_target + 8'h01, 0, 6,
                           8'h07);
          next.last_of_sequence = 1;
          next.exchange = x.id;
          next.step = STEP_TARGET;
          next.not_before_ns = at + TARGET_LATENCY_NS;
          send(target_tx(x), next);
        end
      end
      default: ;
    endcase
  endfunction

  // The switch rewrites S_ID, D_ID, OX_ID and RX_ID, and the CRC with them.
  function automatic void rewrite_header(tb_frame f, logic [23:0] s_id, logic [23:0] d_id, logic [15:0] ox_id,
                                         logic [15:0] rx_id);
    f.data[1] = {f.data[1][31:24], d_id};
    f.data[2] = {f.data[2][31:24], s_id};
    f.data[5] = {ox_id, rx_id};
    fix_crc(f);
  endfunction

  // A data lane that runs short gets a new exchange whose data will land on it.
  function automatic void keep_lanes_busy(int low_words);
    bit write;
    for (int lane = 0; lane < LANES; lane += 2) begin
      if (queued_words(lane) + promised_words[lane] < low_words && live_exchanges < 40) begin
        write = workload_mixed ? random32() % 2 : 0;
        start_exchange(write ? lane / 2 : 1 - lane / 2, write);
      end
    end
  endfunction

  task automatic run_workload();
    real phase_end;
    real deadline;
    real pct;
    $display("workload: maximum-length data frames on all lanes");
    occupancy_on = 1;
    workload_mixed = 0;
    phase_end = $realtime + 60000.0;
    while ($realtime < phase_end) begin
      keep_lanes_busy(3000);
      #200;
    end
    $display("workload: mixed lengths, reads and writes");
    workload_mixed = 1;
    phase_end = $realtime + 90000.0;
    while ($realtime < phase_end) begin
      keep_lanes_busy(2400);
      #100;
    end
    occupancy_on = 0;
    deadline = $realtime + 150000.0;
    while (live_exchanges > 0 && $realtime < deadline)
      #500;
    if (live_exchanges > 0)
      fail($sformatf("%0d exchanges never completed", live_exchanges));
  endtask

  function automatic void conclude_workload();
    real pct;
    if (model.pairs != commands_started)
      fail($sformatf("%0d commands paired of %0d sent", model.pairs, commands_started));
    pct = offered == 0 ? 0.0 : 100.0 * received / offered;
    $display("exchanges %0d, frames per lane %0d %0d %0d %0d, evictions %0d %0d", commands_started,
             lane_frames_sent[0], lane_frames_sent[1], lane_frames_sent[2], lane_frames_sent[3],
             model.evictions[0], model.evictions[1]);
    for (int n = 0; n < LANES; n++)
      $display("lane %0d: frame words and minimum gaps on %0.1f%% of the words while traffic was offered", n,
               100.0 * occupancy_busy[n] / occupancy_edges[n]);
    $display("FIGURE line_rate_pct %0.2f", pct);
    if (pct < 100.0)
      fail($sformatf("line rate %0.2f%% below 100%%", pct));
  endfunction

  // LATENCY
  task automatic run_latency();
    tb_frame f;
    logic [15:0] ox;
    logic [63:0] lun;
    logic [127:0] cdb;
    latency_check = 1;
    for (int round = 0; round < 3; round++) begin
      if (round == 2) begin
        for (int n = 0; n < LANES; n++)
          set_offset(n, 5 * n + 3);
      end
      for (int n = 0; n < LANES; n++) begin
        f = make_data(24'h0A0000 + 24'(n), 24'h0B0000, n % 2, 16'(16'h100 * round + n), 16'h0005, 8'h01, 0,
                      random_range(0, 40));
        send_and_wait(n, f);
        #(150 * core_period_ns);
      end
      for (int side = 0; side < 2; side++) begin
        lun = {32'h00010000, 32'(round)};
        cdb = {8'h28, 24'h0, 32'(random32()), 64'h10};
        ox = 16'h2000 + 16'(16 * round + side);
        f = make_command(24'h0C0000, 24'h0D0000 + 24'(side), ox, 8'h01, lun, cdb, 32'h1000);
        f.expect_flag(FLAG_FCP_CMND, 1);
        send_and_wait(2 * side, f);
        #(150 * core_period_ns);
        f = make_command(24'h0E0000, 24'h0F0000 + 24'(side), ox, 8'h01, lun, cdb, 32'h1000);
        f.expect_flag(FLAG_PAIRED, 1);
        send_and_wait(side == 0 ? 3 : 1, f);
        #(150 * core_period_ns);
      end
    end
  endtask

  // DESKEW
  int deskew_groups = 0;

  task automatic run_deskew();
    real periods[4];
    real shifts[4];
    int plan[4][4];
    real ppm[4];
    int spread;
    logic [31:0] value;
    bit slverr;
    tb_frame f;
    int group;
    plan = '{'{18, 12, 6, 0}, '{6, 18, 0, 12}, '{12, 0, 18, 6}, '{0, 6, 12, 18}};
    ppm = '{0.0, 100.0, -100.0, 0.0};
    group = 0;
    for (int phase = 0; phase < 4; phase++) begin
      for (int n = 0; n < LANES; n++)
        set_offset(n, plan[phase][n]);
      for (int n = 0; n < LANES; n++) begin
        periods[n] = RCLK_PERIOD_NS * (1.0 + ppm[phase] * 1.0e-6);
        shifts[n] = (OFFSET_MAX - plan[phase][n]) * core_period_ns + 0.37 * phase;
      end
      $display("deskew: offsets %0d %0d %0d %0d, rclk %0.4f ns", plan[phase][0], plan[phase][1], plan[phase][2],
               plan[phase][3], periods[0]);
      restart_rclks(periods, shifts);
      for (int frame = 0; frame < 3; frame++) begin
        for (int n = 0; n < LANES; n++) begin
          f = make_data(24'h500000 + 24'(n), 24'h600000, 0, 16'(16'h300 + 16 * phase + frame), 16'h0007,
                        8'(phase), 16'(frame), 528);
          f.group = group;
          f.start_edge = 20;
          send(n, f, 2);
        end
        group++;
      end
      wait_lanes_idle();
      wait_records();
      for (int n = 0; n < LANES; n++) begin
        apb_read(ADDR_LANE_DROPS + 12'(4 * n), value, slverr);
        if (value !== 32'h0 || slverr)
          fail($sformatf("deskew phase %0d: LANE_DROPS%0d reads %0d", phase, n, value));
      end
    end
    deskew_groups = group;
  endtask

  function automatic void conclude_deskew();
    int spread;
    spread = 0;
    for (int g = 0; g < deskew_groups; g++) begin
      if (!group_members.exists(g) || group_members[g] != LANES) begin
        fail($sformatf("deskew group %0d has %0d records", g, group_members.exists(g) ? group_members[g] : 0));
      end else if (group_max[g] - group_min[g] > spread) begin
        spread = int'(group_max[g] - group_min[g]);
      end
    end
    $display("FIGURE deskew_spread_cycles %0d", spread);
    if (spread > DESKEW_LIMIT)
      fail($sformatf("deskew spread %0d cycles, limit %0d", spread, DESKEW_LIMIT));
  endfunction

  // BACKGROUND TRAFFIC FOR THE RESET RUNS
  bit background_on = 0;
  bit background_hold[4] = '{default: 0};
  int background_count = 0;

  // Every frame opens its own exchange, so its flags do not depend on what a reset removed.
  function automatic tb_frame background_frame(int n, int words = -1);
    tb_frame f;
    logic [15:0] ox;
    logic [8:0] index;
    ox = free_ox(n / 2, 24'h700000 + 24'(n), 24'h710000 + 24'(background_count), index);
    live_ctx[n / 2][index] = 1;
    f = make_data(24'h700000 + 24'(n), 24'h710000 + 24'(background_count), 0, ox, 16'hFFFF, 8'h01, 0,
                  words < 0 ? random_range(0, 60) : words);
    background_count++;
    return f;
  endfunction

  task automatic run_background();
    while (background_on) begin
      for (int n = 0; n < LANES; n++)
        if (queued_words(n) < 80 && !background_hold[n])
          send(n, background_frame(n), random_range(2, 8));
      #100;
    end
  endtask

  // Exchanges use fresh indexes until the table is half full, then start again.
  function automatic void recycle_indexes();
    for (int e = 0; e < 2; e++)
      for (int i = 0; i < 512; i++)
        live_ctx[e][i] = 0;
  endfunction

  // CORE RESET
  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] status;
    bit slverr;
    int waits;
    bit abandoned;
    real assert_ns;
    real release_ns;
    real ready_ns;
    real sync_ns;
    int expected_words;
    int offsets[4];
    tb_frame f;
    logic [63:0] lun;
    logic [127:0] cdb;
    offsets = start_offsets;
    core_cut_any_damage = 1;
    background_on = 1;
    fork
      run_background();
    join_none
    #15000;

    // access cut by the reset
    fork
      begin
        apb_transfer(0, ADDR_FRAMES, '0, value, slverr, waits, abandoned);
        if (!slverr)
          fail($sformatf("read of FRAMES0 cut by core reset ended without PSLVERR (%0d wait states)", waits));
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #3;
        assert_ns = $realtime;
        for (int n = 0; n < LANES; n++)
          disturb(n, assert_ns, 1.0e13);
        assert_core_reset();
      end
    join
    #(30 * core_period_ns);

    // accesses during the reset
    apb_read(ADDR_STATUS, status, slverr);
    if (slverr || status[1:0] !== 2'b10)
      fail($sformatf("STATUS during core reset reads %08h, PSLVERR %0b, expected core_in_reset only", status, slverr));
    apb_read(ADDR_FRAMES + 12'h4, value, slverr);
    if (!slverr)
      fail("FRAMES1 read during core reset ended without PSLVERR");
    apb_write(ADDR_LANE_OFFSET, 32'h3, slverr);
    if (!slverr)
      fail("LANE_OFFSET0 write during core reset ended without PSLVERR");
    check_read(ADDR_ID, ID_VALUE, 0, "ID during core reset");

    // release, then an access in the first cycle after it
    @(negedge core_clk);
    rst_core_n = 1'b1;
    release_ns = $realtime;
    lane_word_log_on = 1;
    lane_word_log_from = release_ns;
    lane_word_log_to = 1.0e13;
    for (int n = 0; n < LANES; n++)
      lane_word_log_count[n] = 0;
    apb_write(ADDR_LANE_OFFSET, 32'h5, slverr);
    if (!slverr)
      fail("LANE_OFFSET0 write in the first pclk cycle after core reset ended without PSLVERR");
    apb_read(ADDR_LANE_DROPS, value, slverr);
    if (!slverr)
      fail("LANE_DROPS0 read before core_ready ended without PSLVERR");
    wait_core_ready(ready_ns);
    lane_word_log_to = ready_ns;
    sync_ns = ready_ns - release_ns;
    $display("core reset: core_ready %0.0f ns (%0.0f cycles) after release", sync_ns, sync_ns / core_period_ns);
    if (sync_ns < 512 * core_period_ns)
      fail($sformatf("core_ready %0.0f ns after release, before a 512-entry sweep could end", sync_ns));
    close_disturbances(ready_ns);

    // configuration kept in pclk and loaded again
    for (int n = 0; n < LANES; n++)
      check_read(ADDR_LANE_OFFSET + 12'(4 * n), offsets[n], 0, "offset after core reset");
    check_read(ADDR_WINDOW, 300, 0, "window after core reset");
    for (int n = 0; n < LANES; n++) begin
      apb_read(ADDR_LANE_DROPS + 12'(4 * n), value, slverr);
      expected_words = lane_word_log_count[n];
      $display("core reset: LANE_DROPS%0d %0d, words captured between release and core_ready %0d", n, value,
               expected_words);
      if (slverr || value > expected_words + 16 || value + 16 < expected_words)
        fail($sformatf("LANE_DROPS%0d reads %0d after core reset, %0d words arrived while not ready", n, value,
                       expected_words));
    end
    lane_word_log_on = 0;
    #20000;
    background_on = 0;
    wait_lanes_idle();
    wait_records();

    // window reloaded: 300 cycles pairs at 150 and not at 450
    recycle_indexes();
    lun = 64'h0002000000000000;
    for (int i = 0; i < 2; i++) begin
      cdb = {8'h28, 24'h0, 32'h5000 + 32'(i), 64'h20};
      f = make_command(24'h810000, 24'h820000, 16'h0100 + 16'(i), 8'h01, lun, cdb, 32'h800);
      send_and_wait(0, f);
      #((i == 0 ? 150 : 450) * core_period_ns);
      f = make_command(24'h830000, 24'h840000, 16'h0200 + 16'(i), 8'h01, lun, cdb, 32'h800);
      f.expect_flag(FLAG_PAIRED, i == 0);
      send_and_wait(3, f);
    end
    lane_drops_free = 1;
  endtask

  // PCLK RESET
  task automatic run_reset_pclk();
    logic [31:0] value;
    bit slverr;
    real assert_ns;
    real ready_ns;
    tb_frame f;
    logic [63:0] lun;
    logic [127:0] cdb;
    background_on = 1;
    fork
      run_background();
    join_none
    #15000;

    // reset in the middle of an access
    fork
      begin
        int waits;
        bit abandoned;
        apb_transfer(0, ADDR_PAIRS, '0, value, slverr, waits, abandoned);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #2;
        assert_ns = $realtime;
        pclk_reset_cuts(assert_ns);
        rst_pclk_n = 1'b0;
      end
    join
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    #(10 * PCLK_PERIOD_NS);
    @(negedge pclk);
    rst_pclk_n = 1'b1;
    pclk_reset_released($realtime);

    // first cycle after the reset: enable the lanes again
    // The register block is still leaving reset, so this one access may wait a few cycles.
    begin
      int waits;
      bit abandoned;
      logic [31:0] unused;
      apb_transfer(1, ADDR_CONTROL, 32'hF, unused, slverr, waits, abandoned, 1);
      $display("reset_pclk: CONTROL write in the first pclk cycle after the release took %0d wait states", waits);
      if (slverr)
        fail("CONTROL write in the first pclk cycle after rst_pclk_n ended with PSLVERR");
      if (waits > FIRST_ACCESS_WAITS)
        fail($sformatf("CONTROL write in the first pclk cycle after rst_pclk_n took %0d wait states, limit %0d",
                       waits, FIRST_ACCESS_WAITS));
    end
    apb_read(ADDR_CONTROL, value, slverr);
    if (value !== 32'hF) begin
      fail($sformatf("CONTROL reads %08h after the write in the first cycle after rst_pclk_n", value));
      set_enables(4'hF);
    end
    check_read(ADDR_ID, ID_VALUE, 0, "ID after pclk reset");
    wait_core_ready(ready_ns);
    check_ready_sample(ready_ns - PCLK_PERIOD_NS - 1.0);
    for (int n = 0; n < LANES; n++)
      check_read(ADDR_LANE_OFFSET + 12'(4 * n), 0, 0, "offset after pclk reset");
    check_read(ADDR_WINDOW, 15'h7FFF, 0, "window after pclk reset");
    #22000;
    background_on = 0;
    wait_lanes_idle();
    wait_records();

    // window back at its reset value: a copy 400 cycles late still pairs
    recycle_indexes();
    lun = 64'h0003000000000000;
    cdb = {8'h28, 24'h0, 32'h6000, 64'h30};
    f = make_command(24'h910000, 24'h920000, 16'h0300, 8'h01, lun, cdb, 32'h800);
    send_and_wait(2, f);
    #(400 * core_period_ns);
    f = make_command(24'h930000, 24'h940000, 16'h0400, 8'h01, lun, cdb, 32'h800);
    f.expect_flag(FLAG_PAIRED, 1);
    send_and_wait(1, f);
  endtask

  // HOLD AFTER A PCLK RESET
  // The core holds every lane off from 3 or 4 cycles after rst_pclk_n falls until the cycle
  // after it accepts the WINDOW transfer of the reload. The reload starts at the sixth pclk
  // edge after the reset ends, five pclk cycles or about eight core cycles after the first,
  // and five transfers of about eight cycles put that end about 48 cycles after the release.
  // The bench allows RELOAD_MIN to RELOAD_MAX. A SOF is read from the lane buffer 2 to
  // SOF_READ_MAX cycles after its capture, which sets the edges of the band of optional
  // frames.
  localparam int HOLD_START = 5;
  localparam int RELOAD_MIN = 38;
  localparam int RELOAD_MAX = 58;
  localparam int SOF_READ_MAX = 6;
  localparam int ENABLE_LATE = 4;  // CONTROL to the core, a lost sample included

  // The cleared enables cut every frame that has reached its parser, also one whose EOF is
  // still in the lane. A frame whose SOF is still in the lane is discarded, so each cut frame
  // may also be missing. A SOF that reaches the core after the reset gives no record.
  function automatic void pclk_reset_cuts(real assert_ns);
    longint cut_low;
    longint cut_high;
    real hold_ns;
    hold_ns = assert_ns + HOLD_START * core_period_ns;
    for (int n = 0; n < LANES; n++) begin
      disturb(n, assert_ns - 2000.0, hold_ns);
      offset_low[n] = 0;
      foreach (expect_q[n][i])
        if (expect_q[n][i].eof_ns > assert_ns - 2000.0 && !expect_q[n][i].optional) begin
          expect_q[n][i].optional = 1;
          offered--;
        end
      if (parser[n].in_frame)
        parser[n].current.optional = 1;
      disable_cut_window(n, assert_ns, cut_low, cut_high);
      cut_frame(n, assert_ns, cut_low, cut_high);
    end
    lane_hold.start(hold_ns);
  endfunction

  // Every lane starts at its reset offset and the core takes the reset window.
  function automatic void pclk_reset_released(real release_ns);
    pclk_release_ns = release_ns;
    lane_hold.end_between(release_ns + (RELOAD_MIN - SOF_READ_MAX) * core_period_ns,
                          release_ns + (RELOAD_MAX + 1) * core_period_ns);
    for (int n = 0; n < LANES; n++) begin
      offset_low[n] = 0;
      offset_high[n] = 0;
    end
    model.scrub(bench_now);
    model.window = 15'h7FFF;
    window_written = 15'h7FFF;
  endfunction

  // STATUS sampled core_ready as 1 at this pclk edge. The flag crosses two flops, so the
  // reload ended at least two pclk cycles before.
  function automatic void check_ready_sample(real sample_ns);
    real cycles;
    cycles = (sample_ns - pclk_release_ns) / core_period_ns;
    if (sample_ns - 2 * PCLK_PERIOD_NS < pclk_release_ns + RELOAD_MIN * core_period_ns)
      fail($sformatf("STATUS core_ready reads 1 %0.1f cycles (%0.0f pclk cycles) after rst_pclk_n rose, before the reload can have ended (%0d cycles at the earliest)",
                     cycles, (sample_ns - pclk_release_ns) / PCLK_PERIOD_NS, RELOAD_MIN));
  endfunction

  // RELOAD UNDER TRAFFIC
  localparam real RELOAD_LANE3_SOF = 10.0;  // core cycles after the release
  int reload_offsets[4] = '{4, 9, 0, 13};
  int reload_payload[4] = '{2, 4, 1, 0};  // frames of 11, 13, 10 and 9 words
  bit reload_feed_on = 0;

  task automatic feed_reload_frames();
    while (reload_feed_on) begin
      for (int n = 0; n < LANES; n++)
        if (queued_words(n) < 40)
          send(n, background_frame(n, reload_payload[n]), 2);
      #50;
    end
  endtask

  task automatic pclk_reload_cases();
    pclk_reload_trial(0);
    pclk_reload_trial(1);
  endtask

  // Every lane is inside a frame when rst_pclk_n falls, lane 3 at offset 13. After the
  // release, short frames arrive on every lane through the reload, and lane 3 starts a frame
  // of 24 words 10 cycles after the release. The first access after the release is either
  // the CONTROL write, followed by STATUS at every other pclk cycle, or a LANE_OFFSET3 read.
  task automatic pclk_reload_trial(bit read_first);
    logic [31:0] value;
    logic [31:0] status;
    bit slverr;
    int waits;
    bit abandoned;
    int drops_before[4];
    int records_before;
    real start_ns;
    real assert_ns;
    real release_ns;
    real done_ns;
    real sample_ns;
    real ready_ns;
    real limit_ns;
    tb_frame f;
    string name;
    name = read_first ? "LANE_OFFSET3 read first" : "CONTROL first";

    // offsets written with the lanes off
    background_on = 0;
    wait_lanes_idle();
    wait_records();
    set_enables(4'h0);
    for (int n = 0; n < LANES; n++)
      set_offset(n, reload_offsets[n]);
    #(16 * core_period_ns);
    set_enables(4'hF);
    for (int n = 0; n < LANES; n++) begin
      apb_read(ADDR_LANE_DROPS + 12'(4 * n), value, slverr);
      drops_before[n] = value;
    end
    recycle_indexes();
    records_before = received;

    // a frame of 21 words on every lane, and the reset 11 words into it
    start_ns = $realtime + 100.0;
    for (int n = 0; n < LANES; n++) begin
      f = background_frame(n, 12);
      f.not_before_ns = start_ns;
      send(n, f, 2);
    end
    #(start_ns - $realtime + 14 * RCLK_PERIOD_NS);
    @(posedge pclk);
    #2;
    assert_ns = $realtime;
    for (int n = 0; n < LANES; n++)
      if (!parser[n].in_frame)
        fail($sformatf("pclk_reload: lane %0d is not inside a frame when rst_pclk_n falls", n));
    pclk_reset_cuts(assert_ns);
    rst_pclk_n = 1'b0;

    // The driver takes a frame at an rclk edge and sends two fill words first, so the SOF is
    // captured at the third edge.
    release_ns = assert_ns - 2.0 + 10.5 * PCLK_PERIOD_NS;
    f = background_frame(3, 15);
    f.not_before_ns = release_ns + RELOAD_LANE3_SOF * core_period_ns - 3 * RCLK_PERIOD_NS;
    send(3, f, 2);
    reload_feed_on = 1;
    fork
      feed_reload_frames();
    join_none
    #(10 * PCLK_PERIOD_NS - 2.0);
    @(negedge pclk);
    rst_pclk_n = 1'b1;
    release_ns = $realtime;
    pclk_reset_released(release_ns);

    if (!read_first) begin
      // CONTROL in the first pclk cycle after the release, then STATUS back to back
      apb_transfer(1, ADDR_CONTROL, 32'hF, value, slverr, waits, abandoned, 1);
      if (slverr || waits > FIRST_ACCESS_WAITS)
        fail($sformatf("pclk_reload: CONTROL write in the first pclk cycle after rst_pclk_n: PSLVERR %0b, %0d wait states",
                       slverr, waits));
      limit_ns = release_ns + RELOAD_MAX * core_period_ns + 6 * PCLK_PERIOD_NS;
      ready_ns = 0.0;
      forever begin
        sample_ns = pclk_rise_ns + PCLK_PERIOD_NS;
        apb_read(ADDR_STATUS, status, slverr, 1);
        if (slverr || status[31:1] !== '0)
          fail($sformatf("pclk_reload: STATUS reads %08h, PSLVERR %0b, after the pclk reset", status, slverr));
        if (status[0] === 1'b1) begin
          ready_ns = sample_ns;
          break;
        end
        if (sample_ns > limit_ns) begin
          fail($sformatf("pclk_reload: STATUS core_ready still 0 %0.1f cycles after rst_pclk_n rose, limit %0d",
                         (sample_ns - release_ns) / core_period_ns, RELOAD_MAX));
          break;
        end
      end
      if (ready_ns > 0.0) begin
        check_ready_sample(ready_ns);
        $display("pclk_reload: STATUS core_ready first read 1 at the pclk edge %0.1f cycles after the release",
                 (ready_ns - release_ns) / core_period_ns);
        // the reload has ended, so a SOF from here on is taken
        if (ready_ns < lane_hold.until_ns)
          lane_hold.end_between(lane_hold.edge_ns, ready_ns);
      end
    end else begin
      // a core register read in the first pclk cycle after the release waits for the reload
      apb_transfer(0, ADDR_LANE_OFFSET + 12'h00C, '0, value, slverr, waits, abandoned, 1);
      done_ns = $realtime;
      $display("pclk_reload: LANE_OFFSET3 read in the first pclk cycle after the release took %0d wait states", waits);
      if (slverr)
        fail("pclk_reload: LANE_OFFSET3 read in the first pclk cycle after rst_pclk_n ended with PSLVERR");
      else if (value !== 32'h0)
        fail($sformatf("pclk_reload: LANE_OFFSET3 read in the first pclk cycle after rst_pclk_n returned %08h, expected 0",
                       value));
      if (done_ns < release_ns + RELOAD_MIN * core_period_ns)
        fail($sformatf("pclk_reload: LANE_OFFSET3 read completed %0.1f cycles after rst_pclk_n rose, before the reload can have ended",
                       (done_ns - release_ns) / core_period_ns));
      apb_read(ADDR_STATUS, status, slverr, 1);
      if (status[0] !== 1'b1)
        fail($sformatf("pclk_reload: STATUS reads %08h after a core register read that waited for the reload", status));
      set_enables(4'hF);
      done_ns = $realtime;
      lane_hold.end_between(done_ns + (1 - SOF_READ_MAX) * core_period_ns,
                            done_ns + (ENABLE_LATE + 1) * core_period_ns);
    end

    #3000;
    reload_feed_on = 0;
    wait_lanes_idle();
    wait_records();
    for (int n = 0; n < LANES; n++)
      check_read(ADDR_LANE_OFFSET + 12'(4 * n), 0, 0, "pclk_reload: offset after the reload");
    for (int n = 0; n < LANES; n++)
      check_read(ADDR_LANE_DROPS + 12'(4 * n), drops_before[n], 0, "pclk_reload: LANE_DROPS after the hold");
    $display("pclk_reload (%s): released at %0.3f ns, %0d records", name, release_ns, received - records_before);
  endtask

  // CUT WINDOWS
  // A cut record carries the core time of the cycle before the one in which the core cuts the
  // frame. A lane reset asserted in core cycle a is seen through a two-flop synchronizer, so
  // the record carries a + 2, or a + 3 after a lost sample.
  localparam int RESET_CUT_EARLY = 2;
  localparam int RESET_CUT_LATE = 3;

  function automatic void reset_cut_window(real assert_ns, output longint low, output longint high);
    longint cycle;
    cycle = longint'($floor(core_cycles_at(assert_ns)));
    low = cycle + RESET_CUT_EARLY;
    high = cycle + RESET_CUT_LATE;
  endfunction

  // A lane enable that falls in core cycle p, by a CONTROL write or a pclk reset, passes a
  // two-flop synchronizer, so the last word is taken from the lane buffer in p + 1, or p + 2
  // after a lost sample. Its write pointer was seen a cycle before, at least three cycles after
  // its timestamp (specification, Release latency), so it reaches the parser no later than
  // p + offset + 8. A frame's words are taken at least every two cycles and need three more to
  // reach the parser, which gives p + 3 at the earliest. The window starts at p + 1 to allow for
  // a lost write pointer sample.
  function automatic void disable_cut_window(int n, real change_ns, output longint low, output longint high);
    longint cycle;
    cycle = longint'($floor(core_cycles_at(change_ns)));
    low = cycle + 1;
    high = cycle + offset_high[n] + 8;
  endfunction

  // A lane reset is asserted at least half a nanosecond away from a core edge, so the bench
  // knows the cycle in which the core sees it.
  task automatic avoid_core_edge();
    if ($realtime - t_last_edge < 0.5 || t_last_edge + core_period_ns - $realtime < 0.5)
      #1.0;
  endtask

  // The frame in progress on lane n ends as truncated, with its record inside low..high. A
  // frame of the lane whose record is still due may also be cut, if its EOF had not reached
  // the parser. With words_known set, every word captured so far has reached the parser, so
  // the header and the CRC check of the cut frame are known.
  function automatic void cut_frame(int n, real at_ns, longint low, longint high, bit words_known = 0);
    for (int i = 0; i < expect_q[n].size(); i++) begin
      if (expect_q[n][i].optional && !expect_q[n][i].loose) begin
        expect_q[n][i].cut_known = 1;
        expect_q[n][i].cut_low = low;
        expect_q[n][i].cut_high = high;
      end
    end
    parser[n].cut(at_ns);
    while (parser[n].ended.size() > 0) begin
      ref_frame cut;
      cut = parser[n].ended.pop_front();
      cut.loose = !words_known;
      cut.cut_known = 1;
      cut.cut_low = low;
      cut.cut_high = high;
      cut.eof_low = low;
      cut.eof_high = high;
      expect_q[n].push_back(cut);
      if (!cut.optional)
        offered++;
    end
  endfunction

  // LANE RESETS
  task automatic run_reset_lane();
    logic [31:0] value;
    bit slverr;
    real assert_ns;
    real release_ns;
    real reach_ns;
    longint cut_low;
    longint cut_high;
    tb_frame f;
    int offsets[4];
    ref_frame possibly_cut[$];
    offsets = start_offsets;
    background_on = 1;
    fork
      run_background();
    join_none
    #8000;
    for (int step = 0; step < 3 * LANES; step++) begin
      int n;
      n = step % LANES;
      // wait until lane n is inside a frame
      while (!parser[n].in_frame || $realtime - parser[n].current.sof_ns < 200.0)
        rclk_edge(n, 1);
      #3;
      avoid_core_edge();
      assert_ns = $realtime;
      reach_ns = assert_ns - (offsets[n] + RELEASE_LATENCY + 8) * core_period_ns;

      // ended frames still in the lane buffer
      // The frame may have ended during the wait, and the reset then cuts it at the lane
      // reset's time. Such frames match as clean or as cut, and each must still leave a
      // record unless its SOF may also have been lost.
      possibly_cut.delete();
      for (int i = 0; i < expect_q[n].size(); i++)
        if (expect_q[n][i].eof_ns > reach_ns && !expect_q[n][i].optional) begin
          expect_q[n][i].optional = 1;
          offered--;
          if (expect_q[n][i].sof_ns <= reach_ns)
            possibly_cut.push_back(expect_q[n][i]);
        end
      if (parser[n].current.sof_ns > reach_ns)
        parser[n].current.optional = 1;
      reset_cut_window(assert_ns, cut_low, cut_high);
      cut_frame(n, assert_ns, cut_low, cut_high);
      rst_rclk_n[n] = 1'b0;
      #(8 * RCLK_PERIOD_NS);
      rclk_edge(n, 0);
      f = background_frame(n);
      lane_frames[n].push_front(f);
      register_frame(f);
      f.gap_before = 0;
      rst_rclk_n[n] = 1'b1;
      release_ns = $realtime;
      disturb(n, release_ns, release_ns + 4 * RCLK_PERIOD_NS);
      fork
        begin
          apb_read(ADDR_LANE_DROPS + 12'(4 * n), value, slverr);
          if (slverr || value !== 0)
            fail($sformatf("LANE_DROPS%0d in the first pclk cycle after rst_rclk%0d_n: %0d, PSLVERR %0b", n, n,
                           value, slverr));
        end
      join_none
      #(4000.0 + random_range(0, 3000));
      foreach (possibly_cut[i])
        if (!frames_by_tag[possibly_cut[i].tag].seen)
          fail($sformatf("no record for %s, whose EOF came %0.1f ns before rst_rclk%0d_n", possibly_cut[i].describe(),
                         assert_ns - possibly_cut[i].eof_ns, n));
    end
    #5000;
    background_on = 0;
  endtask

  // RECOVERED CLOCK STOPPED INSIDE A FRAME
  // After a lane reset the write side leaves reset at the second rclk edge after the release
  // and then sees the core running through its own two-flop synchronizer, so the first word
  // that the lane keeps is the one captured at the fourth rising edge.
  localparam int LANE_FIRST_EDGE = 4;
  localparam int STOP_LANE = 1;
  bit short_feed_on = 0;

  task automatic feed_short_frames(int skip);
    while (short_feed_on) begin
      for (int m = 0; m < LANES; m++)
        if (m != skip && queued_words(m) < 30)
          send(m, short_frame(m, random_range(0, 6)), 2);
      #50;
    end
  endtask

  task automatic clock_stop_cases();
    clock_stop_trial(30.0 * RCLK_PERIOD_NS);
    clock_stop_trial(1100.0 * core_period_ns);
  endtask

  // rclk of one lane has no edge for stop_ns in the middle of a long frame. Late in the stop
  // the lane reset is asserted and released, then rclk starts again and the next frame begins
  // at the first edge whose word the lane keeps. The other lanes end short frames throughout.
  task automatic clock_stop_trial(real stop_ns);
    int n;
    tb_frame cut;
    tb_frame next;
    real last_edge_ns;
    real assert_ns;
    real restart_ns;
    longint stop_time;
    longint reset_cycle;
    longint cut_low;
    longint cut_high;
    longint eof_time;
    int sof_edge;
    int first_log;
    int ended_before[4];
    int ended_during[4];
    int ended_after[4];
    n = STOP_LANE;
    wait_lanes_idle();
    wait_records();
    recycle_indexes();
    first_log = record_log_time.size();
    record_log_on = 1;
    short_feed_on = 1;
    fork
      feed_short_frames(n);
    join_none

    // stop 60 words into the frame
    cut = short_frame(n, 400);
    cut.expect_mask = 12'hBFF;
    cut.expect_value = 12'h100;
    send(n, cut);
    while (!parser[n].in_frame || $realtime - parser[n].current.sof_ns < 60 * RCLK_PERIOD_NS)
      rclk_edge(n, 1);
    last_edge_ns = $realtime;
    rclk_hold[n] = 1;
    stop_time = longint'($floor(core_cycles_at(last_edge_ns))) + offset_high[n];
    restart_ns = last_edge_ns + stop_ns;

    // lane reset late in the stop
    // Every word captured before the stop has reached the parser by then, so the cut
    // record's header and CRC check are known.
    #(stop_ns - 6 * RCLK_PERIOD_NS);
    avoid_core_edge();
    assert_ns = $realtime;
    reset_cut_window(assert_ns, cut_low, cut_high);
    reset_cycle = cut_low - RESET_CUT_EARLY;
    cut_frame(n, assert_ns, cut_low, cut_high, 1);
    rst_rclk_n[n] = 1'b0;
    lane_current[n] = null;
    #(3 * RCLK_PERIOD_NS);
    rst_rclk_n[n] = 1'b1;

    // restart, with the next SOF chosen one edge before the first kept word
    next = short_frame(n, 20);
    next.expect_mask = 12'h701;
    next.expect_value = 12'h000;
    next.start_edge = LANE_FIRST_EDGE - 1;
    send(n, next, 0);
    rclk_start_ps[n] = to_ps(restart_ns);
    rclk_restart[n] = 1;
    rclk_hold[n] = 0;
    while (!parser[n].in_frame)
      #1;
    sof_edge = int'((parser[n].current.sof_ns - restart_ns) / RCLK_PERIOD_NS) + 1;
    if (sof_edge != LANE_FIRST_EDGE)
      fail($sformatf("clock stop: lane %0d SOF captured at edge %0d after the restart, not %0d", n, sof_edge,
                     LANE_FIRST_EDGE));
    #(60 * RCLK_PERIOD_NS);
    short_feed_on = 0;
    wait_lanes_idle();
    wait_records();
    record_log_on = 0;

    if (!cut.seen) begin
      fail($sformatf("clock stop: no record for the frame cut on lane %0d", n));
      return;
    end
    if (!next.seen)
      fail($sformatf("clock stop: no record for the frame after the restart of rclk%0d", n));

    // other lanes' EOFs before, during and after the stop
    eof_time = cut.record[127:96];
    for (int m = 0; m < LANES; m++) begin
      ended_before[m] = 0;
      ended_during[m] = 0;
      ended_after[m] = 0;
    end
    for (int i = first_log; i < record_log_time.size(); i++) begin
      if (record_log_lane[i] != n) begin
        if (record_log_time[i] < stop_time)
          ended_before[record_log_lane[i]]++;
        else if (record_log_time[i] > stop_time && record_log_time[i] < cut_low)
          ended_during[record_log_lane[i]]++;
        else if (record_log_time[i] > cut_high)
          ended_after[record_log_lane[i]]++;
      end
    end
    $display("clock_stop: rclk%0d stopped for %0.0f cycles, reset in core cycle %0d, cut record eof_time %0d sof_delta %0d",
             n, stop_ns / core_period_ns, reset_cycle, eof_time, cut.record[95:86]);
    for (int m = 0; m < LANES; m++) begin
      if (m != n) begin
        $display("clock_stop: lane %0d ended %0d frames before the stop, %0d during it, %0d after the cut", m,
                 ended_before[m], ended_during[m], ended_after[m]);
        if (ended_before[m] == 0 || ended_during[m] == 0 || ended_after[m] == 0)
          fail($sformatf("clock stop: lane %0d did not end frames before, during and after the stop", m));
      end
    end
  endtask

  // ERRORS
  task automatic run_errors();
    tb_frame f;
    logic [23:0] host;
    logic [23:0] target;
    logic [15:0] ox;
    logic [15:0] other_ox;
    logic [15:0] bad_ox;
    logic [15:0] count;
    logic [31:0] value;
    bit slverr;
    longint cut_low;
    longint cut_high;
    host = 24'h0A0101;
    target = 24'h0B0202;
    ox = 16'h1234;
    count = 0;

    // live exchange X, and Y at the index that a bit error in X's OX_ID reaches
    bad_ox = ox ^ 16'h0010;
    other_ox = ox_for_index(24'h0C0303, target, ctx_index({host, target, bad_ox}));
    f = make_data(host, target, 0, ox, 16'hFFFF, 8'h01, count++, 12);
    f.expect_flag(FLAG_NEW_EXCHANGE, 1);
    send_and_wait(0, f);
    f = make_data(24'h0C0303, target, 0, other_ox, 16'hFFFF, 8'h01, 0, 12);
    f.expect_flag(FLAG_NEW_EXCHANGE, 1);
    send_and_wait(0, f);

    // CRC error with X's key and a later SEQ_CNT
    f = make_data(host, target, 0, ox, 16'hFFFF, 8'h01, count + 5, 12);
    f.data[9] ^= 32'h00000100;
    f.expect_flag(FLAG_CRC_ERROR, 1);
    send_and_wait(0, f);
    send_and_wait(0, clean_next(host, target, ox, count));

    // header bit error that lands on Y's index
    f = make_data(host, target, 0, ox, 16'hFFFF, 8'h01, count, 12);
    f.data[5] ^= {16'h0010, 16'h0};
    f.expect_flag(FLAG_CRC_ERROR, 1);
    send_and_wait(0, f);
    send_and_wait(0, clean_next(host, target, ox, count));
    f = make_data(24'h0C0303, target, 0, other_ox, 16'hFFFF, 8'h01, 1, 12);
    f.expect_mask = 12'h0F0;
    f.expect_value = 12'h000;
    send_and_wait(0, f);

    // code errors on header words and on the EOF
    f = make_data(host, target, 0, ox, 16'hFFFF, 8'h01, count + 3, 12);
    f.err[4] = 1'b1;
    f.expect_flag(FLAG_CODE_ERROR, 1);
    send_and_wait(0, f);
    f = make_data(host, target, 0, ox, 16'hFFFF, 8'h02, 0, 12);
    f.k[2] = 4'b0100;
    f.expect_flag(FLAG_CODE_ERROR, 1);
    send_and_wait(0, f);
    f = make_data(host, target, 0, ox, 16'hFFFF, 8'h02, 0, 12);
    f.err[f.data.size() - 1] = 1'b1;
    f.expect_flag(FLAG_CODE_ERROR, 1);
    send_and_wait(0, f);
    send_and_wait(0, clean_next(host, target, ox, count));

    // runts
    f = make_data(host, target, 0, ox, 16'hFFFF, 8'h03, 0, 0);
    f.data = '{f.data[0], f.data[1], f.data[2], f.data[3], f.data[f.data.size() - 1]};
    f.k = '{4'b1000, 4'b0000, 4'b0000, 4'b0000, 4'b1000};
    f.err = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
    f.expect_flag(FLAG_TRUNCATED, 1);
    send_and_wait(0, f);
    f = make_data(host, target, 0, ox, 16'hFFFF, 8'h03, 0, 0);
    f.data.delete(f.data.size() - 2);
    f.k.delete(f.k.size() - 2);
    f.err.delete(f.err.size() - 2);
    f.expect_flag(FLAG_TRUNCATED, 1);
    send_and_wait(0, f);
    f = new();
    f.push(WORD_SOFI3, 4'b1000);
    f.push(WORD_EOFT, 4'b1000);
    f.expect_flag(FLAG_TRUNCATED, 1);
    send_and_wait(2, f);
    send_and_wait(0, clean_next(host, target, ox, count));

    // SOF before EOF
    f = make_data(host, target, 0, ox, 16'hFFFF, 8'h04, 0, 30);
    repeat (20) begin
      f.data.pop_back();
      f.k.pop_back();
      f.err.pop_back();
    end
    f.expect_flag(FLAG_TRUNCATED, 1);
    send(0, f, 2);
    send_and_wait(0, clean_next(host, target, ox, count), 0);

    // too long, one of them past the sof_delta range
    f = make_data(24'h0D0404, target, 0, 16'h0042, 16'hFFFF, 8'h01, 0, 529);
    f.expect_flag(FLAG_TRUNCATED, 1);
    send_and_wait(1, f);
    f = make_data(24'h0D0404, target, 0, 16'h0043, 16'hFFFF, 8'h01, 0, 700);
    f.expect_flag(FLAG_TRUNCATED, 1);
    send_and_wait(3, f);
    f = make_data(24'h0D0404, target, 0, 16'h0044, 16'hFFFF, 8'h01, 0, 528);
    f.expect_mask = 12'h700;
    f.expect_value = 12'h000;
    send_and_wait(3, f);

    // ordered sets and errors outside frames are ignored
    f = new();
    f.push(WORD_R_RDY, 4'b1000);
    f.push(WORD_ARB, 4'b1000);
    f.push(WORD_IDLE, 4'b1000, 1'b1);
    f.push(32'h12345678, 4'b0000);
    f.push(WORD_EOFN, 4'b1000);
    send(2, f);
    send_and_wait(2, make_data(24'h0E0505, target, 0, 16'h0050, 16'hFFFF, 8'h01, 0, 20));

    // lane disabled inside a frame, then enabled again before its EOF
    f = make_data(24'h0E0606, target, 0, 16'h0058, 16'hFFFF, 8'h01, 0, 528);
    f.expect_flag(FLAG_TRUNCATED, 1);
    f.expect_flag(FLAG_CODE_ERROR, 0);
    f.expect_flag(FLAG_FCP_CMND, 0);
    send(2, f);
    while (!parser[2].in_frame || $realtime - parser[2].current.sof_ns < 3000.0)
      rclk_edge(2, 1);
    set_enables(4'hB);
    disable_cut_window(2, pclk_rise_ns, cut_low, cut_high);
    cut_frame(2, $realtime, cut_low, cut_high);
    #(1000.0);
    set_enables(4'hF);
    wait_lanes_idle();
    #(40 * core_period_ns);
    if (!f.seen)
      fail("no truncated record for the frame cut by the lane disable");
    f = make_data(24'h0E0606, target, 0, 16'h0059, 16'hFFFF, 8'h01, 0, 20);
    f.expect_mask = 12'h700;
    f.expect_value = 12'h000;
    send_and_wait(2, f);

    // IDLE and ARB inside a frame are K words there, not fill words
    for (int n = 0; n < LANES; n++) begin
      for (int kind = 0; kind < 2; kind++) begin
        f = make_data(24'h121200 + 24'(n), target, 0, 16'h0080 + 16'(2 * n + kind), 16'hFFFF, 8'h01, 0, 6);
        f.data.insert(9, kind == 0 ? WORD_IDLE : WORD_ARB);
        f.k.insert(9, 4'b1000);
        f.err.insert(9, 1'b0);
        f.expect_flag(FLAG_CODE_ERROR, 1);
        f.expect_flag(FLAG_TRUNCATED, 0);
        f.model_free[FLAG_CRC_ERROR] = 1'b1;
        send(n, f);
      end
    end
    wait_lanes_idle();
    wait_records();

    // every EOF form, at an offset far above OFFSET_MAX
    // Short frames between long runs of fill words fit the lane buffer only when the fill
    // words after each EOF are deleted, so an EOF that the lane input misses shows as drops.
    // Each form is followed once by IDLE and once by ARB, because IDLE is itself close to
    // an EOF code and can hide a miss.
    for (int n = 0; n < LANES; n++)
      set_offset(n, 60);
    for (int form = 0; form < 16; form++) begin
      for (int n = 0; n < LANES; n++) begin
        f = make_data(24'h131300 + 24'(n), target, 0, 16'h0090 + 16'(16 * n + form), 16'hFFFF, 8'h01, 0, 2);
        f.data[f.data.size() - 1] = eof_word(3'(form));
        if (form >= 8)
          repeat (60) f.push(WORD_ARB, 4'b1000);
        f.expect_mask = 12'h700;
        f.expect_value = 12'h000;
        send(n, f, form >= 8 ? 2 : 60);
      end
    end
    wait_lanes_idle();
    #(100 * core_period_ns);
    wait_records();
    for (int n = 0; n < LANES; n++) begin
      set_offset(n, 0);
      apb_read(ADDR_LANE_DROPS + 12'(4 * n), value, slverr);
      if (slverr || value != 0)
        fail($sformatf("LANE_DROPS%0d reads %0d after short frames with every EOF form", n, value));
    end

    // lane buffer overflow from an offset above OFFSET_MAX
    set_offset(1, 60);
    lane_overflow_expected[1] = 1;
    f = make_data(24'h0F0606, target, 0, 16'h0060, 16'hFFFF, 8'h01, 0, 528);
    send(1, f);
    wait_lanes_idle();
    lane_overflow_expected[1] = 0;
    #(300 * core_period_ns);
    send_and_wait(1, make_data(24'h0F0606, target, 0, 16'h0062, 16'hFFFF, 8'h01, 0, 4));
    set_offset(1, 0);
    apb_read(ADDR_LANE_DROPS + 12'h4, value, slverr);
    $display("errors: LANE_DROPS1 %0d after the overflow", value);
    if (slverr || value == 0)
      fail($sformatf("LANE_DROPS1 reads %0d after an overflow", value));

    back_to_back_release();

    // later traffic still leaves
    for (int n = 0; n < LANES; n++)
      send(n, make_data(24'h111100 + 24'(n), target, 0, 16'h0070 + 16'(n), 16'hFFFF, 8'h01, 0, 30));
    send_and_wait(0, clean_next(host, target, ox, count));
    expected_lane_drops[1] = value;
  endtask

  // The next clean frame of X, which must carry no sequence or context flag.
  function automatic tb_frame clean_next(logic [23:0] host, logic [23:0] target, logic [15:0] ox,
                                         ref logic [15:0] count);
    tb_frame f;
    f = make_data(host, target, 0, ox, 16'hFFFF, 8'h01, count, 12);
    count++;
    f.expect_mask = 12'hFF2;
    f.expect_value = 12'h000;
    return f;
  endfunction

  // BACK-TO-BACK RELEASE
  // Lanes 2 and 3 carry trains of nine-word frames at offset 40. Lowering both
  // offsets to 0 releases the queued words one a cycle, so clean EOFs of one
  // lane come 9 cycles apart and both parsers of engine B ask for contexts in
  // the same or adjacent cycles. This is the closest that two context requests
  // of one parser can come. Record order and sof_delta are only counted, as the
  // interface leaves them open when an offset is lowered in traffic.
  task automatic back_to_back_release();
    for (int trial = 0; trial < 4; trial++) begin
      recycle_indexes();
      for (int n = 2; n < LANES; n++) begin
        set_offset(n, 40);
        offset_low[n] = 0;
      end
      for (int i = 0; i < 10; i++)
        for (int n = 2; n < LANES; n++)
          send(n, short_frame(n, 0), 6);
      #(1200.0 + 70.0 * trial);
      order_breaks = 0;
      order_odd_deltas = 0;
      order_free = 1;
      for (int n = LANES - 1; n >= 2; n--)
        write_ok(ADDR_LANE_OFFSET + 12'(4 * n), 0, "LANE_OFFSET");
      wait_lanes_idle();
      wait_records();
      order_free = 0;
      have_last = 0;
      for (int n = 2; n < LANES; n++)
        offset_high[n] = 0;
      note($sformatf("back-to-back release %0d: %0d records out of order, %0d sof_delta off", trial, order_breaks,
                     order_odd_deltas));
    end
  endtask

  // LOSS AFTER DROPPED RECORDS
  // Two-word frames back to back, each cut by the next SOF, end 1.33 frames a core cycle
  // against the merger's one record a cycle, so the descriptor queues drop records with
  // trace_tready high. The data word becomes R_CTL and D_ID of the record and names the frame.
  localparam int RUSH_FRAMES_MIN = 180;
  localparam int RUSH_FRAMES_MAX = 200;
  localparam int RUSH_REPORTS = 6;

  function automatic logic [31:0] rush_word(int n, int k);
    return {8'h52, 8'hD0 + 8'(n), 16'(k)};
  endfunction

  // Possible timestamps of a word captured at t_ns, from the lag bounds seen on its lane. A
  // capture within 0.01 cycles of a core edge may take either side.
  function automatic void rush_stamp(real t_ns, real lag_low, real lag_high, output longint low,
                                     output longint high);
    real cycles;
    cycles = core_cycles_at(t_ns);
    low = longint'($floor(cycles - lag_high - 0.01));
    high = longint'($ceil(cycles - lag_low + 0.01)) - 1;
  endfunction

  // Position of the first key above key in keys, which ascend.
  function automatic int first_after(ref longint keys[$], input longint key);
    int low;
    int high;
    low = 0;
    high = keys.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (keys[middle] > key)
        high = middle;
      else
        low = middle + 1;
    end
    return low;
  endfunction

  task automatic loss_after_drops(bit one_phase);
    tb_frame sent[4][$];
    tb_frame closing;
    int frames_before[4];
    real period[4];
    real shift[4];
    real period_ns;
    real cycles;
    real lag_low;
    real lag_high;
    longint stamp;
    longint low;
    longint high;
    bit loss_at[longint];  // received records by key: eof_time x 4 + lane
    longint keys[$];
    bit losses[$];
    longint missing_low[$];
    longint missing_high[$];
    int missing_lane[$];
    int missing_at[longint];
    int missing;
    int uncertain;
    int twin_cycles;
    int loss_count;
    int bad_loss;
    int bad_clear;
    logic [31:0] word;
    logic [31:0] value;
    bit slverr;

    // PHASES
    // With one phase on every lane the EOFs of all lanes fall in the same cycles, and two
    // queues drop in one cycle at every seed. Independent phases rarely give that.
    for (int n = 0; n < LANES; n++) begin
      period[n] = RCLK_PERIOD_NS;
      shift[n] = random_range(0, 18820) / 1000.0;
      if (one_phase && n > 0)
        shift[n] = shift[0];
    end
    restart_rclks(period, shift);

    // FRAMES
    for (int n = 0; n < LANES; n++) begin
      int count;
      frames_before[n] = model.frames[n];
      count = random_range(RUSH_FRAMES_MIN, RUSH_FRAMES_MAX);
      for (int k = 0; k < count; k++) begin
        tb_frame f;
        f = new();
        f.push(WORD_SOFN3, 4'b1000);
        f.push(rush_word(n, k));
        if (k == count - 1)
          f.push(WORD_EOFT, 4'b1000);
        send(n, f, k == 0 ? 2 : 0);
        sent[n].push_back(f);
      end
    end
    wait_lanes_idle();
    wait_records();

    // A last frame alone, so that a drop near the end has a record after it.
    closing = new();
    closing.push(WORD_SOFN3, 4'b1000);
    closing.push(rush_word(0, 16'hFFFF));
    closing.push(WORD_EOFT, 4'b1000);
    send(0, closing, 2);
    wait_record(closing, "closing frame after two-word frames");

    // RECORD KEYS
    // A cut frame ends at the next SOF, so its eof_time is the time of that SOF and the next
    // record gives it as eof_time less sof_delta. A frame whose follower is missing too
    // takes its time from the lag of its lane.
    missing = 0;
    uncertain = 0;
    for (int n = 0; n < LANES; n++) begin
      period_ns = rclk_period_ps[n] / 1000.0;
      lag_low = -1.0e9;
      lag_high = 1.0e9;
      for (int k = 0; k < sent[n].size(); k++)
        if (sent[n][k].seen) begin
          real end_ns;
          end_ns = sent[n][k].eof_ns + (k == sent[n].size() - 1 ? 0.0 : period_ns);
          stamp = longint'(sent[n][k].record[127:96]);
          cycles = core_cycles_at(end_ns);
          if (cycles - stamp - 1.0 > lag_low)
            lag_low = cycles - stamp - 1.0;
          if (cycles - stamp < lag_high)
            lag_high = cycles - stamp;
          loss_at[4 * stamp + longint'(n)] = sent[n][k].record[0];
          stamp = stamp - longint'(sent[n][k].record[95:86]);
          cycles = core_cycles_at(sent[n][k].eof_ns - (k == sent[n].size() - 1 ? 2.0 : 1.0) * period_ns);
          if (cycles - stamp - 1.0 > lag_low)
            lag_low = cycles - stamp - 1.0;
          if (cycles - stamp < lag_high)
            lag_high = cycles - stamp;
          word = rush_word(n, k);
          if (sent[n][k].record[59:36] != word[23:0] || sent[n][k].record[19:12] != word[31:24])
            fail($sformatf("lane %0d frame %0d: record shows r_ctl %02h d_id %06h", n, k, sent[n][k].record[19:12],
                           sent[n][k].record[59:36]));
        end
      // Words sampled on a core edge can go either way, and then the bounds cross.
      if (lag_low > lag_high) begin
        real swap;
        swap = lag_low;
        lag_low = lag_high;
        lag_high = swap;
      end
      $display("backpressure: lane %0d sent %0d two-word frames, timestamp lag %0.3f .. %0.3f cycles", n,
               sent[n].size(), lag_low, lag_high);
      for (int k = 0; k < sent[n].size(); k++)
        if (!sent[n][k].seen) begin
          if (k + 1 < sent[n].size() && sent[n][k + 1].seen) begin
            low = longint'(sent[n][k + 1].record[127:96]) - longint'(sent[n][k + 1].record[95:86]);
            high = low;
          end else begin
            rush_stamp(sent[n][k].eof_ns + (k == sent[n].size() - 1 ? 0.0 : period_ns), lag_low, lag_high, low,
                       high);
          end
          if (high != low)
            uncertain++;
          else if (missing_at.exists(low))
            missing_at[low]++;
          else
            missing_at[low] = 1;
          missing_low.push_back(low);
          missing_high.push_back(high);
          missing_lane.push_back(n);
          missing++;
          if (debug)
            $display("backpressure: dropped lane %0d frame %0d, eof_time %0d..%0d", n, k, low, high);
        end
    end
    twin_cycles = 0;
    foreach (missing_at[t])
      if (missing_at[t] > 1)
        twin_cycles++;
    loss_count = 0;
    foreach (loss_at[key])
      loss_count += int'(loss_at[key]);
    $display("backpressure: %s, %0d records dropped with trace_tready high, %0d with an uncertain eof_time, %0d cycles with two lanes dropped, %0d records with loss",
             one_phase ? "one phase" : "four phases", missing, uncertain, twin_cycles, loss_count);
    if (missing == 0)
      fail("two-word frames on every lane dropped no record");
    if (2 * uncertain > missing)
      fail($sformatf("%0d of %0d dropped records have no known eof_time", uncertain, missing));
    if (one_phase && twin_cycles == 0)
      fail("two-word frames in one phase never dropped records of two lanes in one cycle");

    // LOSS FLAGS
    // Every dropped record must give loss to the first record sent after it, and every
    // record with loss must follow a dropped one directly in (eof_time, lane) order. A
    // dropped record with an uncertain time passes where any of its times would.
    if (closing.seen)
      loss_at[4 * longint'(closing.record[127:96])] = closing.record[0];
    foreach (loss_at[key]) begin
      keys.push_back(key);
      losses.push_back(loss_at[key]);
    end
    bad_clear = 0;
    foreach (missing_low[i]) begin
      bit flagged;
      int after;
      flagged = 0;
      after = 0;
      for (longint t = missing_low[i]; t <= missing_high[i]; t++) begin
        after = first_after(keys, 4 * t + longint'(missing_lane[i]));
        if (after < keys.size() && losses[after])
          flagged = 1;
      end
      if (!flagged) begin
        bad_clear++;
        if (bad_clear <= RUSH_REPORTS)
          fail(after < keys.size() ?
               $sformatf("record (eof_time %0d, lane %0d) was dropped, but the next record sent, (eof_time %0d, lane %0d), has loss clear",
                         missing_low[i], missing_lane[i], keys[after] / 4, keys[after] % 4) :
               $sformatf("record (eof_time %0d, lane %0d) was dropped, and no record came after it", missing_low[i],
                         missing_lane[i]));
      end
    end
    bad_loss = 0;
    foreach (keys[j])
      if (losses[j]) begin
        longint previous;
        bit follows;
        previous = j > 0 ? keys[j - 1] : -1;
        follows = 0;
        foreach (missing_low[i])
          for (longint t = missing_low[i]; t <= missing_high[i]; t++)
            if (4 * t + longint'(missing_lane[i]) > previous && 4 * t + longint'(missing_lane[i]) < keys[j])
              follows = 1;
        if (!follows) begin
          bad_loss++;
          if (bad_loss <= RUSH_REPORTS)
            fail($sformatf("record (eof_time %0d, lane %0d) has loss, but no dropped record lies between it and the record sent before it (eof_time %0d, lane %0d)",
                           keys[j] / 4, keys[j] % 4, previous / 4, previous % 4));
        end
      end
    if (bad_clear + bad_loss > 0)
      fail($sformatf("loss misplaced after dropped records: %0d of %0d drops left the next record clear, %0d of %0d records with loss followed no drop",
                     bad_clear, missing, bad_loss, loss_count));

    // COUNTERS
    apb_read(ADDR_RECORD_DROPS, value, slverr);
    if (slverr || value != missing)
      fail($sformatf("RECORD_DROPS reads %0d after %0d records were dropped", value, missing));
    for (int n = 0; n < LANES; n++)
      check_read(ADDR_FRAMES + 12'(4 * n), frames_before[n] + sent[n].size() + (n == 0), 0,
                 "FRAMES after two-word frames");
    if (dropped != missing)
      fail($sformatf("the trace monitor counted %0d drops, the frames show %0d", dropped, missing));

    // Later checks start from cleared counters and the usual phases.
    for (int n = 0; n < LANES; n++)
      shift[n] = 4.7 * n;
    restart_rclks(period, shift);
    write_ok(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    model.clear_counters();
    dropped = 0;
    loss_records = 0;
  endtask

  // BACK-PRESSURE
  task automatic run_backpressure();
    real until_ns;
    int burst_drops;
    drops_allowed = 1;
    loss_after_drops(1);
    loss_after_drops(0);
    background_on = 1;
    fork
      run_background();
    join_none
    #3000;
    @(negedge core_clk);
    trace_tready = 1'b0;
    #4000;
    @(negedge core_clk);
    trace_tready = 1'b1;
    #6000;
    background_on = 0;
    wait_lanes_idle();
    wait_records();
    burst_drops = dropped;
    $display("backpressure: %0d records dropped in one stall, %0d records with loss", burst_drops, loss_records);
    if (burst_drops == 0)
      fail("a stall of 4 us dropped no record");
    if (loss_records != 1)
      fail($sformatf("%0d records with loss after one stall, expected 1", loss_records));

    // random ready, no drops
    recycle_indexes();
    background_on = 1;
    fork
      run_background();
    join_none
    // The phase runs past core cycle 8192, so that records with eof_time bit 12 set also wait
    // in the skid buffer.
    held_count = 0;
    held_time_bit12 = 0;
    until_ns = $realtime + 20000.0;
    while ($realtime < until_ns || bench_now < 8800) begin
      @(negedge core_clk);
      trace_tready = random32() % 3 != 0;
    end
    @(negedge core_clk);
    trace_tready = 1'b1;
    background_on = 0;
    wait_lanes_idle();
    wait_records();
    if (dropped != burst_drops)
      fail($sformatf("%0d records dropped with trace_tready low one cycle in three", dropped - burst_drops));
    $display("backpressure: %0d records waited for trace_tready, %0d of them with eof_time bit 12 set", held_count,
             held_time_bit12);
    if (held_time_bit12 == 0)
      fail("no record with eof_time bit 12 set waited for trace_tready");
  endtask

  // SEQUENCES
  task automatic sequence_frame(int n, logic [7:0] seq_id, logic [15:0] seq_cnt, bit lost, bit out_of_order,
                                bit new_exchange, bit responder = 0);
    tb_frame f;
    logic [23:0] host;
    logic [23:0] target;
    host = 24'h210000 + 24'(n / 2);
    target = 24'h220000;
    if (responder)
      f = make_data(target, host, 1, 16'h4321, 16'h0077, seq_id, seq_cnt, 4);
    else
      f = make_data(host, target, 0, 16'h4321, 16'hFFFF, seq_id, seq_cnt, 4);
    f.expect_flag(FLAG_LOST, lost);
    f.expect_flag(FLAG_OUT_OF_ORDER, out_of_order);
    f.expect_flag(FLAG_NEW_EXCHANGE, new_exchange);
    f.expect_flag(FLAG_EVICTED, 0);
    send_and_wait(n, f);
  endtask

  task automatic run_sequence();
    for (int side = 0; side < 2; side++) begin
      int n;
      n = 2 * side;
      sequence_frame(n, 8'h01, 16'd0, 0, 0, 1);
      sequence_frame(n, 8'h01, 16'd1, 0, 0, 0);
      sequence_frame(n, 8'h01, 16'd2, 0, 0, 0);
      sequence_frame(n, 8'h01, 16'd4, 1, 0, 0);
      sequence_frame(n, 8'h01, 16'd3, 0, 1, 0);
      sequence_frame(n, 8'h01, 16'd5, 0, 0, 0);
      sequence_frame(n, 8'h01, 16'd5, 0, 1, 0);
      sequence_frame(n + 1, 8'h02, 16'd7, 0, 0, 0, 1);
      sequence_frame(n + 1, 8'h02, 16'd8, 0, 0, 0, 1);
      sequence_frame(n + 1, 8'h02, 16'd10, 1, 0, 0, 1);
      sequence_frame(n, 8'h03, 16'hFFFF, 0, 0, 0);
      sequence_frame(n, 8'h03, 16'h0000, 0, 0, 0);
      sequence_frame(n, 8'h03, 16'h8000, 1, 0, 0);
      sequence_frame(n, 8'h03, 16'h0001, 0, 1, 0);
      sequence_frame(n, 8'h03, 16'h8001, 0, 0, 0);
      sequence_frame(n, 8'h03, 16'h0001, 1, 0, 0);
      sequence_frame(n, 8'h03, 16'h0002, 0, 0, 0);
      sequence_frame(n, 8'h04, 16'h0003, 0, 0, 0);
      sequence_frame(n, 8'h04, 16'h0002, 0, 1, 0);
    end
    pipeline_cases();
    same_index_back_to_back();
  endtask

  // CONTEXT PIPELINE CASES
  // Lanes 0 and 1 start their frames at the same edge number, so the lane offsets set how
  // many cycles apart their requests reach engine A. Lane 1 runs 2 ns behind lane 0, because
  // the simulator may move an edge by up to 1 ns, and a tie would leave the order free.
  task automatic send_pair(tb_frame first, tb_frame second, int delay_edges = 0, int first_lane = 0,
                           int second_lane = 1);
    longint start;
    real deadline;
    start = (rclk_count[first_lane] > rclk_count[second_lane] ? rclk_count[first_lane] : rclk_count[second_lane]) +
            8 + delay_edges;
    first.start_edge = start;
    second.start_edge = start;
    send(first_lane, first, 2);
    send(second_lane, second, 2);
    deadline = $realtime + 20000.0;
    while (!(first.seen && second.seen) && $realtime < deadline)
      #20;
    if (!(first.seen && second.seen))
      fail($sformatf("records of a lane %0d and lane %0d pair never seen", first_lane, second_lane));
  endtask

  function automatic int eof_distance(tb_frame first, tb_frame second);
    return int'(longint'(second.record[127:96]) - longint'(first.record[127:96]));
  endfunction

  task automatic pipeline_cases();
    real periods[4];
    real shifts[4];
    tb_frame f;
    tb_frame g;
    logic [23:0] host;
    logic [23:0] target;
    logic [15:0] ox;
    logic [15:0] copy_ox;
    logic [8:0] index;
    logic [63:0] lun;
    logic [127:0] cdb;
    logic [31:0] drops;
    bit slverr;
    int distance;
    int linked_from;
    int unlinked_until;
    bit reached[5] = '{default: 0};
    for (int n = 0; n < LANES; n++) begin
      periods[n] = RCLK_PERIOD_NS;
      shifts[n] = n == 1 ? 2.0 : 3.3 * n;
    end
    restart_rclks(periods, shifts);

    // lookups on one index 1 to 4 cycles apart, a miss then hits
    // An offset of d gives a distance of d or d + 1, so the offsets repeat at varying start
    // edges until every distance has been seen.
    $display("sequence: back-to-back lookups");
    set_offset(0, 0);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int d;
      d = 1 + attempt % 4;
      if (attempt >= 4 && reached[1] && reached[2] && reached[3] && reached[4])
        break;
      set_offset(1, d);
      host = 24'h230000 + 24'(attempt);
      target = 24'h240000;
      ox = 16'h5100 + 16'(attempt);
      f = make_data(host, target, 0, ox, 16'hFFFF, 8'h01, 0, 8);
      f.expect_flag(FLAG_NEW_EXCHANGE, 1);
      g = make_data(target, host, 1, ox, 16'h0055, 8'h02, 0, 8);
      g.expect_mask = 12'h0F0;
      g.expect_value = 12'h000;
      send_pair(f, g, attempt % 3);
      distance = eof_distance(f, g);
      if (distance >= 1 && distance <= 4)
        reached[distance] = 1;
      // The lane 1 frame must see the SEQ_CNT that the lane 0 frame set, else it is lost.
      f = make_data(host, target, 0, ox, 16'hFFFF, 8'h02, 3, 8);
      f.expect_flag(FLAG_LOST, 1);
      g = make_data(target, host, 1, ox, 16'h0055, 8'h02, 4, 8);
      g.expect_mask = 12'h0F0;
      g.expect_value = 12'h000;
      send_pair(f, g, (attempt + 1) % 3);
      $display("sequence: lane 1 offset %0d, lookups %0d and %0d cycles apart", d, distance, eof_distance(f, g));
      distance = eof_distance(f, g);
      if (distance >= 1 && distance <= 4)
        reached[distance] = 1;
    end
    for (int d = 1; d <= 4; d++)
      if (!reached[d])
        fail($sformatf("no two lookups on one index were %0d cycles apart", d));

    // A copy on lane 1 opens its context at index X in engine A, and its peer write follows
    // about eight cycles later. A lane 0 frame on X comes 2 to 13 cycles after the copy.
    $display("sequence: peer write next to a lookup");
    set_offset(1, 0);
    linked_from = -1;
    unlinked_until = -1;
    for (int evict = 0; evict < 2; evict++) begin
      for (int d = 2; d <= 13; d++) begin
        set_offset(0, d);
        lun = {32'h000D0000, 8'(evict), 8'(d), 16'h0};
        cdb = next_cdb();
        host = 24'h250000 + 24'(16 * evict + d);
        f = make_command(host, 24'h260000, 16'h5200 + 16'(d), 8'h01, lun, cdb, 32'h200);
        send_and_wait(2, f);
        #(60 * core_period_ns);
        copy_ox = 16'h5300 + 16'(32 * evict + d);
        f = make_command(24'h270000, 24'h280000 + 24'(16 * evict + d), copy_ox, 8'h01, lun, cdb, 32'h200);
        f.expect_flag(FLAG_PAIRED, 1);
        index = ctx_index({24'h270000, 24'h280000 + 24'(16 * evict + d), copy_ox});
        if (evict) begin
          // a miss on X just before the peer write must make the write see the new generation
          ox = ox_for_index(24'h290000 + 24'(d), 24'h2A0000, index);
          g = make_data(24'h290000 + 24'(d), 24'h2A0000, 0, ox, 16'hFFFF, 8'h01, 0, 8);
          g.expect_flag(FLAG_EVICTED, 1);
          g.expect_flag(FLAG_PEER_VALID, 0);
        end else begin
          // a hit on X after the peer write, up to the write's commit edge
          g = make_data(24'h280000 + 24'(16 * evict + d), 24'h270000, 1, copy_ox, 16'h0066, 8'h10, 0, 8);
          g.expect_flag(FLAG_NEW_EXCHANGE, 0);
          g.model_free[FLAG_PEER_VALID] = 1'b1;
        end
        apb_read(ADDR_PEER_DROPS, drops, slverr);
        send_pair(g, f);
        distance = eof_distance(f, g);

        // both halves of the pair after the dust settles
        #(40 * core_period_ns);
        if (evict) begin
          // Either order leaves no link: a dropped write unlinks the command's context, and an
          // eviction after the write unlinks it too. Only PEER_DROPS_A tells them apart.
          begin
            logic [31:0] after;
            apb_read(ADDR_PEER_DROPS, after, slverr);
            if (after == drops + 1) begin
              model.peer_drops[0]++;
              $display("sequence: eviction %0d cycles after the copy went ahead of the peer write", distance);
            end else if (after != drops) begin
              fail($sformatf("PEER_DROPS_A went from %0d to %0d in one pair", drops, after));
            end
          end
          f = make_data(24'h290000 + 24'(d), 24'h2A0000, 0, ox, 16'hFFFF, 8'h01, 1, 8);
          f.expect_flag(FLAG_PEER_VALID, 0);
          f.expect_flag(FLAG_NEW_EXCHANGE, 0);
          send_and_wait(0, f);
        end else begin
          if (g.record[FLAG_PEER_VALID] && (linked_from < 0 || distance < linked_from))
            linked_from = distance;
          if (!g.record[FLAG_PEER_VALID] && distance > unlinked_until)
            unlinked_until = distance;
          f = make_data(24'h280000 + 24'(16 * evict + d), 24'h270000, 1, copy_ox, 16'h0066, 8'h10, 1, 8);
          f.expect_flag(FLAG_PEER_VALID, 1);
          send_and_wait(0, f);
        end
        f = make_data(24'h260000, host, 1, 16'h5200 + 16'(d), 16'h0077, 8'h11, 0, 8);
        f.expect_flag(FLAG_PEER_VALID, !evict);
        f.expect_flag(FLAG_NEW_EXCHANGE, 0);
        send_and_wait(3, f);
      end
    end
    $display("sequence: lookups on the copy's index saw its peer write from %0d cycles after the copy, and not up to %0d",
             linked_from, unlinked_until);
    if (linked_from < 0 || unlinked_until < 0)
      fail("the lookups on the copy's index did not reach both sides of its peer write");
    set_offset(0, 0);
    same_cycle_lookups();
    engine_b_lookups();
  endtask

  // LOOKUPS OF LANES 0 AND 1 IN ONE CYCLE
  // A lone lane 0 frame moves the rotation on to the odd lane, so in the tie that follows
  // the lane 0 request is the one that waits in its holding register. Its responder ID has
  // bit 19 (key bit 35) clear, and the lookup must still hit its exchange.
  task automatic same_cycle_lookups();
    tb_frame f;
    tb_frame g;
    logic [23:0] host;
    logic [15:0] ox;
    logic [15:0] other_ox;
    int ties;
    $display("sequence: lane 0 and lane 1 lookups in one cycle");
    set_offset(1, 0);
    ties = 0;
    for (int attempt = 0; attempt < 12 && ties < 3; attempt++) begin
      host = 24'h2F0000 + 24'(attempt);
      ox = 16'h5600 + 16'(attempt);
      f = make_data(host, 24'h310000, 0, ox, 16'hFFFF, 8'h01, 0, 8);
      f.expect_flag(FLAG_NEW_EXCHANGE, 1);
      send_and_wait(0, f);
      #(20 * core_period_ns);
      other_ox = 16'h5700 + 16'(attempt);
      if (ctx_index({24'h320000, 24'h330000, other_ox}) == ctx_index({host, 24'h310000, ox}))
        other_ox = other_ox + 16'h0100;
      f = make_data(host, 24'h310000, 0, ox, 16'hFFFF, 8'h01, 1, 8);
      f.expect_mask = 12'h0F0;
      f.expect_value = 12'h000;
      g = make_data(24'h320000, 24'h330000, 0, other_ox, 16'hFFFF, 8'h01, 0, 8);
      send_pair(f, g, attempt % 3);
      if (eof_distance(f, g) == 0)
        ties++;
    end
    $display("sequence: %0d pairs of lookups with equal EOF times", ties);
    if (ties == 0)
      fail("no lane 0 and lane 1 lookups had equal EOF times");
  endtask

  // ENGINE B LOOKUPS ON TWO INDEXES
  // A lane 2 lookup whose responder ID has bit 4 (key bit 20) set is followed 1 to 4 cycles
  // later by a lane 3 lookup on another index, a hit on an exchange whose key has that bit
  // clear. Lane 3 runs 3.3 ns behind lane 2.
  task automatic engine_b_lookups();
    tb_frame f;
    tb_frame g;
    logic [23:0] host;
    logic [15:0] ox;
    logic [15:0] other_ox;
    int distance;
    bit reached[5] = '{default: 0};
    $display("sequence: engine B lookups on two indexes");
    set_offset(2, 0);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int d;
      d = 1 + attempt % 4;
      if (attempt >= 4 && reached[1] && reached[2] && reached[3] && reached[4])
        break;
      set_offset(3, d);
      host = 24'h340000 + 24'(attempt);
      ox = 16'h5800 + 16'(attempt);
      g = make_data(host, 24'h350000, 0, ox, 16'hFFFF, 8'h01, 0, 8);
      g.expect_flag(FLAG_NEW_EXCHANGE, 1);
      send_and_wait(3, g);
      #(20 * core_period_ns);
      other_ox = 16'h5900 + 16'(attempt);
      if (ctx_index({24'h360000, 24'h370010, other_ox}) == ctx_index({host, 24'h350000, ox}))
        other_ox = other_ox + 16'h0100;
      f = make_data(24'h360000, 24'h370010, 0, other_ox, 16'hFFFF, 8'h01, 0, 8);
      f.expect_flag(FLAG_NEW_EXCHANGE, 1);
      g = make_data(host, 24'h350000, 0, ox, 16'hFFFF, 8'h01, 1, 8);
      g.expect_mask = 12'h0F0;
      g.expect_value = 12'h000;
      send_pair(f, g, attempt % 3, 2, 3);
      distance = eof_distance(f, g);
      $display("sequence: lane 3 offset %0d, engine B lookups %0d cycles apart", d, distance);
      if (distance >= 1 && distance <= 4)
        reached[distance] = 1;
    end
    for (int d = 1; d <= 4; d++)
      if (!reached[d])
        fail($sformatf("no two engine B lookups were %0d cycles apart", d));
    set_offset(3, 0);
  endtask

  // SAME INDEX IN CONSECUTIVE CYCLES
  // Both lanes of engine A end frames on one context index one cycle apart, in
  // both orders. The second lane runs 2 ns behind the first and has an offset
  // of 1, which gives EOF times 1 or 2 cycles apart, and the pairs repeat until
  // each case has been 1 apart. The second lookup must see the update of the
  // first, which is still in the pipeline: the same exchange must hit and take
  // the SEQ_CNT just set, and another exchange on that index must evict the
  // context just opened. The bank models confirm that one word was read at two
  // consecutive edges.
  task automatic same_index_back_to_back();
    real periods[4];
    real shifts[4];
    tb_frame f;
    tb_frame g;
    logic [23:0] host;
    logic [23:0] other_host;
    logic [15:0] ox;
    logic [15:0] other_ox;
    int first_lane;
    int second_lane;
    int distance;
    int attempts;
    longint adjacent_before;
    int adjacent_pairs[2];
    bit reached[2][2];
    $display("sequence: lookups on one index in consecutive cycles");
    for (int order = 0; order < 2; order++) begin
      adjacent_pairs[order] = 0;
      reached[order][0] = 0;
      reached[order][1] = 0;
    end
    for (int order = 0; order < 2; order++) begin
      first_lane = order;
      second_lane = 1 - order;
      for (int n = 0; n < LANES; n++) begin
        periods[n] = RCLK_PERIOD_NS;
        shifts[n] = n == second_lane ? 2.0 : (n == first_lane ? 0.0 : 3.3 * n);
      end
      restart_rclks(periods, shifts);
      set_offset(first_lane, 0);
      set_offset(second_lane, 1);
      for (int kind = 0; kind < 2; kind++) begin
        attempts = 0;
        while (!reached[order][kind] && attempts < 12) begin
          host = 24'h3A0000 + 24'(64 * order + 16 * kind + attempts);
          ox = 16'h5A00 + 16'(64 * order + 16 * kind + attempts);
          adjacent_before = sram_probe_pkg::adjacent_reads;
          if (kind == 0) begin
            // one exchange from both directions, then a SEQ_CNT jump and its successor,
            // the pair whose distance counts
            f = make_data(host, 24'h3B0000, 0, ox, 16'hFFFF, 8'h01, 0, 8);
            f.expect_flag(FLAG_NEW_EXCHANGE, 1);
            g = make_data(24'h3B0000, host, 1, ox, 16'h0055, 8'h02, 0, 8);
            g.expect_mask = 12'h0F0;
            g.expect_value = 12'h000;
            send_pair(f, g, attempts % 3, first_lane, second_lane);
            f = make_data(host, 24'h3B0000, 0, ox, 16'hFFFF, 8'h02, 3, 8);
            f.expect_flag(FLAG_LOST, 1);
            f.expect_flag(FLAG_NEW_EXCHANGE, 0);
            g = make_data(24'h3B0000, host, 1, ox, 16'h0055, 8'h02, 4, 8);
            g.expect_mask = 12'h0F0;
            g.expect_value = 12'h000;
            adjacent_before = sram_probe_pkg::adjacent_reads;
            send_pair(f, g, (attempts + 1) % 3, first_lane, second_lane);
            distance = eof_distance(f, g);
          end else begin
            // two exchanges on one index: the second evicts the first, then the first returns
            other_host = host + 24'h000100;
            other_ox = ox_for_index(other_host, 24'h3C0000, ctx_index({host, 24'h3C0000, ox}));
            f = make_data(host, 24'h3C0000, 0, ox, 16'hFFFF, 8'h01, 0, 8);
            f.expect_flag(FLAG_NEW_EXCHANGE, 1);
            g = make_data(other_host, 24'h3C0000, 0, other_ox, 16'hFFFF, 8'h01, 0, 8);
            g.expect_flag(FLAG_NEW_EXCHANGE, 1);
            g.expect_flag(FLAG_EVICTED, 1);
            send_pair(f, g, attempts % 3, first_lane, second_lane);
            distance = eof_distance(f, g);
            #(20 * core_period_ns);
            f = make_data(host, 24'h3C0000, 0, ox, 16'hFFFF, 8'h01, 1, 8);
            f.expect_flag(FLAG_NEW_EXCHANGE, 1);
            f.expect_flag(FLAG_EVICTED, 1);
            send_and_wait(first_lane, f);
          end
          $display("sequence: lane %0d first, %s, lookups %0d cycles apart", first_lane,
                   kind == 0 ? "one exchange" : "two exchanges", distance);
          if (distance == 1) begin
            reached[order][kind] = 1;
            if (sram_probe_pkg::adjacent_reads > adjacent_before)
              adjacent_pairs[order]++;
          end
          attempts++;
        end
        if (!reached[order][kind])
          fail($sformatf("no lookups on one index with lane %0d first were 1 cycle apart (%s)", first_lane,
                         kind == 0 ? "one exchange" : "two exchanges"));
      end
      if (adjacent_pairs[order] == 0)
        fail($sformatf("with lane %0d first, the context banks never read one word at two consecutive edges",
                       first_lane));
    end
    set_offset(0, 0);
    set_offset(1, 0);
  endtask

  // CONTEXT LOOP
  // The bank models pair every read with the write-back of the same word.
  function automatic void conclude_context_loop();
    $display("context loop: %0d accesses, %0d to %0d cycles from read to write-back, %0d reads never written back",
             sram_probe_pkg::loops, sram_probe_pkg::loop_min, sram_probe_pkg::loop_max, sram_probe_pkg::stale_reads);
    $display("FIGURE context_loop_cycles %0d", sram_probe_pkg::loop_max);
    if (sram_probe_pkg::loops == 0)
      fail("the context banks' probe saw no access");
    if (sram_probe_pkg::loop_max > CONTEXT_LOOP_LIMIT) begin
      fail("context loop over its limit");
      $error("context loop of %0d cycles, limit %0d", sram_probe_pkg::loop_max, CONTEXT_LOOP_LIMIT);
    end
    if (sram_probe_pkg::stale_reads != 0)
      fail($sformatf("%0d context reads were never written back", sram_probe_pkg::stale_reads));
  endfunction

  // CORRELATION
  int unique_cdb = 0;

  function automatic logic [127:0] next_cdb();
    unique_cdb++;
    return {8'h2A, 24'h0, 32'(unique_cdb) * 32'h00010203, 64'h18};
  endfunction

  task automatic correlate_pair(int command_lane, logic [23:0] host, logic [15:0] ox, logic [15:0] copy_ox,
                                logic [127:0] cdb, bit expect_pair, bit expect_ambiguous,
                                real delay_cycles = 60.0);
    tb_frame f;
    f = make_command(host, 24'h330000, ox, 8'h01, 64'h0004000000000000, cdb, 32'h2000);
    send_and_wait(command_lane, f);
    #(delay_cycles * core_period_ns);
    f = make_command(host + 24'h010000, 24'h340000, copy_ox, 8'h01, 64'h0004000000000000, cdb, 32'h2000);
    f.expect_flag(FLAG_PAIRED, expect_pair);
    f.expect_flag(FLAG_AMBIGUOUS, expect_ambiguous);
    send_and_wait(command_lane == 0 ? 3 : 1, f);
  endtask

  task automatic response(int n, logic [23:0] s_id, logic [23:0] d_id, logic [15:0] ox, logic [7:0] seq_id,
                          bit peer_valid, bit new_exchange = 0, bit evicted = 0, bit responder = 1);
    tb_frame f;
    f = make_data(s_id, d_id, responder, ox, 16'h0099, seq_id, 0, 6, 8'h07);
    f.expect_flag(FLAG_PEER_VALID, peer_valid);
    f.expect_flag(FLAG_NEW_EXCHANGE, new_exchange);
    f.expect_flag(FLAG_EVICTED, evicted);
    send_and_wait(n, f);
  endtask

  task automatic run_correlation();
    tb_frame f;
    logic [127:0] cdb;
    logic [8:0] index;
    logic [15:0] ox;
    int edge_at;
    int edge_past;
    int tries;
    real delay;
    longint command_time;
    longint delta;
    int window;

    // half link: the command's context is evicted before its copy arrives
    $display("correlation: half link");
    cdb = next_cdb();
    f = make_command(24'h400001, 24'h410001, 16'h0101, 8'h01, 64'h0005000000000000, cdb, 32'h400);
    send_and_wait(0, f);
    index = ctx_index({24'h400001, 24'h410001, 16'h0101});
    ox = ox_for_index(24'h400002, 24'h410002, index);
    f = make_data(24'h400002, 24'h410002, 0, ox, 16'hFFFF, 8'h01, 0, 8);
    f.expect_flag(FLAG_EVICTED, 1);
    send_and_wait(1, f);
    f = make_command(24'h420001, 24'h430001, 16'h0201, 8'h01, 64'h0005000000000000, cdb, 32'h400);
    f.expect_flag(FLAG_PAIRED, 1);
    f.expect_flag(FLAG_PEER_VALID, 0);
    send_and_wait(3, f);
    #(40 * core_period_ns);
    // Engine A drops its write and unlinks the copy's context, which engine B had linked.
    response(2, 24'h430001, 24'h420001, 16'h0201, 8'h09, 0);
    response(1, 24'h410002, 24'h400002, ox, 8'h09, 0);
    check_read(ADDR_PEER_DROPS, 1, 0, "half link PEER_DROPS_A");
    check_read(ADDR_PEER_DROPS + 12'h4, 0, 0, "half link PEER_DROPS_B");

    // commands whose signatures differ only in the CDB
    $display("correlation: CDB only");
    begin
      logic [127:0] cdb_other;
      logic [7:0] entry[2];
      cdb = next_cdb();
      cdb_other = cdb;
      for (int i = 0; i < 256; i++) begin
        cdb_other[71:64] = 8'(i);
        if (pending_index(signature(64'h000B000000000000, cdb_other, 32'h400, 0)) !=
            pending_index(signature(64'h000B000000000000, cdb, 32'h400, 0)))
          break;
      end
      entry[0] = pending_index(signature(64'h000B000000000000, cdb, 32'h400, 0));
      entry[1] = pending_index(signature(64'h000B000000000000, cdb_other, 32'h400, 0));
      $display("correlation: CDB only, pending entries %02h and %02h", entry[0], entry[1]);
      f = make_command(24'h440101, 24'h450101, 16'h0281, 8'h01, 64'h000B000000000000, cdb, 32'h400);
      send_and_wait(0, f);
      f = make_command(24'h440101, 24'h450101, 16'h0282, 8'h01, 64'h000B000000000000, cdb_other, 32'h400);
      send_and_wait(0, f);
      #(40 * core_period_ns);
      f = make_command(24'h460101, 24'h470101, 16'h0283, 8'h01, 64'h000B000000000000, cdb, 32'h400);
      f.expect_flag(FLAG_PAIRED, 1);
      f.expect_flag(FLAG_AMBIGUOUS, 0);
      send_and_wait(3, f);
      f = make_command(24'h460101, 24'h470101, 16'h0284, 8'h01, 64'h000B000000000000, cdb_other, 32'h400);
      f.expect_flag(FLAG_PAIRED, 1);
      f.expect_flag(FLAG_AMBIGUOUS, 0);
      send_and_wait(3, f);
      check_read(ADDR_OVERWRITES, model.overwrites, 0, "CDB only OVERWRITES");
    end

    // identical commands from both sides
    cdb = next_cdb();
    f = make_command(24'h440001, 24'h450001, 16'h0301, 8'h01, 64'h0006000000000000, cdb, 32'h800);
    send(0, f);
    f = make_command(24'h460001, 24'h470001, 16'h0302, 8'h01, 64'h0006000000000000, cdb, 32'h800);
    send_and_wait(2, f);
    #(40 * core_period_ns);
    f = make_command(24'h480001, 24'h490001, 16'h0303, 8'h01, 64'h0006000000000000, cdb, 32'h800);
    f.expect_flag(FLAG_PAIRED, 1);
    f.expect_flag(FLAG_AMBIGUOUS, 0);
    send(3, f);
    f = make_command(24'h4A0001, 24'h4B0001, 16'h0304, 8'h01, 64'h0006000000000000, cdb, 32'h800);
    f.expect_flag(FLAG_PAIRED, 1);
    f.expect_flag(FLAG_AMBIGUOUS, 0);
    send_and_wait(1, f);
    #(40 * core_period_ns);
    response(2, 24'h490001, 24'h480001, 16'h0303, 8'h09, 1);
    response(1, 24'h450001, 24'h440001, 16'h0301, 8'h09, 1);
    response(0, 24'h4B0001, 24'h4A0001, 16'h0304, 8'h09, 1);
    response(3, 24'h470001, 24'h460001, 16'h0302, 8'h09, 1);

    // the INQUIRY case: LUN 0 of two targets, one signature, one bucket
    $display("correlation: identical commands to two targets");
    identical_commands();

    // one more live command than the bucket holds
    $display("correlation: bucket overflow");
    bucket_overflow();

    // two different commands in one bucket, copies in the other order
    $display("correlation: two commands in one bucket");
    shared_bucket();

    // a copy's lookup next to a store into another bucket
    commits_on_two_buckets();

    // every slot of a held bucket copy while another bucket is written
    lookups_beside_writes(1);
    lookups_beside_writes(3);

    // two stores into one bucket decided in consecutive cycles
    stores_in_consecutive_cycles();

    // eviction after pairing clears the other side's link
    cdb = next_cdb();
    correlate_pair(0, 24'h500001, 16'h0501, 16'h0502, cdb, 1, 0);
    #(40 * core_period_ns);
    response(2, 24'h340000, 24'h510001, 16'h0502, 8'h09, 1);
    response(1, 24'h330000, 24'h500001, 16'h0501, 8'h09, 1);
    index = ctx_index({24'h500001, 24'h330000, 16'h0501});
    ox = ox_for_index(24'h500009, 24'h330009, index);
    f = make_data(24'h500009, 24'h330009, 0, ox, 16'hFFFF, 8'h01, 0, 8);
    f.expect_flag(FLAG_EVICTED, 1);
    send_and_wait(0, f);
    #(40 * core_period_ns);
    response(2, 24'h340000, 24'h510001, 16'h0502, 8'h0A, 0);

    // window edges: age = window pairs, window + 1 does not
    window = 100;
    set_window(window);
    edge_at = 0;
    edge_past = 0;
    tries = 0;
    while ((edge_at < 2 || edge_past < 2) && tries < 40) begin
      int command_lane;
      command_lane = tries % 2 == 0 ? 0 : 2;
      cdb = next_cdb();
      f = make_command(24'h600000 + 24'(tries), 24'h610000, 16'h0600 + 16'(tries), 8'h01, 64'h0008000000000000,
                       cdb, 32'h200);
      send_and_wait(command_lane, f);
      command_time = f.record[127:96];
      // aim the copy's EOF at the edge, dithered by a fraction of a cycle
      delay = (window + (tries % 4 < 2 ? 0 : 1)) * core_period_ns + (tries % 2) * 0.4 * core_period_ns -
              (f.data.size() + 2) * RCLK_PERIOD_NS - ($realtime - f.eof_ns);
      if (delay > 0)
        #(delay);
      f = make_command(24'h620000 + 24'(tries), 24'h630000, 16'h0700 + 16'(tries), 8'h01, 64'h0008000000000000,
                       cdb, 32'h200);
      send_and_wait(command_lane == 0 ? 3 : 1, f);
      delta = longint'(f.record[127:96]) - command_time;
      if (delta == window) begin
        edge_at++;
        if (!f.record[FLAG_PAIRED])
          fail($sformatf("copy at age %0d = window did not pair", delta));
      end else if (delta == window + 1) begin
        edge_past++;
        if (f.record[FLAG_PAIRED])
          fail($sformatf("copy at age %0d = window + 1 paired", delta));
      end
      tries++;
      #(150 * core_period_ns);
    end
    $display("correlation: window edge reached %0d times at the window and %0d times one past it", edge_at,
             edge_past);
    if (edge_at == 0 || edge_past == 0)
      fail("the window edge was not reached from both sides");
    scrub_slack(window);
    time_wrap();

    // the generation comes round to the command's after 16 misses
    peer_write_after_misses(0, 0);
    peer_write_after_misses(0, WRAP_MISSES);
    peer_write_after_misses(2, WRAP_MISSES);
    peer_write_after_misses(2, 0);
  endtask

  // PEER WRITE AFTER SIXTEEN MISSES
  // Sixteen other exchanges take the command's context index before its copy pairs, so the
  // last of them holds the index at the command's own generation. The peer write must still
  // be dropped and counted, and its unlink clears the copy's link. With no misses the same
  // frames show a plain pair, linked on both sides.
  localparam int WRAP_MISSES = 16;
  localparam int WRAP_FIRST_MISS = 20;  // cycles from the command's EOF
  localparam int WRAP_MISS_STEP = 15;
  localparam int WRAP_COPY = 400;
  localparam int WRAP_NEXT = 600;

  // The frame's EOF is captured near at_ns, if its lane is idle by then.
  function automatic void send_ending_at(int n, tb_frame f, real at_ns);
    f.not_before_ns = at_ns - (2 + f.data.size()) * rclk_period_ps[n] / 1000.0;
    send(n, f, 2);
  endfunction

  task automatic wait_record(tb_frame f, string what);
    real deadline;
    deadline = $realtime + 30000.0;
    while (!f.seen && $realtime < deadline)
      #20;
    if (!f.seen)
      fail($sformatf("%s: no record", what));
  endtask

  task automatic peer_write_after_misses(int command_lane, int misses);
    int engine;
    int copy_lane;
    logic [23:0] host;
    logic [23:0] target;
    logic [23:0] host_alias;
    logic [23:0] target_id;
    logic [15:0] ox;
    logic [15:0] copy_ox;
    logic [23:0] owner;  // originator of the exchange that holds the index at the end
    logic [23:0] peer;
    logic [15:0] owner_ox;
    logic [63:0] lun;
    logic [127:0] cdb;
    logic [8:0] index;
    logic [3:0] generation;
    logic [31:0] drops_before;
    logic [31:0] pairs_before;
    bit slverr;
    tb_frame command;
    tb_frame copy;
    tb_frame f;
    tb_frame last_miss;
    real eof_ns;
    string what;
    engine = command_lane / 2;
    copy_lane = command_lane == 0 ? 3 : 1;
    host = 24'h560001 + 24'(command_lane) + 24'(misses << 8);
    target = 24'h570001;
    host_alias = 24'h5A0001 + 24'(command_lane) + 24'(misses << 8);
    target_id = 24'h5B0001;
    ox = 16'h0A01;
    copy_ox = 16'h0B01;
    lun = 64'h000D000000000000;
    cdb = next_cdb();
    what = $sformatf("command on lane %0d, %0d misses", command_lane, misses);
    $display("correlation: peer write after %0d misses, command on lane %0d", misses, command_lane);
    apb_read(ADDR_PEER_DROPS + 12'(4 * engine), drops_before, slverr);
    apb_read(ADDR_PAIRS, pairs_before, slverr);

    // COMMAND, MISSES AND COPY
    command = make_command(host, target, ox, 8'h01, lun, cdb, 32'h1000);
    send(command_lane, command);
    while (command.eof_ns == 0.0)
      #20;
    eof_ns = command.eof_ns;
    index = ctx_index({host, target, ox});
    owner = host;
    peer = target;
    owner_ox = ox;
    last_miss = null;
    for (int k = 0; k < misses; k++) begin
      owner = 24'h5C0000 + 24'(k) + 24'(engine << 8);
      peer = 24'h5D0001;
      owner_ox = ox_for_index(owner, peer, index);
      f = make_data(owner, peer, 0, owner_ox, 16'hFFFF, 8'h01, 0, 0, 8'h22);
      f.expect_flag(FLAG_NEW_EXCHANGE, 1);
      f.expect_flag(FLAG_EVICTED, 1);
      send_ending_at(command_lane + k % 2, f, eof_ns + (WRAP_FIRST_MISS + WRAP_MISS_STEP * k) * core_period_ns);
      last_miss = f;
    end
    copy = make_command(host_alias, target_id, copy_ox, 8'h01, lun, cdb, 32'h1000);
    copy.expect_flag(FLAG_PAIRED, 1);
    copy.expect_flag(FLAG_AMBIGUOUS, 0);
    send_ending_at(copy_lane, copy, eof_ns + WRAP_COPY * core_period_ns);
    wait_record(command, what);
    generation = model.ctx_generation[engine][index];

    // The next frame of the exchange that holds the index is linked only after a plain pair.
    // Its peer_valid is checked below, with the case's own message.
    f = make_data(owner, peer, 0, owner_ox, 16'hFFFF, 8'h01, 1, 0, 8'h22);
    f.expect_flag(FLAG_NEW_EXCHANGE, 0);
    f.expect_flag(FLAG_EVICTED, 0);
    f.model_free[FLAG_PEER_VALID] = 1'b1;
    send_ending_at(command_lane, f, eof_ns + WRAP_NEXT * core_period_ns);
    wait_record(copy, what);
    wait_record(f, what);
    if (last_miss != null && last_miss.seen)
      $display("correlation: last miss %0d cycles, copy %0d cycles and next frame %0d cycles after the command",
               longint'(last_miss.record[127:96]) - longint'(command.record[127:96]),
               longint'(copy.record[127:96]) - longint'(command.record[127:96]),
               longint'(f.record[127:96]) - longint'(command.record[127:96]));
    if (misses > 0 && (model.ctx_generation[engine][index] != generation ||
                       model.ctx_key[engine][index] != {owner, peer, owner_ox}))
      fail($sformatf("%s: the misses did not leave the index at the command's generation %0d", what, generation));
    if (misses > 0 && f.seen && f.record[FLAG_PEER_VALID] !== 1'b0)
      fail($sformatf("%s: peer_valid on the next frame of the exchange at index %0d: the peer write for the evicted command landed on the exchange that took the index at generation %0d",
                     what, index, generation));
    if (misses == 0 && f.seen && f.record[FLAG_PEER_VALID] !== 1'b1)
      fail($sformatf("%s: no peer_valid on the command's next frame after a plain pair", what));

    // The copy's context is linked only after a plain pair.
    f = make_data(host_alias, target_id, 0, copy_ox, 16'hFFFF, 8'h01, 1, 4);
    f.expect_flag(FLAG_NEW_EXCHANGE, 0);
    f.model_free[FLAG_PEER_VALID] = 1'b1;
    send_and_wait(copy_lane, f);
    if (misses > 0 && f.seen && f.record[FLAG_PEER_VALID] !== 1'b0)
      fail($sformatf("%s: peer_valid on the copy's next frame on lane %0d: the dropped peer write did not unlink the copy's context",
                     what, copy_lane));
    if (misses == 0 && f.seen && f.record[FLAG_PEER_VALID] !== 1'b1)
      fail($sformatf("%s: no peer_valid on the copy's next frame after a plain pair", what));
    check_read(ADDR_PAIRS, pairs_before + 1, 0, {what, ": PAIRS"});
    check_read(ADDR_PEER_DROPS + 12'(4 * engine), drops_before + (misses > 0), 0,
               {what, engine == 0 ? ": PEER_DROPS_A" : ": PEER_DROPS_B"});
  endtask

  // PAIRS IN ONE BUCKET
  // A copy's context links to its own command's context. Evicting the first
  // command's context unlinks whichever copy it paired with, so the next frames
  // of the copies' exchanges tell the two pairings apart.
  task automatic check_own_pairs(logic [23:0] host, logic [23:0] target_alias[2], logic [15:0] ox[2],
                                 logic [23:0] host_alias, logic [23:0] target[2], logic [15:0] copy_ox[2],
                                 logic [7:0] seq_id);
    tb_frame f;
    logic [8:0] index;
    logic [15:0] evict_ox;
    for (int i = 0; i < 2; i++)
      response(2, target[i], host_alias, copy_ox[i], seq_id, 1);
    index = ctx_index({host, target_alias[0], ox[0]});
    evict_ox = ox_for_index(host + 24'h000080, target_alias[0], index);
    f = make_data(host + 24'h000080, target_alias[0], 0, evict_ox, 16'hFFFF, 8'h01, 0, 8);
    f.expect_flag(FLAG_EVICTED, 1);
    send_and_wait(0, f);
    #(40 * core_period_ns);
    response(2, target[0], host_alias, copy_ox[0], seq_id + 8'h01, 0);
    response(2, target[1], host_alias, copy_ox[1], seq_id + 8'h01, 1);
  endtask

  // Two commands from one host on lane 0, 0.5 us apart, that differ only in the
  // target, and their copies on lane 3 2 us later. The copies pair in EOF
  // order, each with its own command. The second command is stored beside a
  // live twin and the first copy finds two candidates, so both pairs are
  // flagged ambiguous, and nothing is overwritten.
  task automatic identical_commands();
    logic [127:0] cdb;
    logic [23:0] target_alias[2];
    logic [23:0] target[2];
    logic [15:0] ox[2];
    logic [15:0] copy_ox[2];
    tb_frame commands[2];
    tb_frame copies[2];
    real start;
    int overwrites;
    // INQUIRY with an allocation length whose bucket holds no live entry
    cdb = {8'h12, 8'h00, 8'h00, 8'h00, 8'h60, 8'h00, 80'h0};
    while (model.live_entries(signature(64'h0, cdb, 32'(cdb[95:88]), 0), bench_now) != 0)
      cdb[95:88] = cdb[95:88] + 8'h01;
    overwrites = model.overwrites;
    start = $realtime + 200.0;
    for (int i = 0; i < 2; i++) begin
      target_alias[i] = 24'h4D0001 + 24'(i);
      target[i] = 24'h4F0001 + 24'(i);
      ox[i] = 16'h0401 + 16'(i);
      copy_ox[i] = 16'h0411 + 16'(i);
      commands[i] = make_command(24'h4C0001, target_alias[i], ox[i], 8'h01, 64'h0, cdb, 32'(cdb[95:88]));
      commands[i].not_before_ns = start + 500.0 * i;
      commands[i].expect_flag(FLAG_FCP_CMND, 1);
      copies[i] = make_command(24'h4E0001, target[i], copy_ox[i], 8'h01, 64'h0, cdb, 32'(cdb[95:88]));
      copies[i].not_before_ns = start + 2000.0 + 500.0 * i;
      copies[i].expect_flag(FLAG_PAIRED, 1);
      copies[i].expect_flag(FLAG_AMBIGUOUS, 1);
      send(0, commands[i]);
      send(3, copies[i]);
    end
    wait_lanes_idle();
    wait_records();
    if (model.overwrites != overwrites)
      fail("identical commands to two targets: the model counts an overwrite");
    check_read(ADDR_OVERWRITES, model.overwrites, 0, "identical commands OVERWRITES");
    #(40 * core_period_ns);
    check_own_pairs(24'h4C0001, target_alias, ox, 24'h4E0001, target, copy_ox, 8'h21);
  endtask

  // Five commands with different signatures in one bucket. The first four take
  // its four pending indexes, and the fifth shares the third one's. The fifth
  // finds four live entries and replaces the oldest, the first command, whose
  // copy then finds nothing. The fifth pairs as ambiguous, the others plainly.
  task automatic bucket_overflow();
    logic [127:0] cdb;
    logic [63:0] lun[5];
    logic [5:0] bucket;
    tb_frame f;
    int found;
    int overwrites;
    lun[0] = 64'h0009000000000000;
    cdb = next_cdb();
    while (model.live_entries(signature(lun[0], cdb, 32'h800, 0), bench_now) != 0)
      cdb = next_cdb();
    bucket = bucket_of(signature(lun[0], cdb, 32'h800, 0));
    found = 1;
    for (int value = 1; found < 5 && value < 65536; value++) begin
      logic [63:0] candidate;
      logic [7:0] index;
      bit fresh;
      candidate = {16'h0009, 16'(value), 32'h0};
      index = pending_index(signature(candidate, cdb, 32'h800, 0));
      fresh = 1;
      for (int i = 0; i < found; i++)
        if (pending_index(signature(lun[i], cdb, 32'h800, 0)) == index)
          fresh = 0;
      if (bucket_of(signature(candidate, cdb, 32'h800, 0)) == bucket &&
          (found < 4 ? fresh : index == pending_index(signature(lun[2], cdb, 32'h800, 0)))) begin
        lun[found] = candidate;
        found++;
      end
    end
    if (found < 5)
      fail("bucket overflow: no five LUNs fit the bucket");
    $display("correlation: bucket overflow on bucket %02h", bucket);
    overwrites = model.overwrites;
    for (int i = 0; i < 5; i++) begin
      f = make_command(24'h520001, 24'h530001 + 24'(i), 16'h0601 + 16'(i), 8'h01, lun[i], cdb, 32'h800);
      send_and_wait(0, f);
      #(20 * core_period_ns);
    end
    if (model.overwrites != overwrites + 1)
      fail($sformatf("bucket overflow: the model counts %0d overwrites, the test made 1", model.overwrites - overwrites));
    check_read(ADDR_OVERWRITES, overwrites + 1, 0, "bucket overflow OVERWRITES");
    #(40 * core_period_ns);
    for (int i = 0; i < 5; i++) begin
      f = make_command(24'h540001, 24'h550001 + 24'(i), 16'h0611 + 16'(i), 8'h01, lun[i], cdb, 32'h800);
      f.expect_flag(FLAG_PAIRED, i != 0);
      f.expect_flag(FLAG_AMBIGUOUS, i == 4);
      send_and_wait(3, f);
    end
    #(40 * core_period_ns);
    response(2, 24'h550001, 24'h540001, 16'h0611, 8'h09, 0);
    response(2, 24'h550005, 24'h540001, 16'h0615, 8'h09, 1);
  endtask

  // Two commands from one host whose signatures differ but share a pending
  // index, and so a bucket, and their copies in the other order. Each copy
  // pairs with its own command.
  task automatic shared_bucket();
    logic [127:0] cdb;
    logic [63:0] lun[2];
    logic [23:0] target_alias[2];
    logic [23:0] target[2];
    logic [15:0] ox[2];
    logic [15:0] copy_ox[2];
    tb_frame f;
    lun[0] = 64'h000A000000000000;
    cdb = next_cdb();
    while (model.live_entries(signature(lun[0], cdb, 32'h200, 0), bench_now) != 0)
      cdb = next_cdb();
    lun[1] = lun[0];
    for (int value = 1; value < 65536; value++) begin
      lun[1] = {16'h000A, 16'(value), 32'h0};
      if (pending_index(signature(lun[1], cdb, 32'h200, 0)) == pending_index(signature(lun[0], cdb, 32'h200, 0)))
        break;
    end
    for (int i = 0; i < 2; i++) begin
      target_alias[i] = 24'h570001 + 24'(i);
      target[i] = 24'h590001 + 24'(i);
      ox[i] = 16'h0701 + 16'(i);
      copy_ox[i] = 16'h0711 + 16'(i);
      f = make_command(24'h560001, target_alias[i], ox[i], 8'h01, lun[i], cdb, 32'h200);
      send_and_wait(0, f);
      #(20 * core_period_ns);
    end
    #(40 * core_period_ns);
    for (int i = 1; i >= 0; i--) begin
      f = make_command(24'h580001, target[i], copy_ox[i], 8'h01, lun[i], cdb, 32'h200);
      f.expect_flag(FLAG_PAIRED, 1);
      f.expect_flag(FLAG_AMBIGUOUS, 0);
      send_and_wait(3, f);
    end
    #(40 * core_period_ns);
    check_own_pairs(24'h560001, target_alias, ox, 24'h580001, target, copy_ox, 8'h31);
  endtask

  // A copy on lane 3 ends 1 to 9 cycles after a command on lane 2 whose bucket
  // differs. The store is written while the copy's bucket copy is held, or is
  // in C2 while the copy decides, and must not change what the copy finds.
  // Both frames carry eight words after FCP_DL, so that both probes are done
  // before the EOFs and the commits can be granted in consecutive cycles.
  // Lane 3 runs 4.7 ns behind lane 2, so an offset of d gives d or d + 1.
  task automatic commits_on_two_buckets();
    logic [127:0] cdb;
    logic [127:0] other_cdb;
    tb_frame f;
    tb_frame g;
    bit reached[10];
    int distance;
    $display("correlation: a lookup next to a store into another bucket");
    for (int d = 0; d < 10; d++)
      reached[d] = 0;
    for (int attempt = 0; attempt < 16; attempt++) begin
      int d;
      d = 1 + attempt % 8;
      cdb = next_cdb();
      other_cdb = next_cdb();
      while (bucket_of(signature(64'h000F000000000000, other_cdb, 32'h400, 1)) ==
             bucket_of(signature(64'h000F000000000000, cdb, 32'h400, 0)))
        other_cdb = next_cdb();
      f = make_command(24'h5A0001, 24'h5B0001, 16'h0801 + 16'(attempt), 8'h01, 64'h000F000000000000, cdb, 32'h400);
      send_and_wait(0, f);
      #(40 * core_period_ns);
      set_offset(3, d);
      f = make_command(24'h5C0001, 24'h5D0001, 16'h0821 + 16'(attempt), 8'h01, 64'h000F000000000000, other_cdb,
                       32'h400, 8);
      g = make_command(24'h5E0001, 24'h5F0001, 16'h0841 + 16'(attempt), 8'h01, 64'h000F000000000000, cdb, 32'h400,
                       8);
      g.expect_flag(FLAG_PAIRED, 1);
      g.expect_flag(FLAG_AMBIGUOUS, 0);
      send_pair(f, g, attempt % 3, 2, 3);
      distance = eof_distance(f, g);
      if (distance >= 1 && distance <= 9)
        reached[distance] = 1;
      set_offset(3, 0);
      #(40 * core_period_ns);
      // the store's own copy, so that no command is left behind
      f = make_command(24'h600001, 24'h610001, 16'h0861 + 16'(attempt), 8'h01, 64'h000F000000000000, other_cdb,
                       32'h400);
      f.expect_flag(FLAG_PAIRED, 1);
      send_and_wait(1, f);
    end
    for (int d = 1; d <= 8; d++)
      if (!reached[d])
        fail($sformatf("no lookup ended %0d cycles after a store into another bucket", d));
  endtask

  // A LUN that puts a command of this origin into the bucket under a signature not taken yet.
  function automatic logic [63:0] lun_in_bucket(logic [15:0] first_level, logic [127:0] cdb, logic [31:0] fcp_dl,
                                                bit origin, logic [5:0] bucket, ref logic [31:0] taken[$]);
    for (int value = 0; value < 65536; value++) begin
      logic [63:0] lun;
      logic [31:0] sig;
      bit fresh;
      lun = {first_level, 16'(value), 32'h0};
      sig = signature(lun, cdb, fcp_dl, origin);
      fresh = 1;
      foreach (taken[i])
        if (taken[i] == sig)
          fresh = 0;
      if (fresh && bucket_of(sig) == bucket) begin
        taken.push_back(sig);
        return lun;
      end
    end
    fail($sformatf("no LUN puts a command into bucket %02h", bucket));
    return 64'h0;
  endfunction

  task automatic wait_seen(tb_frame first, tb_frame second, string what);
    real deadline;
    deadline = $realtime + 20000.0;
    while (!(first.seen && second.seen) && $realtime < deadline)
      #20;
    if (!(first.seen && second.seen))
      fail($sformatf("%s: records never seen", what));
  endtask

  // LOOKUPS BESIDE A WRITE
  // Four commands fill slots 0 to 3 of one bucket. Each copy then carries 40
  // words after FCP_DL, and a command into another bucket starts 12 words
  // after it on the other store lane, so that store is written while the copy
  // holds its complete bucket copy. The write must change no slot of that
  // copy, and each copy pairs with its own command whatever its slot. The
  // records bound the store's EOF between the copy's probe and its EOF.
  task automatic lookups_beside_writes(int lookup_lane);
    int command_lane;
    int write_lane;
    bit origin;
    logic [127:0] cdb;
    logic [127:0] other_cdb;
    logic [127:0] store_cdb[4];
    logic [63:0] lun[4];
    logic [31:0] taken[$];
    logic [5:0] bucket;
    logic [23:0] host;
    tb_frame stores[4];
    tb_frame f;
    tb_frame g;
    longint start;
    longint copy_sof;
    longint store_eof;

    command_lane = lookup_lane == 1 ? 2 : 0;
    write_lane = 2 - command_lane;
    origin = lane_origin(command_lane);
    host = 24'h780001 + 24'(lookup_lane) * 24'h000100;
    $display("correlation: lane %0d lookups beside a store on lane %0d", lookup_lane, write_lane);

    cdb = next_cdb();
    while (model.live_entries(signature(64'h0012000000000000, cdb, 32'h400, origin), bench_now) != 0)
      cdb = next_cdb();
    bucket = bucket_of(signature(64'h0012000000000000, cdb, 32'h400, origin));
    for (int slot = 0; slot < 4; slot++)
      lun[slot] = lun_in_bucket(16'h0012, cdb, 32'h400, origin, bucket, taken);

    // fill the bucket
    for (int slot = 0; slot < 4; slot++) begin
      f = make_command(host, 24'h790001 + 24'(slot), 16'h0A01 + 16'(slot), 8'h01, lun[slot], cdb, 32'h400);
      send_and_wait(command_lane, f);
      #(20 * core_period_ns);
    end
    if (model.live_entries(signature(lun[0], cdb, 32'h400, origin), bench_now) != BUCKET_SLOTS)
      fail($sformatf("lookups beside a write: bucket %02h not full", bucket));
    #(40 * core_period_ns);

    // one copy per slot, each beside a store into another bucket
    for (int slot = 0; slot < 4; slot++) begin
      other_cdb = next_cdb();
      while (bucket_of(signature(64'h0013000000000000, other_cdb, 32'h400, !origin)) == bucket ||
             model.live_entries(signature(64'h0013000000000000, other_cdb, 32'h400, !origin), bench_now) ==
             BUCKET_SLOTS)
        other_cdb = next_cdb();
      g = make_command(host + 24'h010000, 24'h7A0001 + 24'(slot), 16'h0A11 + 16'(slot), 8'h01, lun[slot], cdb,
                       32'h400, 40);
      g.expect_flag(FLAG_PAIRED, 1);
      g.expect_flag(FLAG_AMBIGUOUS, 0);
      store_cdb[slot] = other_cdb;
      stores[slot] = make_command(host + 24'h020000, 24'h7B0001 + 24'(slot), 16'h0A21 + 16'(slot), 8'h01,
                                  64'h0013000000000000, other_cdb, 32'h400);
      start = (rclk_count[lookup_lane] > rclk_count[write_lane] ? rclk_count[lookup_lane] :
               rclk_count[write_lane]) + 8;
      g.start_edge = start;
      stores[slot].start_edge = start + 12;
      send(lookup_lane, g, 2);
      send(write_lane, stores[slot], 2);
      wait_seen(g, stores[slot], "lookups beside a write");
      copy_sof = longint'(g.record[127:96]) - longint'(g.record[95:86]);
      store_eof = stores[slot].record[127:96];
      if (store_eof < copy_sof + 30 || store_eof > longint'(g.record[127:96]) - 12)
        fail($sformatf("lookups beside a write: store EOF at %0d, copy from %0d to %0d", store_eof, copy_sof,
                       g.record[127:96]));
      #(40 * core_period_ns);
    end

    // the stores' own copies, so that no command is left behind
    for (int slot = 0; slot < 4; slot++) begin
      f = make_command(host + 24'h030000, 24'h7C0001 + 24'(slot), 16'h0A31 + 16'(slot), 8'h01, 64'h0013000000000000,
                       store_cdb[slot], 32'h400);
      f.expect_flag(FLAG_PAIRED, 1);
      send_and_wait(write_lane == 0 ? 3 : 1, f);
    end
  endtask

  // STORES IN CONSECUTIVE CYCLES
  // Commands on lanes 0 and 2 into one bucket start at the same edge number,
  // with eight words after FCP_DL, so that both probes are done before the
  // EOFs. Lane 2 runs 9.4 ns behind lane 0, so the EOF times are 0 or 1
  // cycle apart and the two stores are decided in consecutive cycles. The
  // second decision takes the first store from the write stage, where it must
  // count as an entry of another signature, and neither store is ambiguous.
  // Lane 0 first fills 0 to 2 slots, so that the first store of the pair
  // takes slot 0, 1 or 2.
  task automatic stores_in_consecutive_cycles();
    logic [127:0] cdb;
    logic [63:0] lun[4];
    logic [31:0] taken[$];
    logic [5:0] bucket;
    tb_frame pair[2];
    tb_frame f;
    int distance;
    bit reached;
    int serial;

    $display("correlation: two stores into one bucket in consecutive cycles");
    serial = 0;
    for (int filled = 0; filled < 3; filled++) begin
      reached = 0;
      for (int attempt = 0; attempt < 4 && !reached; attempt++) begin
        cdb = next_cdb();
        while (model.live_entries(signature(64'h0014000000000000, cdb, 32'h400, 0), bench_now) != 0)
          cdb = next_cdb();
        bucket = bucket_of(signature(64'h0014000000000000, cdb, 32'h400, 0));
        taken.delete();
        for (int i = 0; i < filled + 2; i++)
          lun[i] = lun_in_bucket(16'h0014, cdb, 32'h400, i == filled + 1, bucket, taken);

        for (int i = 0; i < filled; i++) begin
          f = make_command(24'h7D0001, 24'h7E0001 + 24'(i), 16'h0B01 + 16'(serial), 8'h01, lun[i], cdb, 32'h400);
          serial++;
          send_and_wait(0, f);
          #(20 * core_period_ns);
        end
        pair[0] = make_command(24'h7D0001, 24'h7E0011, 16'h0B01 + 16'(serial), 8'h01, lun[filled], cdb, 32'h400, 8);
        pair[1] = make_command(24'h7D0101, 24'h7E0111, 16'h0B02 + 16'(serial), 8'h01, lun[filled + 1], cdb, 32'h400,
                               8);
        serial += 2;
        send_pair(pair[0], pair[1], attempt % 3, 0, 2);
        distance = eof_distance(pair[0], pair[1]);
        reached = distance >= -1 && distance <= 1;
        #(40 * core_period_ns);

        // copies: lane 3 for the commands of lane 0, lane 1 for the one of lane 2
        for (int i = 0; i < filled + 2; i++) begin
          f = make_command(24'h7F0001, 24'h800001 + 24'(i), 16'h0B01 + 16'(serial), 8'h01, lun[i], cdb, 32'h400);
          serial++;
          f.expect_flag(FLAG_PAIRED, 1);
          f.expect_flag(FLAG_AMBIGUOUS, 0);
          send_and_wait(i == filled + 1 ? 1 : 3, f);
        end
        #(40 * core_period_ns);
      end
      $display("correlation: stores into bucket %02h after %0d filled slots, EOFs %0d cycles apart", bucket, filled,
               distance);
      if (!reached)
        fail($sformatf("no two stores into one bucket ended within a cycle of each other after %0d filled slots",
                       filled));
    end
  endtask

  // PAST THE 16-BIT TIME WRAP
  // A copy 66,176 cycles after its command has a 16-bit age of 640, inside the full window.
  // Only the scrub, which must free the entry long before its age wraps, keeps it from
  // pairing. Records after the wrap carry the whole 32-bit eof_time.
  task automatic time_wrap();
    localparam longint COPY_AGE = 64'd65536 + 64'd640;
    tb_frame f;
    logic [127:0] cdb;
    longint command_time;
    longint age;
    real delay;
    $display("correlation: copy past the 16-bit time wrap");
    set_window(15'h7FFF);
    // The command must find a free entry in its bucket, so that no overwrite is involved.
    cdb = next_cdb();
    while (model.live_entries(signature(64'h000E000000000000, cdb, 32'h400, 0), bench_now) == BUCKET_SLOTS)
      cdb = next_cdb();
    f = make_command(24'h680001, 24'h690001, 16'h0901, 8'h01, 64'h000E000000000000, cdb, 32'h400);
    send_and_wait(0, f);
    command_time = f.record[127:96];
    delay = COPY_AGE * core_period_ns - (f.data.size() + 2) * RCLK_PERIOD_NS - ($realtime - f.eof_ns);
    #(delay);
    f = make_command(24'h6A0001, 24'h6B0001, 16'h0902, 8'h01, 64'h000E000000000000, cdb, 32'h400);
    f.expect_flag(FLAG_PAIRED, 0);
    send_and_wait(3, f);
    age = longint'(f.record[127:96]) - command_time;
    $display("correlation: copy at eof_time %0d, %0d cycles after its command", f.record[127:96], age);
    if (f.record[127:96] < 32'd65536 || age < 65536)
      fail($sformatf("copy meant to follow the time wrap has eof_time %0d, age %0d", f.record[127:96], age));

    // a fresh pair after the wrap
    cdb = next_cdb();
    correlate_pair(2, 24'h6C0001, 16'h0903, 16'h0904, cdb, 1, 0, 100.0);
  endtask

  // SCRUB SLACK
  // A scrub that freed an entry as soon as its age passed the window would catch some of
  // these copies in the cycles between their EOF time and their lookup. The scrub visits
  // about 26 entries between two commands, and the entries step by 17, so the point where
  // the scrub meets an entry moves by about 9 per command and passes all 256 in 32 commands.
  task automatic scrub_slack(int window);
    real periods[4];
    real shifts[4];
    longint start;
    int lead_edges;
    int at_window;
    int below_window;
    tb_frame commands[$];
    tb_frame copies[$];
    logic [63:0] lun;
    logic [127:0] cdb;
    logic [7:0] base_entry;
    logic [7:0] entry;
    logic [15:0] ox;
    $display("correlation: scrub slack");
    lead_edges = int'($floor((window - 0.5) * core_period_ns / RCLK_PERIOD_NS));
    for (int n = 0; n < LANES; n++) begin
      periods[n] = RCLK_PERIOD_NS;
      shifts[n] = 0.0;
    end
    shifts[3] = (window - 0.5) * core_period_ns - lead_edges * RCLK_PERIOD_NS;
    restart_rclks(periods, shifts);
    start = rclk_count[0] + 10;
    cdb = next_cdb();
    base_entry = pending_index(signature(64'h000C000000000000, cdb, 32'h600, 0));
    for (int i = 0; i < 32; i++) begin
      entry = 8'h05 + 8'(17 * i);
      lun = {56'h000C0000000000, base_entry ^ entry};
      ox = ox_for_index(24'h640000 + 24'(i), 24'h650000, 9'h180 + 9'(i));
      commands.push_back(make_command(24'h640000 + 24'(i), 24'h650000, ox, 8'h01, lun, cdb, 32'h600));
      ox = ox_for_index(24'h660000 + 24'(i), 24'h670000, 9'h1A0 + 9'(i));
      copies.push_back(make_command(24'h660000 + 24'(i), 24'h670000, ox, 8'h01, lun, cdb, 32'h600));
    end
    commands[0].start_edge = start;
    copies[0].start_edge = start + lead_edges;
    foreach (commands[i]) begin
      send(0, commands[i], 2);
      send(3, copies[i], 2);
    end
    wait_lanes_idle();
    wait_records();
    at_window = 0;
    below_window = 0;
    foreach (copies[i]) begin
      longint age;
      age = longint'(copies[i].record[127:96]) - longint'(commands[i].record[127:96]);
      if (age == window)
        at_window++;
      else if (age < window)
        below_window++;
      if (age <= window && !copies[i].record[FLAG_PAIRED])
        fail($sformatf("scrub slack: copy %0d at age %0d, window %0d, did not pair", i, age, window));
    end
    $display("correlation: scrub slack, %0d copies at age = window and %0d below it", at_window, below_window);
    if (at_window == 0)
      fail("scrub slack: no copy reached age = window");
  endtask

  // RECORD ORDER
  task automatic run_order();
    real periods[4];
    real shifts[4];
    tb_frame f;
    int words;
    recycle_indexes();
    for (int round = 0; round < 6; round++) begin
      send(1, make_data(24'h770001, 24'h780001, 0, 16'(16'h0800 + round), 16'hFFFF, 8'h01, 16'(round), 528));
      for (int i = 0; i < 20; i++) begin
        words = random_range(0, 24);
        send(0, make_data(24'h770002, 24'h780002, 0, 16'(16'h0900 + 32 * round + i), 16'hFFFF, 8'h01, 0, words),
             random_range(2, 6));
        send(2, make_data(24'h770003, 24'h780003, 0, 16'(16'h0A00 + 32 * round + i), 16'hFFFF, 8'h01, 0,
                          random_range(0, 100)), random_range(2, 4));
        send(3, make_data(24'h770004, 24'h780004, 0, 16'(16'h0B00 + 32 * round + i), 16'hFFFF, 8'h01, 0, words),
             random_range(2, 3));
      end
      wait_lanes_idle();
    end
    wait_records();

    // equal EOF times: same phase on every lane, and offsets that cancel a shift
    for (int phase = 0; phase < 2; phase++) begin
      for (int n = 0; n < LANES; n++) begin
        periods[n] = RCLK_PERIOD_NS;
        shifts[n] = phase == 0 ? 0.0 : (3 - n) * 2 * core_period_ns;
      end
      for (int n = 0; n < LANES; n++)
        if (phase == 1)
          set_offset(n, 2 * n);
      restart_rclks(periods, shifts);
      for (int i = 0; i < 8; i++) begin
        words = random_range(0, 40);
        for (int n = 0; n < LANES; n++) begin
          f = make_data(24'h790000 + 24'(n), 24'h7A0000, 0, 16'(16'h0C00 + 64 * phase + 8 * n + i), 16'hFFFF,
                        8'h01, 0, words);
          f.start_edge = 10;
          send(n, f, 3);
        end
      end
      wait_lanes_idle();
      wait_records();
    end
    $display("order: %0d records with the eof_time of the record before", tie_count);
    if (tie_count == 0)
      fail("no two records shared an eof_time");
  endtask

  // EOF WITH EXTRA K FLAGS
  // BC957575 with k = 4'b1001 is no ordered set. Inside a frame it is a data word with a K
  // flag, and the frame goes on to the next EOF or SOF.
  localparam logic [3:0] K_EXTRA = 4'b1001;

  task automatic run_eof_kflags();
    tb_frame f;
    tb_frame next;
    logic [31:0] frames_before;
    logic [31:0] errors_before;
    bit slverr;
    for (int n = 0; n < LANES; n++) begin
      apb_read(ADDR_FRAMES + 12'(4 * n), frames_before, slverr);
      apb_read(ADDR_ERRORS + 12'(4 * n), errors_before, slverr);

      // bad word before a clean EOFt: it is the CRC word, and the EOFt ends the frame
      f = make_data(24'h150000 + 24'(n), 24'h160000, 0, 16'h0100 + 16'(n), 16'hFFFF, 8'h01, 0, 1);
      f.data[f.data.size() - 1] = WORD_EOFT;
      f.data.insert(f.data.size() - 1, WORD_EOFT);
      f.k.insert(f.k.size() - 1, K_EXTRA);
      f.err.insert(f.err.size() - 1, 1'b0);
      f.expect_mask = 12'hFFF;
      f.expect_value = 12'h600;
      f.end_words_after = 0;
      send_and_wait(n, f);

      // bad word as the only EOF: four IDLEs fall inside the frame and the next SOF ends it
      f = make_data(24'h150000 + 24'(n), 24'h160000, 0, 16'h0110 + 16'(n), 16'hFFFF, 8'h01, 0, 1);
      f.data[f.data.size() - 1] = WORD_EOFT;
      f.k[f.k.size() - 1] = K_EXTRA;
      f.expect_mask = 12'hFFF;
      f.expect_value = 12'h700;
      f.end_words_after = 5;
      next = make_data(24'h150000 + 24'(n), 24'h160000, 0, 16'h0120 + 16'(n), 16'hFFFF, 8'h01, 0, 4);
      next.expect_mask = 12'h701;
      next.expect_value = 12'h000;
      send(n, f, 2);
      send_and_wait(n, next, 4);
      if (!f.seen)
        fail($sformatf("lane %0d: no record for the frame whose only EOF has k = 4'b1001", n));

      // three frames, two of them damaged
      check_read(ADDR_FRAMES + 12'(4 * n), frames_before + 3, 0, "FRAMES after the K flag cases");
      check_read(ADDR_ERRORS + 12'(4 * n), errors_before + 2, 0, "ERRORS after the K flag cases");
    end
  endtask

  // ORDERING RULES
  task automatic run_order_rules();
    cut_order_cases();
    offset_rule_cases();
    counter_clear_cases();
  endtask

  // A fresh exchange on lane n.
  function automatic tb_frame short_frame(int n, int words);
    tb_frame f;
    logic [15:0] ox;
    logic [8:0] index;
    ox = free_ox(n / 2, 24'h740000 + 24'(n), 24'h750000 + 24'(background_count), index);
    live_ctx[n / 2][index] = 1;
    f = make_data(24'h740000 + 24'(n), 24'h750000 + 24'(background_count), 0, ox, 16'hFFFF, 8'h01, 0, words);
    background_count++;
    return f;
  endfunction

  // Capture time of the first EOF of lane m captured after from_ns, as the driver's queue
  // will send it, or 0 when the queue ends first or the lane is idle.
  function automatic real eof_capture_after(int m, real from_ns);
    real period_ns;
    real capture_ns;
    period_ns = rclk_period_ps[m] / 1000.0;
    if (lane_current[m] != null)
      capture_ns = rclk_rise_ns[m] +
                   (lane_gap_left[m] + lane_current[m].data.size() - lane_word_index[m] + 1) * period_ns;
    else if (next_last[m])
      capture_ns = rclk_rise_ns[m] + period_ns;
    else
      return 0.0;
    for (int i = 0; capture_ns <= from_ns && i < lane_frames[m].size(); i++)
      capture_ns += (lane_frames[m][i].gap_before + lane_frames[m][i].data.size()) * period_ns;
    return capture_ns > from_ns ? capture_ns : 0.0;
  endfunction

  // Lane reset inside a long frame while the other lanes end short frames every 11 to 14
  // words. The reset is placed by the next EOF of another lane, so that EOF falls a few
  // cycles either side of the cut record.
  localparam int CUT_TRIALS = 24;
  localparam int CUT_NEAR = 3;

  task automatic cut_order_cases();
    tb_frame cut;
    real assert_ns;
    real reference_ns;
    int reference;
    real shift;
    real lead;
    longint cut_low;
    longint cut_high;
    longint late;
    longint late_min;
    longint late_max;
    longint cut_time;
    longint distance;
    int first_log;
    int just_after;
    int at_or_before;
    bit seen_after;
    bit seen_before;
    late_min = 64'h7FFFFFFF;
    late_max = -64'h7FFFFFFF;
    just_after = 0;
    at_or_before = 0;
    record_log_on = 1;
    for (int trial = 0; trial < CUT_TRIALS; trial++) begin
      int n;
      n = trial % LANES;
      recycle_indexes();
      first_log = record_log_time.size();
      cut = short_frame(n, 400);
      send(n, cut);
      for (int m = 0; m < LANES; m++)
        if (m != n)
          for (int i = 0; i < 10; i++)
            send(m, short_frame(m, random_range(0, 3)), 2);

      // reference EOF from 4 cycles before the cut record's time to 4 after it
      while (!parser[n].in_frame || $realtime - parser[n].current.sof_ns < 600.0)
        rclk_edge(n, 1);
      #1;
      reference = (n + 1 + trial / LANES) % LANES;
      if (reference == n)
        reference = (reference + 1) % LANES;
      shift = (CUT_NEAR + 1) * (2.0 * trial / (CUT_TRIALS - 1) - 1.0);
      lead = offset_low[reference] - (CUT_LAG_LOW + CUT_LAG_HIGH) / 2.0 - RESET_CUT_EARLY - shift;
      reference_ns = eof_capture_after(reference, $realtime - lead * core_period_ns);
      if (reference_ns == 0.0)
        fail($sformatf("cut trial %0d: no EOF queued on lane %0d", trial, reference));
      else
        #(reference_ns + lead * core_period_ns - $realtime);
      avoid_core_edge();
      assert_ns = $realtime;
      reset_cut_window(assert_ns, cut_low, cut_high);
      cut_frame(n, assert_ns, cut_low, cut_high);
      rst_rclk_n[n] = 1'b0;
      #(8 * RCLK_PERIOD_NS);
      rclk_edge(n, 0);
      rst_rclk_n[n] = 1'b1;
      wait_lanes_idle();
      wait_records();
      if (!cut.seen) begin
        fail($sformatf("cut trial %0d: no record for the frame cut on lane %0d", trial, n));
        continue;
      end

      cut_time = cut.record[127:96];
      late = cut_time - (cut_low - RESET_CUT_EARLY);
      if (late < late_min)
        late_min = late;
      if (late > late_max)
        late_max = late;
      seen_after = 0;
      seen_before = 0;
      for (int i = first_log; i < record_log_time.size(); i++) begin
        if (record_log_lane[i] != n) begin
          distance = record_log_time[i] - cut_time;
          if (distance >= 1 && distance <= CUT_NEAR)
            seen_after = 1;
          if (distance >= -CUT_NEAR && distance <= 0)
            seen_before = 1;
        end
      end
      if (debug)
        for (int i = first_log; i < record_log_time.size(); i++)
          $display("cut trial %0d lane %0d cut %0d: record lane %0d eof_time %0d", trial, n, cut_time, record_log_lane[i], record_log_time[i]);
      just_after += seen_after;
      at_or_before += seen_before;
    end
    record_log_on = 0;
    $display("order_rules: cut records %0d to %0d cycles after the reset's core cycle, %0d trials with another lane's EOF 1 to %0d cycles after the cut, %0d with one 0 to %0d before",
             late_min, late_max, just_after, CUT_NEAR, at_or_before, CUT_NEAR);
    if (just_after == 0 || at_or_before == 0)
      fail("cut trials did not reach both sides of the cut record");
  endtask

  // Offsets written while the lane is disabled, with traffic on the other lanes, and then
  // written while the lane carries frames, which the interface leaves unordered.
  task automatic offset_rule_cases();
    int plan[3][4];
    int old_offset;
    plan = '{'{18, 0, 12, 6}, '{0, 18, 6, 12}, '{12, 6, 18, 0}};
    for (int n = 0; n < LANES; n++)
      set_offset(n, plan[0][n]);
    recycle_indexes();
    background_on = 1;
    fork
      run_background();
    join_none
    #3000;

    // under the rule
    for (int round = 1; round < 3; round++) begin
      for (int n = 0; n < LANES; n++) begin
        background_hold[n] = 1;
        while (!lane_idle(n))
          #100;
        #((offset_low[n] + RELEASE_LATENCY + 16) * core_period_ns);
        set_enables(4'hF & ~(4'b1 << n));
        old_offset = offset_low[n];
        set_offset(n, plan[round][n]);
        #((old_offset + 16) * core_period_ns);
        set_enables(4'hF);
        background_hold[n] = 0;
        #1500;
      end
    end

    background_on = 0;
    wait_lanes_idle();
    wait_records();

    // rule broken: lane 2 lowered from 18 to 0 and lane 3 raised from 0 to 18, with short
    // frames on every lane
    for (int step = 0; step < 2; step++) begin
      int n;
      int value;
      n = step == 0 ? 2 : 3;
      value = step == 0 ? 0 : 18;
      offset_low[n] = value < offset_low[n] ? value : offset_low[n];
      offset_high[n] = value > offset_high[n] ? value : offset_high[n];
      recycle_indexes();
      for (int m = 0; m < LANES; m++)
        for (int i = 0; i < 16; i++)
          send(m, short_frame(m, random_range(0, 4)), 2);
      #1500;
      order_breaks = 0;
      order_step_back = 0;
      order_odd_deltas = 0;
      order_free = 1;
      write_ok(ADDR_LANE_OFFSET + 12'(4 * n), value, "LANE_OFFSET");
      wait_lanes_idle();
      wait_records();
      order_free = 0;
      have_last = 0;
      offset_low[n] = value;
      offset_high[n] = value;
      note($sformatf("LANE_OFFSET%0d written to %0d in traffic: %0d records out of order, up to %0d cycles back, %0d sof_delta off",
                     n, value, order_breaks, order_step_back, order_odd_deltas));
    end
    for (int n = 0; n < LANES; n++)
      set_offset(n, 0);
  endtask

  // COUNTER_CLEAR AGAINST A FRAME COUNT
  // A read and a clear reach the core through the same handshake, so the distance from the
  // APB access phase to the frame's eof_time puts both on one scale. Reads give the first
  // distance at which the count is seen, and the clear's outcome at the distance below it
  // is that of a clear in the counting cycle.
  longint core_rises = 0;
  real core_rise_ns = 0.0;
  real pclk_gap_now = 0.0;
  real pclk_gap_before = 0.0;
  bit access_armed = 0;
  longint access_rises = 0;
  bit access_clean = 0;

  always @(posedge core_clk) begin
    core_rises++;
    core_rise_ns = $realtime;
  end

  // A pclk edge within 0.5 ns of a core edge leaves the synchronizer's first sample open.
  function automatic bit apart_from_core(real gap_ns);
    return gap_ns > 0.5 && gap_ns < core_period_ns - 0.5;
  endfunction

  always @(posedge pclk) begin
    pclk_gap_before = pclk_gap_now;
    pclk_gap_now = $realtime - core_rise_ns;
    if (access_armed && apb_psel && apb_penable) begin
      access_armed = 0;
      access_rises = core_rises;
      access_clean = apart_from_core(pclk_gap_now) && apart_from_core(pclk_gap_before);
    end
  end

  localparam int CLEAR_TRIALS = 64;
  localparam real CLEAR_FROM_NS = 0.0;
  localparam real CLEAR_STEP_NS = 1.7;

  task automatic counter_clear_cases();
    int read_new[int];
    int read_old[int];
    int clear_kept[int];
    int clear_lost[int];
    int first_new;
    int first_lost;
    int distance;
    bit counted;
    bit clean;
    int skipped;
    first_new = 1 << 30;
    first_lost = 1 << 30;
    skipped = 0;
    for (int trial = 0; trial < 2 * CLEAR_TRIALS; trial++) begin
      clear_trial(trial % 2, CLEAR_FROM_NS + CLEAR_STEP_NS * (trial / 2), distance, counted, clean);
      if (!clean) begin
        skipped++;
        continue;
      end
      if (trial % 2 == 0) begin
        if (counted) begin
          read_new[distance] = 1;
          if (distance < first_new)
            first_new = distance;
        end else begin
          read_old[distance] = 1;
        end
      end else begin
        if (counted) begin
          clear_kept[distance] = 1;
        end else begin
          clear_lost[distance] = 1;
          if (distance < first_lost)
            first_lost = distance;
        end
      end
    end
    foreach (read_old[d])
      if (d >= first_new)
        fail($sformatf("counter clear: a read at distance %0d missed the count that one at %0d saw", d, first_new));
    foreach (clear_kept[d])
      if (d >= first_lost)
        fail($sformatf("counter clear: a clear at distance %0d kept the count that one at %0d removed", d,
                       first_lost));
    if (debug) begin
      foreach (read_old[d]) $display("read old %0d", d);
      foreach (read_new[d]) $display("read new %0d", d);
      foreach (clear_kept[d]) $display("clear kept %0d", d);
      foreach (clear_lost[d]) $display("clear lost %0d", d);
    end
    $display("counter clear: reads see the count from distance %0d, clears remove it from distance %0d (%0d trials, %0d skipped at a pclk edge near a core edge)",
             first_new, first_lost, 2 * CLEAR_TRIALS, skipped);
    if (!read_old.exists(first_new - 1) || !clear_kept.exists(first_lost - 1))
      fail("counter clear: the sweep did not reach both sides of the counting cycle");
    else if (first_lost != first_new - 1)
      fail($sformatf("counter clear: a clear in the counting cycle %s the count", first_lost == first_new ?
                     "kept" : "did not meet"));

    // leave the counters equal to the model's
    wait_records();
    write_ok(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    model.clear_counters();
  endtask

  // One frame on lane 0, and a FRAMES0 read or a COUNTER_CLEAR delay_ns after the driver
  // picked its CRC word. Distance is in core cycles from the frame's eof_time to the access.
  task automatic clear_trial(input bit clear, input real delay_ns, output int distance, output bit counted,
                             output bit clean);
    tb_frame f;
    logic [31:0] count_before;
    logic [31:0] value;
    bit slverr;
    real deadline;
    #(random_range(0, 40));
    apb_read(ADDR_FRAMES, count_before, slverr);
    f = short_frame(0, 0);
    send(0, f, 2);
    while (lane_current[0] != f || lane_word_index[0] < f.data.size() - 2)
      rclk_edge(0, 1);
    #(delay_ns);
    access_armed = 1;
    if (clear)
      write_ok(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    else
      apb_read(ADDR_FRAMES, value, slverr);
    clean = access_clean;
    deadline = $realtime + 5000.0;
    while (!f.seen && $realtime < deadline)
      #20;
    distance = 0;
    counted = 0;
    if (!f.seen) begin
      fail("counter clear: no record for the frame");
      clean = 0;
      return;
    end
    distance = int'(access_rises - longint'(f.record[127:96]));
    if (clear) begin
      apb_read(ADDR_FRAMES, value, slverr);
      if (value > 1)
        fail($sformatf("counter clear: FRAMES0 reads %0d after a clear and one frame", value));
      counted = value == 1;
    end else begin
      if (value != count_before && value != count_before + 1)
        fail($sformatf("counter clear: FRAMES0 reads %0d, %0d before one frame", value, count_before));
      counted = value == count_before + 1;
    end
  endtask

  // APB
  task automatic run_apb();
    logic [31:0] value;
    bit slverr;
    logic [11:0] unmapped[$];

    // reset values
    check_read(ADDR_ID, ID_VALUE, 0, "ID");
    check_read(ADDR_CONTROL, 0, 0, "CONTROL reset");
    check_read(ADDR_STATUS, 1, 0, "STATUS ready");
    for (int n = 0; n < LANES; n++)
      check_read(ADDR_LANE_OFFSET + 12'(4 * n), 0, 0, "LANE_OFFSET reset");
    check_read(ADDR_WINDOW, 15'h7FFF, 0, "WINDOW reset");
    check_counters("reset");

    // read-back and unused bits
    write_ok(ADDR_CONTROL, 32'hFFFFFFF5, "CONTROL");
    check_read(ADDR_CONTROL, 32'h5, 0, "CONTROL read-back");
    for (int n = 0; n < LANES; n++) begin
      write_ok(ADDR_LANE_OFFSET + 12'(4 * n), 32'hABCDEF00 + 32'(17 * n + 1), "LANE_OFFSET");
      check_read(ADDR_LANE_OFFSET + 12'(4 * n), 32'(17 * n + 1), 0, "LANE_OFFSET read-back");
    end
    write_ok(ADDR_WINDOW, 32'hFFFF1234, "WINDOW");
    check_read(ADDR_WINDOW, 32'h1234, 0, "WINDOW read-back");
    write_ok(ADDR_WINDOW, 32'h00008000, "WINDOW");
    check_read(ADDR_WINDOW, 32'h0, 0, "WINDOW bit 15");
    check_read(ADDR_ID | 12'h003, ID_VALUE, 0, "ID with address bits 1:0 set");
    check_read(ADDR_CONTROL | 12'h002, 32'h5, 0, "CONTROL with address bits 1:0 set");

    // writes to read-only registers complete and change nothing
    write_ok(ADDR_ID, 32'h0, "ID");
    check_read(ADDR_ID, ID_VALUE, 0, "ID after a write");
    write_ok(ADDR_STATUS, 32'h0, "STATUS");
    check_read(ADDR_STATUS, 1, 0, "STATUS after a write");
    write_ok(ADDR_FRAMES, 32'h1234, "FRAMES0");
    check_read(ADDR_FRAMES, 0, 0, "FRAMES0 after a write");
    check_read(ADDR_COUNTER_CLEAR, 0, 0, "COUNTER_CLEAR");

    // unmapped addresses
    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h08C, 12'h090, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      check_read(unmapped[i], 0, 1, "unmapped read");
      apb_write(unmapped[i], 32'hFFFFFFFF, slverr);
      if (!slverr)
        fail($sformatf("write to unmapped %03h ended without PSLVERR", unmapped[i]));
    end

    // counters count, then clear
    for (int n = 0; n < LANES; n++)
      write_ok(ADDR_LANE_OFFSET + 12'(4 * n), 0, "LANE_OFFSET");
    for (int n = 0; n < LANES; n++) begin
      offset_low[n] = 0;
      offset_high[n] = 0;
    end
    write_ok(ADDR_WINDOW, 15'h7FFF, "WINDOW");
    set_enables(4'hF);
    #(20 * core_period_ns);
    for (int n = 0; n < LANES; n++) begin
      send(n, make_data(24'hA00000 + 24'(n), 24'hA10000, 0, 16'h0D00, 16'hFFFF, 8'h01, 0, 10));
      f_bad(n);
    end
    wait_lanes_idle();
    wait_records();
    check_counters("after traffic");
    write_ok(ADDR_FRAMES + 12'h4, 32'h0, "FRAMES1");
    write_ok(ADDR_ERRORS + 12'h8, 32'hFFFF, "ERRORS2");
    write_ok(ADDR_LANE_DROPS, 32'h1, "LANE_DROPS0");
    write_ok(ADDR_PAIRS, 32'h5, "PAIRS");
    write_ok(ADDR_RECORD_DROPS, 32'h0, "RECORD_DROPS");
    check_counters("after writes to counters");
    check_read(ADDR_COUNTER_CLEAR, 0, 0, "COUNTER_CLEAR after traffic");
    write_ok(ADDR_COUNTER_CLEAR, 32'h0, "COUNTER_CLEAR");
    model.clear_counters();
    check_counters("after COUNTER_CLEAR");

    // lanes disabled: words are discarded and make no record
    set_enables(4'h0);
    #(20 * core_period_ns);
    for (int n = 0; n < LANES; n++)
      disturb(n, $realtime, 1.0e13);
    for (int n = 0; n < LANES; n++)
      send(n, make_data(24'hA20000 + 24'(n), 24'hA10000, 0, 16'h0E00, 16'hFFFF, 8'h01, 0, 10));
    wait_lanes_idle();
    #(100 * core_period_ns);
    for (int n = 0; n < LANES; n++)
      if (expect_q[n].size() != 1)
        fail($sformatf("a disabled lane %0d made a record", n));
  endtask

  function automatic void f_bad(int n);
    tb_frame f;
    f = make_data(24'hA00000 + 24'(n), 24'hA10000, 0, 16'h0D00, 16'hFFFF, 8'h01, 1, 10);
    f.data[8] ^= 32'h1;
    send(n, f);
  endfunction

  // MAIN

  initial begin
    if ($value$plusargs("period_ns=%f", core_period_ns))
      ;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    debug = $test$plusargs("debug");
    random_state = random_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(random32());
    model = new();
    lane_hold = new();
    recycle_indexes();
    for (int n = 0; n < LANES; n++) begin
      parser[n] = new(n);
      lag_min[n] = 1.0e9;
      lag_max[n] = -1.0e9;
      rclk_period_ps[n] = to_ps(RCLK_PERIOD_NS);
      rclk_start_ps[n] = to_ps(2.0 + 4.7 * n);
      lane_data[n] = WORD_IDLE;
      lane_k[n] = 4'b1000;
      lane_err[n] = 1'b0;
    end
    if (crc32_words('{32'h31323334, 32'h35363738}, 2) != 32'h9AE0DAAF)
      fail("CRC-32 of the model does not match zlib");
    $display("run %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period_ns);
    fork
      run_core_clock();
      run_pclk();
      run_rclk(0);
      run_rclk(1);
      run_rclk(2);
      run_rclk(3);
    join_none
    fork
      run_apb_master();
    join_none

    // Every reset starts released and falls at 1 ns, so each asynchronous reset has an edge
    // whatever value a simulator gives a signal at time 0.
    #1.0;
    rst_core_n = 1'b0;
    rst_pclk_n = 1'b0;
    rst_rclk_n = 4'b0000;

    case (test_name)
      "reset_core": begin
        start_offsets = '{11, 14, 17, 12};
        start_window = 300;
      end
      "reset_pclk", "pclk_reload": begin
        start_offsets = '{4, 9, 0, 13};
        start_window = 200;
      end
      "reset_lane", "clock_stop": start_offsets = '{3, 0, 7, 5};
      "apb": start_enables = 4'h0;
      default: ;
    endcase
    bring_up();
    sram_probe_pkg::armed = 1;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "deskew": run_deskew();
      "reset_core": run_reset_core();
      // Sign-off takes at most twelve runs, so the reload, clock stop, EOF and
      // ordering cases also close the reset_pclk, reset_lane, errors and order runs.
      "reset_pclk": begin
        run_reset_pclk();
        pclk_reload_cases();
      end
      "reset_lane": begin
        run_reset_lane();
        clock_stop_cases();
      end
      "errors": begin
        run_errors();
        run_eof_kflags();
      end
      "backpressure": run_backpressure();
      "sequence": run_sequence();
      "correlation": run_correlation();
      "order": begin
        run_order();
        run_order_rules();
      end
      "apb": run_apb();
      "eof_kflags": run_eof_kflags();
      "order_rules": run_order_rules();
      "clock_stop": clock_stop_cases();
      "pclk_reload": pclk_reload_cases();
      default: fail({"unknown test ", test_name});
    endcase
    final_checks();
    case (test_name)
      "workload": begin
        conclude_workload();
        conclude_context_loop();
      end
      "latency": $display("FIGURE eof_to_record_cycles %0d", latency_max);
      "deskew": conclude_deskew();
      "sequence": conclude_context_loop();
      default: ;
    endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2000000.0;
    fail("watchdog: the run did not end within 2 ms of simulated time");
    finish_run();
  end

endmodule
