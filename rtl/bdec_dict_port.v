// Dictionary word reads over the AXI4 read port.
module bdec_dict_port (
  input  wire         clk,
  input  wire         clk_free,
  input  wire         core_rst_n,          // unregistered, for the port flops
  input  wire         rst_n,
  input  wire         job_start,
  input  wire         job_stop,
  input  wire [31:4]  dict_base,
  input  wire         dreq_valid,
  output wire         dreq_ready,
  input  wire [16:0]  dreq_offset,
  input  wire [4:0]   dreq_length,
  output wire         dword_valid,
  input  wire         dword_ready,
  output wire [191:0] dword_data,
  output wire [4:0]   dword_length,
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
  output wire         beats_owed_zero,
  output wire         error,
  output wire [3:0]   error_code
);

  localparam [2:0] SLOTS = 3'd4;

  // JOB STATE
  reg  stopped;
  reg  error_seen;
  wire job_clear = !rst_n || job_start || job_stop;

  always @(posedge clk) begin
    if (!rst_n || job_stop) begin
      stopped <= 1'b1;
    end else if (job_start) begin
      stopped <= 1'b0;
    end
  end

  // REQUEST REGISTER
  reg        request_valid;
  reg [12:0] request_low;      // beat address bits 16:4
  reg        request_carry;
  reg [3:0]  request_offset;
  reg [4:0]  request_length;
  reg [1:0]  request_beats;

  wire       request_accept = dreq_valid & dreq_ready;
  wire [5:0] request_end = {2'b00, dreq_offset[3:0]} + {1'b0, dreq_length};
  wire       request_commit;

  assign dreq_ready = ~request_valid & ~stopped;

  always @(posedge clk) begin
    if (job_clear) begin
      request_valid <= 1'b0;
    end else if (request_accept) begin
      request_valid <= 1'b1;
    end else if (request_commit) begin
      request_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (request_accept) begin
      {request_carry, request_low} <= {1'b0, dict_base[16:4]} + {1'b0, dreq_offset[16:4]};
      request_offset <= dreq_offset[3:0];
      request_length <= dreq_length;
      request_beats <= request_end > 6'd32 ? 2'd3 : (request_end > 6'd16 ? 2'd2 : 2'd1);
    end
  end

  // The base is held for the whole job, so only its low bits are added at
  // the request and the carry is taken into the high bits a cycle later.
  wire [27:0] request_address = {dict_base[31:17] + {14'd0, request_carry}, request_low};

  // 4 KB SPLIT
  // A burst must not cross a 4 KB boundary, so a word whose beats run past
  // beat 255 of a page is fetched as two bursts split there.
  wire        split_after_one = request_beats != 2'd1 && request_address[7:0] == 8'hff;
  wire        split_after_two = request_beats == 2'd3 && request_address[7:0] == 8'hfe;
  wire        request_split = split_after_one | split_after_two;
  wire [1:0]  first_beats = split_after_one ? 2'd1 : (split_after_two ? 2'd2 : request_beats);
  wire [27:0] next_page = {request_address[27:8] + 20'd1, 8'h00};

  // ADDRESS CHANNEL
  reg        ar_valid;
  reg        ar_current;         // the burst belongs to the running job
  reg [27:0] ar_address;
  reg [1:0]  ar_length;
  reg        second_valid;
  reg [27:0] second_address;
  reg [1:0]  second_length;
  reg [2:0]  bursts_active;
  reg [3:0]  beats_expected;
  reg [3:0]  beats_owed;
  reg [2:0]  slots_used;

  wire       ar_handshake = ar_valid & m_axi_arready;
  wire [3:0] ar_beats = {2'b00, ar_length} + 4'd1;

  // New bursts wait while beats of a stopped job or of the time before a core
  // reset are still owed, so that every owed beat is known to be stale. The
  // reset pins stop an issue directly, because the registered core reset
  // arrives one edge late and a burst issued into the memory's reset is lost.
  wire issue_open = core_rst_n & m_axi_aresetn & ~ar_valid & ~stopped & ~job_start & ~job_stop & ~error_seen
                  & (beats_owed == beats_expected) & (bursts_active != 3'd4);
  wire issue_second = issue_open & second_valid;

  assign request_commit = issue_open & ~second_valid & request_valid & (slots_used != SLOTS);

  wire ar_load = issue_second | request_commit;

  // Only the reset of the shared memory clears the request register. A burst
  // offered when the job stops or the core reset comes stays valid with its
  // address and length until it is taken, as AXI4 requires, and its beats are
  // counted and dropped.
  always @(posedge clk) begin
    if (!m_axi_aresetn) begin
      ar_valid <= 1'b0;
    end else if (ar_load) begin
      ar_valid <= 1'b1;
    end else if (ar_handshake) begin
      ar_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (job_clear) begin
      ar_current <= 1'b0;
    end else if (ar_load) begin
      ar_current <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (ar_load) begin
      ar_address <= issue_second ? second_address : request_address;
      ar_length <= issue_second ? second_length : first_beats - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (job_clear) begin
      second_valid <= 1'b0;
    end else if (request_commit) begin
      second_valid <= request_split;
    end else if (issue_second) begin
      second_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (request_commit) begin
      second_address <= next_page;
      second_length <= request_beats - first_beats - 2'd1;
    end
  end

  assign m_axi_arvalid = ar_valid;
  assign m_axi_araddr = {ar_address, 4'b0000};
  assign m_axi_arlen = {6'd0, ar_length};
  assign m_axi_arsize = 3'b100;
  assign m_axi_arburst = 2'b01;

  // READ DATA PORT
  // Beats are registered at the pins with no logic in front, since the
  // dictionary data arrives late.
  reg [127:0] beat_data;
  reg [1:0]   beat_response;
  reg         beat_last;

  always @(posedge clk) begin
    beat_data <= m_axi_rdata;
    beat_response <= m_axi_rresp;
    beat_last <= m_axi_rlast;
  end

  // OWED BEATS
  // The count and rready run on the ungated clock and only the reset of the
  // shared memory clears them, because the memory returns every beat that it
  // accepted a burst for. rready rises in the cycle after a burst is accepted
  // and stays high for one cycle after the last owed beat is taken, so the
  // clock gate of this unit is open whenever a beat can be taken. It is held
  // low during a core reset and the owed beats are taken after it.
  reg beat_taken;
  reg rready;

  wire [3:0] beats_owed_next = beats_owed + (ar_handshake ? ar_beats : 4'd0) - {3'd0, beat_taken};
  wire       owed_next = ar_handshake | (beats_owed != {3'd0, beat_taken});

  always @(posedge clk_free) begin
    if (!m_axi_aresetn) begin
      beat_taken <= 1'b0;
      beats_owed <= 4'd0;
      rready <= 1'b0;
    end else begin
      beat_taken <= m_axi_rvalid & rready;
      beats_owed <= beats_owed_next;
      rready <= core_rst_n & owed_next;
    end
  end

  assign m_axi_rready = rready;
  assign beats_owed_zero = beats_owed == 4'd0 && !ar_valid;

  // The running job expects only the beats of its own bursts. Any other
  // beat is stale and is dropped. A burst of the running job that the
  // memory's reset takes off the address channel is counted as expected
  // too, so that no later burst issues into its word slot and the job waits
  // for ABORT or a core reset.
  wire beat_current = beat_taken & (beats_expected != 4'd0);
  wire burst_expected = ar_current & (ar_handshake | (ar_valid & ~m_axi_aresetn));

  always @(posedge clk) begin
    if (job_clear) begin
      beats_expected <= 4'd0;
    end else begin
      beats_expected <= beats_expected + (burst_expected ? ar_beats : 4'd0) - {3'd0, beat_current};
    end
  end

  always @(posedge clk) begin
    if (job_clear) begin
      bursts_active <= 3'd0;
    end else begin
      bursts_active <= bursts_active + {2'd0, ar_load} - {2'd0, beat_current & beat_last};
    end
  end

  // WORD SLOTS
  // Four 24-byte slots in a ring. A slot is reserved when its request is
  // committed, so every beat of every outstanding burst has room and rready
  // never waits. Each word is {offset within its first beat, length, beats}.
  reg  [191:0] slot_data [0:3];
  reg  [3:0]   slot_offset [0:3];
  reg  [4:0]   slot_length [0:3];
  reg  [1:0]   slot_beats [0:3];
  reg  [1:0]   alloc_index;
  reg  [1:0]   fill_index;
  reg  [1:0]   read_index;
  reg  [1:0]   fill_beat;          // beat of the word being filled
  reg  [2:0]   words_ready;
  wire         word_load;

  wire [3:0]   fill_offset = slot_offset[fill_index];
  wire         fill_complete = beat_current & (fill_beat == slot_beats[fill_index] - 2'd1);

  always @(posedge clk) begin
    if (request_commit) begin
      slot_offset[alloc_index] <= request_offset;
      slot_length[alloc_index] <= request_length;
      slot_beats[alloc_index] <= request_beats;
    end
  end

  always @(posedge clk) begin
    if (job_clear) begin
      alloc_index <= 2'd0;
      fill_index <= 2'd0;
      read_index <= 2'd0;
      fill_beat <= 2'd0;
      slots_used <= 3'd0;
      words_ready <= 3'd0;
    end else begin
      alloc_index <= alloc_index + {1'b0, request_commit};
      read_index <= read_index + {1'b0, word_load};
      slots_used <= slots_used + {2'd0, request_commit} - {2'd0, word_load};
      words_ready <= words_ready + {2'd0, fill_complete} - {2'd0, word_load};
      if (fill_complete) begin
        fill_index <= fill_index + 2'd1;
        fill_beat <= 2'd0;
      end else if (beat_current) begin
        fill_beat <= fill_beat + 2'd1;
      end
    end
  end

  // WORD ASSEMBLY
  // Rotating a beat down by the word's offset puts stream byte offset + j at
  // lane j mod 16 for every beat, so word byte j always takes rotated lane
  // j mod 16 and only the write enables depend on the beat number.
  // Two one-hot stages of four ways each, which map to AND-OR cells.
  wire [3:0]   rotate_high = 4'd1 << fill_offset[3:2];
  wire [3:0]   rotate_low = 4'd1 << fill_offset[1:0];
  wire [223:0] beat_twice = {beat_data[95:0], beat_data};
  wire [127:0] rotate_coarse = ({128{rotate_high[0]}} & beat_twice[127:0])
                             | ({128{rotate_high[1]}} & beat_twice[159:32])
                             | ({128{rotate_high[2]}} & beat_twice[191:64])
                             | ({128{rotate_high[3]}} & beat_twice[223:96]);
  wire [151:0] coarse_twice = {rotate_coarse[23:0], rotate_coarse};
  wire [127:0] rotated = ({128{rotate_low[0]}} & coarse_twice[127:0])
                       | ({128{rotate_low[1]}} & coarse_twice[135:8])
                       | ({128{rotate_low[2]}} & coarse_twice[143:16])
                       | ({128{rotate_low[3]}} & coarse_twice[151:24]);
  wire [191:0] fill_bytes = {rotated[63:0], rotated};

  // Word byte j belongs to beat (offset + j) div 16.
  reg [23:0] lane_write;
  integer lane;

  always @(*) begin
    for (lane = 0; lane < 24; lane = lane + 1) begin
      lane_write[lane] = beat_current & (({1'b0, fill_offset} + lane[5:0]) >> 4 == {4'd0, fill_beat});
    end
  end

  integer slot;
  integer byte_index;

  always @(posedge clk) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      for (byte_index = 0; byte_index < 24; byte_index = byte_index + 1) begin
        if (lane_write[byte_index] && fill_index == slot[1:0]) begin
          slot_data[slot][8*byte_index +: 8] <= fill_bytes[8*byte_index +: 8];
        end
      end
    end
  end

  // OUTPUT WORD
  reg          word_valid;
  reg  [191:0] word_data;
  reg  [4:0]   word_length;

  assign word_load = words_ready != 3'd0 && (!word_valid || dword_ready) && !error_seen;

  always @(posedge clk) begin
    if (job_clear) begin
      word_valid <= 1'b0;
    end else if (word_load) begin
      word_valid <= 1'b1;
    end else if (dword_ready) begin
      word_valid <= 1'b0;
    end
  end

  // The hold term and the four slots form one AND-OR select.
  wire [3:0] read_select = {4{word_load}} & (4'd1 << read_index);

  always @(posedge clk) begin
    word_data <= ({192{~word_load}} & word_data)
               | ({192{read_select[0]}} & slot_data[0])
               | ({192{read_select[1]}} & slot_data[1])
               | ({192{read_select[2]}} & slot_data[2])
               | ({192{read_select[3]}} & slot_data[3]);
    if (word_load) begin
      word_length <= slot_length[read_index];
    end
  end

  assign dword_valid = word_valid;
  assign dword_data = word_data;
  assign dword_length = word_length;

  // ERROR
  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      error_seen <= 1'b0;
    end else if (beat_current && beat_response != 2'b00) begin
      error_seen <= 1'b1;
    end
  end

  assign error = error_seen;
  assign error_code = 4'd8;

endmodule
