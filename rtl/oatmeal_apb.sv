module oatmeal_apb (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        pclk,
  input  logic        apb_reset,

  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        reg_request,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_REQUEST,
    APB_COMPLETE
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ISSUE,
    CORE_ANSWER,
    CORE_ACKNOWLEDGE
  } core_state_t;

  // pclk half
  apb_state_t  apb_state;
  logic        request;
  logic        hold_clock;
  logic        hold_write;
  logic [15:0] hold_address;
  logic [31:0] hold_wdata;
  logic        acknowledge_seen;
  logic        core_reset_seen;
  logic        start;

  // clk half
  core_state_t core_state;
  logic        apb_reset_seen;
  logic        request_seen;
  logic        acknowledge;
  logic        capture;
  logic        capture_clock;
  logic        answer_clock;
  logic        answer_error;
  logic [31:0] answer_data;

  // the synchronizers carry no reset, so each reset reaches the other half only through them
  oatmeal_sync u_request_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_seen)
  );

  oatmeal_sync u_apb_reset_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (apb_reset),
    .q     (apb_reset_seen)
  );

  oatmeal_sync u_acknowledge_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  oatmeal_sync u_core_reset_sync (
    .clk   (pclk),
    .reset (1'b0),
    .d     (reset),
    .q     (core_reset_seen)
  );

  // the request is held until the acknowledge returns
  assign start = apb_state == APB_IDLE && apb_psel;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          // a transfer may be found in its access phase when it began while this half was still in reset
          if (apb_psel) begin
            if (core_reset_seen) begin
              apb_state <= APB_COMPLETE;
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata <= '0;
            end else if (acknowledge_seen) begin
              apb_state <= APB_WAIT;
            end else begin
              apb_state <= APB_REQUEST;
              request <= 1'b1;
            end
          end
        end
        APB_WAIT: begin
          if (!acknowledge_seen) begin
            apb_state <= APB_REQUEST;
            request <= 1'b1;
          end
        end
        APB_REQUEST: begin
          if (acknowledge_seen) begin
            apb_state <= APB_COMPLETE;
            apb_pready <= 1'b1;
            apb_pslverr <= answer_error;
            apb_prdata <= answer_data;
          end else begin
            request <= 1'b1;
          end
        end
        APB_COMPLETE: begin
          if (apb_penable || !apb_psel) begin
            apb_state <= APB_IDLE;
          end else begin
            apb_pready <= 1'b1;
          end
        end
      endcase
    end
  end

  oatmeal_clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (start),
    .reset       (apb_reset),
    .test_enable (test_enable),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_address <= apb_paddr;
    hold_write <= apb_pwrite;
    hold_wdata <= apb_pwdata;
  end

  // one register access for each rising request, answered with a level
  assign capture = core_state == CORE_IDLE && request_seen;

  always_ff @(posedge clk) begin
    if (apb_reset_seen) begin
      core_state <= CORE_IDLE;
      reg_request <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      reg_request <= capture;
      acknowledge <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            core_state <= CORE_ISSUE;
          end
        end
        CORE_ISSUE: core_state <= CORE_ANSWER;
        CORE_ANSWER: begin
          core_state <= CORE_ACKNOWLEDGE;
          acknowledge <= 1'b1;
        end
        CORE_ACKNOWLEDGE: begin
          if (request_seen) begin
            acknowledge <= 1'b1;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // the held request fields are stable while the request is high
  oatmeal_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .reset       (apb_reset_seen),
    .test_enable (test_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    reg_address <= hold_address;
    reg_write <= hold_write;
    reg_wdata <= hold_wdata;
  end

  // a request that met a core reset gets no done, and is refused
  oatmeal_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (core_state == CORE_ANSWER),
    .reset       (apb_reset_seen),
    .test_enable (test_enable),
    .gated_clock (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    if (core_state == CORE_ANSWER && reg_done) begin
      answer_error <= reg_error;
      answer_data <= reg_rdata;
    end else begin
      answer_error <= 1'b1;
      answer_data <= '0;
    end
  end

endmodule
