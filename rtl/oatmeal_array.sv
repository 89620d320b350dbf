module oatmeal_array #(
  parameter int COLUMNS = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 array_enable,
  input  logic [COLUMNS*8-1:0] act_in,
  input  logic [63:0]          weight_in,
  input  logic                 wave_in,
  input  logic [255:0]         bias_in,
  input  logic                 wave_write_in,
  input  logic [3:0]           wave_width_in,
  output logic                 drain_valid,
  output logic [3:0]           drain_column,
  output logic [255:0]         drain_acc
);

  localparam int ROWS = 8;

  logic [7:0]  north [COLUMNS];
  logic [7:0]  east [ROWS];
  logic [7:0]  act_link [ROWS][COLUMNS];
  logic [7:0]  weight_link [ROWS][COLUMNS];
  logic [31:0] drain_word [ROWS][COLUMNS];

  logic               wave_load;
  logic [COLUMNS-1:0] wave_q;
  logic [COLUMNS-1:0] column_write_q;
  logic [COLUMNS-1:0] drain_select_q;
  logic [31:0]        row_bias [ROWS];

  logic        any_select;
  logic [3:0]  select_column;
  logic [31:0] row_tree [ROWS];

  logic        drain_valid_q;
  logic [3:0]  drain_column_q;

  assign wave_load = wave_in & array_enable;

  // north edge skew, column c delayed by c cycles
  for (genvar column = 0; column < COLUMNS; column++) begin : g_north
    if (column == 0) begin : g_direct
      assign north[column] = act_in[7:0];
    end else begin : g_skew
      logic       skew_clock;
      logic [7:0] skew_q [column];

      oatmeal_clock_gate u_skew_gate (
        .clk         (clk),
        .enable      (array_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clock (skew_clock)
      );

      always_ff @(posedge skew_clock) begin
        skew_q[0] <= act_in[8*column +: 8];
        for (int stage = 1; stage < column; stage++) begin
          skew_q[stage] <= skew_q[stage-1];
        end
      end

      assign north[column] = skew_q[column-1];
    end
  end

  // east edge skew, row r delayed by r cycles
  for (genvar row = 0; row < ROWS; row++) begin : g_east
    if (row == 0) begin : g_direct
      assign east[row] = weight_in[7:0];
    end else begin : g_skew
      logic       skew_clock;
      logic [7:0] skew_q [row];

      oatmeal_clock_gate u_skew_gate (
        .clk         (clk),
        .enable      (array_enable),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clock (skew_clock)
      );

      always_ff @(posedge skew_clock) begin
        skew_q[0] <= weight_in[8*row +: 8];
        for (int stage = 1; stage < row; stage++) begin
          skew_q[stage] <= skew_q[stage-1];
        end
      end

      assign east[row] = skew_q[row-1];
    end
  end

  // column wave and its drain selects
  always_ff @(posedge clk) begin
    if (reset) begin
      wave_q <= '0;
    end else if (array_enable) begin
      wave_q <= {wave_q[COLUMNS-2:0], wave_in};
    end
  end

  always_ff @(posedge clk) begin
    if (wave_load) begin
      for (int column = 0; column < COLUMNS; column++) begin
        column_write_q[column] <= wave_write_in & (column < 32'(wave_width_in));
      end
    end
  end

  // the wave moves on an enabled edge only, so only that edge selects the column
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_select_q <= '0;
    end else begin
      drain_select_q <= wave_q & column_write_q & {COLUMNS{array_enable}};
    end
  end

  // a stall inside a wave holds the wave bit but not its select, so each column
  // drains once per wave
  for (genvar column = 0; column < COLUMNS; column++) begin : g_select_check
    assert property (@(posedge clk) disable iff (reset !== 1'b0)
      !(drain_select_q[column] && $past(drain_select_q[column])))
      else $error("column %0d selected in two consecutive cycles", column);
  end

  // next tile's biases
  for (genvar row = 0; row < ROWS; row++) begin : g_bias
    logic        bias_clock;
    logic [31:0] row_bias_q;

    oatmeal_clock_gate u_bias_gate (
      .clk         (clk),
      .enable      (wave_load),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (bias_clock)
    );

    always_ff @(posedge bias_clock) begin
      row_bias_q <= bias_in[32*row +: 32];
    end

    assign row_bias[row] = row_bias_q;
  end

  // processing elements
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar column = 0; column < COLUMNS; column++) begin : g_column
      logic [7:0] act_from;
      logic [7:0] weight_from;

      if (row == 0) begin : g_top
        assign act_from = north[column];
      end else begin : g_below
        assign act_from = act_link[row-1][column];
      end

      if (column == 0) begin : g_first
        assign weight_from = east[row];
      end else begin : g_west
        assign weight_from = weight_link[row][column-1];
      end

      oatmeal_pe u_pe (
        .clk          (clk),
        .reset        (reset),
        .test_enable  (test_enable),
        .array_enable (array_enable),
        .wave         (wave_q[column]),
        .act_in       (act_from),
        .weight_in    (weight_from),
        .bias         (row_bias[row]),
        .act_out      (act_link[row][column]),
        .weight_out   (weight_link[row][column]),
        .drain        (drain_word[row][column])
      );
    end
  end

  // row drain trees
  always_comb begin
    any_select = |drain_select_q;
    select_column = '0;
    for (int column = 0; column < COLUMNS; column++) begin
      select_column = select_column | ({4{drain_select_q[column]}} & 4'(column));
    end
  end

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_tree[row] = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        row_tree[row] = row_tree[row] | ({32{drain_select_q[column]}} & drain_word[row][column]);
      end
    end
  end

  // east edge drain registers
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid_q <= 1'b0;
    end else begin
      drain_valid_q <= any_select;
    end
  end

  always_ff @(posedge clk) begin
    drain_column_q <= select_column;
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_drain
    logic        drain_clock;
    logic [31:0] drain_acc_q;

    oatmeal_clock_gate u_drain_gate (
      .clk         (clk),
      .enable      (any_select),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (drain_clock)
    );

    always_ff @(posedge drain_clock) begin
      drain_acc_q <= row_tree[row];
    end

    assign drain_acc[32*row +: 32] = drain_acc_q;
  end

  assign drain_valid = drain_valid_q;
  assign drain_column = drain_column_q;

endmodule
