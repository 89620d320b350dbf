module oatmeal_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clock
);

  logic cell_enable;

  assign cell_enable = enable | reset;

  ICGx2_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
