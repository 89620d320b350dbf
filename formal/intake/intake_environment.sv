module intake_environment;

  logic         clk = 1'b0;
  logic         reset;
  logic         test_enable;
  logic [127:0] patch_tdata;
  logic         patch_tvalid;
  logic         patch_tlast;
  logic         queue_read_valid;
  logic [7:0]   queue_read_address;
  logic         head_release;

  (* anyseq *) logic         reset_next;
  (* anyseq *) logic         test_enable_next;
  (* anyseq *) logic [127:0] data_next;
  (* anyseq *) logic         valid_next;
  (* anyseq *) logic         last_next;
  (* anyseq *) logic         read_valid_next;
  (* anyseq *) logic [7:0]   read_address_next;
  (* anyseq *) logic         release_next;

  // clk toggles on every solver step, and every input changes at its falling edge as if it came from a register
  always @($global_clock) begin
    clk <= !clk;
  end

  always @(negedge clk) begin
    reset <= reset_next;
    test_enable <= test_enable_next;
    patch_tdata <= data_next;
    patch_tvalid <= valid_next;
    patch_tlast <= last_next;
    queue_read_valid <= read_valid_next;
    queue_read_address <= read_address_next;
    head_release <= release_next;
  end

  oatmeal_intake dut (
    .clk                (clk),
    .reset              (reset),
    .test_enable        (test_enable),
    .patch_tdata        (patch_tdata),
    .patch_tvalid       (patch_tvalid),
    .patch_tready       (),
    .patch_tlast        (patch_tlast),
    .queue_read_valid   (queue_read_valid),
    .queue_read_address (queue_read_address),
    .queue_read_data    (),
    .head_valid         (),
    .head_slot          (),
    .head_frame         (),
    .head_index         (),
    .head_last          (),
    .head_release       (head_release),
    .queue_count        (),
    .drop_pulse         ()
  );

endmodule
