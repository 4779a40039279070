// Input register, class decode and completion realignment of received TLPs.
module rxtl_ingress
  import rxtl_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               rx_valid,
  output logic               rx_ready,
  input  logic [255:0]       rx_data,
  input  logic               rx_sop,
  input  logic               rx_eop,

  output logic               hq_wr_valid,
  output logic               hq_wr_nonposted,
  output logic [6:0]         hq_wr_index,
  output logic [127:0]       hq_wr_data,

  output logic               pb_wr_valid,
  output logic [8:0]         pb_wr_address,
  output logic [255:0]       pb_wr_data,

  output logic               arrive_valid,
  output logic               arrive_nonposted,
  output logic [15:0]        arrive_requester_id,

  output logic               lookup_valid,
  output logic [7:0]         lookup_tag,

  output logic               cpl_valid,
  output logic [7:0]         cpl_tag,
  output logic [6:0]         cpl_lower_address,
  output logic [9:0]         cpl_length_dw,
  output logic               cpl_has_data,
  output logic [2:0]         cpl_status,
  output logic               cpl_ep,
  output logic               cpl_ro,
  output logic               cpl_ido,
  output logic [15:0]        cpl_completer_id,
  output logic [7:0]         cpl_posted_count,

  input  logic [7:0]         ctx_slot,
  input  logic               ctx_drop,
  input  logic               ctx_finish,

  output logic [3:0]         line_valid,
  output logic [3:0][7:0]    line_row,
  output logic [3:0][255:0]  line_data,

  output logic               slot_done_valid,
  output logic [7:0]         slot_done_slot
);

  // RESET
  logic reset_q;

  // Kept apart from the other units' reset registers, so each unit has a reset tree of its own
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  assign rx_ready = !reset_q;

  // Scan enable has no use here, since this unit has no clock gate.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan_en;
  assign unused_scan_en = scan_en;
  /* verilator lint_on UNUSEDSIGNAL */

  // INPUT REGISTER
  logic         input_valid;
  logic         input_sop;
  logic         input_eop;
  logic [255:0] input_data;

  always_ff @(posedge clk) begin
    input_data <= rx_data;
    input_sop <= rx_sop;
    input_eop <= rx_eop;
    if (reset_q) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rx_valid;
    end
  end

  // HEADER FIELDS
  logic [1:0]  header_format;
  logic [4:0]  header_type;
  logic [9:0]  header_length;
  logic [4:0]  header_address_dw;
  logic        header_posted;
  logic        header_completion;
  logic        header_data;
  logic [10:0] header_payload_dw;

  assign header_format = input_data[30:29];
  assign header_type = input_data[28:24];
  assign header_length = input_data[9:0];
  assign header_address_dw = input_data[70:66];
  assign header_posted = (header_type[4:3] == 2'b10) || (header_type == 5'b00000 && header_format[1]);
  assign header_completion = (header_type[4:1] == 4'b0101);
  assign header_data = header_format[1];
  assign header_payload_dw = !header_data ? 11'd0 : (header_length == 10'd0) ? 11'd1024 : {1'b0, header_length};

  assign lookup_valid = input_valid && input_sop && header_completion;
  assign lookup_tag = input_data[79:72];

  // TLP PARAMETERS
  // Beat counts saturate at 15, which only an oversized TLP reaches.
  logic [8:0]  header_stored_sum;
  logic [3:0]  header_stored_beats;
  logic [11:0] header_last_position;
  logic [3:0]  header_last_beat;
  logic [4:0]  header_line_base;
  logic [2:0]  header_rotation;
  logic        header_skip_first;
  logic        header_tail_line;

  assign header_stored_sum = 9'(({1'b0, header_payload_dw} + (header_format[0] ? 12'd11 : 12'd10)) >> 3);
  assign header_stored_beats = !header_data ? 4'd0 : (header_stored_sum > 9'd15) ? 4'd15 : header_stored_sum[3:0];
  assign header_last_position = {1'b0, header_payload_dw} + 12'd2;
  assign header_last_beat = (header_last_position[11:3] > 9'd15) ? 4'd15 : header_last_position[6:3];
  assign header_line_base = header_address_dw - 5'd3;
  assign header_rotation = header_line_base[2:0];
  assign header_skip_first = (header_address_dw[2:0] < 3'd3);
  assign header_tail_line = ({1'b0, header_rotation} + {1'b0, header_last_position[2:0]}) >= 4'd8;

  // TLP TRACKING
  logic       tlp_active;
  logic       tlp_posted;
  logic       tlp_completion;
  logic       tlp_data;
  logic [3:0] tlp_beat;
  logic [3:0] tlp_stored_beats;
  logic [3:0] tlp_last_beat;
  logic [1:0] tlp_line_base;
  logic [2:0] tlp_rotation;
  logic       tlp_skip_first;
  logic       tlp_tail_line;

  logic       beat_live;
  logic       beat_posted;
  logic       beat_nonposted;
  logic       beat_completion;
  logic       beat_data;
  logic [3:0] beat_index;
  logic [3:0] beat_stored_beats;
  logic [3:0] beat_last_beat;
  logic [1:0] beat_line_base;
  logic [2:0] beat_rotation;
  logic       beat_skip_first;
  logic       beat_tail_line;

  assign beat_live = input_valid && (input_sop || tlp_active);
  assign beat_posted = input_sop ? header_posted : tlp_posted;
  assign beat_completion = input_sop ? header_completion : tlp_completion;
  assign beat_nonposted = !beat_posted && !beat_completion;
  assign beat_data = input_sop ? header_data : tlp_data;
  assign beat_index = input_sop ? 4'd0 : tlp_beat;
  assign beat_stored_beats = input_sop ? header_stored_beats : tlp_stored_beats;
  assign beat_last_beat = input_sop ? header_last_beat : tlp_last_beat;
  assign beat_line_base = input_sop ? header_line_base[4:3] : tlp_line_base;
  assign beat_rotation = input_sop ? header_rotation : tlp_rotation;
  assign beat_skip_first = input_sop ? header_skip_first : tlp_skip_first;
  assign beat_tail_line = input_sop ? header_tail_line : tlp_tail_line;

  always_ff @(posedge clk) begin
    if (input_valid && input_sop) begin
      tlp_posted <= header_posted;
      tlp_completion <= header_completion;
      tlp_data <= header_data;
      tlp_stored_beats <= header_stored_beats;
      tlp_last_beat <= header_last_beat;
      tlp_line_base <= header_line_base[4:3];
      tlp_rotation <= header_rotation;
      tlp_skip_first <= header_skip_first;
      tlp_tail_line <= header_tail_line;
    end
    if (reset_q) begin
      tlp_active <= 1'b0;
      tlp_beat <= 4'd0;
    end else if (beat_live) begin
      tlp_active <= !input_eop;
      tlp_beat <= (beat_index == 4'd15) ? 4'd15 : beat_index + 4'd1;
    end
  end

  // REQUEST DECODE
  logic       store_beat;
  logic       write_header;
  logic [8:0] posted_tail;
  logic [5:0] nonposted_tail;
  logic [6:0] posted_header_tail;
  logic [6:0] nonposted_header_tail;
  logic [7:0] posted_count;

  assign store_beat = beat_live && !beat_completion && beat_data && (beat_index < beat_stored_beats);
  assign write_header = beat_live && input_sop && !beat_completion;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      posted_tail <= 9'd0;
      nonposted_tail <= 6'd0;
      posted_header_tail <= 7'd0;
      nonposted_header_tail <= 7'd0;
      posted_count <= 8'd0;
    end else begin
      if (store_beat && beat_posted) begin
        posted_tail <= (posted_tail == 9'(POSTED_BEATS - 1)) ? 9'd0 : posted_tail + 9'd1;
      end
      if (store_beat && beat_nonposted) begin
        nonposted_tail <= nonposted_tail + 6'd1;
      end
      if (write_header && beat_posted) begin
        posted_header_tail <= posted_header_tail + 7'd1;
        posted_count <= posted_count + 8'd1;
      end
      if (write_header && beat_nonposted) begin
        nonposted_header_tail <= nonposted_header_tail + 7'd1;
      end
    end
  end

  // DECODE REGISTER
  // TD is cleared in every first beat, which also clears it in the header copy.
  // The realign path has its own copy of the beat, kept apart from the one that
  // drives the posted buffer and header queue, so each can sit near its load.
  logic [255:0] stage2_data;
  logic [255:0] realign_data;
  logic [7:0]   stage2_current_mask;
  logic         stage2_valid;
  logic         stage2_header;
  logic         stage2_final;
  logic         stage2_emit_first;
  logic         stage2_emit_second;
  logic [1:0]   stage2_line;
  logic [2:0]   stage2_rotation;
  logic         stage2_arrive;
  logic         stage2_arrive_nonposted;
  logic [15:0]  stage2_requester_id;
  logic [15:0]  tlp_requester_id;

  (* keep *) always_ff @(posedge clk) begin
    stage2_data <= {input_data[255:16], input_data[15] && !input_sop, input_data[14:0]};
  end

  (* keep *) always_ff @(posedge clk) begin
    realign_data <= {input_data[255:16], input_data[15] && !input_sop, input_data[14:0]};
  end

  // destination DWs at or above the rotation come from the current beat
  always_ff @(posedge clk) begin
    for (int x = 0; x < 8; x++) begin
      stage2_current_mask[x] <= (3'(x) >= beat_rotation);
    end
  end

  always_ff @(posedge clk) begin
    stage2_header <= input_sop;
    stage2_final <= beat_data ? (beat_index == beat_last_beat) || (input_eop && beat_index < beat_last_beat) : input_sop;
    stage2_emit_first <= beat_data && (beat_index <= beat_last_beat) && !(input_sop && beat_skip_first);
    stage2_emit_second <= beat_data && (beat_index == beat_last_beat) && beat_tail_line;
    stage2_line <= beat_line_base + beat_index[1:0];
    stage2_rotation <= beat_rotation;
    stage2_arrive_nonposted <= beat_nonposted;
    stage2_requester_id <= input_sop ? input_data[63:48] : tlp_requester_id;
    if (input_valid && input_sop) begin
      tlp_requester_id <= input_data[63:48];
    end
    if (reset_q) begin
      stage2_valid <= 1'b0;
      stage2_arrive <= 1'b0;
    end else begin
      stage2_valid <= beat_live && beat_completion;
      stage2_arrive <= beat_live && !beat_completion && input_eop;
    end
  end

  // HEADER QUEUE AND POSTED BUFFER WRITES
  always_ff @(posedge clk) begin
    hq_wr_nonposted <= beat_nonposted;
    hq_wr_index <= beat_posted ? posted_header_tail : nonposted_header_tail;
    pb_wr_address <= beat_posted ? posted_tail : {3'b111, nonposted_tail};
    if (reset_q) begin
      hq_wr_valid <= 1'b0;
      pb_wr_valid <= 1'b0;
    end else begin
      hq_wr_valid <= write_header;
      pb_wr_valid <= store_beat;
    end
  end

  assign hq_wr_data = stage2_data[127:0];
  assign pb_wr_data = stage2_data;

  // COMPLETION FIELDS
  // Kept apart from the equal bits of the decode register, which synthesis would
  // otherwise merge, so the tag table's inputs do not share flops with the 256-bit
  // posted buffer bus.
  (* keep *) always_ff @(posedge clk) begin
    cpl_tag <= input_data[79:72];
    cpl_lower_address <= input_data[70:64];
    cpl_length_dw <= header_length;
    cpl_has_data <= header_data;
    cpl_status <= input_data[47:45];
    cpl_ep <= input_data[14];
    cpl_ro <= input_data[13];
    cpl_ido <= input_data[18];
    cpl_completer_id <= input_data[63:48];
    cpl_posted_count <= posted_count;
    if (reset_q) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= lookup_valid;
    end
  end

  // REALIGN
  // Destination DW x of the line takes DW (x - rotation) of this beat, or of the
  // previous beat for x below the rotation.
  logic [255:0] rotated;
  logic [255:0] first_line;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      rotated[32*x +: 32] = realign_data[32*((x - int'(stage2_rotation)) & 7) +: 32];
    end
  end

  // REALIGN REGISTER
  // Lines are marked by line index here, so the bank steering after the tag table
  // answer is a rotation by the slot's low bits.
  logic         stage3_valid;
  logic         stage3_header;
  logic         stage3_final;
  logic         stage3_line_odd;
  logic [3:0]   stage3_line_mask;
  logic [255:0] stage3_first_line;
  logic [255:0] stage3_rotated;

  always_comb begin
    for (int x = 0; x < 8; x++) begin
      first_line[32*x +: 32] = stage2_current_mask[x] ? rotated[32*x +: 32] : stage3_rotated[32*x +: 32];
    end
  end

  always_ff @(posedge clk) begin
    stage3_header <= stage2_header;
    stage3_final <= stage2_final;
    stage3_line_odd <= stage2_line[0];
    for (int k = 0; k < 4; k++) begin
      stage3_line_mask[k] <= (stage2_emit_first && stage2_line == 2'(k))
                          || (stage2_emit_second && stage2_line + 2'd1 == 2'(k));
    end
    stage3_first_line <= first_line;
    if (stage2_valid) begin
      stage3_rotated <= rotated;
    end
    arrive_nonposted <= stage2_arrive_nonposted;
    arrive_requester_id <= stage2_requester_id;
    if (reset_q) begin
      stage3_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      arrive_valid <= stage2_arrive;
    end
  end

  // COMPLETION CONTEXT
  // The tag table answers in the header's realign cycle; later beats use the held copy.
  logic [7:0] held_slot;
  logic       held_drop;
  logic       held_finish;
  logic [7:0] use_slot;
  logic       use_drop;
  logic       use_finish;

  assign use_slot = stage3_header ? ctx_slot : held_slot;
  assign use_drop = stage3_header ? ctx_drop : held_drop;
  assign use_finish = stage3_header ? ctx_finish : held_finish;

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      held_slot <= use_slot;
      held_drop <= use_drop;
      held_finish <= use_finish;
    end
  end

  // LINES BY BANK
  // The second line always goes to the bank after the first, of the other parity,
  // so the data select needs only the low slot bit.
  logic swap;

  assign swap = stage3_line_odd ^ use_slot[0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      line_valid[bank] = stage3_valid && !use_drop && stage3_line_mask[2'(bank) - use_slot[1:0]];
      line_row[bank] = use_slot;
      line_data[bank] = (swap ^ bank[0]) ? stage3_rotated : stage3_first_line;
    end
  end

  // SLOT DONE
  // A dropped completion writes no line, so it reports at its header.
  assign slot_done_valid = stage3_valid && use_finish && (use_drop ? stage3_header : stage3_final);
  assign slot_done_slot = use_slot;

endmodule
