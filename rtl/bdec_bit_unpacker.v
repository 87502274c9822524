// Compressed-stream input, bit window and byte-mode reader.
module bdec_bit_unpacker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         job_start,
  input  wire         job_stop,

  input  wire [127:0] s_axis_tdata,
  input  wire [15:0]  s_axis_tkeep,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  output wire [31:0]  bits_window,
  output wire         bits_ready,
  output wire [2:0]   bits_offset,         // window start within its byte
  input  wire [5:0]   bits_advance,
  input  wire         bits_align,

  input  wire         raw_start,
  input  wire [24:0]  raw_length,
  output wire         raw_valid,
  output wire [127:0] raw_data,
  output wire [4:0]   raw_count,
  input  wire         raw_ready,
  output wire         raw_busy,

  input  wire         stream_end,
  output wire         bu_done,
  output wire [31:0]  in_count,
  output wire         error,
  output wire [3:0]   error_code
);

  localparam [3:0] ERROR_TRUNCATED = 4'd7;

  integer i;

  // PORT QUEUE
  // Two beat slots written straight from the port. The ready flag is a
  // register computed from the next occupancy, so a beat is never refused
  // after ready was shown.
  reg [127:0] slot_data [0:1];
  reg [15:0]  slot_keep [0:1];
  reg [1:0]   slot_last;
  reg         slot_write;                  // next slot to fill
  reg         slot_read;                   // next slot to drain
  reg [1:0]   slot_count;
  reg         tready_q;
  reg         last_taken;                  // tlast beat handshaken, or no job
  reg [15:0]  taken_keep;
  reg [27:0]  full_beats;
  reg [3:0]   partial_bytes;               // of a short tlast beat

  wire push = s_axis_tvalid & tready_q;

  always @(posedge clk) begin
    if (push) begin
      slot_data[slot_write] <= s_axis_tdata;
      slot_keep[slot_write] <= s_axis_tkeep;
    end
  end

  // Byte counts are taken from registered keeps to keep the port inputs
  // one gate from their flops.
  reg [4:0] taken_bytes;
  reg [4:0] slot_bytes;
  always @(*) begin
    taken_bytes = 5'd0;
    slot_bytes = 5'd0;
    for (i = 0; i < 16; i = i + 1) begin
      taken_bytes = taken_bytes + {4'd0, taken_keep[i]};
      slot_bytes = slot_bytes + {4'd0, slot_keep[slot_read][i]};
    end
  end

  // Only the tlast beat can be short, so the byte count is the full-beat
  // count times 16 plus that beat's bytes, with no adder.
  wire taken_full = taken_keep[15];

  // BIT BUFFER
  // Two 128-bit lines form a 256-bit ring. read_position is the bit address
  // of the window in the ring and available counts the stream bits held
  // from there on.
  reg [127:0] line [0:1];
  reg [1:0]   line_valid;
  reg         line_write;                  // next line to fill
  reg [7:0]   read_position;
  reg [8:0]   available;
  reg         end_known;                   // tlast line is in the ring
  reg         draining;                    // discard up to tlast
  reg         ended;
  reg [31:0]  window_q;
  reg         ready_q;
  reg         error_q;
  reg         done_q;

  // BYTE MODE STATE
  reg         raw_mode;
  reg [24:0]  raw_remaining;
  reg         raw_last_beat;               // at most 16 bytes remain
  reg         raw_valid_q;
  reg [127:0] raw_data_q;
  reg [4:0]   raw_count_q;

  // WINDOW LOOKAHEAD
  // The 64 bits at the read position are formed from registers only, so the
  // late advance from a consumer passes through the final shifter alone.
  wire [255:0] ring = {line[1], line[0]};
  wire [2:0]   word_index = read_position[7:5];
  wire [4:0]   bit_offset = read_position[4:0];

  wire [2:0] word_next = word_index + 3'd1;
  wire [2:0] word_after = word_index + 3'd2;
  wire [95:0] three_words = {ring[32*word_after +: 32], ring[32*word_next +: 32], ring[32*word_index +: 32]};

  wire [3:0]  byte_shift = 4'd1 << bit_offset[4:3];
  wire [7:0]  bit_shift = 8'd1 << bit_offset[2:0];
  wire [71:0] lookahead_bytes = ({72{byte_shift[0]}} & three_words[71:0])
                              | ({72{byte_shift[1]}} & three_words[79:8])
                              | ({72{byte_shift[2]}} & three_words[87:16])
                              | ({72{byte_shift[3]}} & three_words[95:24]);
  reg  [63:0] lookahead_shifted;

  always @(*) begin
    lookahead_shifted = 64'd0;
    for (i = 0; i < 8; i = i + 1) begin
      lookahead_shifted = lookahead_shifted | ({64{bit_shift[i]}} & lookahead_bytes[i +: 64]);
    end
  end
  wire [6:0]  lookahead_bits = (available > 9'd64) ? 7'd64 : available[6:0];

  reg [63:0] lookahead_mask;
  always @(*) begin
    for (i = 0; i < 64; i = i + 1) begin
      lookahead_mask[i] = (i[6:0] < lookahead_bits);
    end
  end

  wire [63:0] lookahead = lookahead_shifted & lookahead_mask;

  // BIT-MODE ADVANCE
  wire [2:0] align_skip = 3'd0 - read_position[2:0];
  wire [5:0] bit_step = bits_advance | ({6{bits_align}} & {3'd0, align_skip});
  wire [31:0] window_next = lookahead[bit_step +: 32];
  wire        overrun = end_known & ({3'd0, bit_step} > available);

  // BYTE-MODE STEP
  // Every beat but the last carries 16 bytes and waits until they are all
  // in the ring.
  wire [4:0]  raw_step = raw_last_beat ? raw_remaining[4:0] : 5'd16;
  wire        raw_enough = (available[8:3] >= {1'b0, raw_step});
  wire        raw_slot_free = ~raw_valid_q | raw_ready;
  wire        raw_take = raw_mode & raw_slot_free & raw_enough;
  wire        raw_overrun = raw_mode & end_known & ~raw_enough;
  wire        raw_crosses = ({1'b0, read_position[6:3]} + raw_step) >= 5'd16;
  wire [1:0]  raw_release = {2{raw_take & raw_crosses}} & (read_position[7] ? 2'b10 : 2'b01);
  wire [24:0] raw_remaining_next = raw_remaining - {20'd0, raw_step};

  wire [247:0] ring_by_line = read_position[7] ? {line[0][119:0], line[1]} : {line[1][119:0], line[0]};

  // The byte rotation is two one-hot stages of four ways each, which map to
  // AND-OR cells.
  wire [3:0]   raw_shift_high = 4'd1 << read_position[6:5];
  wire [3:0]   raw_shift_low = 4'd1 << read_position[4:3];
  wire [151:0] raw_coarse = ({152{raw_shift_high[0]}} & ring_by_line[151:0])
                          | ({152{raw_shift_high[1]}} & ring_by_line[183:32])
                          | ({152{raw_shift_high[2]}} & ring_by_line[215:64])
                          | ({152{raw_shift_high[3]}} & ring_by_line[247:96]);
  wire [127:0] raw_source = ({128{raw_shift_low[0]}} & raw_coarse[127:0])
                          | ({128{raw_shift_low[1]}} & raw_coarse[135:8])
                          | ({128{raw_shift_low[2]}} & raw_coarse[143:16])
                          | ({128{raw_shift_low[3]}} & raw_coarse[151:24]);

  // CONSUMPTION
  wire [8:0] consumed = raw_mode ? (raw_take ? {1'b0, raw_step, 3'd0} : 9'd0) : {3'd0, bit_step};
  wire [7:0] position_sum = read_position + consumed[7:0];
  wire       leaves_line = position_sum[7] ^ read_position[7];
  wire [1:0] line_release = {2{leaves_line}} & (read_position[7] ? 2'b10 : 2'b01);

  // RING FILL
  // In byte mode a line can be refilled in the cycle it is released, which
  // keeps 16 bytes a cycle moving through two lines.
  wire line_free = ~line_valid[line_write] | raw_release[line_write];
  wire fill = (slot_count != 2'd0) & line_free & ~end_known & ~draining;
  wire discard = (slot_count != 2'd0) & draining;
  wire pop = fill | discard;
  wire [8:0] fill_bits = {1'b0, slot_bytes, 3'd0};

  wire [1:0] slot_count_next = slot_count + {1'b0, push} - {1'b0, pop};
  wire       last_taken_next = last_taken | (push & s_axis_tlast);
  wire       raw_busy_next = raw_start | raw_mode | (raw_valid_q & ~raw_ready);

  always @(posedge clk) begin
    if (fill) begin
      line[line_write] <= slot_data[slot_read];
    end
  end

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      slot_count <= 2'd0;
      slot_last <= 2'b00;
      tready_q <= rst_n;
      last_taken <= ~rst_n;
      taken_keep <= 16'd0;
      full_beats <= 28'd0;
      partial_bytes <= 4'd0;
      line_valid <= 2'b00;
      line_write <= 1'b0;
      read_position <= 8'd0;
      available <= 9'd0;
      end_known <= 1'b0;
      draining <= 1'b0;
      ended <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      done_q <= 1'b0;
      raw_mode <= 1'b0;
      raw_remaining <= 25'd0;
      raw_last_beat <= 1'b0;
      raw_valid_q <= 1'b0;
    end else begin
      // port side
      if (push) begin
        slot_write <= ~slot_write;
        slot_last[slot_write] <= s_axis_tlast;
      end
      if (pop) begin
        slot_read <= ~slot_read;
      end
      slot_count <= slot_count_next;
      last_taken <= last_taken_next;
      tready_q <= ~last_taken_next & (slot_count_next != 2'd2);
      taken_keep <= push ? s_axis_tkeep : 16'd0;
      if (taken_full) begin
        full_beats <= full_beats + 28'd1;
      end else if (taken_keep[0]) begin
        partial_bytes <= taken_bytes[3:0];
      end

      // ring and position
      // A stopped job discards the rest of its stream as a finished one does.
      if (stream_end || job_stop || draining) begin
        line_valid <= 2'b00;
        available <= 9'd0;
        draining <= 1'b1;
        ready_q <= 1'b0;
      end else begin
        line_valid <= (line_valid & ~line_release) | ({2{fill}} & (line_write ? 2'b10 : 2'b01));
        available <= available - consumed + (fill ? fill_bits : 9'd0);
        ready_q <= ~raw_busy_next & (((available - {3'd0, bit_step}) >= 9'd32) | end_known);
      end
      read_position <= position_sum;
      if (fill) begin
        line_write <= ~line_write;
        end_known <= slot_last[slot_read];
      end
      ended <= ended | stream_end | job_stop;
      done_q <= ended & last_taken;

      // byte mode
      if (raw_start && raw_length != 25'd0) begin
        raw_mode <= 1'b1;
        raw_remaining <= raw_length;
        raw_last_beat <= (raw_length <= 25'd16);
      end else if (raw_take) begin
        raw_remaining <= raw_remaining_next;
        raw_last_beat <= (raw_remaining_next <= 25'd16);
        raw_mode <= ~raw_last_beat;
      end
      if (raw_take) begin
        raw_valid_q <= 1'b1;
      end else if (raw_ready) begin
        raw_valid_q <= 1'b0;
      end

      if ((overrun && !raw_mode) || raw_overrun) begin
        error_q <= 1'b1;
      end
    end
  end

  // WINDOW AND RAW DATA
  always @(posedge clk) begin
    window_q <= window_next;
    if (raw_take) begin
      raw_data_q <= raw_source;
      raw_count_q <= raw_step;
    end
  end

  assign s_axis_tready = tready_q;
  assign bits_window = window_q;
  assign bits_ready = ready_q;
  assign bits_offset = read_position[2:0];
  assign raw_valid = raw_valid_q;
  assign raw_data = raw_data_q;
  assign raw_count = raw_count_q;
  assign raw_busy = raw_mode | raw_valid_q;
  assign bu_done = done_q;
  assign in_count = {full_beats, partial_bytes};
  assign error = error_q;
  assign error_code = error_q ? ERROR_TRUNCATED : 4'd0;

endmodule
