module intake_properties (
  input logic       clk,
  input logic       reset,
  input logic       patch_tvalid,
  input logic       ready_q,
  input logic [1:0] skid_count,
  input logic       skid_write_pointer,
  input logic [1:0] entry_open,
  input logic [1:0] entry_enable
);

  // what the intake saw at the last rising edge
  logic reset_done = 1'b0;
  logic reset_before;

  always @(posedge clk) begin
    if (reset) begin
      reset_done <= 1'b1;
    end
    reset_before <= reset;
  end

  // entry decode and gate enables against release 1.4's expressions
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always @(*) begin
      if (reset_done) begin
        open_rule: assert (entry_open[entry] == (ready_q && skid_write_pointer == entry[0]));
        enable_rule: assert (entry_enable[entry] == (patch_tvalid && ready_q && skid_write_pointer == entry[0]));
      end
    end
  end

  // reset clears ready_q with the skid empty, so the rule starts one cycle later
  always @(*) begin
    if (reset_done && !reset_before) begin
      ready_rule: assert (ready_q == (skid_count < 2'd2));
    end
  end

  // a full skid and a beat into the second entry must be reachable
  always @(*) begin
    full_cover: cover (reset_done && !reset_before && !ready_q);
    second_entry_cover: cover (reset_done && entry_enable[1]);
  end

endmodule

bind oatmeal_intake intake_properties u_properties (
  .clk                (clk),
  .reset              (reset),
  .patch_tvalid       (patch_tvalid),
  .ready_q            (ready_q),
  .skid_count         (skid_count),
  .skid_write_pointer (skid_write_pointer),
  .entry_open         (entry_open),
  .entry_enable       ({g_skid[1].u_entry_gate.enable, g_skid[0].u_entry_gate.enable})
);
