module bdec_tb;

  localparam int REGION_BYTES = 1 << 19;
  localparam int IMAGE_BYTES  = 2 * REGION_BYTES;
  localparam int LITE_TIMEOUT = 64;         // AXI4-Lite cycles for one access
  localparam longint RUN_CYCLES = 4000000;

  localparam logic [11:0] REG_CTRL       = 12'h000;
  localparam logic [11:0] REG_STATUS     = 12'h004;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] REG_DICT_BASE  = 12'h010;
  localparam logic [11:0] REG_OUT_COUNT  = 12'h014;
  localparam logic [11:0] REG_IN_COUNT   = 12'h018;
  localparam logic [11:0] REG_ID         = 12'h01C;

  localparam logic [31:0] STATUS_BUSY       = 32'h01;
  localparam logic [31:0] STATUS_DONE       = 32'h02;
  localparam logic [31:0] STATUS_ERROR      = 32'h04;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h08;
  localparam logic [31:0] STATUS_ABORTED    = 32'h10;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int WAIT_IRQ_STATUS = 0;
  localparam int WAIT_STATUS_END = 1;
  localparam int WAIT_ABORTED    = 2;

  localparam int POST_HOLDS = 8;            // input holds swept across the posting of an error
  localparam int POST_SPAN  = 8;            // cycles either side of irq that are compared

  // RUN SETTINGS
  real         period_ns = 1.25;
  real         drive_delay = 0.125;
  string       test = "";
  int unsigned seed = 1;
  int          stress = 0;

  // CLOCK, RESETS AND LITE CLOCK ENABLE
  reg     clk = 1'b0;
  reg     core_rst_n = 1'b0;
  reg     lite_rst_n = 1'b0;
  reg     m_axi_aresetn = 1'b0;
  reg     lite_clk_en = 1'b0;
  longint cycle = 0;

  initial begin : clock
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_delay = period_ns / 10.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin : counter
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  // The lite clock edge is the clk edge that ends a cycle with lite_clk_en high.
  initial begin : lite_enable
    forever begin
      @(posedge clk);
      #(drive_delay);
      lite_clk_en = !lite_clk_en;
    end
  end

  // DESIGN
  reg  [127:0] s_axis_tdata = 128'h0;
  reg  [15:0]  s_axis_tkeep = 16'h0;
  reg          s_axis_tlast = 1'b0;
  reg          s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  wire [127:0] m_axis_tdata;
  wire [15:0]  m_axis_tkeep;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  reg          m_axis_tready = 1'b0;
  wire [31:0]  m_axi_araddr;
  wire [7:0]   m_axi_arlen;
  wire [2:0]   m_axi_arsize;
  wire [1:0]   m_axi_arburst;
  wire         m_axi_arvalid;
  wire         m_axi_arready;
  wire [127:0] m_axi_rdata;
  wire [1:0]   m_axi_rresp;
  wire         m_axi_rlast;
  wire         m_axi_rvalid;
  wire         m_axi_rready;
  reg  [11:0]  s_axil_awaddr = 12'h0;
  reg          s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  reg  [31:0]  s_axil_wdata = 32'h0;
  reg  [3:0]   s_axil_wstrb = 4'h0;
  reg          s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire [1:0]   s_axil_bresp;
  wire         s_axil_bvalid;
  reg          s_axil_bready = 1'b0;
  reg  [11:0]  s_axil_araddr = 12'h0;
  reg          s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire [31:0]  s_axil_rdata;
  wire [1:0]   s_axil_rresp;
  wire         s_axil_rvalid;
  reg          s_axil_rready = 1'b0;
  wire         irq;
  wire [15:0]  scan_out;

  bdec dut (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .lite_clk_en    (lite_clk_en),
    .lite_rst_n     (lite_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axi_aresetn  (m_axi_aresetn),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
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
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // DICTIONARY MEMORY AND STREAM CHECKERS
  bdec_tb_dict_memory u_memory (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .aresetn    (m_axi_aresetn),
    .araddr     (m_axi_araddr),
    .arlen      (m_axi_arlen),
    .arsize     (m_axi_arsize),
    .arburst    (m_axi_arburst),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .rdata      (m_axi_rdata),
    .rresp      (m_axi_rresp),
    .rlast      (m_axi_rlast),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready)
  );

  bit source_active = 1'b0;
  bit source_restart = 1'b0;      // drop the beat on offer after a core reset
  bit source_dropped = 1'b0;
  bit checks_on = 1'b0;           // the first reset has acted

  bdec_tb_stream_checker #(.NAME("s_axis")) u_input_checker (
    .clk              (clk),
    .tdata            (s_axis_tdata),
    .tkeep            (s_axis_tkeep),
    .tlast            (s_axis_tlast),
    .tvalid           (s_axis_tvalid),
    .tready           (s_axis_tready),
    .withdraw_allowed (!source_active || source_dropped),
    .restart          (!core_rst_n)
  );

  bdec_tb_stream_checker #(.NAME("m_axis")) u_output_checker (
    .clk              (clk),
    .tdata            (m_axis_tdata),
    .tkeep            (m_axis_tkeep),
    .tlast            (m_axis_tlast),
    .tvalid           (m_axis_tvalid && checks_on),
    .tready           (m_axis_tready),
    .withdraw_allowed (!core_rst_n),
    .restart          (!core_rst_n)
  );

  // FAILURES
  int      errors = 0;
  string   first_failure = "";
  realtime first_failure_time = 0;
  string   case_label = "start";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0.3f ns, %s: %s", $realtime, case_label, message);
    end
    if (first_failure == "") begin
      first_failure = $sformatf("%s: %s", case_label, message);
      first_failure_time = $realtime;
    end
  endfunction

  function automatic int total_errors();
    return errors + u_memory.errors + u_input_checker.errors + u_output_checker.errors;
  endfunction

  // The report is printed by one process, so that its code exists once.
  bit finish_request = 1'b0;

  initial begin : finisher
    string reason;
    realtime when;

    wait (finish_request);
    reason = first_failure;
    when = first_failure_time;
    if (u_memory.first_failure != "" && (reason == "" || u_memory.first_failure_time < when)) begin
      reason = {"dictionary port: ", u_memory.first_failure};
      when = u_memory.first_failure_time;
    end
    if (u_input_checker.first_failure != "" && (reason == "" || u_input_checker.first_failure_time < when)) begin
      reason = {"s_axis: ", u_input_checker.first_failure};
      when = u_input_checker.first_failure_time;
    end
    if (u_output_checker.first_failure != "" && (reason == "" || u_output_checker.first_failure_time < when)) begin
      reason = {"m_axis: ", u_output_checker.first_failure};
      when = u_output_checker.first_failure_time;
    end
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d failures, the first at %0.3f ns: %s", total_errors(), when, reason);
      $display("BENCH FAIL");
    end
    $finish;
  end

  task automatic finish_run();
    finish_request = 1'b1;
    forever @(posedge clk);
  endtask

  task automatic stop_on_failure();
    if (total_errors() != 0) begin
      finish_run();
    end
  endtask

  // RANDOM NUMBERS
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // CASE IMAGES
  reg [7:0] image [0:IMAGE_BYTES-1];

  int case_list [$];
  int probe_list [$];

  int case_in_at;
  int case_in_length;
  int case_out_at;
  int case_out_length;
  int case_outcome;
  int case_code;
  int case_literal;
  int case_dictionary;
  int case_flags;
  int case_next;

  function automatic int unsigned word_at(input int at);
    return {image[at + 3], image[at + 2], image[at + 1], image[at]};
  endfunction

  function automatic int padded(input int length);
    return (length + 15) / 16 * 16;
  endfunction

  function automatic void read_case(input int at);
    case_in_length = int'(word_at(at));
    case_out_length = int'(word_at(at + 4));
    case_outcome = image[at + 8];
    case_code = image[at + 9];
    case_literal = {image[at + 11], image[at + 10]};
    case_dictionary = {image[at + 13], image[at + 12]};
    case_flags = image[at + 14];
    case_in_at = at + 16;
    case_out_at = case_in_at + padded(case_in_length);
    case_next = case_out_at + padded(case_out_length);
  endfunction

  task automatic fail_now(input string message);
    fail(message);
    finish_run();
  endtask

  task automatic load_cases(input string file, input int region, inout int list [$]);
    int fd;
    int at;

    fd = $fopen(file, "r");
    if (fd == 0) begin
      fail_now($sformatf("cannot open %s", file));
    end
    $fclose(fd);
    list.delete();

    for (int i = region; i < region + REGION_BYTES; i++) begin
      image[i] = 8'h0;
    end
    $readmemh(file, image, region);

    at = region;
    forever begin
      if (at + 16 > region + REGION_BYTES) begin
        fail_now($sformatf("%s has no end marker", file));
      end
      if (word_at(at) == 32'hffff_ffff) begin
        break;
      end
      read_case(at);
      if (case_in_length < 0 || case_out_length < 0 || case_outcome > 1 || case_code > 8
          || case_next > region + REGION_BYTES) begin
        fail_now($sformatf("%s: case %0d at byte %0d has a bad header", file, list.size(), at - region));
      end
      list.push_back(at);
      at = case_next;
    end
    if (list.size() == 0) begin
      fail_now($sformatf("%s holds no case", file));
    end
    $display("%s: %0d cases", file, list.size());
  endtask

  // JOB STATE
  bit          job_armed = 1'b0;         // START issued and the end not yet seen
  bit          transfers_closed = 1'b0;  // the job has stopped: no beat may move
  bit          expect_error = 1'b0;
  int          expect_code = 0;
  bit          expect_either = 1'b0;     // code 6 or 7
  bit          disturbed = 1'b0;         // aborted or reset by the bench
  logic [31:0] job_base = 32'h0;
  logic [31:0] irq_enable = 32'h0;
  longint      case_deadline = 0;
  longint      case_budget = 0;

  // COMPRESSED INPUT SOURCE
  int      source_at = 0;
  int      source_length = 0;
  int      job_in_length = 0;       // input bytes of the running job's stream
  int      source_next = 0;         // first byte of the beat on offer
  int      source_taken = 0;
  int      source_gap_pct = 0;
  longint  source_hold_until = 0;   // no beat is offered before this edge
  bit      source_hold_last = 1'b0; // the TLAST beat waits for source_last_release
  longint  source_last_release = 0;
  bit      source_armed = 1'b0;     // the stream on offer belongs to a started job
  bit      source_follow = 1'b0;    // offer the queued stream right after the TLAST beat
  bit      source_queued = 1'b0;    // the stream on offer is the queued one, not yet started
  bit      source_switch = 1'b0;
  int      follow_at = 0;
  int      follow_length = 0;
  bit      input_done = 1'b0;
  longint  input_done_edge = 0;
  bit      input_started = 1'b0;
  longint  first_input_edge = 0;
  realtime first_input_time = 0;

  initial begin : source
    bit fire;

    forever begin
      @(negedge clk);
      fire = s_axis_tvalid && s_axis_tready;
      if (fire) begin
        if (source_queued) begin
          fail("a beat of the next stream was taken before its START");
        end else if (!job_armed || !source_armed) begin
          fail("s_axis beat taken while no job is started");
        end else if (transfers_closed || input_done) begin
          fail("s_axis beat taken after the job stopped");
        end
        source_taken += $countones(s_axis_tkeep);
        source_next += 16;
        if (!input_started) begin
          input_started = 1'b1;
          first_input_edge = cycle + 1;
          first_input_time = $realtime + period_ns / 2.0;
        end
        if (s_axis_tlast && !source_queued) begin
          input_done = 1'b1;
          input_done_edge = cycle + 1;
          if (source_follow) begin
            source_follow = 1'b0;
            source_switch = 1'b1;
          end
        end
      end

      @(posedge clk);
      #(drive_delay);
      source_dropped = 1'b0;
      if (source_switch) begin
        // the next stream follows at once, as a DMA source sends it
        source_switch = 1'b0;
        source_queued = 1'b1;
        source_armed = 1'b0;
        source_at = follow_at;
        source_length = follow_length;
        source_next = 0;
      end
      if (source_restart) begin
        source_restart = 1'b0;
        source_dropped = s_axis_tvalid && !fire;
        s_axis_tvalid = 1'b0;
      end else if (s_axis_tvalid && !fire && source_active) begin
        // hold the beat on offer
      end else if (source_active && cycle >= source_hold_until
                   && (source_next < source_length || source_next == 0)
                   && !(source_hold_last && source_next + 16 >= source_length && cycle < source_last_release)
                   && int'(next_random() % 100) >= source_gap_pct) begin
        // an empty stream is one beat with TKEEP all zero and TLAST
        for (int i = 0; i < 16; i++) begin
          if (source_next + i < source_length) begin
            s_axis_tdata[8*i +: 8] = image[source_at + source_next + i];
            s_axis_tkeep[i] = 1'b1;
          end else begin
            s_axis_tdata[8*i +: 8] = 8'h0;
            s_axis_tkeep[i] = 1'b0;
          end
        end
        s_axis_tlast = source_next + 16 >= source_length;
        s_axis_tvalid = 1'b1;
      end else begin
        s_axis_tvalid = 1'b0;
      end
    end
  end

  // DECODED OUTPUT SINK
  bit      sink_active = 1'b0;
  int      sink_at = 0;
  int      sink_length = 0;           // expected bytes, or the prefix before an error
  bit      sink_prefix_only = 1'b0;   // an error: full beats of the prefix, then the closing beat
  bit      sink_may_close = 1'b0;     // an abort: the closing beat may end the stream early
  bit      sink_closed = 1'b0;        // the closing beat was taken
  int      sink_ready_pct = 100;
  int      sink_bytes = 0;
  int      sink_beats = 0;
  bit      output_done = 1'b0;
  bit      sink_hold_last = 1'b0;     // TREADY waits for sink_release on the TLAST beat
  longint  sink_release = 0;
  longint  output_done_edge = 0;
  longint  last_output_edge = 0;
  realtime last_output_time = 0;
  int      copy_first_beat = -1;      // output beat whose edge is kept in copy_first_edge
  longint  copy_first_edge = 0;

  task automatic take_output_beat();
    int total_beats;
    int remaining;
    logic [15:0] expected_keep;
    bit expected_last;
    logic [7:0] expected_byte;

    if (!sink_active) begin
      fail("m_axis beat sent while no job is running");
      return;
    end
    if (transfers_closed) begin
      fail("m_axis beat sent after the job stopped");
    end
    if (output_done) begin
      fail("m_axis beat sent after TLAST");
    end

    total_beats = sink_length == 0 ? 1 : (sink_length + 15) / 16;
    remaining = sink_length - 16 * sink_beats;
    if ((sink_prefix_only || sink_may_close) && m_axis_tlast && m_axis_tkeep == 16'h0) begin
      // the closing beat of a job that stopped early
      expected_keep = 16'h0;
      expected_last = 1'b1;
      sink_closed = 1'b1;
    end else if (sink_prefix_only) begin
      expected_keep = 16'hffff;
      expected_last = 1'b0;
      if (m_axis_tlast) begin
        fail($sformatf("m_axis beat %0d closes a stopped job with TKEEP 0x%04h, expected TKEEP 0",
                       sink_beats, m_axis_tkeep));
      end else if (remaining < 16) begin
        fail($sformatf("m_axis beat %0d goes past the %0d bytes decoded before the error", sink_beats, sink_length));
      end
    end else begin
      if (sink_beats >= total_beats) begin
        fail($sformatf("m_axis beat %0d beyond the %0d beats of the stream", sink_beats, total_beats));
      end
      expected_keep = remaining >= 16 ? 16'hffff : 16'((1 << (remaining > 0 ? remaining : 0)) - 1);
      expected_last = sink_beats == total_beats - 1;
    end

    if (m_axis_tkeep != expected_keep && !(sink_prefix_only && m_axis_tlast)) begin
      fail($sformatf("m_axis beat %0d has TKEEP 0x%04h, expected 0x%04h", sink_beats, m_axis_tkeep, expected_keep));
    end
    if (m_axis_tlast != expected_last && !sink_prefix_only) begin
      fail($sformatf("m_axis beat %0d has TLAST %0d, expected %0d", sink_beats, m_axis_tlast, expected_last));
    end
    for (int i = 0; i < 16; i++) begin
      if (m_axis_tkeep[i] && 16 * sink_beats + i < sink_length) begin
        expected_byte = image[sink_at + 16 * sink_beats + i];
        if (m_axis_tdata[8*i +: 8] != expected_byte) begin
          fail($sformatf("output byte %0d is 0x%02h, expected 0x%02h", 16 * sink_beats + i,
                         m_axis_tdata[8*i +: 8], expected_byte));
          break;
        end
      end
    end

    if (sink_beats == copy_first_beat) begin
      copy_first_edge = cycle + 1;
    end
    sink_bytes += $countones(m_axis_tkeep);
    sink_beats++;
    last_output_edge = cycle + 1;
    last_output_time = $realtime + period_ns / 2.0;
    if (m_axis_tlast) begin
      output_done = 1'b1;
      output_done_edge = cycle + 1;
    end
  endtask

  initial begin : sink
    forever begin
      @(negedge clk);
      if (checks_on && m_axis_tvalid && m_axis_tready) begin
        take_output_beat();
      end

      @(posedge clk);
      #(drive_delay);
      m_axis_tready = int'(next_random() % 100) < sink_ready_pct;
      if (sink_hold_last && m_axis_tvalid && m_axis_tlast) begin
        m_axis_tready = cycle >= sink_release;
      end
    end
  end

  // PORTS DURING RESETS
  // m_axi_arvalid may stay high through a core reset, for a request issued
  // before it; the dictionary memory checks that no new one starts.
  initial begin : reset_monitor
    bit core_low_before;
    bit lite_low_before;
    bit dictionary_low_before;

    core_low_before = 1'b0;
    lite_low_before = 1'b0;
    dictionary_low_before = 1'b0;
    forever begin
      @(negedge clk);
      if (core_low_before) begin
        if (s_axis_tready || m_axis_tvalid || m_axi_rready || irq) begin
          fail($sformatf("core reset: s_axis_tready %0d m_axis_tvalid %0d m_axi_rready %0d irq %0d, all must be low",
                         s_axis_tready, m_axis_tvalid, m_axi_rready, irq));
        end
      end
      core_low_before = !core_rst_n;

      if (dictionary_low_before) begin
        if (m_axi_arvalid || m_axi_rready) begin
          fail($sformatf("m_axi_aresetn low: m_axi_arvalid %0d m_axi_rready %0d, both must be low",
                         m_axi_arvalid, m_axi_rready));
        end
      end
      dictionary_low_before = !m_axi_aresetn;

      if (lite_clk_en) begin
        if (lite_low_before) begin
          if (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid) begin
            fail("AXI4-Lite reset: ready and valid outputs must be low");
          end
        end
        lite_low_before = !lite_rst_n;
      end
    end
  end

  // AXI4-LITE RESPONSES AND IDLE READINESS
  bit lite_busy = 1'b0;           // the bench has an access in progress

  initial begin : lite_monitor
    bit b_waiting;
    bit r_waiting;
    bit idle_before;
    bit reset_before;
    logic [1:0]  held_bresp;
    logic [1:0]  held_rresp;
    logic [31:0] held_rdata;

    b_waiting = 1'b0;
    r_waiting = 1'b0;
    held_bresp = 2'b00;
    held_rresp = 2'b00;
    held_rdata = 32'h0;
    idle_before = 1'b0;
    reset_before = 1'b1;
    forever begin
      do @(negedge clk); while (!lite_clk_en);
      if (checks_on && !reset_before && idle_before && !lite_busy) begin
        if (!s_axil_awready || !s_axil_wready || !s_axil_arready) begin
          fail($sformatf("idle AXI4-Lite slave with awready %0d wready %0d arready %0d, all must be high",
                         s_axil_awready, s_axil_wready, s_axil_arready));
        end
      end
      idle_before = !lite_busy;
      reset_before = !lite_rst_n;
      if (checks_on && lite_rst_n) begin
        if (b_waiting && (!s_axil_bvalid || s_axil_bresp != held_bresp)) begin
          fail("BVALID or BRESP changed before BREADY");
        end
        if (r_waiting && (!s_axil_rvalid || s_axil_rresp != held_rresp || s_axil_rdata != held_rdata)) begin
          fail("RVALID, RRESP or RDATA changed before RREADY");
        end
        if (s_axil_bvalid && s_axil_bresp != OKAY && s_axil_bresp != SLVERR) begin
          fail($sformatf("BRESP %0d is neither OKAY nor SLVERR", s_axil_bresp));
        end
        if (s_axil_rvalid && s_axil_rresp != OKAY && s_axil_rresp != SLVERR) begin
          fail($sformatf("RRESP %0d is neither OKAY nor SLVERR", s_axil_rresp));
        end
      end
      b_waiting = s_axil_bvalid && !s_axil_bready && lite_rst_n;
      r_waiting = s_axil_rvalid && !s_axil_rready && lite_rst_n;
      held_bresp = s_axil_bresp;
      held_rresp = s_axil_rresp;
      held_rdata = s_axil_rdata;
    end
  end

  // INTERRUPT TIMING
  // Interface, Job flow item 4: STATUS and IRQ_STATUS show the outcome from
  // the second clk edge after the last of three handshakes (the output TLAST
  // beat, the input TLAST beat and the last owed dictionary beat), and irq
  // rises one cycle later, at the third. A rise is held to that edge when
  // IRQ_ENABLE was written before the last handshake; the rise itself is
  // awaited by the tests that end on irq.
  bit irq_seen = 1'b0;             // irq was high since the bench cleared this
  bit irq_watch = 1'b0;            // irq must not fall: no W1C write is made
  longint irq_rise_edge = 0;
  longint irq_enable_edge = 0;     // IRQ_ENABLE holds its last written value from this edge

  initial begin : irq_monitor
    bit irq_before;
    longint last_handshake;

    irq_before = 1'b0;
    forever begin
      @(negedge clk);
      if (checks_on && irq && !irq_before && job_armed && !disturbed) begin
        if (u_memory.owed_beats != 0 || u_memory.owed_zero_edge > cycle) begin
          fail("irq rose while dictionary beats were owed");
        end
        if (!output_done || output_done_edge > cycle || !input_done || input_done_edge > cycle) begin
          fail("irq rose before both TLAST beats were taken");
        end
        last_handshake = output_done_edge;
        if (input_done_edge > last_handshake) begin
          last_handshake = input_done_edge;
        end
        if (u_memory.owed_zero_edge > last_handshake) begin
          last_handshake = u_memory.owed_zero_edge;
        end
        if (irq_enable_edge <= last_handshake && cycle != last_handshake + 3) begin
          fail($sformatf("irq rose %0d edges after the last closing handshake, expected 3 (edges: irq %0d, output TLAST %0d, input TLAST %0d, last owed dictionary beat %0d)",
                         cycle - last_handshake, cycle, output_done_edge, input_done_edge, u_memory.owed_zero_edge));
        end
      end
      if (irq_watch && irq_before && !irq) begin
        fail("irq fell while no W1C write was made");
      end
      if (irq && !irq_before) begin
        irq_rise_edge = cycle;
      end
      irq_before = irq;
      if (irq) begin
        irq_seen = 1'b1;
      end
    end
  end

  // WATCHDOG
  // A run that has failed stops a while later, so that a hang after the
  // first failure does not run to the case budget.
  localparam int AFTER_FAILURE = 20000;

  initial begin : watchdog
    longint failed_at;

    failed_at = 0;
    forever begin
      @(negedge clk);
      if (failed_at == 0 && total_errors() != 0) begin
        failed_at = cycle;
      end
      if (failed_at != 0 && cycle > failed_at + AFTER_FAILURE) begin
        finish_run();
      end
      if (case_deadline != 0 && cycle > case_deadline) begin
        fail($sformatf("no end within %0d cycles (in %0d of %0d bytes, out %0d of %0d bytes, %0d bursts outstanding, %0d beats owed)",
                       case_budget, source_taken, source_length, sink_bytes, sink_length,
                       u_memory.outstanding_bursts, u_memory.owed_beats));
        finish_run();
      end
      if (cycle > RUN_CYCLES) begin
        fail($sformatf("the run passed %0d cycles", RUN_CYCLES));
        finish_run();
      end
    end
  end

  // AXI4-LITE MASTER
  // Every access runs in the lite_master process below. The register tasks
  // only post a request and wait, so that the access code exists once.
  localparam int LITE_WRITE = 0;
  localparam int LITE_READ  = 1;

  int          lite_ready_pct = 100;
  int          lite_address_lag = 0;     // AXI4-Lite cycles before AWVALID rises
  int          lite_data_lag = 0;        // AXI4-Lite cycles before WVALID rises
  bit          lite_request = 1'b0;
  int          lite_kind = LITE_WRITE;
  logic [11:0] lite_address = 12'h0;
  logic [31:0] lite_data = 32'h0;        // write data, then the data read
  logic [3:0]  lite_strobe = 4'hf;
  logic [1:0]  lite_expected = OKAY;
  bit          lite_compare = 1'b0;      // check the data read against lite_value
  logic [31:0] lite_value = 32'h0;
  logic [31:0] lite_mask = 32'hffff_ffff;
  int          lite_reset_wait = -1;     // AXI4-Lite cycles after the handshake before a reset, or -1
  int          lite_reset_edges = 2;
  longint      lite_read_edge = 0;       // edge at which the last read address was taken

  task automatic lite_drive_point();
    do @(posedge clk); while (!lite_clk_en);
    #(drive_delay);
  endtask

  task automatic lite_sample();
    do @(negedge clk); while (!lite_clk_en);
  endtask

  task automatic lite_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response);
    bit address_done;
    bit data_done;
    bit done;
    int waited;
    int response_wait;

    lite_drive_point();
    s_axil_awaddr = address;
    s_axil_awvalid = lite_address_lag == 0;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = lite_data_lag == 0;
    s_axil_bready = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    done = 1'b0;
    waited = 0;
    response_wait = 0;
    response = 2'b11;
    while (!done) begin
      lite_sample();
      if (s_axil_bvalid && !(address_done && data_done)) begin
        fail($sformatf("BVALID for 0x%03h before its address and data were taken", address));
      end
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        response = s_axil_bresp;
        done = 1'b1;
      end
      if (address_done && data_done && !s_axil_bvalid) begin
        response_wait++;
        if (response_wait == 5) begin
          fail($sformatf("write to 0x%03h answered more than four AXI4-Lite cycles after it was taken", address));
        end
      end
      waited++;
      if (waited > LITE_TIMEOUT && !done) begin
        fail($sformatf("write to 0x%03h not answered in %0d AXI4-Lite cycles", address, LITE_TIMEOUT));
        done = 1'b1;
      end
      lite_drive_point();
      s_axil_awvalid = !(address_done || done) && waited >= lite_address_lag;
      s_axil_wvalid = !(data_done || done) && waited >= lite_data_lag;
      s_axil_bready = !done && address_done && data_done && int'(next_random() % 100) < lite_ready_pct;
    end
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit done;
    int waited;
    int response_wait;

    lite_drive_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    address_done = 1'b0;
    done = 1'b0;
    waited = 0;
    response_wait = 0;
    data = 32'h0;
    response = 2'b11;
    while (!done) begin
      lite_sample();
      if (s_axil_rvalid && !address_done) begin
        fail($sformatf("RVALID for 0x%03h before its address was taken", address));
      end
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1'b1;
        lite_read_edge = cycle + 1;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        done = 1'b1;
      end
      if (address_done && !s_axil_rvalid) begin
        response_wait++;
        if (response_wait == 5) begin
          fail($sformatf("read of 0x%03h answered more than four AXI4-Lite cycles after it was taken", address));
        end
      end
      waited++;
      if (waited > LITE_TIMEOUT && !done) begin
        fail($sformatf("read of 0x%03h not answered in %0d AXI4-Lite cycles", address, LITE_TIMEOUT));
        done = 1'b1;
      end
      lite_drive_point();
      if (address_done || done) begin
        s_axil_arvalid = 1'b0;
      end
      s_axil_rready = !done && address_done && int'(next_random() % 100) < lite_ready_pct;
    end
  endtask

  // The access is taken, its response is left waiting for lite_reset_wait
  // cycles, and then lite_rst_n falls. Afterwards the slave must be idle and
  // no response of the ended access may appear, even with the ready signals high.
  task automatic lite_interrupted(input bit is_read, input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit taken;
    int waited;

    lite_drive_point();
    if (is_read) begin
      s_axil_araddr = address;
      s_axil_arvalid = 1'b1;
      s_axil_rready = 1'b0;
    end else begin
      s_axil_awaddr = address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata = data;
      s_axil_wstrb = 4'hf;
      s_axil_wvalid = 1'b1;
      s_axil_bready = 1'b0;
    end
    address_done = 1'b0;
    data_done = is_read;
    taken = 1'b0;
    waited = 0;
    while (!taken) begin
      lite_sample();
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        address_done = 1'b1;
      end
      taken = address_done && data_done;
      waited++;
      if (waited > LITE_TIMEOUT && !taken) begin
        fail($sformatf("access to 0x%03h not taken in %0d AXI4-Lite cycles", address, LITE_TIMEOUT));
        taken = 1'b1;
      end
      lite_drive_point();
      if (address_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_arvalid = 1'b0;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    repeat (lite_reset_wait) lite_drive_point();

    lite_rst_n = 1'b0;
    repeat (lite_reset_edges) lite_drive_point();
    lite_rst_n = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;

    // The first sample still sees the reset state.
    lite_sample();
    for (int i = 0; i < 8; i++) begin
      lite_sample();
      if (s_axil_bvalid || s_axil_rvalid) begin
        fail($sformatf("BVALID %0d RVALID %0d after an AXI4-Lite reset ended the access to 0x%03h",
                       s_axil_bvalid, s_axil_rvalid, address));
      end
      if (!s_axil_awready || !s_axil_wready || !s_axil_arready) begin
        fail($sformatf("awready %0d wready %0d arready %0d after an AXI4-Lite reset ended an access, all must be high",
                       s_axil_awready, s_axil_wready, s_axil_arready));
      end
    end
    lite_drive_point();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
  endtask

  function automatic string register_name(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      REG_CTRL:       return "CTRL";
      REG_STATUS:     return "STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_DICT_BASE:  return "DICT_BASE";
      REG_OUT_COUNT:  return "OUT_COUNT";
      REG_IN_COUNT:   return "IN_COUNT";
      REG_ID:         return "ID";
      default:        return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      OKAY:    return "OKAY";
      SLVERR:  return "SLVERR";
      2'b01:   return "EXOKAY";
      default: return "DECERR";
    endcase
  endfunction

  initial begin : lite_master
    logic [1:0]  response;
    logic [31:0] value;

    forever begin
      wait (lite_request);
      lite_busy = 1'b1;
      if (lite_reset_wait >= 0) begin
        lite_interrupted(lite_kind == LITE_READ, lite_address, lite_data);
      end else if (lite_kind == LITE_WRITE) begin
        lite_write(lite_address, lite_data, lite_strobe, response);
        if (response != lite_expected) begin
          fail($sformatf("write of 0x%08h to %s answered %s, expected %s", lite_data, register_name(lite_address),
                         response_name(response), response_name(lite_expected)));
        end
      end else begin
        lite_read(lite_address, value, response);
        lite_data = value;
        if (response != lite_expected) begin
          fail($sformatf("read of %s answered %s, expected %s", register_name(lite_address),
                         response_name(response), response_name(lite_expected)));
        end
        if (lite_compare && (value & lite_mask) != (lite_value & lite_mask)) begin
          fail($sformatf("%s reads 0x%08h, expected 0x%08h", register_name(lite_address), value & lite_mask,
                         lite_value & lite_mask));
        end
      end
      lite_busy = 1'b0;
      lite_request = 1'b0;
    end
  end

  task automatic lite_access(input int kind, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, input logic [1:0] expected, input bit compare,
                             input logic [31:0] mask);
    lite_kind = kind;
    lite_address = address;
    lite_data = data;
    lite_strobe = strobe;
    lite_expected = expected;
    lite_compare = compare;
    lite_value = data;
    lite_mask = mask;
    lite_reset_wait = -1;
    lite_request = 1'b1;
    wait (!lite_request);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input logic [1:0] expected = OKAY, input logic [3:0] strobe = 4'hf);
    lite_access(LITE_WRITE, address, data, strobe, expected, 1'b0, 32'h0);
    if (address[11:2] == REG_IRQ_ENABLE[11:2]) begin
      irq_enable_edge = cycle;
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input logic [1:0] expected = OKAY);
    lite_access(LITE_READ, address, 32'h0, 4'h0, expected, 1'b0, 32'h0);
    data = lite_data;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hffff_ffff);
    lite_access(LITE_READ, address, expected, 4'h0, OKAY, 1'b1, mask);
  endtask

  task automatic reset_during_access(input int kind, input logic [11:0] address, input logic [31:0] data,
                                     input int wait_cycles, input int edges);
    lite_kind = kind;
    lite_address = address;
    lite_data = data;
    lite_reset_wait = wait_cycles;
    lite_reset_edges = edges;
    lite_request = 1'b1;
    wait (!lite_request);
    lite_reset_wait = -1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_irq(input bit expected, input string when);
    wait_cycles(3);
    @(negedge clk);
    if (irq != expected) begin
      fail($sformatf("irq is %0d %s, expected %0d", irq, when, expected));
    end
  endtask

  // RESET CONTROL
  task automatic core_reset(input int edges);
    @(posedge clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(drive_delay);
    core_rst_n = 1'b1;
  endtask

  task automatic lite_reset(input int edges);
    lite_drive_point();
    lite_rst_n = 1'b0;
    repeat (edges - 1) lite_drive_point();
    lite_drive_point();
    lite_rst_n = 1'b1;
  endtask

  // JOBS
  logic [31:0] last_status = 32'h0;

  function automatic logic [31:0] random_base(input bit page_aligned);
    if (page_aligned) begin
      return 32'h2000_0000 + ((next_random() % 256) << 12);
    end
    return 32'h4000_0000 + ((next_random() % 65536) << 4);
  endfunction

  // With keep_source the stream is already on offer, queued after the last one.
  task automatic prepare_case(input int at, input string label, input int truncate_to = 0,
                              input bit keep_source = 1'b0);
    read_case(at);
    case_label = label;
    expect_error = case_outcome != 0;
    expect_code = case_code;
    expect_either = case_flags[0];
    u_memory.hold_first = case_flags[1];
    disturbed = 1'b0;
    source_at = case_in_at;
    source_length = case_in_length;
    if (truncate_to > 0) begin
      source_length = truncate_to;
      expect_error = 1'b1;
      expect_code = 7;
      expect_either = 1'b0;
    end
    job_in_length = source_length;
    if (keep_source && !(source_queued && source_at == case_in_at && source_length == case_in_length)) begin
      fail("the next stream was never offered, because the last one's TLAST beat was not taken");
      keep_source = 1'b0;
    end
    if (!keep_source) begin
      source_restart = 1'b1;
      source_next = 0;
      source_queued = 1'b0;
    end
    source_follow = 1'b0;
    source_hold_last = 1'b0;
    source_taken = 0;
    input_done = 1'b0;
    input_started = 1'b0;
    sink_at = case_out_at;
    sink_length = case_out_length;
    sink_prefix_only = expect_error;
    sink_may_close = 1'b0;
    sink_closed = 1'b0;
    sink_bytes = 0;
    sink_beats = 0;
    output_done = 1'b0;
    case_budget = 20000 + 40 * longint'(case_in_length + case_out_length) * (stress ? 3 : 1);
    case_deadline = cycle + case_budget;
  endtask

  task automatic set_base(input logic [31:0] base);
    write_register(REG_DICT_BASE, base);
    job_base = base;
  endtask

  task automatic set_irq_enable(input logic [31:0] enable);
    write_register(REG_IRQ_ENABLE, enable);
    irq_enable = enable & 32'h3;
  endtask

  // The job is armed before the write, because the engine may take the first
  // beat before the response arrives.
  task automatic start_job(input logic [31:0] command = CTRL_START, input logic [1:0] expected = OKAY);
    if (!u_output_checker.packet_start) begin
      fail("the last job's output packet was never closed with TLAST");
    end
    job_armed = 1'b1;
    transfers_closed = 1'b0;
    sink_active = 1'b1;
    source_active = 1'b1;
    source_armed = 1'b1;
    source_queued = 1'b0;
    u_memory.base = job_base;
    u_memory.requests_allowed = 1'b1;
    u_memory.new_job = 1'b1;
    write_register(REG_CTRL, command, expected);
  endtask

  task automatic close_job();
    job_armed = 1'b0;
    transfers_closed = 1'b1;
    source_armed = 1'b0;
    source_active = source_queued;
    sink_active = 1'b0;
    u_memory.requests_allowed = 1'b0;
    case_deadline = 0;
  endtask

  task automatic wait_for_end(input int how, input logic [31:0] mask);
    logic [31:0] value;
    int pause;

    forever begin
      pause = 0;
      while (pause < 24 && !(how == WAIT_IRQ_STATUS && irq)) begin
        @(posedge clk);
        pause++;
      end
      if (how == WAIT_IRQ_STATUS) begin
        read_register(REG_IRQ_STATUS, value);
        if ((value & mask) != 0) begin
          break;
        end
      end else begin
        read_register(REG_STATUS, value);
        if (how == WAIT_ABORTED && (value & STATUS_ABORTED) != 0 && (value & STATUS_BUSY) == 0) begin
          break;
        end
        if (how == WAIT_STATUS_END && (value & (STATUS_DONE | STATUS_ERROR)) != 0 && (value & STATUS_BUSY) == 0) begin
          break;
        end
      end
    end
    ended_checks();
  endtask

  // The end of every job, whatever its outcome, waits for the input TLAST
  // beat, the output TLAST beat and the last owed dictionary beat.
  function automatic void ended_checks();
    if (u_memory.owed_beats != 0) begin
      fail($sformatf("the job ended with %0d dictionary beats owed", u_memory.owed_beats));
    end
    if (!input_done) begin
      fail($sformatf("the job ended before the input TLAST beat was taken (%0d of %0d bytes taken)",
                     source_taken, job_in_length));
    end
    if (!output_done && (sink_prefix_only || sink_may_close)) begin
      fail("the job ended before a closing TLAST beat was taken");
    end else if (!output_done) begin
      fail("the job ended before the output TLAST beat was taken");
    end
  endfunction

  task automatic clear_irq_status(input logic [31:0] set_bits);
    if (set_bits != 0 && next_random() % 2 == 0) begin
      write_register(REG_IRQ_STATUS, ~set_bits & 32'h3);
      expect_register(REG_IRQ_STATUS, set_bits);
    end
    write_register(REG_IRQ_STATUS, set_bits | (next_random() % 2 == 0 ? 32'hffff_fffc : 32'h0));
    expect_register(REG_IRQ_STATUS, 32'h0);
    check_irq(1'b0, "after IRQ_STATUS was cleared");
  endtask

  // Checks the end of a job that finished or stopped with an error, then closes it.
  task automatic end_checks(input logic [31:0] irq_before, input bit clear);
    logic [31:0] status;
    logic [31:0] expected_status;
    logic [31:0] irq_bit;
    int code;

    transfers_closed = 1'b1;
    read_register(REG_STATUS, status);
    last_status = status;
    if (!expect_error) begin
      expected_status = STATUS_DONE;
      irq_bit = 32'h1;
    end else begin
      code = int'(status[15:8]);
      if (!(expect_either && (code == 6 || code == 7))) begin
        code = expect_code;
      end
      expected_status = STATUS_ERROR | (code << 8);
      irq_bit = 32'h2;
    end
    if (status != expected_status) begin
      fail($sformatf("STATUS is 0x%08h, expected 0x%08h", status, expected_status));
    end

    if (!expect_error) begin
      if (!output_done || sink_bytes != sink_length) begin
        fail($sformatf("%0d of %0d output bytes arrived, TLAST %0d", sink_bytes, sink_length, output_done));
      end
    end else if (!sink_closed) begin
      fail("no closing beat with TKEEP 0 and TLAST after the error");
    end
    if (!input_done || source_taken != job_in_length) begin
      fail($sformatf("%0d of %0d input bytes were taken", source_taken, job_in_length));
    end
    expect_register(REG_OUT_COUNT, sink_bytes);
    expect_register(REG_IN_COUNT, source_taken);
    expect_register(REG_IRQ_STATUS, irq_before | irq_bit);
    check_irq(((irq_before | irq_bit) & irq_enable) != 0, "after the job ended");

    close_job();
    if (clear) begin
      clear_irq_status(irq_before | irq_bit);
    end
    wait_cycles(16);
    stop_on_failure();
  endtask

  // ABORT stops decoding at once. The rest of the input up to its TLAST beat
  // is taken and dropped, and a closing beat ends the output unless its own
  // TLAST beat has gone, before STATUS shows ABORTED.
  task automatic abort_job(input logic [31:0] command = CTRL_ABORT, input int ready_after = -1);
    sink_may_close = 1'b1;
    disturbed = 1'b1;
    write_register(REG_CTRL, command);
    if (ready_after >= 0) begin
      sink_ready_pct = ready_after;
    end
    await_end(WAIT_ABORTED);
    expect_register(REG_STATUS, STATUS_ABORTED);
    expect_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_OUT_COUNT, sink_bytes);
    expect_register(REG_IN_COUNT, source_taken);
    if (source_taken != job_in_length) begin
      fail($sformatf("%0d of %0d input bytes were taken before ABORTED", source_taken, job_in_length));
    end
    check_irq(1'b0, "after an abort");
    close_job();
  endtask

  // Starts one case with random settings.
  task automatic start_case(input int at, input string label, input bit page_aligned, input int truncate_to);
    prepare_case(at, label, truncate_to);
    set_base(random_base(page_aligned));
    set_irq_enable(next_random() % 4);

    // Offer the first beat before START now and then: it must wait.
    if (next_random() % 4 == 0) begin
      source_active = 1'b1;
      wait_cycles(random_range(1, 24));
    end
    start_job();
    if (next_random() % 4 == 0) begin
      write_register(REG_DICT_BASE, random_base(page_aligned));
    end
  endtask

  // JOB STEPS
  // Case runs, job ends and outcome checks run in the job_steps process, for
  // the same reason as the AXI4-Lite accesses.
  localparam int STEP_RUN     = 0;
  localparam int STEP_AWAIT   = 1;
  localparam int STEP_OUTCOME = 2;

  bit          step_request = 1'b0;
  int          step_kind = STEP_RUN;
  int          step_at = 0;
  string       step_label = "";
  bit          step_page_aligned = 1'b0;
  int          step_truncate = 0;
  int          step_how = WAIT_IRQ_STATUS;
  logic [31:0] step_mask = 32'h3;
  logic [31:0] step_irq_before = 32'h0;
  bit          step_clear = 1'b1;

  initial begin : job_steps
    forever begin
      wait (step_request);
      if (step_kind == STEP_RUN) begin
        start_case(step_at, step_label, step_page_aligned, step_truncate);
      end
      if (step_kind != STEP_OUTCOME) begin
        wait_for_end(step_how, step_mask);
      end
      if (step_kind != STEP_AWAIT) begin
        end_checks(step_irq_before, step_clear);
      end
      step_request = 1'b0;
    end
  end

  task automatic job_step(input int kind);
    step_kind = kind;
    step_request = 1'b1;
    wait (!step_request);
  endtask

  // Runs one case from START to its checked end.
  task automatic run_case(input int at, input string label, input bit page_aligned = 1'b0,
                          input int truncate_to = 0);
    step_at = at;
    step_label = label;
    step_page_aligned = page_aligned;
    step_truncate = truncate_to;
    step_how = WAIT_IRQ_STATUS;
    step_mask = 32'h3;
    step_irq_before = 32'h0;
    step_clear = 1'b1;
    job_step(STEP_RUN);
  endtask

  task automatic await_end(input int how, input logic [31:0] mask = 32'h3);
    step_how = how;
    step_mask = mask;
    job_step(STEP_AWAIT);
  endtask

  task automatic check_outcome(input logic [31:0] irq_before = 32'h0, input bit clear = 1'b1);
    step_irq_before = irq_before;
    step_clear = clear;
    job_step(STEP_OUTCOME);
  endtask

  // Waits until the output is under way and enough bursts are outstanding.
  task automatic wait_for_traffic(input int bursts, input string purpose);
    forever begin
      @(negedge clk);
      if (sink_bytes * 8 >= sink_length && u_memory.outstanding_bursts >= bursts) begin
        break;
      end
      if (output_done || sink_bytes * 10 >= sink_length * 9) begin
        fail($sformatf("never %0d bursts outstanding before %s (at most %0d seen)", bursts, purpose,
                       u_memory.most_outstanding));
        finish_run();
      end
    end
    $display("%s with %0d bursts outstanding after %0d of %0d output bytes", purpose,
             u_memory.outstanding_bursts, sink_bytes, sink_length);
  endtask

  task automatic set_traffic(input int latency_min, input int latency_max);
    u_memory.latency_min = latency_min;
    u_memory.latency_max = latency_max;
  endtask

  int default_latency_min = 16;
  int default_latency_max = 16;

  task automatic default_traffic();
    set_traffic(default_latency_min, default_latency_max);
  endtask

  // TESTS
  task automatic test_group(input string file, input string name, input bit page_aligned, input bit figures = 1'b1);
    int probe;
    int count;

    load_cases(file, 0, case_list);

    // A malformed case is followed by a good one, so that recovery is seen.
    probe = -1;
    if (name == "limits" || name == "malformed") begin
      load_cases("tests/cases/normal.hex", REGION_BYTES, probe_list);
      foreach (probe_list[i]) begin
        read_case(probe_list[i]);
        if (case_outcome == 0 && (probe < 0 || case_next - probe_list[i] < probe)) begin
          probe = i;
        end
      end
      if (probe < 0) begin
        fail_now("normal.hex holds no good case");
      end
    end

    count = 0;
    foreach (case_list[i]) begin
      run_case(case_list[i], $sformatf("%s case %0d", name, i), page_aligned);
      count++;
      read_case(case_list[i]);
      if (probe >= 0 && case_outcome != 0) begin
        run_case(probe_list[probe], $sformatf("%s case %0d, next job", name, i), page_aligned);
      end
    end
    if (figures) begin
      $display("FIGURE cases %0d", count);
      $display("FIGURE most_outstanding_bursts %0d", u_memory.most_outstanding);
    end
  endtask

  task automatic test_good_streams();
    test_group("tests/cases/normal.hex", "normal", 1'b0);
    test_straddle(1'b0);
    test_group("tests/cases/dr4.hex", "dr4", 1'b0, 1'b0);
    test_copy_rate();
  endtask

  task automatic test_errors();
    test_group("tests/cases/limits.hex", "limits", 1'b0);
    test_group("tests/cases/malformed.hex", "malformed", 1'b0, 1'b0);
  endtask

  task automatic test_straddle(input bit figures = 1'b1);
    int splits;

    splits = u_memory.split_pairs;
    test_group("tests/cases/straddle.hex", "straddle", 1'b1, figures);
    splits = u_memory.split_pairs - splits;
    $display("FIGURE split_bursts %0d", splits);
    if (splits == 0) begin
      fail("no word was split at a 4 KB boundary, so the split went unseen");
    end
  endtask

  // COPY RATE
  // Every case ends with one history copy of COPY_RATE_BYTES and no insert.
  // From its first output beat to its last, the copy may take COPY_RATE_SLACK
  // cycles more than its bytes over the copy width, so the latency before the
  // first beat is left out. The slack is one cycle for a first line that the
  // copy shares with earlier bytes and one for a last beat that it fills in
  // part, which is 0.8% of the copy at 16 bytes.
  localparam int COPY_RATE_BYTES = 4000;
  localparam int COPY_RATE_SLACK = 2;

  // The smallest period of the copy's bytes is its distance.
  function automatic int copy_distance(input int start, input int length);
    bit periodic;

    for (int distance = 1; distance <= start; distance++) begin
      periodic = 1'b1;
      for (int i = start; i < start + length && periodic; i++) begin
        periodic = image[case_out_at + i] == image[case_out_at + i - distance];
      end
      if (periodic) begin
        return distance;
      end
    end
    return 0;
  endfunction

  task automatic test_copy_rate();
    logic [31:0] id;
    int width;
    int built_width;
    int gap_pct;
    int ready_pct;
    int start;
    int distance;
    int allowed;
    longint span;
    real rate;
    real lowest;
    int slowest;
    int slow;

    load_cases("tests/cases/copy_rate.hex", 0, case_list);
    case_label = "copy rate";
    read_register(REG_ID, id);
    width = int'(id[7:0]);
    $display("FIGURE copy_bytes %0d", width);
    if (!(width == 8 || width == 12 || width == 16)) begin
      fail_now($sformatf("ID reads 0x%08h, which gives no allowed copy width", id));
    end
    if ($value$plusargs("copy_bytes=%d", built_width) && built_width != width) begin
      fail_now($sformatf("ID reports a copy width of %0d, but the block was built for %0d", width, built_width));
    end

    gap_pct = source_gap_pct;
    ready_pct = sink_ready_pct;
    source_gap_pct = 0;
    sink_ready_pct = 100;
    allowed = (COPY_RATE_BYTES + width - 1) / width + COPY_RATE_SLACK;
    lowest = 0.0;
    slowest = 0;
    slow = 0;
    foreach (case_list[i]) begin
      read_case(case_list[i]);
      start = case_out_length - COPY_RATE_BYTES;
      distance = copy_distance(start, COPY_RATE_BYTES);
      if (start < 16 || distance == 0) begin
        fail_now($sformatf("copy rate case %0d does not end with a copy of %0d bytes", i, COPY_RATE_BYTES));
      end
      copy_first_beat = start / 16;
      copy_first_edge = 0;
      run_case(case_list[i], $sformatf("copy rate case %0d, distance %0d", i, distance));
      span = last_output_edge - copy_first_edge + 1;
      rate = real'(COPY_RATE_BYTES) / real'(span);
      $display("copy rate at %0d bytes: distance %0d from byte %0d of a line, %0d bytes in %0d cycles, %0.2f bytes a cycle",
               width, distance, start % 16, COPY_RATE_BYTES, span, rate);
      if (copy_first_edge == 0 || span > allowed) begin
        slow++;
      end
      if (i == 0 || rate < lowest) begin
        lowest = rate;
        slowest = distance;
      end
    end
    copy_first_beat = -1;
    source_gap_pct = gap_pct;
    sink_ready_pct = ready_pct;
    $display("FIGURE copy_rate_lowest %0.3f", lowest);

    // Every case is measured before the run stops.
    case_label = "copy rate";
    if (slow != 0) begin
      fail($sformatf("%0d of %0d copies took more than %0d cycles for %0d bytes at %0d bytes a cycle, the slowest %0.2f a cycle at distance %0d",
                     slow, case_list.size(), allowed, COPY_RATE_BYTES, width, lowest, slowest));
    end
  endtask

  task automatic test_workload();
    string   set_name;
    string   names [$];
    string   misses [$];                 // failed only after every job has run
    int      slow_jobs;
    string   line;
    int      fd;
    longint  busy_cycles;                // sum over the jobs
    longint  job_cycles;
    longint  first_edge;
    longint  total_bytes;
    real     rate;
    real     lowest_rate;
    int      lowest_job;
    int      highest_literal;
    int      highest_dictionary;
    realtime work_start;
    real     idle_start;

    // JOB LIST
    set_name = "workload";
    void'($value$plusargs("workload=%s", set_name));
    load_cases({"build/workload/", set_name, ".hex"}, 0, case_list);
    fd = $fopen({"build/workload/", set_name, ".txt"}, "r");
    if (fd == 0) begin
      fail_now($sformatf("cannot open build/workload/%s.txt (run make workload)", set_name));
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == 8'h0a) begin
        line = line.substr(0, line.len() - 2);
      end
      names.push_back(line);
    end
    $fclose(fd);
    if (names.size() != case_list.size()) begin
      fail_now($sformatf("build/workload/%s.txt names %0d jobs for %0d cases", set_name, names.size(),
                         case_list.size()));
    end

    source_gap_pct = 0;
    sink_ready_pct = 100;
    u_memory.arready_pct = 100;
    u_memory.rvalid_gap_pct = 0;
    set_traffic(16, 16);
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);

    // JOBS
    total_bytes = 0;
    busy_cycles = 0;
    slow_jobs = 0;
    lowest_rate = 0.0;
    lowest_job = 0;
    highest_literal = 0;
    highest_dictionary = 0;
    foreach (case_list[i]) begin
      prepare_case(case_list[i], {"workload ", names[i]});
      source_active = 1'b1;
      wait_cycles(4);
      start_job();
      await_end(WAIT_IRQ_STATUS);
      check_outcome();
      if (i == 0) begin
        first_edge = first_input_edge;
        work_start = first_input_time;
      end

      job_cycles = last_output_edge - first_input_edge;
      rate = real'(case_out_length) / real'(job_cycles);
      $display("JOB %0d %s: %0d bytes in %0d cycles, %0.4f bytes a cycle, literals %0.2f%%, dictionary words %0.2f%%",
               i, names[i], case_out_length, job_cycles, rate, real'(case_literal) / 100.0,
               real'(case_dictionary) / 100.0);
      // The rate is judged by sign-off's goal and by the throughput script,
      // not here, so that the run still gives the activity for power and
      // the gate-level checks when the target is missed.
      if (rate < 0.5) begin
        $display("RATE MISS %s: %0.4f output bytes per cycle, below the required 0.5", names[i], rate);
        slow_jobs++;
      end
      if (case_literal >= 2000) begin
        misses.push_back($sformatf("%s: literals are %0.2f%% of its bytes, at least a fifth", names[i],
                                   real'(case_literal) / 100.0));
      end
      if (i == 0 || rate < lowest_rate) begin
        lowest_rate = rate;
        lowest_job = i;
      end
      highest_literal = case_literal > highest_literal ? case_literal : highest_literal;
      highest_dictionary = case_dictionary > highest_dictionary ? case_dictionary : highest_dictionary;
      total_bytes += case_out_length;
      busy_cycles += job_cycles;
    end

    // The sustained figure is the slowest job's, because the target holds for every page.
    $display("slowest job: %s", names[lowest_job]);
    $display("FIGURE jobs %0d", case_list.size());
    $display("FIGURE slow_jobs %0d", slow_jobs);
    $display("FIGURE cycles %0d", last_output_edge - first_edge);
    $display("FIGURE output_bytes %0d", total_bytes);
    $display("FIGURE bytes_per_cycle %0.4f", lowest_rate);
    $display("FIGURE aggregate_bytes_per_cycle %0.4f", real'(total_bytes) / real'(busy_cycles));
    $display("FIGURE literal_pct %0.2f", real'(highest_literal) / 100.0);
    $display("FIGURE dict_pct %0.2f", real'(highest_dictionary) / 100.0);
    $display("FIGURE work_start_ns %0.3f", work_start);
    $display("FIGURE work_end_ns %0.3f", last_output_time);
    foreach (misses[i]) begin
      case_label = "workload";
      fail(misses[i]);
    end

    // IDLE WINDOW
    idle_start = $realtime;
    wait_cycles(4000);
    $display("FIGURE idle_start_ns %0.3f", idle_start);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
  endtask

  task automatic test_core_reset();
    logic [31:0] enable;
    logic [31:0] base;
    int edges;
    int map_start = 300;                 // cycles from the first input beat into the map

    load_cases("tests/cases/traffic.hex", 0, case_list);
    if (case_list.size() < 5) begin
      fail_now("traffic.hex needs five cases");
    end

    // SHORT RESET IN MID-TRAFFIC
    prepare_case(case_list[0], "core reset, short");
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);
    set_traffic(40, 40);
    start_job();
    wait_for_traffic(2, "short core reset");
    disturbed = 1'b1;
    edges = random_range(2, 5);
    $display("FIGURE reset_outstanding_bursts %0d", u_memory.outstanding_bursts);
    wait_cycles(random_range(0, 1));
    core_reset(edges);
    close_job();
    default_traffic();

    // START in the first AXI4-Lite cycle after the reset
    prepare_case(case_list[1], "core reset, next job");
    start_job();
    await_end(WAIT_IRQ_STATUS);
    check_outcome();

    // RESET SWEPT ACROSS A CONTEXT MAP
    // Each pass resets the core one cycle later in the long literal map of
    // case 3, so that the passes cover every cycle of a row. The job after it
    // builds block-type codes ahead of its own first map.
    for (int offset = 0; offset < 20; offset++) begin
      prepare_case(case_list[3], $sformatf("core reset %0d cycles into a context map", map_start + offset));
      set_base(random_base(1'b0));
      start_job();
      wait (input_started);
      wait_cycles(map_start + offset);
      disturbed = 1'b1;
      core_reset(2);
      close_job();
      run_case(case_list[4], $sformatf("job after a core reset %0d cycles into a context map", map_start + offset));
      stop_on_failure();
    end

    // LONG RESET WITH REGISTER ACCESSES
    prepare_case(case_list[1], "core reset, long");
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);
    set_traffic(40, 40);
    start_job();
    wait_for_traffic(1, "long core reset");
    disturbed = 1'b1;
    @(posedge clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    close_job();
    wait_cycles(6);
    expect_register(REG_STATUS, STATUS_CORE_RESET);
    expect_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_OUT_COUNT, 32'h0);
    expect_register(REG_IN_COUNT, 32'h0);
    write_register(REG_CTRL, CTRL_START, SLVERR);
    write_register(REG_CTRL, CTRL_ABORT, SLVERR);
    write_register(REG_CTRL, CTRL_START | CTRL_ABORT, SLVERR);

    // the next job's base and first beat wait through the reset
    default_traffic();
    prepare_case(case_list[0], "core reset, long, next job");
    set_base(random_base(1'b0));
    source_active = 1'b1;
    wait_cycles(random_range(8, 12));
    @(posedge clk);
    #(drive_delay);
    core_rst_n = 1'b1;
    start_job();
    await_end(WAIT_IRQ_STATUS);
    check_outcome(32'h0, 1'b0);

    // RESET WHILE IDLE
    case_label = "core reset, idle";
    enable = next_random() % 4;
    base = random_base(1'b0);
    set_irq_enable(enable);
    write_register(REG_DICT_BASE, base);
    wait_cycles(random_range(0, 3));
    core_reset(random_range(2, 5));
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_OUT_COUNT, 32'h0);
    expect_register(REG_IN_COUNT, 32'h0);
    expect_register(REG_IRQ_ENABLE, enable);
    expect_register(REG_DICT_BASE, base);
    check_irq(1'b0, "after a core reset");
    stop_on_failure();

    run_case(case_list[1], "core reset, idle, next job");
  endtask

  task automatic test_lite_reset();
    logic [31:0] base;
    int passes;

    load_cases("tests/cases/traffic.hex", 0, case_list);

    // A DONE left set with its enable keeps irq high into the next job.
    prepare_case(case_list[1], "lite reset, first job");
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);
    start_job();
    await_end(WAIT_IRQ_STATUS);
    check_outcome(32'h0, 1'b0);

    // RESET IN MID-TRAFFIC
    prepare_case(case_list[0], "lite reset");
    set_base(random_base(1'b0));
    start_job();
    wait_for_traffic(1, "AXI4-Lite reset");
    check_irq(1'b1, "with DONE left set and enabled");
    lite_reset(random_range(2, 4));
    irq_enable = 32'h0;
    expect_register(REG_IRQ_ENABLE, 32'h0);
    expect_register(REG_DICT_BASE, 32'h0);
    check_irq(1'b0, "after an AXI4-Lite reset");

    // the job runs on with the settings copied at START
    while (!output_done) begin
      @(posedge clk);
    end
    await_end(WAIT_STATUS_END);
    check_outcome(32'h1, 1'b0);
    set_irq_enable(32'h1);
    check_irq(1'b1, "with DONE set and enabled again");
    clear_irq_status(32'h1);

    // RESET WHILE IDLE, THEN A WRITE IN THE FIRST CYCLE
    case_label = "lite reset, idle";
    base = random_base(1'b0);
    lite_reset(random_range(2, 4));
    write_register(REG_DICT_BASE, base);
    expect_register(REG_DICT_BASE, base);
    stop_on_failure();

    // RESET DURING AN ACCESS
    // Each access is ended before its response and with its response waiting.
    passes = 4;
    for (int i = 0; i < passes; i++) begin
      case_label = i < 2 ? "lite reset, write in progress" : "lite reset, read in progress";
      write_register(REG_IRQ_ENABLE, 32'h3);
      write_register(REG_DICT_BASE, random_base(1'b0));
      reset_during_access(i < 2 ? LITE_WRITE : LITE_READ, REG_DICT_BASE, random_base(1'b0),
                          i % 2 == 0 ? 0 : 3, random_range(2, 4));
      expect_register(REG_DICT_BASE, 32'h0);
      expect_register(REG_IRQ_ENABLE, 32'h0);
    end
    irq_enable = 32'h0;
    stop_on_failure();

    run_case(case_list[1], "lite reset, next job");
  endtask

  task automatic test_abort();
    logic [31:0] status;

    load_cases("tests/cases/traffic.hex", 0, case_list);

    // ABORT WITH FOUR BURSTS OUTSTANDING
    prepare_case(case_list[0], "abort");
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);
    set_traffic(96, 96);
    start_job();
    wait_for_traffic(4, "abort");
    abort_job();
    default_traffic();
    stop_on_failure();
    run_case(case_list[1], "abort, next job");

    // DICTIONARY ERROR WITH FOUR BURSTS OUTSTANDING
    prepare_case(case_list[0], "dictionary error");
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);
    set_traffic(96, 96);
    expect_error = 1'b1;
    expect_code = 8;
    sink_prefix_only = 1'b1;
    start_job();
    wait_for_traffic(4, "dictionary error");
    u_memory.inject_error = 1'b1;
    await_end(WAIT_IRQ_STATUS);
    check_outcome();
    default_traffic();
    run_case(case_list[1], "dictionary error, next job");

    // STREAM ERRORS AMONG THE TRAFFIC CASES
    foreach (case_list[i]) begin
      read_case(case_list[i]);
      if (case_outcome != 0) begin
        set_traffic(96, 96);
        run_case(case_list[i], $sformatf("traffic case %0d", i));
        default_traffic();
        run_case(case_list[i == 0 ? 1 : 0], $sformatf("traffic case %0d, next job", i));
      end
    end

    // ABORT WHILE IDLE
    case_label = "abort while idle";
    read_register(REG_STATUS, status);
    write_register(REG_CTRL, CTRL_ABORT);
    wait_cycles(8);
    expect_register(REG_STATUS, status);
    expect_register(REG_IRQ_STATUS, 32'h0);
    stop_on_failure();
    run_case(case_list[0], "abort while idle, next job");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    int longest;
    int truncated;
    int shortest;
    int smallest;
    int passes;
    int kept;
    int cleared;
    int failing;
    int read_at;
    int distance;
    int gap_pct;
    int ready_pct;
    longint start_edge;
    longint read_edge;
    int status_left_busy [POST_SPAN * 2 + 1];
    int irq_status_set [POST_SPAN * 2 + 1];

    load_cases("tests/cases/normal.hex", 0, case_list);
    case_label = "registers";

    // RESET VALUES
    expect_register(REG_CTRL, 32'h0);
    expect_register(REG_STATUS, 32'h0);
    expect_register(REG_IRQ_ENABLE, 32'h0);
    expect_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_DICT_BASE, 32'h0);
    expect_register(REG_OUT_COUNT, 32'h0);
    expect_register(REG_IN_COUNT, 32'h0);
    read_register(REG_ID, value);
    if (value[31:8] != 24'h6264_01 || !(value[7:0] == 8 || value[7:0] == 12 || value[7:0] == 16)) begin
      fail($sformatf("ID reads 0x%08h", value));
    end
    $display("FIGURE copy_bytes %0d", value[7:0]);
    expect_register(REG_ID | 12'h3, value);
    check_irq(1'b0, "after reset");

    // READ-WRITE FIELDS AND STROBES
    write_register(REG_IRQ_ENABLE, 32'hffff_ffff);
    expect_register(REG_IRQ_ENABLE, 32'h3);
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_IRQ_ENABLE | 12'h2, 32'h2);
    expect_register(REG_IRQ_ENABLE, 32'h2);
    write_register(REG_IRQ_ENABLE, 32'h1, OKAY, 4'h0);
    expect_register(REG_IRQ_ENABLE, 32'h2);
    write_register(REG_IRQ_ENABLE, 32'h1, OKAY, 4'hc);
    expect_register(REG_IRQ_ENABLE, 32'h2);
    write_register(REG_IRQ_ENABLE, 32'h1, OKAY, 4'h1);
    expect_register(REG_IRQ_ENABLE, 32'h1);
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_DICT_BASE, 32'hffff_ffff);
    expect_register(REG_DICT_BASE, 32'hffff_fff0);
    write_register(REG_DICT_BASE, 32'h1234_5678);
    expect_register(REG_DICT_BASE, 32'h1234_5670);
    write_register(REG_DICT_BASE, 32'haabb_ccdd, OKAY, 4'b0101);
    expect_register(REG_DICT_BASE, 32'h12bb_56d0);
    write_register(REG_DICT_BASE, 32'h0099_8800, OKAY, 4'b1010);
    expect_register(REG_DICT_BASE, 32'h00bb_88d0);
    write_register(REG_DICT_BASE, 32'h0, OKAY, 4'b0000);
    expect_register(REG_DICT_BASE, 32'h00bb_88d0);

    // ADDRESS AND DATA APART
    // AXI4 lets the master present AW and W in either order, cycles apart.
    for (int i = 0; i < 4; i++) begin
      lite_address_lag = i % 2 == 0 ? 3 + i : 0;
      lite_data_lag = i % 2 == 0 ? 0 : 3 + i;
      write_register(REG_DICT_BASE, 32'h5a5a_0000 + 32'h1110 * i);
      expect_register(REG_DICT_BASE, 32'h5a5a_0000 + 32'h1110 * i);
      write_register(REG_IRQ_ENABLE, i + 1);
      expect_register(REG_IRQ_ENABLE, (i + 1) & 3);
      write_register(12'h040, 32'hffff_ffff, SLVERR);
      write_register(REG_ID, 32'h0, SLVERR);
    end
    lite_address_lag = 0;
    lite_data_lag = 0;
    write_register(REG_IRQ_ENABLE, 32'h0);
    write_register(REG_DICT_BASE, 32'h00bb_88d0);
    expect_register(REG_DICT_BASE, 32'h00bb_88d0);

    // UNMAPPED ADDRESSES
    write_register(REG_IRQ_ENABLE, 32'h2);
    for (int i = 0; i < 5; i++) begin
      logic [11:0] address;
      address = i == 0 ? 12'h020 : i == 1 ? 12'h024 : i == 2 ? 12'h100 : i == 3 ? 12'h7fc : 12'hffc;
      read_register(address, value, SLVERR);
      if (value != 32'h0) begin
        fail($sformatf("read of unmapped 0x%03h returned 0x%08h", address, value));
      end
      write_register(address, 32'hffff_ffff, SLVERR);
    end
    expect_register(REG_IRQ_ENABLE, 32'h2);
    expect_register(REG_DICT_BASE, 32'h00bb_88d0);
    expect_register(REG_STATUS, 32'h0);
    check_irq(1'b0, "after writes to unmapped addresses");

    // READ-ONLY REGISTERS
    for (int i = 0; i < 4; i++) begin
      logic [11:0] address;
      address = i == 0 ? REG_STATUS : i == 1 ? REG_OUT_COUNT : i == 2 ? REG_IN_COUNT : REG_ID;
      read_register(address, value);
      write_register(address, ~value, SLVERR);
      expect_register(address, value);
    end
    write_register(REG_IRQ_ENABLE, 32'h0);
    stop_on_failure();

    // CTRL WITHOUT ITS LOW STROBE
    prepare_case(case_list[0], "registers, START without wstrb[0]");
    source_active = 1'b1;
    write_register(REG_CTRL, CTRL_START | CTRL_ABORT, OKAY, 4'b1110);
    wait_cycles(32);
    expect_register(REG_STATUS, 32'h0);
    if (source_taken != 0) begin
      fail("a START without wstrb[0] started a job");
    end
    source_active = 1'b0;

    // A BEAT OFFERED BETWEEN JOBS WAITS FOR START
    prepare_case(case_list[0], "registers, beat before START");
    set_base(random_base(1'b0));
    set_irq_enable(32'h1);
    source_active = 1'b1;
    wait_cycles(64);
    if (source_taken != 0) begin
      fail("a beat was taken before START");
    end
    start_job();
    await_end(WAIT_IRQ_STATUS);
    check_outcome(32'h0, 1'b0);

    // W1C AND irq
    case_label = "registers, IRQ_STATUS";
    check_irq(1'b1, "with DONE set and enabled");
    write_register(REG_IRQ_STATUS, 32'h2);
    expect_register(REG_IRQ_STATUS, 32'h1);
    set_irq_enable(32'h2);
    check_irq(1'b0, "with DONE set and only ERROR enabled");
    set_irq_enable(32'h3);
    check_irq(1'b1, "with DONE set and enabled");

    // a second outcome accumulates in IRQ_STATUS and replaces STATUS
    longest = 0;
    foreach (case_list[i]) begin
      read_case(case_list[i]);
      if (case_outcome == 0 && case_in_length > 32 && case_in_length > longest) begin
        longest = case_in_length;
        truncated = i;
      end
    end
    if (longest == 0) begin
      fail_now("normal.hex holds no case long enough to truncate");
    end
    prepare_case(case_list[truncated], $sformatf("registers, case %0d truncated after DONE", truncated), longest / 2);
    set_base(random_base(1'b0));
    start_job();
    await_end(WAIT_IRQ_STATUS, 32'h2);
    check_outcome(32'h1, 1'b1);

    // START WHILE BUSY
    prepare_case(case_list[0], "registers, START while busy");
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);
    sink_ready_pct = 0;
    start_job();
    wait_cycles(40);
    expect_register(REG_STATUS, last_status | STATUS_BUSY);
    write_register(REG_CTRL, CTRL_START, SLVERR);
    sink_ready_pct = stress ? 40 : 75;
    await_end(WAIT_IRQ_STATUS);
    check_outcome();

    // START AND ABORT TOGETHER
    prepare_case(case_list[0], "registers, START and ABORT in one write");
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);
    sink_ready_pct = 0;
    start_job();
    wait_cycles(40);
    abort_job(CTRL_START | CTRL_ABORT, stress ? 40 : 75);

    // no job starts from START and ABORT together while idle
    prepare_case(case_list[0], "registers, START and ABORT while idle");
    source_active = 1'b1;
    write_register(REG_CTRL, CTRL_START | CTRL_ABORT);
    wait_cycles(32);
    expect_register(REG_STATUS, STATUS_ABORTED);
    if (source_taken != 0) begin
      fail("START and ABORT together started a job");
    end
    write_register(REG_CTRL, CTRL_ABORT);
    wait_cycles(32);
    expect_register(REG_STATUS, STATUS_ABORTED);
    source_active = 1'b0;
    wait_cycles(4);
    stop_on_failure();

    // CLEAR IN THE CYCLE OF THE SET
    // The TLAST output beat is held and released one cycle later on each pass
    // while the W1C write of DONE stays put, so that one pass sets DONE in the
    // cycle of the clear. The set must win there, so DONE is never lost unseen.
    shortest = -1;
    smallest = 0;
    foreach (case_list[i]) begin
      read_case(case_list[i]);
      if (case_outcome == 0 && case_out_length > 0 && (shortest < 0 || case_next - case_list[i] < smallest)) begin
        shortest = i;
        smallest = case_next - case_list[i];
      end
    end
    if (shortest < 0) begin
      fail_now("normal.hex holds no good case with output");
    end
    write_register(REG_IRQ_STATUS, 32'h3);
    kept = 0;
    cleared = 0;
    passes = 24;
    for (int offset = 0; offset < passes; offset++) begin
      prepare_case(case_list[shortest], $sformatf("registers, DONE set %0d cycles after the TLAST hold", offset));
      set_base(random_base(1'b0));
      set_irq_enable(32'h1);
      sink_hold_last = 1'b1;
      sink_release = RUN_CYCLES;
      start_job();
      do @(negedge clk); while (!(m_axis_tvalid && m_axis_tlast && input_done && u_memory.owed_beats == 0));
      lite_drive_point();
      @(negedge clk);
      irq_seen = 1'b0;
      sink_release = cycle + 1 + offset;
      wait_cycles(12);
      write_register(REG_IRQ_STATUS, 32'h1);
      while (!output_done) begin
        @(posedge clk);
      end
      wait_cycles(16);
      read_register(REG_IRQ_STATUS, value);
      if (value[0]) begin
        kept++;
      end else if (irq_seen) begin
        cleared++;
      end else begin
        fail("IRQ_STATUS.DONE was lost to a W1C write in the cycle it was set");
      end
      check_irq(value[0], "after a W1C write met the end of the job");
      expect_register(REG_STATUS, STATUS_DONE);
      expect_register(REG_OUT_COUNT, sink_length);
      expect_register(REG_IN_COUNT, job_in_length);
      close_job();
      sink_hold_last = 1'b0;
      write_register(REG_IRQ_STATUS, 32'h3);
      expect_register(REG_IRQ_STATUS, 32'h0);
      wait_cycles(16);
    end
    $display("W1C write of DONE against its set: kept %0d times, cleared %0d times", kept, cleared);
    if (kept == 0 || cleared == 0) begin
      fail("the W1C write of DONE never met the cycle of its set");
    end
    write_register(REG_IRQ_ENABLE, 32'h0);
    irq_enable = 32'h0;
    stop_on_failure();

    // ERROR POSTED TO STATUS AND IRQ_STATUS TOGETHER
    // An empty stream fails at once with no dictionary beat owed. Each pass
    // reads one of the two registers at a fixed time after START and holds
    // the input one cycle longer than the pass before, so that the reads
    // cross the edge at which the error is posted. A read is placed by its
    // distance from the rise of irq in its own pass, and at every distance
    // STATUS must have left BUSY exactly when IRQ_STATUS.ERROR reads set.
    // The sink takes every beat at once, so that the closing beat does not
    // move the posting from pass to pass.
    load_cases("tests/cases/malformed.hex", REGION_BYTES, probe_list);
    failing = -1;
    foreach (probe_list[i]) begin
      read_case(probe_list[i]);
      if (case_outcome != 0 && case_in_length == 0) begin
        failing = i;
      end
    end
    if (failing < 0) begin
      fail_now("malformed.hex holds no empty stream");
    end
    foreach (status_left_busy[i]) begin
      status_left_busy[i] = -1;
      irq_status_set[i] = -1;
    end
    gap_pct = source_gap_pct;
    ready_pct = sink_ready_pct;
    source_gap_pct = 0;
    sink_ready_pct = 100;
    set_irq_enable(32'h2);
    read_at = 0;
    for (int pass = 0; pass <= 2 * POST_HOLDS; pass++) begin
      prepare_case(probe_list[failing], pass == 0 ? "registers, error posting, first pass"
                   : $sformatf("registers, error posting, %s read, input held %0d cycles",
                               pass % 2 ? "STATUS" : "IRQ_STATUS", (pass - 1) / 2));
      source_hold_until = RUN_CYCLES;
      irq_rise_edge = 0;
      start_job();
      start_edge = cycle;
      source_hold_until = start_edge + (pass == 0 ? 0 : (pass - 1) / 2);
      if (pass > 0) begin
        wait_cycles(read_at);
        read_register(pass % 2 ? REG_STATUS : REG_IRQ_STATUS, value);
        read_edge = lite_read_edge;
      end
      await_end(WAIT_IRQ_STATUS, 32'h2);
      check_outcome();
      if (irq_rise_edge == 0) begin
        fail_now("irq did not rise for the error");
      end

      // The first pass times the rise of irq. A read takes its sample three
      // or four cycles after the call, so the reads of the other passes fall
      // from about four cycles after the rise to four before it.
      if (pass == 0) begin
        read_at = int'(irq_rise_edge - start_edge) - 4 + POST_HOLDS / 2;
      end else begin
        distance = int'(read_edge - irq_rise_edge);
        if (distance >= -POST_SPAN && distance <= POST_SPAN) begin
          if (pass % 2) begin
            status_left_busy[distance + POST_SPAN] = !value[0];
          end else begin
            irq_status_set[distance + POST_SPAN] = value[1];
          end
        end
      end
    end
    source_gap_pct = gap_pct;
    sink_ready_pct = ready_pct;
    source_hold_until = 0;

    case_label = "registers, error posting";
    foreach (status_left_busy[i]) begin
      if (status_left_busy[i] >= 0 && irq_status_set[i] >= 0 && status_left_busy[i] != irq_status_set[i]) begin
        fail($sformatf("%0d cycles from the rise of irq, STATUS %s BUSY while IRQ_STATUS.ERROR reads %0d",
                       i - POST_SPAN, status_left_busy[i] ? "has left" : "still shows", irq_status_set[i]));
      end
    end
    for (int i = POST_SPAN - 1; i <= POST_SPAN + 1; i++) begin
      if (status_left_busy[i] < 0 || irq_status_set[i] < 0) begin
        fail($sformatf("no read of both STATUS and IRQ_STATUS %0d cycles from the rise of irq", i - POST_SPAN));
      end
    end
    set_irq_enable(32'h0);
    stop_on_failure();

    // every case of the group decodes after all this
    foreach (case_list[i]) begin
      if (i < 3) begin
        run_case(case_list[i], $sformatf("registers, normal case %0d", i));
      end
    end
  endtask

  // LITERAL CONTEXT ACROSS LATE COPY REPORTS
  // Each case runs with the sink and the dictionary fast and slow, so that
  // the report of a long copy or of a fetched word comes at different times
  // against the decoding of the next command and literal.
  task automatic test_context();
    int ready_pct [5] = '{100, 100, 6, 6, 25};
    int latency [5] = '{4, 200, 4, 200, 40};
    int saved_ready;

    load_cases("tests/cases/context.hex", 0, case_list);
    saved_ready = sink_ready_pct;
    foreach (case_list[i]) begin
      foreach (ready_pct[k]) begin
        sink_ready_pct = ready_pct[k];
        set_traffic(latency[k], latency[k]);
        run_case(case_list[i], $sformatf("context case %0d, sink ready %0d%%, dictionary latency %0d",
                                         i, ready_pct[k], latency[k]));
      end
    end
    sink_ready_pct = saved_ready;
    default_traffic();
  endtask

  // END OF A JOB AFTER AN ERROR OR ABORT
  // The next stream is offered right after the TLAST beat of the last one.
  task automatic queue_next(input int at);
    follow_at = at + 16;
    follow_length = int'(word_at(at));
    source_follow = 1'b1;
  endtask

  task automatic wait_for_held_last(input string purpose);
    longint limit;

    limit = cycle + 4000;
    while (!(source_next + 16 >= source_length && !s_axis_tvalid) && cycle < limit) begin
      @(posedge clk);
    end
    if (cycle >= limit) begin
      fail($sformatf("%0d of %0d input bytes taken %s; the rest up to the held TLAST beat must be taken",
                     source_taken, source_length, purpose));
    end
  endtask

  task automatic wait_for_closing_offer(input string purpose);
    longint limit;

    limit = cycle + 4000;
    do @(negedge clk); while (!(m_axis_tvalid && m_axis_tlast) && cycle < limit);
    if (cycle >= limit) begin
      fail($sformatf("no TLAST beat offered %s", purpose));
    end
  endtask

  task automatic wait_for_input_done(input string purpose);
    longint limit;

    limit = cycle + 4000;
    while (!input_done && cycle < limit) begin
      @(posedge clk);
    end
    if (!input_done) begin
      fail($sformatf("%0d of %0d input bytes taken %s; the rest up to TLAST must be taken",
                     source_taken, job_in_length, purpose));
    end
  endtask

  // STATUS and IRQ_STATUS alternately, back to back: the job is still busy.
  task automatic poll_busy(input int reads, input logic [31:0] irq_bits, input string purpose);
    logic [31:0] value;

    for (int i = 0; i < reads; i++) begin
      read_register(i % 2 == 0 ? REG_STATUS : REG_IRQ_STATUS, value);
      if (i % 2 == 0 && !value[0]) begin
        fail($sformatf("STATUS reads 0x%08h %s, expected BUSY", value, purpose));
      end
      if (i % 2 == 1 && (value & irq_bits) != 0) begin
        fail($sformatf("IRQ_STATUS reads 0x%08h %s, expected no outcome yet", value, purpose));
      end
    end
    if (irq) begin
      fail($sformatf("irq is high %s", purpose));
    end
  endtask

  task automatic next_job_back_to_back(input int at, input string label);
    prepare_case(at, label, 0, 1'b1);
    set_base(random_base(1'b0));
    start_job();
    await_end(WAIT_IRQ_STATUS);
    check_outcome();
  endtask

  task automatic test_job_end();
    int upstream;
    int half;

    load_cases("tests/cases/ending.hex", 0, case_list);
    load_cases("tests/cases/traffic.hex", REGION_BYTES, probe_list);
    if (case_list.size() < 3 || probe_list.size() < 5) begin
      fail_now("ending.hex needs three cases and traffic.hex five");
    end
    set_irq_enable(32'h3);

    // LIMIT ERROR WITH THE REST OF THE STREAM UPSTREAM
    // The input TLAST beat is held back, and STATUS must stay BUSY until it is taken.
    prepare_case(case_list[0], "job end, limit error with its TLAST beat held");
    set_base(random_base(1'b0));
    queue_next(probe_list[1]);
    source_hold_last = 1'b1;
    source_last_release = RUN_CYCLES;
    start_job();
    wait_for_held_last("after the error");
    wait_cycles(64);
    poll_busy(8, 32'h3, "while the input TLAST beat is held after an error");
    write_register(REG_CTRL, CTRL_START, SLVERR);
    $display("job end: the limit error's %0d input beats taken but the held TLAST beat", source_next / 16);
    source_last_release = cycle;
    await_end(WAIT_IRQ_STATUS);
    check_outcome();
    next_job_back_to_back(probe_list[1], "job end, job after the limit error");

    // WINDOW ERROR WITH THE CLOSING BEAT HELD BY THE SINK
    prepare_case(case_list[1], "job end, window error with its closing beat held");
    set_base(random_base(1'b0));
    queue_next(probe_list[4]);
    sink_hold_last = 1'b1;
    sink_release = RUN_CYCLES;
    start_job();
    wait_for_closing_offer("after the window error");
    wait_for_input_done("after the window error");
    wait_cycles(64);
    poll_busy(8, 32'h3, "while the closing beat is held");
    sink_release = cycle;
    await_end(WAIT_IRQ_STATUS);
    check_outcome();
    sink_hold_last = 1'b0;
    next_job_back_to_back(probe_list[4], "job end, job after the window error");

    // ABORT IN MID-STREAM
    prepare_case(probe_list[2], "job end, abort in mid-stream");
    set_base(random_base(1'b0));
    queue_next(probe_list[0]);
    source_hold_last = 1'b1;
    source_last_release = RUN_CYCLES;
    start_job();
    wait_for_traffic(1, "abort in mid-stream");
    upstream = (source_length - source_next) / 16;
    $display("job end: abort with %0d input beats upstream", upstream);
    if (upstream < 40) begin
      fail($sformatf("only %0d input beats upstream at the abort", upstream));
    end
    sink_may_close = 1'b1;
    disturbed = 1'b1;
    write_register(REG_CTRL, CTRL_ABORT);
    wait_for_held_last("after ABORT");
    wait_cycles(64);
    poll_busy(8, 32'h3, "while the input TLAST beat is held after ABORT");
    source_last_release = cycle;
    await_end(WAIT_ABORTED);
    expect_register(REG_STATUS, STATUS_ABORTED);
    expect_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_OUT_COUNT, sink_bytes);
    expect_register(REG_IN_COUNT, source_taken);
    if (!sink_closed) begin
      fail("no closing beat with TKEEP 0 and TLAST after ABORT");
    end
    close_job();
    next_job_back_to_back(probe_list[0], "job end, job after the abort");

    // ABORT WITH THE INPUT TLAST BEAT TAKEN AND THE OUTPUT TLAST BEAT ON OFFER
    prepare_case(probe_list[4], "job end, abort with the output TLAST beat on offer");
    set_base(random_base(1'b0));
    queue_next(probe_list[3]);
    sink_hold_last = 1'b1;
    sink_release = RUN_CYCLES;
    start_job();
    do @(negedge clk); while (!(m_axis_tvalid && m_axis_tlast && input_done));
    sink_may_close = 1'b1;
    disturbed = 1'b1;
    write_register(REG_CTRL, CTRL_ABORT);
    wait_cycles(16);
    sink_release = cycle;
    await_end(WAIT_ABORTED);
    sink_hold_last = 1'b0;
    expect_register(REG_STATUS, STATUS_ABORTED);
    expect_register(REG_IN_COUNT, job_in_length);
    if (sink_closed || sink_bytes != sink_length) begin
      fail($sformatf("%0d of %0d output bytes and %0d closing beats, expected the whole stream and none",
                     sink_bytes, sink_length, sink_closed));
    end
    close_job();
    next_job_back_to_back(probe_list[3], "job end, job after the abort with the output complete");

    // ERRORS FOUND AFTER THE INPUT TLAST BEAT WAS TAKEN
    prepare_case(case_list[2], "job end, format error in a stream of two beats");
    set_base(random_base(1'b0));
    queue_next(probe_list[4]);
    start_job();
    await_end(WAIT_IRQ_STATUS);
    check_outcome();
    next_job_back_to_back(probe_list[4], "job end, job after the short format error");

    half = int'(word_at(probe_list[0])) / 2;
    prepare_case(probe_list[0], "job end, stream truncated by its TLAST beat", half);
    set_base(random_base(1'b0));
    queue_next(probe_list[1]);
    start_job();
    await_end(WAIT_IRQ_STATUS);
    check_outcome();
    next_job_back_to_back(probe_list[1], "job end, job after the truncated stream");

    // ABORT WHILE AN ERROR WAITS FOR ITS TLAST BEAT
    // The job has already stopped on the error, which stays its outcome.
    prepare_case(case_list[0], "job end, ABORT while an error waits for its TLAST beat");
    set_base(random_base(1'b0));
    source_hold_last = 1'b1;
    source_last_release = RUN_CYCLES;
    start_job();
    wait_for_held_last("after the error");
    write_register(REG_CTRL, CTRL_ABORT);
    wait_cycles(16);
    source_last_release = cycle;
    await_end(WAIT_IRQ_STATUS);
    check_outcome();
    run_case(probe_list[1], "job end, last job");
    set_irq_enable(32'h0);
  endtask

  // DICTIONARY PORT ACROSS RESETS
  task automatic both_resets(input int lite_edges);
    lite_drive_point();
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (lite_edges) lite_drive_point();
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    irq_enable = 32'h0;
    job_base = 32'h0;
  endtask

  task automatic dictionary_reset_pulse(input int edges);
    @(posedge clk);
    #(drive_delay);
    m_axi_aresetn = 1'b0;
    repeat (edges) @(posedge clk);
    #(drive_delay);
    m_axi_aresetn = 1'b1;
  endtask

  // Lets one word through, then holds ARREADY low until a request waits.
  task automatic hold_next_request(output logic [31:0] address, output logic [7:0] length);
    longint limit;
    int waiting;

    limit = cycle + 6000;
    wait_for_traffic(1, "holding ARREADY");
    u_memory.arready_hold = 1'b1;
    waiting = 0;
    while (waiting < 3 && cycle < limit) begin
      @(negedge clk);
      waiting = m_axi_arvalid && !m_axi_arready ? waiting + 1 : 0;
    end
    if (waiting < 3) begin
      fail_now("no dictionary request came to wait for ARREADY");
    end
    address = m_axi_araddr;
    length = m_axi_arlen;
  endtask

  // M_AXI_ARESETN WHILE A WORD'S REQUEST WAITS
  // The memory's reset ends the request, so the word never arrives, and the
  // job must wait for it until ABORT. The stream is straddle_all, whose first
  // word follows one literal byte, so no data beat may leave. Pass 0 holds
  // that word's only burst, with a base off the 4 KB grid. Passes 1 and 2 use
  // a 4 KB-aligned base and hold the second half of the split word, with the
  // first half's beat still owed and already taken.
  localparam int WAIT_WORD_OFFSET = 8191;   // word 819, five bytes
  localparam int WAIT_WORD_LEAD = 1;        // output bytes before it
  localparam int WAIT_WINDOW = 600;         // cycles watched after the reset

  task automatic dictionary_reset_word_waiting(input int at, input int pass);
    logic [31:0] base;
    logic [31:0] offset;
    logic [7:0]  length;
    longint limit;
    int waiting;
    int owed;
    int bursts;
    bit requested;
    int gap_pct;
    int ready_pct;
    int arready_pct;

    read_case(at);
    for (int i = 0; i < 5; i++) begin
      if (image[case_out_at + WAIT_WORD_LEAD + i] != u_memory.dictionary[WAIT_WORD_OFFSET + i][7:0]) begin
        fail_now("straddle_all does not start with one byte and word 819");
      end
    end
    gap_pct = source_gap_pct;
    ready_pct = sink_ready_pct;
    arready_pct = u_memory.arready_pct;
    source_gap_pct = 0;
    sink_ready_pct = 100;
    u_memory.arready_pct = 100;
    set_traffic(16, 16);

    prepare_case(at, pass == 0 ? "m_axi_aresetn while a word's request waits"
                 : $sformatf("m_axi_aresetn while the second half of a split word waits, first half %s",
                             pass == 1 ? "owed" : "taken"));
    base = random_base(pass != 0);
    if (base[11:0] == 12'h0 && pass == 0) begin
      base += 32'h10;
    end
    set_base(base);
    set_irq_enable(32'h3);
    if (pass == 0) begin
      u_memory.arready_hold = 1'b1;
    end else begin
      u_memory.hold_after_bursts = 1;
    end
    sink_prefix_only = 1'b1;
    sink_length = WAIT_WORD_LEAD;
    start_job();

    // REQUEST WAITING
    limit = cycle + 4000;
    waiting = 0;
    while (waiting < 3 && cycle < limit) begin
      @(negedge clk);
      waiting = m_axi_arvalid && !m_axi_arready && !(pass == 2 && u_memory.owed_beats != 0) ? waiting + 1 : 0;
    end
    if (waiting < 3) begin
      fail_now("no dictionary request came to wait for ARREADY");
    end
    offset = m_axi_araddr - base;
    length = m_axi_arlen;
    owed = u_memory.owed_beats;
    $display("m_axi_aresetn with a request at dictionary offset %0d, ARLEN %0d, waiting and %0d beats owed",
             offset, length, owed);
    if ((pass == 0 && (offset != 32'd8176 || length != 8'd1 || u_memory.job_bursts != 0))
        || (pass != 0 && (offset != 32'd8192 || length != 8'd0 || u_memory.job_bursts != 1))) begin
      fail_now("the request waiting is not the one of word 819 that this pass holds");
    end
    if (pass == 1 && owed == 0) begin
      fail_now("the first half's beat was taken before the reset");
    end

    disturbed = 1'b1;
    dictionary_reset_pulse(2);
    bursts = u_memory.bursts;
    u_memory.hold_after_bursts = 0;
    u_memory.arready_hold = 1'b0;

    // NOTHING MORE FOR THIS JOB
    requested = 1'b0;
    for (int i = 0; i < WAIT_WINDOW; i++) begin
      @(negedge clk);
      if (m_axi_arvalid && !requested) begin
        fail($sformatf("request at 0x%08h after m_axi_aresetn ended the request of the word the job waits for",
                       m_axi_araddr));
        requested = 1'b1;
      end
    end
    poll_busy(4, 32'h3, "while the job waits for a word whose request the memory's reset ended");
    expect_register(REG_OUT_COUNT, sink_bytes);
    abort_job();
    if (!sink_closed) begin
      fail("no closing beat with TKEEP 0 and TLAST after ABORT");
    end
    if (u_memory.bursts != bursts) begin
      fail($sformatf("%0d dictionary requests taken after m_axi_aresetn", u_memory.bursts - bursts));
    end

    source_gap_pct = gap_pct;
    sink_ready_pct = ready_pct;
    u_memory.arready_pct = arready_pct;
    default_traffic();
    stop_on_failure();
    run_case(at, "job after ABORT of a job whose word the memory's reset lost", 1'b1);
  endtask

  task automatic test_dict_reset();
    int held;
    int owed;
    logic [31:0] address;
    logic [7:0] length;

    load_cases("tests/cases/traffic.hex", 0, case_list);
    if (case_list.size() < 3) begin
      fail_now("traffic.hex needs three cases");
    end

    // BOTH RESETS WITH DICTIONARY BEATS OWED
    // The memory is not reset and answers the old bursts late, after the next
    // job has started, so the port must still count them.
    prepare_case(case_list[0], "both resets with dictionary beats owed");
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);
    set_traffic(64, 64);
    start_job();
    wait_for_traffic(3, "both resets");
    disturbed = 1'b1;
    both_resets(2);
    u_memory.stale_release = cycle + 400;
    close_job();
    default_traffic();
    owed = u_memory.stale_beats;
    $display("both resets with %0d dictionary beats owed", owed);
    if (owed == 0) begin
      fail("no dictionary beat was owed at the reset");
    end
    prepare_case(case_list[1], "job after both resets with dictionary beats owed");
    set_base(random_base(1'b0));
    start_job();
    await_end(WAIT_IRQ_STATUS);
    check_outcome();
    if (u_memory.stale_beats != 0) begin
      fail($sformatf("%0d beats owed from before the reset were never taken", u_memory.stale_beats));
    end

    // REQUEST HELD THROUGH A CORE RESET, ARREADY AFTER THE RESET
    prepare_case(case_list[0], "core reset with a request waiting for ARREADY");
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);
    start_job();
    hold_next_request(address, length);
    held = u_memory.held_requests;
    $display("core reset with ARADDR 0x%08h ARLEN %0d waiting", address, length);
    disturbed = 1'b1;
    core_reset(3);
    close_job();
    prepare_case(case_list[1], "job started at once after a reset with a request held");
    start_job();
    wait_cycles(40);
    u_memory.arready_hold = 1'b0;
    await_end(WAIT_IRQ_STATUS);
    check_outcome();
    if (u_memory.held_requests != held + 1) begin
      fail("the request held through the core reset was never taken by the memory");
    end

    // ARREADY WHILE THE CORE RESET IS LOW
    prepare_case(case_list[2], "core reset with ARREADY given during the reset");
    set_base(random_base(1'b0));
    start_job();
    hold_next_request(address, length);
    held = u_memory.held_requests;
    disturbed = 1'b1;
    @(posedge clk);
    #(drive_delay);
    core_rst_n = 1'b0;
    wait_cycles(4);
    u_memory.arready_hold = 1'b0;
    wait_cycles(6);
    #(drive_delay);
    core_rst_n = 1'b1;
    close_job();
    if (u_memory.held_requests != held + 1) begin
      fail("the request held through the core reset was not taken during the reset");
    end
    run_case(case_list[1], "job after a request was taken during a core reset");

    // BOTH RESETS WITH A REQUEST HELD
    prepare_case(case_list[1], "both resets with a request waiting for ARREADY");
    set_base(random_base(1'b0));
    set_irq_enable(32'h3);
    start_job();
    hold_next_request(address, length);
    held = u_memory.held_requests;
    disturbed = 1'b1;
    both_resets(2);
    close_job();
    wait_cycles(30);
    u_memory.arready_hold = 1'b0;
    run_case(case_list[0], "job after both resets with a request held");
    if (u_memory.held_requests != held + 1) begin
      fail("the request held through both resets was never taken by the memory");
    end

    // M_AXI_ARESETN WITH BEATS OWED
    // The beats owed from before a core reset are held back, so that RREADY
    // waits for them, and the memory then forgets them in its own reset. The
    // port must forget them too. The second pulse comes during a core reset.
    for (int pass = 0; pass < 2; pass++) begin
      string when;

      when = "after";
      if (pass == 1) begin
        when = "during";
      end
      prepare_case(case_list[2 - pass], $sformatf("m_axi_aresetn with dictionary beats owed, %s a core reset", when));
      set_base(random_base(1'b0));
      set_traffic(64, 64);
      start_job();
      wait_for_traffic(2, "m_axi_aresetn");
      disturbed = 1'b1;
      @(posedge clk);
      #(drive_delay);
      core_rst_n = 1'b0;
      u_memory.stale_release = RUN_CYCLES;
      if (pass == 0) begin
        wait_cycles(3);
        #(drive_delay);
        core_rst_n = 1'b1;
        wait_cycles(8);
        dictionary_reset_pulse(3);
      end else begin
        dictionary_reset_pulse(3);
        wait_cycles(2);
        #(drive_delay);
        core_rst_n = 1'b1;
      end
      u_memory.stale_release = 0;
      close_job();
      default_traffic();
      run_case(case_list[pass], "job after m_axi_aresetn cleared the beats owed");
    end

    // M_AXI_ARESETN WHILE A WORD'S REQUEST WAITS
    load_cases("tests/cases/straddle.hex", REGION_BYTES, probe_list);
    for (int pass = 0; pass < 3; pass++) begin
      dictionary_reset_word_waiting(probe_list[0], pass);
    end

    // M_AXI_ARESETN WHILE IDLE, THEN A JOB AT ONCE
    prepare_case(case_list[1], "job started right after m_axi_aresetn while idle");
    set_base(random_base(1'b0));
    dictionary_reset_pulse(2);
    start_job();
    await_end(WAIT_IRQ_STATUS);
    check_outcome();
    set_irq_enable(32'h0);
  endtask

  // STATUS AND IRQ_STATUS POLLED ACROSS THE SETTING OF DONE
  // The TLAST output beat is released one cycle later on each pass while the
  // reads run back to back, so that the passes cover every phase of the read
  // strobe and of lite_clk against the cycle that sets DONE.
  task automatic test_status_poll();
    localparam int OFFSETS = 16;
    localparam int READS = 16;
    logic [31:0] value;
    int shortest;
    int smallest;
    bit status_seen;
    bit irq_status_seen;
    bit is_status;

    load_cases("tests/cases/normal.hex", 0, case_list);
    shortest = -1;
    smallest = 0;
    foreach (case_list[i]) begin
      read_case(case_list[i]);
      if (case_outcome == 0 && case_out_length > 0 && (shortest < 0 || case_next - case_list[i] < smallest)) begin
        shortest = i;
        smallest = case_next - case_list[i];
      end
    end
    if (shortest < 0) begin
      fail_now("normal.hex holds no good case with output");
    end

    for (int order = 0; order < 2; order++) begin
      string reads;

      reads = "STATUS and IRQ_STATUS";
      if (order == 1) begin
        reads = "STATUS alone";
      end
      for (int offset = 0; offset < OFFSETS; offset++) begin
        prepare_case(case_list[shortest], $sformatf("status poll, %s, DONE set %0d cycles into the reads",
                                                    reads, offset));
        set_base(random_base(1'b0));
        set_irq_enable(32'h1);
        sink_hold_last = 1'b1;
        sink_release = RUN_CYCLES;
        start_job();
        do @(negedge clk); while (!(m_axis_tvalid && m_axis_tlast && input_done && u_memory.owed_beats == 0));
        lite_drive_point();
        @(negedge clk);
        sink_release = cycle + 7 + offset;
        status_seen = 1'b0;
        irq_status_seen = 1'b0;
        irq_watch = 1'b1;
        for (int i = 0; i < READS; i++) begin
          is_status = order == 1 || i % 2 == 0;
          read_register(is_status ? REG_STATUS : REG_IRQ_STATUS, value);
          if (is_status) begin
            if (value == STATUS_DONE) begin
              status_seen = 1'b1;
            end else if (status_seen) begin
              fail($sformatf("STATUS read %0d returned 0x%08h after an earlier read returned DONE", i, value));
            end else if (!value[0] || (value & ~32'h3) != 0) begin
              fail($sformatf("STATUS read %0d returned 0x%08h, expected BUSY or DONE", i, value));
            end
          end else begin
            if (value[0]) begin
              irq_status_seen = 1'b1;
            end else if (irq_status_seen) begin
              fail($sformatf("IRQ_STATUS read %0d lost DONE after an earlier read returned it", i));
            end
          end
        end
        if (!status_seen) begin
          fail("no STATUS read returned DONE");
        end
        if (order == 0 && !irq_status_seen) begin
          fail("no IRQ_STATUS read returned DONE");
        end
        irq_watch = 1'b0;
        sink_hold_last = 1'b0;
        check_outcome();
      end
      stop_on_failure();
    end
    set_irq_enable(32'h0);
  endtask

  // RUN
  initial begin : run
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stress=%d", stress));
    drive_delay = period_ns / 10.0;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0) begin
      random_state = 1;
    end
    void'(next_random());

    u_memory.drive_delay = drive_delay;
    u_memory.seed = random_state ^ 32'h5bd1_e995;
    if (stress != 0) begin
      source_gap_pct = 50;
      sink_ready_pct = 40;
      lite_ready_pct = 60;
      default_latency_min = 4;
      default_latency_max = 64;
      u_memory.arready_pct = 60;
      u_memory.rvalid_gap_pct = 30;
    end else begin
      source_gap_pct = 25;
      sink_ready_pct = 75;
      lite_ready_pct = 100;
      u_memory.arready_pct = 100;
      u_memory.rvalid_gap_pct = 0;
    end
    default_traffic();
    $display("test %s, seed %0d, stress %0d, clk period %0.3f ns", test, seed, stress, period_ns);

    // m_axi_aresetn alone clears the count of owed dictionary beats.
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    m_axi_aresetn = 1'b0;
    wait_cycles(2);
    checks_on = 1'b1;
    wait_cycles(10);
    lite_drive_point();
    lite_rst_n = 1'b1;
    core_rst_n = 1'b1;
    m_axi_aresetn = 1'b1;
    wait_cycles(4);
    if (!u_memory.loaded) begin
      fail_now("the dictionary memory is not loaded");
    end

    case (test)
      "normal":      test_good_streams();
      "errors":      test_errors();
      "limits":      test_group("tests/cases/limits.hex", "limits", 1'b0);
      "malformed":   test_group("tests/cases/malformed.hex", "malformed", 1'b0);
      "straddle":    test_straddle();
      "dr4":         test_group("tests/cases/dr4.hex", "dr4", 1'b0);
      "copy_rate":   test_copy_rate();
      "context":     test_context();
      "core_reset":  test_core_reset();
      "lite_reset":  test_lite_reset();
      "abort":       test_abort();
      "job_end":     test_job_end();
      "dict_reset":  test_dict_reset();
      "registers":   test_registers();
      "status_poll": test_status_poll();
      "workload":    test_workload();
      default:       fail_now($sformatf("unknown test '%s'", test));
    endcase

    wait_cycles(32);
    finish_run();
  end

endmodule
