// Prefix-code symbol decoder with block switching and the literal loop.
module bdec_symbol_decoder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         job_start,

  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]  bits_window,         // extra bits use at most 24
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         bits_ready,
  output reg  [5:0]   sd_bits_advance,

  input  wire         hl_dec_valid,
  input  wire [5:0]   hl_dec_tree,
  output wire         hl_dec_ready,
  output wire         hl_dec_done,
  output wire [9:0]   hl_dec_symbol,

  input  wire         meta_start,
  input  wire [6:0]   cfg_nbltypes_l,
  input  wire [8:0]   cfg_nbltypes_i,
  input  wire [8:0]   cfg_nbltypes_d,
  input  wire [24:0]  cfg_count_l,
  input  wire [24:0]  cfg_count_i,
  input  wire [24:0]  cfg_count_d,
  input  wire [127:0] cfg_context_modes,
  input  wire [63:0]  cfg_one_tree,

  input  wire         sym_req_valid,
  input  wire         sym_req_dist,
  input  wire [1:0]   sym_req_dist_ctx,
  output wire         sym_req_ready,
  output wire         sym_done,
  output wire [9:0]   sym_symbol,

  input  wire         lit_req_valid,
  input  wire [24:0]  lit_req_count,
  output wire         lit_req_ready,
  output wire         lit_req_done,
  output wire         lit_valid,
  output wire [7:0]   lit_data,
  input  wire         lit_ready,

  input  wire         ctx_mark,
  input  wire         ctx_mark_p1_known,
  input  wire [7:0]   ctx_mark_p1,
  input  wire         ctx_mark_p2_known,
  input  wire [7:0]   ctx_mark_p2,
  input  wire         ctx_report_valid,
  input  wire [7:0]   ctx_report_p1,
  input  wire [7:0]   ctx_report_p2,

  output reg          sd_lsym0_ce,
  output reg  [7:0]   sd_lsym0_addr,
  output reg          sd_lsym1_ce,
  output reg  [7:0]   sd_lsym1_addr,
  output reg          sd_cds0_ce,
  output reg  [7:0]   sd_cds0_addr,
  output reg          sd_cds1_ce,
  output reg  [7:0]   sd_cds1_addr,
  output reg          sd_cds2_ce,
  output reg  [7:0]   sd_cds2_addr,
  output reg          sd_cds3_ce,
  output reg  [7:0]   sd_cds3_addr,
  output reg          sd_lcm_ce,
  output reg  [7:0]   sd_lcm_addr,
  output wire         sd_limits_ce,
  output wire [5:0]   sd_limits_addr,
  output wire         sd_bases_ce,
  output wire [5:0]   sd_bases_addr,
  input  wire [127:0] lsym0_rdata,
  input  wire [127:0] lsym1_rdata,
  input  wire [127:0] cds0_rdata,
  input  wire [127:0] cds1_rdata,
  input  wire [127:0] cds2_rdata,
  input  wire [127:0] cds3_rdata,
  input  wire [127:0] lcm_rdata,
  input  wire [255:0] limits_rdata,
  input  wire [255:0] bases_rdata,

  output wire         error,
  output wire [3:0]   error_code
);

  localparam [3:0] ERROR_FORMAT = 4'd6;

  // STATES
  localparam [3:0] S_IDLE        = 4'd0;
  localparam [3:0] S_LIMITS      = 4'd1;   // limits and bases read (replay)
  localparam [3:0] S_COMPARE     = 4'd2;   // code length and index
  localparam [3:0] S_SYMBOL      = 4'd3;   // advance and symbol read
  localparam [3:0] S_RESULT      = 4'd4;   // symbol data out
  localparam [3:0] S_TYPE_APPLY  = 4'd5;
  localparam [3:0] S_COUNT_EXTRA = 4'd6;
  localparam [3:0] S_MAP_READ    = 4'd7;
  localparam [3:0] S_MAP_CAPTURE = 4'd8;
  localparam [3:0] S_MAIN_ISSUE  = 4'd9;
  localparam [3:0] S_LIT_START   = 4'd10;
  localparam [3:0] S_LIT_MAP     = 4'd11;
  localparam [3:0] S_HALT        = 4'd12;

  // WHAT THE CURRENT DECODE IS FOR
  localparam [2:0] P_HEADER = 3'd0;
  localparam [2:0] P_SYMBOL = 3'd1;
  localparam [2:0] P_TYPE   = 3'd2;
  localparam [2:0] P_COUNT  = 3'd3;
  localparam [2:0] P_LITERAL = 3'd4;

  // BLOCK CATEGORIES
  localparam [1:0] C_LITERAL  = 2'd0;
  localparam [1:0] C_COMMAND  = 2'd1;
  localparam [1:0] C_DISTANCE = 2'd2;

  localparam [5:0] TREE_TYPE_L = 6'd40;
  localparam [5:0] TREE_COUNT_L = 6'd43;

  reg [3:0]  state;
  reg [3:0]  next_state;
  reg [2:0]  phase;
  reg [2:0]  next_phase;
  reg [1:0]  category;
  reg [1:0]  next_category;
  reg        map_all;                      // map rows of both L and D at meta_start
  reg        request_dist;
  reg [1:0]  request_context;

  // DECODE PIPELINE REGISTERS
  reg [5:0]  tree;
  reg        direct;                       // one-symbol code, no bits read
  reg [9:0]  direct_symbol;
  reg [3:0]  code_length;
  reg [9:0]  code_index;
  reg [9:0]  symbol_q;
  reg        header_done_q;
  reg        symbol_done_q;
  reg        error_q;

  // LITERAL STATE
  reg [24:0] literals_left;
  reg        literal_final;                // one literal left
  reg [1:0]  literal_mode;
  reg        literal_one_tree;
  reg [4:0]  literal_single_tree;
  reg [3:0]  context_low;
  reg [7:0]  distance_map;                 // trees of the 4 distance contexts
  reg        lit_valid_q;
  reg [7:0]  lit_data_q;
  reg        lit_last_q;
  reg        lit_req_done_q;

  // LAST TWO BYTES
  // A pending last byte waits for the report's last byte. A pending
  // second-last byte waits for the report's second-last byte, or for its
  // last byte once a literal has shifted the position along. Reports come
  // back in command order, and only the report that answers the latest mark
  // may fill, which is the one that comes while a single mark is open.
  reg [7:0]  last_byte;
  reg [7:0]  second_byte;
  reg        last_pending;
  reg        second_pending;
  reg        second_select;
  reg [3:0]  marks_open;                   // 14 at most, the commands in flight

  // BLOCK SWITCH STATE
  wire [5:0] type_l;
  wire [7:0] type_d;
  wire       single_l;
  wire       single_i;
  wire       single_d;
  wire       zero_l;
  wire       zero_i;
  wire       zero_d;
  wire       one_l;
  // Only the low type bits of I select a tree (at most four), and only the
  // literal loop looks one count ahead.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [7:0] type_i;
  wire       one_i;
  wire       one_d;
  /* verilator lint_on UNUSEDSIGNAL */
  wire       type_error_l;
  wire       type_error_i;
  wire       type_error_d;

  reg        type_apply;
  reg        count_apply;
  wire [24:0] count_total;
  reg        consume_l;
  reg        consume_i;
  reg        consume_d;

  bdec_block_switch #(.TYPE_BITS(6)) u_switch_l (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_start   (job_start),
    .load        (meta_start),
    .load_types  (cfg_nbltypes_l),
    .load_count  (cfg_count_l),
    .type_symbol (symbol_q),
    .type_apply  (type_apply && category == C_LITERAL),
    .count_value (count_total),
    .count_apply (count_apply && category == C_LITERAL),
    .consume     (consume_l),
    .block_type  (type_l),
    .single_type (single_l),
    .count_zero  (zero_l),
    .count_one   (one_l),
    .type_error  (type_error_l)
  );

  bdec_block_switch #(.TYPE_BITS(8)) u_switch_i (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_start   (job_start),
    .load        (meta_start),
    .load_types  (cfg_nbltypes_i),
    .load_count  (cfg_count_i),
    .type_symbol (symbol_q),
    .type_apply  (type_apply && category == C_COMMAND),
    .count_value (count_total),
    .count_apply (count_apply && category == C_COMMAND),
    .consume     (consume_i),
    .block_type  (type_i),
    .single_type (single_i),
    .count_zero  (zero_i),
    .count_one   (one_i),
    .type_error  (type_error_i)
  );

  bdec_block_switch #(.TYPE_BITS(8)) u_switch_d (
    .clk         (clk),
    .rst_n       (rst_n),
    .job_start   (job_start),
    .load        (meta_start),
    .load_types  (cfg_nbltypes_d),
    .load_count  (cfg_count_d),
    .type_symbol (symbol_q),
    .type_apply  (type_apply && category == C_DISTANCE),
    .count_value (count_total),
    .count_apply (count_apply && category == C_DISTANCE),
    .consume     (consume_d),
    .block_type  (type_d),
    .single_type (single_d),
    .count_zero  (zero_d),
    .count_one   (one_d),
    .type_error  (type_error_d)
  );

  // PREFIX DECODE
  wire       code_single;
  wire [9:0] code_single_symbol;
  wire       code_found;
  wire [3:0] code_length_next;
  wire [9:0] code_index_next;

  bdec_prefix_decoder u_prefix_decoder (
    .code_bits     (bits_window[14:0]),
    .limits_row    (limits_rdata),
    .bases_row     (bases_rdata),
    .single        (code_single),
    .single_symbol (code_single_symbol),
    .found         (code_found),
    .length        (code_length_next),
    .index         (code_index_next)
  );

  // SYMBOL TABLE PLACE OF THE CURRENT TREE
  reg [7:0] row_base;
  reg [1:0] cds_select;
  always @(*) begin
    case (tree[3:0])
      4'd0:  row_base = 8'd0;
      4'd1:  row_base = 8'd88;
      4'd2:  row_base = 8'd0;
      4'd3:  row_base = 8'd88;
      4'd4:  row_base = 8'd0;
      4'd5:  row_base = 8'd65;
      4'd6:  row_base = 8'd0;
      4'd7:  row_base = 8'd65;
      4'd8:  row_base = 8'd176;
      4'd9:  row_base = 8'd185;
      4'd10: row_base = 8'd176;
      4'd11: row_base = 8'd209;
      4'd12: row_base = 8'd213;
      4'd13: row_base = 8'd217;
      4'd14: row_base = 8'd221;
      default: row_base = 8'd224;
    endcase
    case (tree[3:0])
      4'd0, 4'd1, 4'd8, 4'd9: cds_select = 2'd0;
      4'd4, 4'd5: cds_select = 2'd2;
      4'd6, 4'd7: cds_select = 2'd3;
      default: cds_select = 2'd1;
    endcase
  end

  wire       tree_literal = ~tree[5];
  wire [7:0] cds_row = row_base + {1'b0, code_index[9:3]};
  wire [7:0] lsym_row = {tree[3:0], code_index[7:4]};

  // SYMBOL DATA
  reg [127:0] cds_data;
  always @(*) begin
    case (cds_select)
      2'd0: cds_data = cds0_rdata;
      2'd1: cds_data = cds1_rdata;
      2'd2: cds_data = cds2_rdata;
      default: cds_data = cds3_rdata;
    endcase
  end

  // Entry bits 15:10 and context-map bits 7:5 are always zero.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [15:0] cds_entry = cds_data[16*code_index[2:0] +: 16];
  wire [7:0]  lcm_entry = lcm_rdata[8*context_low +: 8];
  /* verilator lint_on UNUSEDSIGNAL */
  wire [7:0]  lsym_byte0 = lsym0_rdata[8*code_index[3:0] +: 8];
  wire [7:0]  lsym_byte1 = lsym1_rdata[8*code_index[3:0] +: 8];
  wire [7:0]  literal_byte = direct ? direct_symbol[7:0] : (tree[4] ? lsym_byte1 : lsym_byte0);
  wire [9:0]  result_symbol = direct ? direct_symbol : (tree_literal ? {2'd0, literal_byte} : cds_entry[9:0]);

  // LITERAL CONTEXT
  // Right after a literal the context is formed from the byte on the
  // symbol read data, otherwise from the two byte registers.
  wire       in_result = (state == S_RESULT);
  wire [7:0] context_last = in_result ? literal_byte : last_byte;
  wire [7:0] context_second = in_result ? last_byte : second_byte;
  wire [5:0] context_id;

  bdec_literal_context u_literal_context (
    .mode       (literal_mode),
    .p1         (context_last),
    .p2         (context_second),
    .context_id (context_id)
  );

  // REQUEST DECODE
  wire idle = (state == S_IDLE);
  wire take_header = idle & ~meta_start & hl_dec_valid;
  wire take_symbol = idle & ~meta_start & ~hl_dec_valid & sym_req_valid;
  wire take_literals = idle & ~meta_start & ~hl_dec_valid & ~sym_req_valid & lit_req_valid;

  wire switch_l = ~single_l & zero_l;
  wire switch_i = ~single_i & zero_i;
  wire switch_d = ~single_d & zero_d;

  wire [5:0] command_tree = {4'b1000, type_i[1:0]};
  wire [1:0] request_map_tree = distance_map[2*sym_req_dist_ctx +: 2];
  wire [1:0] held_map_tree = distance_map[2*request_context +: 2];

  wire lit_slot_free = ~lit_valid_q | lit_ready;
  wire waits_for_bytes = ~literal_one_tree & (last_pending | (literal_mode[1] & second_pending));
  wire literal_more = ~literal_final;
  wire literal_runs_on = single_l | ~one_l;

  // BLOCK COUNT CODE (RFC 7932, section 6)
  reg [19:0] count_code;                   // base and extra-bit count
  always @(*) begin
    case (symbol_q[4:0])
      5'd0:     count_code = {15'd1, 5'd2};
      5'd1:     count_code = {15'd5, 5'd2};
      5'd2:     count_code = {15'd9, 5'd2};
      5'd3:     count_code = {15'd13, 5'd2};
      5'd4:     count_code = {15'd17, 5'd3};
      5'd5:     count_code = {15'd25, 5'd3};
      5'd6:     count_code = {15'd33, 5'd3};
      5'd7:     count_code = {15'd41, 5'd3};
      5'd8:     count_code = {15'd49, 5'd4};
      5'd9:     count_code = {15'd65, 5'd4};
      5'd10:    count_code = {15'd81, 5'd4};
      5'd11:    count_code = {15'd97, 5'd4};
      5'd12:    count_code = {15'd113, 5'd5};
      5'd13:    count_code = {15'd145, 5'd5};
      5'd14:    count_code = {15'd177, 5'd5};
      5'd15:    count_code = {15'd209, 5'd5};
      5'd16:    count_code = {15'd241, 5'd6};
      5'd17:    count_code = {15'd305, 5'd6};
      5'd18:    count_code = {15'd369, 5'd7};
      5'd19:    count_code = {15'd497, 5'd8};
      5'd20:    count_code = {15'd753, 5'd9};
      5'd21:    count_code = {15'd1265, 5'd10};
      5'd22:    count_code = {15'd2289, 5'd11};
      5'd23:    count_code = {15'd4337, 5'd12};
      5'd24:    count_code = {15'd8433, 5'd13};
      default:  count_code = {15'd16625, 5'd24};
    endcase
  end

  wire [14:0] count_base = count_code[19:5];
  wire [4:0]  count_bits = count_code[4:0];

  // The extra bits are registered and added in the next cycle, to keep the
  // 25-bit add away from the window.
  wire        count_code_bad = (symbol_q > 10'd25);
  wire [23:0] count_mask = ~(24'hffffff << count_bits);
  reg  [23:0] count_extra;
  reg         count_hold;
  assign count_total = {10'd0, count_base} + {1'b0, count_extra};

  // CONTROL
  reg        issue;                        // limits and bases read
  reg [5:0]  issue_tree;
  reg        symbol_read;
  reg        map_read;
  reg        lcm_issue;
  reg [7:0]  lcm_row;
  reg        literal_out;
  reg        format_error;
  reg        capture_context;

  always @(*) begin
    next_state = state;
    next_phase = phase;
    next_category = category;
    issue = 1'b0;
    issue_tree = tree;
    symbol_read = 1'b0;
    map_read = 1'b0;
    lcm_issue = 1'b0;
    lcm_row = {type_l, context_id[5:4]};
    literal_out = 1'b0;
    format_error = 1'b0;
    capture_context = 1'b0;
    sd_bits_advance = 6'd0;
    type_apply = 1'b0;
    count_apply = count_hold;
    consume_l = 1'b0;
    consume_i = 1'b0;
    consume_d = 1'b0;

    case (state)
      S_IDLE: begin
        if (meta_start) begin
          next_state = S_MAP_READ;
        end else if (take_header) begin
          issue = 1'b1;
          issue_tree = hl_dec_tree;
          next_phase = P_HEADER;
          next_state = S_COMPARE;
        end else if (take_symbol) begin
          issue = 1'b1;
          next_state = S_COMPARE;
          if (sym_req_dist) begin
            next_category = C_DISTANCE;
          end else begin
            next_category = C_COMMAND;
          end
          if (sym_req_dist ? switch_d : switch_i) begin
            issue_tree = sym_req_dist ? TREE_TYPE_L + 6'd2 : TREE_TYPE_L + 6'd1;
            next_phase = P_TYPE;
          end else begin
            issue_tree = sym_req_dist ? {4'b1001, request_map_tree} : command_tree;
            next_phase = P_SYMBOL;
          end
        end else if (take_literals) begin
          next_state = S_LIT_START;
        end
      end

      S_LIMITS: begin
        issue = 1'b1;
        next_state = S_COMPARE;
      end

      // A window that is not ready replays the table read, because the
      // read data lasts only one cycle.
      S_COMPARE: begin
        if (code_single) begin
          next_state = S_SYMBOL;
        end else if (!bits_ready) begin
          next_state = S_LIMITS;
        end else if (!code_found) begin
          format_error = 1'b1;
        end else begin
          next_state = S_SYMBOL;
        end
      end

      S_SYMBOL: begin
        if (phase != P_LITERAL || lit_slot_free) begin
          sd_bits_advance = {2'd0, code_length};
          symbol_read = ~direct;
          next_state = S_RESULT;
        end
      end

      S_RESULT: begin
        case (phase)
          P_HEADER: begin
            next_state = S_IDLE;
          end
          P_SYMBOL: begin
            consume_i = (category == C_COMMAND);
            consume_d = (category == C_DISTANCE);
            next_state = S_IDLE;
          end
          P_TYPE: begin
            next_state = S_TYPE_APPLY;
          end
          P_COUNT: begin
            next_state = S_COUNT_EXTRA;
          end
          // A literal of the same type finds its bytes valid, because they
          // were checked before the first literal of the run.
          default: begin
            literal_out = 1'b1;
            consume_l = 1'b1;
            if (!literal_more) begin
              next_state = S_IDLE;
            end else if (literal_runs_on) begin
              if (literal_one_tree) begin
                issue = 1'b1;
                issue_tree = {1'b0, literal_single_tree};
                next_state = S_COMPARE;
              end else begin
                lcm_issue = 1'b1;
                capture_context = 1'b1;
                next_state = S_LIT_MAP;
              end
            end else begin
              next_state = S_LIT_START;
            end
          end
        endcase
      end

      // A bad type stops the decoder, so the count read goes out anyway and
      // the type check stays off the read address.
      S_TYPE_APPLY: begin
        type_apply = 1'b1;
        issue = 1'b1;
        issue_tree = TREE_COUNT_L + {4'd0, category};
        next_phase = P_COUNT;
        next_state = S_COMPARE;
        format_error = (category == C_LITERAL && type_error_l) ||
                       (category == C_COMMAND && type_error_i) ||
                       (category == C_DISTANCE && type_error_d);
      end

      S_COUNT_EXTRA: begin
        if (count_code_bad) begin
          format_error = 1'b1;
        end else if (bits_ready) begin
          sd_bits_advance = {1'b0, count_bits};
          if (category == C_COMMAND) begin
            next_state = S_MAIN_ISSUE;
          end else begin
            next_state = S_MAP_READ;
          end
        end
      end

      S_MAP_READ: begin
        map_read = 1'b1;
        lcm_row = {type_l, 2'd0};
        next_state = S_MAP_CAPTURE;
      end

      S_MAP_CAPTURE: begin
        if (map_all) begin
          next_state = S_IDLE;
        end else if (category == C_LITERAL) begin
          next_state = S_LIT_START;
        end else begin
          next_state = S_MAIN_ISSUE;
        end
      end

      S_MAIN_ISSUE: begin
        issue = 1'b1;
        issue_tree = request_dist ? {4'b1001, held_map_tree} : command_tree;
        next_phase = P_SYMBOL;
        next_state = S_COMPARE;
      end

      S_LIT_START: begin
        if (switch_l) begin
          issue = 1'b1;
          issue_tree = TREE_TYPE_L;
          next_category = C_LITERAL;
          next_phase = P_TYPE;
          next_state = S_COMPARE;
        end else if (!waits_for_bytes) begin
          next_phase = P_LITERAL;
          if (literal_one_tree) begin
            issue = 1'b1;
            issue_tree = {1'b0, literal_single_tree};
            next_state = S_COMPARE;
          end else begin
            lcm_issue = 1'b1;
            capture_context = 1'b1;
            next_state = S_LIT_MAP;
          end
        end
      end

      S_LIT_MAP: begin
        issue = 1'b1;
        issue_tree = {1'b0, lcm_entry[4:0]};
        next_state = S_COMPARE;
      end

      default: begin
        next_state = S_HALT;
      end
    endcase

    if (format_error) begin
      next_state = S_HALT;
    end
  end

  // TABLE READ PORTS
  assign sd_limits_ce = issue;
  assign sd_limits_addr = issue_tree;
  assign sd_bases_ce = issue;
  assign sd_bases_addr = issue_tree;

  wire map_l = map_read & (map_all | category == C_LITERAL);
  wire map_d = map_read & (map_all | category == C_DISTANCE);

  always @(*) begin
    sd_lsym0_ce = symbol_read & tree_literal & ~tree[4];
    sd_lsym0_addr = lsym_row;
    sd_lsym1_ce = symbol_read & tree_literal & tree[4];
    sd_lsym1_addr = lsym_row;
    sd_cds0_ce = symbol_read & ~tree_literal & (cds_select == 2'd0);
    sd_cds0_addr = cds_row;
    sd_cds1_ce = symbol_read & ~tree_literal & (cds_select == 2'd1);
    sd_cds1_addr = cds_row;
    sd_cds2_ce = (symbol_read & ~tree_literal & (cds_select == 2'd2)) | map_d;
    sd_cds2_addr = map_d ? 8'd130 + {2'd0, type_d[7:2]} : cds_row;
    sd_cds3_ce = symbol_read & ~tree_literal & (cds_select == 2'd3);
    sd_cds3_addr = cds_row;
    sd_lcm_ce = lcm_issue | map_l;
    sd_lcm_addr = lcm_row;
  end

  // SEQUENCE
  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      state <= S_IDLE;
      phase <= P_HEADER;
      category <= C_LITERAL;
      map_all <= 1'b0;
      header_done_q <= 1'b0;
      symbol_done_q <= 1'b0;
      error_q <= 1'b0;
      literals_left <= 25'd0;
      literal_final <= 1'b0;
      lit_valid_q <= 1'b0;
      lit_last_q <= 1'b0;
      lit_req_done_q <= 1'b0;
      count_hold <= 1'b0;
    end else begin
      state <= next_state;
      phase <= next_phase;
      category <= next_category;
      header_done_q <= (state == S_RESULT) && (phase == P_HEADER);
      symbol_done_q <= (state == S_RESULT) && (phase == P_SYMBOL);
      if (format_error) begin
        error_q <= 1'b1;
      end
      if (idle) begin
        map_all <= meta_start;
      end
      if (take_literals) begin
        literals_left <= lit_req_count;
        literal_final <= (lit_req_count == 25'd1);
      end else if (literal_out) begin
        literals_left <= literals_left - 25'd1;
        literal_final <= (literals_left == 25'd2);
      end
      if (literal_out) begin
        lit_valid_q <= 1'b1;
        lit_last_q <= ~literal_more;
      end else if (lit_ready) begin
        lit_valid_q <= 1'b0;
      end
      lit_req_done_q <= lit_valid_q & lit_ready & lit_last_q;
      count_hold <= (state == S_COUNT_EXTRA) & ~count_code_bad & bits_ready;
    end
  end

  // DATAPATH REGISTERS
  always @(posedge clk) begin
    if (issue) begin
      tree <= issue_tree;
    end
    if (take_symbol) begin
      request_dist <= sym_req_dist;
      request_context <= sym_req_dist_ctx;
    end
    if (state == S_COMPARE) begin
      direct <= code_single;
      direct_symbol <= code_single_symbol;
      code_length <= code_single ? 4'd0 : code_length_next;
      code_index <= code_index_next;
    end
    if (state == S_RESULT && phase != P_LITERAL) begin
      symbol_q <= result_symbol;
    end
    if (literal_out) begin
      lit_data_q <= literal_byte;
    end
    if (state == S_COUNT_EXTRA) begin
      count_extra <= bits_window[23:0] & count_mask;
    end
    if (capture_context) begin
      context_low <= context_id[3:0];
    end
    if (state == S_MAP_CAPTURE && (map_all || category == C_LITERAL)) begin
      literal_single_tree <= lcm_rdata[4:0];
      literal_mode <= cfg_context_modes[2*type_l +: 2];
      literal_one_tree <= cfg_one_tree[type_l];
    end
    if (state == S_MAP_CAPTURE && (map_all || category == C_DISTANCE)) begin
      distance_map <= {cds2_rdata[8*(4*type_d[1:0]+3) +: 2],
                       cds2_rdata[8*(4*type_d[1:0]+2) +: 2],
                       cds2_rdata[8*(4*type_d[1:0]+1) +: 2],
                       cds2_rdata[8*(4*type_d[1:0]) +: 2]};
    end
  end

  // LAST TWO BYTES WITH PENDING FLAGS
  wire report_fills = ctx_report_valid & (marks_open == 4'd1) & ~ctx_mark;
  wire [7:0] last_filled = (report_fills & last_pending) ? ctx_report_p1 : last_byte;
  wire [7:0] second_filled = (report_fills & second_pending) ? (second_select ? ctx_report_p2 : ctx_report_p1) : second_byte;
  wire last_still_pending = last_pending & ~report_fills;
  wire second_still_pending = second_pending & ~report_fills;

  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      last_byte <= 8'd0;
      second_byte <= 8'd0;
      last_pending <= 1'b0;
      second_pending <= 1'b0;
      second_select <= 1'b0;
      marks_open <= 4'd0;
    end else begin
      marks_open <= marks_open + {3'd0, ctx_mark} - {3'd0, ctx_report_valid};
      if (ctx_mark) begin
        last_byte <= ctx_mark_p1;
        last_pending <= ~ctx_mark_p1_known;
        second_byte <= ctx_mark_p2;
        second_pending <= ~ctx_mark_p2_known;
        second_select <= 1'b1;
      end else if (literal_out) begin
        last_byte <= literal_byte;
        last_pending <= 1'b0;
        second_byte <= last_filled;
        second_pending <= last_still_pending;
        second_select <= 1'b0;
      end else begin
        last_byte <= last_filled;
        last_pending <= last_still_pending;
        second_byte <= second_filled;
        second_pending <= second_still_pending;
      end
    end
  end

  assign hl_dec_ready = idle;
  assign hl_dec_done = header_done_q;
  assign hl_dec_symbol = symbol_q;
  assign sym_req_ready = idle;
  assign sym_done = symbol_done_q;
  assign sym_symbol = symbol_q;
  assign lit_req_ready = idle;
  assign lit_req_done = lit_req_done_q;
  assign lit_valid = lit_valid_q;
  assign lit_data = lit_data_q;
  assign error = error_q;
  assign error_code = error_q ? ERROR_FORMAT : 4'd0;

endmodule
