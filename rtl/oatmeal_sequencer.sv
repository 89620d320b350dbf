module oatmeal_sequencer #(
  parameter int COLUMNS = 8
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          test_enable,
  input  logic          run,
  input  logic [3:0]    layers,
  input  logic [1023:0] descriptors,
  output logic          busy,
  input  logic          head_valid,
  input  logic [2:0]    head_slot,
  input  logic [31:0]   head_frame,
  input  logic [7:0]    head_index,
  input  logic          head_last,
  output logic          head_release,
  input  logic          pool_credit,
  output logic [31:0]   patch_frame,
  output logic [7:0]    patch_index,
  output logic          patch_last,
  output logic          array_enable,
  output logic          wave_in,
  output logic          wave_write_in,
  output logic [3:0]    wave_width_in,
  output logic          relu_in,
  output logic          to_pool_in,
  output logic          side_in,
  output logic [9:0]    base_in,
  output logic          feeder_enable,
  output logic          act_launch,
  output logic          launch_queue,
  output logic [2:0]    launch_kernel,
  output logic [2:0]    launch_stride,
  output logic          launch_pad,
  output logic [4:0]    launch_groups,
  output logic [8:0]    launch_words,
  output logic [5:0]    launch_in_width,
  output logic [5:0]    launch_in_height,
  output logic [5:0]    launch_row,
  output logic [5:0]    launch_column,
  output logic [3:0]    launch_width,
  output logic          launch_side,
  output logic          launch_new_row,
  output logic          launch_new_pixel,
  output logic [2:0]    launch_slot,
  output logic          stream_start,
  output logic          weight_launch,
  output logic [9:0]    weight_address,
  output logic [11:0]   weight_count,
  output logic          param_launch,
  output logic [9:0]    param_address
);

  logic array_enable_q;

  assign array_enable = array_enable_q;

  // The first commit comes this many cycles after the array is enabled, and the preload
  // wave 13 cycles later, so the array sees at least 8 + COLUMNS cycles of zeros.
  localparam int FLUSH_WAIT = COLUMNS > 9 ? COLUMNS - 4 : 5;
  // cycles from the last wave to the end of the patch, past the last write and the pool
  localparam int TAIL = 17;
  localparam int WAVE_GAP = 12;

  typedef enum logic [1:0] {
    PATCH_IDLE,
    PATCH_FLUSH,
    PATCH_RUN
  } patch_state_t;

  typedef enum logic [1:0] {
    WALK_LOAD,
    WALK_PREPARE,
    WALK_READY,
    WALK_DONE
  } walk_state_t;

  patch_state_t patch_state;
  walk_state_t  walk_state;

  logic         start;
  logic [7:0]   queue_layers;
  logic         any_queue;
  logic [2:0]   last_queue;
  logic [2:0]   last_queue_layer;
  logic [2:0]   patch_slot;
  logic         patch_clock;
  logic [3:0]   flush_count;

  logic [2:0]   layer_index;
  logic [2:0]   layer_kernel;
  logic [2:0]   layer_stride;
  logic         layer_pad;
  logic         layer_relu;
  logic         layer_queue;
  logic         layer_pool;
  logic [5:0]   layer_in_width;
  logic [5:0]   layer_in_height;
  logic [3:0]   layer_out_width;
  logic [3:0]   layer_out_height;
  logic [4:0]   layer_groups;
  logic [4:0]   layer_out_groups;
  logic [9:0]   layer_weight_base;
  logic [9:0]   layer_param_base;
  logic [4:0]   kernel_area;
  logic [8:0]   layer_words;
  logic [11:0]  layer_length;
  logic [11:0]  layer_span;
  logic         layer_short;
  logic [5:0]   layer_column_step;

  logic [4:0]   tile_out_group;
  logic [3:0]   tile_origin;
  logic [3:0]   tile_left;
  logic [3:0]   tile_row;
  logic [9:0]   tile_weight;
  logic [9:0]   tile_param;
  logic [5:0]   tile_input_row;
  logic [5:0]   tile_input_column;
  logic         group_last;
  logic         pixel_last;
  logic         row_last;
  logic         layer_last;
  logic [3:0]   tile_width;
  logic         tile_first_in_row;
  logic         tile_interlock;
  logic         tile_last_fill;

  logic [5:0]   plan_extra;
  logic [5:0]   plan_weight;
  logic [5:0]   plan_stream;
  logic [12:0]  plan_period;

  logic         commit;
  logic         committed_clock;
  logic         committed_valid;
  logic         committed_relu;
  logic         committed_pool;
  logic         committed_side;
  logic [9:0]   committed_base;
  logic         committed_last_fill;
  logic [5:0]   event_launch;
  logic [5:0]   event_weight;
  logic [5:0]   event_stream;
  logic [12:0]  tile_count;
  logic         tile_active;
  logic [5:0]   gap;

  // patch start
  assign start = (patch_state == PATCH_IDLE) & run & head_valid & pool_credit;

  always_comb begin
    for (int layer = 0; layer < 8; layer++) begin
      queue_layers[layer] = descriptors[128*layer + 10] & (4'(layer) < layers);
    end
    any_queue = |queue_layers;
    last_queue = '0;
    for (int layer = 0; layer < 8; layer++) begin
      if (queue_layers[layer]) begin
        last_queue = 3'(layer);
      end
    end
  end

  oatmeal_clock_gate u_patch_gate (
    .clk         (clk),
    .enable      (start),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (patch_clock)
  );

  always_ff @(posedge patch_clock) begin
    patch_frame <= head_frame;
    patch_index <= head_index;
    patch_last <= head_last;
    patch_slot <= head_slot;
    last_queue_layer <= last_queue;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      patch_state <= PATCH_IDLE;
      busy <= 1'b0;
      array_enable_q <= 1'b0;
      flush_count <= '0;
    end else begin
      case (patch_state)
        PATCH_IDLE: begin
          if (start) begin
            patch_state <= PATCH_FLUSH;
            busy <= 1'b1;
            array_enable_q <= 1'b1;
            flush_count <= '0;
          end
        end
        PATCH_FLUSH: begin
          flush_count <= flush_count + 4'd1;
          if (commit) begin
            patch_state <= PATCH_RUN;
          end
        end
        default: begin
          if (!committed_valid && gap == 6'(WAVE_GAP + TAIL)) begin
            patch_state <= PATCH_IDLE;
            busy <= 1'b0;
            array_enable_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign feeder_enable = busy;

  // layer walk, one tile ahead of the committed one
  always_ff @(posedge clk) begin
    if (walk_state == WALK_LOAD) begin
      layer_kernel <= descriptors[128*layer_index +: 3];
      layer_stride <= descriptors[128*layer_index + 4 +: 3];
      layer_pad <= descriptors[128*layer_index + 8];
      layer_relu <= descriptors[128*layer_index + 9];
      layer_queue <= descriptors[128*layer_index + 10];
      layer_pool <= descriptors[128*layer_index + 11];
      layer_in_width <= descriptors[128*layer_index + 32 +: 6];
      layer_in_height <= descriptors[128*layer_index + 40 +: 6];
      layer_groups <= descriptors[128*layer_index + 64 +: 5];
      layer_weight_base <= descriptors[128*layer_index + 96 +: 10];
      layer_param_base <= descriptors[128*layer_index + 112 +: 10];
      // a pooled layer computes output pixel (0, 0) of output group 0 alone
      if (descriptors[128*layer_index + 11]) begin
        layer_out_width <= 4'd1;
        layer_out_height <= 4'd1;
        layer_out_groups <= 5'd1;
      end else begin
        layer_out_width <= descriptors[128*layer_index + 48 +: 4];
        layer_out_height <= descriptors[128*layer_index + 56 +: 4];
        layer_out_groups <= descriptors[128*layer_index + 72 +: 5];
      end
    end
  end

  always_comb begin
    case (layer_kernel)
      3'd1: kernel_area = 5'd1;
      3'd2: kernel_area = 5'd4;
      3'd3: kernel_area = 5'd9;
      3'd4: kernel_area = 5'd16;
      default: kernel_area = 5'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (walk_state == WALK_PREPARE) begin
      case (layer_kernel)
        3'd1: layer_words <= {4'd0, layer_groups};
        3'd2: layer_words <= {2'd0, layer_groups, 2'd0};
        3'd3: layer_words <= {1'b0, layer_groups, 3'd0} + {4'd0, layer_groups};
        3'd4: layer_words <= {layer_groups, 4'd0};
        default: layer_words <= '0;
      endcase
      case (layer_stride)
        3'd1: layer_column_step <= 6'(COLUMNS);
        3'd2: layer_column_step <= 6'(2 * COLUMNS);
        3'd3: layer_column_step <= 6'(3 * COLUMNS);
        default: layer_column_step <= 6'(4 * COLUMNS);
      endcase
    end
  end

  // K and the tile's span in the schedule
  // A tile shorter than five elements is scheduled as five, with its weights and
  // elements presented one cycle later, so that the next tile commits after this one
  // starts.
  assign layer_length = layer_queue ? {7'd0, kernel_area} : {layer_words, 3'd0};
  assign layer_short = layer_length <= 12'd4;
  assign layer_span = layer_short ? 12'd5 : layer_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_DONE;
      layer_index <= '0;
    end else if (start) begin
      walk_state <= WALK_LOAD;
      layer_index <= '0;
    end else begin
      case (walk_state)
        WALK_LOAD: walk_state <= WALK_PREPARE;
        WALK_PREPARE: walk_state <= WALK_READY;
        WALK_READY: begin
          if (commit && group_last && pixel_last && row_last) begin
            if (layer_last) begin
              walk_state <= WALK_DONE;
            end else begin
              walk_state <= WALK_LOAD;
              layer_index <= layer_index + 3'd1;
            end
          end
        end
        default: ;
      endcase
    end
  end

  assign group_last = 5'(tile_out_group + 5'd1) >= layer_out_groups;
  assign pixel_last = tile_left <= 4'(COLUMNS);
  assign row_last = 4'(tile_row + 4'd1) >= layer_out_height;
  assign layer_last = 4'({1'b0, layer_index} + 4'd1) >= layers;

  always_ff @(posedge clk) begin
    if (walk_state == WALK_PREPARE) begin
      tile_out_group <= '0;
      tile_origin <= '0;
      tile_left <= layer_out_width;
      tile_row <= '0;
      tile_weight <= layer_weight_base;
      tile_param <= layer_param_base;
      // input row and column -1 are held as 63, which lies outside every input
      tile_input_row <= {6{layer_pad}};
      tile_input_column <= {6{layer_pad}};
    end else if (walk_state == WALK_READY && commit) begin
      if (!group_last) begin
        tile_out_group <= tile_out_group + 5'd1;
        tile_weight <= tile_weight + layer_length[9:0];
        tile_param <= tile_param + 10'd8;
      end else begin
        tile_out_group <= '0;
        tile_weight <= layer_weight_base;
        tile_param <= layer_param_base;
        if (!pixel_last) begin
          tile_origin <= tile_origin + 4'(COLUMNS);
          tile_left <= tile_left - 4'(COLUMNS);
          tile_input_column <= tile_input_column + layer_column_step;
        end else begin
          tile_origin <= '0;
          tile_left <= layer_out_width;
          tile_input_column <= {6{layer_pad}};
          tile_row <= tile_row + 4'd1;
          tile_input_row <= tile_input_row + 6'(layer_stride);
        end
      end
    end
  end

  assign tile_width = pixel_last ? tile_left : 4'(COLUMNS);
  assign tile_first_in_row = (tile_out_group == '0) & (tile_origin == '0);
  assign tile_interlock = tile_first_in_row & (tile_row == '0) & ~layer_queue & (layer_index != '0);
  assign tile_last_fill = layer_queue & tile_first_in_row & row_last & (layer_index == last_queue_layer);

  // event offsets of the next commit, settled in the cycles after a commit
  // A layer that reads activations waits for the previous layer's last word, written in
  // cycle W + 6 + width after the last wave W. Its first read, in cycle S - 10, then
  // comes 17 + width cycles later than the next tile could otherwise start.
  always_ff @(posedge clk) begin
    plan_extra <= tile_interlock ? 6'(launch_width) + 6'd17 : 6'd0;
    plan_weight <= plan_extra + {5'd0, layer_short} + 6'd8;
    plan_stream <= plan_extra + {5'd0, layer_short} + 6'd10;
    plan_period <= {1'b0, layer_span} + {7'd0, plan_extra} + 13'd7;
  end

  // commit, one per tile and one more for the patch end
  always_ff @(posedge clk) begin
    if (reset) begin
      commit <= 1'b0;
      tile_count <= '0;
      tile_active <= 1'b0;
    end else begin
      commit <= 1'b0;
      if (patch_state == PATCH_FLUSH && !commit) begin
        commit <= flush_count == 4'(FLUSH_WAIT - 1);
      end
      if (commit) begin
        tile_count <= plan_period;
        tile_active <= walk_state == WALK_READY;
      end else if (tile_active) begin
        tile_count <= tile_count - 13'd1;
        commit <= tile_count == 13'd1;
      end
    end
  end

  // committed tile, read by the feeders until the next commit
  oatmeal_clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clock (committed_clock)
  );

  always_ff @(posedge committed_clock) begin
    launch_queue <= layer_queue;
    launch_kernel <= layer_kernel;
    launch_stride <= layer_stride;
    launch_pad <= layer_pad;
    launch_groups <= layer_groups;
    launch_words <= layer_words;
    launch_in_width <= layer_in_width;
    launch_in_height <= layer_in_height;
    launch_row <= tile_input_row;
    launch_column <= tile_input_column;
    launch_width <= tile_width;
    launch_side <= ~layer_index[0];
    launch_new_row <= tile_first_in_row;
    launch_new_pixel <= (tile_out_group == '0) & (tile_origin != '0);
    launch_slot <= patch_slot;
    weight_address <= tile_weight;
    weight_count <= layer_length;
    param_address <= tile_param;
    committed_relu <= layer_relu;
    committed_pool <= layer_pool;
    committed_side <= layer_index[0];
    committed_base <= {tile_out_group[3:0], tile_row[2:0], tile_origin[2:0]};
    committed_last_fill <= tile_last_fill;
    event_launch <= plan_extra;
    event_weight <= plan_weight;
    event_stream <= plan_stream;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      committed_valid <= 1'b0;
    end else if (start) begin
      committed_valid <= 1'b0;
    end else if (commit) begin
      committed_valid <= walk_state == WALK_READY;
    end
  end

  // launches and waves, counted from the commit
  always_ff @(posedge clk) begin
    if (reset) begin
      gap <= '0;
      param_launch <= 1'b0;
      act_launch <= 1'b0;
      weight_launch <= 1'b0;
      stream_start <= 1'b0;
      wave_in <= 1'b0;
      head_release <= 1'b0;
    end else begin
      if (commit) begin
        gap <= 6'd1;
      end else if (gap != '1) begin
        gap <= gap + 6'd1;
      end
      if (commit) begin
        param_launch <= walk_state == WALK_READY;
        act_launch <= walk_state == WALK_READY && plan_extra == '0;
        weight_launch <= 1'b0;
        stream_start <= 1'b0;
        wave_in <= 1'b0;
      end else begin
        param_launch <= 1'b0;
        act_launch <= committed_valid && gap == event_launch;
        weight_launch <= committed_valid && gap == event_weight;
        stream_start <= committed_valid && gap == event_stream;
        wave_in <= patch_state == PATCH_RUN && gap == 6'(WAVE_GAP);
      end
      head_release <= (start && !any_queue) || (stream_start && committed_last_fill);
    end
  end

  // wave fields of the tile in the array
  always_ff @(posedge clk) begin
    if (reset) begin
      wave_write_in <= 1'b0;
    end else if (start) begin
      wave_write_in <= 1'b0;
    end else if (wave_in) begin
      wave_write_in <= committed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wave_width_in <= '0;
      relu_in <= 1'b0;
      to_pool_in <= 1'b0;
      side_in <= 1'b0;
      base_in <= '0;
    end else if (wave_in) begin
      wave_width_in <= launch_width;
      relu_in <= committed_relu;
      to_pool_in <= committed_pool;
      side_in <= committed_side;
      base_in <= committed_base;
    end
  end

  // the walk is settled before each commit
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(commit && (walk_state == WALK_LOAD || walk_state == WALK_PREPARE)))
        else $error("tile committed before the layer walk settled");
      assert (!(start && busy))
        else $error("patch started while busy");
    end
  end

endmodule
