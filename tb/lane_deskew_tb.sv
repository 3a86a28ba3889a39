// Unit testbench of four lane front ends and the timebase: deskew and buffer budget.
//
// Models: rclk phase and frequency (+/-100 ppm) per lane, and a delay of 0 to
// 8 ns on each lane's Gray copy of the time, applied in this bench. Not
// modelled: delay on the write and read pointer buses inside the lane (they
// switch at their clock edge), bit skew within a Gray bus, and metastability.
// Phase 1 drives one frame per lane per trial, with the lanes' edges placed so
// that the aligned words share a true arrival time (capture edge plus offset).
// Phase 2 drives maximum-length frames back to back on every lane at the
// largest offset of the buffer budget, on fast rclks.
`timescale 1ns / 1fs
module lane_deskew_tb;
  import xcor_pkg::*;

  localparam realtime CORE_PERIOD = 12.549;
  localparam realtime RCLK_PERIOD = 1000.0 / 53.125;
  localparam int OFFSET_FULL = (3 * (LANE_BUFFER_DEPTH - 4)) / 2;
  localparam int ALIGN_TRIALS = 240;
  localparam int FULL_TRIALS = 6;
  localparam int FRAME_WORDS = 40;
  localparam int MAX_FRAME_DATA = 535;

  // CLOCKS AND DUT
  logic              core_clk = 1'b0;
  logic              core_rst_n = 1'b0;
  logic [3:0]        rclk = '0;
  logic [3:0]        rst_rclk_n = '0;
  logic [3:0][31:0]  lane_data = '0;
  logic [3:0][3:0]   lane_k = '0;
  logic [3:0]        lane_err = '0;
  logic [3:0][15:0]  time_gray;
  logic [3:0][15:0]  time_gray_late;
  logic [3:0][7:0]   offset = '0;
  logic [47:0]       now;
  lane_word_t        word [4];
  logic [3:0]        cut;
  logic [3:0]        drop;
  realtime           gray_delay [4];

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

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(time_gray[lane]) begin
      time_gray_late[lane] <= #(gray_delay[lane]) time_gray[lane];
    end

    lane_frontend #(.LANE(lane)) u_lane (
      .rclk       (rclk[lane]),
      .rst_rclk_n (rst_rclk_n[lane]),
      .test_mode  (1'b0),
      .scan_en    (1'b0),
      .lane_data  (lane_data[lane]),
      .lane_k     (lane_k[lane]),
      .lane_err   (lane_err[lane]),
      .time_gray  (time_gray_late[lane]),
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

  // TRIALS
  real    ppm [4];
  int     seed;
  int     deskew_spread;
  int     arrival_spread;
  int     full_offset;
  int     key;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    full_offset = OFFSET_FULL;
    void'($value$plusargs("offset=%d", full_offset));
    for (int lane = 0; lane < 4; lane++) begin
      gray_delay[lane] = 0.0;
      last_key[lane] = -1;
    end

    // Resets: both sides, then lanes running idle until the core is settled.
    #(100.0);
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
        gray_delay[lane] = real'($urandom % 8001) / 1000.0;
        ppm[lane] = real'(int'($urandom % 201) - 100);
        period[lane] = RCLK_PERIOD * (1.0 - ppm[lane] * 1.0e-6);
        first[lane] = align - real'(offset[lane]) * CORE_PERIOD - real'(FRAME_WORDS / 2 + 5) * period[lane];
      end
      fork
        drive_run(0, first[0], period[0], trial, FRAME_WORDS, 1);
        drive_run(1, first[1], period[1], trial, FRAME_WORDS, 1);
        drive_run(2, first[2], period[2], trial, FRAME_WORDS, 1);
        drive_run(3, first[3], period[3], trial, FRAME_WORDS, 1);
      join
      #(real'(OFFSET_FULL + RELEASE_LATENCY + 20) * CORE_PERIOD);
    end

    // Phase 2: full offset, maximum-length frames back to back, fast rclks.
    for (int trial = 0; trial < FULL_TRIALS; trial++) begin
      realtime start;
      start = $realtime + 100.0;
      for (int lane = 0; lane < 4; lane++) begin
        offset[lane] = 8'(full_offset);
        gray_delay[lane] = (trial % 2 == 0) ? 0.0 : 8.0;
      end
      fork
        drive_run(0, start + 0.0 * CORE_PERIOD * real'(trial) / 6.0, RCLK_PERIOD * (1.0 - 1.0e-4), ALIGN_TRIALS + trial, MAX_FRAME_DATA, 3);
        drive_run(1, start + 1.3 + CORE_PERIOD * real'(trial) / 6.0, RCLK_PERIOD * (1.0 - 1.0e-4), ALIGN_TRIALS + trial, MAX_FRAME_DATA, 3);
        drive_run(2, start + 5.1 + CORE_PERIOD * real'(trial) / 5.0, RCLK_PERIOD * (1.0 - 0.5e-4), ALIGN_TRIALS + trial, MAX_FRAME_DATA, 3);
        drive_run(3, start + 9.7 + CORE_PERIOD * real'(trial) / 4.0, RCLK_PERIOD * (1.0 - 1.0e-4), ALIGN_TRIALS + trial, MAX_FRAME_DATA, 3);
      join
      #(real'(full_offset + RELEASE_LATENCY + 40) * CORE_PERIOD);
    end

    // Figures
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
    if (lag_min < 1.49 || lag_max > 3.14) begin
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(2.0e6);
    $display("BENCH FAIL (time-out)");
    $finish;
  end

endmodule
