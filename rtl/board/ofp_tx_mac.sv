// RGMII transmit framing: preamble, padding, FCS, gap, PAUSE frames and discard without link.
module ofp_tx_mac #(
  parameter logic [47:0] STATION = 48'h02_00_00_00_00_00,   // source address of our PAUSE frames
  parameter int REFRESH_CYCLES = 2**21                       // XOFF resent every 16.8 ms while held
) (
  input  logic        clk,              // clk_tx
  input  logic        rst,

  input  logic        link_up,
  input  logic        paused,           // partner's PAUSE in force
  input  logic        xoff_want,        // our receive FIFO asks for XOFF

  input  logic        frame_ready,
  output logic        rd_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] rd_word,          // three clocks after rd_en, bit 32 is spare
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        frame_done,

  output logic        tx_en,
  output logic [7:0]  tx_byte,
  output logic        xoff_sent,

  output logic        sent_frame,
  output logic        sent_pause,
  output logic        discarded_frame
);

  localparam int MIN_PAYLOAD = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {
    IDLE,
    PREAMBLE,
    DATA,
    PAD,
    FCS,
    GAP,
    DISCARD
  } state_e;

  // Bytes leave the state machine tagged with their kind. The second stage
  // runs the CRC on data bytes and replaces FCS slots with the CRC.
  typedef enum logic [1:0] {
    KIND_IDLE,
    KIND_START,                         // preamble and SFD, CRC reset
    KIND_DATA,
    KIND_FCS
  } kind_e;

  state_e      state;
  kind_e       kind;
  logic [7:0]  next_byte;
  logic [1:0]  fcs_index;

  logic [4:0]  pause_index;             // PAUSE byte after the one in pause_next, saturating
  logic [7:0]  pause_next;
  logic [5:0]  pad_left;                // bytes still needed to reach the minimum payload
  logic [3:0]  step;
  logic        preamble_end;            // step 7 of the preamble, registered to keep it off the word load
  logic        last_frame, last_pause;  // last FCS byte chosen
  logic [31:0] word;
  logic        word_last;
  logic        word_take;               // rd_word is loaded into word on this clock
  logic [1:0]  word_left;               // bytes of the word after this one
  logic [1:0]  word_index;
  logic        from_pause;
  logic [15:0] quanta;
  logic [1:0]  discard_wait;
  logic [$clog2(REFRESH_CYCLES+1)-1:0] refresh_count;
  logic        refresh_due, xoff_due, xon_due;
  logic        go_discard, go_pause, go_frame;

  assign xoff_due = xoff_want && (!xoff_sent || refresh_due);
  assign xon_due = !xoff_want && xoff_sent;

  // PAUSE FRAME BYTES
  function automatic logic [7:0] pause_byte(input logic [4:0] index, input logic [15:0] value);
    case (index)
      5'd0:  return 8'h01;
      5'd1:  return 8'h80;
      5'd2:  return 8'hC2;
      5'd3:  return 8'h00;
      5'd4:  return 8'h00;
      5'd5:  return 8'h01;
      5'd6:  return STATION[47:40];
      5'd7:  return STATION[39:32];
      5'd8:  return STATION[31:24];
      5'd9:  return STATION[23:16];
      5'd10: return STATION[15:8];
      5'd11: return STATION[7:0];
      5'd12: return 8'h88;
      5'd13: return 8'h08;
      5'd14: return 8'h00;
      5'd15: return 8'h01;
      5'd16: return value[15:8];
      5'd17: return value[7:0];
      default: return 8'h00;
    endcase
  endfunction

  // FRAMING
  always_ff @(posedge clk)
    if (rst) begin
      state <= IDLE;
      kind <= KIND_IDLE;
      rd_en <= 1'b0;
      frame_done <= 1'b0;
      xoff_sent <= 1'b0;
      refresh_count <= '0;
      refresh_due <= 1'b0;
      go_discard <= 1'b0;
      go_pause <= 1'b0;
      go_frame <= 1'b0;
      word_take <= 1'b0;
      last_frame <= 1'b0;
      last_pause <= 1'b0;
      discarded_frame <= 1'b0;
    end else begin
      rd_en <= 1'b0;
      frame_done <= 1'b0;
      last_frame <= 1'b0;
      last_pause <= 1'b0;
      discarded_frame <= 1'b0;

      if (xoff_sent && !refresh_due) refresh_count <= refresh_count + 1'b1;
      refresh_due <= refresh_count == REFRESH_CYCLES[$bits(refresh_count)-1:0];

      // The next frame is chosen from flags registered one clock ahead. They
      // settle during the gap, which every frame and discard ends with.
      go_discard <= !link_up && frame_ready;
      go_pause <= link_up && (xoff_due || xon_due);
      go_frame <= link_up && !(xoff_due || xon_due) && frame_ready && !paused;

      // The word load is decided a clock ahead, so the word register's clock
      // enable is one flop that can sit beside it, whatever the reset and
      // state decode cost. The loads are those of the PREAMBLE and DATA
      // states below, one clock early.
      word_take <= (state == PREAMBLE && step == 4'd6)
                   || (!from_pause && word_take && rd_word[34:33] == 2'd1 && !rd_word[35])
                   || (state == DATA && !from_pause && word_left == 2'd1 && !word_last);

      case (state)
        // NEXT FRAME
        // Our own PAUSE goes ahead of data and is sent even while the partner
        // holds us. Without link, stored frames are read and dropped so that
        // the core's buffer keeps draining.
        IDLE: begin
          kind <= KIND_IDLE;
          step <= 4'd0;
          preamble_end <= 1'b0;
          pause_index <= 5'd1;
          pause_next <= pause_byte(5'd0, quanta);
          pad_left <= 6'(MIN_PAYLOAD);
          if (!link_up) xoff_sent <= 1'b0;
          if (go_discard) begin
            rd_en <= 1'b1;
            discard_wait <= 2'd3;
            state <= DISCARD;
          end else if (go_pause) begin
            from_pause <= 1'b1;
            quanta <= xoff_want ? 16'hFFFF : 16'h0000;
            xoff_sent <= xoff_want;
            refresh_count <= '0;
            refresh_due <= 1'b0;
            go_pause <= 1'b0;
            state <= PREAMBLE;
          end else if (go_frame) begin
            from_pause <= 1'b0;
            rd_en <= 1'b1;
            go_frame <= 1'b0;
            state <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          kind <= KIND_START;
          next_byte <= preamble_end ? 8'hD5 : 8'h55;
          step <= step + 1'b1;
          preamble_end <= step == 4'd6;
          if (preamble_end) begin
            step <= 4'd0;
            word_left <= rd_word[34:33] - 2'd1;
            word_index <= 2'd0;
            if (!from_pause && !rd_word[35]) rd_en <= 1'b1;
            state <= DATA;
          end
        end

        // PAYLOAD
        // The next word is read when the one before it is taken, four bytes
        // ahead of its use, which covers the three clocks of read latency.
        DATA: begin
          kind <= KIND_DATA;
          if (pad_left != '0) pad_left <= pad_left - 1'b1;
          // The PAUSE byte is looked up a clock ahead, off the byte path.
          if (from_pause) begin
            next_byte <= pause_next;
            pause_next <= pause_byte(pause_index, quanta);
            if (pause_index != 5'd31) pause_index <= pause_index + 1'b1;
            if (pad_left == 6'd1) state <= FCS;
          end else begin
            next_byte <= word[31 - 8 * word_index -: 8];
            if (word_left == 2'd0) begin
              word_index <= 2'd0;
              if (word_last) begin
                if (pad_left > 6'd1) state <= PAD;
                else state <= FCS;
              end
              else begin
                word_left <= rd_word[34:33] - 2'd1;
                if (!rd_word[35]) rd_en <= 1'b1;
              end
            end else begin
              word_index <= word_index + 1'b1;
              word_left <= word_left - 1'b1;
            end
          end
        end

        PAD: begin
          kind <= KIND_DATA;
          next_byte <= 8'h00;
          pad_left <= pad_left - 1'b1;
          if (pad_left == 6'd1) state <= FCS;
        end

        FCS: begin
          kind <= KIND_FCS;
          fcs_index <= step[1:0];
          step <= step + 1'b1;
          if (step == 4'd3) begin
            step <= 4'd0;
            state <= GAP;
            frame_done <= !from_pause;
            last_frame <= !from_pause;
            last_pause <= from_pause;
          end
        end

        GAP: begin
          kind <= KIND_IDLE;
          step <= step + 1'b1;
          if (step == 4'(GAP_BYTES - 2)) state <= IDLE;
        end

        // DISCARD WITHOUT LINK
        // One word every fourth clock, since the last flag is seen only after
        // the read. The gap state follows, which gives the frame count time to
        // settle before the next decision.
        DISCARD:
          if (discard_wait != 2'd0) discard_wait <= discard_wait - 1'b1;
          else if (rd_word[35]) begin
            frame_done <= 1'b1;
            discarded_frame <= 1'b1;
            step <= 4'd0;
            state <= GAP;
          end else begin
            rd_en <= 1'b1;
            discard_wait <= 2'd3;
          end

        default: state <= IDLE;
      endcase
    end

  // WORD REGISTER
  always_ff @(posedge clk)
    if (word_take) begin
      word <= rd_word[31:0];
      word_last <= rd_word[35];
    end

  // CRC AND OUTPUT
  logic [31:0] crc, crc_next;

  ofp_crc32 crc32 (.crc, .data(next_byte), .next(crc_next));

  // A frame is counted with its last FCS byte in tx_byte, from where it reaches the pins whatever follows. Counted
  // when the byte was only chosen, a TX reset in the next clock cut the frame on the wire and still counted it.
  always_ff @(posedge clk)
    if (rst) begin
      tx_en <= 1'b0;
      tx_byte <= 8'h00;
      sent_frame <= 1'b0;
      sent_pause <= 1'b0;
    end else begin
      sent_frame <= last_frame;
      sent_pause <= last_pause;
      case (kind)
        KIND_START: crc <= 32'hFFFF_FFFF;
        KIND_DATA:  crc <= crc_next;
        default: ;
      endcase
      tx_en <= kind != KIND_IDLE;
      case (kind)
        KIND_IDLE: tx_byte <= 8'h00;
        KIND_FCS:  tx_byte <= ~crc[8 * fcs_index +: 8];
        default:   tx_byte <= next_byte;
      endcase
    end

endmodule
