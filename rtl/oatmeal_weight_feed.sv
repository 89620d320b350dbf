module oatmeal_weight_feed (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         weight_launch,
  input  logic [9:0]   weight_address,
  input  logic [11:0]  weight_count,
  input  logic         param_launch,
  input  logic [9:0]   param_address,
  input  logic         wave_in,
  output logic         read_valid,
  output logic [9:0]   read_address,
  input  logic [63:0]  read_data,
  output logic [63:0]  weight_in,
  output logic [255:0] bias_in,
  output logic [127:0] scale_in,
  output logic [47:0]  shift_in
);

  logic [11:0] burst_left;
  logic        burst_param;
  logic [2:0]  param_word;
  logic        weight_q1;
  logic        weight_q2;
  logic [6:0]  param_q1;
  logic [6:0]  param_q2;
  logic [6:0]  param_clock;
  logic        current_clock;
  logic [63:0] next_word [6];
  logic [47:0] next_shift;
  logic [127:0] current_scale;
  logic [47:0]  current_shift;

  // read bursts, K weight words of a tile or seven parameter words of the next tile
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_address <= '0;
      burst_left <= '0;
      burst_param <= 1'b0;
      param_word <= '0;
    end else if (weight_launch) begin
      read_valid <= weight_count != '0;
      read_address <= weight_address;
      burst_left <= weight_count - 12'd1;
      burst_param <= 1'b0;
    end else if (param_launch) begin
      read_valid <= 1'b1;
      read_address <= param_address;
      burst_left <= 12'd6;
      burst_param <= 1'b1;
      param_word <= '0;
    end else if (read_valid && burst_left != '0) begin
      read_address <= read_address + 10'd1;
      burst_left <= burst_left - 12'd1;
      param_word <= param_word + 3'd1;
    end else begin
      read_valid <= 1'b0;
    end
  end

  // tags for the returning words
  always_ff @(posedge clk) begin
    if (reset) begin
      weight_q1 <= 1'b0;
      weight_q2 <= 1'b0;
      param_q1 <= '0;
      param_q2 <= '0;
    end else begin
      weight_q1 <= read_valid & ~burst_param;
      weight_q2 <= weight_q1;
      for (int word = 0; word < 7; word++) begin
        param_q1[word] <= read_valid & burst_param & (param_word == 3'(word));
      end
      param_q2 <= param_q1;
    end
  end

  // weight bytes toward the array, zero between tiles
  always_ff @(posedge clk) begin
    weight_in <= weight_q2 ? read_data : '0;
  end

  // next tile's parameter words
  for (genvar word = 0; word < 6; word++) begin : g_next
    logic [63:0] word_q;

    oatmeal_clock_gate u_gate (
      .clk         (clk),
      .enable      (param_q2[word]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (param_clock[word])
    );

    always_ff @(posedge param_clock[word]) begin
      word_q <= read_data;
    end

    assign next_word[word] = word_q;
  end

  oatmeal_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (param_q2[6]),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (param_clock[6])
  );

  always_ff @(posedge param_clock[6]) begin
    for (int channel = 0; channel < 8; channel++) begin
      next_shift[6*channel +: 6] <= read_data[8*channel +: 6];
    end
  end

  // this tile's requantizer parameters, moved on at each wave
  oatmeal_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (wave_in),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_scale <= {next_word[5], next_word[4]};
    current_shift <= next_shift;
  end

  assign bias_in = {next_word[3], next_word[2], next_word[1], next_word[0]};
  assign scale_in = current_scale;
  assign shift_in = current_shift;

  // a parameter burst starts only after the last weight read
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(param_launch && read_valid && burst_left != '0))
        else $error("parameter burst cuts a weight burst short");
      assert (!(weight_launch && read_valid && burst_left != '0))
        else $error("weight burst cuts a burst short");
      assert (!(weight_launch && param_launch))
        else $error("weight and parameter bursts launched together");
    end
  end

endmodule
