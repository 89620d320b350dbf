`timescale 1ns/1ps

module oatmeal_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  // options
  int length [CHAINS];
  int pattern_bits = 256;
  int unsigned seed = 1;

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [127:0] patch_tdata = '0;
  logic         patch_tvalid = 1'b0;
  logic         patch_tlast = 1'b0;
  wire          patch_tready;
  wire  [63:0]  score_tdata;
  wire          score_tvalid;
  logic         score_tready = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  oatmeal_vqa dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .patch_tdata  (patch_tdata),
    .patch_tvalid (patch_tvalid),
    .patch_tready (patch_tready),
    .patch_tlast  (patch_tlast),
    .score_tdata  (score_tdata),
    .score_tvalid (score_tvalid),
    .score_tready (score_tready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // both clocks shift at 100 MHz, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] sample [MAX_CYCLES];
  int longest;
  int cycles;
  int failures;

  initial begin
    failures = 0;
    longest = 0;
    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length_%0d given", chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    cycles = longest + pattern_bits + 1;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end

    // random bits for every chain, drawn ahead of the run
    void'($urandom(seed));
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = CHAINS'($urandom);
    end

    // scan_in changes on the falling edge, scan_out is read just before it
    sample[0] = scan_out;
    scan_in = pattern[0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      sample[cycle] = scan_out;
      scan_in = pattern[cycle];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $error("SCAN FAIL %0d chains failed", failures);
    end
    $finish;
  end

  // every flip-flop inverts, so a chain of odd length gives the complement
  task automatic check_chain(input int chain);
    int first_known;
    int mismatches;
    int unknown;
    logic expected;
    first_known = -1;
    mismatches = 0;
    unknown = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (sample[cycle][chain] !== 1'bx && sample[cycle][chain] !== 1'bz) begin
        first_known = cycle;
        break;
      end
    end
    if (first_known < 0) begin
      $display("chain %0d: scan_out never known in %0d cycles, expected length %0d", chain, cycles, length[chain]);
      failures++;
      return;
    end
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      expected = pattern[cycle - length[chain]][chain] ^ length[chain][0];
      if (sample[cycle][chain] === 1'bx || sample[cycle][chain] === 1'bz) begin
        unknown++;
      end else if (sample[cycle][chain] !== expected) begin
        mismatches++;
      end
    end
    if (first_known != length[chain] || mismatches != 0 || unknown != 0) begin
      $display("chain %0d: first known after %0d cycles, expected length %0d, %0d mismatches, %0d unknown of %0d bits",
               chain, first_known, length[chain], mismatches, unknown, cycles - length[chain]);
      failures++;
    end else begin
      $display("chain %0d: length %0d, %0d bits seen at scan_out", chain, length[chain], cycles - length[chain]);
    end
  endtask

endmodule
