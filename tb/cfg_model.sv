// ============================================================================
// cfg_model.sv : reference model of the Upland-CFG controller
// ============================================================================
`timescale 1ns/1ps

package cfg_model_pkg;

  // --------------------------------------------------------------------------
  // Register map and record kinds
  // --------------------------------------------------------------------------
  localparam logic [6:0] NODE_ADDRESS  = 7'h10;

  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CTRL      = 8'h01;
  localparam logic [7:0] REG_STATUS    = 8'h02;
  localparam logic [7:0] REG_PASSES    = 8'h03;
  localparam logic [7:0] REG_LOG0      = 8'h04;
  localparam logic [7:0] REG_LOG1      = 8'h05;
  localparam logic [7:0] REG_LOG2      = 8'h06;
  localparam logic [7:0] REG_LOG3      = 8'h07;
  localparam logic [7:0] REG_LOG_CTRL  = 8'h08;
  localparam logic [7:0] REG_RESYNC_LO = 8'h10;
  localparam logic [7:0] REG_RESYNC_HI = 8'h11;
  localparam logic [7:0] REG_CORR_LO   = 8'h12;
  localparam logic [7:0] REG_CORR_HI   = 8'h13;
  localparam logic [7:0] REG_INJR_LANE = 8'h20;
  localparam logic [7:0] REG_INJR_BIT0 = 8'h21;
  localparam logic [7:0] REG_INJR_FRLO = 8'h24;
  localparam logic [7:0] REG_INJR_FRHI = 8'h25;
  localparam logic [7:0] REG_INJR_WORD = 8'h26;
  localparam logic [7:0] REG_INJR_CTRL = 8'h27;
  localparam logic [7:0] REG_HOLD_LANES = 8'h28;
  localparam logic [7:0] REG_HOLD_CYCLES = 8'h29;
  localparam logic [7:0] REG_INJB_MASK0 = 8'h30;
  localparam logic [7:0] REG_INJB_LANE = 8'h34;
  localparam logic [7:0] REG_INJB_FRLO = 8'h35;
  localparam logic [7:0] REG_INJB_FRHI = 8'h36;
  localparam logic [7:0] REG_INJB_CTRL = 8'h37;

  localparam logic [7:0] ID_VALUE      = 8'hC7;

  localparam logic [7:0] ST_OK         = 8'h01;
  localparam logic [7:0] ST_BUSY       = 8'h02;
  localparam logic [7:0] ST_NO_REPLY   = 8'h03;
  localparam logic [7:0] ST_UNMAPPED   = 8'h04;

  localparam int STATUS_INIT_DONE      = 0;
  localparam int STATUS_LOAD           = 1;
  localparam int STATUS_SCRUB          = 2;
  localparam int STATUS_PAUSED         = 3;
  localparam int STATUS_LOG_NONEMPTY   = 4;
  localparam int STATUS_LOG_OVERFLOW   = 5;
  localparam int STATUS_LANES_IDLE     = 6;

  localparam int KIND_MISMATCH         = 1;
  localparam int KIND_UNCORRECTABLE    = 2;
  localparam int KIND_CORRECTED        = 3;
  localparam int KIND_RESYNC           = 4;
  localparam int KIND_DISAGREE         = 5;

  localparam int FRAMES                = 512;
  localparam int WORDS                 = 64;
  localparam int LOG_DEPTH             = 16;
  localparam int BUFFER_DEPTH          = 22;
  localparam int STATE_W               = 64;
  localparam int ORDER_SLACK           = 64;

  typedef struct packed {
    logic [8:0]  frame;
    logic [5:0]  word;
    logic [31:0] data;
    logic [31:0] cycle;
  } frame_write_t;

  // A record whose frame field may take either of two values.
  typedef struct packed {
    logic [3:0] kind;
    logic [1:0] lane;
    logic [8:0] frame_a;
    logic [8:0] frame_b;
    logic [7:0] info;
    logic [31:0] cycle;
  } expected_record_t;

  // --------------------------------------------------------------------------
  // Frame, code and record arithmetic
  // --------------------------------------------------------------------------
  class cfg_code;

    // Packet header
    static function logic [31:0] header_word(logic [3:0] op, int count, int frame,
                                             logic [9:0] reserved = '0);
      return {op, reserved, 9'(count), 9'(frame)};
    endfunction

    // CRC-16, polynomial 0x1021, initial 0xFFFF, word taken from bit 31 down
    static function logic [15:0] crc16_bits(logic [15:0] crc, logic [31:0] value, int width);
      logic feedback;
      for (int i = width - 1; i >= 0; i--) begin
        feedback = crc[15] ^ value[i];
        crc = {crc[14:0], 1'b0};
        if (feedback)
          crc = crc ^ 16'h1021;
      end
      return crc;
    endfunction

    static function logic [15:0] crc16_word(logic [15:0] crc, logic [31:0] word);
      return crc16_bits(crc, word, 32);
    endfunction

    // Hsiao SEC-DED over 26 data bits
    static function int popcount6(logic [5:0] value);
      int n = 0;
      for (int i = 0; i < 6; i++)
        n += int'(value[i]);
      return n;
    endfunction

    // Columns follow their rule: weight 3 in increasing order, then weight 5.
    static logic [5:0] hsiao_table [26];
    static bit         hsiao_ready = 0;

    static function void hsiao_build();
      int seen = 0;
      for (int weight = 3; weight <= 5; weight += 2)
        for (int value = 0; value < 64; value++)
          if (popcount6(6'(value)) == weight) begin
            hsiao_table[seen] = 6'(value);
            seen++;
          end
      hsiao_ready = 1;
    endfunction

    static function logic [5:0] hsiao_column(int bit_index);
      if (!hsiao_ready)
        hsiao_build();
      return hsiao_table[bit_index];
    endfunction

    static function logic [5:0] hsiao_check(logic [25:0] data);
      logic [5:0] check = '0;
      if (!hsiao_ready)
        hsiao_build();
      for (int j = 0; j < 26; j++)
        if (data[j])
          check = check ^ hsiao_table[j];
      return check;
    endfunction

    static function logic [31:0] hsiao_encode(logic [25:0] data);
      return {hsiao_check(data), data};
    endfunction

    static function logic [5:0] hsiao_syndrome(logic [31:0] code);
      return hsiao_check(code[25:0]) ^ code[31:26];
    endfunction

    // Returns 0 clean, 1 corrected, 2 uncorrectable; data holds the corrected field.
    static function int hsiao_decode(logic [31:0] code, output logic [25:0] data,
                                     output logic [5:0] syndrome);
      syndrome = hsiao_syndrome(code);
      data = code[25:0];
      if (syndrome == 6'h00)
        return 0;
      if (popcount6(syndrome) % 2 == 0)
        return 2;
      for (int j = 0; j < 26; j++)
        if (hsiao_table[j] == syndrome)
          data[j] = ~data[j];
      return 1;
    endfunction

    // Bank entry and log record fields
    static function logic [25:0] entry_data(logic [15:0] crc, logic loaded, int mismatches);
      return {5'(mismatches), loaded, 4'b0000, crc};
    endfunction

    static function logic [31:0] log_record(int kind, int lane, int frame, logic [7:0] info);
      return {4'b0000, 4'(kind), 2'(lane), 9'(frame), 5'b00000, info};
    endfunction

    static function string record_text(logic [31:0] record);
      return $sformatf("kind %0d lane %0d frame %0d info 0x%02h (0x%08h)",
                       record[27:24], record[23:22], record[21:13], record[7:0], record);
    endfunction

    // Model self-test against published values
    static function int self_test();
      logic [7:0] digits [9] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
      logic [5:0] listed [26] = '{6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19, 6'h1A,
                                  6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C, 6'h31, 6'h32,
                                  6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B, 6'h3D, 6'h3E};
      logic [15:0] crc = 16'hFFFF;
      logic [31:0] code;
      logic [25:0] data;
      logic [5:0]  syndrome;
      int failures = 0;

      // CRC-16/CCITT-FALSE check value of "123456789"
      foreach (digits[i])
        crc = crc16_bits(crc, {24'h0, digits[i]}, 8);
      if (crc != 16'h29B1) begin
        $display("ERROR model: CRC-16 of the check string is 0x%04h, not 0x29B1", crc);
        failures++;
      end
      if (crc16_word(crc16_word(16'hFFFF, 32'h31323334), 32'h35363738) !=
          crc16_bits(crc16_bits(16'hFFFF, 32'h31323334, 32), 32'h35363738, 32)) begin
        $display("ERROR model: word CRC differs from bit CRC");
        failures++;
      end

      foreach (listed[j])
        if (hsiao_column(j) != listed[j]) begin
          $display("ERROR model: Hsiao column %0d is 0x%02h, not 0x%02h", j, hsiao_column(j), listed[j]);
          failures++;
        end

      // Every single error corrects, every double error is detected
      code = hsiao_encode(26'h2A5_5A3C);
      for (int i = 0; i < 32; i++) begin
        if (hsiao_decode(code ^ (32'h1 << i), data, syndrome) != 1 || data != code[25:0]) begin
          $display("ERROR model: single error in bit %0d not corrected", i);
          failures++;
        end
        for (int k = i + 1; k < 32; k++)
          if (hsiao_decode(code ^ (32'h1 << i) ^ (32'h1 << k), data, syndrome) != 2) begin
            $display("ERROR model: double error in bits %0d and %0d not detected", i, k);
            failures++;
          end
      end
      if (hsiao_encode(26'h0) != 32'h0) begin
        $display("ERROR model: the zero entry is not a code word");
        failures++;
      end
      return failures;
    endfunction

  endclass

  // --------------------------------------------------------------------------
  // Controller model
  // --------------------------------------------------------------------------
  class cfg_model;

    // Bank entries as stored, code word included
    logic [31:0] entry [4][FRAMES];

    // Lane packet interpreters
    bit          in_packet   [4];
    int          frames_left [4];
    int          frame       [4];
    int          word        [4];
    logic [15:0] crc         [4];
    frame_write_t writes [4][$];

    // Armed bank injection
    bit          bank_armed;
    int          bank_lane;
    int          bank_frame;
    logic [31:0] bank_mask;

    // Counters and scrub state
    int          resync_count [4];
    int          corr_count   [4];
    int          passes;
    bit          lane_pass_done [4];

    // Error log
    expected_record_t expected [$];
    logic [31:0]      received [$];

    int          errors;
    int          records_read;
    bit          show_notes;
    int          now;

    function new();
      errors = 0;
      records_read = 0;
      show_notes = 0;
      now = 0;
      core_reset();
    endfunction

    function void core_reset();
      for (int lane = 0; lane < 4; lane++) begin
        for (int f = 0; f < FRAMES; f++)
          entry[lane][f] = cfg_code::hsiao_encode(cfg_code::entry_data(16'h0000, 1'b0, 0));
        in_packet[lane] = 0;
        frames_left[lane] = 0;
        frame[lane] = 0;
        word[lane] = 0;
        crc[lane] = 16'hFFFF;
        writes[lane].delete();
        resync_count[lane] = 0;
        corr_count[lane] = 0;
        lane_pass_done[lane] = 0;
      end
      bank_armed = 0;
      passes = 0;
      expected.delete();
      received.delete();
    endfunction

    // ------------------------------------------------------------------
    // Load
    // ------------------------------------------------------------------
    function void accept(int lane, logic [31:0] value, int cycle);
      frame_write_t item;
      if (!in_packet[lane]) begin
        if (value[31:28] == 4'h1) begin
          in_packet[lane] = 1;
          frames_left[lane] = int'(value[17:9]) + 1;
          frame[lane] = int'(value[8:0]);
          word[lane] = 0;
          crc[lane] = 16'hFFFF;
        end
        return;
      end
      item.frame = 9'(frame[lane]);
      item.word = 6'(word[lane]);
      item.data = value;
      item.cycle = 32'(cycle);
      writes[lane].push_back(item);
      crc[lane] = cfg_code::crc16_word(crc[lane], value);
      word[lane]++;
      if (word[lane] == WORDS) begin
        write_entry(lane, frame[lane], cfg_code::hsiao_encode(cfg_code::entry_data(crc[lane], 1'b1, 0)));
        word[lane] = 0;
        crc[lane] = 16'hFFFF;
        frame[lane] = (frame[lane] + 1) % FRAMES;
        frames_left[lane]--;
        if (frames_left[lane] == 0)
          in_packet[lane] = 0;
      end
    endfunction

    function void write_entry(int lane, int f, logic [31:0] code);
      if (bank_armed && bank_lane == lane && bank_frame == f) begin
        code = code ^ bank_mask;
        bank_armed = 0;
      end
      entry[lane][f] = code;
    endfunction

    function void arm_bank(int lane, int f, logic [31:0] mask);
      bank_armed = 1;
      bank_lane = lane;
      bank_frame = f;
      bank_mask = mask;
    endfunction

    function bit lanes_idle();
      for (int lane = 0; lane < 4; lane++)
        if (in_packet[lane] || writes[lane].size() != 0)
          return 0;
      return 1;
    endfunction

    // ------------------------------------------------------------------
    // Scrub of one frame, given the CRC of the words read back
    // ------------------------------------------------------------------
    function void scrub_frame(int lane, int f, logic [15:0] readback_crc);
      logic [25:0] data;
      logic [5:0]  syndrome;
      int          result;
      int          mismatches;

      result = cfg_code::hsiao_decode(entry[lane][f], data, syndrome);
      if (result == 2) begin
        add_expected(KIND_UNCORRECTABLE, lane, f, f, {2'b00, syndrome});
        write_entry(lane, f, {cfg_code::hsiao_check(data) ^ 6'h03, data});
      end else begin
        if (result == 1) begin
          add_expected(KIND_CORRECTED, lane, f, f, {2'b00, syndrome});
          if (corr_count[lane] < 16'hFFFF)
            corr_count[lane]++;
        end
        mismatches = int'(data[25:21]);
        if (data[20] && data[15:0] != readback_crc) begin
          if (mismatches < 31)
            mismatches++;
          add_expected(KIND_MISMATCH, lane, f, f, 8'(mismatches));
        end
        write_entry(lane, f, cfg_code::hsiao_encode({5'(mismatches), data[20:0]}));
      end

      if (f == FRAMES - 1) begin
        lane_pass_done[lane] = 1;
        if (lane_pass_done[0] && lane_pass_done[1] && lane_pass_done[2] && lane_pass_done[3]) begin
          passes++;
          for (int i = 0; i < 4; i++)
            lane_pass_done[i] = 0;
        end
      end
    endfunction

    function logic [15:0] golden_crc(int lane, int f);
      return entry[lane][f][15:0];
    endfunction

    // ------------------------------------------------------------------
    // Replica events
    // ------------------------------------------------------------------
    // An event left out of the record list is checked by its mask alone.
    function void expect_replica_event(int lane, int frame_a, int frame_b, logic [2:0] mask,
                                       bit listed = 1);
      if (listed)
        add_expected(mask == 3'b111 ? KIND_DISAGREE : KIND_RESYNC, lane, frame_a, frame_b,
                     {5'b00000, mask});
      if (resync_count[lane] < 16'hFFFF)
        resync_count[lane]++;
    endfunction

    // ------------------------------------------------------------------
    // Error log as a multiset
    // ------------------------------------------------------------------
    function void add_expected(int kind, int lane, int frame_a, int frame_b, logic [7:0] info);
      expected_record_t item;
      item.kind = 4'(kind);
      item.lane = 2'(lane);
      item.frame_a = 9'(frame_a);
      item.frame_b = 9'(frame_b);
      item.info = info;
      item.cycle = 32'(now);
      expected.push_back(item);
    endfunction

    function void add_received(logic [31:0] record);
      received.push_back(record);
      records_read++;
    endfunction

    // Received records are taken in log order, each by the earliest expected record that
    // fits, exact frames first. Records of events more than ORDER_SLACK cycles apart must
    // leave the log in event order.
    function int match_log(bit complete, output string report);
      int  owner [];
      bit  used [];
      int  problems = 0;
      int  hit;

      report = "";
      owner = new[received.size()];
      used = new[expected.size()];
      foreach (owner[r])
        owner[r] = -1;
      for (int pass = 0; pass < 2; pass++)
        foreach (received[r]) begin
          if (owner[r] >= 0)
            continue;
          hit = -1;
          for (int e = 0; e < expected.size() && hit < 0; e++)
            if (!used[e] && (pass == 1 || expected[e].frame_a == expected[e].frame_b) &&
                fits(received[r], expected[e]))
              hit = e;
          if (hit >= 0) begin
            if (show_notes && expected[hit].frame_a != expected[hit].frame_b)
              $display("NOTE record %s matched frames %0d or %0d", cfg_code::record_text(received[r]),
                       expected[hit].frame_a, expected[hit].frame_b);
            used[hit] = 1;
            owner[r] = hit;
          end
        end

      foreach (received[r])
        if (owner[r] < 0) begin
          problems++;
          report = {report, $sformatf("\n  unexpected record %s", cfg_code::record_text(received[r]))};
        end else
          for (int later = r + 1; later < received.size(); later++)
            if (owner[later] >= 0 &&
                expected[owner[later]].cycle + ORDER_SLACK < expected[owner[r]].cycle) begin
              problems++;
              report = {report, $sformatf("\n  record %s left the log before the older %s",
                                          cfg_code::record_text(received[r]),
                                          cfg_code::record_text(received[later]))};
            end
      if (complete)
        foreach (expected[e])
          if (!used[e]) begin
            problems++;
            report = {report, $sformatf("\n  missing record kind %0d lane %0d frame %0d/%0d info 0x%02h",
                                        expected[e].kind, expected[e].lane, expected[e].frame_a,
                                        expected[e].frame_b, expected[e].info)};
          end
      return problems;
    endfunction

    function bit fits(logic [31:0] record, expected_record_t item);
      return record[31:28] == 4'b0000 && record[12:8] == 5'b00000 &&
             record[27:24] == item.kind && record[23:22] == item.lane && record[7:0] == item.info &&
             (record[21:13] == item.frame_a || record[21:13] == item.frame_b);
    endfunction

    // The latest expected record of the kind, lane and frame, taken out when the log dropped it
    function void forget_expected(int kind, int lane, int frame);
      for (int e = expected.size() - 1; e >= 0; e--)
        if (expected[e].kind == 4'(kind) && expected[e].lane == 2'(lane) && expected[e].frame_a == 9'(frame)) begin
          expected.delete(e);
          return;
        end
    endfunction

    function void clear_log();
      expected.delete();
      received.delete();
    endfunction

  endclass

endpackage
