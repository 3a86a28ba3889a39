`timescale 1ns/1ps

package xcor_ref_pkg;

  localparam int RELEASE_LATENCY = xcor_pkg::RELEASE_LATENCY;
  localparam int CTX_ENTRIES = 1 << xcor_pkg::CTX_INDEX_BITS;
  localparam int PENDING_ENTRIES = 1 << xcor_pkg::PENDING_INDEX_BITS;
  localparam int BUCKET_SLOTS = 4;
  localparam int SCRUB_SLACK = 32;
  localparam int SCRUB_PASS = 5760;  // cycles for a scrub pass when every entry has expired
  localparam int LIVE_AHEAD = 32;  // a live entry may be stored from an EOF this much later
  localparam int MAX_FRAME_WORDS = 535;  // header, payload and CRC
  localparam int MIN_FRAME_WORDS = 7;

  // WORD CODES
  localparam logic [31:0] WORD_IDLE = 32'hBC95B5B5;
  localparam logic [31:0] WORD_ARB = 32'hBC94FFFF;
  localparam logic [31:0] WORD_R_RDY = 32'hBC954A4A;
  localparam logic [31:0] WORD_SOFI3 = 32'hBCB55656;
  localparam logic [31:0] WORD_SOFN3 = 32'hBCB53636;
  localparam logic [31:0] WORD_EOFT = 32'hBC957575;
  localparam logic [31:0] WORD_EOFN = 32'hBC95D5D5;

  // ORDERED SETS
  function automatic bit is_ordered_set(logic [31:0] data, logic [3:0] k);
    return k == 4'b1000 && data[31:24] == 8'hBC;
  endfunction

  function automatic bit is_sof(logic [31:0] data, logic [3:0] k);
    return is_ordered_set(data, k) && data[23:16] == 8'hB5 && data[15:8] == data[7:0];
  endfunction

  function automatic bit is_eof(logic [31:0] data, logic [3:0] k);
    logic [7:0] code;
    code = data[7:0];
    return is_ordered_set(data, k) && (data[23:16] == 8'h95 || data[23:16] == 8'h8A) &&
           data[15:8] == code && (code == 8'h75 || code == 8'hD5 || code == 8'hF5 || code == 8'h35);
  endfunction

  function automatic bit is_fill(logic [31:0] data, logic [3:0] k);
    return is_ordered_set(data, k) && (data[23:0] == 24'h95B5B5 || data[23:16] == 8'h94);
  endfunction

  // CRC-32, REFLECTED, BYTE 31:24 FIRST
  function automatic logic [31:0] crc_step(logic [31:0] state, logic [31:0] word);
    for (int b = 3; b >= 0; b--) begin
      state = state ^ {24'h0, word[b*8 +: 8]};
      for (int i = 0; i < 8; i++)
        state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_words(logic [31:0] words[$], int count);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++)
      state = crc_step(state, words[i]);
    return ~state;
  endfunction

  // KEYS AND HASHES
  function automatic logic [8:0] ctx_index(logic [63:0] key);
    logic [8:0] hash;
    hash = {8'h00, key[63]};
    for (int i = 0; i < 7; i++)
      hash = hash ^ key[i*9 +: 9];
    return hash;
  endfunction

  function automatic logic [63:0] make_key(logic [23:0] s_id, logic [23:0] d_id, logic [23:0] f_ctl,
                                           logic [15:0] ox_id);
    if (f_ctl[23])
      return {d_id, s_id, ox_id};
    return {s_id, d_id, ox_id};
  endfunction

  function automatic logic [31:0] signature(logic [63:0] lun, logic [127:0] cdb, logic [31:0] fcp_dl,
                                            bit origin);
    logic [15:0] cdb_hash;
    cdb_hash = 16'h0000;
    for (int i = 0; i < 8; i++)
      cdb_hash = cdb_hash ^ cdb[i*16 +: 16];
    return lun[63:32] ^ lun[31:0] ^ {cdb_hash, 16'h0000} ^ fcp_dl ^ {origin, 31'h0};
  endfunction

  function automatic logic [7:0] pending_index(logic [31:0] sig);
    return sig[31:24] ^ sig[23:16] ^ sig[15:8] ^ sig[7:0];
  endfunction

  function automatic logic [5:0] bucket_of(logic [31:0] sig);
    logic [7:0] index;
    index = pending_index(sig);
    return index[5:0] ^ {4'b0000, index[7:6]};
  endfunction

  // Origin A is lanes 0 and 3, origin B lanes 1 and 2.
  function automatic bit lane_origin(int lane);
    return lane == 1 || lane == 2;
  endfunction

  // SOF_DELTA
  // Corrected EOF time less corrected SOF time. A negative difference reads 1023 like an
  // overflow, which a frame gets when its offset was lowered between the two words.
  function automatic int expected_sof_delta(real span_cycles, int sof_offset, int eof_offset);
    int delta;
    delta = int'(span_cycles + eof_offset - sof_offset + 0.5);
    if (delta < 0 || delta > 1023)
      return 1023;
    return delta;
  endfunction

  // LANES HELD OFF AFTER A PCLK RESET
  // From shortly after rst_pclk_n falls until the core accepts the WINDOW transfer of the
  // reload, every lane is off whatever CONTROL says, and a frame whose SOF falls in that
  // time gives no record. Times are SOF captures at the pin. Around the end of the hold
  // the SOF may or may not be taken, so those frames are optional.
  class ref_lane_hold;
    real from_ns = 1.0e15;
    real edge_ns = 1.0e15;  // first SOF that may be taken
    real until_ns = 1.0e15;  // first SOF that must be taken

    function void start(real t_ns);
      from_ns = t_ns;
      edge_ns = 1.0e15;
      until_ns = 1.0e15;
    endfunction

    function void end_between(real low_ns, real high_ns);
      edge_ns = low_ns;
      until_ns = high_ns;
    endfunction

    function bit discards(real sof_ns);
      return sof_ns >= from_ns && sof_ns < edge_ns;
    endfunction

    function bit uncertain(real sof_ns);
      return sof_ns >= edge_ns && sof_ns < until_ns;
    endfunction
  endclass

  // ONE FRAME AS IT ENDED ON A LANE
  class ref_frame;
    int lane = 0;
    int id = 0;
    int tag = 0;
    logic [31:0] words[$];       // header, payload and CRC as received
    real sof_ns = 0.0;  // capture of the SOF at the pin
    real eof_ns = 0.0;  // capture of the word that ended the frame
    bit ended_by_sof = 0;
    bit forced_truncation = 0;  // lane reset, disable or overflow inside the frame
    bit optional = 0;  // may never reach the parser
    bit loose = 0;  // end time and header not predictable
    bit any_damage = 0;  // cut where the error bits are not specified
    bit held = 0;  // SOF discarded while the lanes were held off: no record
    bit hold_edge = 0;  // SOF near the end of a hold: may be missing, never cut
    int sof_offset_low = -1;  // offsets in force at the SOF capture, -1 unknown
    int sof_offset_high = -1;
    longint eof_low = 0;  // window for the record's eof_time
    longint eof_high = 0;
    bit cut_known = 0;  // a cut at a known time may end this frame
    longint cut_low = 0;  // eof_time window of that cut
    longint cut_high = 0;
    int sof_delta = 0;
    int sof_slack = 0;
    bit code_error = 0;
    bit crc_error = 0;
    bit truncated = 0;
    bit damaged = 0;
    bit fcp_cmnd = 0;
    logic [7:0] r_ctl = 0;
    logic [23:0] d_id = 0;
    logic [23:0] s_id = 0;
    logic [7:0] type_code = 0;
    logic [23:0] f_ctl = 0;
    logic [7:0] seq_id = 0;
    logic [15:0] seq_cnt = 0;
    logic [15:0] ox_id = 0;
    logic [15:0] rx_id = 0;
    logic [63:0] lun = 0;
    logic [127:0] cdb = 0;
    logic [31:0] fcp_dl = 0;

    function logic [31:0] header_word(int index);
      if (index < words.size())
        return words[index];
      return 32'h0;
    endfunction

    function void decode();
      int count;
      count = words.size();
      truncated = forced_truncation || ended_by_sof || count < MIN_FRAME_WORDS || count > MAX_FRAME_WORDS;
      crc_error = count < 1 || crc32_words(words, count - 1) != words[count-1];
      damaged = truncated || code_error || crc_error;
      r_ctl = header_word(0) >> 24;
      d_id = header_word(0);
      s_id = header_word(1);
      type_code = header_word(2) >> 24;
      f_ctl = header_word(2);
      seq_id = header_word(3) >> 24;
      seq_cnt = header_word(3);
      ox_id = header_word(4) >> 16;
      rx_id = header_word(4);
      fcp_cmnd = !damaged && r_ctl == 8'h06 && type_code == 8'h08 && count - MIN_FRAME_WORDS >= 8;
      lun = '0;
      cdb = '0;
      fcp_dl = '0;
      if (fcp_cmnd) begin
        lun = {words[6], words[7]};
        cdb = {words[9], words[10], words[11], words[12]};
        fcp_dl = words[13];
      end
    endfunction

    function string describe();
      return $sformatf("lane %0d frame %0d (%0d words, r_ctl %02h, s_id %06h, d_id %06h, ox_id %04h, seq %02h/%0d)",
                       lane, id, words.size(), r_ctl, s_id, d_id, ox_id, seq_id, seq_cnt);
    endfunction
  endclass

  // FRAME RECOGNITION ON ONE LANE
  class ref_lane_parser;
    int lane = 0;
    int frame_count = 0;
    bit in_frame = 0;
    ref_frame current;
    ref_frame ended[$];

    function new(int lane_number);
      lane = lane_number;
    endfunction

    function void start(real t_ns, bit err, int tag);
      current = new();
      current.lane = lane;
      current.id = frame_count;
      current.tag = tag;
      current.sof_ns = t_ns;
      current.code_error = err;
      frame_count++;
      in_frame = 1;
    endfunction

    function void finish(real t_ns);
      current.eof_ns = t_ns;
      current.decode();
      ended.push_back(current);
      in_frame = 0;
    endfunction

    // One word captured at the pin. Ended frames are left in the queue ended.
    function void word(logic [31:0] data, logic [3:0] k, bit err, real t_ns, int tag);
      if (!in_frame) begin
        if (is_sof(data, k))
          start(t_ns, err, tag);
        return;
      end
      if (is_sof(data, k)) begin
        current.ended_by_sof = 1;
        finish(t_ns);
        start(t_ns, err, tag);
      end else if (is_eof(data, k)) begin
        current.code_error |= err;
        finish(t_ns);
      end else begin
        current.words.push_back(data);
        current.code_error |= err || k != 4'b0000;
      end
    endfunction

    // A reset or a disable of the lane cuts the frame in progress.
    function void cut(real t_ns);
      if (!in_frame)
        return;
      current.forced_truncation = 1;
      current.loose = 1;
      finish(t_ns);
    endfunction

    function void mark_gap();
      if (in_frame)
        current.forced_truncation = 1;
    endfunction

    function void clear();
      in_frame = 0;
    endfunction
  endclass

  // EXPECTED RECORD FLAGS
  class ref_result;
    bit fcp_cmnd = 0;
    bit crc_error = 0;
    bit code_error = 0;
    bit truncated = 0;
    bit out_of_order = 0;
    bit lost = 0;
    bit new_exchange = 0;
    bit evicted = 0;
    bit paired = 0;
    bit ambiguous = 0;
    bit peer_valid = 0;
    bit crc_free = 0;  // cut at a point the bench does not know
    logic [8:0] ctx_index = 0;
    logic [3:0] ctx_generation = 0;
    logic [5:0] bucket = 0;
    int slot = -1;  // entry stored or paired, -1 for none

    function logic [10:0] flags();
      return {fcp_cmnd, crc_error, code_error, truncated, out_of_order, lost, new_exchange,
              evicted, paired, ambiguous, peer_valid};
    endfunction
  endclass

  // CONTEXT ENGINES, CORRELATOR AND COUNTERS
  class xcor_ref_model;
    int unsigned window;

    bit ctx_valid[2][CTX_ENTRIES];
    logic [63:0] ctx_key[2][CTX_ENTRIES];
    logic [3:0] ctx_generation[2][CTX_ENTRIES];
    logic [15:0] ctx_rx_id[2][CTX_ENTRIES];
    logic [7:0] ctx_seq_id[2][CTX_ENTRIES];
    logic [15:0] ctx_expected[2][CTX_ENTRIES];
    bit ctx_peer_valid[2][CTX_ENTRIES];
    logic [8:0] ctx_peer_index[2][CTX_ENTRIES];
    logic [3:0] ctx_peer_generation[2][CTX_ENTRIES];
    logic [13:0] ctx_stamp[2][CTX_ENTRIES];  // EOF time bits 15:2 of the opening frame or last command

    // Entry {bucket, slot}. Times are whole corrected EOF times.
    bit pend_valid[PENDING_ENTRIES];
    bit pend_origin[PENDING_ENTRIES];
    bit pend_ambiguous[PENDING_ENTRIES];
    longint pend_time[PENDING_ENTRIES];
    logic [8:0] pend_ctx_index[PENDING_ENTRIES];
    logic [3:0] pend_ctx_generation[PENDING_ENTRIES];
    logic [31:0] pend_signature[PENDING_ENTRIES];

    int frames[4];
    int errors[4];
    int evictions[2];
    int peer_drops[2];
    int pairs = 0;
    int overwrites = 0;

    function new();
      reset();
    endfunction

    // The sweeps leave every entry invalid.
    function void reset();
      window = 15'h7FFF;
      for (int e = 0; e < 2; e++) begin
        for (int i = 0; i < CTX_ENTRIES; i++) begin
          ctx_valid[e][i] = 0;
          ctx_key[e][i] = '0;
          ctx_generation[e][i] = '0;
          ctx_rx_id[e][i] = '0;
          ctx_seq_id[e][i] = '0;
          ctx_expected[e][i] = '0;
          ctx_peer_valid[e][i] = 0;
          ctx_peer_index[e][i] = '0;
          ctx_peer_generation[e][i] = '0;
          ctx_stamp[e][i] = '0;
        end
        evictions[e] = 0;
        peer_drops[e] = 0;
      end
      for (int i = 0; i < PENDING_ENTRIES; i++) begin
        pend_valid[i] = 0;
        pend_ambiguous[i] = 0;
        pend_origin[i] = 0;
        pend_time[i] = 0;
      end
      for (int l = 0; l < 4; l++) begin
        frames[l] = 0;
        errors[l] = 0;
      end
      pairs = 0;
      overwrites = 0;
    endfunction

    function void clear_counters();
      for (int l = 0; l < 4; l++) begin
        frames[l] = 0;
        errors[l] = 0;
      end
      for (int e = 0; e < 2; e++) begin
        evictions[e] = 0;
        peer_drops[e] = 0;
      end
      pairs = 0;
      overwrites = 0;
    endfunction

    static function int saturate(int value);
      return value > 16'hFFFF ? 16'hFFFF : value;
    endfunction

    // PEER PORT
    // A dropped write returns 0. The caller sends the unlink of the other half. The stamp
    // keeps a write off an exchange that took the index after 16 misses brought the
    // generation round again.
    function bit peer_write(int engine, logic [8:0] index, logic [3:0] generation, logic [13:0] stamp,
                            logic [8:0] peer_index, logic [3:0] peer_generation);
      if (ctx_valid[engine][index] && ctx_generation[engine][index] == generation &&
          ctx_stamp[engine][index] == stamp) begin
        ctx_peer_valid[engine][index] = 1;
        ctx_peer_index[engine][index] = peer_index;
        ctx_peer_generation[engine][index] = peer_generation;
        return 1;
      end
      peer_drops[engine]++;
      return 0;
    endfunction

    function void unlink(int engine, logic [8:0] index, logic [3:0] generation,
                         logic [8:0] peer_index, logic [3:0] peer_generation);
      if (ctx_valid[engine][index] && ctx_generation[engine][index] == generation &&
          ctx_peer_valid[engine][index] && ctx_peer_index[engine][index] == peer_index &&
          ctx_peer_generation[engine][index] == peer_generation) begin
        ctx_peer_valid[engine][index] = 0;
      end
    endfunction

    // CONTEXT LOOKUP OF A CLEAN FRAME
    function void lookup(ref_frame f, longint eof_time, ref_result r);
      int engine;
      logic [63:0] key;
      logic [8:0] index;
      logic [3:0] old_generation;
      logic [15:0] ahead;
      engine = f.lane / 2;
      key = make_key(f.s_id, f.d_id, f.f_ctl, f.ox_id);
      index = ctx_index(key);
      if (ctx_valid[engine][index] && ctx_key[engine][index] == key) begin
        if (f.seq_id != ctx_seq_id[engine][index]) begin
          ctx_seq_id[engine][index] = f.seq_id;
          ctx_expected[engine][index] = f.seq_cnt + 16'd1;
        end else if (f.seq_cnt == ctx_expected[engine][index]) begin
          ctx_expected[engine][index] = f.seq_cnt + 16'd1;
        end else begin
          ahead = f.seq_cnt - ctx_expected[engine][index];
          if (ahead < 16'h8000) begin
            r.lost = 1;
            ctx_expected[engine][index] = f.seq_cnt + 16'd1;
          end else begin
            r.out_of_order = 1;
          end
        end
        if (f.rx_id != 16'hFFFF)
          ctx_rx_id[engine][index] = f.rx_id;
        if (f.fcp_cmnd)
          ctx_stamp[engine][index] = eof_time[15:2];
      end else begin
        old_generation = ctx_generation[engine][index];
        if (ctx_valid[engine][index]) begin
          r.evicted = 1;
          evictions[engine]++;
          if (ctx_peer_valid[engine][index])
            unlink(1 - engine, ctx_peer_index[engine][index], ctx_peer_generation[engine][index],
                   index, old_generation);
        end
        r.new_exchange = 1;
        ctx_valid[engine][index] = 1;
        ctx_key[engine][index] = key;
        ctx_generation[engine][index] = old_generation + 4'd1;
        ctx_rx_id[engine][index] = f.rx_id;
        ctx_seq_id[engine][index] = f.seq_id;
        ctx_expected[engine][index] = f.seq_cnt + 16'd1;
        ctx_peer_valid[engine][index] = 0;
        ctx_peer_index[engine][index] = '0;
        ctx_peer_generation[engine][index] = '0;
        ctx_stamp[engine][index] = eof_time[15:2];
      end
      r.peer_valid = ctx_peer_valid[engine][index];
      r.ctx_index = index;
      r.ctx_generation = ctx_generation[engine][index];
    endfunction

    // CORRELATOR
    // Ages run from the frame's EOF time, as in the correlator. The model has no
    // scrub: an entry past the window is neither live nor a candidate, which is
    // what a scrubbed entry is too, and scrub() frees the entries that the scrub
    // has freed for certain before the window changes.
    function longint entry_age(int entry, longint eof_time);
      return eof_time - pend_time[entry];
    endfunction

    function bit entry_live(int entry, longint eof_time);
      longint age;
      age = entry_age(entry, eof_time);
      return pend_valid[entry] && age >= -LIVE_AHEAD && age <= longint'(window);
    endfunction

    function bit entry_matches(int entry, logic [31:0] sig, bit origin);
      return pend_signature[entry] == sig && pend_origin[entry] == origin;
    endfunction

    function void scrub(longint now_time);
      for (int entry = 0; entry < PENDING_ENTRIES; entry++)
        if (pend_valid[entry] && now_time - pend_time[entry] > longint'(window) + SCRUB_SLACK + SCRUB_PASS)
          pend_valid[entry] = 0;
    endfunction

    function int live_entries(logic [31:0] sig, longint eof_time);
      int count;
      count = 0;
      for (int slot = 0; slot < BUCKET_SLOTS; slot++)
        count += entry_live(BUCKET_SLOTS * bucket_of(sig) + slot, eof_time);
      return count;
    endfunction

    // COMMIT OF A CLEAN FCP_CMND
    function void correlate(ref_frame f, longint eof_time, ref_result r);
      bit origin;
      bit twin;
      bit command_linked;
      bit copy_linked;
      logic [31:0] sig;
      int base;
      int entry;
      int candidates;
      longint age;
      longint oldest_age;
      int command_engine;
      int copy_engine;
      logic [13:0] command_stamp;
      origin = lane_origin(f.lane);
      sig = signature(f.lun, f.cdb, f.fcp_dl, origin);
      r.bucket = bucket_of(sig);
      base = BUCKET_SLOTS * r.bucket;
      entry = -1;
      oldest_age = 0;
      if (f.lane == 0 || f.lane == 2) begin
        // store: the lowest entry that is not live, else the oldest one
        twin = 0;
        for (int slot = 0; slot < BUCKET_SLOTS; slot++)
          twin |= entry_live(base + slot, eof_time) && entry_matches(base + slot, sig, origin);
        for (int slot = 0; slot < BUCKET_SLOTS && entry < 0; slot++)
          if (!entry_live(base + slot, eof_time))
            entry = base + slot;
        if (entry < 0) begin
          for (int slot = 0; slot < BUCKET_SLOTS; slot++) begin
            age = entry_age(base + slot, eof_time);
            if (entry < 0 || age > oldest_age) begin
              entry = base + slot;
              oldest_age = age;
            end
          end
          overwrites++;
          pend_ambiguous[entry] = 1;
        end else begin
          pend_ambiguous[entry] = twin;
        end
        r.slot = entry - base;
        pend_valid[entry] = 1;
        pend_origin[entry] = origin;
        pend_time[entry] = eof_time;
        pend_ctx_index[entry] = r.ctx_index;
        pend_ctx_generation[entry] = r.ctx_generation;
        pend_signature[entry] = sig;
      end else begin
        // lookup: the oldest live entry that matches, the lower slot on equal age
        candidates = 0;
        for (int slot = 0; slot < BUCKET_SLOTS; slot++) begin
          age = entry_age(base + slot, eof_time);
          if (entry_live(base + slot, eof_time) && entry_matches(base + slot, sig, origin)) begin
            candidates++;
            if (entry < 0 || age > oldest_age) begin
              entry = base + slot;
              oldest_age = age;
            end
          end
        end
        if (entry >= 0) begin
          r.slot = entry - base;
          pend_valid[entry] = 0;
          pairs++;
          r.paired = 1;
          r.ambiguous = pend_ambiguous[entry] || candidates > 1;
          command_engine = pend_origin[entry];
          copy_engine = f.lane / 2;
          command_stamp = pend_time[entry][15:2];
          command_linked = peer_write(command_engine, pend_ctx_index[entry], pend_ctx_generation[entry],
                                      command_stamp, r.ctx_index, r.ctx_generation);
          copy_linked = peer_write(copy_engine, r.ctx_index, r.ctx_generation, eof_time[15:2],
                                   pend_ctx_index[entry], pend_ctx_generation[entry]);
          // Both writes enter the peer ports in one cycle, so an unlink from a dropped write
          // always comes after the other engine's write.
          if (!command_linked)
            unlink(copy_engine, r.ctx_index, r.ctx_generation, pend_ctx_index[entry],
                   pend_ctx_generation[entry]);
          if (!copy_linked)
            unlink(command_engine, pend_ctx_index[entry], pend_ctx_generation[entry], r.ctx_index,
                   r.ctx_generation);
        end
      end
    endfunction

    // One frame, in record order, with the EOF time of its record.
    function ref_result process(ref_frame f, longint eof_time);
      ref_result r;
      r = new();
      frames[f.lane]++;
      r.crc_error = f.crc_error;
      r.code_error = f.code_error;
      r.truncated = f.truncated;
      r.crc_free = f.loose || f.words.size() == 0;
      if (f.damaged) begin
        errors[f.lane]++;
        return r;
      end
      lookup(f, eof_time, r);
      if (f.fcp_cmnd) begin
        r.fcp_cmnd = 1;
        correlate(f, eof_time, r);
      end
      return r;
    endfunction
  endclass

endpackage
