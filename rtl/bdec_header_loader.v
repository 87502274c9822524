// Stream and meta-block header parser that builds the canonical prefix-code tables.
module bdec_header_loader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         job_start,

  input  wire [31:0]  bits_window,
  input  wire         bits_ready,
  input  wire [2:0]   bits_offset,          // read position within its byte
  output reg  [5:0]   hl_bits_advance,
  output reg          hl_bits_align,

  output reg          hl_dec_valid,
  output reg  [5:0]   hl_dec_tree,
  input  wire         hl_dec_ready,
  input  wire         hl_dec_done,
  input  wire [9:0]   hl_dec_symbol,

  output reg          hl_tbl_ce,
  output reg          hl_tbl_we,
  output reg  [3:0]   hl_tbl_sel,
  output reg  [7:0]   hl_tbl_addr,
  output wire [255:0] hl_tbl_wdata,
  input  wire [255:0] hl_tbl_rdata,

  output reg          meta_start,
  output reg          meta_raw,
  output reg  [24:0]  meta_length,
  output reg          meta_last,
  input  wire         meta_done,

  output reg  [6:0]   cfg_nbltypes_l,
  output reg  [8:0]   cfg_nbltypes_i,
  output reg  [8:0]   cfg_nbltypes_d,
  output reg  [24:0]  cfg_count_l,
  output reg  [24:0]  cfg_count_i,
  output reg  [24:0]  cfg_count_d,
  output reg  [127:0] cfg_context_modes,
  output reg  [63:0]  cfg_one_tree,
  output reg  [1:0]   cfg_npostfix,
  output reg  [6:0]   cfg_ndirect,
  output reg  [14:0]  cfg_window_size,

  output reg          stream_end,
  output reg          error,
  output reg  [3:0]   error_code
);

  // STATES
  localparam integer I_IDLE       = 0;
  localparam integer I_WBITS      = 1;
  localparam integer I_HEADER     = 2;
  localparam integer I_MLEN       = 3;
  localparam integer I_MDHDR      = 4;
  localparam integer I_ALIGN      = 5;
  localparam integer I_MDSKIP     = 6;
  localparam integer I_HANDOVER   = 7;
  localparam integer I_WAITDONE   = 8;
  localparam integer I_FINISHED   = 9;
  localparam integer I_ERROR      = 10;
  localparam integer I_NBLT       = 11;
  localparam integer I_BCEXTRA    = 12;
  localparam integer I_DISTPARAM  = 13;
  localparam integer I_MODES      = 14;
  localparam integer I_NTREES     = 15;
  localparam integer I_CMRLE      = 16;
  localparam integer I_CMSYM      = 17;
  localparam integer I_CMEXTRA    = 18;
  localparam integer I_CMRUN      = 19;
  localparam integer I_CMEMIT     = 20;
  localparam integer I_CMRAW      = 21;
  localparam integer I_CMIMTF     = 22;
  localparam integer I_CMCOPYRD   = 23;
  localparam integer I_CMCOPYW    = 24;
  localparam integer I_CMCOPYWR   = 25;
  localparam integer I_DECREQ     = 26;
  localparam integer I_DECWAIT    = 27;
  localparam integer I_PCINIT     = 28;
  localparam integer I_PCHSKIP    = 29;
  localparam integer I_PCSSYM     = 30;
  localparam integer I_PCSTS      = 31;
  localparam integer I_PCSCHK     = 32;
  localparam integer I_PCSSORT    = 33;
  localparam integer I_PCSROW     = 34;
  localparam integer I_PCCL       = 35;
  localparam integer I_PCCLEND    = 36;
  localparam integer I_PCLINIT    = 37;
  localparam integer I_PCLSYM     = 38;
  localparam integer I_PCLREP     = 39;
  localparam integer I_PCLEMIT    = 40;
  localparam integer I_PCLEND     = 41;
  localparam integer I_BLIMITS    = 42;
  localparam integer I_BBASES     = 43;
  localparam integer I_BNEXTLEN   = 44;
  localparam integer I_BREAD      = 45;
  localparam integer I_BWAIT      = 46;
  localparam integer I_BCAP       = 47;
  localparam integer I_BEMIT      = 48;
  localparam integer I_BFLUSH     = 49;
  localparam integer I_NEXT       = 50;
  localparam integer I_ENDALIGN   = 51;
  localparam integer I_PCLCHK     = 52;
  localparam integer I_BCADD      = 53;

  localparam [53:0] S_IDLE      = 54'd1 << I_IDLE;
  localparam [53:0] S_WBITS     = 54'd1 << I_WBITS;
  localparam [53:0] S_HEADER    = 54'd1 << I_HEADER;
  localparam [53:0] S_MLEN      = 54'd1 << I_MLEN;
  localparam [53:0] S_MDHDR     = 54'd1 << I_MDHDR;
  localparam [53:0] S_ALIGN     = 54'd1 << I_ALIGN;
  localparam [53:0] S_MDSKIP    = 54'd1 << I_MDSKIP;
  localparam [53:0] S_HANDOVER  = 54'd1 << I_HANDOVER;
  localparam [53:0] S_WAITDONE  = 54'd1 << I_WAITDONE;
  localparam [53:0] S_FINISHED  = 54'd1 << I_FINISHED;
  localparam [53:0] S_ERROR     = 54'd1 << I_ERROR;
  localparam [53:0] S_NBLT      = 54'd1 << I_NBLT;
  localparam [53:0] S_BCEXTRA   = 54'd1 << I_BCEXTRA;
  localparam [53:0] S_DISTPARAM = 54'd1 << I_DISTPARAM;
  localparam [53:0] S_MODES     = 54'd1 << I_MODES;
  localparam [53:0] S_NTREES    = 54'd1 << I_NTREES;
  localparam [53:0] S_CMRLE     = 54'd1 << I_CMRLE;
  localparam [53:0] S_CMSYM     = 54'd1 << I_CMSYM;
  localparam [53:0] S_CMEXTRA   = 54'd1 << I_CMEXTRA;
  localparam [53:0] S_CMRUN     = 54'd1 << I_CMRUN;
  localparam [53:0] S_CMEMIT    = 54'd1 << I_CMEMIT;
  localparam [53:0] S_CMRAW     = 54'd1 << I_CMRAW;
  localparam [53:0] S_CMIMTF    = 54'd1 << I_CMIMTF;
  localparam [53:0] S_CMCOPYRD  = 54'd1 << I_CMCOPYRD;
  localparam [53:0] S_CMCOPYW   = 54'd1 << I_CMCOPYW;
  localparam [53:0] S_CMCOPYWR  = 54'd1 << I_CMCOPYWR;
  localparam [53:0] S_DECREQ    = 54'd1 << I_DECREQ;
  localparam [53:0] S_DECWAIT   = 54'd1 << I_DECWAIT;
  localparam [53:0] S_PCINIT    = 54'd1 << I_PCINIT;
  localparam [53:0] S_PCHSKIP   = 54'd1 << I_PCHSKIP;
  localparam [53:0] S_PCSSYM    = 54'd1 << I_PCSSYM;
  localparam [53:0] S_PCSTS     = 54'd1 << I_PCSTS;
  localparam [53:0] S_PCSCHK    = 54'd1 << I_PCSCHK;
  localparam [53:0] S_PCSSORT   = 54'd1 << I_PCSSORT;
  localparam [53:0] S_PCSROW    = 54'd1 << I_PCSROW;
  localparam [53:0] S_PCCL      = 54'd1 << I_PCCL;
  localparam [53:0] S_PCCLEND   = 54'd1 << I_PCCLEND;
  localparam [53:0] S_PCLINIT   = 54'd1 << I_PCLINIT;
  localparam [53:0] S_PCLSYM    = 54'd1 << I_PCLSYM;
  localparam [53:0] S_PCLREP    = 54'd1 << I_PCLREP;
  localparam [53:0] S_PCLEMIT   = 54'd1 << I_PCLEMIT;
  localparam [53:0] S_PCLEND    = 54'd1 << I_PCLEND;
  localparam [53:0] S_BLIMITS   = 54'd1 << I_BLIMITS;
  localparam [53:0] S_BBASES    = 54'd1 << I_BBASES;
  localparam [53:0] S_BNEXTLEN  = 54'd1 << I_BNEXTLEN;
  localparam [53:0] S_BREAD     = 54'd1 << I_BREAD;
  localparam [53:0] S_BWAIT     = 54'd1 << I_BWAIT;
  localparam [53:0] S_BCAP      = 54'd1 << I_BCAP;
  localparam [53:0] S_BEMIT     = 54'd1 << I_BEMIT;
  localparam [53:0] S_BFLUSH    = 54'd1 << I_BFLUSH;
  localparam [53:0] S_NEXT      = 54'd1 << I_NEXT;
  localparam [53:0] S_ENDALIGN  = 54'd1 << I_ENDALIGN;
  localparam [53:0] S_PCLCHK    = 54'd1 << I_PCLCHK;
  localparam [53:0] S_BCADD     = 54'd1 << I_BCADD;

  // CODE BEING READ
  localparam [2:0] PH_BTYPE  = 3'd0;
  localparam [2:0] PH_BCOUNT = 3'd1;
  localparam [2:0] PH_CMAP   = 3'd2;
  localparam [2:0] PH_LIT    = 3'd3;
  localparam [2:0] PH_CMD    = 3'd4;
  localparam [2:0] PH_DIST   = 3'd5;

  // ERROR CODES
  localparam [3:0] E_WINDOW = 4'd1;
  localparam [3:0] E_LTYPES = 4'd2;
  localparam [3:0] E_LTREES = 4'd3;
  localparam [3:0] E_CTREES = 4'd4;
  localparam [3:0] E_DTREES = 4'd5;
  localparam [3:0] E_FORMAT = 4'd6;

  // TABLE MEMORIES
  localparam [3:0] M_LSYM0  = 4'd0;
  localparam [3:0] M_CDS2   = 4'd4;
  localparam [3:0] M_CDS3   = 4'd5;
  localparam [3:0] M_LCM    = 4'd6;
  localparam [3:0] M_LIMITS = 4'd7;
  localparam [3:0] M_BASES  = 4'd8;
  localparam [7:0] SCRATCH_ROW = 8'd130;

  integer i;

  reg [53:0]  state;                        // one-hot
  // Synthesis keeps the binary codes of dec_ret and phase. Neither is reset,
  // so the RTL check can pair them with the netlist only by name.
  (* fsm_encoding = "none" *)
  reg [1:0]   dec_ret;                      // state after the symbol: map, count or length
  reg [5:0]   dec_sym;
  reg         dec_small;                    // code length below 16
  reg [16:0]  dec_space;                    // space left after that code length
  reg         dec_space_end;
  reg [4:0]   dec_map_value;                // context map value before move-to-front
  reg         dec_map_is_value;
  (* fsm_encoding = "none" *)
  reg [2:0]   phase;
  reg [1:0]   cat;
  reg [4:0]   tree_idx;

  // meta-block header
  reg         is_last;
  reg [1:0]   mnibbles;
  reg [23:0]  skip_left;                    // metadata bytes to skip, less one
  reg         skip_any;
  reg         align_raw;                    // hand over a raw meta-block after aligning

  // block switch and distance parameters
  reg [9:0]   dist_alpha;
  reg [6:0]   modes_left;
  reg [1:0]   modes_chunk;

  // context maps
  reg         cm_dist;
  reg         cm_zero;
  reg [5:0]   ntrees_l;
  reg [2:0]   ntrees_d;
  reg [4:0]   rlemax;
  reg [12:0]  cm_size;
  reg [12:0]  cm_idx;
  reg [12:0]  cm_remaining;                 // entries of the map still to come
  reg [12:0]  cm_left;                      // entries of the current run, this chunk included
  reg [16:0]  cm_run;
  reg [4:0]   cm_step;                      // entries in the chunk written next
  reg [15:0]  cm_mask;
  reg         cm_fill;                      // chunk ends its row
  reg         cm_last;                      // chunk ends the map
  reg         cm_more;                      // run continues after the chunk
  reg         cm_to_end;                    // run reaches the end of the map
  reg [4:0]   cm_r;
  reg [4:0]   cm_x;
  reg [7:0]   cm_row;
  reg [4:0]   cm_first_r;
  reg [4:0]   cm_first_x;
  reg         cm_eq_r;
  reg         cm_eq_x;
  reg [63:0]  one_tree_raw;
  reg [127:0] raw_row;
  reg [4:0]   mtf [0:31];

  // prefix code being read
  reg [5:0]   pc_tree;
  reg [9:0]   pc_alpha;
  reg [3:0]   pc_abits;
  reg [1:0]   nsym;
  reg [1:0]   ssym_idx;
  reg         tree_select;
  reg [1:0]   sort_stage;
  reg [9:0]   ssym [0:3];
  reg [3:0]   slen [0:3];
  reg [4:0]   cl_idx;
  reg [6:0]   cl_space;
  reg [4:0]   cl_num;
  reg [4:0]   cl_last;
  reg [9:0]   sym_pos;
  reg [9:0]   sym_left;                     // alphabet symbols not yet given a length
  reg [16:0]  space;
  reg [3:0]   prev_len;
  reg [13:0]  rep;
  reg [13:0]  rep_less2;                    // rep - 2
  reg         rep_zero;
  reg [3:0]   rep_len;
  reg [13:0]  rep_old;
  reg [13:0]  rep_t;
  reg         emit_over;                    // repeat longer than 1023
  reg [9:0]   emit_left;
  reg [3:0]   emit_len;
  reg         emit_nonzero;
  reg [159:0] counts;                       // count of length L at 10*(L-1), slot 16 stays zero

  // table builder
  reg [5:0]   b_tree;
  reg         b_scan;
  reg         cl_build;
  reg         one_sym;
  reg [9:0]   one_val;
  reg [4:0]   step;
  reg [15:0]  acc;
  reg [15:0]  term;
  reg [15:0]  term_second;
  reg [9:0]   base_acc;
  reg [4:0]   b_len;
  reg [4:0]   b_row;
  reg [9:0]   len_left;
  reg [9:0]   out_idx;
  reg [3:0]   out_sel_q;                    // memory of the output rows
  reg [7:0]   out_addr_q;                   // next output row
  reg [7:0]   scan_addr;                    // next code-length scratch row
  reg [31:0]  match;
  reg         match_fresh;                  // first emit cycle after a capture
  reg [4:0]   match_first;                  // lowest symbol left in the row
  reg         match_single;                 // at most one symbol left in the row
  reg         match_any;
  reg [3:0]   group_any;                    // captured row, per group of eight symbols
  reg [3:0]   group_many;
  reg         out_wide_q;                   // 16-bit entries
  reg [255:0] wdata;

  assign hl_tbl_wdata = wdata;

  wire [31:0] w = bits_window;
  wire [9:0]  count_head = counts[9:0];
  wire [9:0]  count_second = counts[19:10];
  wire [159:0] counts_rotated = {counts[9:0], counts[159:10]};
  wire [159:0] counts_rotated2 = {counts[19:0], counts[159:20]};
  wire        skip_two = (count_head == 10'd0) && (count_second == 10'd0) && (b_len <= 5'd14);

  // FIELD DECODE

  // WBITS
  wire       wbits_valid = w[0] && (w[3:1] == 3'd0) && (w[6:4] >= 3'd2) && (w[6:4] <= 3'd6);
  wire [5:0] wbits_width = !w[0] ? 6'd1 : ((w[3:1] != 3'd0) ? 6'd4 : 6'd7);
  wire [3:0] wbits_value = {1'b0, w[6:4]} + 4'd8;

  // ISLAST, ISLASTEMPTY, MNIBBLES
  wire [5:0] header_width = w[0] ? (w[1] ? 6'd2 : 6'd4) : 6'd3;
  wire [1:0] header_mnibbles = w[0] ? w[3:2] : w[2:1];

  // MLEN and ISUNCOMPRESSED
  reg  [23:0] mlen_value;
  reg         mlen_raw;
  reg         mlen_exuberant;
  reg  [5:0]  mlen_width;
  always @* begin
    case (mnibbles)
      2'd0: begin
        mlen_value = {8'd0, w[15:0]};
        mlen_raw = w[16];
        mlen_exuberant = 1'b0;
        mlen_width = 6'd16;
      end
      2'd1: begin
        mlen_value = {4'd0, w[19:0]};
        mlen_raw = w[20];
        mlen_exuberant = (w[19:16] == 4'd0);
        mlen_width = 6'd20;
      end
      default: begin
        mlen_value = w[23:0];
        mlen_raw = w[24];
        mlen_exuberant = (w[23:20] == 4'd0);
        mlen_width = 6'd24;
      end
    endcase
    if (is_last) begin
      mlen_raw = 1'b0;
    end else begin
      mlen_width = mlen_width + 6'd1;
    end
  end

  // metadata header
  reg  [23:0] md_value;
  reg         md_exuberant;
  always @* begin
    case (w[2:1])
      2'd0: md_value = 24'd0;
      2'd1: md_value = {16'd0, w[10:3]};
      2'd2: md_value = {8'd0, w[18:3]};
      default: md_value = w[26:3];
    endcase
    case (w[2:1])
      2'd2: md_exuberant = (w[18:11] == 8'd0);
      2'd3: md_exuberant = (w[26:19] == 8'd0);
      default: md_exuberant = 1'b0;
    endcase
  end
  wire [5:0] md_width = {1'b0, w[2:1], 3'd0} + 6'd3;

  // padding to the byte boundary
  wire [2:0] pad_bits = 3'd0 - bits_offset;
  wire [7:0] pad_mask = ~(8'hff << pad_bits);
  wire       pad_clear = ((w[7:0] & pad_mask) == 8'd0);

  // variable-length count of NBLTYPES and NTREES
  wire [2:0] vlc_n = w[3:1];
  wire [6:0] vlc_mask = ~(7'h7f << vlc_n);
  wire [8:0] vlc_value = w[0] ? ({2'd0, w[10:4] & vlc_mask} | (9'd1 << vlc_n)) + 9'd1 : 9'd1;
  wire [5:0] vlc_width = w[0] ? {3'd0, vlc_n} + 6'd4 : 6'd1;
  wire       vlc_above4 = w[0] && (vlc_n >= 3'd2);
  wire       vlc_above32 = w[0] && (vlc_n >= 3'd5);
  wire       vlc_above64 = w[0] && (vlc_n >= 3'd6);

  // block count (RFC 7932, section 6)
  reg [24:0] bc_offset;
  reg [4:0]  bc_bits;
  always @* begin
    case (dec_sym[4:0])
      5'd0:  begin bc_offset = 25'd1;     bc_bits = 5'd2;  end
      5'd1:  begin bc_offset = 25'd5;     bc_bits = 5'd2;  end
      5'd2:  begin bc_offset = 25'd9;     bc_bits = 5'd2;  end
      5'd3:  begin bc_offset = 25'd13;    bc_bits = 5'd2;  end
      5'd4:  begin bc_offset = 25'd17;    bc_bits = 5'd3;  end
      5'd5:  begin bc_offset = 25'd25;    bc_bits = 5'd3;  end
      5'd6:  begin bc_offset = 25'd33;    bc_bits = 5'd3;  end
      5'd7:  begin bc_offset = 25'd41;    bc_bits = 5'd3;  end
      5'd8:  begin bc_offset = 25'd49;    bc_bits = 5'd4;  end
      5'd9:  begin bc_offset = 25'd65;    bc_bits = 5'd4;  end
      5'd10: begin bc_offset = 25'd81;    bc_bits = 5'd4;  end
      5'd11: begin bc_offset = 25'd97;    bc_bits = 5'd4;  end
      5'd12: begin bc_offset = 25'd113;   bc_bits = 5'd5;  end
      5'd13: begin bc_offset = 25'd145;   bc_bits = 5'd5;  end
      5'd14: begin bc_offset = 25'd177;   bc_bits = 5'd5;  end
      5'd15: begin bc_offset = 25'd209;   bc_bits = 5'd5;  end
      5'd16: begin bc_offset = 25'd241;   bc_bits = 5'd6;  end
      5'd17: begin bc_offset = 25'd305;   bc_bits = 5'd6;  end
      5'd18: begin bc_offset = 25'd369;   bc_bits = 5'd7;  end
      5'd19: begin bc_offset = 25'd497;   bc_bits = 5'd8;  end
      5'd20: begin bc_offset = 25'd753;   bc_bits = 5'd9;  end
      5'd21: begin bc_offset = 25'd1265;  bc_bits = 5'd10; end
      5'd22: begin bc_offset = 25'd2289;  bc_bits = 5'd11; end
      5'd23: begin bc_offset = 25'd4337;  bc_bits = 5'd12; end
      5'd24: begin bc_offset = 25'd8433;  bc_bits = 5'd13; end
      default: begin bc_offset = 25'd16625; bc_bits = 5'd24; end
    endcase
  end
  wire [23:0] bc_extra = w[23:0] & ~(24'hffffff << bc_bits);

  // context modes, 16 types a cycle
  wire [5:0]  modes_width = (modes_left >= 7'd16) ? 6'd32 : {modes_left[4:0], 1'b0};
  wire [31:0] modes_mask = modes_width[5] ? 32'hffffffff : ~(32'hffffffff << modes_width[4:0]);
  wire [31:0] modes_bits = w & modes_mask;

  // context map run length
  wire [16:0] cm_extra = {1'b0, w[15:0]} & ~(17'h1ffff << dec_sym[4:0]);
  wire [16:0] cm_run_value = (17'd1 << dec_sym[4:0]) | cm_extra;

  // simple code symbol
  wire [9:0] ssym_value = w[9:0] & ~(10'h3ff << pc_abits);

  // code-length code lengths (RFC 7932, section 3.5)
  reg [2:0] cl_value;
  reg [5:0] cl_width;
  always @* begin
    case (w[1:0])
      2'd0: begin cl_value = 3'd0; cl_width = 6'd2; end
      2'd1: begin cl_value = 3'd4; cl_width = 6'd2; end
      2'd2: begin cl_value = 3'd3; cl_width = 6'd2; end
      default: begin
        if (!w[2]) begin
          cl_value = 3'd2;
          cl_width = 6'd3;
        end else if (!w[3]) begin
          cl_value = 3'd1;
          cl_width = 6'd4;
        end else begin
          cl_value = 3'd5;
          cl_width = 6'd4;
        end
      end
    endcase
  end
  reg [4:0] cl_symbol;
  always @* begin
    case (cl_idx)
      5'd0:  cl_symbol = 5'd1;
      5'd1:  cl_symbol = 5'd2;
      5'd2:  cl_symbol = 5'd3;
      5'd3:  cl_symbol = 5'd4;
      5'd4:  cl_symbol = 5'd0;
      5'd5:  cl_symbol = 5'd5;
      5'd6:  cl_symbol = 5'd17;
      5'd7:  cl_symbol = 5'd6;
      5'd8:  cl_symbol = 5'd16;
      default: cl_symbol = cl_idx - 5'd2;
    endcase
  end
  wire [6:0] cl_space_next = (cl_value == 3'd0) ? cl_space : cl_space - ({1'b0, 6'd32} >> cl_value);
  wire       cl_stop = (cl_space_next[6] || (cl_space_next == 7'd0) || (cl_idx == 5'd17));

  // code length symbols
  wire [4:0]  len_pos = sym_pos[4:0];
  wire        len_single = dec_small;
  wire [3:0]  len_value = dec_sym[3:0];
  wire [16:0] dec_space_next = space - ((hl_dec_symbol[3:0] == 4'd0) ? 17'd0 : (17'd32768 >> hl_dec_symbol[3:0]));
  wire        len_end = dec_space_end || (sym_left == 10'd1);
  wire        is_rep17 = dec_sym[0];
  wire [2:0]  rep_extra = is_rep17 ? w[2:0] : {1'b0, w[1:0]};
  wire [3:0]  rep_new_len = is_rep17 ? 4'd0 : prev_len;
  wire        rep_chained = (rep_len == rep_new_len) && !rep_zero;
  wire [13:0] rep_prior = rep_chained ? rep : 14'd0;
  wire [13:0] rep_shifted = (rep_less2 << (is_rep17 ? 3'd3 : 3'd2)) | {11'd0, rep_extra};
  wire [13:0] rep_base = rep_chained ? rep_shifted : {11'd0, rep_extra};
  wire [13:0] rep_added = rep_t + 14'd3 - rep_old;

  // run emission
  // A run of zero lengths moves to the end of its row in one step, a run of
  // a non-zero length takes one symbol a cycle.
  wire [5:0]  emit_room = 6'd32 - {1'b0, len_pos};
  wire        emit_fills = (emit_left[9:5] != 5'd0) || (({1'b0, len_pos} + {1'b0, emit_left[4:0]}) >= 6'd32);
  wire [9:0]  emit_step = (emit_len != 4'd0) ? 10'd1 : (emit_fills ? {4'd0, emit_room} : emit_left);
  wire        emit_done = (emit_len != 4'd0) ? (emit_left == 10'd1) : (!emit_fills || (emit_left == {4'd0, emit_room}));
  wire        emit_row_full = (emit_len != 4'd0) ? (len_pos == 5'd31) : emit_fills;
  wire [16:0] emit_space = space - (17'd32768 >> emit_len);
  wire [16:0] emit_space_next = (emit_len != 4'd0) ? emit_space : space;

  // context map chunks
  // Each chunk is prepared one cycle ahead, so the cycle that writes it only
  // applies registered masks and counts.
  wire [3:0]  cm_pos = cm_idx[3:0];
  wire [4:0]  cm_room = 5'd16 - {1'b0, cm_pos};
  wire        cm_run_fills = (cm_run >= {12'd0, cm_room});
  wire [4:0]  cm_run_step = cm_run_fills ? cm_room : cm_run[4:0];
  wire [4:0]  cm_run_end = {1'b0, cm_pos} + cm_run[4:0];
  wire [12:0] cm_left_next = cm_left - {8'd0, cm_step};
  wire        cm_next_fills = (cm_left_next[12:4] != 9'd0);
  wire [4:0]  cm_next_step = cm_next_fills ? 5'd16 : cm_left_next[4:0];
  reg  [15:0] cm_run_mask;
  reg  [15:0] cm_next_mask;
  reg  [15:0] cm_single_mask;
  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      cm_run_mask[i] = (i[4:0] >= {1'b0, cm_pos}) && (cm_run_fills || (i[4:0] < cm_run_end));
      cm_next_mask[i] = (i[4:0] < cm_next_step);
      cm_single_mask[i] = (i[3:0] == cm_pos);
    end
  end
  wire        cm_row_end = cm_fill || cm_last;
  wire        cm_type_first = (cm_idx[5:0] == 6'd0);
  wire        cm_type_end = cm_fill && (cm_idx[5:4] == 2'd3);
  wire        cm_eq_x_next = cm_type_first || (cm_eq_x && (cm_x == cm_first_x));
  wire        cm_eq_r_next = cm_type_first || (cm_eq_r && (cm_r == cm_first_r));
  wire [4:0]  cm_sym_value = dec_map_value;
  wire        cm_sym_is_value = dec_map_is_value;
  wire [5:0]  cm_ntrees = cm_dist ? {3'd0, ntrees_d} : ntrees_l;
  wire [8:0]  cm_rows = cm_size[12:4] + {8'd0, (cm_size[3:0] != 4'd0)};
  wire [3:0]  cm_dest_sel = cm_dist ? M_CDS2 : M_LCM;
  wire [3:0]  cm_raw_sel = cm_dist ? M_CDS3 : M_LSYM0;

  // simple code checks
  reg simple_repeat;
  always @* begin
    simple_repeat = 1'b0;
    if (nsym >= 2'd1) begin
      simple_repeat = simple_repeat || (ssym[0] == ssym[1]);
    end
    if (nsym >= 2'd2) begin
      simple_repeat = simple_repeat || (ssym[0] == ssym[2]) || (ssym[1] == ssym[2]);
    end
    if (nsym == 2'd3) begin
      simple_repeat = simple_repeat || (ssym[0] == ssym[3]) || (ssym[1] == ssym[3]) || (ssym[2] == ssym[3]);
    end
  end

  // alphabet bits
  reg [3:0] alpha_bits;
  reg [9:0] alpha_top;
  always @* begin
    alpha_top = pc_alpha - 10'd1;
    alpha_bits = 4'd0;
    for (i = 0; i < 10; i = i + 1) begin
      if (alpha_top[i]) begin
        alpha_bits = i[3:0] + 4'd1;
      end
    end
  end

  // output table of the tree being built
  reg       out_wide;
  reg [3:0] out_sel;
  reg [7:0] out_base;
  always @* begin
    out_wide = 1'b1;
    out_sel = 4'd3;
    out_base = 8'd0;
    if (!b_tree[5]) begin
      out_wide = 1'b0;
      out_sel = {3'd0, b_tree[4]};
      out_base = {b_tree[3:0], 4'd0};
    end else begin
      case (b_tree[4:0])
        5'd0:  begin out_sel = 4'd2; out_base = 8'd0;   end
        5'd1:  begin out_sel = 4'd2; out_base = 8'd88;  end
        5'd2:  begin out_sel = 4'd3; out_base = 8'd0;   end
        5'd3:  begin out_sel = 4'd3; out_base = 8'd88;  end
        5'd4:  begin out_sel = 4'd4; out_base = 8'd0;   end
        5'd5:  begin out_sel = 4'd4; out_base = 8'd65;  end
        5'd6:  begin out_sel = 4'd5; out_base = 8'd0;   end
        5'd7:  begin out_sel = 4'd5; out_base = 8'd65;  end
        5'd8:  begin out_sel = 4'd2; out_base = 8'd176; end
        5'd9:  begin out_sel = 4'd2; out_base = 8'd185; end
        5'd10: begin out_sel = 4'd3; out_base = 8'd176; end
        5'd11: begin out_sel = 4'd3; out_base = 8'd209; end
        5'd12: begin out_sel = 4'd3; out_base = 8'd213; end
        5'd13: begin out_sel = 4'd3; out_base = 8'd217; end
        5'd14: begin out_sel = 4'd3; out_base = 8'd221; end
        default: begin out_sel = 4'd3; out_base = 8'd224; end
      endcase
    end
  end
  wire       out_row_full = out_wide_q ? (out_idx[2:0] == 3'd7) : (out_idx[3:0] == 4'd15);
  wire       out_row_open = out_wide_q ? (out_idx[2:0] != 3'd0) : (out_idx[3:0] != 4'd0);

  // symbol scan
  reg [31:0] scan_match;
  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      scan_match[i] = (hl_tbl_rdata[4*i +: 4] == b_len[3:0]);
    end
  end
  wire [31:0] match_rest = match & ~(32'd1 << match_first);
  reg  [4:0]  scan_first;
  reg  [4:0]  rest_first;
  always @* begin
    scan_first = 5'd0;
    rest_first = 5'd0;
    for (i = 31; i >= 0; i = i - 1) begin
      if (scan_match[i]) begin
        scan_first = i[4:0];
      end
      if (match_rest[i]) begin
        rest_first = i[4:0];
      end
    end
  end
  wire        rest_single = ((match_rest & (match_rest - 32'd1)) == 32'd0);
  wire        row_single = match_fresh ? ((group_many == 4'd0) && ((group_any & (group_any - 4'd1)) == 4'd0)) : match_single;
  reg  [3:0]  scan_group_any;
  reg  [3:0]  scan_group_many;
  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      scan_group_any[i] = (scan_match[8*i +: 8] != 8'd0);
      scan_group_many[i] = ((scan_match[8*i +: 8] & (scan_match[8*i +: 8] - 8'd1)) != 8'd0);
    end
  end
  wire [9:0]  entry_symbol = state[I_PCSROW] ? ssym[out_idx[1:0]] : {b_row, match_first};

  // limits and bases fields, two lengths a cycle
  wire [15:0] limit_low = acc + term;
  wire [15:0] limit_high = acc + term + term_second;
  wire [3:0]  limit_shift = 4'd14 - {step[2:0], 1'b0};
  wire [15:0] limit_term = {6'd0, count_head} << limit_shift;
  wire [15:0] limit_term_second = {6'd0, count_second} << (limit_shift - 4'd1);
  wire [9:0]  base_high = base_acc + count_head;
  wire [9:0]  base_next = base_acc + count_head + count_second;

  // STREAM CONSUMPTION
  always @* begin
    hl_bits_advance = 6'd0;
    hl_bits_align = 1'b0;
    if (bits_ready) begin
      (* parallel_case *)
      case (1'b1)
        state[I_WBITS]:     hl_bits_advance = wbits_width;
        state[I_HEADER]:    hl_bits_advance = header_width;
        state[I_MLEN]:      hl_bits_advance = mlen_width;
        state[I_MDHDR]:     hl_bits_advance = md_width;
        state[I_MDSKIP]:    hl_bits_advance = !skip_any ? 6'd0 : ((skip_left >= 24'd4) ? 6'd32 : {skip_left[1:0] + 3'd1, 3'd0});
        state[I_NBLT]:      hl_bits_advance = vlc_width;
        state[I_NTREES]:    hl_bits_advance = vlc_width;
        state[I_BCEXTRA]:   hl_bits_advance = {1'b0, bc_bits};
        state[I_DISTPARAM]: hl_bits_advance = 6'd6;
        state[I_MODES]:     hl_bits_advance = modes_width;
        state[I_CMRLE]:     hl_bits_advance = w[0] ? 6'd5 : 6'd1;
        state[I_CMEXTRA]:   hl_bits_advance = {1'b0, dec_sym[4:0]};
        state[I_CMIMTF]:    hl_bits_advance = 6'd1;
        state[I_PCHSKIP]:   hl_bits_advance = (w[1:0] == 2'd1) ? 6'd4 : 6'd2;
        state[I_PCSSYM]:    hl_bits_advance = {2'd0, pc_abits};
        state[I_PCSTS]:     hl_bits_advance = 6'd1;
        state[I_PCCL]:      hl_bits_advance = cl_width;
        state[I_PCLSYM]:    hl_bits_advance = len_single ? 6'd0 : (is_rep17 ? 6'd3 : 6'd2);
        state[I_ALIGN]:     hl_bits_align = pad_clear && (bits_offset != 3'd0);
        state[I_ENDALIGN]:  hl_bits_align = pad_clear && (bits_offset != 3'd0);
        default:     hl_bits_advance = 6'd0;
      endcase
    end
  end

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n || job_start) begin
      state <= (rst_n && job_start) ? S_WBITS : S_IDLE;
      hl_dec_valid <= 1'b0;
      hl_dec_tree <= 6'd0;
      hl_tbl_ce <= 1'b0;
      hl_tbl_we <= 1'b0;
      hl_tbl_sel <= 4'd0;
      hl_tbl_addr <= 8'd0;
      meta_start <= 1'b0;
      meta_raw <= 1'b0;
      meta_length <= 25'd0;
      meta_last <= 1'b0;
      stream_end <= 1'b0;
      error <= 1'b0;
      error_code <= 4'd0;
      cfg_nbltypes_l <= 7'd1;
      cfg_nbltypes_i <= 9'd1;
      cfg_nbltypes_d <= 9'd1;
      cfg_count_l <= 25'd0;
      cfg_count_i <= 25'd0;
      cfg_count_d <= 25'd0;
      cfg_context_modes <= 128'd0;
      cfg_one_tree <= 64'd0;
      cfg_npostfix <= 2'd0;
      cfg_ndirect <= 7'd0;
      cfg_window_size <= 15'd0;
    end else begin
      meta_start <= 1'b0;
      stream_end <= 1'b0;
      hl_tbl_ce <= 1'b0;
      hl_tbl_we <= 1'b0;

      (* parallel_case *)
      case (1'b1)

        // STREAM AND META-BLOCK HEADERS
        state[I_WBITS]: begin
          if (bits_ready) begin
            if (!wbits_valid) begin
              error <= 1'b1;
              error_code <= E_WINDOW;
              state <= S_ERROR;
            end else begin
              cfg_window_size <= (15'd1 << wbits_value) - 15'd16;
              state <= S_HEADER;
            end
          end
        end

        state[I_HEADER]: begin
          if (bits_ready) begin
            is_last <= w[0];
            mnibbles <= header_mnibbles;
            meta_raw <= 1'b0;
            meta_last <= w[0];
            meta_length <= 25'd0;
            if (w[0] && w[1]) begin
              state <= S_HANDOVER;
            end else if (header_mnibbles == 2'd3) begin
              state <= S_MDHDR;
            end else begin
              state <= S_MLEN;
            end
          end
        end

        state[I_MLEN]: begin
          if (bits_ready) begin
            meta_length <= {1'b0, mlen_value} + 25'd1;
            meta_raw <= mlen_raw;
            if (mlen_exuberant) begin
              error <= 1'b1;
              error_code <= E_FORMAT;
              state <= S_ERROR;
            end else if (mlen_raw) begin
              align_raw <= 1'b1;
              state <= S_ALIGN;
            end else begin
              cat <= 2'd0;
              state <= S_NBLT;
            end
          end
        end

        state[I_MDHDR]: begin
          if (bits_ready) begin
            skip_left <= md_value;
            skip_any <= (w[2:1] != 2'd0);
            align_raw <= 1'b0;
            if (w[0] || md_exuberant) begin
              error <= 1'b1;
              error_code <= E_FORMAT;
              state <= S_ERROR;
            end else begin
              state <= S_ALIGN;
            end
          end
        end

        state[I_ALIGN]: begin
          if (bits_ready) begin
            if (!pad_clear) begin
              error <= 1'b1;
              error_code <= E_FORMAT;
              state <= S_ERROR;
            end else if (align_raw) begin
              state <= S_HANDOVER;
            end else begin
              state <= S_MDSKIP;
            end
          end
        end

        state[I_MDSKIP]: begin
          if (!skip_any) begin
            state <= is_last ? S_HANDOVER : S_HEADER;
          end else if (bits_ready) begin
            skip_left <= skip_left - 24'd4;
            skip_any <= (skip_left >= 24'd4);
          end
        end

        state[I_HANDOVER]: begin
          meta_start <= 1'b1;
          state <= S_WAITDONE;
        end

        state[I_WAITDONE]: begin
          if (meta_done) begin
            state <= meta_last ? S_ENDALIGN : S_HEADER;
          end
        end

        state[I_ENDALIGN]: begin
          if (bits_ready) begin
            if (!pad_clear) begin
              error <= 1'b1;
              error_code <= E_FORMAT;
              state <= S_ERROR;
            end else begin
              stream_end <= 1'b1;
              state <= S_FINISHED;
            end
          end
        end

        // BLOCK TYPES AND COUNTS
        state[I_NBLT]: begin
          if (bits_ready) begin
            if (cat == 2'd0) begin
              cfg_nbltypes_l <= vlc_value[6:0];
            end
            if (cat == 2'd1) begin
              cfg_nbltypes_i <= vlc_value;
            end
            if (cat == 2'd2) begin
              cfg_nbltypes_d <= vlc_value;
            end
            if ((cat == 2'd0) && vlc_above64) begin
              error <= 1'b1;
              error_code <= E_LTYPES;
              state <= S_ERROR;
            end else if ((cat == 2'd1) && vlc_above4) begin
              error <= 1'b1;
              error_code <= E_CTREES;
              state <= S_ERROR;
            end else if (w[0]) begin
              pc_tree <= 6'd40 + {4'd0, cat};
              pc_alpha <= {1'b0, vlc_value} + 10'd2;
              phase <= PH_BTYPE;
              state <= S_PCINIT;
            end else if (cat == 2'd2) begin
              state <= S_DISTPARAM;
            end else begin
              cat <= cat + 2'd1;
            end
          end
        end

        // The metadata skip count holds the extra bits until the add.
        state[I_BCEXTRA]: begin
          if (bits_ready) begin
            skip_left <= bc_extra;
            state <= S_BCADD;
          end
        end

        state[I_BCADD]: begin
          if (cat == 2'd0) begin
            cfg_count_l <= bc_offset + {1'b0, skip_left};
          end
          if (cat == 2'd1) begin
            cfg_count_i <= bc_offset + {1'b0, skip_left};
          end
          if (cat == 2'd2) begin
            cfg_count_d <= bc_offset + {1'b0, skip_left};
            state <= S_DISTPARAM;
          end else begin
            cat <= cat + 2'd1;
            state <= S_NBLT;
          end
        end

        state[I_DISTPARAM]: begin
          if (bits_ready) begin
            cfg_npostfix <= w[1:0];
            cfg_ndirect <= {3'd0, w[5:2]} << w[1:0];
            dist_alpha <= 10'd16 + ({6'd0, w[5:2]} << w[1:0]) + (10'd48 << w[1:0]);
            cfg_context_modes <= 128'd0;
            modes_left <= cfg_nbltypes_l;
            modes_chunk <= 2'd0;
            state <= S_MODES;
          end
        end

        state[I_MODES]: begin
          if (bits_ready) begin
            cfg_context_modes[32*modes_chunk +: 32] <= modes_bits;
            modes_chunk <= modes_chunk + 2'd1;
            if (modes_left <= 7'd16) begin
              cm_dist <= 1'b0;
              state <= S_NTREES;
            end else begin
              modes_left <= modes_left - 7'd16;
            end
          end
        end

        // CONTEXT MAPS
        state[I_NTREES]: begin
          if (bits_ready) begin
            cm_idx <= 13'd0;
            cm_zero <= !w[0];
            phase <= PH_CMAP;
            cm_run <= cm_dist ? {6'd0, cfg_nbltypes_d, 2'd0} : {4'd0, cfg_nbltypes_l, 6'd0};
            cm_remaining <= cm_dist ? {2'd0, cfg_nbltypes_d, 2'd0} : {cfg_nbltypes_l, 6'd0};
            cm_size <= cm_dist ? {2'd0, cfg_nbltypes_d, 2'd0} : {cfg_nbltypes_l, 6'd0};
            out_sel_q <= cm_dest_sel;
            out_addr_q <= cm_dist ? SCRATCH_ROW : 8'd0;
            if (!cm_dist) begin
              ntrees_l <= vlc_value[5:0];
              cfg_one_tree <= 64'd0;
              one_tree_raw <= 64'd0;
            end else begin
              ntrees_d <= vlc_value[2:0];
            end
            if (!cm_dist && vlc_above32) begin
              error <= 1'b1;
              error_code <= E_LTREES;
              state <= S_ERROR;
            end else if (cm_dist && vlc_above4) begin
              error <= 1'b1;
              error_code <= E_DTREES;
              state <= S_ERROR;
            end else if (!w[0]) begin
              state <= S_CMRUN;
            end else begin
              state <= S_CMRLE;
            end
          end
        end

        state[I_CMRLE]: begin
          if (bits_ready) begin
            rlemax <= w[0] ? {1'b0, w[4:1]} + 5'd1 : 5'd0;
            pc_tree <= 6'd47;
            pc_alpha <= {4'd0, cm_ntrees} + (w[0] ? {5'd0, w[4:1]} + 10'd1 : 10'd0);
            phase <= PH_CMAP;
            state <= S_PCINIT;
          end
        end

        state[I_CMSYM]: begin
          cm_left <= 13'd1;
          cm_step <= 5'd1;
          cm_mask <= cm_single_mask;
          cm_fill <= (cm_pos == 4'd15);
          cm_last <= (cm_remaining == 13'd1);
          cm_more <= 1'b0;
          if (dec_sym[5:0] == 6'd0) begin
            cm_r <= 5'd0;
            cm_x <= mtf[0];
            state <= S_CMEMIT;
          end else if (cm_sym_is_value) begin
            cm_r <= cm_sym_value;
            cm_x <= mtf[cm_sym_value];
            state <= S_CMEMIT;
          end else begin
            state <= S_CMEXTRA;
          end
        end

        state[I_CMEXTRA]: begin
          if (bits_ready) begin
            cm_run <= cm_run_value;
            state <= S_CMRUN;
          end
        end

        state[I_CMRUN]: begin
          cm_left <= cm_run[12:0];
          cm_step <= cm_run_step;
          cm_mask <= cm_run_mask;
          cm_fill <= cm_run_fills;
          cm_more <= (cm_run > {12'd0, cm_room});
          cm_to_end <= (cm_run == {4'd0, cm_remaining});
          cm_last <= (cm_run == {4'd0, cm_remaining}) && (cm_run <= {12'd0, cm_room});
          cm_r <= 5'd0;
          cm_x <= cm_zero ? 5'd0 : mtf[0];
          if (cm_run > {4'd0, cm_remaining}) begin
            error <= 1'b1;
            error_code <= E_FORMAT;
            state <= S_ERROR;
          end else begin
            state <= S_CMEMIT;
          end
        end

        state[I_CMEMIT]: begin
          cm_idx <= cm_idx + {8'd0, cm_step};
          cm_remaining <= cm_remaining - {8'd0, cm_step};
          cm_left <= cm_left_next;
          cm_step <= cm_next_step;
          cm_mask <= cm_next_mask;
          cm_fill <= cm_next_fills;
          cm_more <= (cm_left_next > 13'd16);
          cm_last <= cm_to_end && (cm_left_next <= 13'd16);
          if (!cm_dist) begin
            if (cm_type_first) begin
              cm_first_x <= cm_x;
              cm_first_r <= cm_r;
            end
            cm_eq_x <= cm_eq_x_next;
            cm_eq_r <= cm_eq_r_next;
            if (cm_type_end) begin
              cfg_one_tree[cm_idx[11:6]] <= cm_eq_x_next;
              one_tree_raw[cm_idx[11:6]] <= cm_eq_r_next;
            end
          end
          if (cm_row_end) begin
            cm_row <= cm_idx[11:4];
            out_addr_q <= out_addr_q + 8'd1;
            hl_tbl_ce <= 1'b1;
            hl_tbl_we <= 1'b1;
            hl_tbl_sel <= out_sel_q;
            hl_tbl_addr <= out_addr_q;
          end
          if (cm_row_end && !cm_zero) begin
            state <= S_CMRAW;
          end else if (cm_more) begin
            state <= S_CMEMIT;
          end else if (cm_last) begin
            state <= cm_zero ? S_NEXT : S_CMIMTF;
          end else begin
            hl_dec_tree <= 6'd47;
            hl_dec_valid <= !cm_row_end;
            dec_ret <= 2'd0;
            state <= S_DECREQ;
          end
        end

        state[I_CMRAW]: begin
          hl_tbl_ce <= 1'b1;
          hl_tbl_we <= 1'b1;
          hl_tbl_sel <= cm_raw_sel;
          hl_tbl_addr <= cm_row;
          if (cm_left != 13'd0) begin
            state <= S_CMEMIT;
          end else if (cm_remaining == 13'd0) begin
            state <= S_CMIMTF;
          end else begin
            hl_dec_tree <= 6'd47;
            dec_ret <= 2'd0;
            state <= S_DECREQ;
          end
        end

        state[I_CMIMTF]: begin
          if (bits_ready) begin
            cm_row <= 8'd0;
            out_addr_q <= cm_dist ? SCRATCH_ROW : 8'd0;
            if (w[0]) begin
              state <= S_NEXT;
            end else begin
              if (!cm_dist) begin
                cfg_one_tree <= one_tree_raw;
              end
              state <= S_CMCOPYRD;
            end
          end
        end

        // The map was stored after the inverse move-to-front transform, so a
        // map sent without it is copied back from its raw image.
        state[I_CMCOPYRD]: begin
          hl_tbl_ce <= 1'b1;
          hl_tbl_sel <= cm_raw_sel;
          hl_tbl_addr <= cm_row;
          state <= S_CMCOPYW;
        end

        state[I_CMCOPYW]: begin
          state <= S_CMCOPYWR;
        end

        state[I_CMCOPYWR]: begin
          hl_tbl_ce <= 1'b1;
          hl_tbl_we <= 1'b1;
          hl_tbl_sel <= out_sel_q;
          hl_tbl_addr <= out_addr_q;
          out_addr_q <= out_addr_q + 8'd1;
          cm_row <= cm_row + 8'd1;
          if ({1'b0, cm_row} + 9'd1 == cm_rows) begin
            state <= S_NEXT;
          end else begin
            state <= S_CMCOPYRD;
          end
        end

        // SYMBOL DECODE REQUEST
        // The request is raised only after any table access has finished,
        // because the symbol decoder owns the tables while it is pending.
        state[I_DECREQ]: begin
          if (!hl_dec_valid) begin
            hl_dec_valid <= 1'b1;
          end else if (hl_dec_ready) begin
            hl_dec_valid <= 1'b0;
            state <= S_DECWAIT;
          end
        end

        state[I_DECWAIT]: begin
          if (hl_dec_done) begin
            dec_sym <= hl_dec_symbol[5:0];
            dec_small <= (hl_dec_symbol[9:4] == 6'd0);
            dec_space <= dec_space_next;
            dec_space_end <= dec_space_next[16] || (dec_space_next == 17'd0);
            dec_map_value <= hl_dec_symbol[4:0] - rlemax;
            dec_map_is_value <= (hl_dec_symbol[5:0] > {1'b0, rlemax});
            state <= (dec_ret == 2'd0) ? S_CMSYM : ((dec_ret == 2'd1) ? S_BCEXTRA : S_PCLSYM);
          end
        end

        // PREFIX CODE HEADER
        state[I_PCINIT]: begin
          pc_abits <= alpha_bits;
          one_sym <= 1'b0;
          cl_build <= 1'b0;
          state <= S_PCHSKIP;
        end

        state[I_PCHSKIP]: begin
          if (bits_ready) begin
            nsym <= w[3:2];
            ssym_idx <= 2'd0;
            tree_select <= 1'b0;
            cl_idx <= {3'd0, w[1:0]};
            cl_space <= 7'd32;
            cl_num <= 5'd0;
            state <= (w[1:0] == 2'd1) ? S_PCSSYM : S_PCCL;
          end
        end

        state[I_PCSSYM]: begin
          if (bits_ready) begin
            ssym_idx <= ssym_idx + 2'd1;
            if (ssym_value >= pc_alpha) begin
              error <= 1'b1;
              error_code <= E_FORMAT;
              state <= S_ERROR;
            end else if (ssym_idx == nsym) begin
              state <= (nsym == 2'd3) ? S_PCSTS : S_PCSCHK;
            end
          end
        end

        state[I_PCSTS]: begin
          if (bits_ready) begin
            tree_select <= w[0];
            state <= S_PCSCHK;
          end
        end

        state[I_PCSCHK]: begin
          b_tree <= pc_tree;
          b_scan <= 1'b0;
          step <= 5'd0;
          acc <= 16'd0;
          sort_stage <= 2'd0;
          out_idx <= 10'd0;
          if (simple_repeat) begin
            error <= 1'b1;
            error_code <= E_FORMAT;
            state <= S_ERROR;
          end else if (nsym == 2'd0) begin
            one_sym <= 1'b1;
            one_val <= ssym[0];
            state <= S_BLIMITS;
          end else begin
            state <= S_PCSSORT;
          end
        end

        state[I_PCSSORT]: begin
          out_sel_q <= out_sel;
          out_addr_q <= out_base;
          out_wide_q <= out_wide;
          sort_stage <= sort_stage + 2'd1;
          if (sort_stage == 2'd2) begin
            state <= S_PCSROW;
          end
        end

        state[I_PCSROW]: begin
          out_idx <= out_idx + 10'd1;
          if (out_idx[1:0] == nsym) begin
            hl_tbl_ce <= 1'b1;
            hl_tbl_we <= 1'b1;
            hl_tbl_sel <= out_sel_q;
            hl_tbl_addr <= out_addr_q;
            state <= S_BLIMITS;
          end
        end

        // CODE-LENGTH CODE
        state[I_PCCL]: begin
          if (bits_ready) begin
            cl_idx <= cl_idx + 5'd1;
            cl_space <= cl_space_next;
            if (cl_value != 3'd0) begin
              cl_num <= cl_num + 5'd1;
              cl_last <= cl_symbol;
            end
            if (cl_stop) begin
              state <= S_PCCLEND;
            end
          end
        end

        // A code-length code with one used length is a one-symbol code that
        // reads no bits. RFC 7932, section 3.5, asks for a complete code only
        // when two or more lengths are used.
        state[I_PCCLEND]: begin
          b_tree <= 6'd46;
          cl_build <= 1'b1;
          step <= 5'd0;
          acc <= 16'd0;
          one_val <= {5'd0, cl_last};
          if ((cl_num != 5'd1) && (cl_space != 7'd0)) begin
            error <= 1'b1;
            error_code <= E_FORMAT;
            state <= S_ERROR;
          end else if (cl_num == 5'd1) begin
            one_sym <= 1'b1;
            b_scan <= 1'b0;
            state <= S_BLIMITS;
          end else begin
            b_scan <= 1'b1;
            hl_tbl_ce <= 1'b1;
            hl_tbl_we <= 1'b1;
            hl_tbl_sel <= M_CDS3;
            hl_tbl_addr <= SCRATCH_ROW;
            state <= S_BLIMITS;
          end
        end

        // CODE LENGTHS
        state[I_PCLINIT]: begin
          cl_build <= 1'b0;
          one_sym <= 1'b0;
          sym_pos <= 10'd0;
          scan_addr <= SCRATCH_ROW;
          sym_left <= pc_alpha;
          space <= 17'd32768;
          prev_len <= 4'd8;
          rep <= 14'd0;
          rep_zero <= 1'b1;
          rep_len <= 4'd0;
          hl_dec_tree <= 6'd46;
          dec_ret <= 2'd2;
          state <= S_DECREQ;
        end

        state[I_PCLSYM]: begin
          if (!len_single && bits_ready) begin
            rep_len <= rep_new_len;
            rep_old <= rep_prior;
            rep_t <= rep_base;
          end
          if (len_single) begin
            rep <= 14'd0;
            rep_zero <= 1'b1;
            if (len_value != 4'd0) begin
              prev_len <= len_value;
            end
            space <= dec_space;
            sym_pos <= sym_pos + 10'd1;
            sym_left <= sym_left - 10'd1;
            if (len_pos == 5'd31) begin
              scan_addr <= scan_addr + 8'd1;
              hl_tbl_ce <= 1'b1;
              hl_tbl_we <= 1'b1;
              hl_tbl_sel <= M_CDS3;
              hl_tbl_addr <= scan_addr;
            end
            hl_dec_tree <= 6'd46;
            dec_ret <= 2'd2;
            if (len_end) begin
              state <= S_PCLEND;
            end else begin
              hl_dec_valid <= (len_pos != 5'd31);
              state <= S_DECREQ;
            end
          end else if (bits_ready) begin
            state <= S_PCLREP;
          end
        end

        state[I_PCLREP]: begin
          rep <= rep_t + 14'd3;
          rep_less2 <= rep_t + 14'd1;
          rep_zero <= 1'b0;
          emit_left <= rep_added[9:0];
          emit_over <= (rep_added[13:10] != 4'd0);
          emit_len <= rep_len;
          emit_nonzero <= (rep_len != 4'd0);
          state <= S_PCLEMIT;
        end

        state[I_PCLEMIT]: begin
          sym_pos <= sym_pos + emit_step;
          sym_left <= sym_left - emit_step;
          emit_left <= emit_left - emit_step;
          space <= emit_space_next;
          if (emit_row_full) begin
            scan_addr <= scan_addr + 8'd1;
            hl_tbl_ce <= 1'b1;
            hl_tbl_we <= 1'b1;
            hl_tbl_sel <= M_CDS3;
            hl_tbl_addr <= scan_addr;
          end
          if (emit_over || (emit_left > sym_left)) begin
            error <= 1'b1;
            error_code <= E_FORMAT;
            state <= S_ERROR;
          end else if (emit_done) begin
            state <= S_PCLCHK;
          end
        end

        state[I_PCLCHK]: begin
          hl_dec_tree <= 6'd46;
          dec_ret <= 2'd2;
          if (space[16] || (space == 17'd0) || (sym_left == 10'd0)) begin
            state <= S_PCLEND;
          end else begin
            hl_dec_valid <= 1'b1;
            state <= S_DECREQ;
          end
        end

        state[I_PCLEND]: begin
          b_tree <= pc_tree;
          b_scan <= 1'b1;
          step <= 5'd0;
          acc <= 16'd0;
          if (space != 17'd0) begin
            error <= 1'b1;
            error_code <= E_FORMAT;
            state <= S_ERROR;
          end else begin
            if (len_pos != 5'd0) begin
              hl_tbl_ce <= 1'b1;
              hl_tbl_we <= 1'b1;
              hl_tbl_sel <= M_CDS3;
              hl_tbl_addr <= scan_addr;
            end
            state <= S_BLIMITS;
          end
        end

        // LIMITS AND BASES ROWS
        state[I_BLIMITS]: begin
          step <= step + 5'd1;
          term <= limit_term;
          term_second <= limit_term_second;
          if (step != 5'd0) begin
            acc <= limit_high;
          end
          if (step == 5'd8) begin
            hl_tbl_ce <= 1'b1;
            hl_tbl_we <= 1'b1;
            hl_tbl_sel <= M_LIMITS;
            hl_tbl_addr <= {2'd0, b_tree};
            step <= 5'd0;
            base_acc <= 10'd0;
            state <= S_BBASES;
          end
        end

        state[I_BBASES]: begin
          step <= step + 5'd1;
          base_acc <= base_next;
          if (step == 5'd7) begin
            hl_tbl_ce <= 1'b1;
            hl_tbl_we <= 1'b1;
            hl_tbl_sel <= M_BASES;
            hl_tbl_addr <= {2'd0, b_tree};
            b_len <= 5'd1;
            out_idx <= 10'd0;
            out_sel_q <= out_sel;
            out_addr_q <= out_base;
            out_wide_q <= out_wide;
            if (b_scan) begin
              state <= S_BNEXTLEN;
            end else begin
              state <= cl_build ? S_PCLINIT : S_NEXT;
            end
          end
        end

        // SYMBOL TABLE IN CANONICAL ORDER
        state[I_BNEXTLEN]: begin
          b_row <= 5'd0;
          scan_addr <= SCRATCH_ROW;
          len_left <= count_head;
          if (b_len == 5'd16) begin
            state <= S_BFLUSH;
          end else if (count_head == 10'd0) begin
            b_len <= b_len + (skip_two ? 5'd2 : 5'd1);
          end else begin
            state <= S_BREAD;
          end
        end

        state[I_BREAD]: begin
          scan_addr <= scan_addr + 8'd1;
          hl_tbl_ce <= 1'b1;
          hl_tbl_sel <= M_CDS3;
          hl_tbl_addr <= scan_addr;
          state <= S_BWAIT;
        end

        state[I_BWAIT]: begin
          state <= S_BCAP;
        end

        // The next row is read on speculation at every capture. Its data is
        // used when the current row gives at most one symbol and is read
        // again otherwise.
        state[I_BCAP]: begin
          match <= scan_match;
          match_first <= scan_first;
          group_any <= scan_group_any;
          group_many <= scan_group_many;
          match_any <= (scan_match != 32'd0);
          match_fresh <= 1'b1;
          hl_tbl_ce <= 1'b1;
          hl_tbl_sel <= M_CDS3;
          hl_tbl_addr <= scan_addr;
          state <= S_BEMIT;
        end

        state[I_BEMIT]: begin
          match_fresh <= 1'b0;
          if (!match_any) begin
            b_row <= b_row + 5'd1;
            scan_addr <= scan_addr + 8'd1;
            state <= S_BCAP;
          end else begin
            match <= match_rest;
            match_first <= rest_first;
            match_single <= rest_single;
          match_any <= !row_single;
            out_idx <= out_idx + 10'd1;
            len_left <= len_left - 10'd1;
            if (out_row_full) begin
              out_addr_q <= out_addr_q + 8'd1;
              hl_tbl_ce <= 1'b1;
              hl_tbl_we <= 1'b1;
              hl_tbl_sel <= out_sel_q;
              hl_tbl_addr <= out_addr_q;
            end
            if (len_left == 10'd1) begin
              b_len <= b_len + 5'd1;
              state <= S_BNEXTLEN;
            end else if (row_single) begin
              b_row <= b_row + 5'd1;
              if (match_fresh) begin
                scan_addr <= scan_addr + 8'd1;
                state <= S_BCAP;
              end else if (out_row_full) begin
                state <= S_BREAD;
              end else begin
                scan_addr <= scan_addr + 8'd1;
                hl_tbl_ce <= 1'b1;
                hl_tbl_sel <= M_CDS3;
                hl_tbl_addr <= scan_addr;
                state <= S_BWAIT;
              end
            end
          end
        end

        state[I_BFLUSH]: begin
          if (out_row_open) begin
            hl_tbl_ce <= 1'b1;
            hl_tbl_we <= 1'b1;
            hl_tbl_sel <= out_sel_q;
            hl_tbl_addr <= out_addr_q;
          end
          state <= cl_build ? S_PCLINIT : S_NEXT;
        end

        // NEXT CODE
        state[I_NEXT]: begin
          case (phase)
            PH_BTYPE: begin
              pc_tree <= 6'd43 + {4'd0, cat};
              pc_alpha <= 10'd26;
              phase <= PH_BCOUNT;
              state <= S_PCINIT;
            end
            PH_BCOUNT: begin
              hl_dec_tree <= 6'd43 + {4'd0, cat};
              dec_ret <= 2'd1;
              state <= S_DECREQ;
            end
            PH_CMAP: begin
              if (cm_remaining == 13'd0) begin
                if (!cm_dist) begin
                  cm_dist <= 1'b1;
                  state <= S_NTREES;
                end else begin
                  tree_idx <= 5'd0;
                  pc_tree <= 6'd0;
                  pc_alpha <= 10'd256;
                  phase <= PH_LIT;
                  state <= S_PCINIT;
                end
              end else begin
                out_sel_q <= cm_dest_sel;
                out_addr_q <= cm_dist ? SCRATCH_ROW : 8'd0;
                hl_dec_tree <= 6'd47;
                dec_ret <= 2'd0;
                state <= S_DECREQ;
              end
            end
            PH_LIT: begin
              tree_idx <= tree_idx + 5'd1;
              if ({1'b0, tree_idx} + 6'd1 < ntrees_l) begin
                pc_tree <= {1'b0, tree_idx} + 6'd1;
                pc_alpha <= 10'd256;
              end else begin
                tree_idx <= 5'd0;
                pc_tree <= 6'd32;
                pc_alpha <= 10'd704;
                phase <= PH_CMD;
              end
              state <= S_PCINIT;
            end
            PH_CMD: begin
              tree_idx <= tree_idx + 5'd1;
              if ({4'd0, tree_idx} + 9'd1 < cfg_nbltypes_i) begin
                pc_tree <= 6'd33 + {1'b0, tree_idx};
                pc_alpha <= 10'd704;
              end else begin
                tree_idx <= 5'd0;
                pc_tree <= 6'd36;
                pc_alpha <= dist_alpha;
                phase <= PH_DIST;
              end
              state <= S_PCINIT;
            end
            default: begin
              tree_idx <= tree_idx + 5'd1;
              if ({1'b0, tree_idx} + 6'd1 < {3'd0, ntrees_d}) begin
                pc_tree <= 6'd37 + {1'b0, tree_idx};
                pc_alpha <= dist_alpha;
                state <= S_PCINIT;
              end else begin
                state <= S_HANDOVER;
              end
            end
          endcase
        end

        default: begin
          state <= state;
        end
      endcase
    end
  end

  // ROW LANE WRITES
  // Every partial write of the row register (code lengths, symbol entries and
  // context-map bytes) goes through a nibble mask. Each kind of write has its
  // own mask and value, selected by its state.
  wire       lane_cl = state[I_PCCL] && bits_ready;
  wire       lane_len = (state[I_PCLSYM] && len_single) || (state[I_PCLEMIT] && emit_nonzero);
  wire       lane_entry = state[I_PCSROW] || (state[I_BEMIT] && match_any);
  wire       lane_map = state[I_CMEMIT];
  wire [3:0] len_nibble = state[I_PCLSYM] ? len_value : emit_len;

  reg [31:0]  lane_mask;
  reg [127:0] lane_fill;
  always @* begin
    for (i = 0; i < 32; i = i + 1) begin
      lane_mask[i] = (lane_cl && (i[4:0] == cl_symbol))
                  || (lane_len && (i[4:0] == len_pos))
                  || (lane_entry && (out_wide_q ? (i[4:2] == out_idx[2:0]) : (i[4:1] == out_idx[3:0])))
                  || (lane_map && cm_mask[i / 2]);
    end
    lane_fill = ({128{lane_cl}} & {32{1'b0, cl_value}})
              | ({128{lane_len}} & {32{len_nibble}})
              | ({128{lane_entry && out_wide_q}} & {8{6'd0, entry_symbol}})
              | ({128{lane_entry && !out_wide_q}} & {16{entry_symbol[7:0]}})
              | ({128{lane_map}} & {16{3'd0, cm_x}});
  end

  // ROW REGISTER
  // Every source of the next row value has its own select, so each bit is a
  // flat and-or. A row being written is cleared at the edge that ends its
  // write cycle, so the next row starts from zero without a clear step.
  wire row_clear = state[I_PCINIT] || state[I_PCLINIT] || state[I_NTREES] || state[I_NEXT];
  wire row_shift = (state[I_BLIMITS] && (step != 5'd0)) || state[I_BBASES];
  wire row_from_raw = state[I_CMRAW];
  wire row_from_read = state[I_CMCOPYWR];
  wire row_keep = !(row_clear || row_shift || row_from_raw || row_from_read || hl_tbl_we);

  reg [31:0] shift_fields;
  always @* begin
    if (state[I_BLIMITS]) begin
      shift_fields = (step == 5'd8) ? {one_sym, 5'd0, one_sym ? one_val : 10'd0, limit_low} : {limit_high, limit_low};
    end else begin
      shift_fields = (step == 5'd7) ? {22'd0, base_acc} : {6'd0, base_high, 6'd0, base_acc};
    end
  end
  wire [255:0] row_shifted = {shift_fields, hl_tbl_we ? 224'd0 : wdata[255:32]};

  reg [255:0] wdata_next;
  always @* begin
    for (i = 0; i < 128; i = i + 1) begin
      wdata_next[i] = (row_shift && row_shifted[i])
                    || (row_from_raw && raw_row[i])
                    || (row_from_read && hl_tbl_rdata[i])
                    || (lane_mask[i / 4] && lane_fill[i])
                    || (row_keep && !lane_mask[i / 4] && wdata[i]);
    end
    for (i = 128; i < 256; i = i + 1) begin
      wdata_next[i] = (row_shift && row_shifted[i]) || (row_keep && wdata[i]);
    end
  end

  always @(posedge clk) begin
    wdata <= wdata_next;
  end

  // RAW CONTEXT MAP ROW
  always @(posedge clk) begin
    (* parallel_case *)
    case (1'b1)
      state[I_NTREES], state[I_CMRAW]: begin
        raw_row <= 128'd0;
      end
      state[I_CMEMIT]: begin
        for (i = 0; i < 16; i = i + 1) begin
          if (cm_mask[i]) begin
            raw_row[8*i +: 8] <= {3'd0, cm_r};
          end
        end
      end
      default: begin
        raw_row <= raw_row;
      end
    endcase
  end

  // MOVE-TO-FRONT LIST
  always @(posedge clk) begin
    if (state[I_CMRLE]) begin
      for (i = 0; i < 32; i = i + 1) begin
        mtf[i] <= i[4:0];
      end
    end else if (state[I_CMSYM] && cm_sym_is_value) begin
      mtf[0] <= mtf[cm_sym_value];
      for (i = 1; i < 32; i = i + 1) begin
        if (i <= cm_sym_value) begin
          mtf[i] <= mtf[i-1];
        end
      end
    end
  end

  // LENGTH COUNTS
  wire       count_cl = state[I_PCCL] && bits_ready && (cl_value != 3'd0);
  wire       count_len = lane_len && (len_nibble != 4'd0);

  wire count_clear = state[I_PCINIT] || state[I_PCLINIT] || state[I_PCSCHK]
                   || (state[I_PCCLEND] && (cl_num == 5'd1));
  wire count_skip = state[I_BNEXTLEN] && (b_len != 5'd16) && (count_head == 10'd0);
  wire count_rotate = (count_skip && !skip_two) || (state[I_BEMIT] && match_any && (len_left == 10'd1));
  wire count_rotate2 = (count_skip && skip_two) || (state[I_BLIMITS] && (step <= 5'd7)) || state[I_BBASES];

  // counts of the simple codes
  reg [29:0] simple_counts;
  always @* begin
    simple_counts = 30'd0;
    if (state[I_PCSCHK]) begin
      case ({tree_select, nsym})
        3'b001: simple_counts = {10'd0, 10'd0, 10'd2};
        3'b010: simple_counts = {10'd0, 10'd2, 10'd1};
        3'b011: simple_counts = {10'd0, 10'd4, 10'd0};
        3'b111: simple_counts = {10'd2, 10'd1, 10'd1};
        default: simple_counts = 30'd0;
      endcase
    end
  end

  reg [159:0] counts_next;
  reg         count_hit;
  always @* begin
    for (i = 0; i < 16; i = i + 1) begin
      count_hit = (i < 15) && ((count_cl && ({1'b0, cl_value} == i[3:0] + 4'd1)) || (count_len && (len_nibble == i[3:0] + 4'd1)));
      counts_next[10*i +: 10] = ({10{count_rotate}} & counts_rotated[10*i +: 10])
                              | ({10{count_rotate2}} & counts_rotated2[10*i +: 10])
                              | ({10{count_hit}} & (counts[10*i +: 10] + 10'd1))
                              | ({10{!(count_clear || count_rotate || count_rotate2 || count_hit)}} & counts[10*i +: 10]);
    end
    counts_next[29:0] = counts_next[29:0] | simple_counts;
  end

  always @(posedge clk) begin
    counts <= counts_next;
  end

  // SIMPLE CODE SYMBOLS
  // Entries past NSYM get length 15 so that sorting by length and symbol
  // moves them behind the real ones.
  reg [13:0] sort_key [0:3];
  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      sort_key[i] = {slen[i], ssym[i]};
    end
  end

  always @(posedge clk) begin
    (* parallel_case *)
    case (1'b1)
      state[I_PCSSYM]: begin
        if (bits_ready) begin
          ssym[ssym_idx] <= ssym_value;
        end
      end
      state[I_PCSCHK]: begin
        slen[0] <= 4'd1;
        slen[1] <= 4'd1;
        slen[2] <= 4'd15;
        slen[3] <= 4'd15;
        if (nsym == 2'd2) begin
          slen[2] <= 4'd2;
          slen[1] <= 4'd2;
        end
        if (nsym == 2'd3) begin
          slen[0] <= tree_select ? 4'd1 : 4'd2;
          slen[1] <= 4'd2;
          slen[2] <= tree_select ? 4'd3 : 4'd2;
          slen[3] <= tree_select ? 4'd3 : 4'd2;
        end
      end
      state[I_PCSSORT]: begin
        if (sort_stage == 2'd0) begin
          if (sort_key[0] > sort_key[1]) begin
            ssym[0] <= ssym[1];
            slen[0] <= slen[1];
            ssym[1] <= ssym[0];
            slen[1] <= slen[0];
          end
          if (sort_key[2] > sort_key[3]) begin
            ssym[2] <= ssym[3];
            slen[2] <= slen[3];
            ssym[3] <= ssym[2];
            slen[3] <= slen[2];
          end
        end else if (sort_stage == 2'd1) begin
          if (sort_key[0] > sort_key[2]) begin
            ssym[0] <= ssym[2];
            slen[0] <= slen[2];
            ssym[2] <= ssym[0];
            slen[2] <= slen[0];
          end
          if (sort_key[1] > sort_key[3]) begin
            ssym[1] <= ssym[3];
            slen[1] <= slen[3];
            ssym[3] <= ssym[1];
            slen[3] <= slen[1];
          end
        end else begin
          if (sort_key[1] > sort_key[2]) begin
            ssym[1] <= ssym[2];
            slen[1] <= slen[2];
            ssym[2] <= ssym[1];
            slen[2] <= slen[1];
          end
        end
      end
      default: begin
      end
    endcase
  end

endmodule
