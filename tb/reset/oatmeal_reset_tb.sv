`timescale 1ns/1ps

module oatmeal_reset_tb;

  localparam real CLK_HALF = 0.3367;
  localparam real PCLK_HALF = 2.5;
  localparam real POWER_UP = 10.0;
  localparam real RESET_MIN = 100.0;
  localparam real RUN_AFTER = 400.0;
  localparam int APB_TIMEOUT = 64;

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'bx;
  logic         presetn = 1'bx;
  logic [127:0] patch_tdata = 'x;
  logic         patch_tvalid = 1'b0;
  logic         patch_tlast = 1'b0;
  wire          patch_tready;
  wire  [63:0]  score_tdata;
  wire          score_tvalid;
  logic         score_tready = 1'b0;
  logic [15:0]  apb_paddr = 'x;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = 'x;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 'x;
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

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  wire [19:0] control = {patch_tready, score_tvalid, apb_pready, apb_pslverr, scan_out};

  bit checking = 1'b0;
  int failures = 0;
  int core_checks = 0;
  int apb_checks = 0;

  function automatic string unknown_names();
    string names;
    names = "";
    if ($isunknown(patch_tready)) begin
      names = {names, " patch_tready"};
    end
    if ($isunknown(score_tvalid)) begin
      names = {names, " score_tvalid"};
    end
    if ($isunknown(apb_pready)) begin
      names = {names, " apb_pready"};
    end
    if ($isunknown(apb_pslverr)) begin
      names = {names, " apb_pslverr"};
    end
    if ($isunknown(scan_out)) begin
      names = {names, " scan_out"};
    end
    return names;
  endfunction

  task automatic report_unknown(input string where);
    failures++;
    if (failures <= 10) begin
      $display("%0.3f ns %s: unknown%s", $realtime, where, unknown_names());
    end
  endtask

  // sampled away from both edges of each clock
  always @(negedge clk) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(control)) begin
        report_unknown("clk");
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      apb_checks++;
      if ($isunknown(control)) begin
        report_unknown("pclk");
      end
    end
  end

  initial begin
    logic [31:0] id;
    logic        error;
    logic        answered;
    int          waited;

    // the design's own properties are judged only once its resets are known
    $assertoff(0, dut);

    // both resets held for the specification's minimum, with both clocks running
    #(POWER_UP);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN);

    // each port is at its reset value when the minimum ends
    if ($isunknown(control)) begin
      report_unknown("end of reset");
    end else if (control !== '0) begin
      failures++;
      $display("%0.3f ns end of reset: control outputs %b, expected all 0", $realtime, control);
    end
    $asserton(0, dut);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    #(RUN_AFTER);

    // one read of ID shows that both domains came out of reset
    @(posedge pclk);
    apb_paddr <= 16'h000;
    apb_pwrite <= 1'b0;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_TIMEOUT);
    answered = apb_pready;
    id = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 'x;
    repeat (4) @(posedge pclk);

    if (answered !== 1'b1) begin
      failures++;
      $display("ID read: no pready in %0d pclk cycles", waited);
    end else if (error !== 1'b0 || id[31:16] !== 16'h5651) begin
      failures++;
      $display("ID read: pslverr %b, prdata %h", error, id);
    end
    if (patch_tready !== 1'b1) begin
      failures++;
      $display("patch_tready is %b %0.1f ns after reset, expected 1", patch_tready, RUN_AFTER);
    end

    $display("checked %0d clk and %0d pclk samples after reset, ID %h", core_checks, apb_checks, id);
    if (failures == 0) begin
      $display("RESET X PASS");
    end else begin
      $error("RESET X FAIL %0d failures", failures);
    end
    $finish;
  end

endmodule
