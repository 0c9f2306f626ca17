// ============================================================================
// tb_ring.sv : register ring monitor, node latency and pass-through
// ============================================================================
`timescale 1ns/1ps

package tb_ring_pkg;

  import cfg_model_pkg::*;

  localparam int HISTORY = 256;
  localparam int NODE_LATENCY = 8;

  class tb_ring_monitor;

    // Input side, per ring cycle
    bit          in_recorded [HISTORY];
    bit          in_taken    [HISTORY];
    bit          in_maybe    [HISTORY];
    bit          in_eligible [HISTORY];
    logic [7:0]  in_data     [HISTORY];
    bit          in_valid    [HISTORY];

    // Output side, per ring cycle
    bit          out_valid   [HISTORY];
    logic [7:0]  out_data    [HISTORY];

    int          release_cycle;
    int          assert_cycle;
    bit          assert_between;
    bit          enabled;
    int          errors;
    int          passed_bytes;
    int          replies;

    function new();
      for (int i = 0; i < HISTORY; i++) begin
        in_recorded[i] = 0;
        in_taken[i] = 0;
        in_maybe[i] = 0;
        in_eligible[i] = 0;
        in_valid[i] = 0;
        in_data[i] = '0;
        out_valid[i] = 0;
        out_data[i] = '0;
      end
      release_cycle = -1000;
      assert_cycle = 0;
      assert_between = 0;
      enabled = 0;
      errors = 0;
      passed_bytes = 0;
      replies = 0;
    endfunction

    function void fail(int cycle, string text);
      $display("ERROR ring cycle %0d: %s", cycle, text);
      errors++;
    endfunction

    function void note_assert(int cycle);
      assert_cycle = cycle;
      assert_between = 0;
    endfunction

    // A reset asserted after the falling edge of this cycle and before the next one already
    // clears the output that the next falling edge samples.
    function void note_assert_between(int cycle);
      assert_cycle = cycle + 1;
      assert_between = 1;
    endfunction

    function void note_release(int cycle);
      release_cycle = cycle;
      enabled = 1;
    endfunction

    // The node takes its first byte at the third rising edge after the release, and a run
    // already under way at that edge is a lost message that may or may not be passed on.
    function void record_input(int cycle, logic valid, logic [7:0] data, logic reset_n);
      int slot = cycle % HISTORY;
      int previous = (cycle + HISTORY - 1) % HISTORY;
      bit eligible = reset_n && (cycle - release_cycle >= 2);
      in_recorded[slot] = 1;
      in_eligible[slot] = eligible;
      in_valid[slot] = valid;
      in_data[slot] = data;
      in_maybe[slot] = eligible && valid &&
                       (in_maybe[previous] || (cycle - release_cycle == 2 && in_valid[previous]));
      in_taken[slot] = eligible && valid && !in_maybe[slot];
    endfunction

    function bit taken_at(int cycle);
      return cycle >= 0 && in_recorded[cycle % HISTORY] && in_taken[cycle % HISTORY];
    endfunction

    // Compares the byte that leaves in this cycle with the one that entered 8 cycles before.
    function void observe(int cycle, logic valid, logic [7:0] data);
      int  source = cycle - NODE_LATENCY;
      int  slot = source % HISTORY;
      int  position;
      int  start;
      bit  expect_valid;
      bit  own_message;
      bit  lost;

      out_valid[cycle % HISTORY] = valid;
      out_data[cycle % HISTORY] = data;
      if (!enabled || source < 0 || !in_recorded[slot])
        return;

      lost = assert_cycle > source && assert_cycle <= cycle - (assert_between ? 0 : 1);
      expect_valid = in_taken[slot] && !lost;

      if (in_maybe[slot] && !lost) begin
        if (valid && data !== in_data[slot])
          fail(cycle, $sformatf("byte of a lost message changed from 0x%02h to 0x%02h",
                                in_data[slot], data));
        return;
      end
      if (valid !== expect_valid) begin
        fail(cycle, $sformatf("ring_out_valid is %0b, expected %0b (input cycle %0d)",
                              valid, expect_valid, source));
        return;
      end
      // Idle cycles carry their data through as well.
      if (!valid) begin
        if (in_eligible[slot] && !lost && data !== in_data[slot])
          fail(cycle, $sformatf("idle byte changed from 0x%02h to 0x%02h", in_data[slot], data));
        return;
      end

      position = 0;
      while (position < 5 && taken_at(source - position - 1))
        position++;
      start = source - position;
      own_message = position < 4 && taken_at(start + 3) && !taken_at(start + 4) &&
                    in_data[start % HISTORY][6:0] == NODE_ADDRESS;

      if (own_message && position == 3) begin
        replies++;
        return;
      end
      if (own_message && position == 2 && !in_data[start % HISTORY][7])
        return;
      if (data !== in_data[slot])
        fail(cycle, $sformatf("byte %0d of a run changed from 0x%02h to 0x%02h",
                              position, in_data[slot], data));
      else if (!own_message)
        passed_bytes++;
    endfunction

    function logic [7:0] sent_data(int cycle);
      return in_data[cycle % HISTORY];
    endfunction

    function bit reply_valid(int cycle);
      return out_valid[cycle % HISTORY];
    endfunction

    function logic [7:0] reply_data(int cycle);
      return out_data[cycle % HISTORY];
    endfunction

  endclass

endpackage
