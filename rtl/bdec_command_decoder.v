// Insert-and-copy commands, distances and dictionary references of RFC 7932.
module bdec_command_decoder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         job_start,

  input  wire [31:0]  bits_window,
  input  wire         bits_ready,
  output wire [5:0]   cd_bits_advance,

  input  wire         meta_start,
  input  wire         meta_raw,
  input  wire [24:0]  meta_length,
  input  wire         meta_last,
  output wire         meta_done,

  input  wire [1:0]   cfg_npostfix,
  input  wire [6:0]   cfg_ndirect,
  input  wire [14:0]  cfg_window_size,

  output wire         sym_req_valid,
  output wire         sym_req_dist,
  output wire [1:0]   sym_req_dist_ctx,
  input  wire         sym_req_ready,
  input  wire         sym_done,
  input  wire [9:0]   sym_symbol,

  output wire         lit_req_valid,
  output wire [24:0]  lit_req_count,
  input  wire         lit_req_ready,
  input  wire         lit_req_done,

  output wire         ctx_mark,
  output wire         ctx_mark_p1_known,
  output wire [7:0]   ctx_mark_p1,
  output wire         ctx_mark_p2_known,
  output wire [7:0]   ctx_mark_p2,

  output wire         raw_start,
  output wire [24:0]  raw_length,
  input  wire         raw_busy,

  output wire         cmd_valid,
  input  wire         cmd_ready,
  output wire [2:0]   cmd_kind,
  output wire [24:0]  cmd_length,
  output wire [14:0]  cmd_distance,
  output wire [6:0]   cmd_transform,

  output wire         dreq_valid,
  input  wire         dreq_ready,
  output wire [16:0]  dreq_offset,
  output wire [4:0]   dreq_length,

  output wire         error,
  output wire [3:0]   error_code
);

  localparam [3:0] ERROR_FORMAT = 4'd6;

  localparam [2:0] KIND_LITERALS = 3'd0;
  localparam [2:0] KIND_COPY     = 3'd1;
  localparam [2:0] KIND_DICT     = 3'd2;
  localparam [2:0] KIND_RAW      = 3'd3;
  localparam [2:0] KIND_END      = 3'd4;

  localparam [4:0] S_IDLE        = 5'd0;
  localparam [4:0] S_SYMBOL      = 5'd1;
  localparam [4:0] S_SYMBOL_WAIT = 5'd2;
  localparam [4:0] S_LENGTHS     = 5'd3;
  localparam [4:0] S_EXTRA       = 5'd4;
  localparam [4:0] S_EXTRA_COPY  = 5'd5;
  localparam [4:0] S_LITERALS    = 5'd6;
  localparam [4:0] S_LIT_WAIT    = 5'd7;
  localparam [4:0] S_DIST        = 5'd8;
  localparam [4:0] S_DIST_WAIT   = 5'd9;
  localparam [4:0] S_DIST_EXTRA  = 5'd10;
  localparam [4:0] S_CHECK       = 5'd11;
  localparam [4:0] S_PLACE       = 5'd12;
  localparam [4:0] S_DICT_WORD   = 5'd13;
  localparam [4:0] S_DICT_INDEX  = 5'd14;
  localparam [4:0] S_DICT_CHECK  = 5'd15;
  localparam [4:0] S_DICT_PUSH   = 5'd16;
  localparam [4:0] S_RAW_PUSH    = 5'd17;
  localparam [4:0] S_RAW_WAIT    = 5'd18;
  localparam [4:0] S_META_END    = 5'd19;
  localparam [4:0] S_META_DONE   = 5'd20;
  localparam [4:0] S_FAULT       = 5'd21;

  // LENGTH CODE TABLES (RFC 7932, section 5)
  function [14:0] insert_base_of;
    input [4:0] code;
    begin
      case (code)
        5'd0:    insert_base_of = 15'd0;
        5'd1:    insert_base_of = 15'd1;
        5'd2:    insert_base_of = 15'd2;
        5'd3:    insert_base_of = 15'd3;
        5'd4:    insert_base_of = 15'd4;
        5'd5:    insert_base_of = 15'd5;
        5'd6:    insert_base_of = 15'd6;
        5'd7:    insert_base_of = 15'd8;
        5'd8:    insert_base_of = 15'd10;
        5'd9:    insert_base_of = 15'd14;
        5'd10:   insert_base_of = 15'd18;
        5'd11:   insert_base_of = 15'd26;
        5'd12:   insert_base_of = 15'd34;
        5'd13:   insert_base_of = 15'd50;
        5'd14:   insert_base_of = 15'd66;
        5'd15:   insert_base_of = 15'd98;
        5'd16:   insert_base_of = 15'd130;
        5'd17:   insert_base_of = 15'd194;
        5'd18:   insert_base_of = 15'd322;
        5'd19:   insert_base_of = 15'd578;
        5'd20:   insert_base_of = 15'd1090;
        5'd21:   insert_base_of = 15'd2114;
        5'd22:   insert_base_of = 15'd6210;
        default: insert_base_of = 15'd22594;
      endcase
    end
  endfunction

  function [4:0] insert_bits_of;
    input [4:0] code;
    begin
      case (code)
        5'd6, 5'd7:   insert_bits_of = 5'd1;
        5'd8, 5'd9:   insert_bits_of = 5'd2;
        5'd10, 5'd11: insert_bits_of = 5'd3;
        5'd12, 5'd13: insert_bits_of = 5'd4;
        5'd14, 5'd15: insert_bits_of = 5'd5;
        5'd16:        insert_bits_of = 5'd6;
        5'd17:        insert_bits_of = 5'd7;
        5'd18:        insert_bits_of = 5'd8;
        5'd19:        insert_bits_of = 5'd9;
        5'd20:        insert_bits_of = 5'd10;
        5'd21:        insert_bits_of = 5'd12;
        5'd22:        insert_bits_of = 5'd14;
        5'd23:        insert_bits_of = 5'd24;
        default:      insert_bits_of = 5'd0;
      endcase
    end
  endfunction

  function [11:0] copy_base_of;
    input [4:0] code;
    begin
      case (code)
        5'd0:    copy_base_of = 12'd2;
        5'd1:    copy_base_of = 12'd3;
        5'd2:    copy_base_of = 12'd4;
        5'd3:    copy_base_of = 12'd5;
        5'd4:    copy_base_of = 12'd6;
        5'd5:    copy_base_of = 12'd7;
        5'd6:    copy_base_of = 12'd8;
        5'd7:    copy_base_of = 12'd9;
        5'd8:    copy_base_of = 12'd10;
        5'd9:    copy_base_of = 12'd12;
        5'd10:   copy_base_of = 12'd14;
        5'd11:   copy_base_of = 12'd18;
        5'd12:   copy_base_of = 12'd22;
        5'd13:   copy_base_of = 12'd30;
        5'd14:   copy_base_of = 12'd38;
        5'd15:   copy_base_of = 12'd54;
        5'd16:   copy_base_of = 12'd70;
        5'd17:   copy_base_of = 12'd102;
        5'd18:   copy_base_of = 12'd134;
        5'd19:   copy_base_of = 12'd198;
        5'd20:   copy_base_of = 12'd326;
        5'd21:   copy_base_of = 12'd582;
        5'd22:   copy_base_of = 12'd1094;
        default: copy_base_of = 12'd2118;
      endcase
    end
  endfunction

  function [4:0] copy_bits_of;
    input [4:0] code;
    begin
      case (code)
        5'd8, 5'd9:   copy_bits_of = 5'd1;
        5'd10, 5'd11: copy_bits_of = 5'd2;
        5'd12, 5'd13: copy_bits_of = 5'd3;
        5'd14, 5'd15: copy_bits_of = 5'd4;
        5'd16, 5'd17: copy_bits_of = 5'd5;
        5'd18:        copy_bits_of = 5'd6;
        5'd19:        copy_bits_of = 5'd7;
        5'd20:        copy_bits_of = 5'd8;
        5'd21:        copy_bits_of = 5'd9;
        5'd22:        copy_bits_of = 5'd10;
        5'd23:        copy_bits_of = 5'd24;
        default:      copy_bits_of = 5'd0;
      endcase
    end
  endfunction

  function [23:0] low_mask;
    input [4:0] width;
    begin
      low_mask = ~(24'hffffff << width);
    end
  endfunction

  // DICTIONARY TABLES (RFC 7932, section 8)
  function [3:0] dict_bits_of;
    input [4:0] length;
    begin
      case (length)
        5'd6, 5'd7:          dict_bits_of = 4'd11;
        5'd13, 5'd14:        dict_bits_of = 4'd9;
        5'd15, 5'd18:        dict_bits_of = 4'd8;
        5'd16, 5'd17, 5'd19,
        5'd20:               dict_bits_of = 4'd7;
        5'd21, 5'd22:        dict_bits_of = 4'd6;
        5'd23, 5'd24:        dict_bits_of = 4'd5;
        default:             dict_bits_of = 4'd10;
      endcase
    end
  endfunction

  function [16:0] dict_offset_of;
    input [4:0] length;
    begin
      case (length)
        5'd5:    dict_offset_of = 17'd4096;
        5'd6:    dict_offset_of = 17'd9216;
        5'd7:    dict_offset_of = 17'd21504;
        5'd8:    dict_offset_of = 17'd35840;
        5'd9:    dict_offset_of = 17'd44032;
        5'd10:   dict_offset_of = 17'd53248;
        5'd11:   dict_offset_of = 17'd63488;
        5'd12:   dict_offset_of = 17'd74752;
        5'd13:   dict_offset_of = 17'd87040;
        5'd14:   dict_offset_of = 17'd93696;
        5'd15:   dict_offset_of = 17'd100864;
        5'd16:   dict_offset_of = 17'd104704;
        5'd17:   dict_offset_of = 17'd106752;
        5'd18:   dict_offset_of = 17'd108928;
        5'd19:   dict_offset_of = 17'd113536;
        5'd20:   dict_offset_of = 17'd115968;
        5'd21:   dict_offset_of = 17'd118528;
        5'd22:   dict_offset_of = 17'd119872;
        5'd23:   dict_offset_of = 17'd121280;
        5'd24:   dict_offset_of = 17'd122016;
        default: dict_offset_of = 17'd0;
      endcase
    end
  endfunction

  // Synthesis keeps the binary state codes, so that the RTL check pairs them by name.
  (* fsm_encoding = "none" *)
  reg [4:0]  state;
  reg        error_q;

  // META-BLOCK STATE
  reg        last_q;
  reg [24:0] remaining;
  reg [14:0] limit;                        // largest distance inside the window
  reg [24:0] limit_add;                    // output bytes not yet in limit
  reg        raw_seen_busy;

  // DISTANCE RING, d0 is the last distance
  reg [14:0] ring0;
  reg [14:0] ring1;
  reg [14:0] ring2;
  reg [14:0] ring3;

  // COMMAND FIELDS
  reg [9:0]  symbol;
  reg        implicit_zero;
  reg [14:0] insert_base;
  reg [4:0]  insert_bits;
  reg [23:0] insert_mask;
  reg [11:0] copy_base;
  reg [4:0]  copy_bits;
  reg [23:0] copy_mask;
  reg        extra_split;                  // both extra fields exceed the window
  reg [5:0]  extra_advance;                // bits taken in S_EXTRA
  reg        insert_none;
  reg [25:0] insert_room;                  // remaining - insert_base, signed
  reg        insert_fits;
  reg [24:0] insert_length;
  reg [23:0] copy_extra;
  reg [24:0] copy_length;
  reg [1:0]  dist_ctx;

  // DISTANCE FIELDS
  reg        code_zero;
  reg [4:0]  dextra_bits;
  reg [16:0] dextra_mask;
  reg [18:0] dextra_top;
  reg [8:0]  dextra_offset;                // lcode + NDIRECT + 1 - (4 << NPOSTFIX), signed
  reg [22:0] distance;
  reg        within_window;
  reg        copy_fits;
  reg        copy_ends_block;
  reg        word_length_ok;

  // DICTIONARY FIELDS
  reg [22:0] word_id;
  reg [4:0]  word_length;
  reg [10:0] word_index;
  reg [6:0]  word_transform;
  reg [16:0] word_base;
  reg [15:0] word_product;
  reg [5:0]  word_output;                  // bytes after the transform
  reg        word_fits;
  reg [16:0] word_offset;
  reg        word_ends_block;
  reg        word_p1_known;
  reg [7:0]  word_p1;
  reg        word_p2_known;
  reg [7:0]  word_p2;

  // OUTPUT REGISTERS
  reg        dreq_valid_q;
  reg [16:0] dreq_offset_q;
  reg [4:0]  dreq_length_q;
  reg        mark_q;
  reg        mark_p1_known_q;
  reg [7:0]  mark_p1_q;
  reg        mark_p2_known_q;
  reg [7:0]  mark_p2_q;

  wire queue_space;

  // SYMBOL SPLIT
  reg [4:0] insert_high;
  reg [4:0] copy_high;
  always @(*) begin
    case (symbol[9:6])
      4'd4, 4'd5, 4'd8:  insert_high = 5'd8;
      4'd7, 4'd9, 4'd10: insert_high = 5'd16;
      default:           insert_high = 5'd0;
    endcase
    case (symbol[9:6])
      4'd1, 4'd3, 4'd5, 4'd9: copy_high = 5'd8;
      4'd6, 4'd8, 4'd10:      copy_high = 5'd16;
      default:                copy_high = 5'd0;
    endcase
  end

  wire [4:0] insert_code = insert_high + {2'd0, symbol[5:3]};
  wire [4:0] copy_code = copy_high + {2'd0, symbol[2:0]};
  wire [14:0] insert_code_base = insert_base_of(insert_code);
  wire [4:0] insert_code_bits = insert_bits_of(insert_code);
  wire [4:0] copy_code_bits = copy_bits_of(copy_code);
  wire [5:0] extra_sum = {1'b0, insert_code_bits} + {1'b0, copy_code_bits};

  // EXTRA BITS
  wire [23:0] insert_extra = bits_window[23:0] & insert_mask;
  wire [54:0] window_padded = {23'd0, bits_window};
  wire [23:0] copy_extra_shifted = window_padded[{1'b0, insert_bits} +: 24] & copy_mask;
  wire [23:0] copy_extra_direct = bits_window[23:0] & copy_mask;
  wire [24:0] insert_sum = {10'd0, insert_base} + {1'b0, insert_extra};

  // LITERAL CHECKS
  wire insert_fits_next = ~insert_room[25] & ({1'b0, insert_extra} <= insert_room[24:0]);
  wire [24:0] remaining_after_insert = remaining - insert_length;

  // RING DISTANCES
  wire [3:0]  ring_step = sym_symbol[3:0] - 4'd4;
  wire        ring_second = (ring_step >= 4'd6);
  wire [2:0]  ring_pair = ring_second ? (ring_step[2:0] - 3'd6) : ring_step[2:0];
  wire [1:0]  ring_magnitude = ring_pair[2:1] + 2'd1;
  wire [14:0] ring_base = ring_second ? ring1 : ring0;
  wire [15:0] ring_plus = {1'b0, ring_base} + {14'd0, ring_magnitude};
  wire [15:0] ring_minus = {1'b0, ring_base} - {14'd0, ring_magnitude};
  reg  [15:0] ring_value;
  always @(*) begin
    case (sym_symbol[3:0])
      4'd0:    ring_value = {1'b0, ring0};
      4'd1:    ring_value = {1'b0, ring1};
      4'd2:    ring_value = {1'b0, ring2};
      4'd3:    ring_value = {1'b0, ring3};
      default: ring_value = ring_pair[0] ? ring_plus : ring_minus;
    endcase
  end
  wire ring_invalid = ring_value[15] | (ring_value == 16'd0);

  // DIRECT AND EXTRA-BIT DISTANCES (RFC 7932, section 4)
  wire        code_ring = (sym_symbol < 10'd16);
  wire [9:0]  code_direct_end = 10'd16 + {3'd0, cfg_ndirect};
  wire        code_direct = (sym_symbol < code_direct_end);
  wire [9:0]  code_rest = sym_symbol - code_direct_end;
  wire [9:0]  hcode = code_rest >> cfg_npostfix;
  wire [2:0]  lcode = code_rest[2:0] & ~(3'b111 << cfg_npostfix);
  wire [4:0]  dextra_count = hcode[5:1] + 5'd1;
  wire        dextra_far = (hcode[9:1] >= 9'd17);
  wire [18:0] dextra_top_next = {17'd0, 1'b1, hcode[0]} << dextra_count;
  wire [8:0]  postfix_four = 9'd4 << cfg_npostfix;
  wire [8:0]  dextra_offset_next = {6'd0, lcode} + {2'd0, cfg_ndirect} + 9'd1 - postfix_four;
  wire [18:0] dextra_value = dextra_top | ({2'd0, bits_window[16:0] & dextra_mask});
  wire [21:0] dextra_shifted = {3'd0, dextra_value} << cfg_npostfix;
  wire [22:0] distance_next = {1'b0, dextra_shifted} + {{14{dextra_offset[8]}}, dextra_offset};

  // PLACEMENT CHECKS
  wire [22:0] word_id_next = distance - {8'd0, limit} - 23'd1;

  // DICTIONARY WORD
  wire [3:0]  word_bits = dict_bits_of(word_length);
  wire [22:0] word_high = word_id >> word_bits;
  wire [10:0] word_index_next = word_id[10:0] & ~(11'h7ff << word_bits);
  wire        word_transform_ok = (word_high < 23'd121);

  wire [2:0]  prefix_length;
  wire [3:0]  suffix_length;
  wire [7:0]  suffix_last;
  wire [7:0]  suffix_second_last;
  wire [3:0]  omit_first;
  wire [3:0]  omit_last;

  bdec_transform_info u_transform_info (
    .transform          (word_transform),
    .prefix_length      (prefix_length),
    .prefix_data        (),
    .suffix_length      (suffix_length),
    .suffix_data        (),
    .suffix_last        (suffix_last),
    .suffix_second_last (suffix_second_last),
    .omit_first         (omit_first),
    .omit_last          (omit_last),
    .uppercase_first    (),
    .uppercase_all      (),
    .word_shift         (),
    .suffix_shift       (),
    .length_change      ()
  );

  wire [5:0]  word_omitted = {2'd0, omit_first} + {2'd0, omit_last};
  wire [5:0]  word_kept = ({1'b0, word_length} > word_omitted) ? ({1'b0, word_length} - word_omitted) : 6'd0;
  wire [5:0]  word_output_next = word_kept + {3'd0, prefix_length} + {2'd0, suffix_length};

  wire [15:0] limit_sum = {1'b0, limit} + {2'd0, limit_add[13:0]};

  // QUEUE PUSH
  reg        push;
  reg [2:0]  push_kind;
  reg [24:0] push_length;
  always @(*) begin
    push = 1'b0;
    push_kind = KIND_LITERALS;
    push_length = insert_length;
    case (state)
      S_LITERALS: begin
        push = ~insert_none & insert_fits & queue_space & lit_req_ready;
      end
      S_PLACE: begin
        push = within_window & copy_fits & queue_space;
        push_kind = KIND_COPY;
        push_length = copy_length;
      end
      S_DICT_PUSH: begin
        push = word_fits & queue_space & ~dreq_valid_q;
        push_kind = KIND_DICT;
        push_length = {20'd0, word_length};
      end
      S_RAW_PUSH: begin
        push = queue_space;
        push_kind = KIND_RAW;
        push_length = remaining;
      end
      S_META_END: begin
        push = last_q & queue_space;
        push_kind = KIND_END;
      end
      default: begin
        push = 1'b0;
      end
    endcase
  end

  wire [49:0] push_data = {push_kind, push_length, distance[14:0], word_transform};
  wire [49:0] queue_data;

  bdec_command_queue u_command_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (job_start),
    .push       (push),
    .push_data  (push_data),
    .push_space (queue_space),
    .pop_valid  (cmd_valid),
    .pop_ready  (cmd_ready),
    .pop_data   (queue_data)
  );

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      state <= S_IDLE;
      error_q <= 1'b0;
      last_q <= 1'b0;
      remaining <= 25'd0;
      limit <= 15'd0;
      limit_add <= 25'd0;
      raw_seen_busy <= 1'b0;
      ring0 <= 15'd4;
      ring1 <= 15'd11;
      ring2 <= 15'd15;
      ring3 <= 15'd16;
      dreq_valid_q <= 1'b0;
      mark_q <= 1'b0;
      mark_p1_known_q <= 1'b0;
      mark_p2_known_q <= 1'b0;
    end else begin
      mark_q <= 1'b0;

      // window limit, one cycle behind the output count
      if (limit_add != 25'd0) begin
        if (limit_add[24:14] != 11'd0) begin
          limit <= cfg_window_size;
        end else if (limit_sum > {1'b0, cfg_window_size}) begin
          limit <= cfg_window_size;
        end else begin
          limit <= limit_sum[14:0];
        end
      end
      limit_add <= 25'd0;

      if (dreq_valid_q && dreq_ready) begin
        dreq_valid_q <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (meta_start) begin
            last_q <= meta_last;
            remaining <= meta_length;
            if (meta_length == 25'd0) begin
              state <= S_META_END;
            end else if (meta_raw) begin
              state <= S_RAW_PUSH;
            end else begin
              state <= S_SYMBOL;
            end
          end
        end

        S_SYMBOL: begin
          if (sym_req_ready) begin
            state <= S_SYMBOL_WAIT;
          end
        end

        S_SYMBOL_WAIT: begin
          if (sym_done) begin
            symbol <= sym_symbol;
            state <= S_LENGTHS;
          end
        end

        S_LENGTHS: begin
          implicit_zero <= (symbol[9:7] == 3'd0);
          insert_base <= insert_code_base;
          insert_bits <= insert_code_bits;
          insert_mask <= low_mask(insert_code_bits);
          copy_base <= copy_base_of(copy_code);
          copy_bits <= copy_code_bits;
          copy_mask <= low_mask(copy_code_bits);
          dist_ctx <= (copy_code[4:2] == 3'd0) && (copy_code[1:0] != 2'd3) ? copy_code[1:0] : 2'd3;
          extra_split <= (extra_sum > 6'd32);
          extra_advance <= (extra_sum > 6'd32) ? {1'b0, insert_code_bits} : extra_sum;
          insert_none <= (insert_code == 5'd0);
          insert_room <= {1'b0, remaining} - {11'd0, insert_code_base};
          state <= S_EXTRA;
        end

        S_EXTRA: begin
          if (bits_ready) begin
            insert_length <= insert_sum;
            insert_fits <= insert_fits_next;
            if (extra_split) begin
              state <= S_EXTRA_COPY;
            end else begin
              copy_extra <= copy_extra_shifted;
              state <= S_LITERALS;
            end
          end
        end

        S_EXTRA_COPY: begin
          if (bits_ready) begin
            copy_extra <= copy_extra_direct;
            state <= S_LITERALS;
          end
        end

        // The copy length is summed here, off the extra-bit path.
        S_LITERALS: begin
          copy_length <= {13'd0, copy_base} + {1'b0, copy_extra};
          code_zero <= implicit_zero;
          distance <= {8'd0, ring0};
          if (!insert_fits) begin
            error_q <= 1'b1;
            state <= S_FAULT;
          end else if (insert_none) begin
            if (implicit_zero) begin
              state <= S_CHECK;
            end else begin
              state <= sym_req_ready ? S_DIST_WAIT : S_DIST;
            end
          end else if (push) begin
            remaining <= remaining_after_insert;
            limit_add <= insert_length;
            state <= S_LIT_WAIT;
          end
        end

        S_LIT_WAIT: begin
          if (lit_req_done) begin
            if (remaining == 25'd0) begin
              state <= S_META_END;
            end else if (implicit_zero) begin
              state <= S_CHECK;
            end else begin
              state <= sym_req_ready ? S_DIST_WAIT : S_DIST;
            end
          end
        end

        S_DIST: begin
          if (sym_req_ready) begin
            state <= S_DIST_WAIT;
          end
        end

        // The distance code is split in the cycle it arrives, straight from
        // the symbol decoder's output register.
        S_DIST_WAIT: begin
          if (sym_done) begin
            code_zero <= (sym_symbol == 10'd0);
            dextra_bits <= dextra_count;
            dextra_mask <= ~(17'h1ffff << dextra_count);
            dextra_top <= dextra_top_next;
            dextra_offset <= dextra_offset_next;
            if (code_ring) begin
              distance <= {7'd0, ring_value};
              if (ring_invalid) begin
                error_q <= 1'b1;
                state <= S_FAULT;
              end else begin
                state <= S_CHECK;
              end
            end else if (code_direct) begin
              distance <= {13'd0, sym_symbol - 10'd15};
              state <= S_CHECK;
            end else if (dextra_far) begin
              error_q <= 1'b1;
              state <= S_FAULT;
            end else begin
              state <= S_DIST_EXTRA;
            end
          end
        end

        S_DIST_EXTRA: begin
          if (bits_ready) begin
            distance <= distance_next;
            state <= S_CHECK;
          end
        end

        S_CHECK: begin
          within_window <= (distance[22:15] == 8'd0) & (distance[14:0] <= limit);
          copy_fits <= (copy_length <= remaining);
          copy_ends_block <= (copy_length == remaining);
          word_length_ok <= (copy_length >= 25'd4) & (copy_length <= 25'd24);
          word_id <= word_id_next;
          word_length <= copy_length[4:0];
          state <= S_PLACE;
        end

        S_PLACE: begin
          if (within_window) begin
            if (!copy_fits) begin
              error_q <= 1'b1;
              state <= S_FAULT;
            end else if (push) begin
              remaining <= remaining - copy_length;
              limit_add <= copy_length;
              mark_q <= 1'b1;
              mark_p1_known_q <= 1'b0;
              mark_p2_known_q <= 1'b0;
              if (!code_zero) begin
                ring0 <= distance[14:0];
                ring1 <= ring0;
                ring2 <= ring1;
                ring3 <= ring2;
              end
              if (copy_ends_block) begin
                state <= S_META_END;
              end else begin
                state <= sym_req_ready ? S_SYMBOL_WAIT : S_SYMBOL;
              end
            end
          end else if (!word_length_ok) begin
            error_q <= 1'b1;
            state <= S_FAULT;
          end else begin
            state <= S_DICT_WORD;
          end
        end

        S_DICT_WORD: begin
          word_index <= word_index_next;
          word_transform <= word_high[6:0];
          word_base <= dict_offset_of(word_length);
          if (!word_transform_ok) begin
            error_q <= 1'b1;
            state <= S_FAULT;
          end else begin
            state <= S_DICT_INDEX;
          end
        end

        S_DICT_INDEX: begin
          word_product <= {5'd0, word_index} * {11'd0, word_length};
          word_output <= word_output_next;
          word_p1_known <= (suffix_length != 4'd0);
          word_p1 <= suffix_last;
          word_p2_known <= (suffix_length >= 4'd2);
          word_p2 <= suffix_second_last;
          state <= S_DICT_CHECK;
        end

        S_DICT_CHECK: begin
          word_fits <= ({19'd0, word_output} <= remaining);
          word_ends_block <= ({19'd0, word_output} == remaining);
          word_offset <= word_base + {1'b0, word_product};
          state <= S_DICT_PUSH;
        end

        S_DICT_PUSH: begin
          if (!word_fits) begin
            error_q <= 1'b1;
            state <= S_FAULT;
          end else if (push) begin
            dreq_valid_q <= 1'b1;
            dreq_offset_q <= word_offset;
            dreq_length_q <= word_length;
            remaining <= remaining - {19'd0, word_output};
            limit_add <= {19'd0, word_output};
            mark_q <= 1'b1;
            mark_p1_known_q <= word_p1_known;
            mark_p1_q <= word_p1;
            mark_p2_known_q <= word_p2_known;
            mark_p2_q <= word_p2;
            if (word_ends_block) begin
              state <= S_META_END;
            end else begin
              state <= sym_req_ready ? S_SYMBOL_WAIT : S_SYMBOL;
            end
          end
        end

        S_RAW_PUSH: begin
          raw_seen_busy <= 1'b0;
          if (push) begin
            mark_q <= 1'b1;
            mark_p1_known_q <= 1'b0;
            mark_p2_known_q <= 1'b0;
            state <= S_RAW_WAIT;
          end
        end

        // Wait to see raw_busy high first, because it rises a cycle after raw_start.
        S_RAW_WAIT: begin
          if (raw_busy) begin
            raw_seen_busy <= 1'b1;
          end
          if (raw_seen_busy && !raw_busy) begin
            limit_add <= remaining;
            remaining <= 25'd0;
            state <= S_META_END;
          end
        end

        S_META_END: begin
          if (!last_q || push) begin
            state <= S_META_DONE;
          end
        end

        S_META_DONE: begin
          state <= S_IDLE;
        end

        default: begin
          state <= S_FAULT;
        end
      endcase
    end
  end

  // OUTPUTS
  // Extra bits are consumed at the edge that registers them.
  reg [5:0] advance;
  always @(*) begin
    case (state)
      S_EXTRA:      advance = extra_advance;
      S_EXTRA_COPY: advance = {1'b0, copy_bits};
      S_DIST_EXTRA: advance = {1'b0, dextra_bits};
      default:      advance = 6'd0;
    endcase
  end

  assign cd_bits_advance = bits_ready ? advance : 6'd0;
  assign meta_done = (state == S_META_DONE);

  // The next request is raised in the cycle that finishes the step before,
  // which saves a cycle for each symbol.
  wire request_command = ((state == S_PLACE) & within_window & copy_fits & queue_space & ~copy_ends_block)
                       | ((state == S_DICT_PUSH) & word_fits & queue_space & ~dreq_valid_q & ~word_ends_block);
  wire request_distance = ((state == S_LIT_WAIT) & lit_req_done & (remaining != 25'd0) & ~implicit_zero)
                        | ((state == S_LITERALS) & insert_none & ~implicit_zero);

  assign sym_req_valid = (state == S_SYMBOL) | (state == S_DIST) | request_command | request_distance;
  assign sym_req_dist = (state == S_DIST) | request_distance;
  assign sym_req_dist_ctx = dist_ctx;

  assign lit_req_valid = (state == S_LITERALS) & ~insert_none & insert_fits & queue_space;
  assign lit_req_count = insert_length;

  assign ctx_mark = mark_q;
  assign ctx_mark_p1_known = mark_p1_known_q;
  assign ctx_mark_p1 = mark_p1_q;
  assign ctx_mark_p2_known = mark_p2_known_q;
  assign ctx_mark_p2 = mark_p2_q;

  assign raw_start = (state == S_RAW_PUSH) & queue_space;
  assign raw_length = remaining;

  assign cmd_kind = queue_data[49:47];
  assign cmd_length = queue_data[46:22];
  assign cmd_distance = queue_data[21:7];
  assign cmd_transform = queue_data[6:0];

  assign dreq_valid = dreq_valid_q;
  assign dreq_offset = dreq_offset_q;
  assign dreq_length = dreq_length_q;

  assign error = error_q;
  assign error_code = error_q ? ERROR_FORMAT : 4'd0;

endmodule
