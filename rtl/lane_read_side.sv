// Lane buffer read, release stage and corrected time in core_clk.
module lane_read_side
  import xcor_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int POINTER_BITS = 5,
  parameter int ENTRY_BITS = 54
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             lane_running,
  input  logic [POINTER_BITS-1:0]          write_gray,
  input  logic [DEPTH-1:0][ENTRY_BITS-1:0] storage,
  output logic [POINTER_BITS-1:0]          read_gray,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]                      now,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                       offset,
  input  logic                             enable,
  input  logic                             core_ready,
  output lane_word_t                       word,
  output logic                             cut,
  output logic                             drop
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(RELEASE_DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'((1 << (POINTER_BITS - 1)) - DEPTH);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'((1 << (POINTER_BITS - 1)) + DEPTH - 1);
  localparam logic [POINTER_BITS-1:0] FIRST_GRAY = FIRST ^ (FIRST >> 1);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  k;
    logic        err;
    logic        gap;
    logic [15:0] time_low;
  } slot_t;

  // BUFFER READ
  logic [POINTER_BITS-1:0] write_code;
  logic [POINTER_BITS-1:0] read_position;
  logic [POINTER_BITS-1:0] read_position_next;
  logic [INDEX_BITS-1:0]   read_index;
  logic                    available;
  logic                    discard;
  logic                    fetch_free;
  logic                    read_enable;
  slot_t                   read_slot;
  logic                    fetch_valid;
  slot_t                   fetch_slot;
  logic                    push;

  gray_sync #(.WIDTH(POINTER_BITS)) u_write_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_code)
  );

  assign available = write_code != read_gray;
  assign discard = !lane_running || !enable || !core_ready;
  assign fetch_free = !fetch_valid || push;
  assign read_enable = available && (discard || fetch_free);
  assign read_slot = storage[read_index];
  assign read_position_next = (read_position == LAST) ? FIRST : read_position + 1'b1;

  // The write side restarts at FIRST after its reset, so the read pointer
  // waits there while the lane is seen in reset. The jump is safe because the
  // write side samples it only once it is running again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_position <= FIRST;
      read_index <= '0;
      read_gray <= '0;
    end else if (!lane_running) begin
      read_position <= FIRST;
      read_index <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_position <= read_position_next;
      read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      read_gray <= read_position_next ^ (read_position_next >> 1) ^ FIRST_GRAY;
    end
  end

  // DROP COUNT
  // Only words of an enabled lane count: those lost before a gap and those
  // read while the core is not ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= read_enable && lane_running && enable && (!core_ready || read_slot.gap);
    end
  end

  // FETCH REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (!lane_running) begin
      fetch_valid <= 1'b0;
    end else if (read_enable && !discard) begin
      fetch_valid <= 1'b1;
    end else if (push) begin
      fetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable && !discard) begin
      fetch_slot <= read_slot;
    end
  end

  // RELEASE STAGE
  // A shift register with the oldest word in entry 0. An entry holds the
  // corrected time, bits 15:0, so release needs a single subtraction.
  slot_t [RELEASE_DEPTH-1:0] stage;
  slot_t                     corrected;
  logic [COUNT_BITS-1:0]     count;
  logic [COUNT_BITS-1:0]     tail;
  logic [15:0]               release_time;
  logic                      due;
  logic                      pop;

  assign corrected = '{
    data:     fetch_slot.data,
    k:        fetch_slot.k,
    err:      fetch_slot.err,
    gap:      fetch_slot.gap,
    time_low: fetch_slot.time_low + {8'd0, offset}
  };

  // release_time runs RELEASE_LATENCY - 1 behind now, so a word is popped in
  // the cycle before its release time and is on the output at that time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_time <= 16'(1 - RELEASE_LATENCY);
    end else begin
      release_time <= now[15:0] + 16'(2 - RELEASE_LATENCY);
    end
  end

  assign due = (count != '0) && ((release_time - stage[0].time_low) < 16'h8000);
  assign pop = due && lane_running;
  assign push = fetch_valid && lane_running && ((count != COUNT_BITS'(RELEASE_DEPTH)) || pop);
  assign tail = count - COUNT_BITS'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (!lane_running) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  for (genvar position = 0; position < RELEASE_DEPTH; position++) begin : g_stage
    always_ff @(posedge clk) begin
      if (push && tail == COUNT_BITS'(position)) begin
        stage[position] <= corrected;
      end else if (pop && position < RELEASE_DEPTH - 1) begin
        stage[position] <= stage[(position + 1) % RELEASE_DEPTH];
      end
    end
  end

  // FRAME CUT
  // A lane reset cuts the parser at once, since it also clears the release
  // stage. When the lane stops being accepted, the words fetched before still
  // go out, so the cut waits until the last of them has been popped. A frame
  // whose EOF was fetched in time then ends normally.
  logic                  running_seen;
  logic                  accepting;
  logic                  stopped;
  logic                  cut_waiting;
  logic [COUNT_BITS:0]   cut_ahead;     // accepted words not yet popped
  logic [COUNT_BITS:0]   held;

  assign stopped = accepting && !(enable && core_ready);
  assign held = (COUNT_BITS + 1)'(count) + (COUNT_BITS + 1)'(fetch_valid) - (COUNT_BITS + 1)'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_seen <= 1'b0;
      accepting <= 1'b0;
      cut_waiting <= 1'b0;
      cut_ahead <= '0;
      cut <= 1'b0;
    end else begin
      running_seen <= lane_running;
      accepting <= enable && core_ready;
      cut <= (running_seen && !lane_running) || (lane_running && cut_waiting && cut_ahead == '0);
      if (!lane_running) begin
        cut_waiting <= 1'b0;
      end else if (stopped && !cut_waiting) begin
        cut_waiting <= 1'b1;
        cut_ahead <= held;
      end else if (cut_waiting && cut_ahead == '0) begin
        cut_waiting <= 1'b0;
      end else if (cut_waiting && pop) begin
        cut_ahead <= cut_ahead - 1'b1;
      end
    end
  end

  // OUTPUT WORD
  // The corrected time lies behind now by less than 2**15, so the upper half
  // comes from now, one less when the lower half has wrapped since.
  logic        wrapped;
  logic [15:0] epoch;

  assign wrapped = stage[0].time_low > now[15:0];
  assign epoch = wrapped ? now[31:16] - 16'd1 : now[31:16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word.valid <= pop;
      if (pop) begin
        word.data <= stage[0].data;
        word.k <= stage[0].k;
        word.err <= stage[0].err;
        word.gap <= stage[0].gap;
        word.ctime <= {epoch, stage[0].time_low};
      end
    end
  end

endmodule
