module oatmeal_pe (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        array_enable,
  input  logic        wave,
  input  logic [7:0]  act_in,
  input  logic [7:0]  weight_in,
  input  logic [31:0] bias,
  output logic [7:0]  act_out,
  output logic [7:0]  weight_out,
  output logic [31:0] drain
);

  logic compute_clock;
  logic drain_clock;

  logic signed [7:0]  act_q;
  logic signed [7:0]  weight_q;
  logic signed [15:0] product_q;
  logic [31:0]        acc_q;
  logic [31:0]        drain_q;

  // operands, product and accumulator advance with the array
  oatmeal_clock_gate u_compute_gate (
    .clk         (clk),
    .enable      (array_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (compute_clock)
  );

  // the drain register follows the column's wave bit, and a stalled edge recaptures the same sum
  oatmeal_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (wave),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (drain_clock)
  );

  always_ff @(posedge compute_clock) begin
    act_q <= act_in;
    weight_q <= weight_in;
    product_q <= act_q * weight_q;
  end

  // the wave edge starts the next tile from its bias
  always_ff @(posedge compute_clock) begin
    if (wave) begin
      acc_q <= bias;
    end else begin
      acc_q <= acc_q + {{16{product_q[15]}}, product_q};
    end
  end

  always_ff @(posedge drain_clock) begin
    drain_q <= acc_q;
  end

  assign act_out = act_q;
  assign weight_out = weight_q;
  assign drain = drain_q;

endmodule
