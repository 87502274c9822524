module bdec_tb_dict_memory (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         aresetn,           // reset of the memory and of the port's AXI state
  input  wire [31:0]  araddr,
  input  wire [7:0]   arlen,
  input  wire [2:0]   arsize,
  input  wire [1:0]   arburst,
  input  wire         arvalid,
  output reg          arready,
  output reg  [127:0] rdata,
  output reg  [1:0]   rresp,
  output reg          rlast,
  output reg          rvalid,
  input  wire         rready
);

  localparam int DICTIONARY_BYTES = 122784;
  localparam int MOST_OUTSTANDING = 4;
  localparam string DICTIONARY_FILE = "build/dictionary/dictionary.hex";

  // SETTINGS FROM THE BENCH
  real          drive_delay = 0.125;
  int unsigned  seed = 1;
  logic [31:0]  base = 32'h0;            // DICT_BASE of the running job
  int           latency_min = 16;        // cycles from request to first beat
  int           latency_max = 16;
  int           arready_pct = 100;
  bit           arready_hold = 1'b0;     // ARREADY stays low while set
  int           hold_after_bursts = 0;   // set arready_hold once the job has this many bursts, 0 for never
  longint       stale_release = 0;       // beats of an earlier job wait for this cycle
  int           rvalid_gap_pct = 0;
  bit           requests_allowed = 1'b0;
  bit           inject_error = 1'b0;     // answer the next beat with SLVERR
  bit           new_job = 1'b0;          // bursts still owed now belong to an earlier job
  bit           hold_first = 1'b0;       // answer the job's first word only once another is requested
  int           hold_limit = 400;        // cycles the first word is held at most

  // STATE SEEN BY THE BENCH
  bit           loaded = 1'b0;
  int           errors = 0;
  string        first_failure = "";
  realtime      first_failure_time = 0;
  int           outstanding_bursts = 0;
  int           owed_beats = 0;
  int           stale_beats = 0;
  int           most_outstanding = 0;
  int           bursts = 0;
  int           split_pairs = 0;
  int           injected = 0;
  int           job_bursts = 0;
  bit           holding = 1'b0;          // the first word waits for the next request
  longint       cycle = 0;
  longint       owed_zero_edge = 0;      // edge at which the last owed beat was taken
  bit           idle_last = 1'b0;        // nothing owed after the last edge
  bit           idle_before = 1'b0;      // nothing owed after the edge before
  logic [31:0]  last_end_address = 32'h0;
  bit           split_check_valid = 1'b0;
  bit           held_through_reset = 1'b0;  // the request on offer was issued before a core reset
  logic [31:0]  held_base = 32'h0;
  int           held_requests = 0;           // requests accepted after the core reset they were held through
  int           new_in_reset = 0;

  reg [8:0] dictionary [0:DICTIONARY_BYTES-1];

  typedef struct packed {
    logic [31:0] offset;
    logic [7:0]  beats;
    logic [7:0]  sent;
    logic [63:0] due;
    logic        stale;
  } burst_t;

  burst_t queue [$];

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0.3f ns, dictionary port: %s", $realtime, message);
    end
    if (first_failure == "") begin
      first_failure = message;
      first_failure_time = $realtime;
    end
  endfunction

  // DICTIONARY IMAGE
  task automatic load_dictionary();
    int fd;
    int missing;

    fd = $fopen(DICTIONARY_FILE, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s (run make dictionary)", DICTIONARY_FILE));
      return;
    end
    $fclose(fd);

    for (int i = 0; i < DICTIONARY_BYTES; i++) begin
      dictionary[i] = 9'h100;
    end
    $readmemh(DICTIONARY_FILE, dictionary);

    missing = 0;
    for (int i = 0; i < DICTIONARY_BYTES; i++) begin
      if (dictionary[i][8]) begin
        missing++;
      end
    end
    if (missing != 0) begin
      fail($sformatf("%s holds %0d of %0d bytes", DICTIONARY_FILE, DICTIONARY_BYTES - missing, DICTIONARY_BYTES));
      return;
    end

    // The first words of length 4 in RFC 7932, appendix A.
    if ({dictionary[0][7:0], dictionary[1][7:0], dictionary[2][7:0], dictionary[3][7:0],
         dictionary[4][7:0], dictionary[5][7:0], dictionary[6][7:0], dictionary[7][7:0]} != "timedown") begin
      fail($sformatf("%s does not start with the static dictionary", DICTIONARY_FILE));
      return;
    end
    loaded = 1'b1;
  endtask

  function automatic logic [127:0] line_at(input logic [31:0] offset);
    logic [127:0] line;
    for (int i = 0; i < 16; i++) begin
      line[8*i +: 8] = dictionary[offset + i][7:0];
    end
    return line;
  endfunction

  function automatic void release_held(input longint due);
    for (int i = 0; i < queue.size(); i++) begin
      queue[i].due = due;
    end
    holding = 1'b0;
  endfunction

  // REQUEST CHECKS
  task automatic take_request(input logic [31:0] address, input logic [7:0] length, input bit stale);
    burst_t burst;
    longint offset;
    int latency;
    logic [31:0] last_end;
    bit continued;

    bursts++;
    if (!requests_allowed && !stale) begin
      fail($sformatf("request at 0x%08h with no job running", address));
    end
    if (stale_beats != 0 && !stale) begin
      fail($sformatf("request at 0x%08h while %0d beats of an earlier job are still owed", address, stale_beats));
    end
    if (address[3:0] != 4'h0) begin
      fail($sformatf("ARADDR 0x%08h is not 16-byte aligned", address));
    end
    if (arsize != 3'b100) begin
      fail($sformatf("ARSIZE %0d is not 16 bytes", arsize));
    end
    if (arburst != 2'b01) begin
      fail($sformatf("ARBURST %0d is not INCR", arburst));
    end
    if (length > 8'd2) begin
      fail($sformatf("ARLEN %0d is longer than a dictionary word", length));
    end
    if ({20'h0, address[11:0]} + 16 * (length + 1) > 4096) begin
      fail($sformatf("burst at 0x%08h with ARLEN %0d crosses a 4 KB boundary", address, length));
    end
    if (outstanding_bursts >= MOST_OUTSTANDING) begin
      fail($sformatf("request at 0x%08h with %0d bursts outstanding", address, outstanding_bursts));
    end

    offset = longint'(address) - longint'(stale ? held_base : base);
    if (offset < 0 || offset + 16 * (length + 1) > DICTIONARY_BYTES) begin
      fail($sformatf("request at 0x%08h lies outside the dictionary at 0x%08h", address, stale ? held_base : base));
      offset = 0;
    end

    continued = split_check_valid && last_end_address == address && address[11:0] == 12'h0;
    if (continued) begin
      split_pairs++;
    end
    last_end = address + 32'(16 * (length + 1));
    last_end_address = last_end;
    split_check_valid = 1'b1;

    latency = latency_min;
    if (latency_max > latency_min) begin
      latency = latency_min + int'(next_random() % (latency_max - latency_min + 1));
    end
    burst.offset = offset[31:0];
    burst.beats = length + 1;
    burst.sent = 0;
    if (stale) begin
      burst.due = cycle + 1 + latency;
      burst.stale = 1'b1;
      stale_beats += length + 1;
      split_check_valid = 1'b0;
    end else begin
      if (holding && !continued) begin
        release_held(cycle + 1 + latency);
      end
      if (hold_first && job_bursts == 0) begin
        holding = 1'b1;
      end
      job_bursts++;
      if (hold_after_bursts != 0 && job_bursts == hold_after_bursts) begin
        arready_hold = 1'b1;
      end
      burst.due = cycle + 1 + (holding ? hold_limit : latency);
      burst.stale = 1'b0;
    end
    queue.push_back(burst);
    outstanding_bursts++;
    owed_beats += length + 1;
    if (outstanding_bursts > most_outstanding) begin
      most_outstanding = outstanding_bursts;
    end
  endtask

  function automatic void mark_stale();
    if (holding) begin
      release_held(cycle + 1 + latency_min);
    end
    for (int i = 0; i < queue.size(); i++) begin
      if (!queue[i].stale) begin
        queue[i].stale = 1'b1;
        stale_beats += queue[i].beats - queue[i].sent;
      end
    end
    split_check_valid = 1'b0;
  endfunction

  // The memory's own reset forgets every burst, so nothing is owed after it.
  function automatic void reset_memory();
    queue.delete();
    outstanding_bursts = 0;
    owed_beats = 0;
    stale_beats = 0;
    holding = 1'b0;
    held_through_reset = 1'b0;
    split_check_valid = 1'b0;
    owed_zero_edge = cycle + 1;
  endfunction

  // PORT PROCESS
  // Everything is sampled at the falling edge, where the values that the
  // next rising edge takes are settled, and driven just after that edge.
  // EDGE COUNT
  // Edges are numbered as in the bench, from the first rising edge, because
  // the bench compares owed_zero_edge with its own handshake edges.
  initial begin : counter
    forever begin
      @(posedge clk);
      cycle++;
    end
  end

  initial begin : port
    bit ar_fire;
    bit r_fire;
    bit ar_waiting;
    bit reset_sampled;
    bit aresetn_sampled;
    logic [31:0] held_address;
    logic [7:0]  held_length;
    logic [2:0]  held_size;
    logic [1:0]  held_burst;

    arready = 1'b0;
    rvalid = 1'b0;
    rdata = 128'h0;
    rresp = 2'b00;
    rlast = 1'b0;
    ar_waiting = 1'b0;
    reset_sampled = 1'b0;
    aresetn_sampled = 1'b1;
    held_address = 32'h0;
    held_length = 8'h0;
    held_size = 3'h0;
    held_burst = 2'h0;
    load_dictionary();

    forever begin
      @(negedge clk);
      ar_fire = arvalid && arready;
      r_fire = rvalid && rready;

      // RREADY follows the owed count one cycle late, so it must be low once
      // nothing has been owed for two edges.
      if (core_rst_n && aresetn && idle_last && idle_before && rready) begin
        fail("RREADY high with no dictionary beat owed");
      end

      // ARVALID and its fields hold until ARREADY, through a core reset too
      if (ar_waiting && !aresetn_sampled) begin
        if (!arvalid) begin
          fail($sformatf("ARVALID withdrawn before ARREADY (ARADDR 0x%08h)", held_address));
        end else if (araddr != held_address || arlen != held_length || arsize != held_size || arburst != held_burst) begin
          fail($sformatf("ARADDR or ARLEN changed before ARREADY (0x%08h to 0x%08h)", held_address, araddr));
        end
      end
      if (reset_sampled && aresetn && arvalid && !ar_waiting) begin
        new_in_reset++;
        fail($sformatf("new request at 0x%08h while the core reset is low", araddr));
      end

      // A request held when a core reset is sampled belongs to the aborted job.
      if (!core_rst_n && arvalid && !ar_fire && !held_through_reset) begin
        held_through_reset = 1'b1;
        held_base = base;
      end

      ar_waiting = arvalid && !arready && aresetn;
      held_address = araddr;
      held_length = arlen;
      held_size = arsize;
      held_burst = arburst;
      reset_sampled = !core_rst_n;
      aresetn_sampled = !aresetn;

      if (ar_fire && aresetn) begin
        if (held_through_reset) begin
          held_requests++;
        end
        take_request(araddr, arlen, held_through_reset);
        held_through_reset = 1'b0;
      end

      // Bursts still owed when a core reset is sampled belong to the aborted job.
      if (!core_rst_n) begin
        mark_stale();
      end

      if (!aresetn) begin
        reset_memory();
      end else if (r_fire) begin
        if (queue.size() == 0) begin
          fail("beat taken with no burst outstanding");
        end else begin
          if (queue[0].stale) begin
            stale_beats--;
          end
          queue[0].sent = queue[0].sent + 8'd1;
          owed_beats--;
          if (owed_beats == 0) begin
            owed_zero_edge = cycle + 1;
          end
          if (queue[0].sent == queue[0].beats) begin
            void'(queue.pop_front());
            outstanding_bursts--;
          end
        end
      end

      idle_before = idle_last;
      idle_last = (owed_beats == 0);

      @(posedge clk);
      #(drive_delay);

      if (new_job) begin
        mark_stale();
        new_job = 1'b0;
        job_bursts = 0;
      end

      if (holding && queue.size() != 0 && cycle + 1 >= queue[0].due) begin
        fail($sformatf("the first word's data was held %0d cycles and no other word was requested", hold_limit));
        release_held(queue[0].due);
      end

      arready = (next_random() % 100) < arready_pct && !arready_hold && !aresetn_sampled;

      if (aresetn_sampled) begin
        rvalid = 1'b0;
        rlast = 1'b0;
        rresp = 2'b00;
      end else if (rvalid && !r_fire) begin
        // hold the beat on offer
      end else if (queue.size() != 0 && cycle + 1 >= queue[0].due && !(queue[0].stale && cycle + 1 < stale_release)
                   && (next_random() % 100) >= rvalid_gap_pct) begin
        rvalid = 1'b1;
        rdata = line_at(queue[0].offset + 16 * queue[0].sent);
        rlast = queue[0].sent + 1 == queue[0].beats;
        rresp = 2'b00;
        if (inject_error) begin
          rresp = 2'b10;
          inject_error = 1'b0;
          injected++;
        end
      end else begin
        rvalid = 1'b0;
        rlast = 1'b0;
        rresp = 2'b00;
      end
    end
  end

endmodule
