`timescale 1ns/1ps

module oatmeal_tb;

  localparam int MAX_BEATS = 65536;
  localparam int MAX_SCORES = 8192;
  localparam int MAX_PHASES = 64;
  localparam int APB_TIMEOUT = 64;
  localparam real PCLK_PERIOD = 5.0;
  localparam real RESET_MIN = 100.0;

  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h008;
  localparam logic [15:0] ADDRESS_WINDOW = 16'h00C;
  localparam logic [15:0] ADDRESS_LAYERS = 16'h010;
  localparam logic [15:0] ADDRESS_PATCHES = 16'h014;
  localparam logic [15:0] ADDRESS_DROPS = 16'h018;
  localparam logic [15:0] ADDRESS_SCORES = 16'h01C;
  localparam logic [15:0] ADDRESS_WADDR = 16'h020;
  localparam logic [15:0] ADDRESS_WDATA_LO = 16'h024;
  localparam logic [15:0] ADDRESS_WDATA_HI = 16'h028;
  localparam logic [15:0] ADDRESS_DESCRIPTOR = 16'h100;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_EMPTY = 2;
  localparam int STATUS_FULL = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HELD = 2;

  // options
  string test_name = "workload";
  // the patched copy's bench reads the cases that the patched model writes beside it
  string cases_root = "build/eco1/src/tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.6734;
  longint watchdog_ns = 0;
  bit apb_trace = 1'b0;
  bit stream_trace = 1'b0;

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [127:0] patch_tdata = '0;
  logic         patch_tvalid = 1'b0;
  logic         patch_tlast = 1'b0;
  wire          patch_tready;
  wire  [63:0]  score_tdata;
  wire          score_tvalid;
  logic         score_tready = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  int check_failures;
  int failures = 0;

  oatmeal_vqa dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .patch_tdata  (patch_tdata),
    .patch_tvalid (patch_tvalid),
    .patch_tready (patch_tready),
    .patch_tlast  (patch_tlast),
    .score_tdata  (score_tdata),
    .score_tvalid (score_tvalid),
    .score_tready (score_tready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  oatmeal_port_checks checks (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .patch_tdata  (patch_tdata),
    .patch_tvalid (patch_tvalid),
    .patch_tready (patch_tready),
    .patch_tlast  (patch_tlast),
    .score_tdata  (score_tdata),
    .score_tvalid (score_tvalid),
    .score_tready (score_tready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_out     (scan_out),
    .failures     (check_failures)
  );

  // A bench-owned generator keeps the stimulus identical in every simulator.
  logic [31:0] random_state = 32'h2545_f491;
  longint cycle = 0;

  // reset requests
  logic reset_core_value = 1'b0;
  logic reset_apb_value = 1'b0;
  logic scan_mode_value = 1'b0;
  event reset_request_event;
  event reset_applied_event;
  realtime core_rise_time = 0;
  longint core_release_cycle = 0;

  // apb requester
  bit apb_owned = 1'b0;
  bit apb_claim = 1'b0;
  bit apb_waiting = 1'b0;
  int presetn_falls = 0;
  int apb_setups = 0;
  realtime apb_setup_time = 0;
  event apb_setup_event;
  event apb_access_event;
  bit request_valid = 1'b0;
  logic request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] response_data = '0;
  logic response_error = 1'b0;
  bit response_aborted = 1'b0;
  event apb_request_event;
  event apb_response_event;
  bit background_reads = 1'b0;
  int side_tasks = 0;

  // weight memory as written by the bench
  logic [63:0] weight_shadow [1024];
  bit weight_known [1024];
  bit waddr_known = 1'b0;
  int waddr_value = 0;
  bit wdata_lo_known = 1'b0;
  logic [31:0] wdata_lo_value = '0;

  // patch source
  logic [128:0] beat_queue [$];
  bit beat_active = 1'b0;
  int gap_percent = 0;
  int gap_max = 0;
  int gap_remaining = 0;
  int source_packet_beat = 0;
  longint source_handshakes = 0;
  bit source_saw_backpressure = 1'b0;

  // intake as the interface describes it
  int packet_beat = 0;
  bit packet_discard = 1'b0;
  logic [40:0] packet_header = '0;
  int queued_since_reset = 0;
  int drops_since_reset = 0;
  int frame_ends_since_reset = 0;
  int frame_end_patches [$];
  longint packet_end_cycles [$];
  bit packet_end_pressured [$];
  longint first_take_cycle = -1;

  // score sink
  int ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  int ready_burst = 0;
  logic [63:0] expected_scores [$];
  longint scores_received = 0;
  longint scores_checked = 0;
  longint score_cycles [$];
  int score_phases [$];
  int current_phase = 0;

  // test data
  int phase_count = 0;
  logic [31:0] config_buffer [34];
  logic [63:0] weights_buffer [1024];
  logic [128:0] stream_buffer [MAX_BEATS];
  int beat_count = 0;
  logic [63:0] score_buffer [MAX_SCORES];
  int score_count = 0;
  int score_next = 0;
  string scenario_name = "";
  int phase_loaded = -1;
  int columns = 0;
  int patch_bound = 8192;
  bit run_clear_tested = 1'b0;
  bit window_zero_for_one = 1'b0;
  bit used_words [1024];
  bit programmed_known = 1'b0;
  logic [31:0] programmed_config [34];

  // CONTROL.WEIGHTED_ONLY as the loaded phase asks for it and as last written
  logic phase_weighted_only = 1'b0;
  logic control_weighted_only = 1'b0;
  int window_delays [MAX_SCORES];
  // a second word that a score may be instead of the expected one
  logic [63:0] other_scores [$];
  logic [63:0] score_words [$];
  longint sweep_write_cycle = 0;

  // Bench steps are static methods of a class because Verilator inlines
  // module tasks at every call, which made the build take many minutes.
  class bench;

    // The ports are driven by a module process: DUT inputs written from
    // class methods were not seen on time by Verilator.
    static task automatic set_core_reset(input logic value);
      reset_core_value = value;
      -> reset_request_event;
      @(reset_applied_event);
    endtask

    static task automatic set_apb_reset(input logic value);
      reset_apb_value = value;
      -> reset_request_event;
      @(reset_applied_event);
    endtask

    static task automatic set_scan_core_reset(input logic scan, input logic value);
      scan_mode_value = scan;
      reset_core_value = value;
      -> reset_request_event;
      @(reset_applied_event);
    endtask

    static task automatic fail(input string reason);
      failures++;
      $display("BENCH FAIL %s: %s (at %0.3f ns)", test_name, reason, $realtime);
      $error("oatmeal_tb: %s", reason);
      $finish;
    endtask

    static function automatic logic [31:0] random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    static function automatic int random_range(input int low, input int high);
      if (high <= low)
        return low;
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    static function automatic bit random_percent(input int percent);
      return random_range(0, 99) < percent;
    endfunction

    static task automatic clk_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    static task automatic pclk_cycles(input int count);
      repeat (count) @(posedge pclk);
    endtask

    static task automatic watchdog();
      #(watchdog_ns * 1.0);
      fail($sformatf("watchdog: still running after %0d ns", watchdog_ns));
    endtask

    static task automatic apb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error, output bit aborted);
      while (apb_owned)
        @(posedge pclk);
      apb_owned = 1'b1;
      apb_claim = 1'b1;
      request_write = write;
      request_address = address;
      request_data = data;
      request_valid = 1'b1;
      -> apb_request_event;
      @(apb_response_event);
      read_data = response_data;
      error = response_error;
      aborted = response_aborted;
      apb_claim = 1'b0;
      apb_owned = 1'b0;
    endtask

    static task automatic apb_write(input logic [15:0] address, input logic [31:0] data);
      logic [31:0] unused;
      logic error;
      bit aborted;
      apb_transfer(1'b1, address, data, unused, error, aborted);
      if (aborted)
        fail($sformatf("apb write of %h to %h was cut by presetn", data, address));
      if (error !== 1'b0)
        fail($sformatf("apb write of %h to %h ended with apb_pslverr %b", data, address, error));
    endtask

    static task automatic apb_read(input logic [15:0] address, output logic [31:0] data);
      logic error;
      bit aborted;
      apb_transfer(1'b0, address, '0, data, error, aborted);
      if (aborted)
        fail($sformatf("apb read of %h was cut by presetn", address));
      if (error !== 1'b0)
        fail($sformatf("apb read of %h ended with apb_pslverr %b", address, error));
    endtask

    static task automatic apb_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      apb_read(address, data);
      if (data !== expected)
        fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    static task automatic apb_write_refused(input logic [15:0] address, input logic [31:0] data, input string what);
      logic [31:0] unused;
      logic error;
      bit aborted;
      apb_transfer(1'b1, address, data, unused, error, aborted);
      if (aborted || error !== 1'b1)
        fail($sformatf("%s: write of %h to %h ended with apb_pslverr %b, expected 1", what, data, address, error));
    endtask

    static task automatic apb_read_refused(input logic [15:0] address, input string what, input bit expect_zero);
      logic [31:0] data;
      logic error;
      bit aborted;
      apb_transfer(1'b0, address, '0, data, error, aborted);
      if (aborted || error !== 1'b1)
        fail($sformatf("%s: read of %h ended with apb_pslverr %b, expected 1", what, address, error));
      if (expect_zero && data !== 32'b0)
        fail($sformatf("%s: refused read of %h returned %h, expected 0", what, address, data));
    endtask

    static task automatic forget_weight(input int address);
      weight_known[address & 1023] = 1'b0;
    endtask

    static task automatic take_beat(input logic [128:0] beat);
      source_handshakes++;
      if (beat[128])
        source_packet_beat = 0;
      else
        source_packet_beat++;
      if (rst_n !== 1'b1)
        return;
      if (first_take_cycle < 0)
        first_take_cycle = cycle;
      packet_beat++;
      if (packet_beat == 1)
        packet_header = beat[40:0];
      if (beat[128]) begin
        if (packet_beat == 65 && !packet_discard) begin
          queued_since_reset++;
          if (stream_trace)
            $display("oatmeal_tb: clk cycle %0d packet %0d queued", cycle, queued_since_reset);
          packet_end_cycles.push_back(cycle);
          packet_end_pressured.push_back(source_saw_backpressure);
          if (packet_header[40]) begin
            frame_ends_since_reset++;
            frame_end_patches.push_back(queued_since_reset);
          end
        end else begin
          drops_since_reset++;
        end
        packet_beat = 0;
        packet_discard = 1'b0;
      end else if (packet_beat == 65) begin
        packet_discard = 1'b1;
      end
    endtask

    static function automatic bit source_idle();
      return beat_queue.size() == 0 && !beat_active;
    endfunction

    // Keep only the rest of the packet in flight; a beat on the port stays
    // there because the source is not reset with the core.
    static task automatic cut_source_to_packet();
      logic [128:0] kept [$];
      if (source_packet_beat != 0 || beat_active) begin
        if (!(beat_active && patch_tlast)) begin
          while (beat_queue.size() != 0) begin
            kept.push_back(beat_queue[0]);
            if (beat_queue.pop_front() & (129'b1 << 128))
              break;
          end
        end
      end
      beat_queue = kept;
    endtask

    static task automatic take_score(input logic [63:0] word);
      logic [63:0] expected;
      logic [63:0] other;
      scores_received++;
      if (stream_trace)
        $display("oatmeal_tb: clk cycle %0d score %0d %h", cycle, scores_checked, word);
      score_cycles.push_back(cycle);
      score_phases.push_back(current_phase);
      if (expected_scores.size() == 0)
        fail($sformatf("score word %h arrived with none expected", word));
      expected = expected_scores.pop_front();
      other = other_scores.pop_front();
      if (word !== expected && word !== other)
        fail($sformatf("score %0d: expected %h%s, seen %h (frame %0d)", scores_checked, expected,
                       other === expected ? "" : $sformatf(" or %h", other), word, expected[31:0]));
      score_words.push_back(word);
      scores_checked++;
    endtask

    static task automatic core_released();
      core_rise_time = $realtime;
      core_release_cycle = cycle;
      first_take_cycle = -1;
      expected_scores.delete();
      other_scores.delete();
      control_weighted_only = 1'b0;
      packet_beat = 0;
      packet_discard = 1'b0;
      queued_since_reset = 0;
      drops_since_reset = 0;
      frame_ends_since_reset = 0;
      frame_end_patches.delete();
      waddr_known = 1'b1;
      waddr_value = 0;
      wdata_lo_known = 1'b1;
      wdata_lo_value = '0;
      programmed_known = 1'b0;
    endtask

    static task automatic power_up(input bit minimum);
      set_core_reset(1'b0);
      set_apb_reset(1'b0);
      if (minimum) begin
        #(RESET_MIN);
        set_core_reset(1'b1);
        set_apb_reset(1'b1);
        core_released();
      end else begin
        fork
          begin
            #(RESET_MIN + random_range(0, 20000) / 1000.0);
            set_core_reset(1'b1);
            core_released();
          end
          begin
            #(RESET_MIN + random_range(0, 20000) / 1000.0);
            set_apb_reset(1'b1);
          end
        join
      end
      pclk_cycles(10);
    endtask

    static function automatic string case_path(input string scenario, input string file);
      return {cases_root, "/", scenario, "/", file};
    endfunction

    static task automatic require_file(input string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        fail($sformatf("test data %s cannot be read", path));
      $fclose(handle);
    endtask

    static task automatic read_count(input string path, output int value);
      logic [31:0] word [1];
      word[0] = 'x;
      require_file(path);
      $readmemh(path, word);
      if ($isunknown(word[0]))
        fail($sformatf("test data %s holds no number", path));
      value = int'(word[0]);
    endtask

    static task automatic load_scenario(input string scenario);
      scenario_name = scenario;
      read_count(case_path(scenario, "phases.hex"), phase_count);
      if (phase_count < 1 || phase_count > MAX_PHASES)
        fail($sformatf("%s: %0d phases", scenario, phase_count));
      read_count(case_path(scenario, "scores_count.hex"), score_count);
      if (score_count < 0 || score_count > MAX_SCORES)
        fail($sformatf("%s: %0d scores", scenario, score_count));
      for (int i = 0; i < MAX_SCORES; i++)
        score_buffer[i] = 'x;
      if (score_count > 0) begin
        require_file(case_path(scenario, "scores.hex"));
        $readmemh(case_path(scenario, "scores.hex"), score_buffer, 0, score_count - 1);
      end
      for (int i = 0; i < score_count; i++)
        if ($isunknown(score_buffer[i]))
          fail($sformatf("%s: score %0d of %0d missing from scores.hex", scenario, i, score_count));
      read_window_delays(scenario);
      score_next = 0;
      phase_loaded = -1;
    endtask

    static task automatic read_window_delays(input string scenario);
      logic [31:0] delays [MAX_SCORES];
      for (int i = 0; i < MAX_SCORES; i++)
        delays[i] = 'x;
      if (score_count > 0) begin
        require_file(case_path(scenario, "window_cycles.hex"));
        $readmemh(case_path(scenario, "window_cycles.hex"), delays, 0, score_count - 1);
      end
      for (int i = 0; i < score_count; i++) begin
        if ($isunknown(delays[i]))
          fail($sformatf("%s: window %0d of %0d missing from window_cycles.hex", scenario, i, score_count));
        window_delays[i] = int'(delays[i]);
      end
    endtask

    static task automatic load_phase(input int phase);
      string prefix;
      int control;
      prefix = $sformatf("phase%0d_", phase);
      read_count(case_path(scenario_name, {prefix, "beats.hex"}), beat_count);
      if (beat_count < 1 || beat_count > MAX_BEATS)
        fail($sformatf("%s phase %0d: %0d beats", scenario_name, phase, beat_count));
      for (int i = 0; i < 34; i++)
        config_buffer[i] = 'x;
      for (int i = 0; i < 1024; i++)
        weights_buffer[i] = 'x;
      require_file(case_path(scenario_name, {prefix, "config.hex"}));
      require_file(case_path(scenario_name, {prefix, "weights.hex"}));
      require_file(case_path(scenario_name, {prefix, "stream.hex"}));
      $readmemh(case_path(scenario_name, {prefix, "config.hex"}), config_buffer);
      $readmemh(case_path(scenario_name, {prefix, "weights.hex"}), weights_buffer);
      $readmemh(case_path(scenario_name, {prefix, "stream.hex"}), stream_buffer, 0, beat_count - 1);
      for (int i = 0; i < 34; i++)
        if ($isunknown(config_buffer[i]))
          fail($sformatf("%s phase %0d: config line %0d missing", scenario_name, phase, i));
      for (int i = 0; i < 1024; i++)
        if ($isunknown(weights_buffer[i]))
          fail($sformatf("%s phase %0d: weight line %0d missing", scenario_name, phase, i));
      for (int i = 0; i < beat_count; i++)
        if ($isunknown(stream_buffer[i]))
          fail($sformatf("%s phase %0d: stream line %0d missing", scenario_name, phase, i));
      read_count(case_path(scenario_name, {prefix, "control.hex"}), control);
      if (control < 0 || control > 1)
        fail($sformatf("%s phase %0d: WEIGHTED_ONLY %0d", scenario_name, phase, control));
      phase_weighted_only = 1'(control);
      phase_loaded = phase;
      check_model_counts(phase);
    endtask

    // The model gives the packets, drops and scores of each phase, and the
    // bench's own reading of the intake rule must agree with it.
    static task automatic check_model_counts(input int phase);
      string prefix;
      int handle;
      int model_packets;
      int model_drops;
      int model_scores;
      int queued;
      int frame_ends;
      int drops;
      int fourth;
      prefix = $sformatf("phase%0d_", phase);
      handle = $fopen(case_path(scenario_name, {prefix, "packets.hex"}), "r");
      if (handle == 0)
        return;
      $fclose(handle);
      read_count(case_path(scenario_name, {prefix, "packets.hex"}), model_packets);
      read_count(case_path(scenario_name, {prefix, "drops.hex"}), model_drops);
      read_count(case_path(scenario_name, {prefix, "score_count.hex"}), model_scores);
      count_stream(beat_count, queued, frame_ends, drops, fourth);
      if (queued != model_packets || drops != model_drops || frame_ends != model_scores)
        fail($sformatf("%s phase %0d: the bench reads %0d packets, %0d drops, %0d scores; the model %0d, %0d, %0d", scenario_name,
                       phase, queued, drops, frame_ends, model_packets, model_drops, model_scores));
    endtask

    // intake rule applied to the first beats of the loaded stream
    static task automatic count_stream(input int beats, output int queued, output int frame_ends, output int drops,
                                output int frame_end_fourth);
      int in_packet;
      bit discard;
      bit last_in_frame;
      queued = 0;
      frame_ends = 0;
      drops = 0;
      frame_end_fourth = -1;
      in_packet = 0;
      discard = 1'b0;
      last_in_frame = 1'b0;
      for (int i = 0; i < beats; i++) begin
        in_packet++;
        if (in_packet == 1)
          last_in_frame = stream_buffer[i][40];
        if (stream_buffer[i][128]) begin
          if (in_packet == 65 && !discard) begin
            queued++;
            if (last_in_frame) begin
              frame_ends++;
              if (frame_ends == 4)
                frame_end_fourth = queued;
            end
          end else begin
            drops++;
          end
          in_packet = 0;
          discard = 1'b0;
        end else if (in_packet == 65) begin
          discard = 1'b1;
        end
      end
    endtask

    // phase programming
    static task automatic wait_status_bit(input int bit_index, input logic value, input longint limit_cycles, input string what);
      logic [31:0] status;
      longint start;
      start = cycle;
      forever begin
        apb_read(ADDRESS_STATUS, status);
        if (status[bit_index] === value)
          break;
        if (cycle - start > limit_cycles)
          fail($sformatf("%s: STATUS bit %0d not %b after %0d clk cycles (STATUS %h)", what, bit_index, value, limit_cycles, status));
        pclk_cycles(4);
      end
    endtask

    static task automatic write_weight(input int address, input logic [63:0] word);
      if (!waddr_known || waddr_value != address)
        apb_write(ADDRESS_WADDR, 32'(address));
      if (!wdata_lo_known || wdata_lo_value !== word[31:0])
        apb_write(ADDRESS_WDATA_LO, word[31:0]);
      apb_write(ADDRESS_WDATA_HI, word[63:32]);
      waddr_known = 1'b1;
      waddr_value = (address + 1) & 1023;
      wdata_lo_known = 1'b1;
      wdata_lo_value = word[31:0];
      weight_shadow[address] = word;
      weight_known[address] = 1'b1;
    endtask

    // words of the weight memory that the layers of the loaded phase read
    static task automatic mark_used_words();
      int kernel;
      int reduction;
      int base;
      int parameters;
      int groups;
      logic [31:0] word0;
      for (int i = 0; i < 1024; i++)
        used_words[i] = 1'b0;
      for (int n = 0; n < int'(config_buffer[0][3:0]) && n < 8; n++) begin
        word0 = config_buffer[2 + 4 * n];
        kernel = int'(word0[3:0]);
        reduction = word0[10] ? kernel * kernel : kernel * kernel * 8 * int'(config_buffer[4 + 4 * n][4:0]);
        groups = int'(config_buffer[4 + 4 * n][12:8]);
        base = int'(config_buffer[5 + 4 * n][9:0]);
        parameters = int'(config_buffer[5 + 4 * n][25:16]);
        for (int group = 0; group < groups; group++) begin
          for (int k = 0; k < reduction; k++)
            used_words[(base + group * reduction + k) & 1023] = 1'b1;
          for (int j = 0; j < 7; j++)
            used_words[(parameters + 8 * group + j) & 1023] = 1'b1;
        end
      end
    endtask

    // Only the words that the layers read are written, and not again while the
    // bench knows the memory holds them, because it keeps them through resets.
    static task automatic load_weights();
      mark_used_words();
      for (int i = 0; i < 1024; i++)
        if (used_words[i] && (!weight_known[i] || weight_shadow[i] !== weights_buffer[i]))
          write_weight(i, weights_buffer[i]);
    endtask

    // WINDOW 0 acts as 1, so a run may write 0 for 1 and expect the same scores.
    static function automatic logic [31:0] window_value();
      if (window_zero_for_one && config_buffer[1] == 32'h1)
        return 32'h0;
      return config_buffer[1];
    endfunction

    static task automatic program_registers();
      apb_write(ADDRESS_LAYERS, config_buffer[0]);
      apb_write(ADDRESS_WINDOW, window_value());
      for (int i = 0; i < 32; i++)
        apb_write(ADDRESS_DESCRIPTOR + 16'(4 * i), config_buffer[2 + i]);
      for (int i = 0; i < 34; i++)
        programmed_config[i] = config_buffer[i];
      programmed_known = 1'b1;
    endtask

    static function automatic logic [31:0] control_word(input bit run);
      return {30'd0, control_weighted_only, run};
    endfunction

    static task automatic stop_and_wait_idle(input string what);
      apb_write(ADDRESS_CONTROL, control_word(1'b0));
      wait_status_bit(STATUS_IDLE, 1'b1, longint'(4 * patch_bound), what);
    endtask

    static task automatic program_phase(input bit run);
      stop_and_wait_idle($sformatf("%s phase %0d load", scenario_name, phase_loaded));
      program_registers();
      load_weights();
      control_weighted_only = phase_weighted_only;
      if (run)
        apb_write(ADDRESS_CONTROL, control_word(1'b1));
    endtask

    // stream the first beats of the loaded phase and expect their scores
    static task automatic start_phase_stream(input int beats);
      int queued;
      int frame_ends;
      int drops;
      int fourth;
      count_stream(beats, queued, frame_ends, drops, fourth);
      if (score_next + frame_ends > score_count)
        fail($sformatf("%s: the streams end %0d frames but scores.hex holds %0d", scenario_name, score_next + frame_ends, score_count));
      for (int i = 0; i < frame_ends; i++) begin
        expected_scores.push_back(score_buffer[score_next + i]);
        other_scores.push_back(score_buffer[score_next + i]);
      end
      score_next += frame_ends;
      for (int i = 0; i < beats; i++)
        beat_queue.push_back(stream_buffer[i]);
    endtask

    static task automatic wait_source_idle(input longint limit_cycles, input string what);
      longint start;
      start = cycle;
      while (!source_idle()) begin
        @(posedge clk);
        if (cycle - start > limit_cycles)
          fail($sformatf("%s: %0d beats still waiting after %0d clk cycles", what, beat_queue.size() + int'(beat_active), limit_cycles));
      end
    endtask

    // all beats taken, every expected score seen and every queued patch scored
    static task automatic wait_traffic_done(input string what);
      longint start;
      longint limit;
      logic [31:0] patches;
      patches = '0;
      start = cycle;
      limit = longint'(beat_queue.size()) * longint'(4 + 2 * gap_max) + longint'(beat_queue.size() / 65 + 16) * longint'(2 * patch_bound);
      if (ready_mode == READY_RANDOM)
        limit = limit * 4;
      wait_source_idle(limit, what);
      forever begin
        if (expected_scores.size() == 0) begin
          apb_read(ADDRESS_PATCHES, patches);
          if (patches === 32'(queued_since_reset))
            break;
        end
        if (cycle - start > limit)
          fail($sformatf("%s: after %0d clk cycles %0d scores missing, PATCHES %0d of %0d", what, cycle - start,
                         expected_scores.size(), patches, queued_since_reset));
        pclk_cycles(20);
      end
    endtask

    static task automatic check_counters(input string what);
      apb_expect(ADDRESS_PATCHES, 32'(queued_since_reset), {what, " PATCHES"});
      apb_expect(ADDRESS_DROPS, 32'(drops_since_reset), {what, " DROPS"});
      apb_expect(ADDRESS_SCORES, 32'(frame_ends_since_reset), {what, " SCORES"});
    endtask

    static function automatic bit network_unchanged();
      if (!programmed_known || programmed_config[0] !== config_buffer[0])
        return 1'b0;
      for (int i = 2; i < 34; i++)
        if (programmed_config[i] !== config_buffer[i])
          return 1'b0;
      for (int i = 0; i < 1024; i++)
        if (used_words[i] && (!weight_known[i] || weight_shadow[i] !== weights_buffer[i]))
          return 1'b0;
      return 1'b1;
    endfunction

    // A phase that changes only WINDOW is started without stopping the array,
    // so WINDOW is written while RUN is 1. Every window of the phase before has
    // been formed by then.
    static task automatic start_phase(input int phase, input bit check_queue_status);
      load_phase(phase);
      current_phase = phase;
      mark_used_words();
      if (phase > 0 && network_unchanged()) begin
        apb_write(ADDRESS_WINDOW, window_value());
        apb_expect(ADDRESS_WINDOW, window_value() & 32'hFF, $sformatf("%s phase %0d WINDOW while running", scenario_name, phase));
        programmed_config[1] = config_buffer[1];
        if (phase_weighted_only != control_weighted_only) begin
          control_weighted_only = phase_weighted_only;
          apb_write(ADDRESS_CONTROL, control_word(1'b1));
          apb_expect(ADDRESS_CONTROL, control_word(1'b1), $sformatf("%s phase %0d CONTROL while running", scenario_name,
                                                                     phase));
        end
        start_phase_stream(beat_count);
      end else if (check_queue_status) begin
        program_phase(1'b0);
        start_phase_stream(beat_count);
        check_queue_while_stopped($sformatf("%s phase %0d", scenario_name, phase));
        apb_write(ADDRESS_CONTROL, control_word(1'b1));
      end else begin
        program_phase(1'b1);
        start_phase_stream(beat_count);
      end
    endtask

    static task automatic run_scenario(input string scenario, input bit check_queue_status, input bit check_running);
      load_scenario(scenario);
      for (int phase = 0; phase < phase_count; phase++) begin
        start_phase(phase, check_queue_status);
        if (check_running && phase == 0)
          check_while_running($sformatf("%s phase 0", scenario));
        wait_traffic_done($sformatf("%s phase %0d", scenario, phase));
      end
      if (score_next != score_count)
        fail($sformatf("%s: the streams end %0d frames but scores.hex holds %0d", scenario, score_next, score_count));
      check_counters(scenario);
      $display("oatmeal_tb: %s passed, %0d scores checked", scenario, score_count);
    endtask

    // With RUN clear the queue fills and holds; the count must match the packets taken.
    static task automatic check_queue_while_stopped(input string what);
      logic [31:0] status;
      logic [31:0] patches;
      longint quiet;
      longint handshakes;
      int queued;
      quiet = 0;
      handshakes = source_handshakes;
      while (quiet < 400 && !source_idle()) begin
        @(posedge clk);
        if (source_handshakes != handshakes) begin
          handshakes = source_handshakes;
          quiet = 0;
        end else begin
          quiet++;
        end
      end
      clk_cycles(400);
      apb_read(ADDRESS_PATCHES, patches);
      queued = queued_since_reset - int'(patches);
      apb_read(ADDRESS_STATUS, status);
      if (status[STATUS_BUSY] !== 1'b0 || status[STATUS_IDLE] !== 1'b1)
        fail($sformatf("%s: STATUS %h with RUN clear", what, status));
      if (queued > 8)
        fail($sformatf("%s: %0d whole packets taken with RUN clear and eight queue slots", what, queued));
      if (status[11:8] !== 4'(queued) || status[STATUS_EMPTY] !== (queued == 0) || status[STATUS_FULL] !== (queued == 8))
        fail($sformatf("%s: STATUS %h with %0d patches queued", what, status, queued));
      if (queued == 8 && !source_idle()) begin
        handshakes = source_handshakes;
        clk_cycles(200);
        if (patch_tready !== 1'b0 || source_handshakes != handshakes)
          fail($sformatf("%s: patch_tready %b with the queue full and RUN clear", what, patch_tready));
      end
      $display("oatmeal_tb: %s: %0d patches queued with RUN clear", what, queued);
    endtask

    // identification and reset values
    static task automatic read_columns();
      logic [31:0] id;
      apb_read(ADDRESS_ID, id);
      if (id[31:16] !== 16'h5651 || id[15:8] !== 8'h08)
        fail($sformatf("ID reads %h, expected 5651_08xx", id));
      columns = int'(id[7:0]);
      if (columns < 3 || columns > 10)
        fail($sformatf("ID gives %0d columns, outside 3 to 10", columns));
      patch_bound = 65536 / columns;
    endtask

    static task automatic check_reset_values(input string what, input bit with_status);
      read_columns();
      apb_expect(ADDRESS_CONTROL, 32'h0, {what, " CONTROL"});
      if (with_status)
        apb_expect(ADDRESS_STATUS, 32'h6, {what, " STATUS"});
      apb_expect(ADDRESS_WINDOW, 32'h1, {what, " WINDOW"});
      apb_expect(ADDRESS_LAYERS, 32'h1, {what, " LAYERS"});
      apb_expect(ADDRESS_PATCHES, 32'h0, {what, " PATCHES"});
      apb_expect(ADDRESS_DROPS, 32'h0, {what, " DROPS"});
      apb_expect(ADDRESS_SCORES, 32'h0, {what, " SCORES"});
      apb_expect(ADDRESS_WADDR, 32'h0, {what, " WADDR"});
      apb_expect(ADDRESS_WDATA_LO, 32'h0, {what, " WDATA_LO"});
      apb_expect(ADDRESS_WDATA_HI, 32'h0, {what, " WDATA_HI"});
      for (int i = 0; i < 32; i++)
        apb_expect(ADDRESS_DESCRIPTOR + 16'(4 * i), 32'h0, $sformatf("%s descriptor %0d word %0d", what, i / 4, i % 4));
    endtask

    // cycles between patch starts of the loaded network, with patches waiting and the pool free
    static function automatic longint schedule_patch_cycles();
      longint total;
      int reduction;
      int width;
      int height;
      int groups;
      int pixel_tiles;
      int last_width;
      logic [31:0] word0;
      logic [31:0] word1;
      logic [31:0] word2;
      total = 0;
      last_width = 0;
      for (int n = 0; n < int'(config_buffer[0][3:0]) && n < 8; n++) begin
        word0 = config_buffer[2 + 4 * n];
        word1 = config_buffer[3 + 4 * n];
        word2 = config_buffer[4 + 4 * n];
        reduction = int'(word0[3:0]) * int'(word0[3:0]);
        if (!word0[10])
          reduction = reduction * 8 * int'(word2[4:0]);
        width = word0[11] ? 1 : int'(word1[21:16]);
        height = word0[11] ? 1 : int'(word1[29:24]);
        groups = word0[11] ? 1 : int'(word2[12:8]);
        pixel_tiles = (width + columns - 1) / columns;
        total += longint'(height * pixel_tiles * groups) * longint'((reduction > 5 ? reduction : 5) + 8);
        if (!word0[10] && n != 0)
          total += 17 + last_width;
        last_width = width - columns * (pixel_tiles - 1);
      end
      return total + ((columns - 4 > 5) ? columns - 4 : 5) + 31;
    endfunction

    // With the queue full and the source waiting, a slot is freed at the same point of
    // every patch, so packets that both waited for a slot end one patch period apart
    // unless a window delayed a start. A packet counts as waiting when it ended more than
    // four packet times after the one before.
    static task automatic check_patch_period(input string what);
      longint expected;
      longint interval;
      longint shortest;
      bit waited_before;
      int counted;
      expected = schedule_patch_cycles();
      shortest = 0;
      counted = 0;
      waited_before = 1'b0;
      for (int i = 1; i < packet_end_cycles.size(); i++) begin
        interval = packet_end_cycles[i] - packet_end_cycles[i - 1];
        if (waited_before && interval > 4 * 65) begin
          $display("oatmeal_tb: %s: packet %0d ended %0d clk cycles after the one before", what, i, interval);
          if (counted == 0 || interval < shortest)
            shortest = interval;
          counted++;
        end
        waited_before = interval > 4 * 65;
      end
      if (counted < 2)
        fail($sformatf("%s: %0d packet intervals under backpressure, too few to check the patch period", what, counted));
      if (shortest != expected)
        fail($sformatf("%s: shortest packet interval under backpressure %0d clk cycles, the schedule gives %0d", what,
                       shortest, expected));
      $display("oatmeal_tb: %s: patch period %0d clk cycles as scheduled", what, expected);
    endtask

    // A core reset with APB idle must leave the last read data on apb_prdata.
    static task automatic core_reset_apb_idle(input string what);
      logic [31:0] data;
      apb_read(ADDRESS_ID, data);
      if (data == 32'b0)
        fail($sformatf("%s: ID reads 0", what));
      pclk_cycles(2);
      set_core_reset(1'b0);
      #(RESET_MIN);
      pclk_cycles(4);
      if (apb_prdata !== data)
        fail($sformatf("%s: apb_prdata went from %h to %h with no transfer", what, data, apb_prdata));
      set_core_reset(1'b1);
      core_released();
      pclk_cycles(10);
      if (apb_prdata !== data)
        fail($sformatf("%s: apb_prdata went from %h to %h with no transfer", what, data, apb_prdata));
    endtask

    // runs
    static task automatic run_workload();
      longint cycles;
      longint patches;
      longint measured;
      power_up(1'b0);
      read_columns();
      $display("FIGURE columns %0d", columns);
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      run_scenario("workload", 1'b0, 1'b0);
      check_patch_period("workload");

      // Throughput: clk cycles between consecutive score handshakes of one
      // phase, over the patches queued between the frame ends they close. The
      // first frame, with the pipeline fill and the first patch, is left out.
      cycles = 0;
      patches = 0;
      for (int i = 1; i < score_cycles.size(); i++)
        if (score_phases[i] == score_phases[i - 1]) begin
          cycles += score_cycles[i] - score_cycles[i - 1];
          patches += longint'(frame_end_patches[i] - frame_end_patches[i - 1]);
        end
      if (patches == 0) begin
        // a single frame: intervals between packet ends once the queue pushed back
        for (int i = 1; i < packet_end_cycles.size(); i++)
          if (packet_end_pressured[i - 1]) begin
            cycles += packet_end_cycles[i] - packet_end_cycles[i - 1];
            patches++;
          end
      end
      if (patches == 0)
        fail("workload: too few frames or patches to measure patch_cycles");
      measured = (cycles + patches / 2) / patches;
      $display("oatmeal_tb: workload measured %0d clk cycles over %0d patches", cycles, patches);
      $display("FIGURE patch_cycles %0d", measured);
    endtask

    static task automatic run_stalls();
      power_up(1'b0);
      read_columns();
      ready_mode = READY_RANDOM;
      if (seed % 2 == 1) begin
        gap_percent = 30;
        gap_max = 6;
        ready_percent = 60;
      end else begin
        gap_percent = 70;
        gap_max = 40;
        ready_percent = 25;
      end
      run_scenario("stalls", 1'b0, 1'b0);
    endtask

    // score_tready held low for more than eight patch times
    static task automatic held_scenario(input string scenario);
      longint start;
      longint low_run;
      longint patch_time;
      longint limit;
      int queued;
      int frame_ends;
      int drops;
      int fourth;
      logic [31:0] status;
      logic [31:0] patches_before;
      logic [31:0] patches_after;
      logic [31:0] scores;
      load_scenario(scenario);
      load_phase(0);
      current_phase = 0;
      program_phase(1'b1);
      ready_mode = READY_HELD;
      start_phase_stream(beat_count);
      // The patch time is taken as the mean from RUN to the first long stall,
      // which can only overstate it; the hold then lasts nine of them.
      count_stream(beat_count, queued, frame_ends, drops, fourth);
      limit = longint'(fourth + 20) * longint'(patch_bound);
      start = cycle;
      low_run = 0;
      patch_time = 0;
      while (patch_time == 0 || cycle - start < 9 * patch_time || low_run < 2 * patch_time) begin
        @(posedge clk);
        if (patch_tvalid === 1'b1 && patch_tready === 1'b0)
          low_run++;
        else
          low_run = 0;
        if (patch_time == 0 && low_run != 0 && low_run % 1000 == 0) begin
          apb_read(ADDRESS_PATCHES, patches_before);
          if (patches_before != 0)
            patch_time = (cycle - start) / longint'(patches_before);
        end
        if (cycle - start > limit)
          fail("held: patch_tready did not stay low with score_tready held low");
      end
      apb_read(ADDRESS_PATCHES, patches_before);
      apb_read(ADDRESS_STATUS, status);
      apb_read(ADDRESS_SCORES, scores);
      if (status[STATUS_FULL] !== 1'b1 || status[11:8] !== 4'd8 || status[STATUS_BUSY] !== 1'b0)
        fail($sformatf("held: STATUS %h, expected the queue full with 8 patches and not busy", status));
      if (status[14:12] !== 3'd4 || scores !== 32'd4)
        fail($sformatf("held: %0d scores waiting and SCORES %0d, expected 4 and 4", status[14:12], scores));
      if (score_tvalid !== 1'b1)
        fail("held: score_tvalid is 0 with four scores waiting");
      clk_cycles(int'(2 * patch_time));
      apb_read(ADDRESS_PATCHES, patches_after);
      if (patches_after !== patches_before)
        fail($sformatf("held: PATCHES went from %0d to %0d while the score stream was held", patches_before, patches_after));
      $display("oatmeal_tb: held %0d clk cycles, %0d patches of at most %0d cycles scored, patch_tready low for the last %0d",
               cycle - start, patches_before, patch_time, low_run);
      ready_mode = READY_ALWAYS;
      wait_traffic_done({scenario, " after the hold"});
      for (int phase = 1; phase < phase_count; phase++) begin
        start_phase(phase, 1'b0);
        wait_traffic_done($sformatf("%s phase %0d", scenario, phase));
      end
      if (score_next != score_count)
        fail($sformatf("%s: the streams end %0d frames but scores.hex holds %0d", scenario, score_next, score_count));
      check_counters(scenario);
    endtask

    static task automatic require_flag(input int bit_index, input string flag);
      bit found;
      found = 1'b0;
      for (int i = 0; i < score_count; i++)
        if (score_buffer[i][bit_index])
          found = 1'b1;
      if (!found)
        fail($sformatf("%s: no expected score has %s set, so the case is not exercised", scenario_name, flag));
    endtask

    static task automatic reset_between_scenarios();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      clk_cycles(random_range(0, 50));
      #(random_range(0, 999) / 1000.0);
      set_core_reset(1'b0);
      set_apb_reset(1'b0);
      #(RESET_MIN + random_range(0, 20000) / 1000.0);
      set_core_reset(1'b1);
      set_apb_reset(1'b1);
      core_released();
      pclk_cycles(10);
    endtask

    static task automatic run_held();
      string candidates [4];
      string chosen;
      int queued;
      int frame_ends;
      int drops;
      int fourth;
      power_up(1'b0);
      read_columns();
      candidates[0] = "window_long";
      candidates[1] = "stalls";
      candidates[2] = "workload";
      candidates[3] = "reset_traffic";
      chosen = "";
      foreach (candidates[i])
        if (chosen == "") begin
          load_scenario(candidates[i]);
          load_phase(0);
          count_stream(beat_count, queued, frame_ends, drops, fourth);
          if (fourth > 0 && queued >= fourth + 10)
            chosen = candidates[i];
        end
      if (chosen == "")
        fail("held: no scenario has four frames and ten more patches in its first phase");
      $display("oatmeal_tb: held uses %s", chosen);
      held_scenario(chosen);
      if (chosen == "window_long") begin
        require_flag(56, "CUT");
      end else begin
        reset_between_scenarios();
        load_scenario("window_long");
        require_flag(56, "CUT");
        run_scenario("window_long", 1'b0, 1'b0);
      end
      reset_between_scenarios();
      load_scenario("zero_weight");
      require_flag(57, "ZERO");
      run_scenario("zero_weight", 1'b0, 1'b0);
    endtask

    // the data must hold a zero-weight window with a mean, and where asked one with nothing kept
    static task automatic require_zero_means(input bit nothing_kept);
      bit mean_found;
      bit empty_found;
      mean_found = 1'b0;
      empty_found = 1'b0;
      for (int i = 0; i < score_count; i++) begin
        if (score_buffer[i][57] && score_buffer[i][55:48] != 8'd0 && score_buffer[i][47:32] != 16'd0)
          mean_found = 1'b1;
        if (score_buffer[i][57] && score_buffer[i][55:48] == 8'd0)
          empty_found = 1'b1;
      end
      if (!mean_found)
        fail($sformatf("%s: no expected score is a zero-weight mean, so the case is not exercised", scenario_name));
      if (nothing_kept && !empty_found)
        fail($sformatf("%s: no expected score has FRAMES 0, so the case is not exercised", scenario_name));
    endtask

    // Zero-weight windows after a reset and after the ring wraps, with the score stream
    // stalling in the first scenario.
    static task automatic run_zero_mean();
      power_up(1'b0);
      read_columns();
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      gap_percent = 20;
      gap_max = 4;
      load_scenario("zero_mean");
      require_zero_means(1'b0);
      run_scenario("zero_mean", 1'b0, 1'b0);
      reset_between_scenarios();
      load_scenario("zero_wrap");
      require_zero_means(1'b1);
      run_scenario("zero_wrap", 1'b0, 1'b0);

      // the same windows with WEIGHTED_ONLY set
      reset_between_scenarios();
      load_scenario("zero_mean_only");
      require_weighted_only();
      run_scenario("zero_mean_only", 1'b0, 1'b0);
      reset_between_scenarios();
      load_scenario("zero_wrap_only");
      require_weighted_only();
      run_scenario("zero_wrap_only", 1'b0, 1'b0);
    endtask

    // every phase with the bit set, and a zero-weight window that keeps results
    static task automatic require_weighted_only();
      bit found;
      found = 1'b0;
      for (int i = 0; i < score_count; i++)
        if (score_buffer[i][57] && score_buffer[i][55:48] != 8'd0)
          found = 1'b1;
      if (!found)
        fail($sformatf("%s: no expected score is a zero-weight window that keeps results", scenario_name));
      for (int phase = 0; phase < phase_count; phase++) begin
        load_phase(phase);
        if (!phase_weighted_only)
          fail($sformatf("%s phase %0d: WEIGHTED_ONLY clear", scenario_name, phase));
      end
      phase_loaded = -1;
    endtask

    // Throughput of the reference network when every window has weights that sum to zero
    // and walks a nearly full ring, measured as in the workload over the last phase.
    static task automatic run_zero_cycles();
      longint cycles;
      longint patches;
      longint measured;
      longint plain_interval [MAX_SCORES];
      int plain_delay [MAX_SCORES];
      longint interval;
      int last;
      power_up(1'b0);
      read_columns();
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      load_scenario("zero_reference");
      require_zero_means(1'b0);
      run_scenario("zero_reference", 1'b0, 1'b0);
      last = phase_count - 1;
      cycles = 0;
      patches = 0;
      for (int i = 1; i < score_cycles.size(); i++)
        if (score_phases[i] == last && score_phases[i - 1] == last) begin
          cycles += score_cycles[i] - score_cycles[i - 1];
          patches += longint'(frame_end_patches[i] - frame_end_patches[i - 1]);
          plain_interval[i] = score_cycles[i] - score_cycles[i - 1];
          plain_delay[i] = window_delays[i];
        end
      if (patches == 0)
        fail("zero_cycles: too few frames in the last phase to measure the patch cycles");
      measured = (cycles + patches / 2) / patches;
      $display("oatmeal_tb: zero_cycles measured %0d clk cycles over %0d patches, %0d a patch by the schedule without windows",
               cycles, patches, schedule_patch_cycles());
      $display("FIGURE zero_weight_patch_cycles %0d", measured);
      if (measured > longint'(patch_bound))
        fail($sformatf("zero_cycles: %0d clk cycles a patch with zero-weight windows, limit %0d", measured, patch_bound));

      // With WEIGHTED_ONLY set each window takes no second walk, so it and the next
      // patch start come as many cycles earlier as the model gives for that walk.
      reset_between_scenarios();
      score_cycles.delete();
      score_phases.delete();
      load_scenario("zero_reference_only");
      require_weighted_only();
      run_scenario("zero_reference_only", 1'b0, 1'b0);
      cycles = 0;
      patches = 0;
      for (int i = 1; i < score_cycles.size(); i++)
        if (score_phases[i] == last && score_phases[i - 1] == last) begin
          interval = score_cycles[i] - score_cycles[i - 1];
          if (plain_interval[i] - interval != longint'(plain_delay[i] - window_delays[i]))
            fail($sformatf("zero_cycles: window %0d came %0d clk cycles after the one before with WEIGHTED_ONLY clear and %0d with it set; the model gives %0d and %0d cycles of second walk",
                           i, plain_interval[i], interval, plain_delay[i], window_delays[i]));
          cycles += interval;
          patches += longint'(frame_end_patches[i] - frame_end_patches[i - 1]);
        end
      if (patches == 0)
        fail("zero_cycles: too few frames in the last phase to measure the patch cycles with WEIGHTED_ONLY set");
      measured = (cycles + patches / 2) / patches;
      $display("oatmeal_tb: zero_cycles with WEIGHTED_ONLY set measured %0d clk cycles over %0d patches", cycles, patches);
      $display("FIGURE zero_weight_only_patch_cycles %0d", measured);
      if (measured > longint'(patch_bound))
        fail($sformatf("zero_cycles: %0d clk cycles a patch with WEIGHTED_ONLY set, limit %0d", measured, patch_bound));
    endtask

    static task automatic run_requant();
      power_up(1'b0);
      read_columns();
      window_zero_for_one = 1'b1;
      run_scenario("requant", 1'b0, 1'b0);
      reset_between_scenarios();
      run_scenario("luma", 1'b0, 1'b0);
    endtask

    // register rules of the interface description, with the block idle
    static task automatic check_register_rules();
      logic [31:0] masks [4];
      logic [31:0] value;
      logic [15:0] unmapped [10];
      masks[0] = 32'h0000_0FFF;
      masks[1] = 32'h3F3F_3F3F;
      masks[2] = 32'h0000_1F1F;
      masks[3] = 32'h03FF_03FF;

      // read-only registers
      apb_write_refused(ADDRESS_ID, 32'hFFFF_FFFF, "ID write");
      apb_write_refused(ADDRESS_STATUS, 32'hFFFF_FFFF, "STATUS write");
      apb_write_refused(ADDRESS_PATCHES, 32'h1234_5678, "PATCHES write");
      apb_write_refused(ADDRESS_DROPS, 32'h1234_5678, "DROPS write");
      apb_write_refused(ADDRESS_SCORES, 32'h1234_5678, "SCORES write");
      check_reset_values("after refused writes", 1'b1);

      // unmapped addresses
      unmapped[0] = 16'h002C;
      unmapped[1] = 16'h0030;
      unmapped[2] = 16'h00FC;
      unmapped[3] = 16'h0180;
      unmapped[4] = 16'h01FC;
      unmapped[5] = 16'h0400;
      unmapped[6] = 16'h8000;
      unmapped[7] = 16'hFFFC;
      unmapped[8] = 16'h0304;
      unmapped[9] = 16'h1010;
      foreach (unmapped[i]) begin
        apb_read_refused(unmapped[i], "unmapped read", 1'b0);
        apb_write_refused(unmapped[i], 32'hFFFF_FFFF, "unmapped write");
      end
      check_reset_values("after unmapped writes", 1'b1);

      // field widths
      apb_write(ADDRESS_WINDOW, 32'hFFFF_FFFF);
      apb_expect(ADDRESS_WINDOW, 32'h0000_00FF, "WINDOW width");
      apb_write(ADDRESS_WINDOW, 32'h0);
      apb_expect(ADDRESS_WINDOW, 32'h0, "WINDOW zero");
      apb_write(ADDRESS_WADDR, 32'hFFFF_FFFF);
      apb_expect(ADDRESS_WADDR, 32'h0000_03FF, "WADDR width");
      apb_write(ADDRESS_WDATA_LO, 32'hA5C3_0F96);
      apb_expect(ADDRESS_WDATA_LO, 32'hA5C3_0F96, "WDATA_LO");
      for (int i = 0; i < 32; i++) begin
        apb_write(ADDRESS_DESCRIPTOR + 16'(4 * i), 32'hFFFF_FFFF);
        apb_expect(ADDRESS_DESCRIPTOR + 16'(4 * i), masks[i % 4], $sformatf("descriptor %0d word %0d width", i / 4, i % 4));
        apb_write(ADDRESS_DESCRIPTOR + 16'(4 * i), 32'h0);
      end

      // LAYERS range
      apb_write_refused(ADDRESS_LAYERS, 32'h0, "LAYERS 0");
      apb_write_refused(ADDRESS_LAYERS, 32'h9, "LAYERS 9");
      apb_write_refused(ADDRESS_LAYERS, 32'hF, "LAYERS 15");
      apb_expect(ADDRESS_LAYERS, 32'h1, "LAYERS after refused writes");
      apb_write(ADDRESS_LAYERS, 32'h8);
      apb_expect(ADDRESS_LAYERS, 32'h8, "LAYERS 8");
      apb_write(ADDRESS_LAYERS, 32'h3);
      apb_expect(ADDRESS_LAYERS, 32'h3, "LAYERS 3");

      // weight window: a commit advances WADDR, which wraps at the top
      apb_write(ADDRESS_WADDR, 32'd1023);
      apb_write(ADDRESS_WDATA_HI, 32'h5A5A_0001);
      apb_expect(ADDRESS_WADDR, 32'd0, "WADDR after a commit at 1023");
      apb_expect(ADDRESS_WDATA_HI, 32'h5A5A_0001, "WDATA_HI read");
      forget_weight(1023);
      apb_write(ADDRESS_WADDR, 32'd17);
      apb_write(ADDRESS_WDATA_HI, 32'h0000_0017);
      apb_write(ADDRESS_WDATA_HI, 32'h0000_0018);
      apb_expect(ADDRESS_WADDR, 32'd19, "WADDR after two commits");
      forget_weight(17);
      forget_weight(18);
      waddr_known = 1'b0;
      wdata_lo_known = 1'b0;

      // RUN makes IDLE 0; WEIGHTED_ONLY reads back beside it
      apb_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
      apb_expect(ADDRESS_CONTROL, 32'h3, "CONTROL width");
      apb_read(ADDRESS_STATUS, value);
      if (value[STATUS_IDLE] !== 1'b0 || value[STATUS_BUSY] !== 1'b0)
        fail($sformatf("STATUS %h with RUN set and nothing queued", value));
      apb_write_refused(ADDRESS_LAYERS, 32'h2, "LAYERS with RUN set");
      apb_write_refused(ADDRESS_DESCRIPTOR, 32'h2, "descriptor with RUN set");
      apb_write_refused(ADDRESS_WDATA_HI, 32'h2, "WDATA_HI with RUN set");
      apb_expect(ADDRESS_LAYERS, 32'h3, "LAYERS after a refused write");
      apb_expect(ADDRESS_DESCRIPTOR, 32'h0, "descriptor after a refused write");
      apb_expect(ADDRESS_WADDR, 32'd19, "WADDR after a refused commit");
      apb_expect(ADDRESS_WDATA_HI, 32'h0000_0018, "WDATA_HI after a refused commit");
      apb_write(ADDRESS_WDATA_LO, 32'h0000_0042);
      apb_expect(ADDRESS_WDATA_LO, 32'h0000_0042, "WDATA_LO with RUN set");
      apb_write(ADDRESS_WINDOW, 32'h0000_0007);
      apb_expect(ADDRESS_WINDOW, 32'h0000_0007, "WINDOW with RUN set");
      apb_write(ADDRESS_CONTROL, 32'h1);
      apb_expect(ADDRESS_CONTROL, 32'h1, "CONTROL RUN alone");
      apb_write(ADDRESS_CONTROL, 32'h0);
      wait_status_bit(STATUS_IDLE, 1'b1, 1000, "IDLE after RUN clear");

      // WEIGHTED_ONLY alone leaves the block idle
      apb_write(ADDRESS_CONTROL, 32'hFFFF_FFFE);
      apb_expect(ADDRESS_CONTROL, 32'h2, "CONTROL WEIGHTED_ONLY alone");
      apb_expect(ADDRESS_STATUS, 32'h6, "STATUS with WEIGHTED_ONLY alone");
      apb_write(ADDRESS_CONTROL, 32'h0);
      apb_expect(ADDRESS_CONTROL, 32'h0, "CONTROL cleared");
    endtask

    static task automatic check_while_running(input string what);
      logic [31:0] status;
      logic [31:0] status_later;
      logic [31:0] patches_before;
      logic [31:0] patches_after;
      logic [31:0] status_after;
      logic [31:0] patches_late;
      logic [31:0] status_late;
      logic [31:0] layers;
      logic [31:0] descriptor;
      logic [31:0] window;
      longint start;
      apb_read(ADDRESS_LAYERS, layers);

      // RUN cleared during a patch with more queued: it finishes, nothing else starts
      start = cycle;
      while (!run_clear_tested) begin
        apb_read(ADDRESS_STATUS, status);
        if (status[STATUS_BUSY] !== 1'b1 && status[11:8] <= 4'd1) begin
          $display("oatmeal_tb: %s: too few patches left for the RUN clear case", what);
          break;
        end
        if (cycle - start > 4 * patch_bound)
          fail($sformatf("%s: STATUS %h and no patch started", what, status));
        if (status[STATUS_BUSY] === 1'b1 && status[11:8] >= 4'd2) begin
          apb_write(ADDRESS_CONTROL, control_word(1'b0));
          apb_read(ADDRESS_STATUS, status);
          apb_read(ADDRESS_PATCHES, patches_before);
          apb_read(ADDRESS_STATUS, status_later);
          wait_status_bit(STATUS_IDLE, 1'b1, longint'(2 * patch_bound), {what, " IDLE after RUN clear"});
          apb_read(ADDRESS_PATCHES, patches_after);
          apb_read(ADDRESS_STATUS, status_after);
          if (patches_after !== patches_before && patches_after !== patches_before + 32'd1)
            fail($sformatf("%s: PATCHES %0d after RUN clear, %0d just after it", what, patches_after, patches_before));
          if (status_later[STATUS_BUSY] === 1'b1 && patches_after !== patches_before + 32'd1)
            fail($sformatf("%s: the patch running at RUN clear did not finish (PATCHES %0d, then %0d)", what, patches_before,
                           patches_after));
          clk_cycles(2 * patch_bound);
          apb_read(ADDRESS_PATCHES, patches_late);
          apb_read(ADDRESS_STATUS, status_late);
          if (patches_late !== patches_after || status_late[11:8] !== status_after[11:8] || status_late[STATUS_BUSY] !== 1'b0
              || status_late[11:8] === 4'd0)
            fail($sformatf("%s: with RUN clear PATCHES went %0d to %0d and STATUS %h to %h", what, patches_after, patches_late,
                           status_after, status_late));
          if (source_idle() && int'(patches_late) + int'(status_late[11:8]) != queued_since_reset)
            fail($sformatf("%s: %0d patches scored and %0d queued, %0d sent", what, patches_late, status_late[11:8],
                           queued_since_reset));
          apb_write(ADDRESS_CONTROL, control_word(1'b1));
          if (status[STATUS_BUSY] === 1'b1) begin
            run_clear_tested = 1'b1;
            $display("oatmeal_tb: %s: RUN cleared in mid-patch, STATUS %h after, %0d patches held while stopped", what, status,
                     status_late[11:8]);
          end
        end
      end

      // refused and accepted writes with RUN set
      apb_read(ADDRESS_DESCRIPTOR + 16'd20, descriptor);
      apb_read(ADDRESS_WINDOW, window);
      apb_write_refused(ADDRESS_LAYERS, layers ^ 32'h3, {what, " LAYERS with RUN set"});
      apb_write_refused(ADDRESS_DESCRIPTOR + 16'd20, ~descriptor, {what, " descriptor with RUN set"});
      apb_write(ADDRESS_WADDR, 32'd5);
      apb_write(ADDRESS_WDATA_LO, 32'hDEAD_BEEF);
      apb_write_refused(ADDRESS_WDATA_HI, 32'hBAD0_BAD0, {what, " WDATA_HI with RUN set"});
      apb_expect(ADDRESS_WADDR, 32'd5, {what, " WADDR after a refused commit"});
      apb_expect(ADDRESS_WDATA_LO, 32'hDEAD_BEEF, {what, " WDATA_LO with RUN set"});
      apb_expect(ADDRESS_LAYERS, layers, {what, " LAYERS after a refused write"});
      apb_expect(ADDRESS_DESCRIPTOR + 16'd20, descriptor, {what, " descriptor after a refused write"});
      apb_write(ADDRESS_WINDOW, window);
      apb_expect(ADDRESS_WINDOW, window, {what, " WINDOW with RUN set"});
      waddr_known = 1'b0;
      wdata_lo_known = 1'b0;
    endtask

    static task automatic run_apb();
      power_up(1'b0);
      check_reset_values("power-up", 1'b1);
      check_register_rules();

      // malformed packets, with the accesses while running
      load_scenario("malformed");
      gap_percent = 10;
      gap_max = 3;
      ready_mode = READY_ALWAYS;
      run_scenario("malformed", 1'b1, 1'b1);
      if (drops_since_reset == 0)
        fail("malformed: the streams hold no malformed packet");
      $display("oatmeal_tb: malformed: %0d packets dropped", drops_since_reset);

      // network changes
      reset_between_scenarios();
      run_scenario("reprogram", 1'b1, 1'b1);
      if (!run_clear_tested)
        fail("apb: no phase had patches enough to clear RUN in mid-patch with one queued");

      // WEIGHTED_ONLY changed between windows with RUN set, then written around the deciding cycle
      reset_between_scenarios();
      run_scenario("weighted_switch", 1'b0, 1'b0);
      reset_between_scenarios();
      run_weighted_sweep();
    endtask

    // Frames come in pairs of one zero-weight patch each. After the first frame's last beat
    // is taken, CONTROL is written with WEIGHTED_ONLY flipped, a little later at each pair,
    // so the writes reach the core registers before, in and after the cycle in which the
    // pool reads the bit for that frame's window. The first frame's word must be the old or
    // the new bit's, with that bit's timing, the writes that reach it must be exactly those
    // that left the APB setup phase before some cycle, and the second frame has the new bit.
    static task automatic run_weighted_sweep();
      logic [63:0] plain [MAX_SCORES];
      logic [63:0] only [MAX_SCORES];
      int delay [MAX_SCORES];
      longint tlast;
      longint start;
      longint latency;
      longint base;
      longint first_latency;
      longint offset;
      longint applied_last;
      longint kept_first;
      longint wait_cycles;
      longint span;
      longint received;
      int ended;
      int pairs;
      int applied_count;
      int kept_count;
      bit old_bit;
      bit used;
      logic [63:0] word;
      load_scenario("zero_sweep_only");
      for (int i = 0; i < score_count; i++)
        only[i] = score_buffer[i];
      load_scenario("zero_sweep");
      for (int i = 0; i < score_count; i++) begin
        plain[i] = score_buffer[i];
        delay[i] = window_delays[i];
        if (plain[i] === only[i] || delay[i] == 0)
          fail($sformatf("zero_sweep: window %0d is the same with WEIGHTED_ONLY clear and set", i));
      end
      load_phase(0);
      current_phase = 0;
      ready_mode = READY_ALWAYS;
      gap_percent = 0;
      program_phase(1'b1);
      if (beat_count != 65 * score_count)
        fail($sformatf("zero_sweep: %0d beats for %0d frames of one patch", beat_count, score_count));
      pairs = score_count / 2;
      base = -1;
      span = 24;
      applied_count = 0;
      kept_count = 0;
      applied_last = -1;
      kept_first = -1;
      for (int pair = 0; pair < pairs; pair++) begin
        old_bit = control_weighted_only;
        ended = queued_since_reset;
        received = scores_received;
        for (int i = 0; i < 130; i++)
          beat_queue.push_back(stream_buffer[130 * pair + i]);
        expected_scores.push_back(old_bit ? only[2 * pair] : plain[2 * pair]);
        other_scores.push_back((old_bit ^ (pair > 0)) ? only[2 * pair] : plain[2 * pair]);
        expected_scores.push_back((old_bit ^ (pair > 0)) ? only[2 * pair + 1] : plain[2 * pair + 1]);
        other_scores.push_back((old_bit ^ (pair > 0)) ? only[2 * pair + 1] : plain[2 * pair + 1]);

        start = cycle;
        while (queued_since_reset == ended) begin
          @(posedge clk);
          if (cycle - start > 1000)
            fail($sformatf("zero_sweep pair %0d: the first frame was not taken", pair));
        end
        tlast = packet_end_cycles[packet_end_cycles.size() - 1];
        if (pair > 0) begin
          // the writes start 24 to 5 clk cycles before the latency of the first pair's word,
          // which falls a few cycles after the deciding cycle
          wait_cycles = first_latency - span + longint'((pair - 1) * (span - 5) / (pairs - 1));
          if (wait_cycles > 0)
            clk_cycles(int'(wait_cycles));
          fork
            begin
              @(apb_setup_event);
              @(posedge pclk);
              @(posedge clk);
              sweep_write_cycle = cycle;
            end
          join_none
          control_weighted_only = !old_bit;
          apb_write(ADDRESS_CONTROL, control_word(1'b1));
        end

        start = cycle;
        while (scores_received < received + 2) begin
          @(posedge clk);
          if (cycle - start > 4000)
            fail($sformatf("zero_sweep pair %0d: %0d of two scores", pair, scores_received - received));
        end
        word = score_words[score_words.size() - 2];
        used = word === only[2 * pair];
        latency = score_cycles[score_cycles.size() - 2] - tlast - (used ? 0 : longint'(delay[2 * pair]));
        // the first window after the reset walks one entry fewer, so it only places the sweep
        if (pair == 0)
          first_latency = latency;
        else if (base < 0)
          base = latency;
        else if (latency != base)
          fail($sformatf("zero_sweep pair %0d: with WEIGHTED_ONLY %0d the word came %0d clk cycles after the last beat, the model gives %0d",
                         pair, used, latency + (used ? 0 : longint'(delay[2 * pair])), base + (used ? 0 : longint'(delay[2 * pair]))));
        if (pair > 0) begin
          offset = sweep_write_cycle - tlast;
          if (used != old_bit) begin
            applied_count++;
            if (applied_last < 0 || offset > applied_last)
              applied_last = offset;
          end else begin
            kept_count++;
            if (kept_first < 0 || offset < kept_first)
              kept_first = offset;
          end
        end
      end
      if (applied_count == 0 || kept_count == 0)
        fail($sformatf("zero_sweep: %0d writes applied to their window and %0d to the next only; the sweep missed the deciding cycle",
                       applied_count, kept_count));
      if (applied_last >= kept_first)
        fail($sformatf("zero_sweep: a write set up %0d clk cycles after the last beat applied to its window, one set up %0d cycles after did not",
                       applied_last, kept_first));
      $display("oatmeal_tb: zero_sweep: %0d writes set up up to %0d clk cycles after the first frame's last beat applied to its window, %0d from %0d cycles on to the next window only; its word comes %0d cycles after that beat with WEIGHTED_ONLY set",
               applied_count, applied_last, kept_count, kept_first, base);
      check_counters("zero_sweep");
    endtask

    // background traffic on apb while a reset is placed
    static task automatic background_read_loop();
      logic [31:0] data;
      logic error;
      bit aborted;
      side_tasks++;
      while (background_reads)
        apb_transfer(1'b0, ADDRESS_STATUS, '0, data, error, aborted);
      side_tasks--;
    endtask

    static task automatic wait_side_tasks();
      while (side_tasks != 0)
        @(posedge pclk);
    endtask

    // reset point in mid-patch (kind 0) or mid-packet (kind 1), with an apb transfer open
    // A mid-patch point is the end of a random count of STATUS reads that show
    // BUSY, each about 45 clk cycles after the one before.
    static task automatic wait_reset_point(input int kind, input string what);
      longint start;
      logic [31:0] status;
      int busy_reads;
      int target;
      if (kind == 0) begin
        start = cycle;
        busy_reads = 0;
        target = random_range(1, 8);
        while (busy_reads < target) begin
          apb_read(ADDRESS_STATUS, status);
          if (status[STATUS_BUSY] === 1'b1)
            busy_reads++;
          else if (busy_reads > 0 && status[11:8] === 4'd0)
            break;
          if (cycle - start > 4 * patch_bound)
            fail($sformatf("%s: no patch running to place the reset in (STATUS %h)", what, status));
        end
      end
      background_reads = 1'b1;
      fork
        background_read_loop();
      join_none
      start = cycle;
      forever begin
        @(posedge clk);
        if (apb_waiting && ((kind == 1) ? (source_packet_beat >= 2 && source_packet_beat <= 50)
                                        : (source_idle() || (source_packet_beat >= 1 && source_packet_beat <= 50))))
          break;
        if (cycle - start > 8 * patch_bound)
          fail($sformatf("%s: no point to place the reset", what));
      end
      #(random_range(0, int'(period_ns * 1000.0) - 1) / 1000.0);
      background_reads = 1'b0;
    endtask

    // APB transfers that start while the core domain is held in reset
    static task automatic check_refusal_in_reset(input string what, input realtime deadline);
      logic [31:0] data;
      logic error;
      bit aborted;
      side_tasks++;
      #(8 * PCLK_PERIOD);
      while ($realtime < deadline) begin
        apb_transfer(1'b0, ADDRESS_ID, '0, data, error, aborted);
        if (error !== 1'b1 || data !== 32'b0)
          fail($sformatf("%s: ID read started in core reset gave apb_pslverr %b, data %h", what, error, data));
        if ($realtime >= deadline)
          break;
        apb_transfer(1'b1, ADDRESS_WINDOW, 32'h77, data, error, aborted);
        if (error !== 1'b1)
          fail($sformatf("%s: WINDOW write started in core reset gave apb_pslverr %b", what, error));
        if ($realtime >= deadline)
          break;
        apb_transfer(1'b1, ADDRESS_WDATA_HI, 32'hBADB_AD00, data, error, aborted);
        if (error !== 1'b1)
          fail($sformatf("%s: WDATA_HI write started in core reset gave apb_pslverr %b", what, error));
      end
      side_tasks--;
    endtask

    static task automatic check_first_beat(input string what);
      longint start;
      start = cycle;
      while (first_take_cycle < 0) begin
        @(posedge clk);
        if (cycle - start > 64)
          fail($sformatf("%s: no beat taken in 64 clk cycles after rst_n rose", what));
      end
      if (first_take_cycle - core_release_cycle > 8)
        fail($sformatf("%s: first beat after rst_n rose taken after %0d clk cycles, limit 8", what,
                       first_take_cycle - core_release_cycle));
    endtask

    // The source is not reset with the core: the rest of a cut packet follows
    // the reset and is dropped, and the scenario starts again behind it.
    static task automatic reset_in_traffic(input bit both, input bit minimum, input int kind, input string what,
                                           input bit first_control, input string after);
      logic [31:0] data;
      logic [31:0] value;
      logic error;
      bit aborted;
      bit remainder;
      realtime length;
      realtime fall;
      if (phase_loaded != 0)
        fail($sformatf("%s: phase 0 is not loaded", what));
      length = minimum ? RESET_MIN : RESET_MIN + random_range(60000, 150000) / 1000.0;
      wait_reset_point(kind, what);
      cut_source_to_packet();
      fall = $realtime;
      set_core_reset(1'b0);
      if (both)
        set_apb_reset(1'b0);
      if (!both)
        fork
          check_refusal_in_reset(what, fall + length - 6 * PCLK_PERIOD);
        join_none
      #(length);
      if (apb_owned)
        fail($sformatf("%s: an apb transfer was still open when the reset ended %0.1f ns later", what, length));
      set_core_reset(1'b1);
      if (both)
        set_apb_reset(1'b1);
      core_released();

      // the same stream, with the words that the bit left by the reset gives
      if (after != "") begin
        load_scenario(after);
        load_phase(0);
      end

      // beat and access in the first cycle
      remainder = !source_idle();
      score_next = 0;
      current_phase = 0;
      if (!remainder)
        start_phase_stream(beat_count);
      value = first_control ? 32'h2 : 32'(random_range(2, 254));
      apb_transfer(1'b1, first_control ? ADDRESS_CONTROL : ADDRESS_WINDOW, value, data, error, aborted);
      if (aborted)
        fail($sformatf("%s: first write after reset was cut", what));
      check_first_beat(what);
      wait_side_tasks();
      pclk_cycles(8);
      if (first_control) begin
        apb_expect(ADDRESS_WINDOW, 32'h1, {what, " WINDOW"});
        apb_expect(ADDRESS_CONTROL, error ? 32'h0 : value, {what, " CONTROL after the first write"});
      end else begin
        apb_expect(ADDRESS_WINDOW, error ? 32'h1 : value, {what, " WINDOW after the first write"});
        apb_expect(ADDRESS_CONTROL, 32'h0, {what, " CONTROL"});
      end
      apb_expect(ADDRESS_LAYERS, 32'h1, {what, " LAYERS"});
      apb_expect(ADDRESS_PATCHES, 32'h0, {what, " PATCHES"});
      apb_expect(ADDRESS_SCORES, 32'h0, {what, " SCORES"});
      apb_expect(ADDRESS_WADDR, 32'h0, {what, " WADDR"});
      apb_expect(ADDRESS_DESCRIPTOR + 16'd4, 32'h0, {what, " descriptor"});
      if (remainder) begin
        wait_source_idle(4096, {what, " rest of the cut packet"});
        clk_cycles(100);
        apb_expect(ADDRESS_DROPS, 32'(drops_since_reset), {what, " DROPS after the cut packet"});
        start_phase_stream(beat_count);
      end
      if (remainder)
        $display("oatmeal_tb: %s: reset of %0.1f ns at %0.3f ns, first write apb_pslverr %b, rest of the cut packet dropped",
                 what, length, fall, error);
      else
        $display("oatmeal_tb: %s: reset of %0.1f ns at %0.3f ns, first write apb_pslverr %b, no packet cut", what, length,
                 fall, error);

      // reprogram, relying on the weight memory kept through the reset
      program_registers();
      load_weights();
      control_weighted_only = phase_weighted_only;
      apb_write(ADDRESS_CONTROL, control_word(1'b1));
    endtask

    // Traffic with WEIGHTED_ONLY set and a core reset alone in it. The reset clears the
    // bit, CONTROL is the first write after it, and the stream then runs again with RUN
    // alone written, so its zero-weight windows take the unweighted mean.
    static task automatic weighted_only_reset(input bit minimum, input string what);
      load_scenario("zero_mean_only");
      load_phase(0);
      current_phase = 0;
      program_phase(1'b1);
      start_phase_stream(beat_count);
      wait_next_score({what, " before the reset"});
      apb_expect(ADDRESS_CONTROL, 32'h3, {what, " CONTROL before the reset"});
      reset_in_traffic(1'b0, minimum, 0, what, 1'b1, "zero_mean");
      finish_scenario({what, ", zero_mean after it"});
    endtask

    static task automatic wait_next_score(input string what);
      longint start;
      longint seen;
      start = cycle;
      seen = scores_checked;
      while (scores_checked == seen) begin
        @(posedge clk);
        if (cycle - start > 16 * patch_bound)
          fail($sformatf("%s: no score within %0d clk cycles", what, 16 * patch_bound));
      end
    endtask

    static task automatic finish_scenario(input string what);
      wait_traffic_done({what, " phase 0"});
      for (int phase = 1; phase < phase_count; phase++) begin
        start_phase(phase, 1'b0);
        wait_traffic_done($sformatf("%s phase %0d", what, phase));
      end
      if (score_next != score_count)
        fail($sformatf("%s: the streams end %0d frames but scores.hex holds %0d", what, score_next, score_count));
      check_counters(what);
    endtask

    // The first reset falls in mid-patch of the reference network, whose
    // patches are almost all tiles, so it lands in mid-tile.
    static task automatic run_core_reset();
      power_up(1'b0);
      read_columns();
      core_reset_apb_idle("core reset with apb idle");
      gap_percent = 5;
      gap_max = 3;
      ready_mode = READY_ALWAYS;
      load_scenario("stalls");
      load_phase(0);
      current_phase = 0;
      program_phase(1'b1);
      start_phase_stream(beat_count);
      reset_in_traffic(1'b0, 1'b0, 0, "core reset 0", 1'b0, "");
      finish_scenario("stalls after a core reset");
      load_scenario("reset_traffic");
      load_phase(0);
      current_phase = 0;
      program_phase(1'b1);
      start_phase_stream(beat_count);
      for (int i = 1; i < 3; i++) begin
        if (i != 1)
          wait_next_score($sformatf("core reset %0d", i));
        reset_in_traffic(1'b0, 1'b0, i == 1, $sformatf("core reset %0d", i), 1'b0, "");
      end
      finish_scenario("reset_traffic after core resets");
      weighted_only_reset(1'b0, "core reset with WEIGHTED_ONLY set");
    endtask

    static task automatic run_both_reset();
      power_up(1'b1);
      check_reset_values("power-up at the minimum reset", 1'b1);
      gap_percent = 5;
      gap_max = 3;
      ready_mode = READY_ALWAYS;
      load_scenario("reset_traffic");
      load_phase(0);
      current_phase = 0;
      program_phase(1'b1);
      start_phase_stream(beat_count);
      for (int i = 0; i < 2; i++) begin
        if (i != 0)
          wait_next_score($sformatf("both resets %0d", i));
        reset_in_traffic(1'b1, 1'b1, i == 0, $sformatf("both resets %0d", i), 1'b0, "");
      end
      finish_scenario("reset_traffic after both resets");
    endtask

    // presetn alone while the streams run
    static task automatic run_apb_reset();
      logic [31:0] layers;
      logic [31:0] window;
      logic [31:0] descriptor;
      logic [31:0] data;
      logic [31:0] value;
      logic error;
      bit aborted;
      int address;
      power_up(1'b0);
      read_columns();
      gap_percent = 20;
      gap_max = 5;
      ready_mode = READY_RANDOM;
      ready_percent = 70;
      load_scenario("reset_traffic");
      load_phase(0);
      current_phase = 0;
      program_phase(1'b1);
      start_phase_stream(beat_count);
      apb_read(ADDRESS_LAYERS, layers);
      apb_read(ADDRESS_WINDOW, window);
      apb_read(ADDRESS_DESCRIPTOR + 16'd8, descriptor);
      for (int i = 0; i < 4; i++) begin
        clk_cycles(random_range(200, patch_bound));
        fork
          begin
            logic [31:0] read_value;
            logic err;
            bit cut;
            side_tasks++;
            case (i)
              0: apb_transfer(1'b1, ADDRESS_WADDR, 32'(random_range(0, 1023)), read_value, err, cut);
              1: apb_transfer(1'b0, ADDRESS_STATUS, '0, read_value, err, cut);
              2: apb_transfer(1'b1, ADDRESS_WINDOW, window, read_value, err, cut);
              default: apb_transfer(1'b1, ADDRESS_WDATA_LO, random_word(), read_value, err, cut);
            endcase
            side_tasks--;
          end
        join_none
        @(apb_access_event);
        #(random_range(0, 12000) / 1000.0);
        set_apb_reset(1'b0);
        #(RESET_MIN + random_range(0, 60000) / 1000.0);
        set_apb_reset(1'b1);
        wait_side_tasks();
        waddr_known = 1'b0;
        wdata_lo_known = 1'b0;
        value = 32'(random_range(0, 1023));
        apb_transfer(1'b1, ADDRESS_WADDR, value, data, error, aborted);
        if (aborted || error !== 1'b0)
          fail($sformatf("apb reset %0d: first write after presetn rose ended with apb_pslverr %b", i, error));
        apb_expect(ADDRESS_WADDR, value, $sformatf("apb reset %0d: WADDR after the first write", i));
        apb_expect(ADDRESS_LAYERS, layers, $sformatf("apb reset %0d: LAYERS", i));
        apb_expect(ADDRESS_WINDOW, window, $sformatf("apb reset %0d: WINDOW", i));
        apb_expect(ADDRESS_DESCRIPTOR + 16'd8, descriptor, $sformatf("apb reset %0d: descriptor", i));
        apb_expect(ADDRESS_CONTROL, control_word(1'b1), $sformatf("apb reset %0d: CONTROL", i));
      end
      wait_traffic_done("reset_traffic phase 0 with apb resets");

      // a commit cut by presetn is done once or not at all
      stop_and_wait_idle("apb reset commit");
      for (int i = 0; i < 2; i++) begin
        address = random_range(0, 1020);
        apb_write(ADDRESS_WADDR, 32'(address));
        apb_write(ADDRESS_WDATA_LO, random_word());
        forget_weight(address);
        forget_weight(address + 1);
        waddr_known = 1'b0;
        wdata_lo_known = 1'b0;
        fork
          begin
            logic [31:0] read_value;
            logic err;
            bit cut;
            side_tasks++;
            apb_transfer(1'b1, ADDRESS_WDATA_HI, random_word(), read_value, err, cut);
            side_tasks--;
          end
        join_none
        @(apb_access_event);
        #(random_range(0, 5000 * (i + 1)) / 1000.0);
        set_apb_reset(1'b0);
        #(RESET_MIN);
        set_apb_reset(1'b1);
        wait_side_tasks();
        apb_transfer(1'b1, ADDRESS_WDATA_HI, random_word(), data, error, aborted);
        if (aborted || error !== 1'b0)
          fail($sformatf("apb reset commit %0d: first commit after presetn rose ended with apb_pslverr %b", i, error));
        apb_read(ADDRESS_WADDR, data);
        if (data !== 32'(address + 1) && data !== 32'(address + 2))
          fail($sformatf("apb reset commit %0d: WADDR %0d after commits from %0d, expected %0d or %0d", i, data, address,
                         address + 1, address + 2));
        if (data == 32'(address + 2))
          $display("oatmeal_tb: apb reset commit %0d: the cut commit was done", i);
        else
          $display("oatmeal_tb: apb reset commit %0d: the cut commit was not done", i);
      end
      for (int phase = 1; phase < phase_count; phase++) begin
        start_phase(phase, 1'b0);
        wait_traffic_done($sformatf("reset_traffic phase %0d", phase));
      end
      if (score_next != score_count)
        fail($sformatf("reset_traffic: the streams end %0d frames but scores.hex holds %0d", score_next, score_count));
      check_counters("reset_traffic with apb resets");
    endtask

    // each reset in turn, placed at every clk cycle of an apb transfer
    static task automatic sweep_one(input int kind, input realtime offset, input int index);
      logic [31:0] data;
      logic [31:0] value;
      logic error;
      bit aborted;
      bit read;
      int address;
      string what;
      string name;
      if (kind == 0)
        name = "rst_n";
      else if (kind == 1)
        name = "presetn";
      else
        name = "both resets";
      what = $sformatf("sweep %s at %0.3f ns into the transfer", name, offset);
      read = index % 2 == 1;
      address = random_range(2, 1020);
      apb_write(ADDRESS_WADDR, 32'(address));
      apb_write(ADDRESS_WDATA_LO, random_word());
      forget_weight(address);
      forget_weight(address + 1);
      forget_weight(0);
      waddr_known = 1'b0;
      wdata_lo_known = 1'b0;
      control_weighted_only = 1'b1;
      apb_write(ADDRESS_CONTROL, control_word(1'b0));
      fork
        begin
          logic [31:0] read_value;
          logic err;
          bit cut;
          side_tasks++;
          if (read) begin
            apb_transfer(1'b0, ADDRESS_ID, '0, read_value, err, cut);
            if (!cut && err === 1'b0 && read_value[31:8] !== 24'h5651_08)
              fail($sformatf("%s: ID read completed with %h", what, read_value));
          end else begin
            apb_transfer(1'b1, ADDRESS_WDATA_HI, random_word(), read_value, err, cut);
          end
          side_tasks--;
        end
      join_none
      @(apb_setup_event);
      #(offset);
      if (kind != 1)
        set_core_reset(1'b0);
      if (kind != 0)
        set_apb_reset(1'b0);
      #(RESET_MIN);
      if (apb_owned)
        fail($sformatf("%s: the transfer was still open when the reset ended", what));
      set_core_reset(1'b1);
      set_apb_reset(1'b1);
      if (kind != 1)
        core_released();
      if (kind == 1) begin
        apb_transfer(1'b1, ADDRESS_WDATA_HI, random_word(), data, error, aborted);
        if (aborted || error !== 1'b0)
          fail($sformatf("%s: first commit after presetn rose ended with apb_pslverr %b", what, error));
        apb_read(ADDRESS_WADDR, data);
        if (read ? data !== 32'(address + 1) : (data !== 32'(address + 1) && data !== 32'(address + 2)))
          fail($sformatf("%s: WADDR %0d after commits from %0d", what, data, address));
        apb_expect(ADDRESS_CONTROL, 32'h2, {what, " CONTROL"});
      end else if (index % 4 >= 2) begin
        apb_transfer(1'b1, ADDRESS_CONTROL, 32'h2, data, error, aborted);
        if (aborted)
          fail($sformatf("%s: first write after reset was cut", what));
        pclk_cycles(8);
        apb_expect(ADDRESS_CONTROL, error ? 32'h0 : 32'h2, {what, " CONTROL after the first write"});
        apb_expect(ADDRESS_WINDOW, 32'h1, {what, " WINDOW"});
        apb_expect(ADDRESS_WADDR, 32'h0, {what, " WADDR"});
        control_weighted_only = !error;
      end else begin
        value = 32'(random_range(2, 254));
        apb_transfer(1'b1, ADDRESS_WINDOW, value, data, error, aborted);
        if (aborted)
          fail($sformatf("%s: first write after reset was cut", what));
        pclk_cycles(8);
        apb_expect(ADDRESS_WINDOW, error ? 32'h1 : value, {what, " WINDOW after the first write"});
        apb_expect(ADDRESS_WADDR, 32'h0, {what, " WADDR"});
        apb_expect(ADDRESS_CONTROL, 32'h0, {what, " CONTROL"});
      end
      wait_side_tasks();
    endtask

    static task automatic run_reset_sweep();
      realtime start;
      realtime length;
      realtime offset;
      logic [31:0] data;
      int steps;
      int index;
      power_up(1'b0);
      read_columns();
      load_scenario("reset_traffic");
      load_phase(0);
      current_phase = 0;
      program_phase(1'b0);

      // length of an undisturbed transfer, from setup to completion
      apb_read(ADDRESS_ID, data);
      start = apb_setup_time;
      length = $realtime - start;
      steps = int'((length + PCLK_PERIOD) / period_ns) + 1;
      $display("oatmeal_tb: sweep over %0d clk cycles of a %0.1f ns transfer", steps, length);
      index = 0;
      // rst_n at every clk cycle of the transfer, presetn at every half pclk
      // cycle and both together at every second clk cycle
      for (int kind = 0; kind < 3; kind++)
        for (int step = 0; step < steps; step += (kind == 2) ? 2 : 1) begin
          offset = (kind == 1) ? step * PCLK_PERIOD / 2.0 : step * period_ns;
          if (offset > length + PCLK_PERIOD)
            break;
          sweep_one(kind, offset + (index % 5) * 0.05, index);
          index++;
        end
      ready_mode = READY_ALWAYS;
      program_phase(1'b1);
      score_next = 0;
      start_phase_stream(beat_count);
      finish_scenario("reset_traffic after the sweep");
      weighted_only_reset(1'b1, "core reset of the minimum length with WEIGHTED_ONLY set");
    endtask

    // a header with LAST_IN_FRAME clear, then random pixels, patch_tlast on the last beat
    static task automatic queue_packet(input logic [31:0] frame, input logic [7:0] index, input int beats);
      logic [127:0] data;
      for (int i = 0; i < beats; i++) begin
        if (i == 0) begin
          data = '0;
          data[31:0] = frame;
          data[39:32] = index;
        end else begin
          data = {random_word(), random_word(), random_word(), random_word()};
        end
        beat_queue.push_back({1'(i == beats - 1), data});
      end
    endtask

    // one whole packet queued with RUN clear and one short packet dropped
    static task automatic queue_and_drop(input string what);
      logic [31:0] frame;
      frame = random_word();
      queue_packet(frame, 8'(random_range(0, 255)), 65);
      queue_packet(frame + 32'd1, 8'(random_range(0, 255)), random_range(2, 40));
      wait_source_idle(1000, what);
      clk_cycles(20);
      apb_expect(ADDRESS_DROPS, 32'h1, {what, " DROPS"});
      apb_expect(ADDRESS_STATUS, 32'h0000_0102, {what, " STATUS with one patch queued"});
      if (patch_tready !== 1'b1)
        fail($sformatf("%s: patch_tready %b with one patch queued", what, patch_tready));
    endtask

    // With scan_mode at 1 and scan_en at 0, rst_n reaches the reset tree past the
    // synchronizer, so the port rules hold from the third clk edge of a pulse far
    // shorter than the functional minimum. scan_mode changes only at the pulse's
    // edges: with rst_n high it would let the chain tails onto scan_out.
    static task automatic run_scan_reset();
      logic [31:0] window;
      int low_edges;
      int rise_edges;
      power_up(1'b0);
      read_columns();

      // state that a core reset clears
      window = 32'(random_range(2, 254));
      apb_write(ADDRESS_WINDOW, window);
      apb_expect(ADDRESS_WINDOW, window, "scan reset WINDOW before");
      queue_and_drop("scan reset before");

      // short rst_n pulse in scan mode
      low_edges = random_range(4, 8);
      @(negedge clk);
      set_scan_core_reset(1'b1, 1'b0);
      for (int count = 1; count <= low_edges; count++) begin
        @(posedge clk);
        @(negedge clk);
        if (count >= 3 && patch_tready !== 1'b0)
          fail($sformatf("patch_tready is %b at clk edge %0d after rst_n fell with scan_mode at 1", patch_tready, count));
        if (count >= 3 && score_tvalid !== 1'b0)
          fail($sformatf("score_tvalid is %b at clk edge %0d after rst_n fell with scan_mode at 1", score_tvalid, count));
      end
      set_scan_core_reset(1'b0, 1'b1);
      core_released();

      // A beat is taken at the edge after patch_tready is seen high.
      rise_edges = 0;
      while (patch_tready !== 1'b1) begin
        if (rise_edges >= 7)
          fail($sformatf("patch_tready still %b %0d clk edges after a %0d-edge rst_n pulse in scan mode", patch_tready,
                         rise_edges, low_edges));
        @(posedge clk);
        @(negedge clk);
        rise_edges++;
      end
      $display("oatmeal_tb: scan reset: rst_n low for %0d clk edges, patch_tready back after %0d", low_edges, rise_edges);

      // the pulse reached every register
      pclk_cycles(10);
      apb_expect(ADDRESS_STATUS, 32'h6, "scan reset STATUS after the pulse");
      apb_expect(ADDRESS_DROPS, 32'h0, "scan reset DROPS after the pulse");
      apb_expect(ADDRESS_PATCHES, 32'h0, "scan reset PATCHES after the pulse");
      apb_expect(ADDRESS_WINDOW, 32'h1, "scan reset WINDOW after the pulse");
      apb_expect(ADDRESS_CONTROL, 32'h0, "scan reset CONTROL after the pulse");

      // functional reset of both domains, then the block works again
      reset_between_scenarios();
      check_reset_values("after scan mode", 1'b1);
      apb_write(ADDRESS_WINDOW, window);
      apb_expect(ADDRESS_WINDOW, window, "scan reset WINDOW after");
      queue_and_drop("after scan mode");
    endtask

  endclass

  initial begin : patch_source
    logic [128:0] beat;
    forever begin
      @(posedge clk);
      if (patch_tvalid === 1'b1) begin
        if (patch_tready === 1'b1) begin
          bench::take_beat({patch_tlast, patch_tdata});
          beat_active = 1'b0;
        end else if (rst_n === 1'b1) begin
          source_saw_backpressure = 1'b1;
        end
      end
      @(negedge clk);
      if (!beat_active) begin
        if (beat_queue.size() != 0 && gap_remaining == 0) begin
          beat = beat_queue.pop_front();
          patch_tlast = beat[128];
          patch_tdata = beat[127:0];
          patch_tvalid = 1'b1;
          beat_active = 1'b1;
          if (gap_percent > 0 && bench::random_percent(gap_percent))
            gap_remaining = bench::random_range(1, gap_max);
        end else begin
          patch_tvalid = 1'b0;
          if (gap_remaining > 0)
            gap_remaining--;
        end
      end
    end
  end

  initial begin : score_sink
    forever begin
      @(posedge clk);
      // a handshake while rst_n is low is the port checker's to judge; from a
      // random start the score registers hold any value until the reset acts
      if (score_tvalid === 1'b1 && score_tready === 1'b1 && rst_n === 1'b1)
        bench::take_score(score_tdata);
      @(negedge clk);
      case (ready_mode)
        READY_ALWAYS: score_tready = 1'b1;
        READY_HELD: score_tready = 1'b0;
        default: begin
          if (ready_burst > 0) begin
            ready_burst--;
          end else begin
            score_tready = bench::random_percent(ready_percent);
            if (bench::random_percent(3))
              ready_burst = bench::random_range(10, 400);
          end
        end
      endcase
    end
  end

  initial begin : apb_requester
    int waited;
    int falls;
    forever begin
      if (!request_valid)
        @(apb_request_event);
      response_data = '0;
      response_error = 1'b0;
      response_aborted = 1'b0;
      falls = presetn_falls;
      @(negedge pclk);
      if (presetn !== 1'b1 || falls != presetn_falls) begin
        response_aborted = 1'b1;
      end else begin
        apb_paddr = request_address;
        apb_pwrite = request_write;
        apb_pwdata = request_data;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_setup_time = $realtime;
        apb_setups++;
        -> apb_setup_event;
        @(posedge pclk);
        @(negedge pclk);
        if (presetn !== 1'b1 || falls != presetn_falls) begin
          response_aborted = 1'b1;
        end else begin
          apb_penable = 1'b1;
          apb_waiting = 1'b1;
          -> apb_access_event;
          waited = 0;
          forever begin
            @(posedge pclk);
            if (falls != presetn_falls) begin
              response_aborted = 1'b1;
              break;
            end
            if (apb_pready === 1'b1) begin
              response_data = apb_prdata;
              response_error = apb_pslverr;
              break;
            end
            waited++;
            if (waited > APB_TIMEOUT)
              bench::fail($sformatf("apb transfer to %h (write %b) got no apb_pready in %0d pclk cycles", request_address,
                                    request_write, APB_TIMEOUT));
          end
        end
      end
      if (response_aborted) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      apb_waiting = 1'b0;
      request_valid = 1'b0;
      if (apb_trace)
        $display("oatmeal_tb: %0.3f ns apb write %b address %h data %h read %h apb_pslverr %b cut %b", $realtime, request_write,
                 request_address, request_data, response_data, response_error, response_aborted);
      -> apb_response_event;
    end
  end

  // the design's own assertions judge state only once the first reset has reached
  // every unit; from a random start they would fire on the start state itself
  initial begin : assertion_arming
    $assertoff;
    wait (rst_n === 1'b0);
    repeat (8) @(posedge clk);
    $asserton;
  end

  initial begin : reset_driver
    forever begin
      @(reset_request_event);
      scan_mode = scan_mode_value;
      rst_n = reset_core_value;
      presetn = reset_apb_value;
      -> reset_applied_event;
    end
  end

  // clocks
  // The clocks are toggled by module processes. Toggled from class methods,
  // they let registers behind the clock gates update a cycle late in Verilator.
  initial begin
    real period;
    period = 0.6734;
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    if (period < 0.1 || period > 100.0)
      period = 0.6734;
    forever #(period / 2.0) clk = ~clk;
  end

  initial begin
    int unsigned start_seed;
    start_seed = 1;
    if ($value$plusargs("seed=%d", start_seed)) begin
    end
    #(((start_seed * 32'd2654435761) % 32'd5000) / 1000.0);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge pclk)
    if (!apb_claim) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end

  always @(negedge presetn) begin
    presetn_falls++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  initial
    for (int i = 0; i < 1024; i++) begin
      weight_shadow[i] = '0;
      weight_known[i] = 1'b0;
    end

  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("cases=%s", cases_root)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    apb_trace = $test$plusargs("apb_trace");
    stream_trace = $test$plusargs("stream_trace");
    // Every run ends within about a third of this at three columns, the slowest size.
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = 600_000;
    if (period_ns < 0.1 || period_ns > 100.0)
      period_ns = 0.6734;
    random_state = 32'h2545_f491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h1;
    void'(bench::random_word());
    fork
      bench::watchdog();
    join_none
    $display("oatmeal_tb: test %s, seed %0d, clk period %0.4f ns, data in %s", test_name, seed, period_ns, cases_root);
    case (test_name)
      "workload": bench::run_workload();
      "stalls": bench::run_stalls();
      "held": bench::run_held();
      "requant": bench::run_requant();
      "apb": bench::run_apb();
      "core_reset": bench::run_core_reset();
      "apb_reset": bench::run_apb_reset();
      "both_reset": bench::run_both_reset();
      "reset_sweep": bench::run_reset_sweep();
      "scan_reset": bench::run_scan_reset();
      "zero_mean": bench::run_zero_mean();
      "zero_cycles": bench::run_zero_cycles();
      default: bench::fail($sformatf("unknown test %s", test_name));
    endcase
    bench::clk_cycles(20);
    if (expected_scores.size() != 0)
      bench::fail($sformatf("%0d expected scores never arrived", expected_scores.size()));
    if (failures != 0 || check_failures != 0)
      bench::fail("failures were counted");
    $display("oatmeal_tb: %s done at %0.1f ns, %0d clk cycles, %0d scores checked", test_name, $realtime, cycle, scores_checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
