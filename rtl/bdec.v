// Quarto-BDEC top level: units, table and history memories, clock gates and port masking.
module bdec #(
  parameter COPY_BYTES = 8
) (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         lite_clk_en,
  input  wire         lite_rst_n,

  input  wire [127:0] s_axis_tdata,
  input  wire [15:0]  s_axis_tkeep,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  output wire [127:0] m_axis_tdata,
  output wire [15:0]  m_axis_tkeep,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  input  wire         m_axi_aresetn,
  output wire [31:0]  m_axi_araddr,
  output wire [7:0]   m_axi_arlen,
  output wire [2:0]   m_axi_arsize,
  output wire [1:0]   m_axi_arburst,
  output wire         m_axi_arvalid,
  input  wire         m_axi_arready,
  input  wire [127:0] m_axi_rdata,
  input  wire [1:0]   m_axi_rresp,
  input  wire         m_axi_rlast,
  input  wire         m_axi_rvalid,
  output wire         m_axi_rready,

  input  wire [11:0]  s_axil_awaddr,
  input  wire         s_axil_awvalid,
  output wire         s_axil_awready,
  input  wire [31:0]  s_axil_wdata,
  input  wire [3:0]   s_axil_wstrb,
  input  wire         s_axil_wvalid,
  output wire         s_axil_wready,
  output wire [1:0]   s_axil_bresp,
  output wire         s_axil_bvalid,
  input  wire         s_axil_bready,
  input  wire [11:0]  s_axil_araddr,
  input  wire         s_axil_arvalid,
  output wire         s_axil_arready,
  output wire [31:0]  s_axil_rdata,
  output wire [1:0]   s_axil_rresp,
  output wire         s_axil_rvalid,
  input  wire         s_axil_rready,

  output wire         irq,

  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  // CLOCKS AND JOB CONTROL
  wire clk_bu;
  wire clk_hl;
  wire clk_sd;
  wire clk_cd;
  wire clk_ce;
  wire clk_dp;
  wire lite_clk;

  wire core_rst_q_n;
  wire job_start;
  wire job_stop;
  wire unit_gate_enable;
  wire bu_ce_gate_enable;
  wire dp_gate_enable;
  wire port_enable;

  bdec_clock_gate u_bu_clock_gate (
    .clk         (clk),
    .enable      (bu_ce_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_bu)
  );

  bdec_clock_gate u_hl_clock_gate (
    .clk         (clk),
    .enable      (unit_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_hl)
  );

  bdec_clock_gate u_sd_clock_gate (
    .clk         (clk),
    .enable      (unit_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_sd)
  );

  bdec_clock_gate u_cd_clock_gate (
    .clk         (clk),
    .enable      (unit_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_cd)
  );

  bdec_clock_gate u_ce_clock_gate (
    .clk         (clk),
    .enable      (bu_ce_gate_enable),
    .test_enable (scan_en),
    .gclk        (clk_ce)
  );

  // The dictionary port is also clocked while the shared memory's reset is
  // low, so that its request register is cleared even with no job or beat.
  bdec_clock_gate u_dp_clock_gate (
    .clk         (clk),
    .enable      (dp_gate_enable | ~m_axi_aresetn),
    .test_enable (scan_en),
    .gclk        (clk_dp)
  );

  bdec_clock_gate u_lite_clock_gate (
    .clk         (clk),
    .enable      (lite_clk_en),
    .test_enable (scan_en),
    .gclk        (lite_clk)
  );

  // UNIT SIGNALS
  wire [31:0]  bits_window;
  wire         bits_ready;
  wire [2:0]   bits_offset;
  wire [5:0]   hl_bits_advance;
  wire         hl_bits_align;
  wire [5:0]   sd_bits_advance;
  wire [5:0]   cd_bits_advance;
  wire [5:0]   bits_advance = hl_bits_advance | sd_bits_advance | cd_bits_advance;

  wire         raw_start;
  wire [24:0]  raw_length;
  wire         raw_valid;
  wire [127:0] raw_data;
  wire [4:0]   raw_count;
  wire         raw_ready;
  wire         raw_busy;
  wire         stream_end;
  wire         bu_done;
  wire [31:0]  in_count;
  wire         bu_error;
  wire [3:0]   bu_error_code;
  wire         bu_tready;

  wire         hl_dec_valid;
  wire [5:0]   hl_dec_tree;
  wire         hl_dec_ready;
  wire         hl_dec_done;
  wire [9:0]   hl_dec_symbol;
  wire         hl_tbl_ce;
  wire         hl_tbl_we;
  wire [3:0]   hl_tbl_sel;
  wire [7:0]   hl_tbl_addr;
  wire [255:0] hl_tbl_wdata;
  reg  [255:0] hl_tbl_rdata;

  wire         meta_start;
  wire         meta_raw;
  wire [24:0]  meta_length;
  wire         meta_last;
  wire         meta_done;
  wire [6:0]   cfg_nbltypes_l;
  wire [8:0]   cfg_nbltypes_i;
  wire [8:0]   cfg_nbltypes_d;
  wire [24:0]  cfg_count_l;
  wire [24:0]  cfg_count_i;
  wire [24:0]  cfg_count_d;
  wire [127:0] cfg_context_modes;
  wire [63:0]  cfg_one_tree;
  wire [1:0]   cfg_npostfix;
  wire [6:0]   cfg_ndirect;
  wire [14:0]  cfg_window_size;
  wire         hl_error;
  wire [3:0]   hl_error_code;

  wire         sym_req_valid;
  wire         sym_req_dist;
  wire [1:0]   sym_req_dist_ctx;
  wire         sym_req_ready;
  wire         sym_done;
  wire [9:0]   sym_symbol;
  wire         lit_req_valid;
  wire [24:0]  lit_req_count;
  wire         lit_req_ready;
  wire         lit_req_done;
  wire         lit_valid;
  wire [7:0]   lit_data;
  wire         lit_ready;
  wire         ctx_mark;
  wire         ctx_mark_p1_known;
  wire [7:0]   ctx_mark_p1;
  wire         ctx_mark_p2_known;
  wire [7:0]   ctx_mark_p2;
  wire         ctx_report_valid;
  wire [7:0]   ctx_report_p1;
  wire [7:0]   ctx_report_p2;
  wire         sd_error;
  wire [3:0]   sd_error_code;

  wire         cmd_valid;
  wire         cmd_ready;
  wire [2:0]   cmd_kind;
  wire [24:0]  cmd_length;
  wire [14:0]  cmd_distance;
  wire [6:0]   cmd_transform;
  wire         dreq_valid;
  wire         dreq_ready;
  wire [16:0]  dreq_offset;
  wire [4:0]   dreq_length;
  wire         cd_error;
  wire [3:0]   cd_error_code;

  wire         dword_valid;
  wire         dword_ready;
  wire [191:0] dword_data;
  wire [4:0]   dword_length;
  wire         ce_done;
  wire [31:0]  out_count;
  wire         ce_tvalid;

  wire [31:4]  dict_base;
  wire         beats_owed_zero;
  wire         dp_arvalid;
  wire         dp_rready;
  wire         dp_error;
  wire [3:0]   dp_error_code;

  // BIT UNPACKER
  bdec_bit_unpacker u_bit_unpacker (
    .clk           (clk_bu),
    .rst_n         (core_rst_q_n),
    .job_start     (job_start),
    .job_stop      (job_stop),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (bu_tready),
    .bits_window   (bits_window),
    .bits_ready    (bits_ready),
    .bits_offset   (bits_offset),
    .bits_advance  (bits_advance),
    .bits_align    (hl_bits_align),
    .raw_start     (raw_start),
    .raw_length    (raw_length),
    .raw_valid     (raw_valid),
    .raw_data      (raw_data),
    .raw_count     (raw_count),
    .raw_ready     (raw_ready),
    .raw_busy      (raw_busy),
    .stream_end    (stream_end),
    .bu_done       (bu_done),
    .in_count      (in_count),
    .error         (bu_error),
    .error_code    (bu_error_code)
  );

  // HEADER LOADER
  bdec_header_loader u_header_loader (
    .clk               (clk_hl),
    .rst_n             (core_rst_q_n),
    .job_start         (job_start),
    .bits_window       (bits_window),
    .bits_ready        (bits_ready),
    .bits_offset       (bits_offset),
    .hl_bits_advance   (hl_bits_advance),
    .hl_bits_align     (hl_bits_align),
    .hl_dec_valid      (hl_dec_valid),
    .hl_dec_tree       (hl_dec_tree),
    .hl_dec_ready      (hl_dec_ready),
    .hl_dec_done       (hl_dec_done),
    .hl_dec_symbol     (hl_dec_symbol),
    .hl_tbl_ce         (hl_tbl_ce),
    .hl_tbl_we         (hl_tbl_we),
    .hl_tbl_sel        (hl_tbl_sel),
    .hl_tbl_addr       (hl_tbl_addr),
    .hl_tbl_wdata      (hl_tbl_wdata),
    .hl_tbl_rdata      (hl_tbl_rdata),
    .meta_start        (meta_start),
    .meta_raw          (meta_raw),
    .meta_length       (meta_length),
    .meta_last         (meta_last),
    .meta_done         (meta_done),
    .cfg_nbltypes_l    (cfg_nbltypes_l),
    .cfg_nbltypes_i    (cfg_nbltypes_i),
    .cfg_nbltypes_d    (cfg_nbltypes_d),
    .cfg_count_l       (cfg_count_l),
    .cfg_count_i       (cfg_count_i),
    .cfg_count_d       (cfg_count_d),
    .cfg_context_modes (cfg_context_modes),
    .cfg_one_tree      (cfg_one_tree),
    .cfg_npostfix      (cfg_npostfix),
    .cfg_ndirect       (cfg_ndirect),
    .cfg_window_size   (cfg_window_size),
    .stream_end        (stream_end),
    .error             (hl_error),
    .error_code        (hl_error_code)
  );

  // TABLE MEMORIES
  // The header loader owns a memory while it accesses it and the symbol
  // decoder otherwise, because the two never access the tables together.
  wire         sd_lsym0_ce;
  wire [7:0]   sd_lsym0_addr;
  wire         sd_lsym1_ce;
  wire [7:0]   sd_lsym1_addr;
  wire         sd_cds0_ce;
  wire [7:0]   sd_cds0_addr;
  wire         sd_cds1_ce;
  wire [7:0]   sd_cds1_addr;
  wire         sd_cds2_ce;
  wire [7:0]   sd_cds2_addr;
  wire         sd_cds3_ce;
  wire [7:0]   sd_cds3_addr;
  wire         sd_lcm_ce;
  wire [7:0]   sd_lcm_addr;
  wire         sd_limits_ce;
  wire [5:0]   sd_limits_addr;
  wire         sd_bases_ce;
  wire [5:0]   sd_bases_addr;

  wire [127:0] lsym0_rdata;
  wire [127:0] lsym1_rdata;
  wire [127:0] cds0_rdata;
  wire [127:0] cds1_rdata;
  wire [127:0] cds2_rdata;
  wire [127:0] cds3_rdata;
  wire [127:0] lcm_rdata;
  wire [255:0] limits_rdata;
  wire [255:0] bases_rdata;

  wire [8:0] hl_own;
  assign hl_own[0] = hl_tbl_ce & (hl_tbl_sel == 4'd0);
  assign hl_own[1] = hl_tbl_ce & (hl_tbl_sel == 4'd1);
  assign hl_own[2] = hl_tbl_ce & (hl_tbl_sel == 4'd2);
  assign hl_own[3] = hl_tbl_ce & (hl_tbl_sel == 4'd3);
  assign hl_own[4] = hl_tbl_ce & (hl_tbl_sel == 4'd4);
  assign hl_own[5] = hl_tbl_ce & (hl_tbl_sel == 4'd5);
  assign hl_own[6] = hl_tbl_ce & (hl_tbl_sel == 4'd6);
  assign hl_own[7] = hl_tbl_ce & (hl_tbl_sel == 4'd7);
  assign hl_own[8] = hl_tbl_ce & (hl_tbl_sel == 4'd8);

  bdec_sram_256x128 u_lsym0 (
    .clk   (clk_sd),
    .ce    (hl_own[0] | sd_lsym0_ce),
    .we    (hl_own[0] & hl_tbl_we),
    .addr  (hl_own[0] ? hl_tbl_addr : sd_lsym0_addr),
    .wdata (hl_tbl_wdata[127:0]),
    .rdata (lsym0_rdata)
  );

  bdec_sram_256x128 u_lsym1 (
    .clk   (clk_sd),
    .ce    (hl_own[1] | sd_lsym1_ce),
    .we    (hl_own[1] & hl_tbl_we),
    .addr  (hl_own[1] ? hl_tbl_addr : sd_lsym1_addr),
    .wdata (hl_tbl_wdata[127:0]),
    .rdata (lsym1_rdata)
  );

  bdec_sram_256x128 u_cds0 (
    .clk   (clk_sd),
    .ce    (hl_own[2] | sd_cds0_ce),
    .we    (hl_own[2] & hl_tbl_we),
    .addr  (hl_own[2] ? hl_tbl_addr : sd_cds0_addr),
    .wdata (hl_tbl_wdata[127:0]),
    .rdata (cds0_rdata)
  );

  bdec_sram_256x128 u_cds1 (
    .clk   (clk_sd),
    .ce    (hl_own[3] | sd_cds1_ce),
    .we    (hl_own[3] & hl_tbl_we),
    .addr  (hl_own[3] ? hl_tbl_addr : sd_cds1_addr),
    .wdata (hl_tbl_wdata[127:0]),
    .rdata (cds1_rdata)
  );

  bdec_sram_256x128 u_cds2 (
    .clk   (clk_sd),
    .ce    (hl_own[4] | sd_cds2_ce),
    .we    (hl_own[4] & hl_tbl_we),
    .addr  (hl_own[4] ? hl_tbl_addr : sd_cds2_addr),
    .wdata (hl_tbl_wdata[127:0]),
    .rdata (cds2_rdata)
  );

  bdec_sram_256x128 u_cds3 (
    .clk   (clk_sd),
    .ce    (hl_own[5] | sd_cds3_ce),
    .we    (hl_own[5] & hl_tbl_we),
    .addr  (hl_own[5] ? hl_tbl_addr : sd_cds3_addr),
    .wdata (hl_tbl_wdata[127:0]),
    .rdata (cds3_rdata)
  );

  bdec_sram_256x128 u_lcm (
    .clk   (clk_sd),
    .ce    (hl_own[6] | sd_lcm_ce),
    .we    (hl_own[6] & hl_tbl_we),
    .addr  (hl_own[6] ? hl_tbl_addr : sd_lcm_addr),
    .wdata (hl_tbl_wdata[127:0]),
    .rdata (lcm_rdata)
  );

  bdec_sram_64x256 u_code_limits (
    .clk   (clk_sd),
    .ce    (hl_own[7] | sd_limits_ce),
    .we    (hl_own[7] & hl_tbl_we),
    .addr  (hl_own[7] ? hl_tbl_addr[5:0] : sd_limits_addr),
    .wdata (hl_tbl_wdata),
    .rdata (limits_rdata)
  );

  bdec_sram_64x256 u_code_bases (
    .clk   (clk_sd),
    .ce    (hl_own[8] | sd_bases_ce),
    .we    (hl_own[8] & hl_tbl_we),
    .addr  (hl_own[8] ? hl_tbl_addr[5:0] : sd_bases_addr),
    .wdata (hl_tbl_wdata),
    .rdata (bases_rdata)
  );

  // Read data follows the selection of the cycle before.
  reg [3:0] hl_read_sel;
  always @(posedge clk_hl) begin
    if (!core_rst_q_n) begin
      hl_read_sel <= 4'd0;
    end else begin
      hl_read_sel <= hl_tbl_sel;
    end
  end

  always @(*) begin
    case (hl_read_sel)
      4'd0:    hl_tbl_rdata = {128'd0, lsym0_rdata};
      4'd1:    hl_tbl_rdata = {128'd0, lsym1_rdata};
      4'd2:    hl_tbl_rdata = {128'd0, cds0_rdata};
      4'd3:    hl_tbl_rdata = {128'd0, cds1_rdata};
      4'd4:    hl_tbl_rdata = {128'd0, cds2_rdata};
      4'd5:    hl_tbl_rdata = {128'd0, cds3_rdata};
      4'd6:    hl_tbl_rdata = {128'd0, lcm_rdata};
      4'd7:    hl_tbl_rdata = limits_rdata;
      default: hl_tbl_rdata = bases_rdata;
    endcase
  end

  // SYMBOL DECODER
  bdec_symbol_decoder u_symbol_decoder (
    .clk               (clk_sd),
    .rst_n             (core_rst_q_n),
    .job_start         (job_start),
    .bits_window       (bits_window),
    .bits_ready        (bits_ready),
    .sd_bits_advance   (sd_bits_advance),
    .hl_dec_valid      (hl_dec_valid),
    .hl_dec_tree       (hl_dec_tree),
    .hl_dec_ready      (hl_dec_ready),
    .hl_dec_done       (hl_dec_done),
    .hl_dec_symbol     (hl_dec_symbol),
    .meta_start        (meta_start),
    .cfg_nbltypes_l    (cfg_nbltypes_l),
    .cfg_nbltypes_i    (cfg_nbltypes_i),
    .cfg_nbltypes_d    (cfg_nbltypes_d),
    .cfg_count_l       (cfg_count_l),
    .cfg_count_i       (cfg_count_i),
    .cfg_count_d       (cfg_count_d),
    .cfg_context_modes (cfg_context_modes),
    .cfg_one_tree      (cfg_one_tree),
    .sym_req_valid     (sym_req_valid),
    .sym_req_dist      (sym_req_dist),
    .sym_req_dist_ctx  (sym_req_dist_ctx),
    .sym_req_ready     (sym_req_ready),
    .sym_done          (sym_done),
    .sym_symbol        (sym_symbol),
    .lit_req_valid     (lit_req_valid),
    .lit_req_count     (lit_req_count),
    .lit_req_ready     (lit_req_ready),
    .lit_req_done      (lit_req_done),
    .lit_valid         (lit_valid),
    .lit_data          (lit_data),
    .lit_ready         (lit_ready),
    .ctx_mark          (ctx_mark),
    .ctx_mark_p1_known (ctx_mark_p1_known),
    .ctx_mark_p1       (ctx_mark_p1),
    .ctx_mark_p2_known (ctx_mark_p2_known),
    .ctx_mark_p2       (ctx_mark_p2),
    .ctx_report_valid  (ctx_report_valid),
    .ctx_report_p1     (ctx_report_p1),
    .ctx_report_p2     (ctx_report_p2),
    .sd_lsym0_ce       (sd_lsym0_ce),
    .sd_lsym0_addr     (sd_lsym0_addr),
    .sd_lsym1_ce       (sd_lsym1_ce),
    .sd_lsym1_addr     (sd_lsym1_addr),
    .sd_cds0_ce        (sd_cds0_ce),
    .sd_cds0_addr      (sd_cds0_addr),
    .sd_cds1_ce        (sd_cds1_ce),
    .sd_cds1_addr      (sd_cds1_addr),
    .sd_cds2_ce        (sd_cds2_ce),
    .sd_cds2_addr      (sd_cds2_addr),
    .sd_cds3_ce        (sd_cds3_ce),
    .sd_cds3_addr      (sd_cds3_addr),
    .sd_lcm_ce         (sd_lcm_ce),
    .sd_lcm_addr       (sd_lcm_addr),
    .sd_limits_ce      (sd_limits_ce),
    .sd_limits_addr    (sd_limits_addr),
    .sd_bases_ce       (sd_bases_ce),
    .sd_bases_addr     (sd_bases_addr),
    .lsym0_rdata       (lsym0_rdata),
    .lsym1_rdata       (lsym1_rdata),
    .cds0_rdata        (cds0_rdata),
    .cds1_rdata        (cds1_rdata),
    .cds2_rdata        (cds2_rdata),
    .cds3_rdata        (cds3_rdata),
    .lcm_rdata         (lcm_rdata),
    .limits_rdata      (limits_rdata),
    .bases_rdata       (bases_rdata),
    .error             (sd_error),
    .error_code        (sd_error_code)
  );

  // COMMAND DECODER
  bdec_command_decoder u_command_decoder (
    .clk               (clk_cd),
    .rst_n             (core_rst_q_n),
    .job_start         (job_start),
    .bits_window       (bits_window),
    .bits_ready        (bits_ready),
    .cd_bits_advance   (cd_bits_advance),
    .meta_start        (meta_start),
    .meta_raw          (meta_raw),
    .meta_length       (meta_length),
    .meta_last         (meta_last),
    .meta_done         (meta_done),
    .cfg_npostfix      (cfg_npostfix),
    .cfg_ndirect       (cfg_ndirect),
    .cfg_window_size   (cfg_window_size),
    .sym_req_valid     (sym_req_valid),
    .sym_req_dist      (sym_req_dist),
    .sym_req_dist_ctx  (sym_req_dist_ctx),
    .sym_req_ready     (sym_req_ready),
    .sym_done          (sym_done),
    .sym_symbol        (sym_symbol),
    .lit_req_valid     (lit_req_valid),
    .lit_req_count     (lit_req_count),
    .lit_req_ready     (lit_req_ready),
    .lit_req_done      (lit_req_done),
    .ctx_mark          (ctx_mark),
    .ctx_mark_p1_known (ctx_mark_p1_known),
    .ctx_mark_p1       (ctx_mark_p1),
    .ctx_mark_p2_known (ctx_mark_p2_known),
    .ctx_mark_p2       (ctx_mark_p2),
    .raw_start         (raw_start),
    .raw_length        (raw_length),
    .raw_busy          (raw_busy),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_kind          (cmd_kind),
    .cmd_length        (cmd_length),
    .cmd_distance      (cmd_distance),
    .cmd_transform     (cmd_transform),
    .dreq_valid        (dreq_valid),
    .dreq_ready        (dreq_ready),
    .dreq_offset       (dreq_offset),
    .dreq_length       (dreq_length),
    .error             (cd_error),
    .error_code        (cd_error_code)
  );

  // COPY ENGINE AND HISTORY
  wire [3:0]   hist_ce;
  wire [3:0]   hist_we;
  wire [31:0]  hist_addr;
  wire [127:0] hist_wdata;
  wire [127:0] hist_rdata0;
  wire [127:0] hist_rdata1;
  wire [127:0] hist_rdata2;
  wire [127:0] hist_rdata3;

  bdec_copy_engine #(
    .COPY_BYTES (COPY_BYTES)
  ) u_copy_engine (
    .clk              (clk_ce),
    .rst_n            (core_rst_q_n),
    .job_start        (job_start),
    .job_stop         (job_stop),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_kind         (cmd_kind),
    .cmd_length       (cmd_length),
    .cmd_distance     (cmd_distance),
    .cmd_transform    (cmd_transform),
    .lit_valid        (lit_valid),
    .lit_data         (lit_data),
    .lit_ready        (lit_ready),
    .raw_valid        (raw_valid),
    .raw_data         (raw_data),
    .raw_count        (raw_count),
    .raw_ready        (raw_ready),
    .dword_valid      (dword_valid),
    .dword_ready      (dword_ready),
    .dword_data       (dword_data),
    .dword_length     (dword_length),
    .hist_ce          (hist_ce),
    .hist_we          (hist_we),
    .hist_addr        (hist_addr),
    .hist_wdata       (hist_wdata),
    .hist_rdata0      (hist_rdata0),
    .hist_rdata1      (hist_rdata1),
    .hist_rdata2      (hist_rdata2),
    .hist_rdata3      (hist_rdata3),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (ce_tvalid),
    .m_axis_tready    (m_axis_tready),
    .ctx_report_valid (ctx_report_valid),
    .ctx_report_p1    (ctx_report_p1),
    .ctx_report_p2    (ctx_report_p2),
    .ce_done          (ce_done),
    .out_count        (out_count)
  );

  bdec_sram_256x128 u_hist0 (
    .clk   (clk_ce),
    .ce    (hist_ce[0]),
    .we    (hist_we[0]),
    .addr  (hist_addr[7:0]),
    .wdata (hist_wdata),
    .rdata (hist_rdata0)
  );

  bdec_sram_256x128 u_hist1 (
    .clk   (clk_ce),
    .ce    (hist_ce[1]),
    .we    (hist_we[1]),
    .addr  (hist_addr[15:8]),
    .wdata (hist_wdata),
    .rdata (hist_rdata1)
  );

  bdec_sram_256x128 u_hist2 (
    .clk   (clk_ce),
    .ce    (hist_ce[2]),
    .we    (hist_we[2]),
    .addr  (hist_addr[23:16]),
    .wdata (hist_wdata),
    .rdata (hist_rdata2)
  );

  bdec_sram_256x128 u_hist3 (
    .clk   (clk_ce),
    .ce    (hist_ce[3]),
    .we    (hist_we[3]),
    .addr  (hist_addr[31:24]),
    .wdata (hist_wdata),
    .rdata (hist_rdata3)
  );

  // DICTIONARY PORT
  bdec_dict_port u_dict_port (
    .clk             (clk_dp),
    .clk_free        (clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (core_rst_q_n),
    .job_start       (job_start),
    .job_stop        (job_stop),
    .dict_base       (dict_base),
    .dreq_valid      (dreq_valid),
    .dreq_ready      (dreq_ready),
    .dreq_offset     (dreq_offset),
    .dreq_length     (dreq_length),
    .dword_valid     (dword_valid),
    .dword_ready     (dword_ready),
    .dword_data      (dword_data),
    .dword_length    (dword_length),
    .m_axi_aresetn   (m_axi_aresetn),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (dp_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (dp_rready),
    .beats_owed_zero (beats_owed_zero),
    .error           (dp_error),
    .error_code      (dp_error_code)
  );

  // REGISTERS
  wire        ctrl_start;
  wire        ctrl_abort;
  wire [1:0]  irq_clear;
  wire [1:0]  irq_enable;
  wire [31:4] register_dict_base;
  wire        status_busy;
  wire        status_done;
  wire        status_error;
  wire        status_core_reset;
  wire        status_aborted;
  wire [3:0]  status_error_code;
  wire [1:0]  irq_status;

  bdec_regs #(
    .COPY_BYTES (COPY_BYTES)
  ) u_regs (
    .clk               (lite_clk),
    .lite_rst_n        (lite_rst_n),
    .s_axil_awaddr     (s_axil_awaddr[11:2]),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr[11:2]),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .status_busy       (status_busy),
    .status_done       (status_done),
    .status_error      (status_error),
    .status_core_reset (status_core_reset),
    .status_aborted    (status_aborted),
    .status_error_code (status_error_code),
    .irq_status        (irq_status),
    .out_count         (out_count),
    .in_count          (in_count),
    .ctrl_start        (ctrl_start),
    .ctrl_abort        (ctrl_abort),
    .irq_clear         (irq_clear),
    .irq_enable        (irq_enable),
    .dict_base         (register_dict_base)
  );

  // JOB CONTROL
  bdec_control u_control (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_rst_q_n      (core_rst_q_n),
    .ctrl_start        (ctrl_start),
    .ctrl_abort        (ctrl_abort),
    .irq_clear         (irq_clear),
    .irq_enable        (irq_enable),
    .dict_base_in      (register_dict_base),
    .dict_base         (dict_base),
    .bu_error          (bu_error),
    .bu_error_code     (bu_error_code),
    .hl_error          (hl_error),
    .hl_error_code     (hl_error_code),
    .sd_error          (sd_error),
    .sd_error_code     (sd_error_code),
    .cd_error          (cd_error),
    .cd_error_code     (cd_error_code),
    .dp_error          (dp_error),
    .dp_error_code     (dp_error_code),
    .ce_done           (ce_done),
    .bu_done           (bu_done),
    .beats_owed_zero   (beats_owed_zero),
    .job_start         (job_start),
    .job_stop          (job_stop),
    .unit_gate_enable  (unit_gate_enable),
    .bu_ce_gate_enable (bu_ce_gate_enable),
    .dp_gate_enable    (dp_gate_enable),
    .port_enable       (port_enable),
    .irq               (irq),
    .status_busy       (status_busy),
    .status_done       (status_done),
    .status_error      (status_error),
    .status_core_reset (status_core_reset),
    .status_aborted    (status_aborted),
    .status_error_code (status_error_code),
    .irq_status        (irq_status)
  );

  // PORT MASKING
  assign s_axis_tready = bu_tready & port_enable;
  assign m_axis_tvalid = ce_tvalid & port_enable;
  assign m_axi_arvalid = dp_arvalid;
  assign m_axi_rready = dp_rready;

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

endmodule
