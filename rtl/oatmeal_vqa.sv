module oatmeal_vqa #(
  parameter int COLUMNS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic [127:0] patch_tdata,
  input  logic         patch_tvalid,
  output logic         patch_tready,
  input  logic         patch_tlast,

  output logic [63:0]  score_tdata,
  output logic         score_tvalid,
  input  logic         score_tready,

  input  logic [15:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // reset tree
  logic core_reset_synced;
  logic core_reset_root;
  logic reset_intake;
  logic reset_sequencer;
  logic reset_act_feed;
  logic reset_weight_feed;
  logic reset_array;
  logic reset_requant;
  logic reset_act_mem;
  logic reset_weight_mem;
  logic reset_pool;
  logic reset_apb;
  logic reset_regs;
  logic apb_reset_synced;
  logic apb_reset;

  // intake and sequencer
  logic         queue_read_valid;
  logic [7:0]   queue_read_address;
  logic [255:0] queue_read_data;
  logic         head_valid;
  logic [2:0]   head_slot;
  logic [31:0]  head_frame;
  logic [7:0]   head_index;
  logic         head_last;
  logic         head_release;
  logic [3:0]   queue_count;
  logic         drop_pulse;

  logic          run;
  logic          weighted_only;
  logic [3:0]    layers;
  logic [1023:0] descriptors;
  logic          busy;
  logic          pool_credit;
  logic [31:0]   patch_frame;
  logic [7:0]    patch_index;
  logic          patch_last;

  // array controls
  logic         array_enable;
  logic         wave_in;
  logic         wave_write_in;
  logic [3:0]   wave_width_in;
  logic         relu_in;
  logic         to_pool_in;
  logic         side_in;
  logic [9:0]   base_in;

  // feeder launch
  logic         feeder_enable;
  logic         act_launch;
  logic         launch_queue;
  logic [2:0]   launch_kernel;
  logic [2:0]   launch_stride;
  logic         launch_pad;
  logic [4:0]   launch_groups;
  logic [8:0]   launch_words;
  logic [5:0]   launch_in_width;
  logic [5:0]   launch_in_height;
  logic [5:0]   launch_row;
  logic [5:0]   launch_column;
  logic [3:0]   launch_width;
  logic         launch_side;
  logic         launch_new_row;
  logic         launch_new_pixel;
  logic [2:0]   launch_slot;
  logic         stream_start;
  logic         weight_launch;
  logic [9:0]   weight_address;
  logic [11:0]  weight_count;
  logic         param_launch;
  logic [9:0]   param_address;

  // data paths
  logic [COLUMNS*8-1:0] act_in;
  logic [63:0]  weight_in;
  logic [255:0] bias_in;
  logic [127:0] scale_in;
  logic [47:0]  shift_in;
  logic         act_read_valid;
  logic         act_read_side;
  logic [9:0]   act_read_address;
  logic [63:0]  act_read_data;
  logic         weight_read_valid;
  logic [9:0]   weight_read_address;
  logic [63:0]  weight_read_data;
  logic         drain_valid;
  logic [3:0]   drain_column;
  logic [255:0] drain_acc;
  logic         write_valid;
  logic         write_side;
  logic [9:0]   write_address;
  logic [63:0]  write_data;
  logic         pool_valid;
  logic [15:0]  pool_score;
  logic [7:0]   pool_weight;

  // registers
  logic [7:0]   window;
  logic         host_write;
  logic [9:0]   host_address;
  logic [63:0]  host_data;
  logic [2:0]   fifo_count;
  logic         result_pulse;
  logic         score_pulse;
  logic         reg_request;
  logic         reg_write;
  logic [15:0]  reg_address;
  logic [31:0]  reg_wdata;
  logic         reg_done;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  // core reset tree
  oatmeal_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .scan_mode     (scan_mode),
    .reset         (core_reset_synced)
  );

  always_ff @(posedge clk) begin
    core_reset_root <= core_reset_synced;
  end

  always_ff @(posedge clk) begin
    reset_intake <= core_reset_root;
    reset_sequencer <= core_reset_root;
    reset_act_feed <= core_reset_root;
    reset_weight_feed <= core_reset_root;
    reset_array <= core_reset_root;
    reset_requant <= core_reset_root;
    reset_act_mem <= core_reset_root;
    reset_weight_mem <= core_reset_root;
    reset_pool <= core_reset_root;
    reset_apb <= core_reset_root;
    reset_regs <= core_reset_root;
  end

  // apb reset tree
  oatmeal_reset_sync u_apb_reset_sync (
    .clk           (pclk),
    .reset_n_async (presetn),
    .scan_mode     (scan_mode),
    .reset         (apb_reset_synced)
  );

  always_ff @(posedge pclk) begin
    apb_reset <= apb_reset_synced;
  end

  // chains are stitched after synthesis
  assign scan_out = '0;

  oatmeal_intake u_intake (
    .clk                (clk),
    .reset              (reset_intake),
    .test_enable        (scan_en),
    .patch_tdata        (patch_tdata),
    .patch_tvalid       (patch_tvalid),
    .patch_tready       (patch_tready),
    .patch_tlast        (patch_tlast),
    .queue_read_valid   (queue_read_valid),
    .queue_read_address (queue_read_address),
    .queue_read_data    (queue_read_data),
    .head_valid         (head_valid),
    .head_slot          (head_slot),
    .head_frame         (head_frame),
    .head_index         (head_index),
    .head_last          (head_last),
    .head_release       (head_release),
    .queue_count        (queue_count),
    .drop_pulse         (drop_pulse)
  );

  oatmeal_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
    .clk              (clk),
    .reset            (reset_sequencer),
    .test_enable      (scan_en),
    .run              (run),
    .layers           (layers),
    .descriptors      (descriptors),
    .busy             (busy),
    .head_valid       (head_valid),
    .head_slot        (head_slot),
    .head_frame       (head_frame),
    .head_index       (head_index),
    .head_last        (head_last),
    .head_release     (head_release),
    .pool_credit      (pool_credit),
    .patch_frame      (patch_frame),
    .patch_index      (patch_index),
    .patch_last       (patch_last),
    .array_enable     (array_enable),
    .wave_in          (wave_in),
    .wave_write_in    (wave_write_in),
    .wave_width_in    (wave_width_in),
    .relu_in          (relu_in),
    .to_pool_in       (to_pool_in),
    .side_in          (side_in),
    .base_in          (base_in),
    .feeder_enable    (feeder_enable),
    .act_launch       (act_launch),
    .launch_queue     (launch_queue),
    .launch_kernel    (launch_kernel),
    .launch_stride    (launch_stride),
    .launch_pad       (launch_pad),
    .launch_groups    (launch_groups),
    .launch_words     (launch_words),
    .launch_in_width  (launch_in_width),
    .launch_in_height (launch_in_height),
    .launch_row       (launch_row),
    .launch_column    (launch_column),
    .launch_width     (launch_width),
    .launch_side      (launch_side),
    .launch_new_row   (launch_new_row),
    .launch_new_pixel (launch_new_pixel),
    .launch_slot      (launch_slot),
    .stream_start     (stream_start),
    .weight_launch    (weight_launch),
    .weight_address   (weight_address),
    .weight_count     (weight_count),
    .param_launch     (param_launch),
    .param_address    (param_address)
  );

  oatmeal_act_feed #(
    .COLUMNS (COLUMNS)
  ) u_act_feed (
    .clk                (clk),
    .reset              (reset_act_feed),
    .test_enable        (scan_en),
    .feeder_enable      (feeder_enable),
    .act_launch         (act_launch),
    .launch_queue       (launch_queue),
    .launch_kernel      (launch_kernel),
    .launch_stride      (launch_stride),
    .launch_pad         (launch_pad),
    .launch_groups      (launch_groups),
    .launch_words       (launch_words),
    .launch_in_width    (launch_in_width),
    .launch_in_height   (launch_in_height),
    .launch_row         (launch_row),
    .launch_column      (launch_column),
    .launch_width       (launch_width),
    .launch_side        (launch_side),
    .launch_new_row     (launch_new_row),
    .launch_new_pixel   (launch_new_pixel),
    .launch_slot        (launch_slot),
    .stream_start       (stream_start),
    .read_valid         (act_read_valid),
    .read_side          (act_read_side),
    .read_address       (act_read_address),
    .read_data          (act_read_data),
    .queue_read_valid   (queue_read_valid),
    .queue_read_address (queue_read_address),
    .queue_read_data    (queue_read_data),
    .act_in             (act_in)
  );

  oatmeal_weight_feed u_weight_feed (
    .clk            (clk),
    .reset          (reset_weight_feed),
    .test_enable    (scan_en),
    .weight_launch  (weight_launch),
    .weight_address (weight_address),
    .weight_count   (weight_count),
    .param_launch   (param_launch),
    .param_address  (param_address),
    .wave_in        (wave_in),
    .read_valid     (weight_read_valid),
    .read_address   (weight_read_address),
    .read_data      (weight_read_data),
    .weight_in      (weight_in),
    .bias_in        (bias_in),
    .scale_in       (scale_in),
    .shift_in       (shift_in)
  );

  oatmeal_array #(
    .COLUMNS (COLUMNS)
  ) u_array (
    .clk           (clk),
    .reset         (reset_array),
    .test_enable   (scan_en),
    .array_enable  (array_enable),
    .act_in        (act_in),
    .weight_in     (weight_in),
    .wave_in       (wave_in),
    .bias_in       (bias_in),
    .wave_write_in (wave_write_in),
    .wave_width_in (wave_width_in),
    .drain_valid   (drain_valid),
    .drain_column  (drain_column),
    .drain_acc     (drain_acc)
  );

  oatmeal_requant u_requant (
    .clk           (clk),
    .reset         (reset_requant),
    .test_enable   (scan_en),
    .drain_valid   (drain_valid),
    .drain_column  (drain_column),
    .drain_acc     (drain_acc),
    .wave_in       (wave_in),
    .scale_in      (scale_in),
    .shift_in      (shift_in),
    .relu_in       (relu_in),
    .to_pool_in    (to_pool_in),
    .side_in       (side_in),
    .base_in       (base_in),
    .write_valid   (write_valid),
    .write_side    (write_side),
    .write_address (write_address),
    .write_data    (write_data),
    .pool_valid    (pool_valid),
    .pool_score    (pool_score),
    .pool_weight   (pool_weight)
  );

  oatmeal_act_mem u_act_mem (
    .clk           (clk),
    .reset         (reset_act_mem),
    .test_enable   (scan_en),
    .write_valid   (write_valid),
    .write_side    (write_side),
    .write_address (write_address),
    .write_data    (write_data),
    .read_valid    (act_read_valid),
    .read_side     (act_read_side),
    .read_address  (act_read_address),
    .read_data     (act_read_data)
  );

  oatmeal_weight_mem u_weight_mem (
    .clk          (clk),
    .reset        (reset_weight_mem),
    .test_enable  (scan_en),
    .read_valid   (weight_read_valid),
    .read_address (weight_read_address),
    .read_data    (weight_read_data),
    .host_write   (host_write),
    .host_address (host_address),
    .host_data    (host_data)
  );

  oatmeal_pool u_pool (
    .clk          (clk),
    .reset        (reset_pool),
    .test_enable  (scan_en),
    .pool_valid   (pool_valid),
    .pool_score   (pool_score),
    .pool_weight  (pool_weight),
    .patch_frame  (patch_frame),
    .patch_index  (patch_index),
    .patch_last   (patch_last),
    .window       (window),
    .weighted_only (weighted_only),
    .score_tdata  (score_tdata),
    .score_tvalid (score_tvalid),
    .score_tready (score_tready),
    .pool_credit  (pool_credit),
    .fifo_count   (fifo_count),
    .result_pulse (result_pulse),
    .score_pulse  (score_pulse)
  );

  oatmeal_apb u_apb (
    .clk         (clk),
    .reset       (reset_apb),
    .test_enable (scan_en),
    .pclk        (pclk),
    .apb_reset   (apb_reset),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_address (reg_address),
    .reg_wdata   (reg_wdata),
    .reg_done    (reg_done),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  oatmeal_regs #(
    .COLUMNS (COLUMNS)
  ) u_regs (
    .clk          (clk),
    .reset        (reset_regs),
    .test_enable  (scan_en),
    .reg_request  (reg_request),
    .reg_write    (reg_write),
    .reg_address  (reg_address),
    .reg_wdata    (reg_wdata),
    .reg_done     (reg_done),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .run          (run),
    .weighted_only (weighted_only),
    .layers       (layers),
    .descriptors  (descriptors),
    .window       (window),
    .host_write   (host_write),
    .host_address (host_address),
    .host_data    (host_data),
    .busy         (busy),
    .queue_count  (queue_count),
    .fifo_count   (fifo_count),
    .result_pulse (result_pulse),
    .drop_pulse   (drop_pulse),
    .score_pulse  (score_pulse)
  );

endmodule
