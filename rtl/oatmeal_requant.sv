module oatmeal_requant (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         drain_valid,
  input  logic [3:0]   drain_column,
  input  logic [255:0] drain_acc,
  input  logic         wave_in,
  input  logic [127:0] scale_in,
  input  logic [47:0]  shift_in,
  input  logic         relu_in,
  input  logic         to_pool_in,
  input  logic         side_in,
  input  logic [9:0]   base_in,
  output logic         write_valid,
  output logic         write_side,
  output logic [9:0]   write_address,
  output logic [63:0]  write_data,
  output logic         pool_valid,
  output logic [15:0]  pool_score,
  output logic [7:0]   pool_weight
);

  localparam int LANES = 8;

  logic       relu_q;
  logic       to_pool_q;
  logic       side_q;
  logic [9:0] base_q;

  logic [5:2] write_valid_q;
  logic [5:2] pool_valid_q;
  logic [5:2] stage_load;
  logic [9:0] address_q [5:2];

  // wave parameters of the tile being drained
  always_ff @(posedge clk) begin
    if (wave_in) begin
      relu_q <= relu_in;
      to_pool_q <= to_pool_in;
      side_q <= side_in;
      base_q <= base_in;
    end
  end

  // word valid flags, which never stall
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_q <= '0;
      pool_valid_q <= '0;
    end else begin
      write_valid_q[2] <= drain_valid & ~to_pool_q;
      pool_valid_q[2] <= drain_valid & to_pool_q & (drain_column == 4'd0);
      for (int stage = 3; stage <= 5; stage++) begin
        write_valid_q[stage] <= write_valid_q[stage-1];
        pool_valid_q[stage] <= pool_valid_q[stage-1];
      end
    end
  end

  always_comb begin
    stage_load[2] = drain_valid;
    for (int stage = 3; stage <= 5; stage++) begin
      stage_load[stage] = write_valid_q[stage-1] | pool_valid_q[stage-1];
    end
  end

  // write address tag
  always_ff @(posedge clk) begin
    if (stage_load[2]) begin
      address_q[2] <= base_q + {6'd0, drain_column};
    end
  end

  for (genvar stage = 3; stage <= 5; stage++) begin : g_address
    always_ff @(posedge clk) begin
      if (stage_load[stage]) begin
        address_q[stage] <= address_q[stage-1];
      end
    end
  end

  // one lane per row; lane 0 also forms the score and lane 1 the weight
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int BITS = (lane == 0) ? 24 : (lane == 1) ? 16 : 8;

    logic [BITS-1:0] result;

    oatmeal_requant_lane #(
      .LANE        (lane),
      .RESULT_BITS (BITS)
    ) u_lane (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .wave_in     (wave_in),
      .scale_in    (scale_in[16*lane +: 16]),
      .shift_in    (shift_in[6*lane +: 6]),
      .relu        (relu_q),
      .acc         (drain_acc[32*lane +: 32]),
      .stage_load  (stage_load),
      .result      (result)
    );

    assign write_data[8*lane +: 8] = result[7:0];

    if (lane == 0) begin : g_score
      assign pool_score = result[23:8];
    end

    if (lane == 1) begin : g_weight
      assign pool_weight = result[15:8];
    end
  end

  assign write_valid = write_valid_q[5];
  assign pool_valid = pool_valid_q[5];
  assign write_side = side_q;
  assign write_address = address_q[5];

endmodule
