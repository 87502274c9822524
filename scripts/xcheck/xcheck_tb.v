`timescale 1ns/1ps
module xcheck_tb;

  localparam RESET_CYCLES = 8;              // clk cycles, four of lite_clk
  localparam CHECK_CYCLES = 64;
  localparam ENABLE_CYCLE = 8;              // IRQ_ENABLE write after release

  reg          clk = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          lite_rst_n = 1'b0;
  reg          m_axi_aresetn = 1'b0;
  reg          lite_clk_en = 1'b0;
  integer      cycle = 0;
  integer      failures = 0;

  // Data that no valid qualifies is left unknown, as AXI allows.
  reg  [11:0]  s_axil_awaddr = {12{1'bx}};
  reg          s_axil_awvalid = 1'b0;
  reg  [31:0]  s_axil_wdata = {32{1'bx}};
  reg  [3:0]   s_axil_wstrb = 4'bxxxx;
  reg          s_axil_wvalid = 1'b0;
  reg          s_axil_bready = 1'b0;

  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire [31:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_arvalid;
  wire         m_axi_rready;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  wire         irq;
  wire [15:0]  scan_out;

  bdec dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .lite_clk_en    (lite_clk_en),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   ({128{1'bx}}),
    .s_axis_tkeep   ({16{1'bx}}),
    .s_axis_tlast   (1'bx),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axi_aresetn  (m_axi_aresetn),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rdata    ({128{1'bx}}),
    .m_axi_rresp    (2'bxx),
    .m_axi_rlast    (1'bx),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  ({12{1'bx}}),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  wire [26:0] control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axi_arvalid, m_axi_rready,
                         s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                         irq, scan_out};

  task report_unknown;
    begin
      if (^s_axis_tready === 1'bx) $display("XCHECK FAIL cycle %0d s_axis_tready %b", cycle, s_axis_tready);
      if (^m_axis_tvalid === 1'bx) $display("XCHECK FAIL cycle %0d m_axis_tvalid %b", cycle, m_axis_tvalid);
      if (^m_axis_tlast === 1'bx) $display("XCHECK FAIL cycle %0d m_axis_tlast %b", cycle, m_axis_tlast);
      if (^m_axi_arvalid === 1'bx) $display("XCHECK FAIL cycle %0d m_axi_arvalid %b", cycle, m_axi_arvalid);
      if (^m_axi_rready === 1'bx) $display("XCHECK FAIL cycle %0d m_axi_rready %b", cycle, m_axi_rready);
      if (^s_axil_awready === 1'bx) $display("XCHECK FAIL cycle %0d s_axil_awready %b", cycle, s_axil_awready);
      if (^s_axil_wready === 1'bx) $display("XCHECK FAIL cycle %0d s_axil_wready %b", cycle, s_axil_wready);
      if (^s_axil_bvalid === 1'bx) $display("XCHECK FAIL cycle %0d s_axil_bvalid %b", cycle, s_axil_bvalid);
      if (^s_axil_arready === 1'bx) $display("XCHECK FAIL cycle %0d s_axil_arready %b", cycle, s_axil_arready);
      if (^s_axil_rvalid === 1'bx) $display("XCHECK FAIL cycle %0d s_axil_rvalid %b", cycle, s_axil_rvalid);
      if (^irq === 1'bx) $display("XCHECK FAIL cycle %0d irq %b", cycle, irq);
      if (^scan_out === 1'bx) $display("XCHECK FAIL cycle %0d scan_out %b", cycle, scan_out);
    end
  endtask

  // CLOCK AND LITE CLOCK ENABLE
  // lite_clk_en is high in every second clk cycle, the one that ends with a
  // lite_clk edge.
  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lite_clk_en <= #0.1 ~lite_clk_en;
  end

  // RESET AND RELEASE
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    if (lite_clk_en !== 1'b1) begin
      @(posedge clk);
      #0.2;
    end
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    m_axi_aresetn = 1'b1;

    fork
      check_outputs;
      enable_interrupts;
    join

    if (failures == 0) begin
      $display("XCHECK PASS %0d cycles after reset with every control output known", CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL unknown control outputs in %0d of %0d cycles", failures, CHECK_CYCLES);
    end
    $finish;
  end

  task check_outputs;
    begin
      repeat (CHECK_CYCLES) begin
        @(negedge clk);
        if (^control === 1'bx) begin
          if (failures == 0) begin
            report_unknown;
          end
          failures = failures + 1;
        end
      end
    end
  endtask

  // Both interrupt sources are enabled, so that an unknown IRQ_STATUS bit
  // shows on irq.
  task enable_interrupts;
    integer waited;
    begin
      repeat (ENABLE_CYCLE) @(posedge clk);
      @(posedge dut.lite_clk);
      #0.2;
      s_axil_awaddr = 12'h008;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = 32'h0000_0003;
      s_axil_wstrb = 4'hf;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      waited = 0;
      while (s_axil_awvalid || s_axil_wvalid || s_axil_bready) begin
        @(posedge dut.lite_clk);
        waited = waited + 1;
        if (waited > 16) begin
          $display("XCHECK FAIL the IRQ_ENABLE write got no response");
          $finish;
        end
        if (s_axil_awready === 1'b1) begin
          s_axil_awvalid <= #0.2 1'b0;
          s_axil_awaddr <= #0.2 {12{1'bx}};
        end
        if (s_axil_wready === 1'b1) begin
          s_axil_wvalid <= #0.2 1'b0;
          s_axil_wdata <= #0.2 {32{1'bx}};
          s_axil_wstrb <= #0.2 4'bxxxx;
        end
        if (s_axil_bvalid === 1'b1) begin
          s_axil_bready <= #0.2 1'b0;
          if (s_axil_bresp !== 2'b00) begin
            $display("XCHECK FAIL the IRQ_ENABLE write got response %b", s_axil_bresp);
            failures = failures + 1;
          end
        end
        #0.3;
      end
    end
  endtask

endmodule
