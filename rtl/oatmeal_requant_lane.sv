module oatmeal_requant_lane #(
  parameter int LANE = 0,
  parameter int RESULT_BITS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   wave_in,
  input  logic [15:0]            scale_in,
  input  logic [5:0]             shift_in,
  input  logic                   relu,
  input  logic [31:0]            acc,
  input  logic [5:2]             stage_load,
  output logic [RESULT_BITS-1:0] result
);

  localparam int WIDTH = 49;

  logic parameter_clock;
  logic multiply_clock;
  logic compress_clock;
  logic add_clock;
  logic shift_clock;

  logic [18:0] scale_digits;
  logic [7:0]  booth_one;
  logic [7:0]  booth_two;
  logic [7:0]  booth_negative;
  logic [5:0]  shift_limited;

  logic [7:0]  booth_one_q;
  logic [7:0]  booth_two_q;
  logic [7:0]  booth_negative_q;
  logic        booth_top_q;
  logic [5:0]  shift_q;

  logic [32:0]      multiplicand;
  logic [32:0]      partial [8];
  logic [31:0]      top_partial;
  logic [WIDTH-1:0] row [9];
  logic [WIDTH-1:0] first_sum [3];
  logic [WIDTH-1:1] first_carry [3];
  logic [WIDTH-1:0] second_sum [2];
  logic [WIDTH-1:1] second_carry [2];

  logic [47:0] multiply_0_q;
  logic [47:2] multiply_1_q;
  logic [44:5] multiply_2_q;
  logic [45:9] multiply_3_q;

  logic [WIDTH-1:0] restored [4];
  logic [WIDTH-1:0] half;
  logic [WIDTH-1:0] third_sum;
  logic [WIDTH-1:1] third_carry;
  logic [WIDTH-1:0] fourth_sum;
  logic [WIDTH-1:1] fourth_carry;
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:1] final_carry;

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:1] carry_q;
  logic [WIDTH-1:0] total_q;

  logic [WIDTH-1:0] shifted;
  logic             fits_byte;
  logic             negative_q;
  logic             clip_q;
  logic             fits_byte_q;
  logic [7:0]       value_q;
  logic [7:0]       byte_result;

  // channel parameters, taken with the wave
  oatmeal_clock_gate u_parameter_gate (
    .clk         (clk),
    .enable      (wave_in),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (parameter_clock)
  );

  // radix-4 recoding of the unsigned scale, whose two top bits are zero
  assign scale_digits = {2'b00, scale_in, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      booth_one[digit] = scale_digits[2*digit+1] ^ scale_digits[2*digit];
      booth_two[digit] = (scale_digits[2*digit+2] & ~scale_digits[2*digit+1] & ~scale_digits[2*digit])
                       | (~scale_digits[2*digit+2] & scale_digits[2*digit+1] & scale_digits[2*digit]);
      booth_negative[digit] = scale_digits[2*digit+2] & ~(scale_digits[2*digit+1] & scale_digits[2*digit]);
    end
  end

  assign shift_limited = (shift_in > 6'd48) ? 6'd48 : shift_in;

  always_ff @(posedge parameter_clock) begin
    booth_one_q <= booth_one;
    booth_two_q <= booth_two;
    booth_negative_q <= booth_negative;
    booth_top_q <= scale_in[15];
    shift_q <= shift_limited;
  end

  // stage 2, partial products and two carry-save levels
  assign multiplicand = {acc[31], acc};

  for (genvar digit = 0; digit < 8; digit++) begin : g_partial
    assign partial[digit] = (({33{booth_one_q[digit]}} & multiplicand)
                           | ({33{booth_two_q[digit]}} & {multiplicand[31:0], 1'b0}))
                           ^ {33{booth_negative_q[digit]}};
  end

  // Each row carries its sign bit inverted instead of a sign extension, and the
  // constant that this leaves out is added as the ones above the rows. The +1 of
  // a negated row sits in the free low bits of the next row.
  assign row[0] = {14'd0, ~partial[0][32], partial[0][32], partial[0][32], partial[0][31:0]};

  for (genvar digit = 1; digit < 7; digit++) begin : g_row
    assign row[digit] = {{(15-2*digit){1'b0}}, 1'b1, ~partial[digit][32], partial[digit][31:0], {(2*digit){1'b0}}}
                      | (WIDTH'(booth_negative_q[digit-1]) << (2*digit-2));
  end

  assign row[7] = {2'b10, ~partial[7][32], partial[7][31:0], 1'b0, booth_negative_q[6], 12'd0};
  assign top_partial = acc & {32{booth_top_q}};
  assign row[8] = {1'b0, ~top_partial[31], top_partial[30:0], 1'b0, booth_negative_q[7], 14'd0};

  oatmeal_carry_save_adder u_first_0 (
    .a     (row[0]),
    .b     (row[1]),
    .c     (row[7]),
    .sum   (first_sum[0]),
    .carry (first_carry[0])
  );

  oatmeal_carry_save_adder u_first_1 (
    .a     (row[2]),
    .b     (row[3]),
    .c     (row[8]),
    .sum   (first_sum[1]),
    .carry (first_carry[1])
  );

  oatmeal_carry_save_adder u_first_2 (
    .a     (row[4]),
    .b     (row[5]),
    .c     (row[6]),
    .sum   (first_sum[2]),
    .carry (first_carry[2])
  );

  oatmeal_carry_save_adder u_second_0 (
    .a     (first_sum[0]),
    .b     ({first_carry[0], 1'b0}),
    .c     (first_sum[1]),
    .sum   (second_sum[0]),
    .carry (second_carry[0])
  );

  oatmeal_carry_save_adder u_second_1 (
    .a     ({first_carry[1], 1'b0}),
    .b     (first_sum[2]),
    .c     ({first_carry[2], 1'b0}),
    .sum   (second_sum[1]),
    .carry (second_carry[1])
  );

  oatmeal_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      (stage_load[2]),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (multiply_clock)
  );

  // outside these ranges the four rows hold constants, restored below
  always_ff @(posedge multiply_clock) begin
    multiply_0_q <= second_sum[0][47:0];
    multiply_1_q <= second_carry[0][47:2];
    multiply_2_q <= second_sum[1][44:5];
    multiply_3_q <= second_carry[1][45:9];
  end

  // stage 3, two rows with the rounding half
  assign restored[0] = {1'b1, multiply_0_q};
  assign restored[1] = {1'b0, multiply_1_q, 2'b00};
  assign restored[2] = {4'b0001, multiply_2_q, 5'd0};
  assign restored[3] = {3'b000, multiply_3_q, 9'd0};
  assign half = (WIDTH'(1) << shift_q) >> 1;

  oatmeal_carry_save_adder u_third (
    .a     (restored[0]),
    .b     (restored[1]),
    .c     (restored[2]),
    .sum   (third_sum),
    .carry (third_carry)
  );

  oatmeal_carry_save_adder u_fourth (
    .a     (third_sum),
    .b     ({third_carry, 1'b0}),
    .c     (restored[3]),
    .sum   (fourth_sum),
    .carry (fourth_carry)
  );

  oatmeal_carry_save_adder u_final (
    .a     (fourth_sum),
    .b     ({fourth_carry, 1'b0}),
    .c     (half),
    .sum   (final_sum),
    .carry (final_carry)
  );

  oatmeal_clock_gate u_compress_gate (
    .clk         (clk),
    .enable      (stage_load[3]),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (compress_clock)
  );

  always_ff @(posedge compress_clock) begin
    sum_q <= final_sum;
    carry_q <= final_carry;
  end

  // stage 4, carry-propagate add
  oatmeal_clock_gate u_add_gate (
    .clk         (clk),
    .enable      (stage_load[4]),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (add_clock)
  );

  always_ff @(posedge add_clock) begin
    total_q <= sum_q + {carry_q, 1'b0};
  end

  // stage 5, arithmetic shift, range flags and ReLU
  assign shifted = $signed(total_q) >>> shift_q;
  assign fits_byte = (shifted[WIDTH-1:7] == '0) | (shifted[WIDTH-1:7] == '1);

  oatmeal_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (stage_load[5]),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    negative_q <= total_q[WIDTH-1];
    clip_q <= relu & total_q[WIDTH-1];
    fits_byte_q <= fits_byte;
    value_q <= shifted[7:0];
  end

  // stage 6, saturation
  always_comb begin
    if (clip_q) begin
      byte_result = 8'h00;
    end else if (fits_byte_q) begin
      byte_result = value_q;
    end else if (negative_q) begin
      byte_result = 8'h80;
    end else begin
      byte_result = 8'h7f;
    end
  end

  if (LANE == 0) begin : g_score
    logic [7:0]  score_high_q;
    logic        fits_score_q;
    logic [15:0] score_result;

    always_ff @(posedge shift_clock) begin
      score_high_q <= shifted[15:8];
      fits_score_q <= (shifted[WIDTH-1:15] == '0) | (shifted[WIDTH-1:15] == '1);
    end

    always_comb begin
      if (clip_q) begin
        score_result = 16'h0000;
      end else if (fits_score_q) begin
        score_result = {score_high_q, value_q};
      end else if (negative_q) begin
        score_result = 16'h8000;
      end else begin
        score_result = 16'h7fff;
      end
    end

    assign result = {score_result, byte_result};
  end else if (LANE == 1) begin : g_weight
    logic       fits_weight_q;
    logic [7:0] weight_result;

    always_ff @(posedge shift_clock) begin
      fits_weight_q <= shifted[WIDTH-1:8] == '0;
    end

    always_comb begin
      if (fits_weight_q) begin
        weight_result = value_q;
      end else if (negative_q) begin
        weight_result = 8'h00;
      end else begin
        weight_result = 8'hff;
      end
    end

    assign result = {weight_result, byte_result};
  end else begin : g_byte
    assign result = byte_result;
  end

endmodule
