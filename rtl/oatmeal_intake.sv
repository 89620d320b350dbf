module oatmeal_intake (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic [127:0] patch_tdata,
  input  logic         patch_tvalid,
  output logic         patch_tready,
  input  logic         patch_tlast,

  input  logic         queue_read_valid,
  input  logic [7:0]   queue_read_address,
  output logic [255:0] queue_read_data,

  output logic         head_valid,
  output logic [2:0]   head_slot,
  output logic [31:0]  head_frame,
  output logic [7:0]   head_index,
  output logic         head_last,
  input  logic         head_release,

  output logic [3:0]   queue_count,
  output logic         drop_pulse
);

  localparam int SLOTS = 8;

  logic         ready_q;
  logic         push;
  logic         pop;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [1:0]   count_if_push;
  logic [1:0]   count_if_idle;
  logic         room_if_push;
  logic         room_if_idle;
  logic         skid_write_pointer;
  logic [1:0]   entry_open;
  logic         skid_read_pointer;
  logic [127:0] skid_data [2];
  logic         skid_last [2];
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;

  logic         expect_header;
  logic         discarding;
  logic [5:0]   beat_number;
  logic [2:0]   tail_pointer;
  logic [2:0]   head_pointer;
  logic [2:0]   head_pointer_next;
  logic [3:0]   slot_count;
  logic [3:0]   slot_count_next;
  logic         head_clock;
  logic         header_written;

  logic         take_header;
  logic         take_pixel;
  logic         take_discard;
  logic         complete;
  logic         early_last;
  logic         missing_last;

  logic [31:0]  header_frame [SLOTS];
  logic [7:0]   header_index [SLOTS];
  logic         header_last [SLOTS];

  logic         macro_enable [2];
  logic         macro_write [2];
  logic [7:0]   macro_address;

  // skid buffer, written straight from the port
  assign push = patch_tvalid & ready_q;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic entry_clock;

    oatmeal_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (patch_tvalid & entry_open[entry]),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    logic [127:0] data;
    logic         last;

    always_ff @(posedge entry_clock) begin
      data <= patch_tdata;
      last <= patch_tlast;
    end

    assign skid_data[entry] = data;
    assign skid_last[entry] = last;
  end

  // both outcomes of a push are formed from registers, and patch_tvalid only selects one
  assign count_if_push = skid_count + 2'd1 - 2'(pop);
  assign count_if_idle = skid_count - 2'(pop);
  assign room_if_push = count_if_push < 2'd2;
  assign room_if_idle = count_if_idle < 2'd2;
  assign skid_count_next = push ? count_if_push : count_if_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
      skid_count <= '0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      ready_q <= push ? room_if_push : room_if_idle;
      skid_count <= skid_count_next;
      skid_write_pointer <= skid_write_pointer ^ push;
      skid_read_pointer <= skid_read_pointer ^ pop;
    end
  end

  // ready_q and the write pointer decoded a cycle ahead, so that patch_tvalid meets an entry's clock gate
  // through one gate at 1.6 GHz
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_open <= 2'b00;
    end else begin
      entry_open[0] <= push ? (room_if_push & skid_write_pointer) : (room_if_idle & ~skid_write_pointer);
      entry_open[1] <= push ? (room_if_push & ~skid_write_pointer) : (room_if_idle & skid_write_pointer);
    end
  end

  assign patch_tready = ready_q;
  assign beat_valid = skid_count != 2'd0;
  assign beat_data = skid_data[skid_read_pointer];
  assign beat_last = skid_last[skid_read_pointer];

  // parser
  // a header needs a free slot and a pixel beat needs the write port, which a feeder read takes first
  assign take_header = beat_valid & expect_header & (slot_count != 4'(SLOTS));
  assign take_pixel = beat_valid & ~expect_header & ~discarding & ~queue_read_valid;
  assign take_discard = beat_valid & ~expect_header & discarding;
  assign pop = take_header | take_pixel | take_discard;

  assign complete = take_pixel & beat_last & (beat_number == 6'd63);
  assign early_last = (take_header & beat_last) | (take_pixel & beat_last & (beat_number != 6'd63));
  assign missing_last = take_pixel & ~beat_last & (beat_number == 6'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_header <= 1'b1;
      discarding <= 1'b0;
      beat_number <= '0;
      drop_pulse <= 1'b0;
    end else begin
      drop_pulse <= early_last | missing_last;
      if (take_header) begin
        expect_header <= beat_last;
        beat_number <= '0;
      end
      if (take_pixel) begin
        beat_number <= beat_number + 6'd1;
        if (beat_last) begin
          expect_header <= 1'b1;
        end
        if (missing_last) begin
          discarding <= 1'b1;
        end
      end
      if (take_discard & beat_last) begin
        discarding <= 1'b0;
        expect_header <= 1'b1;
      end
    end
  end

  // slot headers
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_header
    logic header_clock;

    oatmeal_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (take_header && tail_pointer == 3'(slot)),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clock (header_clock)
    );

    logic [31:0] frame;
    logic [7:0]  index;
    logic        last;

    always_ff @(posedge header_clock) begin
      frame <= beat_data[31:0];
      index <= beat_data[39:32];
      last <= beat_data[40];
    end

    assign header_frame[slot] = frame;
    assign header_index[slot] = index;
    assign header_last[slot] = last;
  end

  // slot pointers
  assign head_pointer_next = head_pointer + 3'(head_release);
  assign slot_count_next = slot_count + 4'(complete) - 4'(head_release);

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_pointer <= '0;
      head_pointer <= '0;
      slot_count <= '0;
      head_valid <= 1'b0;
      header_written <= 1'b0;
    end else begin
      header_written <= take_header;
      tail_pointer <= tail_pointer + 3'(complete);
      head_pointer <= head_pointer_next;
      slot_count <= slot_count_next;
      head_valid <= slot_count_next != 4'd0;
    end
  end

  // the head header is reloaded on every release and in the cycle after a header write
  oatmeal_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_release | header_written),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_frame <= header_frame[head_pointer_next];
    head_index <= header_index[head_pointer_next];
    head_last <= header_last[head_pointer_next];
  end

  assign head_slot = head_pointer;
  assign queue_count = slot_count;

  // queue macros, pixels 0 to 15 and 16 to 31 of a row
  assign macro_address = queue_read_valid ? queue_read_address : {tail_pointer, beat_number[5:1]};

  for (genvar half = 0; half < 2; half++) begin : g_queue
    assign macro_enable[half] = queue_read_valid | (take_pixel & (beat_number[0] == half[0]));
    assign macro_write[half] = take_pixel & (beat_number[0] == half[0]);
  end

  oatmeal_sram #(
    .WORDS (256),
    .BITS  (128)
  ) u_queue_0 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[0]),
    .write       (macro_write[0]),
    .address     (macro_address),
    .write_data  (beat_data),
    .read_data   (queue_read_data[127:0])
  );

  oatmeal_sram #(
    .WORDS (256),
    .BITS  (128)
  ) u_queue_1 (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .enable      (macro_enable[1]),
    .write       (macro_write[1]),
    .address     (macro_address),
    .write_data  (beat_data),
    .read_data   (queue_read_data[255:128])
  );

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(head_release && slot_count == 4'd0))
        else $error("head_release with an empty queue");
    end
  end

endmodule
