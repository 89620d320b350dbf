module counter_properties;

  logic        clk = 1'b0;
  logic        reset;
  logic        count_pulse;
  logic [31:0] count;

  (* anyseq *) logic reset_next;
  (* anyseq *) logic pulse_next;

  // clk toggles on every solver step, and the inputs change at its falling edge as if they came from registers
  always @($global_clock) begin
    clk <= !clk;
  end

  always @(negedge clk) begin
    reset <= reset_next;
    count_pulse <= pulse_next;
  end

  oatmeal_counter dut (
    .clk         (clk),
    .reset       (reset),
    .test_enable (1'b0),
    .count_pulse (count_pulse),
    .count       (count)
  );

  // what the counter saw at the last rising edge
  // The count starts from any value, which stands for every count that reset and pulses can reach.
  logic        checked = 1'b0;
  logic        reset_before;
  logic        pulse_before;
  logic [31:0] count_before;

  always @(posedge clk) begin
    checked <= 1'b1;
    reset_before <= reset;
    pulse_before <= count_pulse;
    count_before <= count;
  end

  always @(*) begin
    if (checked) begin
      if (reset_before) begin
        assert (count == 32'd0);
      end else if (pulse_before) begin
        assert (count == count_before + 32'd1);
      end else begin
        assert (count == count_before);
      end
    end
  end

  // a pulse at the top of the range must be seen wrapping
  always @(*) begin
    cover (checked && !reset_before && pulse_before && count_before == 32'hFFFF_FFFF);
  end

endmodule
