`timescale 1ns/1ps

module oatmeal_port_checks (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [127:0] patch_tdata,
  input  logic         patch_tvalid,
  input  logic         patch_tready,
  input  logic         patch_tlast,
  input  logic [63:0]  score_tdata,
  input  logic         score_tvalid,
  input  logic         score_tready,
  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [31:0]  apb_prdata,
  input  logic         apb_pready,
  input  logic         apb_pslverr,
  input  logic [15:0]  scan_out,
  output int           failures
);

  // The port resets pass a two-stage synchronizer and the registered reset
  // tree before they reach the output registers, so the outputs are judged
  // only from this many edges after the port reset falls.
  localparam int CORE_GRACE = 8;
  localparam int APB_GRACE = 4;
  localparam int SETTLE = 16;

  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_armed = 1'b0;
  bit core_reset_seen = 1'b0;
  int apb_low_edges = 0;
  int apb_high_edges = 0;
  bit apb_armed = 1'b0;

  logic         score_valid_before = 1'b0;
  logic         score_ready_before = 1'b0;
  logic [63:0]  score_data_before = '0;
  logic         patch_valid_before = 1'b0;
  logic         patch_ready_before = 1'b0;
  logic [128:0] patch_beat_before = '0;
  logic         apb_setup_before = 1'b0;
  logic         apb_wait_before = 1'b0;
  logic [48:0]  apb_request_before = '0;

  initial failures = 0;

  task automatic complain(input string reason);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
    $error("oatmeal_port_checks: %s", reason);
    $finish;
  endtask

  // core domain
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
      core_reset_seen = 1'b1;
    end else begin
      core_low_edges = 0;
      if (core_reset_seen)
        core_high_edges++;
      if (core_high_edges >= SETTLE)
        core_armed = 1'b1;
    end

    // nothing is accepted or offered while the core domain is in reset
    if (core_low_edges > CORE_GRACE) begin
      if (patch_tready !== 1'b0)
        complain($sformatf("patch_tready is %b while rst_n has been low for %0d clk edges", patch_tready, core_low_edges));
      if (score_tvalid !== 1'b0)
        complain($sformatf("score_tvalid is %b while rst_n has been low for %0d clk edges", score_tvalid, core_low_edges));
    end

    if (core_armed && rst_n === 1'b1) begin
      if ($isunknown(patch_tready))
        complain("patch_tready is unknown after reset");
      if ($isunknown(score_tvalid))
        complain("score_tvalid is unknown after reset");
      if (score_tvalid === 1'b1 && $isunknown(score_tdata))
        complain($sformatf("score_tdata is unknown (%h) while score_tvalid is 1", score_tdata));
      if (score_tvalid === 1'b1 && score_tdata[63:58] !== 6'b0)
        complain($sformatf("score_tdata[63:58] is %b, not 0", score_tdata[63:58]));
      if (scan_out !== 16'b0)
        complain($sformatf("scan_out is %h in functional mode", scan_out));
    end

    // score stream: valid held and data stable until the handshake
    if (core_armed && rst_n === 1'b1 && core_low_edges == 0 && score_valid_before === 1'b1 && score_ready_before !== 1'b1) begin
      if (score_tvalid !== 1'b1)
        complain($sformatf("score_tvalid fell before the handshake of %h", score_data_before));
      else if (score_tdata !== score_data_before)
        complain($sformatf("score_tdata changed from %h to %h before the handshake", score_data_before, score_tdata));
    end

    // patch stream as driven by the bench
    if (patch_valid_before === 1'b1 && patch_ready_before !== 1'b1) begin
      if (patch_tvalid !== 1'b1)
        complain("patch_tvalid fell before the handshake");
      else if ({patch_tlast, patch_tdata} !== patch_beat_before)
        complain("patch beat changed before the handshake");
    end

    score_valid_before = (rst_n === 1'b1) ? score_tvalid : 1'b0;
    score_ready_before = score_tready;
    score_data_before = score_tdata;
    patch_valid_before = patch_tvalid;
    patch_ready_before = patch_tready;
    patch_beat_before = {patch_tlast, patch_tdata};
  end

  logic [31:0] prdata_before;
  bit          prdata_held;

  // apb domain
  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_low_edges++;
      apb_high_edges = 0;
    end else begin
      apb_low_edges = 0;
      apb_high_edges++;
      if (apb_high_edges >= SETTLE)
        apb_armed = 1'b1;
    end

    if (apb_armed && presetn === 1'b1) begin
      if ($isunknown(apb_pready))
        complain("apb_pready is unknown after reset");
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr))
          complain("apb_pslverr is unknown at the end of a transfer");
        if (!apb_pwrite && $isunknown(apb_prdata))
          complain($sformatf("apb_prdata is unknown at the end of a read of %h", apb_paddr));
      end
    end

    // read data moves only with the completion of a transfer
    if (apb_armed && presetn === 1'b1 && prdata_held && apb_pready !== 1'b1 && apb_prdata !== prdata_before)
      complain($sformatf("apb_prdata changed from %h to %h outside a completion", prdata_before, apb_prdata));
    prdata_before = apb_prdata;
    prdata_held = presetn === 1'b1;

    // requester side of the bench: setup then access, request held while waiting
    if (presetn === 1'b1 && apb_low_edges == 0) begin
      if (apb_setup_before && !(apb_psel === 1'b1 && apb_penable === 1'b1 && {apb_pwrite, apb_paddr, apb_pwdata} === apb_request_before))
        complain("apb setup phase not followed by its access phase");
      if (apb_wait_before && !(apb_psel === 1'b1 && apb_penable === 1'b1 && {apb_pwrite, apb_paddr, apb_pwdata} === apb_request_before))
        complain("apb request changed while apb_pready was low");
    end
    apb_setup_before = presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b0;
    apb_wait_before = presetn === 1'b1 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready !== 1'b1;
    apb_request_before = {apb_pwrite, apb_paddr, apb_pwdata};
  end

endmodule
