// Output packer that merges each chunk into a ring of the last four output lines.
module bdec_output_packer (
  input  wire                    clk,
  input  wire                    rst_n,
  input  wire                    clear,

  input  wire                    chunk_valid,
  input  wire [4:0]              chunk_count,
  input  wire [13:0]             chunk_position,  // output byte of chunk byte 0, modulo 16 KB
  input  wire                    chunk_report,
  input  wire                    chunk_end,
  input  wire                    close,           // job stopped and no chunk in flight
  input  wire [127:0]            chunk_lanes,     // chunk byte j in lane (chunk_position + j) mod 16
  input  wire                    chunk_completes, // the chunk finishes its line
  input  wire [3:0]              line_select,     // one-hot chunk_position[5:4]
  input  wire [3:0]              spill_select,    // one-hot chunk_position[5:4] + 1
  input  wire [15:0]             line_lanes,      // lanes written in the chunk's first line
  input  wire [15:0]             spill_lanes,     // lanes written in the next line
  input  wire [15:0]             last_lane,       // one-hot lane of the chunk's last byte
  input  wire [15:0]             before_lane,     // one-hot lane of the byte before it

  output wire                    line_push,
  output wire [9:0]              line_number,
  output wire [127:0]            line_data,       // the line that holds chunk_position

  output wire [511:0]            recent,          // byte x of the output in bits 8(x mod 64)+7:8(x mod 64)

  output reg                     end_seen,
  output reg                     end_partial,     // the last line is unfinished
  output reg  [3:0]              end_keep,        // bytes in the unfinished last line
  output reg                     any_output,

  output reg                     ctx_report_valid,
  output reg  [7:0]              ctx_report_p1,
  output reg  [7:0]              ctx_report_p2
);

  reg [511:0] ring;

  wire [3:0] offset = chunk_position[3:0];

  // MERGE INTO RING
  // Lane masks and slot selects arrive decoded, so the merge is one level.
  reg [511:0] ring_next;
  reg [127:0] ring_line;
  reg [127:0] line_read;
  integer lane;
  integer slot;

  always @(*) begin
    ring_line = 128'd0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      ring_line = ring_line | (ring[128*slot +: 128] & {128{line_select[slot]}});
      for (lane = 0; lane < 16; lane = lane + 1) begin
        if ((line_select[slot] && line_lanes[lane]) || (spill_select[slot] && spill_lanes[lane])) begin
          ring_next[128*slot + 8*lane +: 8] = chunk_lanes[8*lane +: 8];
        end else begin
          ring_next[128*slot + 8*lane +: 8] = ring[128*slot + 8*lane +: 8];
        end
      end
    end
    for (lane = 0; lane < 16; lane = lane + 1) begin
      line_read[8*lane +: 8] = line_lanes[lane] ? chunk_lanes[8*lane +: 8] : ring_line[8*lane +: 8];
    end
  end

  // The ring needs no reset, because a copy never reaches before the
  // first output byte and the last beat masks unused bytes.
  always @(posedge clk) begin
    ring <= ring_next;
  end

  // LAST TWO BYTES
  reg [7:0] last_byte;
  reg [7:0] before_byte;

  always @(*) begin
    last_byte = 8'd0;
    before_byte = 8'd0;
    for (lane = 0; lane < 16; lane = lane + 1) begin
      last_byte = last_byte | (chunk_lanes[8*lane +: 8] & {8{last_lane[lane]}});
      before_byte = before_byte | (chunk_lanes[8*lane +: 8] & {8{before_lane[lane]}});
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      ctx_report_p1 <= 8'd0;
      ctx_report_p2 <= 8'd0;
    end else if (chunk_valid && chunk_count >= 5'd2) begin
      ctx_report_p1 <= last_byte;
      ctx_report_p2 <= before_byte;
    end else if (chunk_valid && chunk_count == 5'd1) begin
      ctx_report_p1 <= last_byte;
      ctx_report_p2 <= ctx_report_p1;
    end
  end

  // END AND REPORTS
  always @(posedge clk) begin
    if (!rst_n || clear) begin
      end_seen <= 1'b0;
      end_partial <= 1'b0;
      end_keep <= 4'd0;
      any_output <= 1'b0;
      ctx_report_valid <= 1'b0;
    end else begin
      ctx_report_valid <= chunk_valid & chunk_report;
      if (chunk_valid && chunk_count != 5'd0) begin
        any_output <= 1'b1;
      end
      if (chunk_valid && chunk_end) begin
        end_seen <= 1'b1;
        end_partial <= (offset != 4'd0);
        end_keep <= offset;
      end else if (close && !end_seen) begin
        // A stopped job ends on an empty TLAST beat, so the open line is
        // dropped rather than sent short.
        end_seen <= 1'b1;
        end_partial <= 1'b1;
        end_keep <= 4'd0;
      end
    end
  end

  assign line_push = chunk_valid && chunk_completes;
  assign line_number = chunk_position[13:4];
  assign line_data = line_read;
  assign recent = ring_next;

endmodule
