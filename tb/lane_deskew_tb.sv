// Unit testbench of four lane front ends and the timebase: deskew and buffer budget.
`timescale 1ns / 1fs
module lane_deskew_tb;
  import xcor_pkg::*;

  localparam realtime CORE_PERIOD = 12.549;
  localparam realtime RCLK_PERIOD = 1000.0 / 53.125;
  localparam int OFFSET_FULL = (3 * (LANE_BUFFER_DEPTH - 4)) / 2;
  localparam int ALIGN_TRIALS = 240;
  localparam int FULL_TRIALS = 4;
  localparam realtime FULL_PERIOD = 18.821;
  localparam realtime GRAY_DELAY_MAX = 8.0;
  localparam realtime GRAY_SKEW_MAX = 1.5;
  localparam realtime SETTLE_WINDOW = 0.1;  // the model's, inside the 8 ns budget
  localparam realtime ARRIVAL_MAX = GRAY_DELAY_MAX - SETTLE_WINDOW;
  localparam int FRAME_WORDS = 40;
  localparam int MAX_FRAME_DATA = 535;

  // CLOCKS AND DUT
  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b1;  // asserted at 1 ns
  logic [3:0]        rclk = '0;
  logic [3:0]        rst_rclk_n = '1;
  logic [3:0][31:0]  lane_data = '0;
  logic [3:0][3:0]   lane_k = '0;
  logic [3:0]        lane_err = '0;
  logic [3:0][15:0]  time_gray;
  logic [3:0][7:0]   offset = '0;
  logic [47:0]       now;
  lane_word_t        word [4];
  logic [3:0]        cut;
  logic [3:0]        drop;

  always begin
    #(6.274) core_clk = 1'b1;
    #(6.275) core_clk = 1'b0;
  end

  timebase u_time (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .now            (now),
    .lane_time_gray (time_gray)
  );

  // GRAY BUS DELAYS
  // Each lane's time copy, write pointer and read pointer get their own bounds,
  // and every bit its own delay within them, from the launching flop to the
  // first synchronizer flop. A new draw starts when delay_draw changes.
  realtime time_low [4];
  realtime time_high [4];
  realtime write_low [4];
  realtime write_high [4];
  realtime read_low [4];
  realtime read_high [4];
  realtime drawn_min [4][3];
  realtime drawn_max [4][3];
  int      delay_draw;
  int      lost_collect;
  int      lost_samples [4];
  realtime gray_delay_max;
  realtime gray_skew_max;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(lost_collect) begin
      lost_samples[lane] = u_lane.u_write.u_time_sync.lost_samples + u_lane.u_read.u_write_sync.lost_samples
                         + u_lane.u_write.u_read_sync.lost_samples;
    end

    always @(delay_draw) begin
      u_lane.u_write.u_time_sync.set_delays(time_low[lane], time_high[lane]);
      u_lane.u_read.u_write_sync.set_delays(write_low[lane], write_high[lane]);
      u_lane.u_write.u_read_sync.set_delays(read_low[lane], read_high[lane]);
      drawn_min[lane][0] = u_lane.u_write.u_time_sync.delay_min();
      drawn_max[lane][0] = u_lane.u_write.u_time_sync.delay_max();
      drawn_min[lane][1] = u_lane.u_read.u_write_sync.delay_min();
      drawn_max[lane][1] = u_lane.u_read.u_write_sync.delay_max();
      drawn_min[lane][2] = u_lane.u_write.u_read_sync.delay_min();
      drawn_max[lane][2] = u_lane.u_write.u_read_sync.delay_max();
      for (int bus = 0; bus < 3; bus++) begin
        gray_delay_max = (drawn_max[lane][bus] > gray_delay_max) ? drawn_max[lane][bus] : gray_delay_max;
        if (drawn_max[lane][bus] - SETTLE_WINDOW - drawn_min[lane][bus] > gray_skew_max) begin
          gray_skew_max = drawn_max[lane][bus] - SETTLE_WINDOW - drawn_min[lane][bus];
        end
      end
    end

    lane_frontend #(.LANE(lane)) u_lane (
      .rclk       (rclk[lane]),
      .rst_rclk_n (rst_rclk_n[lane]),
      .test_mode  (1'b0),
      .scan_en    (1'b0),
      .lane_data  (lane_data[lane]),
      .lane_k     (lane_k[lane]),
      .lane_err   (lane_err[lane]),
      .time_gray  (time_gray[lane]),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .now        (now),
      .offset     (offset[lane]),
      .enable     (1'b1),
      .core_ready (1'b1),
      .word       (word[lane]),
      .cut        (cut[lane]),
      .drop       (drop[lane])
    );
  end

  // SCOREBOARD
  // Data words carry {lane, trial, index}. A key is trial * 4096 + index.
  int      sent [4];
  int      received [4];
  int      drop_pulses;
  int      late_words;
  int      order_errors;
  int      last_key [4];
  longint  release_cycle [4][int];
  longint  corrected [4][int];
  realtime capture_time [4][int];
  int      trial_offset [4][int];
  realtime time_zero;
  real     lag_min = 1.0e9;
  real     lag_max = -1.0e9;
  int      errors;

  always @(negedge core_clk) begin
    if (now == 48'd1000) begin
      time_zero = $realtime - 6.275 - 1000.0 * CORE_PERIOD;
    end
    for (int lane = 0; lane < 4; lane++) begin
      drop_pulses += int'(drop[lane]);
      if (word[lane].valid && word[lane].k == 4'b0000) begin
        int key;
        key = int'(word[lane].data[29:0]);
        received[lane]++;
        if (key <= last_key[lane]) begin
          order_errors++;
        end
        last_key[lane] = key;
        release_cycle[lane][key] = longint'(now);
        corrected[lane][key] = longint'(word[lane].ctime);
        if (longint'(now[31:0]) != longint'(word[lane].ctime) + RELEASE_LATENCY) begin
          late_words++;
        end
      end
    end
  end

  // LANE DRIVER
  // Edge k of the run is at first_edge + k * period. The word is set up half a
  // period before its edge, and rclk stays low between runs.
  task automatic drive_run(input int lane, input realtime first_edge, input realtime period,
                           input int trial, input int data_words, input int frames);
    int index;
    index = 0;
    for (int frame = 0; frame < frames; frame++) begin
      for (int position = 0; position < data_words + 10; position++) begin
        realtime edge_time;
        logic [31:0] data;
        logic [3:0]  k;
        edge_time = first_edge + real'(frame * (data_words + 10) + position) * period;
        if (position < 4 || position >= data_words + 6) begin
          data = 32'hBC95B5B5;
          k = 4'b1000;
        end else if (position == 4) begin
          data = 32'hBCB55656;
          k = 4'b1000;
        end else if (position == data_words + 5) begin
          data = 32'hBC957575;
          k = 4'b1000;
        end else begin
          data = {lane[1:0], 30'(trial * 4096 + index)};
          k = 4'b0000;
          capture_time[lane][trial * 4096 + index] = edge_time;
          trial_offset[lane][trial * 4096 + index] = int'(offset[lane]);
          index++;
          sent[lane]++;
        end
        #(edge_time - period / 2.0 - $realtime);
        rclk[lane] = 1'b0;
        lane_data[lane] = data;
        lane_k[lane] = k;
        #(edge_time - $realtime);
        rclk[lane] = 1'b1;
      end
    end
    #(period / 2.0);
    rclk[lane] = 1'b0;
  endtask

  task automatic free_run(input int lane, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      lane_data[lane] = 32'hBC95B5B5;
      lane_k[lane] = 4'b1000;
      #(RCLK_PERIOD / 2.0) rclk[lane] = 1'b1;
      #(RCLK_PERIOD / 2.0) rclk[lane] = 1'b0;
    end
  endtask

  // DELAY BOUNDS
  // A bus has both bounds at 0 or at the maximum, or a 1.5 ns spread at a
  // random place below it. The maximum leaves the model's settling window
  // inside the 8 ns budget. +read_delay_ns=N pins every read pointer bit at N ns.
  realtime read_override;
  bit      read_forced;

  function automatic void random_bounds(output realtime low, output realtime high);
    case ($urandom % 4)
      0: begin
        low = 0.0;
        high = 0.0;
      end
      1: begin
        low = ARRIVAL_MAX;
        high = ARRIVAL_MAX;
      end
      default: begin
        low = (ARRIVAL_MAX - GRAY_SKEW_MAX) * real'($urandom % 1001) / 1000.0;
        high = low + GRAY_SKEW_MAX;
      end
    endcase
  endfunction

  task automatic draw_delays();
    for (int lane = 0; lane < 4; lane++) begin
      if (read_forced) begin
        read_low[lane] = read_override;
        read_high[lane] = read_override;
      end
    end
    delay_draw++;
    #(1.0);
  endtask

  // FULL OFFSET CASES
  // Kind 0 is the slot lifetime's worst case (read pointer late, time early),
  // kind 1 has every bus at 8 ns, kind 2 every bus spread below 8 ns, and
  // kind 3 random bounds on every bus of every lane.
  task automatic full_offset_bounds(input int kind);
    for (int lane = 0; lane < 4; lane++) begin
      case (kind)
        0: begin
          time_low[lane] = 0.0;
          time_high[lane] = 0.0;
          write_low[lane] = 0.0;
          write_high[lane] = GRAY_SKEW_MAX;
          read_low[lane] = ARRIVAL_MAX;
          read_high[lane] = ARRIVAL_MAX;
        end
        1: begin
          time_low[lane] = ARRIVAL_MAX;
          time_high[lane] = ARRIVAL_MAX;
          write_low[lane] = ARRIVAL_MAX;
          write_high[lane] = ARRIVAL_MAX;
          read_low[lane] = ARRIVAL_MAX;
          read_high[lane] = ARRIVAL_MAX;
        end
        2: begin
          time_low[lane] = ARRIVAL_MAX - GRAY_SKEW_MAX;
          time_high[lane] = ARRIVAL_MAX;
          write_low[lane] = ARRIVAL_MAX - GRAY_SKEW_MAX;
          write_high[lane] = ARRIVAL_MAX;
          read_low[lane] = ARRIVAL_MAX - GRAY_SKEW_MAX;
          read_high[lane] = ARRIVAL_MAX;
        end
        default: begin
          random_bounds(time_low[lane], time_high[lane]);
          random_bounds(write_low[lane], write_high[lane]);
          random_bounds(read_low[lane], read_high[lane]);
        end
      endcase
    end
    draw_delays();
  endtask

  // Largest release-cycle spread among the four lanes over the words of some trials.
  function automatic int release_spread(int first_trial, int trials, int words);
    int spread;
    spread = 0;
    for (int trial = first_trial; trial < first_trial + trials; trial++) begin
      for (int index = 0; index < words; index++) begin
        longint earliest;
        longint latest;
        int     lanes_seen;
        int     word_key;
        word_key = trial * 4096 + index;
        earliest = 64'h7FFFFFFFFFFFFFFF;
        latest = 0;
        lanes_seen = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (release_cycle[lane].exists(word_key)) begin
            lanes_seen++;
            earliest = (release_cycle[lane][word_key] < earliest) ? release_cycle[lane][word_key] : earliest;
            latest = (release_cycle[lane][word_key] > latest) ? release_cycle[lane][word_key] : latest;
          end
        end
        if (lanes_seen > 1 && int'(latest - earliest) > spread) begin
          spread = int'(latest - earliest);
        end
      end
    end
    return spread;
  endfunction

  // TRIALS
  real     ppm [4];
  int      seed;
  int      deskew_spread;
  int      arrival_spread;
  int      full_offset;
  int      key;
  realtime full_ppm [3] = '{0.0, 100.0, -100.0};
  string   full_name [3] = '{"0ppm", "plus100ppm", "minus100ppm"};
  int      full_spread [3];
  int      full_drops [3];

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    full_offset = OFFSET_FULL;
    void'($value$plusargs("offset=%d", full_offset));
    read_forced = $value$plusargs("read_delay_ns=%f", read_override);
    delay_draw = 0;
    lost_collect = 0;
    gray_delay_max = 0.0;
    gray_skew_max = 0.0;
    for (int lane = 0; lane < 4; lane++) begin
      last_key[lane] = -1;
      time_low[lane] = 0.0;
      time_high[lane] = 0.0;
      write_low[lane] = 0.0;
      write_high[lane] = 0.0;
      read_low[lane] = 0.0;
      read_high[lane] = 0.0;
    end

    // Resets: every reset starts released and falls at 1 ns, so each
    // asynchronous reset sees an edge. The lanes then run idle until the core
    // is settled.
    #(1.0);
    core_rst_n = 1'b0;
    rst_rclk_n = '0;
    #(99.0);
    rst_rclk_n = '1;
    @(posedge core_clk);
    #(1.0) core_rst_n = 1'b1;
    fork
      free_run(0, 40);
      free_run(1, 40);
      free_run(2, 40);
      free_run(3, 40);
    join

    // Phase 1: aligned true arrival, swept alignment phase and random skew.
    for (int trial = 0; trial < ALIGN_TRIALS; trial++) begin
      realtime align;
      realtime first [4];
      realtime period [4];
      align = $realtime + 200.0 + 40.0 * RCLK_PERIOD + CORE_PERIOD * real'(trial) / real'(ALIGN_TRIALS);
      for (int lane = 0; lane < 4; lane++) begin
        offset[lane] = 8'($urandom(seed + trial * 7 + lane) % (OFFSET_FULL + 1));
        random_bounds(time_low[lane], time_high[lane]);
        random_bounds(write_low[lane], write_high[lane]);
        random_bounds(read_low[lane], read_high[lane]);
        ppm[lane] = real'(int'($urandom % 201) - 100);
        period[lane] = RCLK_PERIOD * (1.0 - ppm[lane] * 1.0e-6);
        first[lane] = align - real'(offset[lane]) * CORE_PERIOD - real'(FRAME_WORDS / 2 + 5) * period[lane];
      end
      draw_delays();
      fork
        drive_run(0, first[0], period[0], trial, FRAME_WORDS, 1);
        drive_run(1, first[1], period[1], trial, FRAME_WORDS, 1);
        drive_run(2, first[2], period[2], trial, FRAME_WORDS, 1);
        drive_run(3, first[3], period[3], trial, FRAME_WORDS, 1);
      join
      #(real'(OFFSET_FULL + RELEASE_LATENCY + 20) * CORE_PERIOD);
    end

    // Phase 2: full offset, maximum-length frames back to back on all lanes,
    // with rclk at 18.821 ns, 100 ppm faster and 100 ppm slower. The lanes
    // share one period and lie within a nanosecond of each other, so word n
    // has nearly the same true arrival on every lane.
    for (int rate = 0; rate < 3; rate++) begin
      realtime full_period;
      int      pulses_before;
      int      missing_before;
      full_period = FULL_PERIOD / (1.0 + full_ppm[rate] * 1.0e-6);
      pulses_before = drop_pulses;
      missing_before = (sent[0] + sent[1] + sent[2] + sent[3]) - (received[0] + received[1] + received[2] + received[3]);
      for (int trial = 0; trial < FULL_TRIALS; trial++) begin
        realtime start;
        int      number;
        number = ALIGN_TRIALS + rate * FULL_TRIALS + trial;
        for (int lane = 0; lane < 4; lane++) begin
          offset[lane] = 8'(full_offset);
        end
        full_offset_bounds(trial);
        start = $realtime + 100.0 + CORE_PERIOD * real'(trial) / real'(FULL_TRIALS);
        fork
          drive_run(0, start, full_period, number, MAX_FRAME_DATA, 3);
          drive_run(1, start + 0.3, full_period, number, MAX_FRAME_DATA, 3);
          drive_run(2, start + 0.6, full_period, number, MAX_FRAME_DATA, 3);
          drive_run(3, start + 0.9, full_period, number, MAX_FRAME_DATA, 3);
        join
        #(real'(full_offset + RELEASE_LATENCY + 40) * CORE_PERIOD);
      end
      full_spread[rate] = release_spread(ALIGN_TRIALS + rate * FULL_TRIALS, FULL_TRIALS, 3 * MAX_FRAME_DATA);
      full_drops[rate] = (drop_pulses - pulses_before)
                       + (sent[0] + sent[1] + sent[2] + sent[3]) - (received[0] + received[1] + received[2] + received[3])
                       - missing_before;
      $display("full offset %0d, rclk %0.4f ns: spread %0d cycles, %0d drop pulses and missing words", full_offset,
               full_period, full_spread[rate], full_drops[rate]);
    end

    // Figures
    lost_collect++;
    #(1.0);
    deskew_spread = 0;
    arrival_spread = 0;
    for (int trial = 0; trial < ALIGN_TRIALS; trial++) begin
      for (int index = 0; index < FRAME_WORDS; index++) begin
        longint earliest;
        longint latest;
        key = trial * 4096 + index;
        earliest = 64'h7FFFFFFFFFFFFFFF;
        latest = 0;
        for (int lane = 0; lane < 4; lane++) begin
          if (release_cycle[lane].exists(key)) begin
            real lag;
            earliest = (release_cycle[lane][key] < earliest) ? release_cycle[lane][key] : earliest;
            latest = (release_cycle[lane][key] > latest) ? release_cycle[lane][key] : latest;
            lag = (capture_time[lane][key] - time_zero) / CORE_PERIOD - real'(corrected[lane][key] - longint'(trial_offset[lane][key]));
            lag_min = (lag < lag_min) ? lag : lag_min;
            lag_max = (lag > lag_max) ? lag : lag_max;
            for (int other = 0; other < lane; other++) begin
              if (release_cycle[other].exists(key) && corrected[other][key] == corrected[lane][key]) begin
                int spread;
                spread = int'(release_cycle[lane][key] - release_cycle[other][key]);
                spread = (spread < 0) ? -spread : spread;
                deskew_spread = (spread > deskew_spread) ? spread : deskew_spread;
              end
            end
          end
        end
        // Aligned words are index FRAME_WORDS / 2; neighbours drift by under a nanosecond.
        if (index >= FRAME_WORDS / 2 - 8 && index <= FRAME_WORDS / 2 + 8 && latest >= earliest) begin
          arrival_spread = (int'(latest - earliest) > arrival_spread) ? int'(latest - earliest) : arrival_spread;
        end
      end
    end

    errors = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (received[lane] != sent[lane]) begin
        $display("lane %0d: sent %0d data words, received %0d", lane, sent[lane], received[lane]);
      end
    end
    $display("FIGURE deskew_spread_cycles %0d", deskew_spread);
    $display("FIGURE deskew_arrival_spread_cycles %0d", arrival_spread);
    $display("FIGURE lane_dropped_words %0d", (sent[0] + sent[1] + sent[2] + sent[3]) - (received[0] + received[1] + received[2] + received[3]));
    $display("FIGURE lane_drop_pulses %0d", drop_pulses);
    $display("FIGURE lane_late_words %0d", late_words);
    $display("FIGURE timestamp_lag_min_cycles %0.3f", lag_min);
    $display("FIGURE timestamp_lag_max_cycles %0.3f", lag_max);
    $display("FIGURE full_offset_cycles %0d", full_offset);
    for (int rate = 0; rate < 3; rate++) begin
      $display("FIGURE full_offset_spread_cycles_%s %0d", full_name[rate], full_spread[rate]);
      $display("FIGURE full_offset_drops_%s %0d", full_name[rate], full_drops[rate]);
    end
    $display("FIGURE gray_delay_max_ns %0.3f", gray_delay_max);
    $display("FIGURE gray_skew_max_ns %0.3f", gray_skew_max);
    $display("FIGURE gray_lost_samples %0d", lost_samples[0] + lost_samples[1] + lost_samples[2] + lost_samples[3]);
    $display("order errors %0d", order_errors);
    if (deskew_spread != 0 || arrival_spread > 1 || late_words != 0 || order_errors != 0 || drop_pulses != 0
        || cut != '0 || sent[0] == 0) begin
      errors++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (received[lane] != sent[lane]) begin
        errors++;
      end
    end
    for (int rate = 0; rate < 3; rate++) begin
      if (full_spread[rate] > 1 || full_drops[rate] != 0) begin
        errors++;
      end
    end
    if (lag_min < 1.49 || lag_max > 3.14) begin
      errors++;
    end
    if (gray_delay_max > GRAY_DELAY_MAX || gray_skew_max > GRAY_SKEW_MAX
        || lost_samples[0] + lost_samples[1] + lost_samples[2] + lost_samples[3] == 0) begin
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("lane deskew bench: %0d check(s) failed", errors);
    end
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("BENCH FAIL (time-out)");
    $error("lane deskew bench: time-out");
    $finish;
  end

endmodule
