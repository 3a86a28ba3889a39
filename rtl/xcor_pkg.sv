// Shared sizes and the buses between the units of xcor.
package xcor_pkg;

  // SIZES
  localparam int LANES = 4;
  localparam int LANE_BUFFER_DEPTH = 16;
  localparam int RELEASE_DEPTH = 6;
  localparam int RELEASE_LATENCY = 10;
  localparam int CTX_INDEX_BITS = 9;
  localparam int CTX_GEN_BITS = 4;
  localparam int CTX_STAMP_BITS = 14;      // EOF time bits 15:2
  localparam int PENDING_INDEX_BITS = 8;   // entry address, bucket and slot
  localparam int BUCKET_BITS = 6;
  localparam int SLOT_BITS = 2;
  localparam int WINDOW_BITS = 15;
  localparam int OFFSET_BITS = 8;

  // LANE TO PARSER
  typedef struct packed {
    logic        valid;
    logic [31:0] data;
    logic [3:0]  k;
    logic        err;
    logic        gap;       // words lost to a full buffer just before this one
    logic [31:0] ctime;     // corrected time of this word
  } lane_word_t;

  // PARSER TO CONTEXT ENGINE
  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic [63:0] key;       // {originator, responder, ox_id}
    logic [7:0]  seq_id;
    logic [15:0] seq_cnt;
    logic [15:0] rx_id;
    logic        command;   // clean FCP_CMND
    logic [CTX_STAMP_BITS-1:0] stamp;
  } ctx_req_t;

  // CONTEXT ENGINE RESULT, TO MERGER AND PARSERS
  typedef struct packed {
    logic                      valid;
    logic [1:0]                lane;
    logic                      out_of_order;
    logic                      lost;
    logic                      new_exchange;
    logic                      evicted;
    logic                      peer_valid;
    logic [CTX_INDEX_BITS-1:0] index;
    logic [CTX_GEN_BITS-1:0]   generation;
  } ctx_result_t;

  // PEER WRITE OR UNLINK, INTO A CONTEXT ENGINE
  typedef struct packed {
    logic                      valid;
    logic                      unlink;     // 0 peer write, 1 unlink
    logic [CTX_INDEX_BITS-1:0] index;
    logic [CTX_GEN_BITS-1:0]   generation;
    logic [CTX_STAMP_BITS-1:0] stamp;      // peer write only
    logic [CTX_INDEX_BITS-1:0] peer_index;
    logic [CTX_GEN_BITS-1:0]   peer_generation;
  } peer_req_t;

  // PARSER TO CORRELATOR
  typedef struct packed {
    logic                      valid;      // commit, with the context result
    logic                      probe;      // FCP_DL taken, read the bucket
    logic                      drop;       // the probed frame ends without a commit
    logic [1:0]                lane;
    logic [31:0]               signature;  // with probe
    logic [BUCKET_BITS-1:0]    bucket;     // with probe
    logic [15:0]               time_low;   // corrected EOF time, bits 15:0
    logic [CTX_INDEX_BITS-1:0] ctx_index;
    logic [CTX_GEN_BITS-1:0]   ctx_generation;
  } corr_req_t;

  // CORRELATOR RESULT, TO MERGER
  typedef struct packed {
    logic       valid;
    logic [1:0] lane;
    logic       paired;
    logic       ambiguous;
  } corr_result_t;

  // PARSER TO MERGER, ONE PER FRAME AT ITS EOF
  typedef struct packed {
    logic        valid;
    logic [1:0]  lane;
    logic [31:0] eof_time;
    logic [9:0]  sof_delta;
    logic [23:0] s_id;
    logic [23:0] d_id;
    logic [15:0] ox_id;
    logic [7:0]  r_ctl;
    logic        fcp_cmnd;
    logic        crc_error;
    logic        code_error;
    logic        truncated;
    logic        expect_ctx;
    logic        expect_corr;
  } frame_desc_t;

  // TRACE RECORD
  typedef struct packed {
    logic [31:0] eof_time;
    logic [9:0]  sof_delta;
    logic [1:0]  lane;
    logic [23:0] s_id;
    logic [23:0] d_id;
    logic [15:0] ox_id;
    logic [7:0]  r_ctl;
    logic        fcp_cmnd;
    logic        crc_error;
    logic        code_error;
    logic        truncated;
    logic        out_of_order;
    logic        lost;
    logic        new_exchange;
    logic        evicted;
    logic        paired;
    logic        ambiguous;
    logic        peer_valid;
    logic        loss;
  } record_t;

endpackage
