// ============================================================================
// tb_env.sv : port agents, scoreboard and runs of the testbench
// ============================================================================
`timescale 1ns/1ps

package tb_env_pkg;

  import cfg_model_pkg::*;
  import tb_quadrant_pkg::*;
  import tb_ring_pkg::*;

  // Minimum reset lengths, in rising edges of each reset's own clock
  localparam int CORE_RESET_EDGES = 4;
  localparam int RING_RESET_EDGES = 4;

  // Done flag in a replica's state vector
  localparam int DONE_BIT = 58;

  // Core cycles from the one in which the ring side raises its request to the one in which
  // the core performs the access: two synchronizer flops, then the access start register.
  localparam int REQUEST_TO_ACCESS = 3;

  // Core cycles from the answer of the last read-back word of a pass, given to every lane in
  // one cycle, to the cycle in which the sequencer sees the pass end. The lanes then take
  // their slots for frame 511 in four successive cycles, so the slot counter does not matter.
  localparam int ANSWER_TO_PASS_END = 15;

  // Core cycles from the frame write of a frame's last word at the quadrant port to the bank
  // write of its entry, when the lane's bank slot comes at once.
  localparam int LAST_WORD_TO_ENTRY_WRITE = 3;

  // Bank slot counter in the cycle in which str_ready is first seen high after a core reset.
  // It counts the bank logic's clock, which runs through the initialization and is stopped in
  // idle mode, so the value holds only until the gates first close again.
  localparam int SLOT_AT_FIRST_READY = 1;

  typedef struct packed {
    logic        valid;
    logic [7:0]  data;
    logic [15:0] tag;
  } ring_slot_t;

  class tb_env;

    virtual tb_ports vif;

    // ========================================================================
    // Run options and agents
    // ========================================================================
    string          test_name;
    int             seed;
    int             max_errors;
    real            period_ns;
    real            deadline_ns;
    int             workload_latency;
    int             workload_latency_min;
    bit             trace;

    cfg_model       model;
    tb_quadrant     quadrant [4];
    tb_ring_monitor ring;

    int             errors;
    bit             finished;
    int             core_cycle;
    int             ring_cycle;
    event           core_tick;
    event           ring_tick;
    real            core_step_ns;
    real            core_period_seen;
    int             waits_checked [2];

    // Resets, applied by the clock processes after their samples
    logic           core_reset_request;
    logic           ring_reset_request;
    bit             core_checks;
    int             core_release_cycle;
    real            core_release_ns;
    real            core_assert_ns;
    real            ring_step_ns;
    real            ring_period_seen;
    real            ring_assert_ns;
    int             reset_count [2];
    int             reset_shortest [2];

    // Stream source
    logic [127:0]   stream [$];
    logic [31:0]    lane_words [4][$];
    bit             stream_enable;
    bit             ready_forbidden;
    int             accepted_words;
    int             first_accept_cycle;
    int             last_accept_cycle;
    int             ready_low_cycles;
    bit             count_ready_low;
    int             ready_rise_cycle;
    int             first_ready_cycle;
    bit             first_load;
    int             gap_after;
    int             gap_cycles;
    int             gap_left;
    bit             load_after_pass;
    bit             scrub_after_load;

    // Frame writes
    int             fw_seen [4];
    int             fw_gap [4];
    int             fw_longest_gap [4];
    int             fw_last_cycle [4];
    int             fw_latency;
    bit             latency_check;

    // Scrub and pause
    int             scrub_first_request;
    int             scrub_last_answer;
    bit             freeze_request;
    bit             frozen;
    logic [63:0]    frozen_ports [4];
    int             freezes;

    // Armed replica injection, as the bench knows it
    bit             injection_armed;
    int             injection_lane;
    int             injection_frame;
    int             injection_word;
    bit             injection_header;
    bit             injection_scrub;
    int             injection_count;
    logic [2:0]     injection_mask;
    int             injection_hits;
    bit             masks_only;
    logic [2:0]     mask_queue [$];

    // Ring master
    ring_slot_t     ring_schedule [$];
    int             header_cycle [int];
    int             next_tag;
    int             last_access_header;
    int             ring_spacing;
    int             written [int];
    int             resync_latched [4];

    function new(virtual tb_ports ports, string test, int run_seed, int error_limit, real period);
      vif = ports;
      test_name = test;
      seed = run_seed;
      max_errors = error_limit;
      period_ns = period;
      deadline_ns = 2.0e6;
      model = new();
      ring = new();
      for (int lane = 0; lane < 4; lane++)
        quadrant[lane] = new(lane, $sformatf("quadrant %0d", lane));
      errors = 0;
      finished = 0;
      core_cycle = 0;
      ring_cycle = 0;
      core_step_ns = 0.0;
      core_period_seen = period;
      waits_checked = '{0, 0};
      core_reset_request = 1'b0;
      ring_reset_request = 1'b0;
      core_checks = 0;
      core_release_cycle = 0;
      core_release_ns = 0.0;
      core_assert_ns = 0.0;
      ring_step_ns = 0.0;
      ring_period_seen = 50.0;
      ring_assert_ns = 0.0;
      reset_count = '{0, 0};
      reset_shortest = '{0, 0};
      stream_enable = 1;
      ready_forbidden = 1;
      accepted_words = 0;
      first_accept_cycle = 0;
      last_accept_cycle = 0;
      ready_low_cycles = 0;
      count_ready_low = 0;
      ready_rise_cycle = -1;
      first_ready_cycle = -1;
      first_load = 1;
      gap_after = -1;
      gap_cycles = 0;
      gap_left = 0;
      load_after_pass = 0;
      scrub_after_load = 0;
      for (int lane = 0; lane < 4; lane++) begin
        fw_seen[lane] = 0;
        fw_gap[lane] = 0;
        fw_longest_gap[lane] = 0;
        fw_last_cycle[lane] = 0;
      end
      fw_latency = -1;
      latency_check = 1;
      scrub_first_request = -1;
      scrub_last_answer = 0;
      freeze_request = 0;
      frozen = 0;
      freezes = 0;
      injection_armed = 0;
      injection_hits = 0;
      masks_only = 0;
      next_tag = 1;
      last_access_header = -100;
      ring_spacing = 12;
      if (!$value$plusargs("latency=%d", workload_latency))
        workload_latency = 5;
      trace = $test$plusargs("trace");
      if (!$value$plusargs("latency_min=%d", workload_latency_min))
        workload_latency_min = 1;
    endfunction

    // ========================================================================
    // Failure reporting
    // ========================================================================
    // The simulator ends only after the current time step, so nothing is printed after
    // the verdict.
    function void finish(string verdict);
      if (finished)
        return;
      finished = 1;
      $display("%s", verdict);
      $finish;
    endfunction

    function void fail(string text);
      if (finished)
        return;
      errors++;
      $display("ERROR %0t core cycle %0d ring cycle %0d: %s", $realtime, core_cycle, ring_cycle, text);
      if (errors + agent_errors() >= max_errors)
        finish($sformatf("BENCH FAIL %s: %s", test_name, text));
    endfunction

    function string state_text();
      string text;
      text = $sformatf("core cycle %0d, ring cycle %0d, %0d stream words queued, scrub at", core_cycle,
                       ring_cycle, stream.size());
      for (int lane = 0; lane < 4; lane++)
        text = {text, $sformatf(" %0d/%0d", quadrant[lane].next_frame, quadrant[lane].next_word)};
      text = {text, $sformatf(", %0d passes, injection armed %0b", model.passes, injection_armed)};
      return text;
    endfunction

    function int agent_errors();
      int total = model.errors + ring.errors;
      for (int lane = 0; lane < 4; lane++)
        total += quadrant[lane].errors;
      return total;
    endfunction

    function void check_agents();
      if (agent_errors() > 0 && errors + agent_errors() >= max_errors)
        finish($sformatf("BENCH FAIL %s: %0d errors in the port agents", test_name, agent_errors()));
    endfunction

    // ========================================================================
    // Core clock step: samples in the middle of each cycle, then drives
    // ========================================================================
    function void core_step();
      logic         valid;
      logic [31:0]  data;
      int           done_frame;
      logic [15:0]  done_crc;
      frame_write_t item;
      logic [127:0] word;

      core_cycle++;
      model.now = core_cycle;

      // Stream: a word moves in every cycle with valid and ready high
      if (core_checks && vif.str_ready && ready_forbidden)
        fail("str_ready is high while the stream must not be accepted");
      if (count_ready_low && !vif.str_ready && stream.size() != 0)
        ready_low_cycles++;
      if (vif.str_ready && ready_rise_cycle < 0)
        ready_rise_cycle = core_cycle;
      if (vif.str_ready && first_ready_cycle < 0)
        first_ready_cycle = core_cycle;
      // While str_ready is low in a load the source offers garbage, which must not be taken.
      if (gap_left > 0) begin
        gap_left--;
        vif.str_valid = 1'b0;
        vif.str_data = {$urandom, $urandom, $urandom, $urandom};
      end else if (stream_enable && stream.size() != 0 && !vif.str_ready && !ready_forbidden) begin
        vif.str_valid = 1'($urandom);
        vif.str_data = {$urandom, $urandom, $urandom, $urandom};
      end else if (stream_enable && stream.size() != 0) begin
        word = stream[0];
        vif.str_valid = 1'b1;
        vif.str_data = word;
        if (vif.str_ready && vif.rst_n) begin
          void'(stream.pop_front());
          for (int lane = 0; lane < 4; lane++)
            check_header_trigger(lane, word[32 * lane +: 32]);
          for (int lane = 0; lane < 4; lane++)
            model.accept(lane, word[32 * lane +: 32], core_cycle);
          if (accepted_words == 0)
            first_accept_cycle = core_cycle;
          last_accept_cycle = core_cycle;
          accepted_words++;
          if (accepted_words == gap_after)
            gap_left = gap_cycles;
        end
      end else begin
        vif.str_valid = 1'b0;
        vif.str_data = {$urandom, $urandom, $urandom, $urandom};
      end

      for (int lane = 0; lane < 4; lane++) begin

        // Frame writes against the model
        if (core_checks && vif.fw_valid[lane]) begin
          if (model.writes[lane].size() == 0)
            fail($sformatf("lane %0d wrote frame %0d word %0d with no word expected",
                           lane, vif.fw_addr[lane], vif.fw_word[lane]));
          else begin
            item = model.writes[lane].pop_front();
            if (vif.fw_addr[lane] !== item.frame || vif.fw_word[lane] !== item.word ||
                vif.fw_data[lane] !== item.data)
              fail($sformatf("lane %0d wrote frame %0d word %0d data 0x%08h, expected frame %0d word %0d data 0x%08h",
                             lane, vif.fw_addr[lane], vif.fw_word[lane], vif.fw_data[lane],
                             item.frame, item.word, item.data));
            if (fw_latency < 0) begin
              fw_latency = core_cycle - int'(item.cycle);
              $display("NOTE frame-write latency %0d cycles from acceptance", fw_latency);
            end else if (latency_check && core_cycle - int'(item.cycle) != fw_latency)
              fail($sformatf("lane %0d frame-write latency %0d cycles, earlier %0d",
                             lane, core_cycle - int'(item.cycle), fw_latency));
            quadrant[lane].store(int'(item.frame), int'(item.word), item.data);
            check_data_trigger(lane, int'(item.frame), int'(item.word));
            fw_seen[lane]++;
          end
        end

        if (vif.fw_valid[lane]) begin
          fw_gap[lane] = 0;
          fw_last_cycle[lane] = core_cycle;
        end else begin
          fw_gap[lane]++;
          if (fw_gap[lane] > fw_longest_gap[lane])
            fw_longest_gap[lane] = fw_gap[lane];
        end

        // Read-back requests, then the answer of this cycle
        if (core_checks && vif.rb_req[lane]) begin
          if (!model.lanes_idle())
            fail($sformatf("lane %0d read back frame %0d before every lane ended its load",
                           lane, vif.rb_addr[lane]));
          if (scrub_first_request < 0)
            scrub_first_request = core_cycle;
          check_scrub_trigger(lane, int'(vif.rb_addr[lane]), int'(vif.rb_word[lane]));
          quadrant[lane].request(core_cycle, int'(vif.rb_addr[lane]), int'(vif.rb_word[lane]));
        end
        if (quadrant[lane].answer(core_cycle, valid, data, done_frame, done_crc)) begin
          model.scrub_frame(lane, done_frame, done_crc);
          if (done_frame == FRAMES - 1)
            scrub_last_answer = core_cycle;
        end
        if (load_after_pass && lane == 3 && !quadrant[0].scrub_allowed && !quadrant[1].scrub_allowed &&
            !quadrant[2].scrub_allowed && !quadrant[3].scrub_allowed && quadrant[0].outstanding() == 0 &&
            quadrant[1].outstanding() == 0 && quadrant[2].outstanding() == 0 && quadrant[3].outstanding() == 0) begin
          load_after_pass = 0;
          ready_forbidden = 0;
        end
        vif.rb_valid[lane] = valid;
        vif.rb_data[lane] = data;

        // Nothing at a quadrant port moves while the lanes are paused
        if (frozen && core_checks && quadrant_ports(lane) !== frozen_ports[lane])
          fail($sformatf("lane %0d quadrant port moved while paused", lane));
      end

      if (freeze_request) begin
        freeze_request = 0;
        frozen = 1;
        freezes++;
        for (int lane = 0; lane < 4; lane++) begin
          frozen_ports[lane] = quadrant_ports(lane);
          if (quadrant[lane].outstanding() != 0)
            fail($sformatf("lane %0d paused with %0d read-backs outstanding",
                           lane, quadrant[lane].outstanding()));
          if (quadrant[lane].scrub_allowed && quadrant[lane].next_word != 0)
            fail($sformatf("lane %0d paused inside frame %0d at word %0d",
                           lane, quadrant[lane].next_frame, quadrant[lane].next_word));
        end
      end

      // Core reset, asserted and released in the middle of a cycle
      if (core_reset_request !== vif.rst_n) begin
        vif.rst_n = core_reset_request;
        if (!vif.rst_n) begin
          core_assert_ns = $realtime;
          apply_core_reset();
        end else begin
          core_release_cycle = core_cycle;
          core_release_ns = $realtime;
        end
      end
      if (!core_checks && vif.rst_n && core_release_cycle > 0 && core_cycle - core_release_cycle >= 2)
        core_checks = 1;

      check_agents();
      if (core_step_ns > 0.0)
        core_period_seen = $realtime - core_step_ns;
      core_step_ns = $realtime;
      -> core_tick;
    endfunction

    // Called 1 ns after each assertion: the resets act asynchronously.
    function void check_core_in_reset();
      if (vif.rst_n)
        return;
      if (vif.str_ready !== 1'b0)
        fail("str_ready is not low at once when rst_n falls");
      for (int lane = 0; lane < 4; lane++)
        if (vif.fw_valid[lane] !== 1'b0 || vif.rb_req[lane] !== 1'b0)
          fail($sformatf("lane %0d quadrant port is not idle at once when rst_n falls", lane));
    endfunction

    function void check_ring_in_reset();
      if (!vif.ring_rst_n && vif.ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low at once when ring_rst_n falls");
    endfunction

    // Called at each release with the rising edges of the reset's own clock that it spanned.
    function void check_reset_length(bit ring_domain, int edges);
      string reset = "rst_n";
      string clock = "clk";
      int    minimum = CORE_RESET_EDGES;
      if (ring_domain) begin
        reset = "ring_rst_n";
        clock = "ring_clk";
        minimum = RING_RESET_EDGES;
      end
      if (reset_count[ring_domain] == 0 || edges < reset_shortest[ring_domain])
        reset_shortest[ring_domain] = edges;
      reset_count[ring_domain]++;
      if (edges < minimum)
        fail($sformatf("%s was held low for %0d rising edges of %s, shorter than the minimum of %0d",
                       reset, edges, clock, minimum));
    endfunction

    function logic [63:0] quadrant_ports(int lane);
      return {vif.fw_valid[lane], vif.fw_addr[lane], vif.fw_word[lane], vif.fw_data[lane],
              vif.rb_req[lane], vif.rb_addr[lane], vif.rb_word[lane]};
    endfunction

    // A core reset empties the design, so the bench forgets what was in flight.
    function void apply_core_reset();
      model.core_reset();
      for (int lane = 0; lane < 4; lane++) begin
        quadrant[lane].core_reset();
        quadrant[lane].scrub_allowed = 0;
      end
      stream.delete();
      ready_forbidden = 1;
      first_ready_cycle = -1;
      first_load = 1;
      load_after_pass = 0;
      scrub_after_load = 0;
      injection_armed = 0;
      mask_queue.delete();
      written.delete();
      gap_left = 0;
      frozen = 0;
    endfunction

    // ========================================================================
    // Replica injection triggers
    // ========================================================================
    // A record gives the voted frame address of the cycle after the injected cycle. In a
    // load that is the frame of the next word, so an upset at word 63 reports the next
    // frame. For a header and in scrub mode it is not specified, so near a frame boundary
    // either neighbour is taken, and a header may report the address register before the
    // header loads it.
    function void expect_injection_events(int frame, int word, int address = frame);
      int position;
      int frame_a;
      int frame_b;
      for (int i = 0; i <= injection_count; i++) begin
        position = word + i;
        frame_a = frame;
        frame_b = frame;
        if (injection_header)
          frame_a = address;
        else if (!injection_scrub && position >= WORDS - 1) begin
          frame_a = (frame + 1) % FRAMES;
          frame_b = frame_a;
        end else if (injection_scrub && position >= WORDS - 3)
          frame_b = (frame + 1) % FRAMES;
        model.expect_replica_event(injection_lane, frame_a, frame_b, injection_mask, !masks_only);
        if (masks_only)
          mask_queue.push_back(injection_mask);
      end
      injection_armed = 0;
      injection_hits++;
    endfunction

    function void check_data_trigger(int lane, int frame, int word);
      if (injection_armed && !injection_header && !injection_scrub && lane == injection_lane &&
          frame == injection_frame && word == injection_word)
        expect_injection_events(frame, word);
    endfunction

    function void check_scrub_trigger(int lane, int frame, int word);
      if (injection_armed && injection_scrub && lane == injection_lane &&
          frame == injection_frame && word == injection_word)
        expect_injection_events(frame, word);
    endfunction

    function void check_header_trigger(int lane, logic [31:0] value);
      if (injection_armed && injection_header && lane == injection_lane && !model.in_packet[lane] &&
          value[31:28] == 4'h1 && int'(value[8:0]) == injection_frame)
        expect_injection_events(injection_frame, 0, model.frame[lane]);
    endfunction

    // ========================================================================
    // Ring clock step
    // ========================================================================
    function void ring_step();
      ring_slot_t slot;
      ring_cycle++;
      if (ring_step_ns > 0.0)
        ring_period_seen = $realtime - ring_step_ns;
      ring_step_ns = $realtime;
      ring.observe(ring_cycle, vif.ring_out_valid, vif.ring_out_data);

      if (ring_reset_request !== vif.ring_rst_n) begin
        vif.ring_rst_n = ring_reset_request;
        if (!vif.ring_rst_n)
          ring.note_assert(ring_cycle);
        else
          ring.note_release(ring_cycle);
      end

      if (ring_schedule.size() != 0) begin
        slot = ring_schedule.pop_front();
        vif.ring_in_valid = slot.valid;
        vif.ring_in_data = slot.valid ? slot.data : 8'($urandom);
        if (slot.tag != 0)
          header_cycle[int'(slot.tag)] = ring_cycle;
      end else begin
        vif.ring_in_valid = 1'b0;
        vif.ring_in_data = 8'($urandom);
      end
      ring.record_input(ring_cycle, vif.ring_in_valid, vif.ring_in_data, vif.ring_rst_n);
      -> ring_tick;
    endfunction

    // ========================================================================
    // Waiting
    // ========================================================================
    // In Verilator a named event that fired while no process waited on it stays fired, so a
    // process that last waited on the other clock's tick resumes at once on a stale one. The
    // waits therefore count cycles, not ticks, and each checks that it ended in the step of
    // exactly the cycle that it asked for.
    task core_wait(int cycles);
      core_until(core_cycle + cycles);
    endtask

    task ring_wait(int cycles);
      ring_until(ring_cycle + cycles);
    endtask

    // Return in the step of the given cycle, or at once when it has passed
    task core_until(int cycle);
      if (core_cycle >= cycle)
        return;
      while (core_cycle < cycle)
        @(core_tick);
      check_wait(1'b0, cycle);
    endtask

    task ring_until(int cycle);
      if (ring_cycle >= cycle)
        return;
      while (ring_cycle < cycle)
        @(ring_tick);
      check_wait(1'b1, cycle);
    endtask

    function void check_wait(bit ring_domain, int cycle);
      string clock = ring_domain ? "ring_clk" : "clk";
      int    reached = ring_domain ? ring_cycle : core_cycle;
      real   step_ns = ring_domain ? ring_step_ns : core_step_ns;
      waits_checked[ring_domain]++;
      if (reached != cycle || $realtime != step_ns)
        fail($sformatf("wait for cycle %0d of %s ended in cycle %0d, %0.3f ns after the step of that cycle",
                       cycle, clock, reached, $realtime - step_ns));
    endfunction

    // ========================================================================
    // Ring master
    // ========================================================================
    function void ring_send(logic [7:0] bytes [$], output int tag);
      tag = next_tag;
      next_tag++;
      foreach (bytes[i])
        ring_schedule.push_back('{1'b1, bytes[i], (i == 0) ? 16'(tag) : 16'h0000});
      ring_schedule.push_back('{1'b0, 8'h00, 16'h0000});
    endfunction

    task ring_header_cycle(int tag, output int cycle);
      while (!header_cycle.exists(tag))
        ring_wait(1);
      cycle = header_cycle[tag];
    endtask

    // Sends an access once the spacing from the previous one allows.
    task access_send(bit write, logic [7:0] address, logic [7:0] data, output int tag,
                     input int spacing = -1);
      logic [7:0] bytes [$];
      int         cycle;
      if (spacing < 0)
        spacing = ring_spacing;
      while (ring_cycle + 1 + ring_schedule.size() < last_access_header + spacing)
        ring_wait(1);
      bytes = '{{write, NODE_ADDRESS}, address, write ? data : 8'h00, 8'h00};
      ring_send(bytes, tag);
      ring_header_cycle(tag, cycle);
      last_access_header = cycle;
    endtask

    // Status 0x00 means that no reply left the node.
    task access_collect(int tag, output logic [7:0] rdata, output logic [7:0] status);
      int cycle;
      ring_header_cycle(tag, cycle);
      ring_until(cycle + 3 + NODE_LATENCY);
      rdata = ring.reply_data(cycle + 2 + NODE_LATENCY);
      status = ring.reply_valid(cycle + 3 + NODE_LATENCY) ? ring.reply_data(cycle + 3 + NODE_LATENCY) : 8'h00;
      if (status == ST_NO_REPLY && rdata !== ring.sent_data(cycle + 2))
        fail($sformatf("NO_REPLY with byte 2 changed from 0x%02h to 0x%02h", ring.sent_data(cycle + 2), rdata));
      header_cycle.delete(tag);
    endtask

    task access(bit write, logic [7:0] address, logic [7:0] data,
                output logic [7:0] rdata, output logic [7:0] status, input int spacing = -1);
      int tag;
      access_send(write, address, data, tag, spacing);
      access_collect(tag, rdata, status);
    endtask

    task reg_write(logic [7:0] address, logic [7:0] data);
      logic [7:0] rdata;
      logic [7:0] status;
      if (address == REG_CTRL)
        before_ctrl_write(data);
      access(1'b1, address, data, rdata, status);
      if (trace)
        $display("TRACE %0t write 0x%02h: 0x%02h status 0x%02h", $realtime, address, data, status);
      if (status == ST_OK)
        written[int'(address)] = int'(data);
      if (status != ST_OK)
        fail($sformatf("write of 0x%02h to register 0x%02h answered 0x%02h", data, address, status));
      else if (rdata != data)
        fail($sformatf("write of 0x%02h to register 0x%02h returned data 0x%02h", data, address, rdata));
      if (address == REG_CTRL)
        after_ctrl_write(data);
    endtask

    task reg_read(logic [7:0] address, output logic [7:0] data);
      logic [7:0] status;
      access(1'b0, address, 8'h00, data, status);
      if (trace)
        $display("TRACE %0t read 0x%02h: 0x%02h status 0x%02h", $realtime, address, data, status);
      if (status != ST_OK)
        fail($sformatf("read of register 0x%02h answered 0x%02h", address, status));
    endtask

    task reg_expect(logic [7:0] address, logic [7:0] value, logic [7:0] mask = 8'hFF);
      logic [7:0] data;
      reg_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("register 0x%02h reads 0x%02h, expected 0x%02h under mask 0x%02h",
                       address, data, value, mask));
    endtask

    // Mode changes that the port checks follow
    function void before_ctrl_write(logic [7:0] value);
      if (value[1:0] != 2'd1)
        first_load = 0;
      if (value[1:0] == 2'd1 && quadrant[0].scrub_allowed)
        load_after_pass = 1;
      else if (value[1:0] == 2'd1)
        ready_forbidden = 0;
      if (value[1:0] >= 2'd2 && !quadrant[0].scrub_allowed) begin
        for (int lane = 0; lane < 4; lane++) begin
          quadrant[lane].scrub_allowed = 1;
          quadrant[lane].next_frame = 0;
          quadrant[lane].next_word = 0;
          quadrant[lane].passes_left = (value[1:0] == 2'd2) ? 1 : -1;
        end
        scrub_first_request = -1;
      end
      // Leaving continuous scrub ends the pass under way.
      if (value[1:0] < 2'd2 && quadrant[0].scrub_allowed)
        for (int lane = 0; lane < 4; lane++)
          quadrant[lane].passes_left = 1;
    endfunction

    // A load under way ends when every lane is idle, and only then is str_ready low.
    function void after_ctrl_write(logic [7:0] value);
      if (value[1:0] != 2'd1 && !load_after_pass) begin
        if (stream.size() != 0 || !model.lanes_idle())
          scrub_after_load = 1;
        else
          ready_forbidden = 1;
      end
    endfunction

    // ========================================================================
    // Ring accesses in core cycles
    // ========================================================================
    // The ring side raises its request at the rising edge of ring_clk after the one that takes
    // byte 3, which is 4.5 ring periods after the step that sends the header. The core cycle
    // that holds that edge ends with the edge at which the first synchronizer flop takes the
    // request. Both clocks keep their periods, so the edge is found from the last step of each.
    function int request_cycle(int header, output real offset_ns);
      real edge_ns;
      real steps;
      real nearest;
      edge_ns = ring_step_ns + (real'(header - ring_cycle) + 4.5) * ring_period_seen;
      steps = (edge_ns - core_step_ns) / core_period_seen;
      nearest = $floor(steps + 0.5);
      offset_ns = (steps - nearest) * core_period_seen;
      return core_cycle + int'(nearest);
    endfunction

    // The first header cycle from the given one on whose request edge lies at least 1 ns from
    // every edge of clk, so that no race between the two clocks decides the core cycle.
    function int clear_header(int earliest, output int request);
      real offset_ns;
      int  header = earliest;
      request = request_cycle(header, offset_ns);
      while (offset_ns < 1.0 - core_period_seen / 2.0 || offset_ns > core_period_seen / 2.0 - 1.0 ||
             (offset_ns > -1.0 && offset_ns < 1.0)) begin
        header++;
        request = request_cycle(header, offset_ns);
      end
      return header;
    endfunction

    // Sends a message with its header at the given ring cycle, which must lie ahead.
    task send_at(int header, logic [7:0] bytes [$], output int tag);
      int cycle;
      ring_until(header - 1);
      if (ring_cycle != header - 1 || ring_schedule.size() != 0)
        fail($sformatf("ring cycle %0d with %0d bytes queued, too late to send a header at %0d",
                       ring_cycle, ring_schedule.size(), header));
      ring_send(bytes, tag);
      ring_header_cycle(tag, cycle);
      last_access_header = cycle;
      if (cycle != header)
        fail($sformatf("header sent at ring cycle %0d, planned for %0d", cycle, header));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    // The reset is low for exactly the given number of rising edges.
    task core_reset_pulse(int cycles);
      core_wait(1);
      core_reset_request = 1'b0;
      core_wait(cycles);
      core_reset_request = 1'b1;
      core_wait(1);
    endtask

    // Returns in the cycle before the node takes its first byte again.
    task ring_reset_pulse(int cycles);
      ring_wait(1);
      ring_reset_request = 1'b0;
      ring_wait(cycles);
      ring_reset_request = 1'b1;
      ring_wait(2);
      last_access_header = -100;
    endtask

    task wait_init();
      logic [7:0] value;
      int         polls = 0;
      do begin
        reg_read(REG_STATUS, value);
        polls++;
        if (polls > 40) begin
          fail("STATUS.INIT_DONE did not rise");
          return;
        end
      end while (!value[STATUS_INIT_DONE]);
      // STATUS resets to zero and the lanes' clocks stay stopped in idle mode, so
      // LANES_IDLE stays low until the first load.
      if (value != 8'h01)
        fail($sformatf("STATUS after initialization reads 0x%02h, expected 0x01", value));
    endtask

    // ========================================================================
    // Stream
    // ========================================================================
    function void add_packet(int lane, int first_frame, int frames, logic [9:0] reserved = '0);
      lane_words[lane].push_back(cfg_code::header_word(4'h1, frames - 1, first_frame, reserved));
      for (int i = 0; i < frames * WORDS; i++)
        lane_words[lane].push_back($urandom);
    endfunction

    // Lanes with fewer words are padded with no-operation headers.
    function void queue_stream();
      int longest = 0;
      logic [127:0] value;
      for (int lane = 0; lane < 4; lane++)
        if (lane_words[lane].size() > longest)
          longest = lane_words[lane].size();
      for (int i = 0; i < longest; i++) begin
        for (int lane = 0; lane < 4; lane++)
          value[32 * lane +: 32] = (i < lane_words[lane].size()) ? lane_words[lane][i] : 32'h0000_0000;
        stream.push_back(value);
      end
      for (int lane = 0; lane < 4; lane++)
        lane_words[lane].delete();
    endfunction

    task wait_load_done(int timeout_cycles = 200000);
      int waited = 0;
      while (stream.size() != 0 || !model.lanes_idle()) begin
        core_wait(1);
        waited++;
        if (waited > timeout_cycles) begin
          fail($sformatf("load did not finish: %0d stream words left, writes pending %0d %0d %0d %0d",
                         stream.size(), model.writes[0].size(), model.writes[1].size(),
                         model.writes[2].size(), model.writes[3].size()));
          return;
        end
      end
      core_wait(24);
      if (scrub_after_load) begin
        scrub_after_load = 0;
        ready_forbidden = 1;
      end
    endtask

    // ========================================================================
    // Scrub
    // ========================================================================
    task wait_scrub_done(int timeout_cycles = 300000);
      logic [7:0] value;
      int         start = core_cycle;
      do begin
        reg_read(REG_STATUS, value);
        if (core_cycle - start > timeout_cycles) begin
          fail("scrub pass did not finish");
          return;
        end
        if (!value[STATUS_SCRUB])
          break;
        drain_log();
      end while (1);
      for (int lane = 0; lane < 4; lane++)
        if (quadrant[lane].scrub_allowed || quadrant[lane].outstanding() != 0)
          fail($sformatf("scrub ended with lane %0d at frame %0d word %0d, %0d read-backs outstanding",
                         lane, quadrant[lane].next_frame, quadrant[lane].next_word,
                         quadrant[lane].outstanding()));
    endtask

    // With drain set, the log is read while waiting, so that it cannot overflow.
    task wait_scrub_frame(int lane, int frame, int timeout_cycles = 200000, bit drain = 0);
      int start = core_cycle;
      while (quadrant[lane].next_frame < frame) begin
        if (drain)
          drain_log();
        else
          core_wait(1);
        if (core_cycle - start > timeout_cycles) begin
          fail($sformatf("scrub of lane %0d did not reach frame %0d", lane, frame));
          return;
        end
      end
    endtask

    function void set_latency(int lane, int low, int high, int slow_from = WORDS,
                              int slow_low = 16, int slow_high = 24, int slow_below = 0);
      quadrant[lane].latency_min = low;
      quadrant[lane].latency_max = high;
      quadrant[lane].slow_from_word = slow_from;
      quadrant[lane].slow_below_word = slow_below;
      quadrant[lane].slow_min = slow_low;
      quadrant[lane].slow_max = slow_high;
    endfunction

    // ========================================================================
    // Error log and counters
    // ========================================================================
    task pop_record(output logic [31:0] record);
      logic [7:0] value [4];
      reg_read(REG_LOG0, value[0]);
      if (value[0] == 8'h00) begin
        record = '0;
        return;
      end
      reg_read(REG_LOG1, value[1]);
      reg_read(REG_LOG2, value[2]);
      reg_read(REG_LOG3, value[3]);
      record = {value[3], value[2], value[1], value[0]};
    endtask

    // A real record never has a zero info field, so LOG0 alone tells an empty log.
    task drain_log(int limit = 64);
      logic [31:0] record;
      for (int i = 0; i < limit; i++) begin
        pop_record(record);
        if (record == '0)
          return;
        model.add_received(record);
      end
    endtask

    task check_log(bit complete);
      string report;
      int    problems;
      problems = model.match_log(complete, report);
      if (problems != 0)
        fail($sformatf("error log differs from the model in %0d records:%s", problems, report));
    endtask

    task check_counters();
      logic [7:0] low;
      logic [7:0] high;
      for (int lane = 0; lane < 4; lane++) begin
        reg_read(8'(REG_RESYNC_LO + 4 * lane), low);
        resync_latched[lane] = model.resync_count[lane] >> 8;
        reg_read(8'(REG_RESYNC_HI + 4 * lane), high);
        if ({high, low} != 16'(model.resync_count[lane]))
          fail($sformatf("lane %0d resynchronization counter reads %0d, expected %0d",
                         lane, {high, low}, model.resync_count[lane]));
        reg_read(8'(REG_CORR_LO + 4 * lane), low);
        reg_read(8'(REG_CORR_HI + 4 * lane), high);
        if ({high, low} != 16'(model.corr_count[lane]))
          fail($sformatf("lane %0d correction counter reads %0d, expected %0d",
                         lane, {high, low}, model.corr_count[lane]));
      end
    endtask

    // Drains the log and compares everything that the registers show with the model.
    task check_all();
      logic [7:0] value;
      drain_log();
      check_log(1);
      check_counters();
      reg_expect(REG_PASSES, 8'(model.passes));
      reg_read(REG_STATUS, value);
      if (value[STATUS_LOG_OVERFLOW] || value[STATUS_LOG_NONEMPTY])
        fail($sformatf("STATUS reads 0x%02h after the log was drained", value));
    endtask

    // ========================================================================
    // Injections through the ring
    // ========================================================================
    // The trigger must lie far enough ahead that the arming write lands first.
    task arm_injection(int lane, logic [2:0] mask, int bits [3], int frame, int word,
                       bit header, int count, bit scrub);
      reg_write(REG_INJR_LANE, {1'b0, mask, 2'b00, 2'(lane)});
      for (int r = 0; r < 3; r++)
        reg_write(8'(REG_INJR_BIT0 + r), 8'(bits[r]));
      reg_write(REG_INJR_FRLO, 8'(frame));
      reg_write(REG_INJR_FRHI, {7'b0, 1'(frame >> 8)});
      reg_write(REG_INJR_WORD, 8'(word));
      rearm_injection(lane, mask, frame, word, header, count, scrub);
    endtask

    task rearm_injection(int lane, logic [2:0] mask, int frame, int word, bit header,
                         int count, bit scrub);
      injection_lane = lane;
      injection_mask = mask;
      injection_frame = frame;
      injection_word = word;
      injection_header = header;
      injection_scrub = scrub;
      injection_count = count;
      injection_armed = 1;
      reg_write(REG_INJR_CTRL, {4'b0, 2'(count), header, 1'b1});
    endtask

    task wait_injection(int timeout_cycles = 100000);
      int start = core_cycle;
      while (injection_armed) begin
        core_wait(1);
        if (core_cycle - start > timeout_cycles) begin
          fail("replica injection trigger never came");
          return;
        end
      end
      core_wait(8);
      reg_expect(REG_INJR_CTRL, {4'b0, 2'(injection_count), injection_header, 1'b0});
    endtask

    // Different bits in every replica, all below STATE_W
    function void pick_bits(output int bits [3]);
      bits[0] = $urandom_range(STATE_W - 1, 0);
      bits[1] = (bits[0] + $urandom_range(STATE_W - 1, 1)) % STATE_W;
      bits[2] = $urandom_range(STATE_W - 1, 0);
      while (bits[2] == bits[0] || bits[2] == bits[1])
        bits[2] = (bits[2] + 1) % STATE_W;
    endfunction

    task arm_bank_injection(int lane, int frame, logic [31:0] mask);
      for (int i = 0; i < 4; i++)
        reg_write(8'(REG_INJB_MASK0 + i), mask[8 * i +: 8]);
      reg_write(REG_INJB_LANE, 8'(lane));
      reg_write(REG_INJB_FRLO, 8'(frame));
      reg_write(REG_INJB_FRHI, {7'b0, 1'(frame >> 8)});
      reg_write(REG_INJB_CTRL, 8'h01);
      model.arm_bank(lane, frame, mask);
    endtask

    // ========================================================================
    // Short injections, checked by the event masks alone
    // ========================================================================
    task reg_update(logic [7:0] address, logic [7:0] data);
      if (written.exists(int'(address)) && written[int'(address)] == int'(data))
        return;
      reg_write(address, data);
    endtask

    // LOG0 alone pops a record and returns its info field, which holds the mask.
    task check_masks();
      logic [7:0] value;
      while (mask_queue.size() != 0) begin
        reg_read(REG_LOG0, value);
        if (value !== {5'b00000, mask_queue[0]})
          fail($sformatf("lane %0d replica event with info 0x%02h, expected mask 0x%02h",
                         injection_lane, value, mask_queue[0]));
        void'(mask_queue.pop_front());
      end
    endtask

    // The frame is sent only once the injection is armed, so its trigger word is the first
    // that the injection can see.
    task quick_injection(int lane, logic [2:0] mask, int bits [3], int frame, int word, int count);
      int start;
      reg_update(REG_INJR_LANE, {1'b0, mask, 2'b00, 2'(lane)});
      for (int r = 0; r < 3; r++)
        if (mask[r])
          reg_update(8'(REG_INJR_BIT0 + r), 8'(bits[r]));
      reg_update(REG_INJR_FRLO, 8'(frame));
      reg_update(REG_INJR_FRHI, {7'b0, 1'(frame >> 8)});
      reg_update(REG_INJR_WORD, 8'(word));
      rearm_injection(lane, mask, frame, word, 1'b0, count, 1'b0);
      add_packet(lane, frame, 1);
      queue_stream();
      start = core_cycle;
      while (injection_armed) begin
        core_wait(1);
        if (core_cycle - start > 4000) begin
          fail($sformatf("lane %0d injection at frame %0d word %0d never triggered", lane, frame, word));
          return;
        end
      end
      core_wait(count + 8);
      check_masks();
    endtask

    // Pairs of replicas whose bit selects differ in select bit k alone, each replica once with
    // that bit set and once with it clear. A select bit that sticks makes both replicas upset
    // the same bit, which outvotes the third.
    task select_pairs(int lane, int frame);
      int bits [3];
      int first;
      int second;
      masks_only = 1;
      written.delete();
      for (int k = 0; k < 6; k++)
        for (int r = 0; r < 3; r++) begin
          first = r;
          second = (r + 1) % 3;
          bits[first] = $urandom_range(STATE_W - 1, 0) | (1 << k);
          bits[second] = bits[first] & ~(1 << k);
          bits[3 - first - second] = 0;
          quick_injection(lane, 3'(1 << first) | 3'(1 << second), bits, frame, 10, 0);
        end
      reg_expect(REG_LOG0, 8'h00);
      masks_only = 0;
    endtask

    // Every state bit of one lane, in every replica or in one replica chosen by the bit. The
    // injection covers two or more cycles, so bits that toggle every word (read pointer,
    // decode word index) are hit at both values. The vote hides every single upset from the
    // stream, so str_ready must stay high while the packets flow.
    task sweep_bits(int lane, bit every_replica, int frame, int word, int count,
                    int latch_after = -1);
      int bits [3];
      int done = 0;
      masks_only = 1;
      written.delete();
      ready_low_cycles = 0;
      count_ready_low = 1;
      for (int r = 0; r < 3; r++)
        for (int b = 0; b < STATE_W; b++)
          if (every_replica || (b + lane) % 3 == r) begin
            bits = '{0, 0, 0};
            bits[r] = b;
            quick_injection(lane, 3'(1 << r), bits, frame, word, count);
            done++;
            if (done == latch_after)
              resync_low(lane);
          end
      reg_expect(REG_LOG0, 8'h00);
      masks_only = 0;

      // The counter is read only after a task call outside the loops, because Verilator 5.046
      // takes it for constant across the task calls inside them and drops the check.
      count_ready_low = 0;
      if (ready_low_cycles != 0)
        fail($sformatf("str_ready fell for %0d cycles while single upsets swept the state of lane %0d",
                       ready_low_cycles, lane));
    endtask

    // A low byte read latches the high byte, which must then read back unchanged until the
    // next low byte read of the same lane, whatever is read in between.
    task resync_low(int lane);
      reg_expect(8'(REG_RESYNC_LO + 4 * lane), 8'(model.resync_count[lane]));
      resync_latched[lane] = model.resync_count[lane] >> 8;
    endtask

    task resync_latch_expect(int lane);
      reg_expect(8'(REG_RESYNC_HI + 4 * lane), 8'(resync_latched[lane]));
    endtask

    task corr_expect(int lane);
      reg_expect(8'(REG_CORR_LO + 4 * lane), 8'(model.corr_count[lane]));
      reg_expect(8'(REG_CORR_HI + 4 * lane), 8'(model.corr_count[lane] >> 8));
    endtask

    // ========================================================================
    // Frames with chosen words
    // ========================================================================
    function void add_frame(int lane, int frame, logic [31:0] words [WORDS]);
      lane_words[lane].push_back(cfg_code::header_word(4'h1, 0, frame));
      for (int w = 0; w < WORDS; w++)
        lane_words[lane].push_back(words[w]);
    endfunction

    // A code word mask that turns the golden CRC of the words into that of the words with
    // the flips applied. The two CRCs take separate loops because Verilator 5.046 drops the
    // first of two CRC calls in one loop body.
    function logic [31:0] matching_mask(logic [31:0] words [WORDS], logic [31:0] flips [WORDS]);
      logic [15:0] loaded_crc;
      logic [15:0] returned_crc;
      loaded_crc = 16'hFFFF;
      returned_crc = 16'hFFFF;
      for (int w = 0; w < WORDS; w++)
        loaded_crc = cfg_code::crc16_word(loaded_crc, words[w]);
      for (int w = 0; w < WORDS; w++)
        returned_crc = cfg_code::crc16_word(returned_crc, words[w] ^ flips[w]);
      return cfg_code::hsiao_encode({10'b0, loaded_crc ^ returned_crc});
    endfunction

    // Loads a frame whose golden CRC a bank injection turns into the CRC of the words as the
    // quadrant will return them. The mask is a code word, so the entry stays clean, and the
    // scrub must then find no mismatch although four words differ.
    task load_matched_frame(int lane, int frame);
      logic [31:0] words [WORDS];
      logic [31:0] flips [WORDS];
      int          positions [4];

      positions = '{0, $urandom_range(31, 1), $urandom_range(62, 32), WORDS - 1};
      for (int w = 0; w < WORDS; w++) begin
        words[w] = $urandom;
        flips[w] = '0;
      end
      foreach (positions[i])
        flips[positions[i]] = $urandom | 32'h0000_0001 << $urandom_range(31, 0);

      arm_bank_injection(lane, frame, matching_mask(words, flips));
      add_frame(lane, frame, words);
      queue_stream();
      wait_load_done();
      foreach (positions[i])
        quadrant[lane].set_corrupt(frame, positions[i], flips[positions[i]]);
    endtask

    // ========================================================================
    // Start and end of every run
    // ========================================================================
    // Both resets start together at time zero and end after their own length.
    task start_run(int core_length = 4, int ring_length = 4);
      int failures;
      failures = cfg_code::self_test();
      if (failures != 0)
        fail($sformatf("reference model self-test failed %0d times", failures));
      fork
        begin
          core_wait(core_length - 1);
          core_reset_request = 1'b1;
        end
        begin
          ring_wait(ring_length - 1);
          ring_reset_request = 1'b1;
        end
      join
      ring_wait(2);
    endtask

    task pass(string summary);
      model.show_notes = 1;
      check_all();
      if (errors + agent_errors() != 0) begin
        finish($sformatf("BENCH FAIL %s: %0d errors", test_name, errors + agent_errors()));
        return;
      end
      if (finished)
        return;
      $display("NOTE %s", summary);
      $display("NOTE largest read-back backlog %0d %0d %0d %0d", quadrant[0].max_outstanding,
               quadrant[1].max_outstanding, quadrant[2].max_outstanding, quadrant[3].max_outstanding);
      $display("NOTE %0d ring bytes passed unchanged, %0d replies", ring.passed_bytes, ring.replies);
      $display("NOTE %0d log records read and matched", model.records_read);
      $display("NOTE resets applied: rst_n %0d, shortest %0d rising edges of clk, ring_rst_n %0d, shortest %0d rising edges of ring_clk",
               reset_count[0], reset_shortest[0], reset_count[1], reset_shortest[1]);
      $display("NOTE waits ended in the step of their cycle: %0d on clk, %0d on ring_clk",
               waits_checked[0], waits_checked[1]);
      finish("BENCH PASS");
    endtask

    task load_frames(int frames [4], int first [4]);
      for (int lane = 0; lane < 4; lane++)
        if (frames[lane] > 0)
          add_packet(lane, first[lane], frames[lane]);
      queue_stream();
      wait_load_done();
    endtask

    // ========================================================================
    // Run: sustained workload
    // ========================================================================
    task run_workload();
      int          first [4];
      int          bits [3];
      int          lane;
      int          index;
      int          frame;
      int          word;
      logic [2:0]  mask;
      int          count;
      int          injections = 0;
      real         gbps;

      // The stream offers its first word before the load starts.
      start_run();
      wait_init();
      reg_expect(REG_ID, ID_VALUE);
      for (int l = 0; l < 4; l++) begin
        first[l] = $urandom_range(FRAMES - 1, 0);
        add_packet(l, first[l], FRAMES);
        set_latency(l, workload_latency_min, workload_latency);
        fw_seen[l] = 0;
      end
      queue_stream();
      core_wait(20);
      reg_write(REG_CTRL, 8'h01);
      count_ready_low = 1;

      // Replica upsets spread through the load, in every lane in turn
      while (injections < 32) begin
        lane = injections % 4;
        index = fw_seen[lane] / WORDS + 8 + $urandom_range(3, 0);
        if (index > FRAMES - 4)
          break;
        frame = (first[lane] + index) % FRAMES;
        case (injections % 8)
          3:       word = WORDS - 1;
          5:       word = 0;
          default: word = $urandom_range(58, 1);
        endcase
        case (injections % 6)
          2:       mask = 3'b011;
          4:       mask = 3'b110;
          5:       mask = (injections == 17) ? 3'b111 : 3'b101;
          default: mask = 3'(1 << (injections % 3));
        endcase
        count = $urandom_range(3, 0);
        pick_bits(bits);
        arm_injection(lane, mask, bits, frame, word, 1'b0, count, 1'b0);
        wait_injection();
        drain_log();
        injections++;
      end

      wait_load_done();
      count_ready_low = 0;
      if (ready_low_cycles != 0)
        fail($sformatf("str_ready fell in %0d cycles of the load", ready_low_cycles));
      if (accepted_words != FRAMES * WORDS + 1)
        fail($sformatf("%0d stream words accepted, expected %0d", accepted_words, FRAMES * WORDS + 1));
      gbps = 128.0 * real'(accepted_words) / real'(last_accept_cycle - first_accept_cycle + 1) * 0.075;
      $display("NOTE %0d replica injections, %0d triggered during the load", injections, injection_hits);
      $display("FIGURE load_gbps %0.3f", gbps);
      $display("FIGURE load_from_ns %0.1f", real'(first_accept_cycle) * period_ns);
      $display("FIGURE load_to_ns %0.1f", real'(last_accept_cycle) * period_ns);
      if (gbps < 9.6)
        fail($sformatf("load rate %0.3f Gb/s is below 9.6", gbps));
      reg_expect(REG_STATUS, 8'h43);

      reg_write(REG_CTRL, 8'h02);
      reg_expect(REG_STATUS, 8'h05, 8'h3F);
      wait_scrub_done();
      $display("FIGURE scrub_cycles %0d", scrub_last_answer - scrub_first_request + 1);
      $display("FIGURE scrub_to_ns %0.1f", real'(scrub_last_answer) * period_ns);
      reg_expect(REG_CTRL, 8'h00);
      reg_expect(REG_STATUS, 8'h41);
      pass($sformatf("workload: %0d words loaded, %0d injections, one pass", accepted_words, injections));
    endtask

    // ========================================================================
    // Helpers of the runs
    // ========================================================================
    task wait_paused(int timeout_cycles = 20000);
      logic [7:0] value;
      int         start = core_cycle;
      do begin
        reg_read(REG_STATUS, value);
        if (core_cycle - start > timeout_cycles) begin
          fail("STATUS.PAUSED did not rise");
          return;
        end
      end while (!value[STATUS_PAUSED]);
      freeze_request = 1;
      while (!frozen)
        core_wait(1);
    endtask

    task wait_passes(int passes, int timeout_cycles = 200000, bit drain = 0);
      int start = core_cycle;
      while (model.passes < passes) begin
        if (drain)
          drain_log();
        else
          core_wait(1);
        if (core_cycle - start > timeout_cycles) begin
          fail($sformatf("scrub pass %0d did not end", passes));
          return;
        end
      end
    endtask

    task wait_request(int lane, int frame, int word, int timeout_cycles = 100000);
      int start = core_cycle;
      while (quadrant[lane].next_frame * WORDS + quadrant[lane].next_word <= frame * WORDS + word) begin
        core_wait(1);
        if (core_cycle - start > timeout_cycles) begin
          fail($sformatf("lane %0d did not request frame %0d word %0d", lane, frame, word));
          return;
        end
      end
    endtask

    function void random_first(output int first [4]);
      for (int lane = 0; lane < 4; lane++)
        first[lane] = $urandom_range(FRAMES - 1, 0);
    endfunction

    // ========================================================================
    // Run: scrub paused with the ring running
    // ========================================================================
    task run_idle();
      int  first [4];
      int  frames [4] = '{16, 16, 16, 16};
      int  start;
      real idle_from;

      start_run();
      wait_init();
      reg_write(REG_CTRL, 8'h01);
      random_first(first);
      for (int lane = 0; lane < 4; lane++)
        set_latency(lane, 1, 5);
      load_frames(frames, first);

      reg_write(REG_CTRL, 8'h03);
      wait_scrub_frame(0, 40);
      reg_write(REG_CTRL, 8'h07);
      wait_paused();
      idle_from = $realtime;

      // Register traffic goes on while paused
      start = core_cycle;
      while (core_cycle - start < 3000) begin
        reg_expect(REG_STATUS, 8'h0D, 8'h3F);
        reg_expect(REG_ID, ID_VALUE);
        reg_expect(REG_CTRL, 8'h07);
        reg_expect(REG_PASSES, 8'h00);
        check_counters();
      end
      $display("FIGURE idle_from_ns %0.1f", idle_from);
      $display("FIGURE idle_to_ns %0.1f", $realtime);

      frozen = 0;
      reg_write(REG_CTRL, 8'h03);
      reg_expect(REG_STATUS, 8'h05, 8'h0F);
      wait_scrub_frame(0, 200);
      reg_write(REG_CTRL, 8'h00);
      wait_scrub_done();
      reg_expect(REG_CTRL, 8'h00);
      pass($sformatf("idle: paused for 3000 cycles, %0d frames per lane loaded", frames[0]));
    endtask

    // ========================================================================
    // Run: pauses at many offsets, read-backs outstanding
    // ========================================================================
    task run_pause();
      int first [4];
      int lane;
      int frame;
      int word;

      start_run();
      wait_init();
      reg_write(REG_CTRL, 8'h01);
      random_first(first);
      for (int l = 0; l < 4; l++)
        add_packet(l, first[l], 24);
      queue_stream();

      // PAUSE has no effect on a load
      core_wait(300);
      reg_write(REG_CTRL, 8'h05);
      reg_expect(REG_STATUS, 8'h03, 8'h0F);
      reg_expect(REG_CTRL, 8'h05);

      wait_load_done();
      reg_expect(REG_STATUS, 8'h03, 8'h0F);

      // The last words of every frame answer slowly, so read-backs are outstanding at every
      // frame boundary.
      for (int l = 0; l < 4; l++)
        set_latency(l, 1, 5, 56, 12, 30);
      reg_write(REG_CTRL, 8'h02);
      frame = 4;
      for (int k = 0; k < 16; k++) begin
        lane = k % 4;
        word = (k * 23 + 40) % WORDS;
        frame = quadrant[lane].next_frame + 1;
        wait_request(lane, frame, word);
        reg_write(REG_CTRL, 8'h06);
        wait_paused();
        ring_wait($urandom_range(20, 0));
        reg_expect(REG_STATUS, 8'h0D, 8'h3F);
        frozen = 0;
        reg_write(REG_CTRL, 8'h02);
      end

      // A pause withdrawn in the next access, before or just after it took effect
      for (int k = 0; k < 8; k++) begin
        lane = k % 4;
        word = (k * 29 + 50) % WORDS;
        frame = quadrant[lane].next_frame + 1;
        wait_request(lane, frame, word);
        reg_write(REG_CTRL, 8'h06);
        reg_write(REG_CTRL, 8'h02);
        reg_expect(REG_STATUS, 8'h05, 8'h0F);
      end
      wait_scrub_done();
      reg_expect(REG_CTRL, 8'h00);
      pass($sformatf("pause: %0d pauses in one pass", freezes));
    endtask

    // ========================================================================
    // Run: stream flow control around the buffer threshold
    // ========================================================================
    task hold_case(logic [3:0] lanes, int cycles, bit expect_drop);
      logic [7:0] value;
      stream_enable = 0;
      core_wait(40);
      stream_enable = 1;
      core_wait(40);
      reg_write(REG_HOLD_LANES, {4'b0, lanes});
      ready_low_cycles = 0;
      count_ready_low = 1;
      for (int lane = 0; lane < 4; lane++)
        fw_longest_gap[lane] = 0;
      reg_write(REG_HOLD_CYCLES, 8'(cycles));
      if (cycles > 100) begin
        reg_read(REG_HOLD_CYCLES, value);
        if (value == 8'h00 || value >= 8'(cycles))
          fail($sformatf("HOLD_CYCLES reads %0d during a hold of %0d cycles", value, cycles));
      end
      core_wait(cycles + 40);
      count_ready_low = 0;
      if (expect_drop && ready_low_cycles == 0)
        fail($sformatf("str_ready stayed high through a hold of %0d cycles", cycles));
      if (!expect_drop && ready_low_cycles != 0)
        fail($sformatf("str_ready fell for %0d cycles in a hold of %0d cycles", ready_low_cycles, cycles));
      $display("NOTE hold of %0d cycles on lanes 0x%1h: str_ready low for %0d cycles, longest frame-write gaps %0d %0d %0d %0d",
               cycles, lanes, ready_low_cycles, fw_longest_gap[0], fw_longest_gap[1],
               fw_longest_gap[2], fw_longest_gap[3]);
      // A held lane stops writing for exactly the hold, unless str_ready fell as well.
      for (int lane = 0; lane < 4; lane++)
        if (lanes[lane] && (fw_longest_gap[lane] < cycles ||
                            (!expect_drop && fw_longest_gap[lane] != cycles)))
          fail($sformatf("held lane %0d stopped writing for %0d cycles in a hold of %0d",
                         lane, fw_longest_gap[lane], cycles));
        else if (!lanes[lane] && fw_longest_gap[lane] >= cycles)
          fail($sformatf("lane %0d, not held, stopped writing for %0d cycles", lane, fw_longest_gap[lane]));
      reg_expect(REG_HOLD_CYCLES, 8'h00);
    endtask

    task run_flow();
      int first [4];
      start_run();
      wait_init();
      reg_write(REG_CTRL, 8'h01);
      latency_check = 0;
      random_first(first);
      for (int lane = 0; lane < 4; lane++)
        add_packet(lane, first[lane], 48);
      queue_stream();
      while (fw_seen[0] < 300)
        core_wait(1);

      // A hold of DEPTH - 4 cycles is absorbed, one of DEPTH - 3 drops str_ready
      hold_case(4'b0100, BUFFER_DEPTH - 4, 0);
      hold_case(4'b0010, BUFFER_DEPTH - 3, 1);
      hold_case(4'b1000, BUFFER_DEPTH - 4, 0);
      hold_case(4'b0001, BUFFER_DEPTH - 2, 1);
      hold_case(4'b1111, 200, 1);

      wait_load_done();
      if (accepted_words != 48 * WORDS + 1)
        fail($sformatf("%0d stream words accepted, expected %0d", accepted_words, 48 * WORDS + 1));
      pass($sformatf("flow: holds of %0d, %0d, %0d and 200 cycles", BUFFER_DEPTH - 4, BUFFER_DEPTH - 3,
                     BUFFER_DEPTH - 2));
    endtask

    // ========================================================================
    // Run: replica injections
    // ========================================================================
    task inject_load(int lane, logic [2:0] mask, int frame, int word, bit header, int count,
                     int packet_first, int packet_frames, logic [9:0] reserved = '0);
      int bits [3];
      pick_bits(bits);
      arm_injection(lane, mask, bits, frame, word, header, count, 0);
      add_packet(lane, packet_first, packet_frames, reserved);
      queue_stream();
      wait_load_done();
      wait_injection();
      drain_log();
    endtask

    // Frames-remaining bits (state bits 30:22) of one lane while they are one. The sweep of
    // every bit runs in one-frame packets, where the count is zero. Here each injection upsets
    // all three replicas, each in another bit of a group of three, in a frame whose count has
    // the whole group at one, so every voter sees its own replica low against two high peers.
    // The bits rotate through the replicas until each replica has taken each bit.
    task remaining_sweep(int lane, int first);
      int groups [3][3] = '{'{28, 29, 30}, '{25, 26, 27}, '{22, 23, 24}};
      int bits [3];
      int ones;
      int base;
      int position;

      base = fw_seen[lane];
      add_packet(lane, first, FRAMES);
      queue_stream();
      for (int g = 0; g < 3; g++)
        for (int k = 0; k < 3; k++) begin
          ones = 0;
          for (int r = 0; r < 3; r++) begin
            bits[r] = groups[g][(r + k) % 3];
            ones |= 1 << (bits[r] - 22);
          end
          position = (fw_seen[lane] - base) / WORDS + 8;
          while (((FRAMES - 1 - position) & ones) != ones)
            position++;
          if (position >= FRAMES) begin
            fail("no frame of the packet is left for a frames-remaining injection");
            return;
          end
          arm_injection(lane, 3'b111, bits, (first + position) % FRAMES, 42, 1'b0, 0, 1'b0);
          wait_injection();
        end
      wait_load_done();
      drain_log();
      check_log(1);
    endtask

    task run_inject();
      int bits [3];
      int base;
      int frame;

      start_run();
      wait_init();
      reg_write(REG_CTRL, 8'h01);

      // Every kind of trigger in every lane. A replica's trigger logic is outvoted by the
      // other two, so each kind is also run with every single replica selected, which shows
      // a replica that fails to trigger as an extra member of the event's mask.
      for (int lane = 0; lane < 4; lane++) begin
        base = 16 + 28 * lane;
        inject_load(lane, 3'(1 << lane % 3), base + 1, 20, 0, 0, base, 4);
        inject_load(lane, 3'(1 << (lane + 1) % 3), base + 5, WORDS - 1, 0, lane % 4, base + 4, 3);
        add_packet(lane, base + 8, 2);
        queue_stream();
        wait_load_done();
        inject_load(lane, 3'(1 << (lane + 2) % 3), base + 10, 0, 1, 0, base + 10, 2, 10'h2A5);
        inject_load(lane, 3'b111, base + 12, 30, 0, 3, base + 12, 2);
        inject_load(lane, 3'b111 ^ 3'(1 << lane % 3), base + 15, 10, 0, 2, base + 14, 2);
        inject_load(lane, 3'b111, base + 17, 0, 1, 0, base + 17, 1);
        inject_load(lane, 3'(1 << lane % 3), base + 18, 0, 1, 0, base + 18, 1);
        inject_load(lane, 3'(1 << (lane + 1) % 3), base + 19, 0, 1, 1, base + 19, 1);
        inject_load(lane, 3'(1 << (lane + 2) % 3), base + 21, 44, 0, 0, base + 20, 2);
        inject_load(lane, 3'(1 << (lane + 1) % 3), base + 22, 2, 0, 1, base + 22, 1);
      end

      // Reserved operations are packets of one word
      lane_words[3].push_back(32'h7123_4567);
      lane_words[3].push_back(32'hF000_0000);
      lane_words[3].push_back(32'h2000_1234);
      add_packet(3, 170, 1);
      lane_words[3].push_back(32'h0000_0000);
      add_packet(3, 171, 1);
      queue_stream();
      wait_load_done();

      // A trigger that never comes leaves the injection armed, and a write of zero disarms it
      pick_bits(bits);
      arm_injection(2, 3'b001, bits, 300, 5, 0, 0, 0);
      add_packet(2, 160, 2);
      queue_stream();
      wait_load_done();
      reg_expect(REG_INJR_CTRL, 8'h01);
      injection_armed = 0;
      reg_write(REG_INJR_CTRL, 8'h00);
      reg_expect(REG_INJR_CTRL, 8'h00);
      add_packet(2, 299, 3);
      queue_stream();
      wait_load_done();

      // A second arming replaces the first
      pick_bits(bits);
      arm_injection(2, 3'b010, bits, 400, 8, 0, 0, 0);
      inject_load(2, 3'b001, 181, 7, 0, 1, 180, 2);
      add_packet(2, 400, 1);
      queue_stream();
      wait_load_done();

      drain_log();
      check_log(1);
      check_counters();

      // Bit selects that differ in one select bit, in every lane
      for (int lane = 0; lane < 4; lane++)
        select_pairs(lane, 256 + lane);

      // Every state bit in every replica of lane 0, which takes its count past 256
      resync_low(0);
      sweep_bits(0, 1, 341, 21, 1);
      corr_expect(0);
      resync_latch_expect(0);
      check_counters();

      // Frames-remaining bits at one in every replica of lane 0
      remaining_sweep(0, 0);

      // The stream stops for 40 cycles right after the trigger word or header
      for (int replica = 0; replica < 3; replica++) begin
        pick_bits(bits);
        arm_injection(0, 3'(1 << replica), bits, 200 + replica, 30, 0, replica, 0);
        gap_after = accepted_words + 32;
        gap_cycles = 40;
        add_packet(0, 200 + replica, 1);
        queue_stream();
        wait_load_done();
        wait_injection();
        pick_bits(bits);
        arm_injection(0, 3'(1 << replica), bits, 210 + replica, 0, 1, 2 - replica, 0);
        gap_after = accepted_words + 1;
        add_packet(0, 210 + replica, 1);
        queue_stream();
        wait_load_done();
        wait_injection();
      end
      gap_after = -1;
      drain_log();
      check_log(1);

      // One-word packets that carry the trigger frame, before and after a write of that frame.
      // Whichever header the trigger takes, the arming gives exactly one event.
      pick_bits(bits);
      reg_write(REG_INJR_LANE, {1'b0, 3'b100, 2'b00, 2'd0});
      reg_write(8'(REG_INJR_BIT0 + 2), 8'(bits[2]));
      reg_write(REG_INJR_FRLO, 8'd220);
      reg_write(REG_INJR_FRHI, 8'h00);
      reg_write(REG_INJR_CTRL, 8'h03);
      for (int i = 0; i < 8; i++)
        lane_words[0].push_back(cfg_code::header_word((i % 2) ? 4'h0 : 4'h7, 0, 220));
      add_packet(0, 220, 1);
      for (int i = 0; i < 8; i++)
        lane_words[0].push_back(cfg_code::header_word(4'h0, 0, 220));
      queue_stream();
      wait_load_done();
      reg_expect(REG_INJR_CTRL, 8'h02);
      model.expect_replica_event(0, 220, 220, 3'b100, 0);
      mask_queue.push_back(3'b100);
      check_masks();
      reg_expect(REG_LOG0, 8'h00);

      // Scrub mode, triggered by read-back requests, in every lane and replica
      reg_write(REG_CTRL, 8'h02);
      for (int lane = 0; lane < 4; lane++) begin
        pick_bits(bits);
        arm_injection(lane, 3'b111, bits, 30 + 100 * lane, 5 + lane, 0, lane % 4, 1);
        wait_injection();
        for (int replica = 0; replica < 3; replica++) begin
          pick_bits(bits);
          arm_injection(lane, 3'(1 << replica), bits, 50 + 100 * lane + 15 * replica,
                        (replica == 2) ? 61 : 17 * replica, 0, replica, 1);
          wait_injection();
        end
        drain_log();
      end

      // Read-backs held at the limit of 8 outstanding when the trigger comes
      for (int replica = 0; replica < 3; replica++) begin
        frame = quadrant[0].next_frame + 12;
        pick_bits(bits);
        arm_injection(0, 3'(1 << replica), bits, frame, 20, 0, 2 * (replica % 2), 1);
        wait_scrub_frame(0, frame);
        set_latency(0, 20, 24);
        wait_injection();
        set_latency(0, 1, 7);
      end

      // The done flag of one replica of lane 0 upset in its last frame, once the other lanes
      // have ended the pass. The vote must keep the pass open until lane 0 has ended it too.
      bits = '{DONE_BIT, 0, 0};
      arm_injection(0, 3'b001, bits, FRAMES - 1, 20, 0, 0, 1);
      wait_scrub_frame(0, FRAMES - 24);
      set_latency(0, 20, 24);
      wait_injection();
      for (int lane = 1; lane < 4; lane++)
        if (quadrant[lane].scrub_allowed || quadrant[lane].outstanding() != 0)
          fail($sformatf("lane %0d was still reading its pass when the done flag of lane 0 was upset", lane));
      set_latency(0, 1, 7);
      drain_log();
      check_log(1);
      wait_scrub_done();

      // Two log events in one cycle and more in the next, over a second pass
      batch_sweep(4, 19, 16, 28);
      pass($sformatf("inject: %0d injections triggered", injection_hits));
    endtask

    // ========================================================================
    // Two log events in one core cycle, then more in the next
    // ========================================================================
    // Every lane reads the same corrupted frame at one fixed latency, so the four lanes end it
    // in one cycle and take their lookups in four successive cycles, one per bank slot. Their
    // mismatch events then fill cycles M to M + 3 whatever the slot counter holds. A replica
    // injection with COUNT 1, triggered at a read-back of the next frame, adds events in
    // cycles R and R + 1, and its word steps R across M one cycle per trial.
    //
    // From R = M - 1 to R = M + 3 a cycle with two events is followed by one with more. Both
    // batch registers are then in use with a new event waiting only at R = M, where the fourth
    // mismatch is dropped. Exactly one trial of the sweep must therefore lose one mismatch
    // record and set LOG_OVERFLOW, and every other trial must keep all six records.
    task batch_sweep(int first_word, int last_word, int first_frame, int stride);
      int          bits [3];
      int          frame;
      int          lane;
      int          word;
      int          missing;
      int          overflows;
      logic [2:0]  mask;
      logic [7:0]  value;
      logic [31:0] record;
      logic [31:0] records [$];
      bit          seen [4];

      reg_write(REG_CTRL, 8'h01);
      for (int trial = 0; trial <= last_word - first_word; trial++)
        for (int l = 0; l < 4; l++)
          add_packet(l, first_frame + stride * trial, 1);
      queue_stream();
      wait_load_done();
      for (int l = 0; l < 4; l++)
        set_latency(l, 3, 3);
      written.delete();
      reg_write(REG_CTRL, 8'h02);

      overflows = 0;
      for (int trial = 0; trial <= last_word - first_word; trial++) begin
        frame = first_frame + stride * trial;
        word = first_word + trial;
        lane = trial % 4;
        mask = 3'(1 << (trial % 3));
        for (int l = 0; l < 4; l++)
          quadrant[l].set_corrupt(frame, $urandom_range(WORDS - 2, 0), 32'h1 << $urandom_range(31, 0));

        // Arming ahead of the next frame
        pick_bits(bits);
        reg_update(REG_INJR_LANE, {1'b0, mask, 2'b00, 2'(lane)});
        reg_update(8'(REG_INJR_BIT0 + trial % 3), 8'(bits[trial % 3]));
        reg_update(REG_INJR_FRLO, 8'(frame + 1));
        reg_update(REG_INJR_FRHI, {7'b0, 1'((frame + 1) >> 8)});
        reg_update(REG_INJR_WORD, 8'(word));
        rearm_injection(lane, mask, frame + 1, word, 1'b0, 1, 1'b1);
        if (quadrant[lane].next_frame > frame) begin
          fail($sformatf("lane %0d read frame %0d before the batch trial at frame %0d was armed",
                         lane, quadrant[lane].next_frame, frame + 1));
          return;
        end
        wait_injection();

        // Lockstep of the four lanes
        for (int l = 0; l < 4; l++)
          if (quadrant[l].frame_start[frame] != quadrant[0].frame_start[frame] ||
              quadrant[l].frame_start[frame + 1] != quadrant[l].frame_start[frame] + WORDS)
            fail($sformatf("lane %0d read frames %0d and %0d from cycles %0d and %0d, lane 0 from %0d",
                           l, frame, frame + 1, quadrant[l].frame_start[frame],
                           quadrant[l].frame_start[frame + 1], quadrant[0].frame_start[frame]));

        // Records of the trial
        wait_scrub_frame(lane, frame + 2);
        records.delete();
        do begin
          pop_record(record);
          if (record != '0) begin
            model.add_received(record);
            records.push_back(record);
          end
        end while (record != '0);
        reg_read(REG_STATUS, value);

        // An overflow drops one mismatch, of the lane whose slot came last
        if (value[STATUS_LOG_OVERFLOW]) begin
          overflows++;
          seen = '{0, 0, 0, 0};
          foreach (records[i])
            if (records[i] == cfg_code::log_record(KIND_MISMATCH, records[i][23:22], frame, 8'h01))
              seen[records[i][23:22]] = 1;
          missing = 4 - (seen[0] + seen[1] + seen[2] + seen[3]);
          if (records.size() != 5 || missing != 1)
            fail($sformatf("batch trial at frame %0d word %0d set LOG_OVERFLOW with %0d records and %0d mismatches missing, expected 5 and 1",
                           frame + 1, word, records.size(), missing));
          for (int l = 0; l < 4; l++)
            if (!seen[l])
              model.forget_expected(KIND_MISMATCH, l, frame);
          reg_write(REG_LOG_CTRL, 8'h01);
          reg_read(REG_STATUS, value);
        end else if (records.size() != 6)
          fail($sformatf("batch trial at frame %0d word %0d left %0d log records without LOG_OVERFLOW, expected 6",
                         frame + 1, word, records.size()));
        if (value[STATUS_LOG_OVERFLOW] || value[STATUS_LOG_NONEMPTY])
          fail($sformatf("STATUS reads 0x%02h after the batch trial at frame %0d word %0d",
                         value, frame + 1, word));
        check_log(1);
      end
      for (int l = 0; l < 4; l++)
        set_latency(l, 1, 7);
      wait_scrub_done();
      if (overflows != 1)
        fail($sformatf("LOG_OVERFLOW set in %0d batch trials, expected exactly one", overflows));
    endtask

    // ========================================================================
    // Run: bank errors over several passes
    // ========================================================================
    task bank_load(int lane, int frame, logic [31:0] mask);
      arm_bank_injection(lane, frame, mask);
      add_packet(lane, frame, 1);
      queue_stream();
      wait_load_done();
    endtask

    // ========================================================================
    // INJB_CTRL written in the cycles around an injected write
    // ========================================================================
    // The top takes lane L's write for bank F[1:0] in a cycle whose slot is F - L, and writes
    // the entry in the next cycle. The slot is known only in the first load after a core reset.
    function int bank_slot(int cycle);
      if (!first_load || first_ready_cycle < 0 || cycle < first_ready_cycle)
        fail($sformatf("bank slot of core cycle %0d asked outside the first load after a core reset", cycle));
      return (cycle - first_ready_cycle + SLOT_AT_FIRST_READY) % 4;
    endfunction

    function bit entry_write_fits(int lane, int frame, int cycle);
      return bank_slot(cycle - 1) == (frame - lane) % 4;
    endfunction

    // The entry is armed with one flip and loaded with its last word held back. The word is
    // then sent in the cycle that puts the entry write at the given offset from the core cycle
    // of a second INJB_CTRL write of 0x01. From offset 0 on ARM must stay set, and the next
    // matching write, of a second frame set up afterwards, takes a second flip. An earlier
    // write is consumed by the first flip.
    task rearm_trial(int offset, output logic [7:0] arm);
      logic [31:0]  first_mask;
      logic [31:0]  second_mask;
      logic [31:0]  last_word;
      logic [127:0] value;
      logic [7:0]   rdata;
      logic [7:0]   status;
      int           lane;
      int           frame;
      int           second_frame;
      int           header;
      int           request;
      int           entry_write;
      int           word_cycle;
      int           start;
      int           tag;

      arm = 8'hFF;
      lane = $urandom_range(3, 0);
      frame = 128 + 8 * offset + $urandom_range(7, 0);
      second_frame = frame + 128;
      first_mask = 32'h1 << $urandom_range(31, 0);
      second_mask = 32'h1 << $urandom_range(31, 0);
      if (fw_latency < 0) begin
        fail("frame-write latency not known before the INJB_CTRL trials");
        return;
      end

      // First arming, and the frame up to its last word
      arm_bank_injection(lane, frame, first_mask);
      add_packet(lane, frame, 1);
      last_word = lane_words[lane].pop_back();
      queue_stream();
      start = core_cycle;
      while (stream.size() != 0) begin
        core_wait(1);
        if (core_cycle - start > 2000) begin
          fail($sformatf("lane %0d frame %0d was not taken up to its last word", lane, frame));
          return;
        end
      end

      // Second write and last word placed around the entry write
      header = ring_cycle + 2;
      if (header < last_access_header + ring_spacing)
        header = last_access_header + ring_spacing;
      header = clear_header(header, request);
      entry_write = request + REQUEST_TO_ACCESS - offset;
      word_cycle = entry_write - LAST_WORD_TO_ENTRY_WRITE - fw_latency;
      while (word_cycle <= core_cycle + 1 || !entry_write_fits(lane, frame, entry_write)) begin
        header = clear_header(header + 1, request);
        entry_write = request + REQUEST_TO_ACCESS - offset;
        word_cycle = entry_write - LAST_WORD_TO_ENTRY_WRITE - fw_latency;
      end
      if (trace)
        $display("TRACE entry write of lane %0d frame %0d in core cycle %0d, INJB_CTRL write in cycle %0d, header at ring cycle %0d",
                 lane, frame, entry_write, entry_write + offset, header);

      value = '0;
      value[32 * lane +: 32] = last_word;
      fork
        begin
          core_until(word_cycle - 1);
          stream.push_back(value);
        end
        send_at(header, '{{1'b1, NODE_ADDRESS}, REG_INJB_CTRL, 8'h01, 8'h00}, tag);
      join
      access_collect(tag, rdata, status);
      if (status != ST_OK || rdata != 8'h01)
        fail($sformatf("INJB_CTRL write at %0d cycles from an injected write answered 0x%02h with 0x%02h",
                       offset, status, rdata));
      if (last_accept_cycle != word_cycle)
        fail($sformatf("last word of lane %0d frame %0d taken in core cycle %0d, planned for %0d",
                       lane, frame, last_accept_cycle, word_cycle));
      wait_load_done();

      reg_read(REG_INJB_CTRL, arm);
      if (arm !== {7'b0, offset >= 0})
        fail($sformatf("INJB_CTRL written %0d cycles from the injected write of lane %0d frame %0d reads 0x%02h, expected 0x%02h",
                       offset, lane, frame, arm, {7'b0, offset >= 0}));

      // Second flip on another frame of the lane
      for (int i = 0; i < 4; i++)
        reg_update(8'(REG_INJB_MASK0 + i), second_mask[8 * i +: 8]);
      reg_update(REG_INJB_FRLO, 8'(second_frame));
      reg_update(REG_INJB_FRHI, {7'b0, 1'(second_frame >> 8)});
      if (offset >= 0)
        model.arm_bank(lane, second_frame, second_mask);
      add_packet(lane, second_frame, 1);
      queue_stream();
      wait_load_done();
      reg_expect(REG_INJB_CTRL, 8'h00);
    endtask

    task rearm_sweep(int first_offset, int last_offset);
      logic [7:0] arm;
      string      text;

      text = "";
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        rearm_trial(offset, arm);
        text = {text, $sformatf(" %0d", arm)};
      end
      $display("NOTE INJB_CTRL 0x01 written at %0d to %0d cycles from an injected write: ARM read%s",
               first_offset, last_offset, text);
    endtask

    task run_bank();
      int data_bit;
      int other_bit;

      // Armed during the bank initialization, which it must leave alone
      start_run();
      data_bit = $urandom_range(25, 0);
      arm_bank_injection(3, 305, 32'h1 << data_bit);
      wait_init();
      reg_expect(REG_INJB_CTRL, 8'h01);
      reg_write(REG_CTRL, 8'h01);
      add_packet(3, 304, 3);
      queue_stream();
      wait_load_done();
      reg_expect(REG_INJB_CTRL, 8'h00);

      // In every bank: one data bit, two bits, one check bit, each in a load write
      for (int bank = 0; bank < 4; bank++) begin
        data_bit = $urandom_range(25, 0);
        bank_load((bank + 1) % 4, 20 + bank, 32'h1 << data_bit);
        data_bit = $urandom_range(31, 0);
        other_bit = (data_bit + $urandom_range(31, 1)) % 32;
        bank_load(bank, 8 + bank, (32'h1 << data_bit) | (32'h1 << other_bit));
        bank_load((bank + 2) % 4, 12 + bank, 32'h1 << (26 + $urandom_range(5, 0)));
      end

      // A second arming replaces the first
      arm_bank_injection(0, 40, 32'h1 << 3);
      arm_bank_injection(0, 41, 32'h1 << 5);
      add_packet(0, 40, 2);
      queue_stream();
      wait_load_done();

      // INJB_CTRL written again around the injected write, checked by the scrub that follows
      rearm_sweep(-3, 3);

      // Continuous scrub, with one more flip in the first write-back of a frame never loaded
      reg_write(REG_CTRL, 8'h03);
      arm_bank_injection(2, 302, 32'h1 << $urandom_range(25, 0));
      wait_passes(1, 200000, 1);
      drain_log();
      check_log(1);
      check_counters();
      wait_scrub_frame(0, 320);
      reg_write(REG_CTRL, 8'h00);
      wait_scrub_done();
      check_all();

      // Reload the poisoned frames, then a clean pass
      reg_write(REG_CTRL, 8'h01);
      for (int bank = 0; bank < 4; bank++)
        add_packet(bank, 8 + bank, 1);
      queue_stream();
      wait_load_done();
      reg_write(REG_CTRL, 8'h02);
      wait_scrub_done();
      pass("bank: single, double and check-bit flips in every bank over three passes, INJB_CTRL written around an injected write");
    endtask

    // ========================================================================
    // Run: partly loaded device and CRC mismatches
    // ========================================================================
    task run_partial();
      int frames [4] = '{10, 32, 16, 6};
      int first [4] = '{0, 100, 500, 255};
      int flip_lane  [16] = '{0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2, 3, 3, 3, 3, 3};
      int flip_frame [16] = '{0, 5, 9, 100, 112, 118, 131, 511, 510, 0, 3, 255, 257, 258, 259, 260};
      int flip_word  [16] = '{0, 31, 62, 0, 5, 40, 63, 63, 17, 0, 63, 0, 63, 1, 32, 62};
      int matched [4] = '{12, 140, 20, 270};
      int position;

      // A bank injection whose mask is itself a code word rewrites the entry cleanly, here
      // to 30 mismatches, so the count saturates at 31 within two passes.
      start_run();
      wait_init();
      reg_write(REG_CTRL, 8'h01);
      arm_bank_injection(3, 256, cfg_code::hsiao_encode(cfg_code::entry_data(16'h0000, 1'b0, 30)));
      load_frames(frames, first);
      quadrant[1].set_corrupt(105, 17, 32'h0000_0100);
      quadrant[2].set_corrupt(2, WORDS - 1, 32'h8000_0000);
      quadrant[3].set_corrupt(256, 31, 32'h0004_0000);

      // One flipped bit in the first, a middle or the last word of many frames, in five
      // consecutive frames of lane 3 and in the last frame of lane 2. A flip in the last word
      // is put in its upper half, away from the last 16 bits that enter the CRC.
      foreach (flip_lane[i]) begin
        position = (flip_word[i] == WORDS - 1) ? $urandom_range(31, 16) : $urandom_range(31, 0);
        quadrant[flip_lane[i]].set_corrupt(flip_frame[i], flip_word[i], 32'h1 << position);
      end
      for (int lane = 0; lane < 4; lane++)
        load_matched_frame(lane, matched[lane]);

      // The first word of every frame answers slowly, so the lanes wait after each frame end.
      for (int lane = 0; lane < 4; lane++)
        set_latency(lane, 1, 4, WORDS, 12, 20, 1);
      reg_write(REG_CTRL, 8'h03);
      wait_scrub_frame(0, 6);
      quadrant[0].set_corrupt(3, 0, 32'h0000_0001);
      wait_passes(1, 200000, 1);
      drain_log();
      check_log(1);
      reg_expect(REG_PASSES, 8'h01);
      // The second pass answers at once in lanes 2 and 3, so their frames follow back to back.
      set_latency(2, 1, 1);
      set_latency(3, 1, 2);
      // Load mode written during a pass starts when the pass ends
      wait_scrub_frame(0, 200, 200000, 1);
      reg_write(REG_CTRL, 8'h01);
      reg_expect(REG_STATUS, 8'h05, 8'h0F);
      wait_scrub_done();
      reg_expect(REG_STATUS, 8'h03, 8'h0F);
      reg_expect(REG_CTRL, 8'h01);
      frames = '{0, 0, 0, 2};
      first = '{0, 0, 0, 7};
      load_frames(frames, first);
      pass("partial: 20 mismatching frames over two passes, 31 twice, four matched frames, then a load");
    endtask

    // ========================================================================
    // CTRL written in the cycles around the end of a single pass
    // ========================================================================
    // The pass starts from idle or load mode. Once every lane has requested its last word,
    // the write is sent at the first header cycle that lets it land in time, and the last
    // words are answered in the cycle that puts the pass end at the chosen distance from it.
    // The delay from the pass end to the first read-back of the next pass, or to the rise of
    // str_ready, is returned.
    task pass_end_trial(logic [7:0] value, int offset, output int delay);
      logic [7:0] rdata;
      logic [7:0] status;
      int         start;
      int         header;
      int         request;
      int         last_answer;
      int         pass_end;
      int         tag;
      int         seen;
      bit         scrub;

      delay = -1;
      scrub = value[1:0] == 2'd3;
      for (int lane = 0; lane < 4; lane++)
        set_latency(lane, 1, 1);
      reg_write(REG_CTRL, 8'h02);

      start = core_cycle;
      while (quadrant[0].scrub_allowed || quadrant[1].scrub_allowed || quadrant[2].scrub_allowed ||
             quadrant[3].scrub_allowed) begin
        core_wait(1);
        if (core_cycle - start > 40000) begin
          fail("a single pass did not request its last words");
          return;
        end
      end

      // Write and last answers placed around the pass end
      header = ring_cycle + 2;
      if (header < last_access_header + ring_spacing)
        header = last_access_header + ring_spacing;
      header = clear_header(header, request);
      last_answer = request + REQUEST_TO_ACCESS - offset - ANSWER_TO_PASS_END;
      while (last_answer <= core_cycle) begin
        header = clear_header(header + 1, request);
        last_answer = request + REQUEST_TO_ACCESS - offset - ANSWER_TO_PASS_END;
      end
      pass_end = last_answer + ANSWER_TO_PASS_END;
      for (int lane = 0; lane < 4; lane++)
        if (quadrant[lane].retime_answers(last_answer) != 1)
          fail($sformatf("lane %0d did not request its last word in the cycle of the other lanes", lane));

      if (trace)
        $display("TRACE pass end in core cycle %0d at %0.3f ns, CTRL write in cycle %0d, header at ring cycle %0d",
                 pass_end, core_step_ns + real'(pass_end - core_cycle) * core_period_seen, pass_end + offset, header);
      before_ctrl_write(value);
      ready_rise_cycle = -1;
      send_at(header, '{{1'b1, NODE_ADDRESS}, REG_CTRL, value, 8'h00}, tag);
      access_collect(tag, rdata, status);
      if (status != ST_OK || rdata != value)
        fail($sformatf("CTRL write of 0x%02h at %0d cycles from the end of a single pass answered 0x%02h with 0x%02h",
                       value, offset, status, rdata));
      after_ctrl_write(value);

      // The new mode starts
      while (core_cycle < pass_end + 100 && (scrub ? scrub_first_request : ready_rise_cycle) < 0)
        core_wait(1);
      reg_expect(REG_CTRL, value);
      seen = scrub ? scrub_first_request : ready_rise_cycle;
      if (seen < 0)
        fail($sformatf("CTRL 0x%02h written %0d cycles from the end of a single pass started no %s",
                       value, offset, scrub ? "pass" : "load"));
      else
        delay = seen - pass_end;
      if (!scrub) begin
        reg_expect(REG_STATUS, 8'h03, 8'h0F);
        load_frames('{1, 1, 1, 1}, '{offset + 100, offset + 200, offset + 300, offset + 400});
      end else if (value[2]) begin
        wait_paused();
        reg_expect(REG_STATUS, 8'h0D, 8'h0F);
      end else
        reg_expect(REG_STATUS, 8'h05, 8'h0F);
    endtask

    // The pass that the write started runs to its end, and the next one follows.
    task keep_scrubbing();
      wait_passes(model.passes + 1, 40000);
      wait_scrub_frame(0, 4, 2000);
      reg_expect(REG_PASSES, 8'(model.passes));
      reg_expect(REG_STATUS, 8'h05, 8'h0F);
    endtask

    // Writes of one value at successive offsets from the pass end. The delays show where the
    // writes landed: a load starts one cycle later for every cycle that its write comes after
    // the cycle that follows the pass end, and a scrub written before the pass end goes
    // straight into the next pass, but one written in the last cycle or later goes through
    // idle first. A step elsewhere means that the writes missed the cycles aimed at.
    task pass_end_sweep(logic [7:0] value, int first_offset, int last_offset);
      int    delays [int];
      int    delay;
      int    step;
      string text;

      text = "";
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        pass_end_trial(value, offset, delay);
        delays[offset] = delay;
        text = {text, $sformatf(" %0d", delay)};
        if (value == 8'h03 && offset == 0)
          keep_scrubbing();
        if (value[1:0] == 2'd3) begin
          core_reset_pulse(4);
          wait_init();
        end
      end
      $display("NOTE CTRL 0x%02h written at %0d to %0d cycles from the end of a single pass: new mode after%s cycles",
               value, first_offset, last_offset, text);

      for (int offset = first_offset; offset <= last_offset; offset++) begin
        if (value[1:0] == 2'd1)
          step = (offset > 1) ? offset - 1 : 0;
        else
          step = (offset < 0) ? 0 : (offset < 1) ? 3 : offset + 2;
        if (delays[offset] != delays[-1] + step)
          fail($sformatf("CTRL 0x%02h written %0d cycles from the end of a single pass started its mode after %0d cycles, expected %0d",
                         value, offset, delays[offset], delays[-1] + step));
      end
    endtask

    // ========================================================================
    // Run: mode changes while a load or a pass is under way
    // ========================================================================
    task run_modes();
      int         first [4];
      int         last [4];
      logic [7:0] value;

      start_run();
      wait_init();
      reg_write(REG_CTRL, 8'h01);
      random_first(first);

      // Scrub mode written in the middle of a packet waits for the end of the load. The last
      // word of every frame answers well after the others in that pass, so a lookup must not
      // start before that word has returned.
      for (int lane = 0; lane < 4; lane++) begin
        add_packet(lane, first[lane], 24);
        set_latency(lane, 1, 5, WORDS - 1, 24, 32);
      end
      queue_stream();
      core_wait(200);
      reg_write(REG_CTRL, 8'h02);
      if (stream.size() == 0)
        fail("the load ended before scrub mode was written");
      reg_read(REG_STATUS, value);
      $display("NOTE STATUS 0x%02h after scrub mode was written during a load", value);
      wait_load_done(20000);
      wait_scrub_frame(0, 30, 20000);
      wait_scrub_done();
      reg_expect(REG_CTRL, 8'h00);
      for (int lane = 0; lane < 4; lane++)
        set_latency(lane, 1, 7);

      // Idle mode written during the last packet of a load. The gates close only after the
      // last entry write, which the next pass must find: the last frame of every lane reads
      // back changed, and lane 1's entry carries a flip to correct. Lane 2 loads frame 511,
      // and lane 0 answers slowly at the end of the pass, so lane 2 waits at the end of its
      // pass for the others. The frames differ between lanes, so that the events of the pass
      // never come in a burst that the log may drop.
      last = '{100, 200, FRAMES - 2, 300};
      reg_write(REG_CTRL, 8'h01);
      arm_bank_injection(1, last[1] + 1, 32'h1 << $urandom_range(25, 0));
      for (int lane = 0; lane < 4; lane++)
        add_packet(lane, last[lane], 2);
      queue_stream();
      core_wait(40);
      reg_write(REG_CTRL, 8'h00);
      if (stream.size() == 0)
        fail("the load ended before idle mode was written");
      wait_load_done(20000);
      reg_expect(REG_STATUS, 8'h01, 8'h0F);
      for (int lane = 0; lane < 4; lane++)
        quadrant[lane].set_corrupt(last[lane] + 1, WORDS - 1, 32'h0001_0000 << $urandom_range(15, 0));
      reg_write(REG_CTRL, 8'h02);
      wait_scrub_frame(0, FRAMES - 8);
      set_latency(0, 20, 24);
      wait_scrub_done();
      reg_expect(REG_CTRL, 8'h00);

      // Load and scrub modes written in the cycles around the end of a single pass
      pass_end_sweep(8'h01, -3, 3);
      pass_end_sweep(8'h05, -1, 1);
      pass_end_sweep(8'h03, -3, 3);
      pass_end_sweep(8'h07, -1, 1);
      pass("modes: scrub and idle mode written during a load, load and scrub mode around the end of a pass");
    endtask

    // ========================================================================
    // Run: scrub rate against the read-back latency
    // ========================================================================
    // Full rate holds up to a latency of 5, and every cycle beyond costs one cycle per 8 words.
    task check_rate(int latency, int from_frame, int to_frame);
      int expected;
      int seen;
      expected = (to_frame - from_frame) * WORDS;
      if (latency > 5)
        expected += (to_frame - from_frame) * WORDS / 8 * (latency - 5);
      for (int lane = 0; lane < 4; lane++) begin
        seen = quadrant[lane].frame_start[to_frame] - quadrant[lane].frame_start[from_frame];
        $display("NOTE lane %0d latency %0d: frames %0d to %0d in %0d cycles, expected %0d",
                 lane, latency, from_frame, to_frame, seen, expected);
        if (seen < expected - 2 || seen > expected + 8)
          fail($sformatf("lane %0d read frames %0d to %0d in %0d cycles at latency %0d, expected %0d",
                         lane, from_frame, to_frame, seen, latency, expected));
      end
    endtask

    // One single pass at latencies 5, 7 and 6, each over a third of the frames
    task rate_pass();
      for (int lane = 0; lane < 4; lane++)
        set_latency(lane, 5, 5);
      reg_write(REG_CTRL, 8'h02);
      wait_scrub_frame(0, 100);
      for (int lane = 0; lane < 4; lane++)
        set_latency(lane, 7, 7);
      wait_scrub_frame(0, 200);
      for (int lane = 0; lane < 4; lane++)
        set_latency(lane, 6, 6);
      wait_scrub_frame(0, 300);
      for (int lane = 0; lane < 4; lane++)
        set_latency(lane, 1, 4);
      check_rate(5, 10, 90);
      check_rate(7, 110, 190);
      check_rate(6, 210, 290);
      wait_scrub_done();
    endtask

    task run_rate();
      int first [4];
      int frames [4] = '{8, 8, 8, 8};

      start_run();
      wait_init();
      reg_write(REG_CTRL, 8'h01);
      random_first(first);
      load_frames(frames, first);
      rate_pass();
      pass("rate: read-back latencies 5, 7 and 6 in one pass");
    endtask

    // ========================================================================
    // Run: register ring protocol
    // ========================================================================
    task run_ring();
      logic [7:0]  rdata;
      logic [7:0]  status;
      logic [7:0]  value;
      logic [7:0]  bytes [$];
      logic [7:0]  unmapped [12] = '{8'h09, 8'h0C, 8'h0F, 8'h2A, 8'h2F, 8'h38, 8'h3F, 8'h40,
                                     8'h7F, 8'h80, 8'hC8, 8'hFF};
      logic [31:0] record;
      int          tag;
      int          second;
      int          bits [3];
      int          frlo;
      string       busy_at;

      start_run();
      wait_init();

      // Reset values, high bytes before their low bytes
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_CTRL, 8'h00);
      reg_expect(REG_PASSES, 8'h00);
      for (int a = REG_LOG1; a <= REG_LOG3; a++)
        reg_expect(8'(a), 8'h00);
      for (int lane = 0; lane < 4; lane++)
        for (int a = 3; a >= 0; a -= 2) begin
          reg_expect(8'(REG_RESYNC_LO + 4 * lane + a), 8'h00);
          reg_expect(8'(REG_RESYNC_LO + 4 * lane + a - 1), 8'h00);
        end
      for (int a = 8'h20; a <= 8'h29; a++)
        reg_expect(8'(a), 8'h00);
      for (int a = 8'h30; a <= 8'h37; a++)
        reg_expect(8'(a), 8'h00);

      // Read-only registers ignore writes. No mode has been written since the reset, so the
      // lane clocks have never run and LANES_IDLE still reads 0.
      reg_write(REG_ID, 8'h00);
      reg_expect(REG_ID, ID_VALUE);
      reg_write(REG_STATUS, 8'hFE);
      reg_expect(REG_STATUS, 8'h01);
      reg_write(REG_PASSES, 8'h5A);
      reg_expect(REG_PASSES, 8'h00);
      reg_write(REG_RESYNC_LO, 8'h33);
      reg_expect(REG_RESYNC_LO, 8'h00);

      // Reserved bits read as zero
      reg_write(REG_INJR_LANE, 8'hFF);
      reg_expect(REG_INJR_LANE, 8'h73);
      for (int r = 0; r < 3; r++) begin
        reg_write(8'(REG_INJR_BIT0 + r), 8'hFF);
        reg_expect(8'(REG_INJR_BIT0 + r), 8'h3F);
      end
      reg_write(REG_INJR_FRLO, 8'hFF);
      reg_expect(REG_INJR_FRLO, 8'hFF);
      reg_write(REG_INJR_FRHI, 8'hFF);
      reg_expect(REG_INJR_FRHI, 8'h01);
      reg_write(REG_INJR_WORD, 8'hFF);
      reg_expect(REG_INJR_WORD, 8'h3F);
      reg_write(REG_HOLD_LANES, 8'hFF);
      reg_expect(REG_HOLD_LANES, 8'h0F);
      for (int i = 0; i < 4; i++) begin
        reg_write(8'(REG_INJB_MASK0 + i), 8'(8'hA5 ^ (8'h33 * i)));
        reg_expect(8'(REG_INJB_MASK0 + i), 8'(8'hA5 ^ (8'h33 * i)));
      end
      reg_write(REG_INJB_LANE, 8'hFF);
      reg_expect(REG_INJB_LANE, 8'h03);
      reg_write(REG_INJB_FRLO, 8'hFF);
      reg_expect(REG_INJB_FRLO, 8'hFF);
      reg_write(REG_INJB_FRHI, 8'hFF);
      reg_expect(REG_INJB_FRHI, 8'h01);
      reg_expect(REG_INJR_LANE, 8'h73);
      reg_expect(REG_INJR_FRLO, 8'hFF);
      reg_expect(REG_INJR_WORD, 8'h3F);
      reg_expect(REG_HOLD_LANES, 8'h0F);
      reg_expect(REG_INJB_MASK0, 8'hA5);
      reg_expect(REG_INJB_LANE, 8'h03);
      reg_expect(REG_HOLD_CYCLES, 8'h00);
      reg_expect(REG_INJR_CTRL, 8'h00);
      reg_expect(REG_INJB_CTRL, 8'h00);
      for (int a = 8'h20; a <= 8'h28; a++)
        if (a != REG_INJR_CTRL)
          reg_write(8'(a), 8'h00);
      for (int a = 8'h30; a <= 8'h36; a++)
        reg_write(8'(a), 8'h00);

      // PAUSE has no effect in idle mode
      reg_write(REG_CTRL, 8'h04);
      ring_wait(20);
      reg_expect(REG_STATUS, 8'h01);
      reg_write(REG_CTRL, 8'h00);

      // Unmapped addresses
      foreach (unmapped[i]) begin
        access(1'b0, unmapped[i], 8'h00, rdata, status);
        if (status != ST_UNMAPPED || rdata != 8'h00)
          fail($sformatf("read of unmapped 0x%02h answered 0x%02h with data 0x%02h", unmapped[i], status, rdata));
        access(1'b1, unmapped[i], 8'h55, rdata, status);
        if (status != ST_UNMAPPED)
          fail($sformatf("write of unmapped 0x%02h answered 0x%02h", unmapped[i], status));
      end

      // Messages for other nodes pass back to back, and runs that are not four bytes long pass
      // unchanged even when they name this node.
      for (int i = 0; i < 24; i++) begin
        bytes = '{8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom)};
        if (bytes[0][6:0] == NODE_ADDRESS)
          bytes[0][0] = ~bytes[0][0];
        ring_send(bytes, tag);
      end
      // Runs of up to three bytes start no access, and longer runs perform the access of
      // their first four bytes without a reply.
      reg_write(REG_INJR_WORD, 8'h00);
      for (int length = 1; length <= 6; length++)
        if (length != 4) begin
          bytes = '{{1'b1, NODE_ADDRESS}, REG_INJR_WORD, 8'(length), 8'h00, 8'h5A, 8'hA5};
          while (bytes.size() > length)
            void'(bytes.pop_back());
          ring_wait(14);
          ring_send(bytes, tag);
          ring_wait(14);
          last_access_header = ring_cycle;
          reg_expect(REG_INJR_WORD, (length > 4) ? 8'(length) : 8'h00);
        end
      while (ring_schedule.size() != 0)
        ring_wait(1);
      last_access_header = ring_cycle;
      access_send(1'b0, REG_ID, 8'h00, tag);
      for (int i = 0; i < 3; i++) begin
        bytes = '{8'h11, 8'($urandom), 8'($urandom), 8'($urandom)};
        ring_send(bytes, second);
      end
      access_collect(tag, rdata, status);
      if (status != ST_OK || rdata != ID_VALUE)
        fail($sformatf("read of ID among other traffic answered 0x%02h with 0x%02h", status, rdata));

      // BUSY when the next access comes too early
      reg_write(REG_INJR_WORD, 8'h00);
      access_send(1'b1, REG_INJR_WORD, 8'h11, tag);
      access_send(1'b1, REG_INJR_WORD, 8'h22, second, 5);
      access_collect(tag, rdata, status);
      if (status != ST_OK)
        fail($sformatf("first of two close writes answered 0x%02h", status));
      access_collect(second, rdata, status);
      if (status != ST_BUSY)
        fail($sformatf("write 5 ring cycles after another answered 0x%02h, expected BUSY", status));
      ring_wait(14);
      reg_expect(REG_INJR_WORD, 8'h11);

      // Spacings from 6 to 12 cycles: BUSY means not performed, 12 cycles must succeed
      frlo = 0;
      busy_at = "";
      reg_write(REG_INJR_FRLO, 8'h00);
      for (int spacing = 6; spacing <= 12; spacing++) begin
        ring_wait(14);
        access_send(1'b1, REG_INJR_WORD, 8'(spacing), tag);
        access_send(1'b1, REG_INJR_FRLO, 8'(spacing), second, spacing);
        access_collect(tag, rdata, status);
        if (status != ST_OK)
          fail($sformatf("write before a spacing of %0d answered 0x%02h", spacing, status));
        access_collect(second, rdata, status);
        if (status == ST_OK)
          frlo = spacing;
        else if (status == ST_BUSY && spacing < 12)
          busy_at = {busy_at, $sformatf(" %0d", spacing)};
        else
          fail($sformatf("write at a spacing of %0d answered 0x%02h", spacing, status));
        ring_wait(14);
        reg_expect(REG_INJR_FRLO, 8'(frlo));
      end
      $display("NOTE accesses answered BUSY at spacings:%s", busy_at);

      // Log overflow and counter latching: 67 injections of 4 events each in lane 0
      reg_write(REG_CTRL, 8'h01);
      pick_bits(bits);
      arm_injection(0, 3'b001, bits, 5, 10, 0, 3, 0);
      add_packet(0, 5, 1);
      queue_stream();
      wait_load_done();
      wait_injection();
      for (int i = 1; i < 67; i++) begin
        rearm_injection(0, 3'b001, 5, 10, 0, 3, 0);
        add_packet(0, 5, 1);
        queue_stream();
        wait_load_done();
        wait_injection();
        if (i == 59)
          reg_expect(REG_RESYNC_LO, 8'hF0);
      end
      // The high byte stays as latched at 240 events while other counters are read
      reg_expect(REG_STATUS, 8'h33, 8'h3F);
      reg_expect(REG_CORR_LO, 8'h00);
      reg_expect(REG_CORR_HI, 8'h00);
      reg_expect(8'(REG_RESYNC_LO + 4), 8'h00);
      reg_expect(REG_RESYNC_HI, 8'h00);
      reg_expect(REG_RESYNC_HI, 8'h00);
      reg_expect(REG_RESYNC_LO, 8'h0C);
      reg_expect(REG_RESYNC_HI, 8'h01);
      reg_expect(8'(REG_RESYNC_HI + 4), 8'h00);
      reg_write(REG_LOG_CTRL, 8'h00);
      reg_expect(REG_STATUS, 8'h20, 8'h20);
      for (int i = 0; i < LOG_DEPTH; i++) begin
        pop_record(record);
        if (record != cfg_code::log_record(KIND_RESYNC, 0, 5, 8'h01))
          fail($sformatf("record %0d of a full log is %s", i, cfg_code::record_text(record)));
      end
      reg_expect(REG_LOG0, 8'h00);
      reg_expect(REG_LOG1, 8'h00);
      reg_expect(REG_LOG2, 8'h00);
      reg_expect(REG_LOG3, 8'h00);
      reg_expect(REG_STATUS, 8'h23, 8'h3F);
      reg_write(REG_LOG_CTRL, 8'h01);
      reg_expect(REG_STATUS, 8'h03, 8'h3F);
      model.clear_log();

      // The log takes records again, and a write to LOG0 pops nothing
      rearm_injection(0, 3'b001, 5, 10, 0, 0, 0);
      add_packet(0, 5, 1);
      queue_stream();
      wait_load_done();
      wait_injection();
      reg_write(REG_LOG0, 8'h00);
      reg_expect(REG_STATUS, 8'h13, 8'h3F);

      // Lanes 1 to 3 pass 256 events, with their low bytes read at 128. The latched high
      // bytes are then read in three orders, with other counter reads in between.
      drain_log();
      for (int lane = 1; lane < 4; lane++)
        sweep_bits(lane, 0, 170, 42, 3, 32);
      reg_expect(8'(REG_CORR_LO + 4), 8'(model.corr_count[1]));
      resync_latch_expect(1);
      reg_expect(8'(REG_CORR_HI + 4), 8'(model.corr_count[1] >> 8));
      resync_latch_expect(1);
      resync_low(1);
      resync_latch_expect(1);

      resync_latch_expect(2);
      resync_low(0);
      corr_expect(0);
      resync_latch_expect(2);
      resync_low(2);
      corr_expect(2);
      resync_latch_expect(2);

      reg_expect(8'(REG_CORR_HI + 12), 8'(model.corr_count[3] >> 8));
      reg_expect(8'(REG_CORR_LO + 12), 8'(model.corr_count[3]));
      resync_low(1);
      resync_latch_expect(3);
      resync_low(3);
      resync_latch_expect(3);
      pass("ring: registers, unmapped, pass-through, BUSY, log overflow and counter latching");
    endtask

    // ========================================================================
    // Run: resets of each domain, alone and together
    // ========================================================================
    task ring_reset_lost(int cycles);
      int         tag;
      logic [7:0] rdata;
      logic [7:0] status;
      ring_wait(1);
      ring_reset_request = 1'b0;
      ring_wait(cycles);
      ring_schedule.delete();
      ring_reset_request = 1'b1;
      ring_send('{{1'b1, NODE_ADDRESS}, REG_INJR_FRHI, 8'h01, 8'h00}, tag);
      last_access_header = -100;
      ring_wait(2);
      reg_expect(REG_ID, ID_VALUE);
      access_collect(tag, rdata, status);
      if (status != 8'h00)
        fail($sformatf("message in the first ring cycle after the reset answered 0x%02h", status));
      reg_expect(REG_INJR_FRHI, 8'h00);
    endtask

    // ========================================================================
    // Resets asserted together at a falling edge of clk
    // ========================================================================
    function string reset_name(bit reset_core, bit reset_ring);
      if (!reset_core)
        return "ring reset";
      return reset_ring ? "both resets" : "core reset";
    endfunction

    // The resets fall at the next falling edge of clk. The ring reset falls between two
    // falling edges of ring_clk there, at any phase.
    task resets_assert(bit reset_core, bit reset_ring);
      if (reset_core)
        core_reset_request = 1'b0;
      core_until(core_cycle + 1);
      if (reset_ring) begin
        ring_reset_request = 1'b0;
        vif.ring_rst_n = 1'b0;
        ring.note_assert_between(ring_cycle);
        ring_assert_ns = $realtime;
      end
      if (reset_core && (vif.rst_n !== 1'b0 || core_assert_ns != $realtime)) begin
        if (reset_ring)
          fail("rst_n and ring_rst_n did not fall together");
        else
          fail("rst_n did not fall at the chosen falling edge of clk");
      end
    endtask

    // Each reset rises after its minimum length: rst_n after 4 rising edges of clk,
    // ring_rst_n at the first falling edge of ring_clk 4 ring periods after it fell. A message
    // can be started at the first, second or third rising edge of ring_clk after the release.
    // The task returns in the ring cycle before the node takes its first byte again.
    task resets_release(bit reset_core, bit reset_ring, int message_edge, logic [7:0] marker,
                        output int message_tag);
      message_tag = 0;
      fork
        begin
          if (reset_core) begin
            core_until(core_cycle + CORE_RESET_EDGES - 1);
            core_reset_request = 1'b1;
            core_wait(1);
          end
        end
        begin
          if (reset_ring) begin
            while (ring_step_ns + ring_period_seen < ring_assert_ns + real'(RING_RESET_EDGES) * ring_period_seen - 0.001)
              ring_wait(1);
            // Idle slots left over from the cut message would delay the new one.
            if (message_edge > 0) begin
              foreach (ring_schedule[slot])
                if (ring_schedule[slot].valid)
                  fail("a ring byte is still queued at the release of the ring reset");
              ring_schedule.delete();
            end
            ring_reset_request = 1'b1;
            for (int i = 1; i < message_edge; i++)
              ring_schedule.push_back('{1'b0, 8'h00, 16'h0000});
            if (message_edge > 0)
              ring_send('{{1'b1, NODE_ADDRESS}, REG_INJR_WORD, marker, 8'h00}, message_tag);
            ring_wait(2);
            last_access_header = -100;
          end
        end
      join
    endtask

    // A message started at the first or second rising edge after a ring reset is lost, and
    // one started at the third is performed.
    task check_first_message(int message_edge, int tag, logic [7:0] marker, logic [7:0] unchanged);
      int         cycle;
      logic [7:0] rdata;
      logic [7:0] status;
      ring_header_cycle(tag, cycle);
      last_access_header = cycle;
      access_collect(tag, rdata, status);
      if (message_edge < 3 && status != 8'h00)
        fail($sformatf("message at rising edge %0d after a ring reset answered 0x%02h", message_edge, status));
      if (message_edge == 3 && status != ST_OK)
        fail($sformatf("message at rising edge 3 after a ring reset answered 0x%02h", status));
      reg_expect(REG_INJR_WORD, (message_edge == 3) ? marker : unchanged);
    endtask

    // ========================================================================
    // A ring access cut by resets
    // ========================================================================
    // The ring side raises its request once byte 3 has arrived, and after a core reset the
    // core takes no request that it first sees high. A read that a core reset cut and that is
    // still answered OK therefore returns the register as it stood before the reset when the
    // reset fell a ring cycle or more after byte 3, and its reset value when the reset fell
    // before byte 3 arrived. In between either is possible.
    function bit cut_read_fits(real byte3_ns, logic [7:0] rdata, logic [7:0] held, logic [7:0] cleared);
      if (core_assert_ns < byte3_ns - 0.001)
        return rdata === cleared;
      if (core_assert_ns > byte3_ns + ring_period_seen + 0.001)
        return rdata === held;
      return rdata === held || rdata === cleared;
    endfunction

    // A ring reset alone cuts a write of INJR_FRLO, whose value then shows whether the core
    // performed it. A core reset cuts a read, and value and reset_value give the register
    // before the reset and after it, so the data shows a reply that lost its register or its
    // access. The outcome is counted as OK, NO_REPLY or no reply at all, and a write without
    // a reply also when it was performed.
    task judge_cut(bit reset_core, bit reset_ring, int tag, int offset, real byte3_ns, logic [7:0] value,
                   logic [7:0] reset_value, inout logic [7:0] previous, inout int outcomes [4]);
      logic [7:0] rdata;
      logic [7:0] status;
      logic [7:0] after;
      bit         early;
      string      name;

      name = reset_name(reset_core, reset_ring);
      access_collect(tag, rdata, status);
      case (status)
        ST_OK:       outcomes[0]++;
        ST_NO_REPLY: outcomes[1]++;
        8'h00:       outcomes[2]++;
        default:     ;
      endcase

      // The node can answer only what the reset left: a ring reset removes the message, and
      // a core reset alone leaves the ring side to answer every access.
      if (!(status == ST_OK || (status == ST_NO_REPLY && !reset_ring) || (status == 8'h00 && reset_ring)))
        fail($sformatf("access cut by %s %0d core cycles after its header answered 0x%02h",
                       name, offset + 1, status));

      // A ring reset that falls before byte 3 is taken leaves no access to perform.
      early = reset_ring && ring_assert_ns < byte3_ns - 0.001;
      if (early && status != 8'h00)
        fail($sformatf("message cut by %s %0d core cycles after its header, before byte 3, answered 0x%02h",
                       name, offset + 1, status));

      // The core takes accesses from the third rising edge of clk after rst_n rises, so an
      // access whose byte 3 arrives later must be performed.
      if (reset_core && !reset_ring && core_release_ns + 2.5 * period_ns < byte3_ns && status != ST_OK)
        fail($sformatf("access with byte 3 %0.1f ns after the end of a core reset answered 0x%02h",
                       byte3_ns - core_release_ns, status));

      if (!(reset_ring && !reset_core)) begin
        if (status == ST_OK && !cut_read_fits(byte3_ns, rdata, value, reset_value))
          fail($sformatf("read cut by %s %0d core cycles after its header answered OK with 0x%02h (0x%02h before the reset, 0x%02h after it)",
                         name, offset + 1, rdata, value, reset_value));
        reg_expect(REG_ID, ID_VALUE);
        return;
      end

      // The core runs on, so the write has been performed once or not at all.
      reg_read(REG_INJR_FRLO, after);
      if (after === value && early)
        fail($sformatf("a write cut by a ring reset before byte 3 was performed (INJR_FRLO 0x%02h)", after));
      else if (after !== value && (status == ST_OK || after !== previous))
        fail($sformatf("INJR_FRLO reads 0x%02h after a ring reset %0d core cycles after the header of its write of 0x%02h (was 0x%02h, status 0x%02h)",
                       after, offset + 1, value, previous, status));
      if (status != ST_OK && after === value)
        outcomes[3]++;
      previous = after;
    endtask

    // The resets fall at every core cycle from the header of a ring access to past the end of
    // its handshake, about 43 core cycles after the header. A cut read is of INJR_FRLO, which
    // holds a fresh value before each access and reads zero after the core reset.
    task handshake_sweep(bit reset_core, bit reset_ring);
      int         tag;
      int         cycle;
      int         outcomes [4] = '{0, 0, 0, 0};
      int         unused;
      bit         write;
      logic [7:0] value;
      logic [7:0] previous;
      real        byte3_ns;

      write = reset_ring && !reset_core;
      previous = 8'h00;
      if (write)
        reg_read(REG_INJR_FRLO, previous);
      for (int k = 0; k < 48; k++) begin
        if (write)
          value = previous + 8'd1;
        else begin
          value = 8'h40 + 8'(k);
          reg_write(REG_INJR_FRLO, value);
        end
        access_send(write, REG_INJR_FRLO, value, tag);
        ring_header_cycle(tag, cycle);
        byte3_ns = ring_step_ns + (real'(cycle - ring_cycle) + 3.5) * ring_period_seen;
        core_until(core_cycle + k);
        resets_assert(reset_core, reset_ring);
        resets_release(reset_core, reset_ring, 0, 8'h00, unused);
        judge_cut(reset_core, reset_ring, tag, k, byte3_ns, value, 8'h00, previous, outcomes);
      end
      $display("NOTE %s at 48 core cycles of a ring access: %0d OK, %0d NO_REPLY, %0d without reply (%0d of them performed)",
               reset_name(reset_core, reset_ring), outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
    endtask

    // ========================================================================
    // Minimum-length resets at a random point of a load or a scrub
    // ========================================================================
    // The traffic and the handshake phase of a pending access are chosen at random. After a
    // core reset a stream word is offered from the first rising edge after the release, and
    // the read-backs still pending reach the lanes at rising edges 1 to 4 after it.
    task reset_episode(bit scrub, bit reset_core, bit reset_ring, int message_edge);
      int         first [4];
      int         tag;
      int         message_tag;
      int         cycle;
      int         outcomes [4] = '{0, 0, 0, 0};
      int         retimed = 0;
      int         offset;
      bit         write;
      logic [7:0] mask;
      logic [7:0] value;
      logic [7:0] previous;
      logic [7:0] marker;
      logic [7:0] word_before;
      real        byte3_ns;
      string      answer;
      string      traffic;

      traffic = scrub ? "scrub" : "load";
      mask = 8'($urandom_range(255, 1));
      reg_write(REG_INJB_MASK0, mask);
      write = reset_ring && !reset_core;
      previous = 8'h00;
      if (write)
        reg_read(REG_INJR_FRLO, previous);
      reg_read(REG_INJR_WORD, word_before);
      marker = 8'($urandom_range(63, 1));
      while (marker == word_before)
        marker = 8'(marker % 63 + 1);

      // Traffic under way
      if (scrub) begin
        for (int lane = 0; lane < 4; lane++)
          set_latency(lane, 1, $urandom_range(24, 5));
        if (!quadrant[0].scrub_allowed)
          reg_write(REG_CTRL, 8'h02);
        core_wait($urandom_range(3000, 200));
      end else begin
        random_first(first);
        for (int lane = 0; lane < 4; lane++)
          add_packet(lane, first[lane], $urandom_range(8, 4));
        queue_stream();
        core_wait($urandom_range(stream.size() - 200, 1));
        ready_low_cycles = 0;
        count_ready_low = !reset_core;
      end

      // A ring access pending at a random cycle of its handshake
      value = previous + 8'd1;
      access_send(write, write ? REG_INJR_FRLO : REG_ID, value, tag);
      ring_header_cycle(tag, cycle);
      byte3_ns = ring_step_ns + (real'(cycle - ring_cycle) + 3.5) * ring_period_seen;
      offset = $urandom_range(47, 0);
      core_until(core_cycle + offset);
      if (!scrub && stream.size() == 0)
        fail("the load ended before the reset");
      resets_assert(reset_core, reset_ring);
      if (reset_core) begin
        for (int lane = 0; lane < 4; lane++) begin
          retimed += quadrant[lane].retime_answers(core_cycle + 4 + lane);
          add_packet(lane, $urandom_range(FRAMES - 1, 0), 1);
        end
        queue_stream();
      end
      resets_release(reset_core, reset_ring, reset_ring ? message_edge : 0, marker, message_tag);
      if (reset_ring)
        check_first_message(message_edge, message_tag, marker, reset_core ? 8'h00 : word_before);
      judge_cut(reset_core, reset_ring, tag, offset, byte3_ns, write ? value : ID_VALUE, ID_VALUE, previous,
                outcomes);

      // A core reset returns every register to its reset value, and a ring reset none
      if (reset_core) begin
        reg_expect(REG_INJB_MASK0, 8'h00);
        reg_expect(REG_CTRL, 8'h00);
        wait_init();
        check_all();
        reg_write(REG_CTRL, 8'h01);
        wait_load_done();
      end else begin
        reg_expect(REG_INJB_MASK0, mask);
        if (!scrub) begin
          wait_load_done();
          count_ready_low = 0;
          if (ready_low_cycles != 0)
            fail($sformatf("str_ready fell for %0d cycles of a load across a ring reset", ready_low_cycles));
        end
      end
      answer = "without reply";
      if (outcomes[0] != 0)
        answer = "OK";
      else if (outcomes[1] != 0)
        answer = "NO_REPLY";
      $display("NOTE %s in a %s, %0d core cycles after an access header: %s, %0d read-backs answered after the release",
               reset_name(reset_core, reset_ring), traffic, offset + 1, answer, retimed);
    endtask

    // ========================================================================
    // Core resets through the golden lookup of a frame
    // ========================================================================
    // The quadrants answer in one cycle, so the lookup of frame 1 follows its last read-back
    // word at a fixed distance. The resets fall at every cycle from that word on, through the
    // lookup pipeline and the entry write. The lane clocks stay stopped until the next scrub
    // starts, and a lane must then carry nothing over from before the reset.
    task lookup_sweep();
      int frames [4] = '{1, 1, 1, 1};
      int first [4];
      for (int k = 0; k < 16; k++) begin
        for (int lane = 0; lane < 4; lane++)
          set_latency(lane, 1, 1);
        reg_write(REG_CTRL, 8'h02);
        while (quadrant[0].frames_answered < 2)
          core_wait(1);
        core_wait(k);
        core_reset_pulse(4);
        wait_init();
        check_all();
      end
      reg_write(REG_CTRL, 8'h01);
      random_first(first);
      load_frames(frames, first);
      for (int lane = 0; lane < 4; lane++)
        set_latency(lane, 1, 5);
    endtask

    // ========================================================================
    // The same load and scrub start after core resets at five points
    // ========================================================================
    // A core reset clears the bank logic, slot counter included, so a load started after it
    // must hand over to scrub in the same number of cycles whatever ran before the reset.
    // Lane 0 alone writes frames, so the load ends with its last entry write, which waits for
    // the slot of its bank. The resets after the first fall one cycle apart in a scrub.
    task handover_sweep();
      int gaps [5];
      int start;
      for (int k = 0; k < 5; k++) begin
        if (k > 0)
          core_until(scrub_first_request + 100 + k);
        core_reset_pulse(4);
        wait_init();
        for (int lane = 0; lane < 4; lane++)
          set_latency(lane, 1, 1);
        add_packet(0, 40, 3);
        queue_stream();
        reg_write(REG_CTRL, 8'h01);
        reg_write(REG_CTRL, 8'h02);
        if (stream.size() < 32)
          fail($sformatf("scrub mode was written with %0d stream words left", stream.size()));
        wait_load_done(4000);
        start = core_cycle;
        while (scrub_first_request < 0) begin
          core_wait(1);
          if (core_cycle - start > 200) begin
            fail("no read-back request after the load");
            return;
          end
        end
        gaps[k] = scrub_first_request - fw_last_cycle[0];
        if (gaps[k] != gaps[0])
          fail($sformatf("load after core reset %0d handed over to scrub in %0d cycles, after the first in %0d",
                         k, gaps[k], gaps[0]));
      end
      $display("NOTE last frame write to first read-back after five core resets: %0d %0d %0d %0d %0d cycles",
               gaps[0], gaps[1], gaps[2], gaps[3], gaps[4]);
      core_reset_pulse(4);
      wait_init();
    endtask

    // ========================================================================
    // Ring resets once the core has taken a request
    // ========================================================================
    // The ring reset falls at the step of a core cycle counted from the one in which the ring
    // side raises its request: 0 is before the first synchronizer flop takes it, 1 and 2 are
    // while the synchronizer carries it, and 3 and 4 are after the core has loaded the access.
    // From 1 on the core runs on and must perform exactly the access that was sent, and at 0 it
    // must perform nothing. The reply is lost either way.
    //
    // A write of INJR_FRLO shows in the register. A read of LOG0 with one record in the log
    // pops that record into the holding register, which read zero before, and a second pop
    // would clear it again.
    task ring_commit_trial(bit write, int cycles, logic [31:0] record, inout logic [7:0] previous,
                           output bit performed);
      logic [7:0]  value;
      logic [7:0]  rdata;
      logic [7:0]  status;
      logic [7:0]  info;
      logic [31:8] held;
      int          header;
      int          request;
      int          tag;
      int          unused;
      string       name;

      value = 8'hA0 + 8'(cycles);
      if (value == previous)
        value = ~value;
      name = write ? $sformatf("write of 0x%02h to INJR_FRLO", value) : "read of LOG0";

      header = ring_cycle + 2;
      if (header < last_access_header + ring_spacing)
        header = last_access_header + ring_spacing;
      header = clear_header(header, request);
      send_at(header, '{{write, NODE_ADDRESS}, write ? REG_INJR_FRLO : REG_LOG0, write ? value : 8'h00, 8'h00}, tag);
      core_until(request + cycles - 1);
      resets_assert(1'b0, 1'b1);
      if (core_cycle != request + cycles)
        fail($sformatf("ring reset fell in core cycle %0d, planned for %0d", core_cycle, request + cycles));
      resets_release(1'b0, 1'b1, 0, 8'h00, unused);
      access_collect(tag, rdata, status);
      if (status != 8'h00)
        fail($sformatf("%s cut by a ring reset answered 0x%02h", name, status));

      if (write) begin
        reg_read(REG_INJR_FRLO, rdata);
        performed = rdata === value;
        if (!performed && rdata !== previous)
          fail($sformatf("INJR_FRLO reads 0x%02h after a ring reset cut its write of 0x%02h (was 0x%02h)",
                         rdata, value, previous));
        previous = rdata;
      end else begin
        reg_read(REG_LOG3, held[31:24]);
        reg_read(REG_LOG2, held[23:16]);
        reg_read(REG_LOG1, held[15:8]);
        reg_read(REG_LOG0, info);
        performed = held === record[31:8] && info === 8'h00;
        if (!performed && !(held === 24'h000000 && info === record[7:0]))
          fail($sformatf("a %s cut by a ring reset left the holding register at 0x%06h and LOG0 at 0x%02h, record %s",
                         name, held, info, cfg_code::record_text(record)));
        model.add_received(record);
      end

      if (performed != (cycles > 0))
        fail($sformatf("%s cut by a ring reset %0d core cycles after its request rose was %s",
                       name, cycles, performed ? "performed" : "not performed"));
    endtask

    // One record of lane 0 in an otherwise empty log, with the holding register cleared by a
    // pop of the empty log
    task single_record(int frame, output logic [31:0] record);
      int bits [3];
      drain_log();
      pick_bits(bits);
      arm_injection(0, 3'b001, bits, frame, 20, 1'b0, 0, 1'b0);
      add_packet(0, frame, 1);
      queue_stream();
      wait_load_done();
      wait_injection();
      record = cfg_code::log_record(KIND_RESYNC, 0, frame, 8'h01);
    endtask

    task ring_commit_sweep();
      logic [31:0] record;
      logic [7:0]  previous;
      bit          performed;
      string       writes;
      string       reads;

      writes = "";
      reads = "";
      reg_write(REG_CTRL, 8'h01);
      reg_read(REG_INJR_FRLO, previous);
      for (int cycles = 0; cycles <= 4; cycles++) begin
        ring_commit_trial(1'b1, cycles, '0, previous, performed);
        writes = {writes, performed ? " yes" : " no"};
      end
      for (int cycles = 0; cycles <= 4; cycles++) begin
        single_record(60 + cycles, record);
        ring_commit_trial(1'b0, cycles, record, previous, performed);
        reads = {reads, performed ? " yes" : " no"};
      end
      reg_write(REG_CTRL, 8'h00);
      $display("NOTE ring reset 0 to 4 core cycles after the request rose: writes performed%s, reads performed%s",
               writes, reads);
    endtask

    task run_resets();
      int         first [4];
      int         frames [4] = '{20, 20, 20, 20};
      int         tag;
      int         cycle;
      int         lost;
      logic [7:0] rdata;
      logic [7:0] status;
      logic [7:0] previous;
      logic [7:0] bytes [$];
      int         answered_ok = 0;
      int         answered_none = 0;
      logic [7:0] marker;
      real        byte3_ns;

      // Both resets at their minimum length from the start. The stream offers a word from the
      // first cycle, and a ring message starts in the first ring cycle after the release.
      if (cfg_code::self_test() != 0)
        fail("reference model self-test failed");
      random_first(first);
      for (int lane = 0; lane < 4; lane++)
        add_packet(lane, first[lane], 20);
      queue_stream();
      fork
        begin
          core_wait(3);
          core_reset_request = 1'b1;
        end
        begin
          ring_wait(3);
          ring_reset_request = 1'b1;
          ring_send('{{1'b1, NODE_ADDRESS}, REG_INJR_WORD, 8'h2A, 8'h00}, lost);
          access_send(1'b0, REG_ID, 8'h00, tag);
        end
      join
      access_collect(tag, rdata, status);
      if (status != ST_OK || rdata != ID_VALUE)
        fail($sformatf("message right after the ring reset answered 0x%02h with 0x%02h", status, rdata));
      access_collect(lost, rdata, status);
      if (status != 8'h00)
        fail($sformatf("message in the first ring cycle after the reset answered 0x%02h", status));
      wait_init();
      reg_expect(REG_INJR_WORD, 8'h00);
      if (accepted_words != 0)
        fail("stream words were accepted before a load");

      // Ring resets during ring traffic and pending accesses leave the load running
      reg_write(REG_CTRL, 8'h01);
      for (int lane = 0; lane < 4; lane++)
        add_packet(lane, (first[lane] + 20) % FRAMES, 80);
      queue_stream();
      core_wait(100);
      ready_low_cycles = 0;
      count_ready_low = 1;
      for (int i = 0; i < 12; i++) begin
        bytes = '{8'h2F, 8'($urandom), 8'($urandom), 8'($urandom)};
        ring_send(bytes, cycle);
      end
      ring_wait(20);
      ring_reset_pulse(4);
      while (ring_schedule.size() != 0)
        ring_wait(1);
      ring_reset_lost(4);
      previous = 8'h00;
      for (int k = 2; k <= 11; k++) begin
        access_send(1'b1, REG_INJR_FRLO, 8'(k), tag);
        ring_header_cycle(tag, cycle);
        ring_until(cycle + k);
        ring_reset_pulse(4);
        header_cycle.delete(tag);
        reg_read(REG_INJR_FRLO, rdata);
        if (rdata != 8'(k) && rdata != previous)
          fail($sformatf("INJR_FRLO reads 0x%02h after a ring reset cut its write of 0x%02h", rdata, k));
        previous = rdata;
      end
      count_ready_low = 0;
      if (ready_low_cycles != 0)
        fail($sformatf("str_ready fell for %0d cycles while the ring was reset", ready_low_cycles));
      if (stream.size() == 0)
        fail("the load ended before the core reset");

      // Core reset in the middle of the load: the ring keeps working
      core_wait(1);
      core_reset_request = 1'b0;
      for (int i = 0; i < 3; i++) begin
        bytes = '{8'h6E, 8'($urandom), 8'($urandom), 8'($urandom)};
        ring_send(bytes, cycle);
      end
      for (int lane = 0; lane < 4; lane++)
        add_packet(lane, first[lane], 20);
      queue_stream();
      access(1'b0, REG_ID, 8'h00, rdata, status);
      if (status != ST_NO_REPLY)
        fail($sformatf("read during a core reset answered 0x%02h, expected NO_REPLY", status));
      core_until(core_release_cycle + 60);
      core_reset_request = 1'b1;
      core_wait(1);
      reg_expect(REG_ID, ID_VALUE);
      wait_init();
      reg_expect(REG_CTRL, 8'h00);
      check_all();
      if (fw_seen[0] == 0)
        fail("no frame was written before the core reset");

      // Core resets of minimum length cut pending reads in every core cycle of the handshake,
      // counted from the ring cycle of byte 3. The register holds a fresh value before each.
      for (int k = 0; k < 12; k++) begin
        marker = 8'h80 + 8'(k);
        reg_write(REG_INJR_FRLO, marker);
        access_send(1'b0, REG_INJR_FRLO, 8'h00, tag);
        ring_header_cycle(tag, cycle);
        byte3_ns = ring_step_ns + (real'(cycle - ring_cycle) + 3.5) * ring_period_seen;
        ring_until(cycle + 3);
        core_wait(k);
        core_reset_pulse(4);
        access_collect(tag, rdata, status);
        if (status == ST_OK && cut_read_fits(byte3_ns, rdata, marker, 8'h00))
          answered_ok++;
        else if (status == ST_NO_REPLY)
          answered_none++;
        else
          fail($sformatf("read cut by a core reset %0d cycles in answered 0x%02h with 0x%02h", k, status, rdata));
        reg_expect(REG_ID, ID_VALUE);
      end
      $display("NOTE accesses cut by a core reset: %0d answered OK, %0d NO_REPLY", answered_ok, answered_none);
      wait_init();

      // Core reset in the middle of a scrub, with slow read-backs outstanding
      reg_write(REG_CTRL, 8'h01);
      load_frames(frames, first);
      for (int lane = 0; lane < 4; lane++)
        set_latency(lane, 18, 24);
      reg_write(REG_CTRL, 8'h02);
      wait_scrub_frame(0, 3);
      if (quadrant[0].outstanding() == 0)
        fail("no read-back outstanding at the core reset");
      core_reset_pulse(4);
      wait_init();
      check_all();

      // A full pass after the reset, with two ring resets while it runs. Frames loaded only
      // before the reset read back corrupted and must not be compared.
      for (int lane = 0; lane < 4; lane++) begin
        set_latency(lane, 1, 5);
        quadrant[lane].set_corrupt((first[lane] + 60) % FRAMES, 9, 32'h0001_0000);
      end
      reg_write(REG_CTRL, 8'h01);
      load_frames(frames, first);
      reg_write(REG_CTRL, 8'h02);
      wait_scrub_frame(0, 100);
      ring_reset_pulse(4);
      reg_expect(REG_STATUS, 8'h05, 8'h0F);
      wait_scrub_frame(0, 300);
      ring_reset_lost(4);
      wait_scrub_done();
      check_all();

      // Test mode with scan disabled bypasses the reset synchronizers and changes nothing else
      core_wait(1);
      vif.test_mode = 1'b1;
      ring_reset_pulse(4);
      ring_wait(2);
      reg_expect(REG_ID, ID_VALUE);
      core_reset_pulse(4);
      wait_init();
      reg_write(REG_CTRL, 8'h01);
      frames = '{2, 2, 2, 2};
      load_frames(frames, first);
      reg_expect(REG_STATUS, 8'h43);
      core_wait(1);
      vif.test_mode = 1'b0;

      // Each reset, then both, at every core cycle of a ring access
      handshake_sweep(0, 1);
      handshake_sweep(1, 0);
      handshake_sweep(1, 1);
      wait_init();

      // Each reset, then both, at random points of a load and of a scrub. The first message
      // after a ring reset starts at rising edge 1, 2 or 3 of ring_clk.
      reg_write(REG_CTRL, 8'h01);
      reset_episode(0, 0, 1, 1);
      reset_episode(0, 1, 0, 0);
      reset_episode(1, 0, 1, 2);
      reset_episode(1, 1, 1, 3);
      reset_episode(0, 1, 1, 1);
      reset_episode(1, 1, 0, 0);
      reset_episode(0, 0, 1, 3);
      reset_episode(0, 1, 0, 0);
      reset_episode(1, 0, 1, 1);
      reset_episode(1, 1, 1, 2);
      reset_episode(0, 1, 1, 3);
      reset_episode(1, 1, 0, 0);

      // Core resets at every stage of a golden lookup
      lookup_sweep();
      handover_sweep();

      // Ring resets while the core takes a request
      ring_commit_sweep();
      pass("resets: both together, ring alone, core alone, at minimum length, test mode, every core cycle of a ring access, random points of loads and scrubs, every stage of a lookup, the same handover after five resets, ring resets once the core has taken a request");
    endtask

    // ========================================================================
    // Run: core resets of minimum length in test mode
    // ========================================================================
    // The lanes take their lookup slots for a frame in an order set by the slot counter, which
    // counts the bank clock. From the load on, that clock stops only for a fixed number of
    // cycles where scrub starts, and continuous scrub keeps it running between passes, so the
    // slot phase of a frame follows from the first str_ready after the reset. Each trial resets
    // after the loaded frame of phase 0, so that every lane's lookup lies at the same offset
    // from that frame's last read-back answer in all 16 trials.
    task reset_after_lookup_frame(int offset, int first_frame);
      int answered;
      int frame = -1;
      int phase;
      int start = core_cycle;

      answered = quadrant[0].frames_answered;
      do begin
        core_wait(1);
        if (core_cycle - start > 20000) begin
          fail($sformatf("frame %0d was not read back", first_frame));
          return;
        end
        if (quadrant[0].frames_answered == answered)
          continue;
        answered = quadrant[0].frames_answered;
        frame = quadrant[0].answer_frame;
        phase = ((frame - (core_cycle - first_ready_cycle)) % 4 + 4) % 4;
        if (frame > first_frame + 3) begin
          fail($sformatf("no loaded frame from %0d on was read back at slot phase 0", first_frame));
          return;
        end
      end while (frame < first_frame || phase != 0);

      core_wait(offset);
      core_reset_pulse(4);
    endtask

    // test_mode is high from power-on, so the reset synchronizers are bypassed and a reset of
    // 4 rising edges of clk lasts exactly 4 edges inside the design too.
    task run_testmode();
      int frames [4] = '{4, 4, 4, 4};
      int first [4]  = '{32, 32, 32, 32};
      int latency;

      start_run();
      if (vif.test_mode !== 1'b1 || vif.scan_en !== 1'b0)
        fail("test_mode is not high or scan_en is not low");
      wait_init();

      for (int offset = 0; offset < 16; offset++) begin
        latency = 1 + offset % 5;
        for (int lane = 0; lane < 4; lane++)
          set_latency(lane, latency, latency);

        // Load and one clean pass
        reg_write(REG_CTRL, 8'h01);
        load_frames(frames, first);
        reg_write(REG_CTRL, 8'h03);
        wait_passes(1, 40000, 1);
        check_all();

        // Reset in the second pass
        reset_after_lookup_frame(offset, first[0]);
        wait_init();
        check_all();
      end

      // The bench is limited to twelve runs, so the scrub rates of the run rate are checked here
      // in its place. test_mode changes nothing in them.
      reg_write(REG_CTRL, 8'h01);
      load_frames(frames, first);
      rate_pass();
      pass("testmode: core resets of 4 cycles at 16 successive cycles from the last read-back answer of a loaded frame, each followed by a load and a clean pass; read-back latencies 5, 7 and 6 in the last pass");
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================
    task run();
      void'($urandom(seed));
      case (test_name)
        "workload": begin deadline_ns = 1.6e6; run_workload(); end
        "idle":     begin deadline_ns = 1.2e6; run_idle(); end
        "pause":    begin deadline_ns = 1.6e6; run_pause(); end
        "flow":     begin deadline_ns = 0.4e6; run_flow(); end
        "inject":   begin deadline_ns = 3.5e6; run_inject(); end
        "bank":     begin deadline_ns = 2.4e6; run_bank(); end
        "partial":  begin deadline_ns = 1.8e6; run_partial(); end
        "ring":     begin deadline_ns = 2.0e6; run_ring(); end
        "modes":    begin deadline_ns = 14.0e6; run_modes(); end
        "rate":     begin deadline_ns = 1.0e6; run_rate(); end
        "resets":   begin deadline_ns = 4.0e6; run_resets(); end
        "testmode": begin deadline_ns = 12.0e6; run_testmode(); end
        default: finish($sformatf("BENCH FAIL unknown test %s", test_name));
      endcase
    endtask

  endclass

endpackage
