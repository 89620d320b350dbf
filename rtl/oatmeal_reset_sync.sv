module oatmeal_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= ~reset_n_async;
    second_stage <= first_stage;
  end

  // scan shift takes the port reset directly, so the tree can be held from outside
  assign reset = scan_mode ? ~reset_n_async : second_stage;

endmodule
