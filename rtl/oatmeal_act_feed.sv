module oatmeal_act_feed #(
  parameter int COLUMNS = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 feeder_enable,
  input  logic                 act_launch,
  input  logic                 launch_queue,
  input  logic [2:0]           launch_kernel,
  input  logic [2:0]           launch_stride,
  input  logic                 launch_pad,
  input  logic [4:0]           launch_groups,
  input  logic [8:0]           launch_words,
  input  logic [5:0]           launch_in_width,
  input  logic [5:0]           launch_in_height,
  input  logic [5:0]           launch_row,
  input  logic [5:0]           launch_column,
  input  logic [3:0]           launch_width,
  input  logic                 launch_side,
  input  logic                 launch_new_row,
  input  logic                 launch_new_pixel,
  input  logic [2:0]           launch_slot,
  input  logic                 stream_start,
  output logic                 read_valid,
  output logic                 read_side,
  output logic [9:0]           read_address,
  input  logic [63:0]          read_data,
  output logic                 queue_read_valid,
  output logic [7:0]           queue_read_address,
  input  logic [255:0]         queue_read_data,
  output logic [COLUMNS*8-1:0] act_in
);

  // columns from 8 on never hold an output pixel
  localparam int REAL_COLUMNS = COLUMNS < 8 ? COLUMNS : 8;
  localparam int PREFETCH_COLUMNS = REAL_COLUMNS < 7 ? REAL_COLUMNS : 7;

  logic        tile_clock;
  logic        tile_queue;
  logic [2:0]  tile_kernel;
  logic [2:0]  tile_stride;
  logic        tile_pad;
  logic [3:0]  tile_groups_last;
  logic [8:0]  tile_words;
  logic [5:0]  tile_in_width;
  logic [5:0]  tile_in_height;
  logic [5:0]  tile_column;
  logic [3:0]  tile_width;
  logic        tile_side;
  logic        tile_new_row;
  logic        tile_new_pixel;
  logic [2:0]  tile_slot;

  logic        fetch_active;
  logic [2:0]  fetch_slot;
  logic [3:0]  fetch_group;
  logic [1:0]  fetch_kx;
  logic [1:0]  fetch_ky;
  logic [5:0]  fetch_row;
  logic [5:0]  fetch_word_column;
  logic [5:0]  fetch_column;
  logic        group_last;
  logic        kx_last;
  logic        ky_last;
  logic [5:0]  next_word_column;
  logic        row_inside;
  logic        column_inside;
  logic [PREFETCH_COLUMNS-1:0] fetch_onehot;
  logic [PREFETCH_COLUMNS-1:0] capture_q0;
  logic [PREFETCH_COLUMNS-1:0] capture_q1;
  logic [PREFETCH_COLUMNS-1:0] capture_q2;

  logic [3:0]  setup_count;
  logic [5:0]  queue_row;
  logic [2:0]  restore_count;
  logic [3:0]  rotate_count;
  logic [2:0]  rotate_step;
  logic        rotate_window;
  logic        row_real;
  logic        push_q0;
  logic        push_q1;
  logic        real_q0;
  logic        real_q1;
  logic        buffer_push;
  logic        push_real;
  logic        buffer_rotate;
  logic        buffer_shift;
  logic        buffer_op;
  logic        buffer_clock;
  logic [255:0] buffer_row [4];
  logic [255:0] queue_masked;
  logic [255:0] fill_row;
  logic [255:0] shifted_row;
  logic [255:0] rotate_row;

  logic        stream_queue;
  logic [2:0]  stream_kernel;
  logic [2:0]  stream_stride;
  logic [REAL_COLUMNS-1:0] stream_column_real;
  logic [3:0]  stream_byte_real;
  logic        load_pulse;
  logic [2:0]  load_tick;
  logic [8:0]  load_left;
  logic [2:0]  load_period;
  logic [31:0] window [REAL_COLUMNS];
  logic        shift_clock;
  logic [63:0] word [REAL_COLUMNS];
  logic [63:0] prefetch [REAL_COLUMNS];

  // tile fields, taken at launch
  oatmeal_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (act_launch),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    tile_queue <= launch_queue;
    tile_kernel <= launch_kernel;
    tile_stride <= launch_stride;
    tile_pad <= launch_pad;
    tile_groups_last <= 4'(launch_groups - 5'd1);
    tile_words <= launch_words;
    tile_in_width <= launch_in_width;
    tile_in_height <= launch_in_height;
    tile_column <= launch_column;
    tile_width <= launch_width;
    tile_side <= launch_side;
    tile_new_row <= launch_new_row;
    tile_new_pixel <= launch_new_pixel;
    tile_slot <= launch_slot;
  end

  // activation reads
  // Column c of word j is read in cycle S - 10 + 8j + c, so its word arrives in the
  // eight cycles before the word is due and the reads of a tile never overlap.
  assign group_last = fetch_group == tile_groups_last;
  assign kx_last = fetch_kx == 2'(tile_kernel - 3'd1);
  assign ky_last = fetch_ky == 2'(tile_kernel - 3'd1);

  always_comb begin
    next_word_column = fetch_word_column;
    if (group_last) begin
      if (kx_last) begin
        next_word_column = tile_column;
      end else begin
        next_word_column = fetch_word_column + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
      fetch_slot <= '0;
      fetch_group <= '0;
      fetch_kx <= '0;
      fetch_ky <= '0;
    end else if (act_launch) begin
      fetch_active <= ~launch_queue;
      fetch_slot <= '0;
      fetch_group <= '0;
      fetch_kx <= '0;
      fetch_ky <= '0;
    end else if (fetch_active) begin
      fetch_slot <= fetch_slot + 3'd1;
      if (fetch_slot == 3'd7) begin
        if (!group_last) begin
          fetch_group <= fetch_group + 4'd1;
        end else begin
          fetch_group <= '0;
          if (!kx_last) begin
            fetch_kx <= fetch_kx + 2'd1;
          end else begin
            fetch_kx <= '0;
            if (!ky_last) begin
              fetch_ky <= fetch_ky + 2'd1;
            end else begin
              fetch_active <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (act_launch) begin
      fetch_row <= launch_row;
      fetch_word_column <= launch_column;
      fetch_column <= launch_column;
    end else if (fetch_active) begin
      if (fetch_slot == 3'd7) begin
        if (group_last && kx_last) begin
          fetch_row <= fetch_row + 6'd1;
        end
        fetch_word_column <= next_word_column;
        fetch_column <= next_word_column;
      end else begin
        fetch_column <= fetch_column + 6'(tile_stride);
      end
    end
  end

  // padding at -1 is held as 63, which lies outside every input
  assign row_inside = fetch_row < tile_in_height;
  assign column_inside = fetch_column < tile_in_width;

  always_comb begin
    for (int column = 0; column < PREFETCH_COLUMNS; column++) begin
      fetch_onehot[column] = fetch_active & (fetch_slot == 3'(column));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_side <= 1'b0;
      read_address <= '0;
      capture_q0 <= '0;
      capture_q1 <= '0;
      capture_q2 <= '0;
    end else begin
      read_valid <= fetch_active & ({1'b0, fetch_slot} < tile_width) & row_inside & column_inside;
      read_side <= tile_side;
      read_address <= {fetch_group, fetch_row[2:0], fetch_column[2:0]};
      capture_q0 <= fetch_onehot;
      capture_q1 <= capture_q0;
      capture_q2 <= capture_q1;
    end
  end

  // queue reads and the four-row buffer
  // A tile that starts an output row reads its image rows 5 to 8 cycles after its launch.
  // Any other tile of a row first rotates the buffer back into row order, and the first
  // tile of a pixel tile then passes every row once more through the column shift.
  assign restore_count = tile_kernel >= 3'd4 ? 3'd0 : 3'd4 - tile_kernel;
  assign rotate_count = {1'b0, restore_count} + (tile_new_pixel ? 4'd4 : 4'd0);
  assign rotate_step = 3'(setup_count - 4'd3);
  assign rotate_window = ~tile_new_row & (setup_count >= 4'd3) & (setup_count < 4'd11) & ({1'b0, rotate_step} < rotate_count);
  assign row_real = ~queue_row[5] & (setup_count < 4'(tile_kernel) + 4'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      setup_count <= 4'd15;
      queue_read_valid <= 1'b0;
      queue_read_address <= '0;
      push_q0 <= 1'b0;
      real_q0 <= 1'b0;
      push_q1 <= 1'b0;
      real_q1 <= 1'b0;
      buffer_push <= 1'b0;
      push_real <= 1'b0;
      buffer_rotate <= 1'b0;
      buffer_shift <= 1'b0;
    end else begin
      if (act_launch) begin
        setup_count <= launch_queue ? 4'd1 : 4'd15;
      end else if (setup_count != 4'd15) begin
        setup_count <= setup_count + 4'd1;
      end

      push_q0 <= 1'b0;
      real_q0 <= 1'b0;
      queue_read_valid <= 1'b0;
      if (tile_new_row && setup_count >= 4'd4 && setup_count <= 4'd7) begin
        push_q0 <= 1'b1;
        real_q0 <= row_real;
        queue_read_valid <= row_real;
        queue_read_address <= {tile_slot, queue_row[4:0]};
      end
      push_q1 <= push_q0;
      real_q1 <= real_q0;
      buffer_push <= push_q1;
      push_real <= real_q1;

      buffer_rotate <= rotate_window;
      buffer_shift <= rotate_window & tile_new_pixel & (rotate_step >= restore_count);
    end
  end

  always_ff @(posedge clk) begin
    if (act_launch) begin
      queue_row <= launch_row;
    end else if (setup_count >= 4'd4 && setup_count <= 4'd7) begin
      queue_row <= queue_row + 6'd1;
    end
  end

  // luma minus 128 is bit 7 inverted, and padding moves the row one pixel right
  assign queue_masked = {256{push_real}} & (queue_read_data ^ {32{8'h80}});
  assign fill_row = tile_pad ? {queue_masked[247:0], 8'h00} : queue_masked;

  if (COLUMNS < 8) begin : g_column_shift
    always_comb begin
      case (tile_stride)
        3'd1: shifted_row = buffer_row[0] >> (8 * COLUMNS);
        3'd2: shifted_row = buffer_row[0] >> (16 * COLUMNS);
        3'd3: shifted_row = buffer_row[0] >> (24 * COLUMNS);
        default: shifted_row = buffer_row[0] >> (32 * COLUMNS);
      endcase
    end
  end else begin : g_no_column_shift
    assign shifted_row = buffer_row[0];
  end

  assign rotate_row = buffer_shift ? shifted_row : buffer_row[0];
  assign buffer_op = buffer_push | buffer_rotate | (load_pulse & stream_queue);

  oatmeal_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_op),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer_row[0] <= buffer_row[1];
    buffer_row[1] <= buffer_row[2];
    buffer_row[2] <= buffer_row[3];
    buffer_row[3] <= buffer_push ? fill_row : rotate_row;
  end

  // word loads, every eight cycles from S - 1, or once per kernel row for the queue
  assign load_period = stream_queue ? stream_kernel : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      stream_queue <= 1'b0;
      stream_kernel <= 3'd1;
      stream_stride <= 3'd1;
      stream_column_real <= '0;
      stream_byte_real <= '0;
      load_pulse <= 1'b0;
      load_tick <= '0;
      load_left <= '0;
    end else if (stream_start) begin
      stream_queue <= tile_queue;
      stream_kernel <= tile_kernel;
      stream_stride <= tile_stride;
      for (int column = 0; column < REAL_COLUMNS; column++) begin
        stream_column_real[column] <= 4'(column) < tile_width;
      end
      for (int index = 0; index < 4; index++) begin
        stream_byte_real[index] <= 3'(index) < tile_kernel;
      end
      if (tile_queue) begin
        load_pulse <= tile_kernel != 3'd0;
        load_left <= 9'(tile_kernel - 3'd1);
        load_tick <= tile_kernel;
      end else begin
        load_pulse <= tile_words != '0;
        load_left <= tile_words - 9'd1;
        load_tick <= 3'd0;
      end
    end else if (load_tick == 3'd1 && load_left != '0) begin
      load_pulse <= 1'b1;
      load_left <= load_left - 9'd1;
      load_tick <= load_period;
    end else begin
      load_pulse <= 1'b0;
      load_tick <= load_tick - 3'd1;
    end
  end

  // column windows of the buffer's first row
  for (genvar column = 0; column < REAL_COLUMNS; column++) begin : g_window
    always_comb begin
      for (int index = 0; index < 4; index++) begin
        case (stream_stride)
          3'd1: window[column][8*index +: 8] = buffer_row[0][8*(column + index) +: 8];
          3'd2: window[column][8*index +: 8] = buffer_row[0][8*(2*column + index) +: 8];
          3'd3: window[column][8*index +: 8] = buffer_row[0][8*(3*column + index) +: 8];
          default: window[column][8*index +: 8] = buffer_row[0][8*(4*column + index) +: 8];
        endcase
        window[column][8*index +: 8] = window[column][8*index +: 8] & {8{stream_column_real[column] & stream_byte_real[index]}};
      end
    end
  end

  // prefetch registers, one word per column ahead
  // Column 7's word arrives in the cycle of its load, so it goes straight into the shift
  // register and has no prefetch register.
  for (genvar column = 0; column < REAL_COLUMNS; column++) begin : g_prefetch
    if (column < 7) begin : g_register
      logic        prefetch_clock;
      logic [63:0] prefetch_word;

      oatmeal_clock_gate u_gate (
        .clk         (clk),
        .enable      (capture_q2[column]),
        .reset       (reset),
        .test_enable (test_enable),
        .gated_clock (prefetch_clock)
      );

      always_ff @(posedge prefetch_clock) begin
        prefetch_word <= read_data;
      end

      assign prefetch[column] = prefetch_word;
    end else begin : g_bypass
      assign prefetch[column] = read_data;
    end
  end

  // element shift registers toward the array
  oatmeal_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (feeder_enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (shift_clock)
  );

  for (genvar column = 0; column < REAL_COLUMNS; column++) begin : g_word
    always_ff @(posedge shift_clock) begin
      if (load_pulse) begin
        word[column] <= stream_queue ? {32'd0, window[column]} : prefetch[column];
      end else begin
        word[column] <= {8'd0, word[column][63:8]};
      end
    end
  end

  always_comb begin
    act_in = '0;
    for (int column = 0; column < REAL_COLUMNS; column++) begin
      act_in[8*column +: 8] = word[column][7:0];
    end
  end

  // buffer set-up never meets a kernel row load
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!((buffer_push || buffer_rotate) && load_pulse && stream_queue))
        else $error("buffer set-up during a kernel row load");
    end
  end

endmodule
