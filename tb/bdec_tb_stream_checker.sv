module bdec_tb_stream_checker #(
  parameter string NAME = "stream"
) (
  input  wire         clk,
  input  wire [127:0] tdata,
  input  wire [15:0]  tkeep,
  input  wire         tlast,
  input  wire         tvalid,
  input  wire         tready,
  input  wire         withdraw_allowed,  // a flush or a reset may drop TVALID
  input  wire         restart            // a reset ends the packet without TLAST
);

  int      errors = 0;
  string   first_failure = "";
  realtime first_failure_time = 0;
  int      withdrawals = 0;
  int      beats = 0;
  int      packets = 0;
  bit      packet_start = 1'b1;   // the next beat opens a packet

  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("FAIL %0.3f ns, %s: %s", $realtime, NAME, message);
    end
    if (first_failure == "") begin
      first_failure = message;
      first_failure_time = $realtime;
    end
  endfunction

  initial begin : monitor
    bit waiting;
    bit allowed_before;
    logic [127:0] held_data;
    logic [15:0]  held_keep;
    logic         held_last;

    waiting = 1'b0;
    allowed_before = 1'b0;
    held_data = 128'h0;
    held_keep = 16'h0;
    held_last = 1'b0;

    forever begin
      @(negedge clk);

      // TVALID and the beat hold until TREADY
      if (waiting) begin
        if (!tvalid) begin
          if (withdraw_allowed || allowed_before) begin
            withdrawals++;
          end else begin
            fail("TVALID withdrawn before TREADY");
          end
        end else if (tdata != held_data || tkeep != held_keep || tlast != held_last) begin
          if (!(withdraw_allowed || allowed_before)) begin
            fail("beat changed before TREADY");
          end
        end
      end

      // byte enables
      if (tvalid) begin
        if ((tkeep & (tkeep + 16'd1)) != 16'h0) begin
          fail($sformatf("TKEEP 0x%04h is not contiguous from byte 0", tkeep));
        end
        if (!tlast && tkeep != 16'hffff) begin
          fail($sformatf("TKEEP 0x%04h on a beat without TLAST", tkeep));
        end
      end

      if (tvalid && tready) begin
        beats++;
        packet_start = tlast;
        if (tlast) begin
          packets++;
        end
      end
      if (restart) begin
        packet_start = 1'b1;
      end

      waiting = tvalid && !tready;
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
      allowed_before = withdraw_allowed;
    end
  end

endmodule
