module oatmeal_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        count_pulse,
  output logic [31:0] count
);

  logic count_clock;

  oatmeal_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_pulse),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
