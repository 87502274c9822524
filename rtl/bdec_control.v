// Job control: start, stop, status, interrupt and the root clock-gate enables.
module bdec_control (
  input  wire        clk,
  input  wire        core_rst_n,
  output wire        core_rst_q_n,

  input  wire        ctrl_start,
  input  wire        ctrl_abort,
  input  wire [1:0]  irq_clear,
  input  wire [1:0]  irq_enable,
  input  wire [31:4] dict_base_in,
  output wire [31:4] dict_base,

  input  wire        bu_error,
  input  wire [3:0]  bu_error_code,
  input  wire        hl_error,
  input  wire [3:0]  hl_error_code,
  input  wire        sd_error,
  input  wire [3:0]  sd_error_code,
  input  wire        cd_error,
  input  wire [3:0]  cd_error_code,
  input  wire        dp_error,
  input  wire [3:0]  dp_error_code,
  input  wire        ce_done,
  input  wire        bu_done,
  input  wire        beats_owed_zero,

  output wire        job_start,
  output wire        job_stop,
  output wire        unit_gate_enable,
  output wire        bu_ce_gate_enable,
  output wire        dp_gate_enable,
  output wire        port_enable,
  output wire        irq,

  output wire        status_busy,
  output wire        status_done,
  output wire        status_error,
  output wire        status_core_reset,
  output wire        status_aborted,
  output wire [3:0]  status_error_code,
  output wire [1:0]  irq_status
);

  localparam [1:0] S_IDLE  = 2'd0;
  localparam [1:0] S_RUN   = 2'd1;
  localparam [1:0] S_DRAIN = 2'd2;

  reg        reset_q_n;
  reg [1:0]  state;
  reg        running;
  reg        start_q;
  reg        stop_q;
  reg        start_seen;
  reg        abort_seen;
  reg [1:0]  clear_seen;
  reg [31:4] dict_base_q;
  reg        outcome_error;                // outcome to post once the drain ends
  reg [3:0]  outcome_code;
  reg        busy_q;
  reg        done_q;
  reg        error_q;
  reg        aborted_q;
  reg [3:0]  code_q;
  reg [1:0]  irq_status_q;
  reg        irq_q;

  always @(posedge clk) begin
    reset_q_n <= core_rst_n;
  end

  // EVENTS FROM THE LITE DOMAIN
  // Each register pulse lasts one lite cycle, which is two clk cycles, so
  // its rising edge is taken as the event.
  wire start_event = ctrl_start & ~start_seen;
  wire abort_event = ctrl_abort & ~abort_seen;
  wire [1:0] clear_event = irq_clear & ~clear_seen;

  // UNIT ERRORS
  wire any_error = bu_error | hl_error | sd_error | cd_error | dp_error;
  reg [3:0] first_code;
  always @(*) begin
    if (bu_error) begin
      first_code = bu_error_code;
    end else if (hl_error) begin
      first_code = hl_error_code;
    end else if (sd_error) begin
      first_code = sd_error_code;
    end else if (cd_error) begin
      first_code = cd_error_code;
    end else begin
      first_code = dp_error_code;
    end
  end

  // Unit flags of the last job stay up until the units see job_start, so
  // the job_start cycle is not sampled.
  wire active = running & ~start_q;
  wire job_done = active & ce_done & bu_done & beats_owed_zero;
  wire job_error = active & any_error;
  wire job_abort = active & abort_event;
  wire job_end = job_error | job_abort | job_done;

  // A stopped job still takes its input through TLAST and closes its output
  // packet, so both ends and the dictionary port must be quiet before the
  // outcome is posted.
  wire draining = (state == S_DRAIN);
  wire drain_end = draining & ~stop_q & bu_done & ce_done & beats_owed_zero;

  // JOB STATE
  always @(posedge clk) begin
    if (!reset_q_n) begin
      state <= S_IDLE;
      running <= 1'b0;
      start_q <= 1'b0;
      stop_q <= 1'b0;
      start_seen <= 1'b0;
      abort_seen <= 1'b0;
      clear_seen <= 2'b00;
      dict_base_q <= 28'd0;
      outcome_error <= 1'b0;
      outcome_code <= 4'd0;
      busy_q <= 1'b0;
      done_q <= 1'b0;
      error_q <= 1'b0;
      aborted_q <= 1'b0;
      code_q <= 4'd0;
      irq_status_q <= 2'b00;
    end else begin
      start_seen <= ctrl_start;
      abort_seen <= ctrl_abort;
      clear_seen <= irq_clear;
      start_q <= 1'b0;
      stop_q <= 1'b0;

      case (state)
        S_IDLE: begin
          if (start_event) begin
            running <= 1'b1;
            start_q <= 1'b1;
            busy_q <= 1'b1;
            dict_base_q <= dict_base_in;
            state <= S_RUN;
          end
        end

        S_RUN: begin
          if (job_end) begin
            running <= 1'b0;
            outcome_error <= job_error;
            outcome_code <= first_code;
            if (job_done && !job_error && !job_abort) begin
              busy_q <= 1'b0;
              done_q <= 1'b1;
              error_q <= 1'b0;
              aborted_q <= 1'b0;
              code_q <= 4'd0;
              state <= S_IDLE;
            end else begin
              stop_q <= 1'b1;
              state <= S_DRAIN;
            end
          end
        end

        S_DRAIN: begin
          if (drain_end) begin
            busy_q <= 1'b0;
            done_q <= 1'b0;
            error_q <= outcome_error;
            aborted_q <= ~outcome_error;
            code_q <= outcome_error ? outcome_code : 4'd0;
            state <= S_IDLE;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // set wins over a clear in the same cycle
      irq_status_q <= (irq_status_q & ~clear_event)
                    | {drain_end & outcome_error,
                       (state == S_RUN) & job_done & ~job_error & ~job_abort};
    end
  end

  // INTERRUPT
  always @(posedge clk) begin
    irq_q <= core_rst_n & reset_q_n & (|(irq_status_q & irq_enable));
  end

  // OUTPUTS
  assign core_rst_q_n = reset_q_n;
  assign dict_base = dict_base_q;

  assign job_start = start_q;
  assign job_stop = stop_q;
  // The decoders stop with the job. The bit unpacker and the copy engine run
  // on through the drain.
  assign unit_gate_enable = running | ~reset_q_n;
  assign bu_ce_gate_enable = running | draining | ~reset_q_n;
  assign dp_gate_enable = running | stop_q | ~beats_owed_zero | ~reset_q_n;
  assign port_enable = reset_q_n & ~start_q & (running | draining);
  assign irq = irq_q;

  assign status_busy = busy_q & reset_q_n;
  assign status_done = done_q & reset_q_n;
  assign status_error = error_q & reset_q_n;
  assign status_core_reset = ~reset_q_n;
  assign status_aborted = aborted_q & reset_q_n;
  assign status_error_code = code_q & {4{reset_q_n}};
  assign irq_status = irq_status_q & {2{reset_q_n}};

endmodule
