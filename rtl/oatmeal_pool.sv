module oatmeal_pool (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        pool_valid,
  input  logic [15:0] pool_score,
  input  logic [7:0]  pool_weight,
  input  logic [31:0] patch_frame,
  input  logic [7:0]  patch_index,
  input  logic        patch_last,

  input  logic [7:0]  window,
  input  logic        weighted_only,

  output logic [63:0] score_tdata,
  output logic        score_tvalid,
  input  logic        score_tready,

  output logic        pool_credit,
  output logic [2:0]  fifo_count,
  output logic        result_pulse,
  output logic        score_pulse
);

  localparam int QUEUE = 3;

  typedef enum logic [2:0] {
    IDLE,
    WALK,
    SUM,
    NUMERATOR,
    MAGNITUDE,
    DIVIDE,
    ROUND,
    PUSH
  } phase_t;

  // result register
  logic        result_clock;
  logic        result_valid;
  logic [15:0] result_score;
  logic [7:0]  result_weight;
  logic [31:0] result_frame;
  logic [7:0]  result_index;
  logic        result_last;

  // ring
  logic [6:0]  write_pointer;
  logic [7:0]  held_count;
  logic        wrapped;
  logic        ring_enable;
  logic [6:0]  ring_address;
  logic [63:0] ring_read_data;

  // window walk
  phase_t      phase;
  logic        window_busy;
  logic [31:0] window_frame;
  logic [7:0]  window_length;
  logic        issuing;
  logic [6:0]  issue_address;
  logic [7:0]  issue_remaining;
  logic [1:0]  read_valid_pipe;
  logic [1:0]  read_first_pipe;
  logic [1:0]  read_oldest_pipe;
  logic        collecting;

  logic        entry_clock;
  logic        check_clock;
  logic        accumulate;
  logic        sum_clock;
  logic        dividing;
  logic        divide_clock;
  logic [31:0] previous_frame;
  logic        entry_valid;
  logic        entry_first;
  logic        entry_oldest;
  logic        entry_same_group;
  logic [31:0] entry_distance;
  logic [23:0] entry_product;
  logic [7:0]  entry_weight;
  logic [7:0]  walk_weight;

  logic        check_valid;
  logic        check_first;
  logic        check_oldest;
  logic        check_same_group;
  logic        check_inside;
  logic [23:0] check_product;
  logic [7:0]  check_weight;

  logic        stop;
  logic        cut;
  logic [31:0] group_numerator;
  logic [14:0] group_weight;
  logic [31:0] total_numerator;
  logic [14:0] total_weight;
  logic [7:0]  total_frames;

  // division
  logic [31:0] sum_numerator;
  logic [14:0] sum_weight;
  logic [7:0]  sum_frames;
  logic        zero;
  logic [33:0] numerator;
  logic [15:0] divisor;
  logic        negative;
  logic [15:0] remainder;
  logic [15:0] dividend;
  logic [15:0] quotient;
  logic [3:0]  step;
  logic [16:0] trial;
  logic [15:0] difference;
  logic        fits;
  logic [15:0] score;

  // a window whose weights sum to zero is walked a second time with every weight taken as 1
  logic        restart;
  logic        unit_walk;

  // score queue and stream
  logic        push;
  logic        pop;
  logic        output_load;
  logic        output_clock;
  logic [57:0] push_word;
  logic [57:0] queue_word [QUEUE];
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [1:0]  queue_count;
  logic [2:0]  scores_waiting;

  // result register, loaded in the requantizer's last cycle
  oatmeal_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (pool_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_score <= pool_score;
    result_weight <= pool_weight;
    result_frame <= patch_frame;
    result_index <= patch_index;
    result_last <= patch_last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_pulse <= 1'b0;
    end else begin
      result_valid <= pool_valid;
      result_pulse <= result_valid;
    end
  end

  // ring write pointer and fill
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      held_count <= '0;
      wrapped <= 1'b0;
    end else if (result_valid) begin
      write_pointer <= write_pointer + 7'd1;
      if (held_count == 8'd128) begin
        wrapped <= 1'b1;
      end else begin
        held_count <= held_count + 8'd1;
      end
    end
  end

  // a result is never written during a walk, because no patch starts while a window is busy
  assign ring_enable = result_valid | issuing;
  assign ring_address = result_valid ? write_pointer : issue_address;

  oatmeal_sram #(
    .WORDS (128),
    .BITS  (64)
  ) u_results (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (ring_enable),
    .write       (result_valid),
    .address     (ring_address),
    .write_data  ({result_weight, result_score, result_index, result_frame}),
    .read_data   (ring_read_data)
  );

  // walk reads, newest first
  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      read_valid_pipe <= '0;
    end else begin
      read_valid_pipe <= {read_valid_pipe[0], issuing & ~stop};
      if ((result_valid & result_last) | restart) begin
        issuing <= 1'b1;
      end else if (stop || issue_remaining == 8'd1) begin
        issuing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_first_pipe <= {read_first_pipe[0], issue_remaining == held_count};
    read_oldest_pipe <= {read_oldest_pipe[0], issue_remaining == 8'd1};
    if (result_valid) begin
      issue_address <= write_pointer;
      issue_remaining <= (held_count == 8'd128) ? held_count : held_count + 8'd1;
    end else if (restart) begin
      // the newest entry and the held count, as the first walk started
      issue_address <= write_pointer - 7'd1;
      issue_remaining <= held_count;
    end else if (issuing) begin
      issue_address <= issue_address - 7'd1;
      issue_remaining <= issue_remaining - 8'd1;
    end
  end

  // entry stage
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      entry_valid <= read_valid_pipe[1] & collecting & ~stop;
      check_valid <= entry_valid & collecting & ~stop;
    end
  end

  oatmeal_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (read_valid_pipe[1]),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (entry_clock)
  );

  // every kept entry of a window walked again has weight 0, so setting the low bit takes its weight as 1
  assign walk_weight = {ring_read_data[63:57], ring_read_data[56] | unit_walk};

  always_ff @(posedge entry_clock) begin
    previous_frame <= ring_read_data[31:0];
    entry_first <= read_first_pipe[1];
    entry_oldest <= read_oldest_pipe[1];
    entry_same_group <= ring_read_data[31:0] == previous_frame;
    entry_distance <= window_frame - ring_read_data[31:0];
    entry_product <= 24'($signed(ring_read_data[55:40]) * $signed({1'b0, walk_weight}));
    entry_weight <= walk_weight;
  end

  // window check stage
  oatmeal_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (entry_valid),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_first <= entry_first;
    check_oldest <= entry_oldest;
    check_same_group <= entry_same_group;
    check_inside <= (entry_distance[31:8] == 24'd0) && (entry_distance[7:0] < window_length);
    check_product <= entry_product;
    check_weight <= entry_weight;
  end

  // the oldest group is held apart until the walk ends, because a cut drops it
  assign stop = check_valid & (~check_inside | check_oldest);

  assign accumulate = phase == WALK && check_valid && check_inside;

  oatmeal_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (accumulate),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (check_first) begin
      total_numerator <= '0;
      total_weight <= '0;
      total_frames <= '0;
    end else if (!check_same_group) begin
      total_numerator <= total_numerator + group_numerator;
      total_weight <= total_weight + group_weight;
      total_frames <= total_frames + 8'd1;
    end
    if (check_first || !check_same_group) begin
      group_numerator <= 32'($signed(check_product));
      group_weight <= 15'(check_weight);
    end else begin
      group_numerator <= group_numerator + 32'($signed(check_product));
      group_weight <= group_weight + 15'(check_weight);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == WALK && stop) begin
      cut <= check_inside & wrapped;
    end
  end

  // walk and division sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
      window_busy <= 1'b0;
      collecting <= 1'b0;
    end else begin
      if (pool_valid & patch_last) begin
        window_busy <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (result_valid & result_last) begin
            phase <= WALK;
            collecting <= 1'b1;
          end
        end
        WALK: begin
          if (stop) begin
            phase <= SUM;
            collecting <= 1'b0;
          end
        end
        SUM: phase <= NUMERATOR;
        NUMERATOR: phase <= MAGNITUDE;
        MAGNITUDE: begin
          if (restart) begin
            phase <= WALK;
            collecting <= 1'b1;
          end else begin
            phase <= zero ? ROUND : DIVIDE;
          end
        end
        DIVIDE: begin
          if (step == 4'd15) begin
            phase <= ROUND;
          end
        end
        ROUND: phase <= PUSH;
        PUSH: begin
          phase <= IDLE;
          window_busy <= 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && result_valid && result_last) begin
      window_frame <= result_frame;
      window_length <= (window == 8'd0) ? 8'd1 : window;
    end
  end

  // restoring division, one quotient bit a cycle
  // the quotient fits 16 bits because a mean of scores is a score
  assign trial = {remainder, dividend[15]};
  assign fits = trial >= {1'b0, divisor};
  assign difference = 16'(trial - {1'b0, divisor});

  assign dividing = phase != IDLE && phase != WALK;

  // the second walk starts when the first one kept entries whose weights sum to zero, unless
  // CONTROL.WEIGHTED_ONLY asks for release 1.1's score, read in this cycle
  assign restart = phase == MAGNITUDE && zero && !unit_walk && sum_frames != 8'd0 && !weighted_only;

  oatmeal_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (dividing),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (divide_clock)
  );

  always_ff @(posedge divide_clock) begin
    case (phase)
      SUM: begin
        sum_numerator <= total_numerator + (cut ? 32'd0 : group_numerator);
        sum_weight <= total_weight + (cut ? 15'd0 : group_weight);
        sum_frames <= total_frames + (cut ? 8'd0 : 8'd1);
      end
      NUMERATOR: begin
        zero <= sum_weight == 15'd0;
        numerator <= {sum_numerator[31], sum_numerator, 1'b0} + {19'd0, sum_weight};
        divisor <= {sum_weight, 1'b0};
      end
      MAGNITUDE: begin
        negative <= numerator[33];
        {remainder, dividend} <= 32'(numerator[33] ? 34'd0 - numerator : numerator);
        quotient <= '0;
        step <= '0;
      end
      DIVIDE: begin
        remainder <= fits ? difference : trial[15:0];
        dividend <= {dividend[14:0], 1'b0};
        quotient <= {quotient[14:0], fits};
        step <= step + 4'd1;
      end
      ROUND: begin
        score <= negative ? 16'd0 - (quotient + 16'(remainder != 16'd0)) : quotient;
      end
      default: ;
    endcase
  end

  always_ff @(posedge divide_clock) begin
    if (reset) begin
      unit_walk <= 1'b0;
    end else if (restart) begin
      unit_walk <= 1'b1;
    end else if (phase == PUSH) begin
      unit_walk <= 1'b0;
    end
  end

  // score queue, three entries behind the output register
  assign push = phase == PUSH;
  // ZERO stays set on the unweighted mean of the second walk
  assign push_word = {zero | unit_walk, cut, sum_frames, zero ? 16'd0 : score, window_frame};

  for (genvar entry = 0; entry < QUEUE; entry++) begin : g_queue
    logic word_clock;

    oatmeal_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && queue_write_pointer == 2'(entry)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (word_clock)
    );

    logic [57:0] word;

    always_ff @(posedge word_clock) begin
      word <= push_word;
    end

    assign queue_word[entry] = word;
  end

  // score_tready loads the output register in the cycle it is seen, so a taken word is never offered again
  assign output_load = score_tready | ~score_tvalid;
  assign pop = output_load & (queue_count != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        queue_write_pointer <= (queue_write_pointer == 2'(QUEUE - 1)) ? 2'd0 : queue_write_pointer + 2'd1;
      end
      if (pop) begin
        queue_read_pointer <= (queue_read_pointer == 2'(QUEUE - 1)) ? 2'd0 : queue_read_pointer + 2'd1;
      end
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      score_tvalid <= 1'b0;
    end else if (output_load) begin
      score_tvalid <= queue_count != 2'd0;
    end
  end

  oatmeal_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      score_tdata[57:0] <= '0;
    end else begin
      score_tdata[57:0] <= queue_word[(queue_read_pointer < 2'(QUEUE)) ? queue_read_pointer : 2'd0];
    end
  end

  assign score_tdata[63:58] = '0;

  // counts and credit
  assign scores_waiting = 3'(queue_count) + 3'(score_tvalid);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_count <= '0;
      score_pulse <= 1'b0;
    end else begin
      fifo_count <= scores_waiting + 3'(push) - 3'(score_tvalid & score_tready);
      score_pulse <= push;
    end
  end

  // a window holds its entry from the cycle its last result arrives until the push, and no patch starts meanwhile
  assign pool_credit = (fifo_count != 3'd4) & ~window_busy & ~(pool_valid & patch_last);

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pool_valid && window_busy))
        else $error("patch result during a window walk");
      assert (!(push && scores_waiting == 3'd4))
        else $error("score queue overflow");
    end
  end

endmodule
