module oatmeal_enable_check (
  input logic clk,
  input logic reset,
  input logic busy,
  input logic array_enable
);

  int cycles = 0;
  int failures = 0;
  int rises = 0;
  logic enable_before = 1'b0;

  // busy and the array enable rise in one cycle and fall 17 cycles after the last wave, so they never differ
  always @(posedge clk) begin
    if ($root.oatmeal_tb.rst_n === 1'b1 && reset === 1'b0) begin
      cycles++;
      if (busy !== array_enable) begin
        failures++;
        if (failures <= 5) begin
          $display("ENABLE CHECK FAIL busy %b and array enable %b in %m at %0.3f ns", busy, array_enable, $realtime);
        end
      end
      if (array_enable === 1'b1 && enable_before !== 1'b1) begin
        rises++;
      end
      enable_before = array_enable;
    end
  end

  final begin
    if (failures == 0 && rises > 0) begin
      $display("ENABLE CHECK PASS %0d patches, %0d cycles in %m", rises, cycles);
    end else if (failures == 0) begin
      $display("ENABLE CHECK FAIL no patch started in %m");
    end
  end

endmodule

bind oatmeal_sequencer oatmeal_enable_check enable_check (
  .clk          (clk),
  .reset        (reset),
  .busy         (busy),
  .array_enable (array_enable)
);
