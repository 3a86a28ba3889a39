// Bench model of the Gray-bus synchronizer wrapper with a wire delay on every bit.
`timescale 1ns / 1fs
module gray_sync #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A change that reaches the first flop less than this before its edge is
  // taken as metastable and resolves to the old value, so it is seen one
  // period later. That is the lost sample that the buffer budget allows for.
  localparam realtime SETTLE_WINDOW = 0.1;

  // BIT DELAYS
  // Each bit keeps its own delay until the bench draws new ones.
  realtime          bit_delay [WIDTH];
  realtime          changed_at [WIDTH];
  logic [WIDTH-1:0] arrived = '0;
  logic [WIDTH-1:0] previous = '0;
  logic [WIDTH-1:0] sampled;
  logic [WIDTH-1:0] meta;
  int               lost_samples = 0;

  initial begin
    for (int index = 0; index < WIDTH; index++) begin
      bit_delay[index] = 0.0;
      changed_at[index] = -1.0e9;
    end
  end

  function automatic void set_delays(realtime low, realtime high);
    for (int index = 0; index < WIDTH; index++) begin
      bit_delay[index] = low + (high - low) * real'($urandom % 1001) / 1000.0;
    end
  endfunction

  function automatic realtime delay_min();
    realtime low;
    low = bit_delay[0];
    for (int index = 1; index < WIDTH; index++) begin
      low = (bit_delay[index] < low) ? bit_delay[index] : low;
    end
    return low;
  endfunction

  // Latest capture after a change is launched: arrival plus the settling window.
  function automatic realtime delay_max();
    realtime high;
    high = bit_delay[0];
    for (int index = 1; index < WIDTH; index++) begin
      high = (bit_delay[index] > high) ? bit_delay[index] : high;
    end
    return high + SETTLE_WINDOW;
  endfunction

  // One process a change, so a change still in flight is never cancelled.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    always @(d[index]) begin
      fork
        automatic logic    value = d[index];
        automatic realtime delay = bit_delay[index];
        begin
          #(delay);
          previous[index] = arrived[index];
          arrived[index] = value;
          changed_at[index] = $realtime;
        end
      join_none
    end
  end

  // SYNCHRONIZER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= '0;
      q <= '0;
    end else begin
      for (int index = 0; index < WIDTH; index++) begin
        sampled[index] = arrived[index];
        if ($realtime - changed_at[index] < SETTLE_WINDOW) begin
          sampled[index] = previous[index];
          lost_samples++;
        end
      end
      meta <= sampled;
      q <= meta;
    end
  end

endmodule
