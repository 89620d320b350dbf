module oatmeal_weight_mem (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        read_valid,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data,
  input  logic        host_write,
  input  logic [9:0]  host_address,
  input  logic [63:0] host_data
);

  logic [9:0]  address;
  logic [3:0]  read_hit;
  logic [3:0]  bank_enable;
  logic [63:0] bank_data [4];
  logic [3:0]  select_q1;
  logic [3:0]  select_q2;

  // host writes and feeder reads share the port, bank w[1:0] at row w[9:2]
  always_comb begin
    address = host_write ? host_address : read_address;
    for (int bank = 0; bank < 4; bank++) begin
      read_hit[bank] = read_valid & (read_address[1:0] == 2'(bank));
      bank_enable[bank] = (read_valid | host_write) & (address[1:0] == 2'(bank));
    end
  end

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_bank_0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (bank_enable[0]),
    .write       (host_write),
    .address     (address[9:2]),
    .write_data  (host_data),
    .read_data   (bank_data[0])
  );

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_bank_1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (bank_enable[1]),
    .write       (host_write),
    .address     (address[9:2]),
    .write_data  (host_data),
    .read_data   (bank_data[1])
  );

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_bank_2 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (bank_enable[2]),
    .write       (host_write),
    .address     (address[9:2]),
    .write_data  (host_data),
    .read_data   (bank_data[2])
  );

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_bank_3 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (bank_enable[3]),
    .write       (host_write),
    .address     (address[9:2]),
    .write_data  (host_data),
    .read_data   (bank_data[3])
  );

  // read data select, two cycles behind the request
  always_ff @(posedge clk) begin
    if (reset) begin
      select_q1 <= '0;
      select_q2 <= '0;
    end else begin
      select_q1 <= read_hit & {4{~host_write}};
      select_q2 <= select_q1;
    end
  end

  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_data = read_data | ({64{select_q2[bank]}} & bank_data[bank]);
    end
  end

  // host writes come only while the sequencer is idle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_valid && host_write))
        else $error("weight memory read and written in one cycle");
    end
  end

endmodule
