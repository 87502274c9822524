// Copy engine that executes the command queue and writes output lines to history and to m_axis.
module bdec_copy_engine #(
  parameter COPY_BYTES = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         job_start,
  input  wire         job_stop,

  // COMMANDS
  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire [2:0]   cmd_kind,
  input  wire [24:0]  cmd_length,
  input  wire [14:0]  cmd_distance,
  input  wire [6:0]   cmd_transform,

  // LITERALS
  input  wire         lit_valid,
  input  wire [7:0]   lit_data,
  output wire         lit_ready,

  // UNCOMPRESSED BYTES
  input  wire         raw_valid,
  input  wire [127:0] raw_data,
  input  wire [4:0]   raw_count,
  output wire         raw_ready,

  // DICTIONARY WORDS
  input  wire         dword_valid,
  output wire         dword_ready,
  input  wire [191:0] dword_data,
  input  wire [4:0]   dword_length,

  // HISTORY BANKS
  output wire [3:0]   hist_ce,
  output wire [3:0]   hist_we,
  output wire [31:0]  hist_addr,   // bank b in bits 8b+7:8b
  output wire [127:0] hist_wdata,  // shared by the four banks
  input  wire [127:0] hist_rdata0,
  input  wire [127:0] hist_rdata1,
  input  wire [127:0] hist_rdata2,
  input  wire [127:0] hist_rdata3,

  // OUTPUT
  output wire [127:0] m_axis_tdata,
  output wire [15:0]  m_axis_tkeep,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  // CONTEXT REPORT AND STATUS
  output wire         ctx_report_valid,
  output wire [7:0]   ctx_report_p1,
  output wire [7:0]   ctx_report_p2,
  output wire         ce_done,
  output wire [31:0]  out_count
);

  localparam CHUNK_BITS = COPY_BYTES * 8;
  localparam LITERAL_BYTES = 4;                                   // literals arrive at most one per cycle
  localparam WORD_STEPS = (296 + CHUNK_BITS - 1) / CHUNK_BITS;   // chunks in the longest transformed word
  localparam RAW_STEPS = (128 + CHUNK_BITS - 1) / CHUNK_BITS;     // chunks in one raw beat
  localparam [4:0] WIDTH = COPY_BYTES[4:0];
  localparam [2:0] LINE_SLOTS = (COPY_BYTES > 12) ? 3'd6 : ((COPY_BYTES > 8) ? 3'd5 : 3'd4);  // lines finished but not yet sent and written

  localparam [2:0] KIND_LITERALS = 3'd0;
  localparam [2:0] KIND_COPY = 3'd1;
  localparam [2:0] KIND_DICT = 3'd2;
  localparam [2:0] KIND_RAW = 3'd3;
  localparam [2:0] KIND_END = 3'd4;

  wire clear = job_start;

  // JOB STOP
  // After an error or abort nothing more issues. The chunks in flight still
  // reach the packer, which then closes the output.
  reg stopped;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      stopped <= 1'b0;
    end else if (job_stop) begin
      stopped <= 1'b1;
    end
  end

  // ==========================================================================
  // COMMAND STAGING
  // ==========================================================================

  reg        next_valid;
  reg        next_free;
  reg [2:0]  next_kind;
  reg [24:0] next_length;
  reg [14:0] next_distance;

  reg        active_valid;
  reg [24:0] active_remaining;
  reg [13:0] active_distance;   // at most 16368
  reg [5:0]  window_distance;   // a multiple of the distance, doubled up to the copy width
  reg        active_setup;      // history copy waiting for its first reads
  reg        finished;
  reg        is_literals;       // active kind, one-hot
  reg        is_history;
  reg        is_window;
  reg        is_dict;
  reg        is_raw;
  reg        is_end;

  wire take_command = cmd_valid & next_free;
  wire issue;
  wire active_done;
  wire activate = next_valid && (!active_valid || active_done);

  assign cmd_ready = next_free;

  always @(posedge clk) begin
    if (take_command) begin
      next_kind <= cmd_kind;
      next_length <= cmd_length;
      next_distance <= cmd_distance;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      next_valid <= 1'b0;
      next_free <= 1'b0;
    end else begin
      next_valid <= take_command | (next_valid & ~activate);
      next_free <= ~(take_command | (next_valid & ~activate));
    end
  end

  // ==========================================================================
  // SOURCES
  // ==========================================================================

  // Literal queue
  wire [5:0]               literal_count;
  wire [LITERAL_BYTES*8-1:0] literal_head;
  wire [2:0]               literal_pop;

  bdec_literal_queue #(
    .POP_BYTES (LITERAL_BYTES)
  ) u_literal_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .lit_valid (lit_valid),
    .lit_data  (lit_data),
    .lit_ready (lit_ready),
    .count     (literal_count),
    .head_data (literal_head),
    .pop_count (literal_pop)
  );

  // Uncompressed beat. A beat never holds bytes of two RAW commands, so its
  // chunks start at multiples of the copy width.
  reg [127:0] raw_beat;
  reg [4:0]   raw_left;
  reg [1:0]   raw_step;
  reg         raw_free;

  wire [RAW_STEPS*CHUNK_BITS-1:0] raw_padded = {{(RAW_STEPS*CHUNK_BITS - 128){1'b0}}, raw_beat};
  wire [CHUNK_BITS-1:0]           raw_chunk = raw_padded[raw_step*CHUNK_BITS +: CHUNK_BITS];

  assign raw_ready = raw_free;

  // Dictionary word. Words enter the transform in the order of their DICT
  // commands, each with the transform that a two-entry queue kept for it
  // when its command was staged. The transform's output stage holds the
  // word until its last chunk issues, so no copy of the word is kept here,
  // and a word in that stage always belongs to the active command.
  wire         word_in_ready;
  wire         word_out_valid;
  wire         word_out_ready;
  wire [295:0] word_data;
  wire [5:0]   word_length;
  reg  [2:0]   word_step;     // chunks of the word already issued
  reg          word_release;
  reg  [5:0]   word_sent;     // bytes of the word already issued
  reg  [6:0]   feed_transform;
  reg  [6:0]   feed_later;
  reg          feed_valid;
  reg          feed_later_valid;

  wire word_fed = dword_valid && dword_ready;
  wire feed_push = take_command && cmd_kind == KIND_DICT;

  wire [WORD_STEPS*CHUNK_BITS-1:0] word_padded = {{(WORD_STEPS*CHUNK_BITS - 296){1'b0}}, word_data};
  wire [CHUNK_BITS-1:0]            word_chunk = word_padded[word_step*CHUNK_BITS +: CHUNK_BITS];
  wire [5:0]                       word_left = word_length - word_sent;

  assign dword_ready = word_in_ready && feed_valid;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      feed_valid <= 1'b0;
      feed_later_valid <= 1'b0;
    end else begin
      if (word_fed) begin
        feed_valid <= feed_later_valid || feed_push;
        feed_later_valid <= feed_later_valid && feed_push;
      end else if (feed_push) begin
        feed_valid <= 1'b1;
        feed_later_valid <= feed_valid;
      end
    end
  end

  always @(posedge clk) begin
    if (word_fed) begin
      feed_transform <= feed_later_valid ? feed_later : cmd_transform;
    end else if (feed_push && !feed_valid) begin
      feed_transform <= cmd_transform;
    end
    if (feed_push) begin
      feed_later <= cmd_transform;
    end
  end

  bdec_transform u_transform (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_start   (clear),
    .in_valid    (dword_valid && feed_valid),
    .in_ready    (word_in_ready),
    .word_data   (dword_data),
    .word_length (dword_length),
    .transform   (feed_transform),
    .out_valid   (word_out_valid),
    .out_ready   (word_out_ready),
    .out_data    (word_data),
    .out_length  (word_length)
  );

  // ==========================================================================
  // ISSUE
  // ==========================================================================

  reg  [13:0] position;          // output bytes issued, modulo 16 KB
  reg         read_scheduled;    // this cycle's bank reads belong to the next history chunk
  reg  [9:0]  chunk_line;
  reg  [3:0]  chunk_offset;
  reg  [9:0]  chunk_high_line;
  reg         chunk_use_held;
  reg         chunk_spans;

  wire [2:0]  lines_used;
  reg         s1_valid;
  reg         s1_completes;
  reg         s2_valid;
  reg         s2_completes;
  reg         s3_valid;
  reg         s3_completes;

  // The active kind is held one-hot, and every kind works out its chunk
  // size and last-chunk flag side by side, so the pick is a single AND-OR.
  wire is_copy = is_history || is_window;

  // Remaining count. The count saturated at 63 is kept in its own register,
  // so that 6-bit compares start the cycle.
  reg        remaining_small;   // below 64
  reg  [5:0] remaining_capped;  // the count, or 63 if it is larger
  wire       remaining_zero = remaining_capped == 6'd0;
  wire [5:0] remaining_low = active_remaining[5:0];
  wire [5:0] width_six = {1'b0, WIDTH};

  // Literals: at most LITERAL_BYTES and what the queue holds
  wire       literal_fewer = literal_count < LITERAL_BYTES;
  wire       literal_by_remaining = remaining_capped <= literal_count && remaining_capped <= LITERAL_BYTES;
  wire [4:0] literal_size = literal_by_remaining ? remaining_capped[4:0] : (literal_fewer ? literal_count[4:0] : LITERAL_BYTES);

  // Copies: at most the width, and a window copy at most its current distance
  wire       window_shorter = window_distance < width_six;
  wire       copy_by_remaining = is_window ? (remaining_capped <= width_six && remaining_capped <= window_distance)
                                           : (remaining_capped <= width_six);
  wire [4:0] copy_size = copy_by_remaining ? remaining_capped[4:0] : ((is_window && window_shorter) ? window_distance[4:0] : WIDTH);

  // Raw bytes: at most the width and what the beat holds
  wire       raw_fewer = {1'b0, raw_left} < width_six;
  wire       raw_by_remaining = remaining_capped <= {1'b0, raw_left} && remaining_capped <= width_six;
  wire [4:0] raw_size = raw_by_remaining ? remaining_capped[4:0] : (raw_fewer ? raw_left : WIDTH);

  // Dictionary word: at most the width of what is left of the word
  wire       word_by_left = word_left <= width_six;
  wire [4:0] word_size = word_by_left ? word_left[4:0] : WIDTH;

  wire [4:0] count = ({5{is_literals}} & literal_size)
                   | ({5{is_copy}} & copy_size)
                   | ({5{is_raw}} & raw_size)
                   | ({5{is_dict}} & word_size);
  wire       last = (is_literals && literal_by_remaining)
                 || (is_copy && copy_by_remaining)
                 || (is_raw && raw_by_remaining)
                 || (is_dict && word_by_left)
                 || is_end;
  wire       kind_ready = (is_literals && (remaining_zero || literal_count != 6'd0))
                       || (is_window)
                       || (is_history && (remaining_zero || (!active_setup && read_scheduled)))
                       || (is_dict && word_out_valid && !word_release)
                       || (is_raw && (remaining_zero || raw_left != 5'd0))
                       || is_end;

  // Every chunk in flight may finish a line, and the line buffer must have
  // room for all of them, so the stages after issue never stall.
  wire [2:0] in_flight = {2'd0, s1_valid & s1_completes}
                       + {2'd0, s2_valid & s2_completes}
                       + {2'd0, s3_valid & s3_completes};
  wire       room = ({1'b0, lines_used} + {1'b0, in_flight}) < {1'b0, LINE_SLOTS};

  assign issue = active_valid && kind_ready && room && !stopped;
  wire history_chunk = is_history && !remaining_zero;
  wire window_chunk = is_window && !remaining_zero;

  assign active_done = issue && last;
  assign literal_pop = (issue && is_literals) ? count[2:0] : 3'd0;

  // The transform releases a word a cycle after its last chunk, because
  // the release gates the load of the transform's wide stage register.
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      word_release <= 1'b0;
    end else begin
      word_release <= issue && is_dict && last;
    end
  end

  assign word_out_ready = word_release;

  wire [CHUNK_BITS-1:0] issue_data = ({CHUNK_BITS{is_literals}} & {{(CHUNK_BITS - 8*LITERAL_BYTES){1'b0}}, literal_head})
                                   | ({CHUNK_BITS{is_raw}} & raw_chunk)
                                   | ({CHUNK_BITS{is_dict}} & word_chunk);

  // ACTIVE COMMAND
  // The high parts of the remaining count and the position move by one at
  // most, so their steps are formed ahead of the chunk size.
  wire        next_window = next_distance < 15'd64;
  wire [6:0]  remaining_low_next = {1'b0, remaining_low} - {2'b00, count};
  wire        remaining_borrow = remaining_low_next[6];
  wire [18:0] remaining_high_less = active_remaining[24:6] - 19'd1;
  wire        remaining_high_zero = active_remaining[24:6] == 19'd0;
  wire        remaining_high_one = active_remaining[24:6] == 19'd1;
  wire        remaining_small_next = remaining_borrow ? remaining_high_one : remaining_high_zero;
  wire        next_small = next_length[24:6] == 19'd0;
  wire [4:0]  position_carry = {1'b0, position[3:0]} + count;
  wire [9:0]  position_line_next = position[13:4] + 10'd1;

  always @(posedge clk) begin
    if (activate) begin
      active_distance <= next_distance[13:0];
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      is_literals <= 1'b0;
      is_history <= 1'b0;
      is_window <= 1'b0;
      is_dict <= 1'b0;
      is_raw <= 1'b0;
      is_end <= 1'b0;
    end else if (activate) begin
      is_literals <= next_kind == KIND_LITERALS;
      is_history <= next_kind == KIND_COPY && !next_window;
      is_window <= next_kind == KIND_COPY && next_window;
      is_dict <= next_kind == KIND_DICT;
      is_raw <= next_kind == KIND_RAW;
      is_end <= next_kind == KIND_END;
    end
  end

  // A copy shorter than the chunk reads only bytes already issued, so the
  // first chunk takes one distance, the next two, then four and so on,
  // until a chunk is at least the copy width. Every step stays a multiple
  // of the distance, and the bytes it reaches back to are written.
  always @(posedge clk) begin
    if (activate) begin
      window_distance <= next_distance[5:0];
    end else if (issue && window_chunk && window_distance < {1'b0, WIDTH}) begin
      window_distance <= {window_distance[4:0], 1'b0};
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      active_valid <= 1'b0;
      active_remaining <= 25'd0;
      remaining_small <= 1'b1;
      remaining_capped <= 6'd0;
      active_setup <= 1'b0;
      finished <= 1'b0;
      position <= 14'd0;
    end else begin
      if (issue) begin
        position <= {position_carry[4] ? position_line_next : position[13:4], position_carry[3:0]};
      end
      if (issue && is_end) begin
        finished <= 1'b1;
      end
      if (activate && !finished && !(issue && is_end)) begin
        active_valid <= 1'b1;
        active_remaining <= next_length;
        remaining_small <= next_small;
        remaining_capped <= next_small ? next_length[5:0] : 6'd63;
        active_setup <= next_kind == KIND_COPY && !next_window && next_length != 25'd0;
      end else begin
        if (active_done) begin
          active_valid <= 1'b0;
        end
        if (issue) begin
          active_remaining <= {remaining_borrow ? remaining_high_less : active_remaining[24:6], remaining_low_next[5:0]};
          remaining_small <= remaining_small_next;
          remaining_capped <= remaining_small_next ? remaining_low_next[5:0] : 6'd63;
        end
        active_setup <= 1'b0;
      end
    end
  end

  // UNCOMPRESSED BEAT
  wire       raw_take = raw_valid & raw_free;
  wire       raw_issue = issue && is_raw;
  wire [4:0] raw_left_next = raw_take ? raw_count : (raw_left - (raw_issue ? count : 5'd0));

  always @(posedge clk) begin
    if (raw_take) begin
      raw_beat <= raw_data;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      raw_left <= 5'd0;
      raw_step <= 2'd0;
      raw_free <= 1'b0;
    end else begin
      raw_left <= raw_left_next;
      raw_free <= raw_left_next == 5'd0;
      if (raw_take) begin
        raw_step <= 2'd0;
      end else if (raw_issue) begin
        raw_step <= raw_step + 2'd1;
      end
    end
  end

  // DICTIONARY WORD
  always @(posedge clk) begin
    if (!rst_n || clear || activate) begin
      word_step <= 3'd0;
      word_sent <= 6'd0;
    end else if (issue && is_dict) begin
      word_step <= word_step + 3'd1;
      word_sent <= word_sent + {1'b0, WIDTH};
    end
  end

  // ==========================================================================
  // HISTORY READ SCHEDULE
  // ==========================================================================

  // A history copy spends one cycle working out its first lines and one
  // registering their reads, and then issues a chunk a cycle. The reads
  // for the chunk after an issued one and for the same chunk again are
  // worked out side by side from registers and picked by the issue. Lines
  // are planned for a full-width chunk, so a short last chunk may read a
  // line it does not use. That line is at least 33 bytes back and written.
  wire        setup = active_valid && is_copy && active_setup;
  wire        history_issue = issue && history_chunk;
  wire        copy_last = remaining_small && remaining_low <= {1'b0, WIDTH};
  wire [13:0] source_start = position - active_distance;
  wire [4:0]  span_offset = 5'd16 - WIDTH;

  // First chunk
  wire       first_spans = {1'b0, source_start[3:0]} > span_offset;
  wire [9:0] first_high_line = source_start[13:4] + {9'd0, first_spans};

  // Next chunk
  wire [4:0] advanced_offset = {1'b0, chunk_offset} + WIDTH;
  wire       advanced_spans = {1'b0, advanced_offset[3:0]} > span_offset;
  wire [9:0] line_plus_one = chunk_line + 10'd1;
  wire [9:0] line_plus_two = chunk_line + 10'd2;
  wire [9:0] advanced_line = advanced_offset[4] ? line_plus_one : chunk_line;
  wire [9:0] advanced_high_line = advanced_offset[4] ? (advanced_spans ? line_plus_two : line_plus_one)
                                                     : (advanced_spans ? line_plus_one : chunk_line);
  wire       advanced_use_held = chunk_high_line == advanced_line;

  // CHUNK REGISTERS
  always @(posedge clk) begin
    if (setup) begin
      chunk_line <= source_start[13:4];
      chunk_offset <= source_start[3:0];
      chunk_spans <= first_spans;
      chunk_high_line <= first_high_line;
      chunk_use_held <= 1'b0;
    end else if (history_issue) begin
      chunk_line <= advanced_line;
      chunk_offset <= advanced_offset[3:0];
      chunk_spans <= advanced_spans;
      chunk_high_line <= advanced_high_line;
      chunk_use_held <= advanced_use_held;
    end
  end

  // Line buffer retirement. Two waiting lines, or a write already put off
  // once, take the bank from a read, and the chunk then issues a cycle later.
  wire [2:0] unwritten_next;
  wire [9:0] write_line_next;
  reg        write_waited;

  wire [1:0] write_bank = write_line_next[1:0];
  wire       write_pending = unwritten_next != 3'd0;
  wire       urgent = unwritten_next >= 3'd2 || write_waited;

  // Candidate for the next chunk
  wire want_advanced = !copy_last;
  wire conflict_advanced = want_advanced && write_pending
                         && ((!advanced_use_held && advanced_line[1:0] == write_bank)
                             || (advanced_spans && advanced_high_line[1:0] == write_bank));
  wire read_advanced = want_advanced && !(conflict_advanced && urgent);
  wire write_advanced = write_pending && !(conflict_advanced && !urgent);

  // Candidate for the same chunk
  wire want_held = active_valid && history_chunk && !active_setup;
  wire conflict_held = want_held && write_pending
                     && ((!chunk_use_held && chunk_line[1:0] == write_bank)
                         || (chunk_spans && chunk_high_line[1:0] == write_bank));
  wire read_held = want_held && !(conflict_held && urgent);
  wire write_held = write_pending && !(conflict_held && !urgent);

  reg [3:0]  ce_advanced;
  reg [3:0]  ce_held;
  reg [31:0] addr_advanced;
  reg [31:0] addr_held;
  integer bank;

  always @(*) begin
    for (bank = 0; bank < 4; bank = bank + 1) begin
      ce_advanced[bank] = (write_advanced && write_bank == bank[1:0])
                        || (read_advanced && !advanced_use_held && advanced_line[1:0] == bank[1:0])
                        || (read_advanced && advanced_spans && advanced_high_line[1:0] == bank[1:0]);
      ce_held[bank] = (write_held && write_bank == bank[1:0])
                    || (read_held && !chunk_use_held && chunk_line[1:0] == bank[1:0])
                    || (read_held && chunk_spans && chunk_high_line[1:0] == bank[1:0]);
      if (write_bank == bank[1:0] && write_advanced) begin
        addr_advanced[8*bank +: 8] = write_line_next[9:2];
      end else if (advanced_line[1:0] == bank[1:0]) begin
        addr_advanced[8*bank +: 8] = advanced_line[9:2];
      end else begin
        addr_advanced[8*bank +: 8] = advanced_high_line[9:2];
      end
      if (write_bank == bank[1:0] && write_held) begin
        addr_held[8*bank +: 8] = write_line_next[9:2];
      end else if (chunk_line[1:0] == bank[1:0]) begin
        addr_held[8*bank +: 8] = chunk_line[9:2];
      end else begin
        addr_held[8*bank +: 8] = chunk_high_line[9:2];
      end
    end
  end

  wire write_next = history_issue ? write_advanced : write_held;

  reg [3:0]  bank_ce;
  reg [3:0]  bank_we;
  reg [31:0] bank_addr;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      bank_ce <= 4'd0;
      bank_we <= 4'd0;
      read_scheduled <= 1'b0;
      write_waited <= 1'b0;
    end else begin
      bank_ce <= history_issue ? ce_advanced : ce_held;
      bank_we <= {4{write_next}} & (4'b0001 << write_bank);
      read_scheduled <= history_issue ? read_advanced : read_held;
      write_waited <= write_pending && !write_next;
    end
  end

  always @(posedge clk) begin
    bank_addr <= history_issue ? addr_advanced : addr_held;
  end

  assign hist_ce = bank_ce;
  assign hist_we = bank_we;
  assign hist_addr = bank_addr;

  // ==========================================================================
  // STAGE 1: LINE FETCH
  // ==========================================================================

  reg [4:0]            s1_count;
  reg [13:0]           s1_position;
  reg                  s1_end;
  reg                  s1_report;
  reg                  s1_history;
  reg                  s1_window;
  reg [CHUNK_BITS-1:0] s1_data;
  reg                  s1_use_held;
  reg                  s1_high_held;
  reg [3:0]            s1_low_bank;
  reg [3:0]            s1_high_bank;
  reg [3:0]            s1_offset;
  reg [5:0]            s1_distance;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      s1_valid <= 1'b0;
      s1_count <= 5'd0;
      s1_completes <= 1'b0;
      s1_history <= 1'b0;
      s1_window <= 1'b0;
      s1_end <= 1'b0;
      s1_report <= 1'b0;
    end else begin
      s1_valid <= issue;
      s1_count <= issue ? count : 5'd0;
      s1_completes <= ({1'b0, position[3:0]} + count) >= 5'd16;
      s1_history <= history_chunk;
      s1_window <= window_chunk;
      s1_end <= is_end;
      s1_report <= last && (is_copy || is_dict || is_raw);
    end
  end

  always @(posedge clk) begin
    s1_position <= position;
    s1_data <= issue_data;
    s1_use_held <= chunk_use_held;
    s1_high_held <= chunk_use_held && !chunk_spans;
    s1_low_bank <= 4'b0001 << chunk_line[1:0];
    s1_high_bank <= 4'b0001 << chunk_high_line[1:0];
    s1_offset <= chunk_offset;
    s1_distance <= window_distance;
  end

  // Bank data, or a line that the line buffer has not yet written. A chunk
  // inside one line fetches it on both paths, so the high line register
  // always holds the chunk's last line.
  wire         low_hit;
  wire [127:0] low_buffered;
  wire         high_hit;
  wire [127:0] high_buffered;
  reg  [127:0] line_low_q;
  reg  [127:0] line_high_q;

  wire [3:0] low_pick = s1_low_bank & {4{!s1_use_held && !low_hit}};
  wire [3:0] high_pick = s1_high_bank & {4{!s1_high_held && !high_hit}};

  wire [127:0] low_fetched = (line_high_q & {128{s1_use_held}})
                           | low_buffered
                           | (hist_rdata0 & {128{low_pick[0]}})
                           | (hist_rdata1 & {128{low_pick[1]}})
                           | (hist_rdata2 & {128{low_pick[2]}})
                           | (hist_rdata3 & {128{low_pick[3]}});
  wire [127:0] high_fetched = (line_high_q & {128{s1_high_held}})
                            | high_buffered
                            | (hist_rdata0 & {128{high_pick[0]}})
                            | (hist_rdata1 & {128{high_pick[1]}})
                            | (hist_rdata2 & {128{high_pick[2]}})
                            | (hist_rdata3 & {128{high_pick[3]}});

  reg [4:0]                s2_count;
  reg [13:0]               s2_position;
  reg                      s2_end;
  reg                      s2_report;
  reg [3:0]                s2_select_lines;
  reg [3:0]                s2_select_ring;
  reg [3:0]                s2_select_middle;
  reg [3:0]                s2_select_fine;
  reg [15:0]               s2_wrapped_lanes;

  // Rotation from the source frame to the chunk's lanes
  wire [5:0] window_start = s1_position[5:0] - s1_distance;
  wire [5:0] frame_start = s1_window ? window_start : {2'b00, s1_history ? s1_offset : 4'd0};
  wire [5:0] rotation = frame_start - {2'b00, s1_position[3:0]};

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      s2_valid <= 1'b0;
      s2_count <= 5'd0;
      s2_completes <= 1'b0;
      s2_end <= 1'b0;
      s2_report <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_count <= s1_count;
      s2_completes <= s1_completes;
      s2_end <= s1_end;
      s2_report <= s1_report;
    end
  end

  always @(posedge clk) begin
    s2_position <= s1_position;
    s2_select_lines <= {4{!s1_window}} & (4'b0001 << rotation[5:4]);
    s2_select_ring <= {4{s1_window}} & (4'b0001 << rotation[5:4]);
    s2_select_middle <= 4'b0001 << rotation[3:2];
    s2_select_fine <= 4'b0001 << rotation[1:0];
    s2_wrapped_lanes <= ~(16'hffff << s1_position[3:0]);
    if (s1_history) begin
      line_low_q <= low_fetched;
    end else begin
      line_low_q <= {{(128 - CHUNK_BITS){1'b0}}, s1_data};
    end
    if (s1_valid && s1_history) begin
      line_high_q <= high_fetched;
    end
  end

  // ==========================================================================
  // STAGE 2: EXTRACTION
  // ==========================================================================

  reg  [3:0]            s3_line_select;
  reg  [3:0]            s3_spill_select;
  reg  [15:0]           s3_line_lanes;
  reg  [15:0]           s3_spill_lanes;
  reg  [15:0]           s3_last_lane;
  reg  [15:0]           s3_before_lane;
  reg  [4:0]            s3_count;
  reg  [13:0]           s3_position;
  reg                   s3_end;
  reg                   s3_report;
  reg  [127:0]          s3_lanes;
  wire [127:0]          placed;
  wire [511:0]          recent;

  bdec_line_rotator u_line_rotator (
    .line_low      (line_low_q),
    .line_high     (line_high_q),
    .recent        (recent),
    .select_lines  (s2_select_lines),
    .select_ring   (s2_select_ring),
    .select_middle (s2_select_middle),
    .select_fine   (s2_select_fine),
    .wrapped_lanes (s2_wrapped_lanes),
    .placed        (placed)
  );

  // Lanes of the chunk in its first line and in the next one
  wire [4:0] chunk_end = {1'b0, s2_position[3:0]} + s2_count;
  reg  [15:0] line_lanes_next;
  reg  [15:0] spill_lanes_next;
  integer lane;

  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      line_lanes_next[lane] = s2_valid && lane[3:0] >= s2_position[3:0] && {1'b0, lane[3:0]} < chunk_end;
      spill_lanes_next[lane] = s2_valid && {1'b1, lane[3:0]} < chunk_end;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      s3_valid <= 1'b0;
      s3_count <= 5'd0;
      s3_completes <= 1'b0;
      s3_end <= 1'b0;
      s3_report <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_count <= s2_count;
      s3_completes <= s2_completes;
      s3_end <= s2_end;
      s3_report <= s2_report;
    end
  end

  always @(posedge clk) begin
    s3_position <= s2_position;
    s3_lanes <= placed;
    s3_line_select <= 4'b0001 << s2_position[5:4];
    s3_spill_select <= 4'b0001 << (s2_position[5:4] + 2'd1);
    s3_line_lanes <= line_lanes_next;
    s3_spill_lanes <= spill_lanes_next;
    s3_last_lane <= 16'd1 << (s2_position[3:0] + s2_count[3:0] - 4'd1);
    s3_before_lane <= 16'd1 << (s2_position[3:0] + s2_count[3:0] - 4'd2);
  end

  // ==========================================================================
  // STAGE 3: PACKING AND OUTPUT
  // ==========================================================================

  wire         line_push;
  wire [9:0]   line_number;
  wire [127:0] line_data;
  wire         end_seen;
  wire         end_partial;
  wire [3:0]   end_keep;
  wire         any_output;
  wire         close = stopped && !s1_valid && !s2_valid && !s3_valid;

  bdec_output_packer u_output_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .chunk_valid      (s3_valid),
    .chunk_count      (s3_count),
    .chunk_position   (s3_position),
    .chunk_report     (s3_report),
    .chunk_end        (s3_end),
    .close            (close),
    .chunk_lanes      (s3_lanes),
    .chunk_completes  (s3_completes),
    .line_select      (s3_line_select),
    .spill_select     (s3_spill_select),
    .line_lanes       (s3_line_lanes),
    .spill_lanes      (s3_spill_lanes),
    .last_lane        (s3_last_lane),
    .before_lane      (s3_before_lane),
    .line_push        (line_push),
    .line_number      (line_number),
    .line_data        (line_data),
    .recent           (recent),
    .end_seen         (end_seen),
    .end_partial      (end_partial),
    .end_keep         (end_keep),
    .any_output       (any_output),
    .ctx_report_valid (ctx_report_valid),
    .ctx_report_p1    (ctx_report_p1),
    .ctx_report_p2    (ctx_report_p2)
  );

  bdec_line_buffer #(
    .SLOTS (LINE_SLOTS)
  ) u_line_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .push             (line_push),
    .push_line        (line_number),
    .push_data        (line_data),
    .write_now        (|bank_we),
    .write_data       (hist_wdata),
    .unwritten_next   (unwritten_next),
    .write_line_next  (write_line_next),
    .used             (lines_used),
    .lookup_low_line  (chunk_line),
    .lookup_low_skip  (chunk_use_held),
    .lookup_low_hit   (low_hit),
    .lookup_low_data  (low_buffered),
    .lookup_high_line (chunk_high_line),
    .lookup_high_skip (chunk_use_held && !chunk_spans),
    .lookup_high_hit  (high_hit),
    .lookup_high_data (high_buffered),
    .issue_position   (position),
    .end_seen         (end_seen),
    .end_partial      (end_partial),
    .end_keep         (end_keep),
    .any_output       (any_output),
    .open_line        (line_data),
    .m_axis_tdata     (m_axis_tdata),
    .m_axis_tkeep     (m_axis_tkeep),
    .m_axis_tlast     (m_axis_tlast),
    .m_axis_tvalid    (m_axis_tvalid),
    .m_axis_tready    (m_axis_tready),
    .out_count        (out_count),
    .ce_done          (ce_done)
  );

endmodule
