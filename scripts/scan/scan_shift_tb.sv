`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = 16;
  localparam CHECKED_BITS = 64;             // bits compared on each chain
  localparam MAX_CYCLES = 4096;

  reg               clk = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  reg  [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  reg  [CHAINS-1:0] seen [0:MAX_CYCLES-1];
  integer           flops = 0;
  integer           seed = 1;
  integer           cycles;
  integer           cycle;
  integer           chain;
  integer           length;
  integer           found;
  integer           failures = 0;
  reg [1023:0]      delays;

  always #5 clk = ~clk;

  // Every input but the scan ports and the clock is held low.
  bdec dut (
    .clk            (clk),
    .core_rst_n     (1'b0),
    .lite_clk_en    (1'b0),
    .lite_rst_n     (1'b0),
    .s_axis_tdata   (128'd0),
    .s_axis_tkeep   (16'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axi_aresetn  (1'b0),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_rdata    (128'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .irq            (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // The first chains take one flop more when the count does not divide
  // evenly.
  function integer chain_length(input integer chain);
    chain_length = flops / CHAINS + (chain < flops % CHAINS ? 1 : 0);
  endfunction

  // Every SDFH stores and drives the inverse of its scan input, so a chain
  // of odd length inverts.
  function chain_matches(input integer chain, input integer length);
    integer cycle;
    begin
      chain_matches = 1'b1;
      for (cycle = length - 1; cycle < cycles; cycle = cycle + 1) begin
        if (seen[cycle][chain] !== (sent[cycle - length + 1][chain] ^ length[0])) begin
          chain_matches = 1'b0;
        end
      end
    end
  endfunction

  // SHIFT
  initial begin
    void'($value$plusargs("flops=%d", flops));
    void'($value$plusargs("seed=%d", seed));
    if (flops < CHAINS) begin
      $display("SCAN FAIL the netlist holds %0d scan flops", flops);
      $fatal(1);
    end
    cycles = chain_length(0) + CHECKED_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL chains of %0d flops are longer than this bench allows", chain_length(0));
      $fatal(1);
    end

    // Flop outputs change a little after the clock, so that a zero-delay
    // clock tree cannot race the data.
    if ($value$plusargs("delays=%s", delays)) begin
      $sdf_annotate(delays, dut);
    end

    void'($urandom(seed));
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      scan_in = $urandom;
      sent[cycle] = scan_in;
      @(posedge clk);
      #1;
      seen[cycle] = scan_out;
    end

    // CHECK
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_length(chain);
      if (chain_matches(chain, length)) begin
        $display("chain %2d: %0d flops, %0s", chain, length, length[0] ? "inverting" : "non-inverting");
      end else begin
        found = 0;
        for (cycle = cycles - CHECKED_BITS; cycle > 0; cycle = cycle - 1) begin
          if (chain_matches(chain, cycle)) begin
            found = cycle;
          end
        end
        if (found == 0) begin
          $display("SCAN FAIL chain %0d: expected %0d flops, scan_out[%0d] matches no length", chain, length, chain);
        end else begin
          $display("SCAN FAIL chain %0d: expected %0d flops, scan_out[%0d] matches %0d", chain, length, chain, found);
        end
        failures = failures + 1;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d flops, %0d bits checked on each", CHAINS, flops, CHECKED_BITS);
      $finish;
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
