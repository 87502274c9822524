`timescale 1ns/1ps
module gatesim_tb;

  localparam CORE_RESET_CYCLES = 2;         // clk cycles, the interface minimum
  localparam LITE_RESET_CYCLES = 2;         // lite_clk cycles, the interface minimum
  localparam IDLE_CYCLES = 64;
  localparam ACCESS_TIMEOUT = 8;            // lite_clk cycles

  localparam STATUS = 12'h004;
  localparam IRQ_ENABLE = 12'h008;
  localparam IRQ_STATUS = 12'h00C;
  localparam OUT_COUNT = 12'h014;
  localparam IN_COUNT = 12'h018;

  reg          clk = 1'b0;
  reg          lite_clk_en = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          lite_rst_n = 1'b0;
  reg          m_axi_aresetn = 1'b0;
  reg  [127:0] s_axis_tdata = 128'd0;
  reg  [11:0]  s_axil_awaddr = 12'd0;
  reg          s_axil_awvalid = 1'b0;
  reg  [31:0]  s_axil_wdata = 32'd0;
  reg          s_axil_wvalid = 1'b0;
  reg          s_axil_bready = 1'b0;
  reg  [11:0]  s_axil_araddr = 12'd0;
  reg          s_axil_arvalid = 1'b0;
  reg          s_axil_rready = 1'b0;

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

  string       start = "unknown";
  integer      cycle = 0;
  integer      failures = 0;
  reg  [31:0]  reported = 32'd0;            // one bit for each check
  reg          core_reset_seen = 1'b0;
  reg          core_in_reset = 1'b0;
  reg          lite_reset_seen = 1'b0;
  reg          lite_in_reset = 1'b0;
  reg          lite_access = 1'b0;

  // Every stream input is offered throughout, so that a beat taken during
  // a reset or between jobs shows as a handshake.
  bdec dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .lite_clk_en    (lite_clk_en),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (16'hffff),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b1),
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
    .m_axi_arready  (1'b1),
    .m_axi_rdata    (128'd0),
    .m_axi_rresp    (2'b00),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (4'hf),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS AND STREAM DATA
  // Inputs change 0.2 ns after a clk edge. lite_clk_en is high in every
  // second cycle, the one that ends with a lite_clk edge.
  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    lite_clk_en <= #0.2 ~lite_clk_en;
    s_axis_tdata <= #0.2 {$urandom, $urandom, $urandom, $urandom};
  end

  // RESET TRACKING
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!core_rst_n) begin
      core_reset_seen = 1'b1;
    end
    core_in_reset = !core_rst_n;
    if (lite_clk_en) begin
      if (!lite_rst_n) begin
        lite_reset_seen = 1'b1;
      end
      lite_in_reset = !lite_rst_n;
    end
  end

  task fail(input integer check, input string message);
    begin
      if (!reported[check]) begin
        $display("GATESIM FAIL %s: %s at cycle %0d", start, message, cycle);
      end
      reported[check] = 1'b1;
      failures = failures + 1;
    end
  endtask

  task expect_level(input integer check, input actual, input expected, input string name, input string phase);
    begin
      if (actual !== expected) begin
        fail(check, $sformatf("%s is %b %s", name, actual, phase));
      end
    end
  endtask

  // PORT CHECKS
  // Outputs are settled at the falling edge and hold until the next rising
  // edge, which is where a handshake would happen.
  always @(negedge clk) begin
    if (core_reset_seen) begin
      if (s_axis_tready) begin
        fail(0, core_in_reset ? "s_axis beat taken in core reset" : "s_axis beat taken with no job");
      end
      expect_level(1, m_axis_tvalid, 1'b0, "m_axis_tvalid", core_in_reset ? "in core reset" : "with no job");
      expect_level(2, m_axi_arvalid, 1'b0, "m_axi_arvalid", core_in_reset ? "in core reset" : "with no job");
      expect_level(3, m_axi_rready, 1'b0, "m_axi_rready", core_in_reset ? "in core reset" : "with no beat owed");
      expect_level(4, irq, 1'b0, "irq", core_in_reset ? "in core reset" : "with IRQ_STATUS clear");
    end

    if (lite_in_reset) begin
      expect_level(5, s_axil_awready, 1'b0, "s_axil_awready", "in AXI4-Lite reset");
      expect_level(6, s_axil_wready, 1'b0, "s_axil_wready", "in AXI4-Lite reset");
      expect_level(7, s_axil_bvalid, 1'b0, "s_axil_bvalid", "in AXI4-Lite reset");
      expect_level(8, s_axil_arready, 1'b0, "s_axil_arready", "in AXI4-Lite reset");
      expect_level(9, s_axil_rvalid, 1'b0, "s_axil_rvalid", "in AXI4-Lite reset");
    end else if (lite_reset_seen && !lite_access) begin
      expect_level(10, s_axil_awready, 1'b1, "s_axil_awready", "with the slave idle");
      expect_level(11, s_axil_wready, 1'b1, "s_axil_wready", "with the slave idle");
      expect_level(12, s_axil_bvalid, 1'b0, "s_axil_bvalid", "with the slave idle");
      expect_level(13, s_axil_arready, 1'b1, "s_axil_arready", "with the slave idle");
      expect_level(14, s_axil_rvalid, 1'b0, "s_axil_rvalid", "with the slave idle");
    end
  end

  // REGISTER ACCESS
  // Accesses start 0.2 ns after a lite_clk edge. The slave counts as busy
  // from the edge that takes the request to the edge that takes the response.
  task next_lite_edge;
    begin
      @(posedge clk);
      while (!lite_clk_en) begin
        @(posedge clk);
      end
      #0.2;
    end
  endtask

  task read_register(input [11:0] address, input [31:0] expected, input string name);
    integer waited;
    reg     address_taken;
    reg     data_taken;
    reg     [31:0] data;
    reg     [1:0] response;
    begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b1;
      waited = 0;
      while (s_axil_arvalid || s_axil_rready) begin
        #0.1;
        address_taken = s_axil_arvalid && s_axil_arready;
        data_taken = s_axil_rready && s_axil_rvalid;
        data = s_axil_rdata;
        response = s_axil_rresp;
        next_lite_edge;
        lite_access = 1'b1;
        if (address_taken) begin
          s_axil_arvalid = 1'b0;
        end
        if (data_taken) begin
          s_axil_rready = 1'b0;
          if (response !== 2'b00 || data !== expected) begin
            fail(15, $sformatf("%s read %h with response %b, expected %h", name, data, response, expected));
          end
        end
        waited = waited + 1;
        if (waited > ACCESS_TIMEOUT) begin
          fail(16, $sformatf("%s read got no response", name));
          s_axil_arvalid = 1'b0;
          s_axil_rready = 1'b0;
        end
      end
      lite_access = 1'b0;
    end
  endtask

  task write_register(input [11:0] address, input [31:0] value, input string name);
    integer waited;
    reg     address_taken;
    reg     data_taken;
    reg     response_taken;
    reg     [1:0] response;
    begin
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = value;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b1;
      waited = 0;
      while (s_axil_awvalid || s_axil_wvalid || s_axil_bready) begin
        #0.1;
        address_taken = s_axil_awvalid && s_axil_awready;
        data_taken = s_axil_wvalid && s_axil_wready;
        response_taken = s_axil_bready && s_axil_bvalid;
        response = s_axil_bresp;
        next_lite_edge;
        lite_access = 1'b1;
        if (address_taken) begin
          s_axil_awvalid = 1'b0;
        end
        if (data_taken) begin
          s_axil_wvalid = 1'b0;
        end
        if (response_taken) begin
          s_axil_bready = 1'b0;
          if (response !== 2'b00) begin
            fail(17, $sformatf("%s write got response %b", name, response));
          end
        end
        waited = waited + 1;
        if (waited > ACCESS_TIMEOUT) begin
          fail(18, $sformatf("%s write got no response", name));
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_bready = 1'b0;
        end
      end
      lite_access = 1'b0;
    end
  endtask

  // RESET SEQUENCE
  // Each reset is released as soon as it has been sampled low for its
  // minimum length, so the core leaves reset two clk cycles earlier.
  task hold_resets;
    integer core_edges;
    integer lite_edges;
    begin
      core_edges = 0;
      lite_edges = 0;
      while (!core_rst_n || !lite_rst_n) begin
        @(posedge clk);
        if (!core_rst_n) begin
          core_edges = core_edges + 1;
        end
        if (!lite_rst_n && lite_clk_en) begin
          lite_edges = lite_edges + 1;
        end
        #0.2;
        if (core_edges == CORE_RESET_CYCLES) begin
          core_rst_n = 1'b1;
          m_axi_aresetn = 1'b1;
        end
        if (lite_edges == LITE_RESET_CYCLES) begin
          lite_rst_n = 1'b1;
        end
      end
    end
  endtask

  // The first read falls in the first lite_clk cycle after the reset. Both
  // interrupts are then enabled, so that a stray IRQ_STATUS bit shows on irq.
  task check_idle;
    begin
      next_lite_edge;
      read_register(STATUS, 32'd0, "STATUS");
      read_register(IRQ_STATUS, 32'd0, "IRQ_STATUS");
      read_register(IN_COUNT, 32'd0, "IN_COUNT");
      read_register(OUT_COUNT, 32'd0, "OUT_COUNT");
      read_register(IRQ_ENABLE, 32'd0, "IRQ_ENABLE");
      write_register(IRQ_ENABLE, 32'd3, "IRQ_ENABLE");
      repeat (IDLE_CYCLES) begin
        @(posedge clk);
      end
    end
  endtask

  // START CHECK
  // Each scan chain ends in a flop that drives scan_out, so the values
  // before the first edge show that the start took effect.
  task check_start;
    begin
      #0.1;
      if ((start == "zeros" && scan_out !== 16'h0000)
          || (start == "ones" && scan_out !== 16'hffff)
          || (start == "random" && (scan_out === 16'h0000 || scan_out === 16'hffff))
          || (start != "zeros" && start != "ones" && start != "random")) begin
        fail(19, $sformatf("start not applied, scan_out %h before the first edge", scan_out));
      end
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("start=%s", start));
    check_start;

    hold_resets;
    check_idle;

    next_lite_edge;
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    hold_resets;
    check_idle;

    if (failures == 0) begin
      $display("GATESIM PASS %s: %0d cycles, power-up reset and reset while idle, no beat taken, port outputs at their reset values", start, cycle);
    end else begin
      $display("GATESIM FAIL %s: %0d failed checks in %0d cycles", start, failures, cycle);
    end
    $finish;
  end

endmodule
