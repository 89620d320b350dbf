module oatmeal_act_mem (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        write_valid,
  input  logic        write_side,
  input  logic [9:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_valid,
  input  logic        read_side,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data
);

  logic [1:0]  side_read;
  logic [7:0]  read_hit;
  logic [7:0]  write_hit;
  logic [7:0]  macro_enable;
  logic [7:0]  macro_write;
  logic [7:0]  side_address [2];
  logic [63:0] macro_data [8];
  logic [7:0]  select_q1;
  logic [7:0]  select_q2;

  // port decode, macro m is bank m[1:0] of side m[2]
  // The write request arrives late in the cycle, so it only reaches the enables and the
  // address mux. The mux select and the write pins come from the read request, which is
  // registered, and rely on reads and writes never sharing a side.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      side_read[side] = read_valid & (read_side == 1'(side));
      side_address[side] = side_read[side] ? read_address[9:2] : write_address[9:2];
    end
    for (int macro = 0; macro < 8; macro++) begin
      read_hit[macro] = side_read[macro / 4] & (read_address[1:0] == 2'(macro % 4));
      write_hit[macro] = write_valid & (write_side == 1'(macro / 4)) & (write_address[1:0] == 2'(macro % 4));
      macro_enable[macro] = read_hit[macro] | write_hit[macro];
      macro_write[macro] = ~side_read[macro / 4];
    end
  end

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_side_a_0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[0]),
    .write       (macro_write[0]),
    .address     (side_address[0]),
    .write_data  (write_data),
    .read_data   (macro_data[0])
  );

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_side_a_1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[1]),
    .write       (macro_write[1]),
    .address     (side_address[0]),
    .write_data  (write_data),
    .read_data   (macro_data[1])
  );

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_side_a_2 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[2]),
    .write       (macro_write[2]),
    .address     (side_address[0]),
    .write_data  (write_data),
    .read_data   (macro_data[2])
  );

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_side_a_3 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[3]),
    .write       (macro_write[3]),
    .address     (side_address[0]),
    .write_data  (write_data),
    .read_data   (macro_data[3])
  );

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_side_b_0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[4]),
    .write       (macro_write[4]),
    .address     (side_address[1]),
    .write_data  (write_data),
    .read_data   (macro_data[4])
  );

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_side_b_1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[5]),
    .write       (macro_write[5]),
    .address     (side_address[1]),
    .write_data  (write_data),
    .read_data   (macro_data[5])
  );

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_side_b_2 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[6]),
    .write       (macro_write[6]),
    .address     (side_address[1]),
    .write_data  (write_data),
    .read_data   (macro_data[6])
  );

  oatmeal_sram #(.WORDS(256), .BITS(64)) u_side_b_3 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[7]),
    .write       (macro_write[7]),
    .address     (side_address[1]),
    .write_data  (write_data),
    .read_data   (macro_data[7])
  );

  // read data select, two cycles behind the request
  always_ff @(posedge clk) begin
    if (reset) begin
      select_q1 <= '0;
      select_q2 <= '0;
    end else begin
      select_q1 <= read_hit;
      select_q2 <= select_q1;
    end
  end

  // a cycle without a read returns zero, which the feeder uses for padding
  always_comb begin
    read_data = '0;
    for (int macro = 0; macro < 8; macro++) begin
      read_data = read_data | ({64{select_q2[macro]}} & macro_data[macro]);
    end
  end

  // one access per side and cycle
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_valid && write_valid && read_side == write_side))
        else $error("activation side %0d read and written in one cycle", read_side);
    end
  end

  // A layer's words are all written before the next layer reads them. After a read of a
  // side, the next word the schedule writes there comes from the layer after the reader,
  // at least 39 cycles later, while a word still draining from the layer before the
  // reader would be written within 25 cycles of the read. A write to the side within 32
  // cycles after a read therefore means a word was read before it was written.
  for (genvar side = 0; side < 2; side++) begin : g_order
    for (genvar delay = 1; delay <= 32; delay++) begin : g_delay
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !(write_valid && write_side == 1'(side) && $past(read_valid && read_side == 1'(side), delay)))
        else $error("activation side %0d written %0d cycles after a read", side, delay);
    end
  end

endmodule
