module oatmeal_ring_check (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [6:0]  addr_in,
  input logic [63:0] wd_in
);

  logic [63:0] expected [8192];
  logic [31:0] count_word [1];
  int          expected_count = -1;
  int          written = 0;
  int          last_address = -1;
  int          failures = 0;
  string       folder;

  task automatic complain(input string reason);
    failures++;
    $display("RING CHECK FAIL %s in %m at %0.3f ns", reason, $realtime);
  endtask

  initial begin
    if ($value$plusargs("ring_case=%s", folder)) begin
      $readmemh({folder, "/results_count.hex"}, count_word);
      expected_count = int'(count_word[0]);
      if ($isunknown(count_word[0]) || expected_count < 1 || expected_count > 8192) begin
        $display("RING CHECK FAIL no usable entry count in %s/results_count.hex", folder);
        expected_count = -1;
        failures++;
      end else begin
        $readmemh({folder, "/results.hex"}, expected, 0, expected_count - 1);
      end
    end
  end

  // every ring write after the core reset, in order, against the reference model's entries
  // The macro's pins hold random values until the reset reaches them, so writes before rst_n rises are not counted.
  always @(posedge clk) begin
    if (expected_count > 0 && $root.oatmeal_tb.rst_n === 1'b1 && ce_in === 1'b1 && we_in !== 1'b0) begin
      if ($isunknown(we_in) || $isunknown(addr_in)) begin
        complain($sformatf("write with we_in %b and addr_in %h", we_in, addr_in));
      end else if (last_address >= 0 && int'(addr_in) != (last_address + 1) % 128) begin
        complain($sformatf("write at %0d after a write at %0d", addr_in, last_address));
      end else if (written >= expected_count) begin
        complain($sformatf("write of %h beyond the %0d entries expected", wd_in, expected_count));
      end else if (wd_in !== expected[written]) begin
        complain($sformatf("entry %0d: expected %h (frame %0d, index %0d), written %h", written, expected[written],
                           expected[written][31:0], expected[written][39:32], wd_in));
      end
      written++;
      last_address = int'(addr_in);
    end
  end

  final begin
    if (folder.len() != 0) begin
      if (failures == 0 && written == expected_count) begin
        $display("RING CHECK PASS %0d entries in %m", written);
      end else if (failures == 0) begin
        $display("RING CHECK FAIL %0d of %0d entries written in %m", written, expected_count);
      end
    end
  end

endmodule

// the ring's frame and patch index never reach a port, so its writes are checked at the macro's pins
bind fakeram7_128x64 oatmeal_ring_check ring_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
