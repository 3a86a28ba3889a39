// Lane input registers, fill-word deletion, timestamp and buffer write in rclk.
module lane_write_side #(
  parameter int DEPTH = 16,
  parameter int POINTER_BITS = 5,
  parameter int ENTRY_BITS = 54
) (
  input  logic                                rclk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                core_running,
  input  logic [31:0]                         lane_data,
  input  logic [3:0]                          lane_k,
  input  logic                                lane_err,
  input  logic [15:0]                         time_gray,
  input  logic [POINTER_BITS-1:0]             read_gray,
  output logic [POINTER_BITS-1:0]             write_gray,
  output logic [DEPTH-1:0][ENTRY_BITS-1:0]    storage
);

  // The pointer counts through 2 x DEPTH values centred on the middle of its
  // binary range, where the reflected Gray code is also cyclic. The bus carries
  // the code XOR the code of the first value, so it reads 0 after reset.
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'((1 << (POINTER_BITS - 1)) - DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'((1 << (POINTER_BITS - 1)) + DEPTH - 1);
  localparam logic [POINTER_BITS-1:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  // INPUT REGISTERS
  logic [31:0] data_in;
  logic [3:0]  k_in;
  logic        err_in;

  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= '0;
      k_in <= '0;
      err_in <= 1'b0;
    end else begin
      data_in <= lane_data;
      k_in <= lane_k;
      err_in <= lane_err;
    end
  end

  // TIMESTAMP
  logic [15:0] time_sync;
  logic [15:0] timestamp;

  gray_sync #(.WIDTH(16)) u_time_sync (
    .clk   (rclk),
    .rst_n (rst_n),
    .d     (time_gray),
    .q     (time_sync)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      timestamp[bit_index] = ^(time_sync >> bit_index);
    end
  end

  // WORD DECODE
  logic ordered_set;
  logic sof;
  logic eof;
  logic fill;
  logic in_frame;
  logic keep;

  assign ordered_set = (k_in == 4'b1000) && (data_in[31:24] == 8'hBC);
  assign sof = ordered_set && (data_in[23:16] == 8'hB5) && (data_in[15:8] == data_in[7:0]);
  assign eof = ordered_set && (data_in[23:16] == 8'h95 || data_in[23:16] == 8'h8A)
             && (data_in[15:8] == data_in[7:0])
             && (data_in[7:0] == 8'h75 || data_in[7:0] == 8'hD5 || data_in[7:0] == 8'hF5 || data_in[7:0] == 8'h35);
  assign fill = ordered_set && ((data_in[23:0] == 24'h95B5B5) || (data_in[23:16] == 8'h94));
  assign keep = core_running && !(fill && !in_frame);

  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (!core_running) begin
      in_frame <= 1'b0;
    end else if (sof) begin
      in_frame <= 1'b1;
    end else if (eof) begin
      in_frame <= 1'b0;
    end
  end

  // FULL CHECK
  logic [POINTER_BITS-1:0] read_code;
  logic [POINTER_BITS-1:0] read_position;
  logic [POINTER_BITS-1:0] write_position;
  logic [POINTER_BITS:0]   distance;
  logic                    full;
  logic                    write_enable;
  logic                    gap;

  gray_sync #(.WIDTH(POINTER_BITS)) u_read_sync (
    .clk   (rclk),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_code)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin
      read_position[bit_index] = ^((read_code ^ FIRST_GRAY) >> bit_index);
    end
  end

  assign distance = {1'b0, write_position} - {1'b0, read_position} + (write_position < read_position ? (POINTER_BITS + 1)'(2 * DEPTH) : '0);
  assign full = distance >= (POINTER_BITS + 1)'(DEPTH);
  assign write_enable = keep && !full;

  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 1'b0;
    end else if (!core_running) begin
      gap <= 1'b0;
    end else if (keep && full) begin
      gap <= 1'b1;
    end else if (write_enable) begin
      gap <= 1'b0;
    end
  end

  // WRITE POINTER
  logic [INDEX_BITS-1:0]   write_index;
  logic [POINTER_BITS-1:0] write_position_next;

  assign write_position_next = (write_position == LAST) ? FIRST : write_position + 1'b1;

  // Both pointers go back to FIRST while either side sees a reset, so the
  // buffer restarts empty and a reset never shows as an overflow.
  always_ff @(posedge rclk or negedge rst_n) begin
    if (!rst_n) begin
      write_position <= FIRST;
      write_index <= '0;
      write_gray <= '0;
    end else if (!core_running) begin
      write_position <= FIRST;
      write_index <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_position <= write_position_next;
      write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      write_gray <= write_position_next ^ (write_position_next >> 1) ^ FIRST_GRAY;
    end
  end

  // BUFFER STORAGE
  // One clock gate per entry, so the entries need no hold multiplexers.
  logic [ENTRY_BITS-1:0] entry;

  assign entry = {data_in, k_in, err_in, gap, timestamp};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic                  slot_clk;
    logic [ENTRY_BITS-1:0] slot_entry;

    clock_gate u_gate (
      .clk         (rclk),
      .enable      (write_enable && (write_index == INDEX_BITS'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= entry;
    end

    assign storage[slot] = slot_entry;
  end

endmodule
