module oatmeal_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;
  logic reset_request;
  logic functional_select;

  always_ff @(posedge clk) begin
    first_stage <= ~reset_n_async;
    second_stage <= first_stage;
  end

  // scan shift takes the port reset directly, so the tree can be held from outside
  assign reset_request = ~reset_n_async;
  assign functional_select = ~scan_mode;

  // a kept and-or cell: synthesis built the bypass mux with a redundant consensus term that kept the port
  // wired to the reset tree with scan_mode at 0, so timing case analysis could not cut it
  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (reset_request),
    .B1 (functional_select),
    .B2 (second_stage),
    .Y  (reset)
  );

endmodule
