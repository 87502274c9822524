// AXI4-Lite register file on the divided clock.
module bdec_regs #(
  parameter COPY_BYTES = 16
) (
  input  wire        clk,
  input  wire        lite_rst_n,

  input  wire [11:2] s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:2] s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,

  input  wire        status_busy,
  input  wire        status_done,
  input  wire        status_error,
  input  wire        status_core_reset,
  input  wire        status_aborted,
  input  wire [3:0]  status_error_code,
  input  wire [1:0]  irq_status,
  input  wire [31:0] out_count,
  input  wire [31:0] in_count,

  output wire        ctrl_start,
  output wire        ctrl_abort,
  output wire [1:0]  irq_clear,
  output wire [1:0]  irq_enable,
  output wire [31:4] dict_base
);

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam [9:0] REG_CTRL       = 10'h000;
  localparam [9:0] REG_STATUS     = 10'h001;
  localparam [9:0] REG_IRQ_ENABLE = 10'h002;
  localparam [9:0] REG_IRQ_STATUS = 10'h003;
  localparam [9:0] REG_DICT_BASE  = 10'h004;
  localparam [9:0] REG_OUT_COUNT  = 10'h005;
  localparam [9:0] REG_IN_COUNT   = 10'h006;
  localparam [9:0] REG_ID         = 10'h007;

  localparam [7:0] VERSION = 8'h01;
  localparam [7:0] WIDTH_FIELD = COPY_BYTES;

  // The reset is registered at the port and masks the handshake outputs at
  // once, so nothing is offered from the first edge that samples it low.
  reg        reset_q_n;

  reg        awready_q;
  reg        wready_q;
  reg        address_taken;
  reg        data_taken;
  reg [9:0]  write_word;
  reg [1:0]  write_bits;                   // CTRL, IRQ_ENABLE and IRQ_STATUS bits
  reg [31:4] write_base;
  reg [3:0]  write_strobe;
  reg        bvalid_q;
  reg [1:0]  bresp_q;
  reg        arready_q;
  reg        rvalid_q;
  reg [1:0]  rresp_q;
  reg [31:0] rdata_q;

  reg        start_q;
  reg        abort_q;
  reg [1:0]  clear_q;
  reg [1:0]  irq_enable_q;
  reg [31:4] dict_base_q;

  always @(posedge clk) begin
    reset_q_n <= lite_rst_n;
  end

  // WRITE CHANNEL
  wire aw_take = s_axil_awvalid & awready_q;
  wire w_take = s_axil_wvalid & wready_q;
  wire write_now = address_taken & data_taken & ~bvalid_q;

  wire strobe_low = write_strobe[0];
  wire write_start = strobe_low & write_bits[0] & ~write_bits[1];
  wire write_abort = strobe_low & write_bits[1];

  reg write_error;
  always @(*) begin
    case (write_word)
      REG_CTRL:       write_error = (write_start & (status_busy | status_core_reset)) | (write_abort & status_core_reset);
      REG_IRQ_ENABLE: write_error = 1'b0;
      REG_IRQ_STATUS: write_error = 1'b0;
      REG_DICT_BASE:  write_error = 1'b0;
      default:        write_error = 1'b1;
    endcase
  end

  always @(posedge clk) begin
    if (!reset_q_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      start_q <= 1'b0;
      abort_q <= 1'b0;
      clear_q <= 2'b00;
      irq_enable_q <= 2'b00;
      dict_base_q <= 28'd0;
    end else begin
      start_q <= 1'b0;
      abort_q <= 1'b0;
      clear_q <= 2'b00;

      if (aw_take) begin
        awready_q <= 1'b0;
        address_taken <= 1'b1;
        write_word <= s_axil_awaddr[11:2];
      end
      if (w_take) begin
        wready_q <= 1'b0;
        data_taken <= 1'b1;
        write_bits <= s_axil_wdata[1:0];
        write_base <= s_axil_wdata[31:4];
        write_strobe <= s_axil_wstrb;
      end

      if (write_now) begin
        bvalid_q <= 1'b1;
        bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
        if (!write_error) begin
          case (write_word)
            REG_CTRL: begin
              start_q <= write_start;
              abort_q <= write_abort;
            end
            REG_IRQ_ENABLE: begin
              if (write_strobe[0]) begin
                irq_enable_q <= write_bits;
              end
            end
            REG_IRQ_STATUS: begin
              if (write_strobe[0]) begin
                clear_q <= write_bits;
              end
            end
            REG_DICT_BASE: begin
              if (write_strobe[0]) begin
                dict_base_q[7:4] <= write_base[7:4];
              end
              if (write_strobe[1]) begin
                dict_base_q[15:8] <= write_base[15:8];
              end
              if (write_strobe[2]) begin
                dict_base_q[23:16] <= write_base[23:16];
              end
              if (write_strobe[3]) begin
                dict_base_q[31:24] <= write_base[31:24];
              end
            end
            default: begin
            end
          endcase
        end
      end

      if (bvalid_q && s_axil_bready) begin
        bvalid_q <= 1'b0;
        address_taken <= 1'b0;
        data_taken <= 1'b0;
        awready_q <= 1'b1;
        wready_q <= 1'b1;
      end
    end
  end

  // READ CHANNEL
  wire ar_take = s_axil_arvalid & arready_q;

  reg [31:0] read_value;
  reg        read_error;
  always @(*) begin
    read_error = 1'b0;
    case (s_axil_araddr[11:2])
      REG_CTRL:       read_value = 32'd0;
      REG_STATUS:     read_value = {16'd0, 4'd0, status_error_code, 3'd0, status_aborted, status_core_reset,
                                    status_error, status_done, status_busy};
      REG_IRQ_ENABLE: read_value = {30'd0, irq_enable_q};
      REG_IRQ_STATUS: read_value = {30'd0, irq_status};
      REG_DICT_BASE:  read_value = {dict_base_q, 4'd0};
      REG_OUT_COUNT:  read_value = out_count;
      REG_IN_COUNT:   read_value = in_count;
      REG_ID:         read_value = {16'h6264, VERSION, WIDTH_FIELD};
      default: begin
        read_value = 32'd0;
        read_error = 1'b1;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!reset_q_n) begin
      arready_q <= 1'b1;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
    end else begin
      if (ar_take) begin
        arready_q <= 1'b0;
        rvalid_q <= 1'b1;
        rdata_q <= read_value;
        rresp_q <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (rvalid_q && s_axil_rready) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
      end
    end
  end

  // OUTPUTS

  assign s_axil_awready = awready_q & reset_q_n;
  assign s_axil_wready = wready_q & reset_q_n;
  assign s_axil_bvalid = bvalid_q & reset_q_n;
  assign s_axil_bresp = bresp_q;
  assign s_axil_arready = arready_q & reset_q_n;
  assign s_axil_rvalid = rvalid_q & reset_q_n;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  assign ctrl_start = start_q;
  assign ctrl_abort = abort_q;
  assign irq_clear = clear_q;
  assign irq_enable = irq_enable_q;
  assign dict_base = dict_base_q;

endmodule
