module oatmeal_sram #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  logic            macro_clock;
  logic [BITS-1:0] macro_data;
  logic            read_pending;
  logic            capture_clock;

  // macro clock runs only in access cycles
  oatmeal_clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (macro_clock)
  );

  if (WORDS == 256 && BITS == 64) begin : g_macro
    fakeram_256x64 u_macro (
      .clk     (macro_clock),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (macro_data)
    );
  end else if (WORDS == 256 && BITS == 128) begin : g_macro
    fakeram_256x128 u_macro (
      .clk     (macro_clock),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (macro_data)
    );
  end else if (WORDS == 128 && BITS == 64) begin : g_macro
    fakeram7_128x64 u_macro (
      .clk     (macro_clock),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (macro_data)
    );
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write;
    end
  end

  oatmeal_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_data;
  end

endmodule
