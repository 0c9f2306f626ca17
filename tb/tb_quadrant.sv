// ============================================================================
// tb_quadrant.sv : fabric quadrant model for one lane
// ============================================================================
`timescale 1ns/1ps

package tb_quadrant_pkg;

  import cfg_model_pkg::*;

  typedef struct packed {
    logic [31:0] data;
    logic [8:0]  frame;
    logic [5:0]  word;
    logic [31:0] due;
    logic [15:0] epoch;
  } answer_t;

  class tb_quadrant;

    int          lane;
    string       name;

    // Stored frames
    logic [31:0] memory  [FRAMES][WORDS];
    bit          written [FRAMES][WORDS];
    logic [31:0] corrupt [int];

    // Answer latency, in cycles after the request
    int          latency_min;
    int          latency_max;
    int          slow_from_word;
    int          slow_below_word;
    int          slow_min;
    int          slow_max;

    // Outstanding read-backs
    answer_t     pending [$];
    int          epoch;
    int          requests;
    int          answers;
    int          last_due;
    int          max_outstanding;

    // Read-back order
    bit          scrub_allowed;
    int          passes_left;
    int          next_frame;
    int          next_word;
    int          frames_answered;
    int          frame_start [FRAMES];

    // CRC of the frame being answered
    logic [15:0] answer_crc;
    int          answer_frame;
    int          answer_count;

    int          errors;

    function new(int lane_index, string port_name);
      lane = lane_index;
      name = port_name;
      for (int f = 0; f < FRAMES; f++)
        for (int w = 0; w < WORDS; w++) begin
          memory[f][w] = '0;
          written[f][w] = 0;
        end
      latency_min = 1;
      latency_max = 7;
      slow_from_word = WORDS;
      slow_below_word = 0;
      slow_min = 16;
      slow_max = 24;
      epoch = 0;
      max_outstanding = 0;
      errors = 0;
      scrub_allowed = 0;
      passes_left = 0;
      last_due = 0;
      core_reset();
    endfunction

    // Outstanding answers are still delivered after a reset, and the lane must ignore them.
    function void core_reset();
      epoch++;
      requests = 0;
      answers = 0;
      next_frame = 0;
      next_word = 0;
      frames_answered = 0;
      answer_count = 0;
      answer_crc = 16'hFFFF;
    endfunction

    function void fail(string text);
      $display("ERROR %s: %s", name, text);
      errors++;
    endfunction

    function void store(int f, int w, logic [31:0] data);
      memory[f][w] = data;
      written[f][w] = 1;
    endfunction

    function void set_corrupt(int f, int w, logic [31:0] mask);
      if (mask == '0)
        corrupt.delete(f * WORDS + w);
      else
        corrupt[f * WORDS + w] = mask;
    endfunction

    function logic [31:0] stored_word(int f, int w);
      logic [31:0] value;
      if (!written[f][w])
        return $urandom;
      value = memory[f][w];
      if (corrupt.exists(f * WORDS + w))
        value = value ^ corrupt[f * WORDS + w];
      return value;
    endfunction

    // A request seen in this cycle
    function void request(int cycle, int f, int w);
      answer_t item;
      int      latency;
      if (!scrub_allowed)
        fail($sformatf("read-back of frame %0d word %0d outside scrub", f, w));
      if (f != next_frame || w != next_word)
        fail($sformatf("read-back of frame %0d word %0d, expected frame %0d word %0d",
                       f, w, next_frame, next_word));
      if (w == 0)
        frame_start[f] = cycle;
      next_word = (w + 1) % WORDS;
      next_frame = (w == WORDS - 1) ? (f + 1) % FRAMES : f;
      if (f == FRAMES - 1 && w == WORDS - 1 && passes_left > 0) begin
        passes_left--;
        if (passes_left == 0)
          scrub_allowed = 0;
      end
      requests++;
      if (requests - answers > max_outstanding)
        max_outstanding = requests - answers;
      if (requests - answers > 8)
        fail($sformatf("%0d read-backs outstanding", requests - answers));
      if (w >= slow_from_word || w < slow_below_word)
        latency = $urandom_range(slow_max, slow_min);
      else
        latency = $urandom_range(latency_max, latency_min);
      item.due = 32'(cycle + latency);
      if (int'(item.due) <= last_due)
        item.due = 32'(last_due + 1);
      last_due = int'(item.due);
      item.frame = 9'(f);
      item.word = 6'(w);
      item.data = stored_word(f, w);
      item.epoch = 16'(epoch);
      pending.push_back(item);
    endfunction

    // Drives the answer of this cycle. Returns 1 when a frame of this epoch completes.
    function bit answer(int cycle, output logic valid, output logic [31:0] data,
                        output int done_frame, output logic [15:0] done_crc);
      answer_t item;
      valid = 0;
      data = $urandom;
      done_frame = -1;
      done_crc = 16'h0000;
      if (pending.size() == 0 || int'(pending[0].due) > cycle)
        return 0;
      item = pending.pop_front();
      valid = 1;
      data = item.data;
      if (int'(item.epoch) != epoch)
        return 0;
      answers++;
      if (item.word == 0) begin
        answer_crc = 16'hFFFF;
        answer_frame = int'(item.frame);
        answer_count = 0;
      end
      answer_crc = cfg_code::crc16_word(answer_crc, item.data);
      answer_count++;
      if (item.word == WORDS - 1) begin
        if (answer_count != WORDS || answer_frame != int'(item.frame))
          fail($sformatf("frame %0d answered with %0d words", item.frame, answer_count));
        frames_answered++;
        done_frame = int'(item.frame);
        done_crc = answer_crc;
        return 1;
      end
      return 0;
    endfunction

    function int outstanding();
      return requests - answers;
    endfunction

    // Moves the answers still pending to consecutive cycles from the given one on.
    function int retime_answers(int first_cycle);
      foreach (pending[i])
        pending[i].due = 32'(first_cycle + i);
      if (pending.size() != 0)
        last_due = first_cycle + pending.size() - 1;
      return pending.size();
    endfunction

  endclass

endpackage
