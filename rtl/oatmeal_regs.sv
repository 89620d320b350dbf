module oatmeal_regs #(
  parameter int COLUMNS = 8
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,

  input  logic          reg_request,
  input  logic          reg_write,
  input  logic [15:0]   reg_address,
  input  logic [31:0]   reg_wdata,
  output logic          reg_done,
  output logic [31:0]   reg_rdata,
  output logic          reg_error,

  output logic          run,
  output logic          weighted_only,
  output logic [3:0]    layers,
  output logic [1023:0] descriptors,
  output logic [7:0]    window,
  output logic          host_write,
  output logic [9:0]    host_address,
  output logic [63:0]   host_data,

  input  logic          busy,
  input  logic [3:0]    queue_count,
  input  logic [2:0]    fifo_count,
  input  logic          result_pulse,
  input  logic          drop_pulse,
  input  logic          score_pulse
);

  localparam logic [31:0] IDENTITY = {16'h5651, 8'd8, 8'(COLUMNS)};

  logic        idle;
  logic        aligned;
  logic        in_block;
  logic        in_descriptors;
  logic [3:0]  register_number;
  logic [4:0]  descriptor_word;
  logic        mapped;
  logic        read_only;
  logic        idle_only;
  logic        layers_invalid;
  logic        refused;
  logic        accepted;
  logic        write_control;
  logic        write_window;
  logic        write_layers;
  logic        write_waddr;
  logic        write_wdata_low;
  logic        commit;
  logic        write_descriptor;
  logic [31:0] read_value;
  logic [31:0] status;

  logic [31:0] patches;
  logic [31:0] drops;
  logic [31:0] scores;
  logic [9:0]  waddr;
  logic [31:0] wdata_low;
  logic [31:0] wdata_high;
  logic [31:0] descriptor_value [32];

  // bits that hold a descriptor field, by word within the descriptor
  localparam logic [31:0] DESCRIPTOR_FIELDS [4] = '{32'h0000_0FFF, 32'h3F3F_3F3F, 32'h0000_1F1F, 32'h03FF_03FF};
  logic        low_clock;
  logic        high_clock;

  assign idle = ~run & ~busy;

  // address decode
  assign aligned = reg_address[1:0] == 2'd0;
  assign in_block = reg_address[15:6] == 10'd0;
  assign in_descriptors = reg_address[15:7] == 9'd2;
  assign register_number = reg_address[5:2];
  assign descriptor_word = reg_address[6:2];
  assign mapped = aligned & ((in_block & (register_number <= 4'd10)) | in_descriptors);

  always_comb begin
    read_only = 1'b0;
    idle_only = in_descriptors;
    if (in_block) begin
      case (register_number)
        4'd0, 4'd2, 4'd5, 4'd6, 4'd7: read_only = 1'b1;
        4'd4, 4'd10: idle_only = 1'b1;
        default: ;
      endcase
    end
  end

  assign layers_invalid = in_block & (register_number == 4'd4) & ((reg_wdata == 32'd0) | (reg_wdata > 32'd8));
  assign refused = ~mapped | (reg_write & (read_only | (idle_only & ~idle) | layers_invalid));
  assign accepted = reg_request & reg_write & ~refused;

  assign write_control = accepted & in_block & (register_number == 4'd1);
  assign write_window = accepted & in_block & (register_number == 4'd3);
  assign write_layers = accepted & in_block & (register_number == 4'd4);
  assign write_waddr = accepted & in_block & (register_number == 4'd8);
  assign write_wdata_low = accepted & in_block & (register_number == 4'd9);
  assign commit = accepted & in_block & (register_number == 4'd10);
  assign write_descriptor = accepted & in_descriptors;

  // read mux
  assign status = {17'd0, fifo_count, queue_count, 4'd0, queue_count == 4'd8, queue_count == 4'd0, idle, busy};

  always_comb begin
    read_value = '0;
    if (in_descriptors) begin
      read_value = descriptor_value[descriptor_word];
    end else begin
      case (register_number)
        4'd0: read_value = IDENTITY;
        4'd1: read_value = {30'd0, weighted_only, run};
        4'd2: read_value = status;
        4'd3: read_value = {24'd0, window};
        4'd4: read_value = {28'd0, layers};
        4'd5: read_value = patches;
        4'd6: read_value = drops;
        4'd7: read_value = scores;
        4'd8: read_value = {22'd0, waddr};
        4'd9: read_value = wdata_low;
        4'd10: read_value = wdata_high;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_done <= reg_request;
      reg_error <= reg_request & refused;
      reg_rdata <= (reg_request & ~reg_write & ~refused) ? read_value : 32'd0;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      weighted_only <= 1'b0;
      window <= 8'd1;
      layers <= 4'd1;
      waddr <= '0;
      host_write <= 1'b0;
      host_address <= '0;
    end else begin
      host_write <= commit;
      if (write_control) begin
        run <= reg_wdata[0];
        weighted_only <= reg_wdata[1];
      end
      if (write_window) begin
        window <= reg_wdata[7:0];
      end
      if (write_layers) begin
        layers <= reg_wdata[3:0];
      end
      if (write_waddr) begin
        waddr <= reg_wdata[9:0];
      end else if (commit) begin
        waddr <= waddr + 10'd1;
        host_address <= waddr;
      end
    end
  end

  // weight word halves
  oatmeal_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (write_wdata_low),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (low_clock)
  );

  always_ff @(posedge low_clock) begin
    if (reset) begin
      wdata_low <= '0;
    end else begin
      wdata_low <= reg_wdata;
    end
  end

  oatmeal_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (commit),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (high_clock)
  );

  always_ff @(posedge high_clock) begin
    if (reset) begin
      wdata_high <= '0;
    end else begin
      wdata_high <= reg_wdata;
    end
  end

  assign host_data = {wdata_high, wdata_low};

  // event counters
  oatmeal_counter u_patches (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .count_pulse (result_pulse),
    .count       (patches)
  );

  oatmeal_counter u_drops (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .count_pulse (drop_pulse),
    .count       (drops)
  );

  oatmeal_counter u_scores (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .count_pulse (score_pulse),
    .count       (scores)
  );

  // layer descriptors
  for (genvar word = 0; word < 32; word++) begin : g_descriptor
    logic        word_clock;
    logic [31:0] value;

    oatmeal_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (write_descriptor && descriptor_word == 5'(word)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (word_clock)
    );

    // reserved bits read 0 and have no register
    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_bit
      if (DESCRIPTOR_FIELDS[word % 4][bit_index]) begin : g_field
        always_ff @(posedge word_clock) begin
          if (reset) begin
            value[bit_index] <= 1'b0;
          end else begin
            value[bit_index] <= reg_wdata[bit_index];
          end
        end
      end else begin : g_reserved
        assign value[bit_index] = 1'b0;
      end
    end

    assign descriptor_value[word] = value;
    assign descriptors[32*word +: 32] = value;
  end

endmodule
