module oatmeal_decide_check (
  input logic        clk,
  input logic        reset,
  input logic        deciding,
  input logic        walk,
  input logic        push,
  input logic [63:0] push_word,
  input logic        weighted_only
);

  logic control = 1'b0;
  logic used = 1'b0;
  logic flipped_before = 1'b0;
  logic flipped;
  int   since = -1;
  int   decided = 0;
  int   written_in = 0;
  int   written_before = 0;
  int   failures = 0;
  bit   armed = 1'b0;

  task automatic complain(input string reason);
    failures++;
    if (failures <= 5) begin
      $display("DECIDE CHECK FAIL %s in %m at %0.3f ns", reason, $realtime);
    end
  endtask

  initial begin
    armed = $test$plusargs("decide_check");
  end

  // CONTROL.WEIGHTED_ONLY as the interface gives it: loaded at the edge that ends the cycle in
  // which the core registers accept a CONTROL write, and cleared by the core reset
  always @(posedge clk) begin
    if (!armed) begin
    end else if ($root.oatmeal_tb.rst_n !== 1'b1 || reset !== 1'b0) begin
      control = 1'b0;
      since = -1;
      flipped_before = 1'b0;
    end else begin
      if (weighted_only !== control) begin
        complain($sformatf("WEIGHTED_ONLY is %b at the pool, the writes accepted so far give %b", weighted_only, control));
      end
      if (since >= 0) begin
        since++;
      end
      if (since == 1 && walk !== !used) begin
        complain($sformatf("the second walk %s after a deciding cycle with WEIGHTED_ONLY %b", walk ? "starts" : "is missing", used));
      end
      if (since == 2 && used && (push !== 1'b1 || push_word[47:32] !== 16'd0 || push_word[57] !== 1'b1)) begin
        complain($sformatf("push %b of %h two cycles after a deciding cycle with WEIGHTED_ONLY 1", push, push_word));
      end

      // a write accepted in the deciding cycle leaves the window with the value before it
      flipped = $root.oatmeal_tb.dut.u_regs.write_control === 1'b1 && $root.oatmeal_tb.dut.u_regs.reg_wdata[1] !== control;
      if (deciding === 1'b1) begin
        decided++;
        used = control;
        since = 0;
        if (flipped) begin
          written_in++;
        end
        if (flipped_before) begin
          written_before++;
        end
      end
      flipped_before = flipped;
      if ($root.oatmeal_tb.dut.u_regs.write_control === 1'b1) begin
        control = $root.oatmeal_tb.dut.u_regs.reg_wdata[1];
      end
    end
  end

  final begin
    if (armed) begin
      if (failures == 0 && written_in > 0 && written_before > 0) begin
        $display("DECIDE CHECK PASS %0d windows decided, %0d with WEIGHTED_ONLY flipped in the deciding cycle, %0d in the cycle before, in %m",
                 decided, written_in, written_before);
      end else if (failures == 0) begin
        $display("DECIDE CHECK FAIL %0d windows decided, %0d with WEIGHTED_ONLY flipped in the deciding cycle, %0d in the cycle before, in %m",
                 decided, written_in, written_before);
      end
    end
  end

endmodule

// the deciding cycle of a zero-weight window that keeps results, inside the pool
bind oatmeal_pool oatmeal_decide_check decide_check (
  .clk           (clk),
  .reset         (reset),
  .deciding      (phase == MAGNITUDE && zero && !unit_walk && sum_frames != 8'd0),
  .walk          (phase == WALK),
  .push          (push),
  .push_word     (push_word),
  .weighted_only (weighted_only)
);
