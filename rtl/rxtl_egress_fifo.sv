// Asynchronous egress FIFO from the lclk drain to the fclk fabric port.
module rxtl_egress_fifo
  import rxtl_pkg::*;
(
  input  logic               lclk,
  input  logic               lclk_rst,
  input  logic               fclk,
  input  logic               fclk_rst,
  input  logic               scan_en,

  input  logic               ef_wr_valid,
  input  logic               ef_wr_completion,
  input  logic [255:0]       ef_wr_data,
  input  logic               ef_wr_sop,
  input  logic               ef_wr_eop,
  output logic [1:0]         ef_wr_ready,
  output logic [1:0]         ef_sop_ready,

  output logic               eg_valid,
  input  logic               eg_ready,
  output logic [255:0]       eg_data,
  output logic               eg_sop,
  output logic               eg_eop
);

  localparam int TOKENS = 16;
  localparam int OUTPUT_ENTRIES = 3;

  // SHARED STORAGE
  // Written on lclk, read on fclk only for rows and tokens already published.
  logic        row_sop [64];
  logic        row_eop [64];
  logic        token_region [TOKENS];

  logic        macro_write;
  logic [5:0]  macro_write_row;
  logic        macro_read;
  logic [5:0]  macro_read_row;
  logic [255:0] macro_read_data;

  rxtl_rf_64x64 u_rf0 (
    .write_clk     (lclk),
    .write_enable  (macro_write),
    .write_address (macro_write_row),
    .write_data    (ef_wr_data[63:0]),
    .read_clk      (fclk),
    .read_enable   (macro_read),
    .read_address  (macro_read_row),
    .read_data     (macro_read_data[63:0])
  );

  rxtl_rf_64x64 u_rf1 (
    .write_clk     (lclk),
    .write_enable  (macro_write),
    .write_address (macro_write_row),
    .write_data    (ef_wr_data[127:64]),
    .read_clk      (fclk),
    .read_enable   (macro_read),
    .read_address  (macro_read_row),
    .read_data     (macro_read_data[127:64])
  );

  rxtl_rf_64x64 u_rf2 (
    .write_clk     (lclk),
    .write_enable  (macro_write),
    .write_address (macro_write_row),
    .write_data    (ef_wr_data[191:128]),
    .read_clk      (fclk),
    .read_enable   (macro_read),
    .read_address  (macro_read_row),
    .read_data     (macro_read_data[191:128])
  );

  rxtl_rf_64x64 u_rf3 (
    .write_clk     (lclk),
    .write_enable  (macro_write),
    .write_address (macro_write_row),
    .write_data    (ef_wr_data[255:192]),
    .read_clk      (fclk),
    .read_enable   (macro_read),
    .read_address  (macro_read_row),
    .read_data     (macro_read_data[255:192])
  );

  // LCLK WRITE SIDE
  logic        write_reset;
  logic        flush_seen;            // fclk side asks for a clear
  logic        flush_ack;
  logic [1:0]  region_open;           // a TLP is being written in the region
  logic [1:0]  region_drop;           // its remaining beats are dropped
  logic [3:0]  open_token [2];
  logic [5:0]  write_pointer [2];
  logic [5:0]  published_pointer [2];
  logic [4:0]  token_write;
  logic [4:0]  token_published;
  logic [4:0]  token_published_gray;
  logic        token_complete [TOKENS];
  logic [5:0]  token_end [TOKENS];

  logic [5:0]  read_gray_synced [2];
  logic [5:0]  read_pointer_synced [2];
  logic [4:0]  token_read_gray_synced;
  logic [4:0]  token_read_synced;

  logic        region;
  logic [1:0]  region_space;
  logic        token_space;
  logic [4:0]  tokens_used;
  logic        beat_accept;
  logic        beat_drop;
  logic        beat_write;
  logic [3:0]  eop_token;
  logic [5:0]  beat_end;
  logic        head_complete;
  logic        head_finishing;
  logic        publish;
  logic        publish_region;
  logic [5:0]  publish_end;
  logic [4:0]  token_published_next;

  logic        read_reset;
  logic        flush_request;         // ask the lclk side to clear
  logic        flush_release;         // wait for its acknowledge to drop
  logic [2:0]  flush_settle;
  logic        flush_ack_seen;
  logic [4:0]  token_published_synced;
  logic [4:0]  token_read;
  logic [4:0]  token_read_gray;
  logic [5:0]  read_pointer [2];
  logic [5:0]  read_gray [2];
  logic [5:0]  read_row;              // next row to read, region in bit 5
  logic        in_packet;
  logic [2:0]  in_flight;             // reads not yet taken on eg_
  logic        read_pending;
  logic        pending_sop;
  logic        pending_eop;

  logic        running;
  logic        token_ready;
  logic        read_fire;
  logic        read_region;
  logic        read_last;
  logic [4:0]  token_read_next;
  logic [5:0]  read_pointer_next [2];
  logic        next_region;
  logic        transfer;
  logic        ready_reset;

  // Kept apart from the other units' reset registers, so each unit has a reset tree of its own
  (* keep *) always_ff @(posedge lclk) begin
    write_reset <= lclk_rst;
  end

  // A copy for the ready outputs alone, which reach the order engine in the same cycle
  (* keep *) always_ff @(posedge lclk) begin
    ready_reset <= lclk_rst;
  end

  // Gray to binary
  function automatic logic [5:0] gray_to_binary6(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  function automatic logic [4:0] gray_to_binary5(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // Pointers from fclk
  rxtl_sync #(.WIDTH(6)) u_read0_sync (
    .clk      (lclk),
    .data_in  (read_gray[0]),
    .data_out (read_gray_synced[0])
  );

  rxtl_sync #(.WIDTH(6)) u_read1_sync (
    .clk      (lclk),
    .data_in  (read_gray[1]),
    .data_out (read_gray_synced[1])
  );

  rxtl_sync #(.WIDTH(5)) u_token_read_sync (
    .clk      (lclk),
    .data_in  (token_read_gray),
    .data_out (token_read_gray_synced)
  );

  rxtl_sync #(.WIDTH(1)) u_flush_request_sync (
    .clk      (lclk),
    .data_in  (flush_request),
    .data_out (flush_seen)
  );

  // Binary copies of the synchronized pointers carry no reset, like the
  // synchronizers, so they never show a false free space after lrst.
  always_ff @(posedge lclk) begin
    read_pointer_synced[0] <= gray_to_binary6(read_gray_synced[0]);
    read_pointer_synced[1] <= gray_to_binary6(read_gray_synced[1]);
    token_read_synced <= gray_to_binary5(token_read_gray_synced);
  end

  // Space and handshake
  // The drain loads its write register when ready is high and the beat is
  // written at the next edge without a further check. Ready therefore counts
  // the beat that is being written now as already taken.
  assign region = ef_wr_completion;
  assign beat_accept = ef_wr_valid && !write_reset;
  assign beat_drop = flush_seen || region_drop[region];
  assign beat_write = beat_accept && !beat_drop;
  assign eop_token = ef_wr_sop ? token_write[3:0] : open_token[region];
  assign beat_end = write_pointer[region] + 6'd1;

  for (genvar index = 0; index < 2; index++) begin : g_space
    logic [5:0] rows_used;

    assign rows_used = write_pointer[index] - read_pointer_synced[index]
                       + 6'((beat_write && region == index[0]) ? 1 : 0);
    assign region_space[index] = rows_used < 6'd32;
    assign ef_wr_ready[index] = !ready_reset && (region_space[index] || flush_seen || region_drop[index]);
    assign ef_sop_ready[index] = !ready_reset && region_space[index] && token_space
                                 && !flush_seen && !flush_ack && !region_drop[index];
  end

  assign tokens_used = token_write - token_read_synced + 5'((beat_write && ef_wr_sop) ? 1 : 0);
  assign token_space = tokens_used < 5'(TOKENS);

  // Macro write port
  assign macro_write = beat_write;
  assign macro_write_row = {region, write_pointer[region][4:0]};

  // Publication, one token per cycle in token order. A TLP that ends at the
  // head is published with its last beat, to keep the completion latency.
  assign head_complete = (token_published != token_write) && token_complete[token_published[3:0]];
  assign head_finishing = beat_write && ef_wr_eop && (eop_token == token_published[3:0]);
  assign publish = !write_reset && !flush_seen && (head_complete || head_finishing);
  assign publish_region = head_complete ? token_region[token_published[3:0]] : region;
  assign publish_end = head_complete ? token_end[token_published[3:0]] : beat_end;
  assign token_published_next = token_published + 5'd1;

  // PUBLISHED STATE
  // Kept through lrst; cleared only by the flush that follows an frst.
  always_ff @(posedge lclk) begin
    if (flush_seen) begin
      token_published <= '0;
      token_published_gray <= '0;
      published_pointer[0] <= '0;
      published_pointer[1] <= '0;
    end else if (publish) begin
      token_published <= token_published_next;
      token_published_gray <= token_published_next ^ (token_published_next >> 1);
      published_pointer[publish_region] <= publish_end;
    end
  end

  // Row flags and token entries
  always_ff @(posedge lclk) begin
    if (flush_seen) begin
      for (int index = 0; index < 64; index++) begin
        row_sop[index] <= 1'b0;
        row_eop[index] <= 1'b0;
      end
      for (int index = 0; index < TOKENS; index++) begin
        token_region[index] <= 1'b0;
        token_complete[index] <= 1'b0;
        token_end[index] <= '0;
      end
    end else begin
      if (beat_write) begin
        row_sop[macro_write_row] <= ef_wr_sop;
        row_eop[macro_write_row] <= ef_wr_eop;
      end
      if (beat_write && ef_wr_sop) begin
        token_region[token_write[3:0]] <= region;
        token_complete[token_write[3:0]] <= 1'b0;
      end
      if (beat_write && ef_wr_eop) begin
        token_complete[eop_token] <= 1'b1;
        token_end[eop_token] <= beat_end;
      end
    end
  end

  // WORKING STATE
  // lrst drops unpublished beats and tokens by restarting from the published state.
  always_ff @(posedge lclk) begin
    if (write_reset || flush_seen) begin
      token_write <= flush_seen ? 5'd0 : token_published;
      write_pointer[0] <= flush_seen ? 6'd0 : published_pointer[0];
      write_pointer[1] <= flush_seen ? 6'd0 : published_pointer[1];
    end else if (beat_write) begin
      write_pointer[region] <= beat_end;
      if (ef_wr_sop) begin
        token_write <= token_write + 5'd1;
      end
    end
  end

  always_ff @(posedge lclk) begin
    if (write_reset) begin
      region_open <= '0;
      region_drop <= '0;
      open_token[0] <= '0;
      open_token[1] <= '0;
      flush_ack <= 1'b0;
    end else begin
      flush_ack <= flush_seen;
      if (flush_seen) begin
        region_drop <= region_drop | region_open;
      end
      if (beat_accept && ef_wr_sop) begin
        open_token[region] <= token_write[3:0];
      end
      if (beat_accept) begin
        region_open[region] <= !ef_wr_eop;
        if (ef_wr_eop) begin
          region_drop[region] <= 1'b0;
        end
      end
    end
  end

  // FCLK READ SIDE
  // Kept apart from the other units' reset registers, so each unit has a reset tree of its own
  (* keep *) always_ff @(posedge fclk) begin
    read_reset <= fclk_rst;
  end

  rxtl_sync #(.WIDTH(5)) u_token_published_sync (
    .clk      (fclk),
    .data_in  (token_published_gray),
    .data_out (token_published_synced)
  );

  rxtl_sync #(.WIDTH(1)) u_flush_ack_sync (
    .clk      (fclk),
    .data_in  (flush_ack),
    .data_out (flush_ack_seen)
  );

  // FLUSH HANDSHAKE
  // The request is held for at least eight cycles so that an acknowledge left
  // from an earlier frst has drained from the synchronizer before it is trusted.
  always_ff @(posedge fclk) begin
    if (read_reset) begin
      flush_request <= 1'b1;
      flush_release <= 1'b0;
      flush_settle <= '0;
    end else if (flush_request) begin
      if (flush_settle != 3'd7) begin
        flush_settle <= flush_settle + 3'd1;
      end else if (flush_ack_seen) begin
        flush_request <= 1'b0;
        flush_release <= 1'b1;
      end
    end else if (flush_release && !flush_ack_seen) begin
      flush_release <= 1'b0;
    end
  end

  assign running = !read_reset && !flush_request && !flush_release;

  // READ ISSUE
  assign token_ready = token_published_synced != token_read_gray;
  assign read_fire = running && (in_flight != 3'(OUTPUT_ENTRIES + 1)) && (in_packet || token_ready);
  assign read_region = read_row[5];
  assign read_last = row_eop[read_row];
  assign token_read_next = token_read + 5'((read_fire && !in_packet) ? 1 : 0);

  assign macro_read = read_fire;
  assign macro_read_row = read_row;

  for (genvar index = 0; index < 2; index++) begin : g_read_pointer
    assign read_pointer_next[index] = read_pointer[index]
                                      + 6'((read_fire && read_region == index[0]) ? 1 : 0);
  end

  // The token region is sampled in every idle cycle, ahead of the pointer that
  // publishes it. It was written with the first beat, no later than the
  // publication, so the sample taken with the last synchronizer stage is stable.
  assign next_region = token_region[token_read_next[3:0]];

  always_ff @(posedge fclk) begin
    if (!running) begin
      token_read <= '0;
      token_read_gray <= '0;
      read_pointer[0] <= '0;
      read_pointer[1] <= '0;
      read_gray[0] <= '0;
      read_gray[1] <= '0;
      read_row <= {token_region[0], 5'd0};
      in_packet <= 1'b0;
    end else begin
      token_read <= token_read_next;
      token_read_gray <= token_read_next ^ (token_read_next >> 1);
      read_pointer[0] <= read_pointer_next[0];
      read_pointer[1] <= read_pointer_next[1];
      read_gray[0] <= read_pointer_next[0] ^ (read_pointer_next[0] >> 1);
      read_gray[1] <= read_pointer_next[1] ^ (read_pointer_next[1] >> 1);
      if (read_fire) begin
        in_packet <= !read_last;
      end
      if (read_fire && !read_last) begin
        read_row <= {read_region, read_row[4:0] + 5'd1};
      end else if (read_fire || !in_packet) begin
        read_row <= {next_region, read_pointer_next[next_region][4:0]};
      end
    end
  end

  always_ff @(posedge fclk) begin
    if (read_reset) begin
      read_pending <= 1'b0;
      pending_sop <= 1'b0;
      pending_eop <= 1'b0;
    end else begin
      read_pending <= read_fire;
      if (read_fire) begin
        pending_sop <= row_sop[read_row];
        pending_eop <= read_last;
      end
    end
  end

  // OUTPUT BUFFER
  // Read data goes into the output register when it is free, else into one of
  // three entries behind it. eg_ comes straight from the output register, so the
  // port's output budget holds only a clock-to-output delay and a wire.
  logic [1:0]   fill_index;
  logic [1:0]   drain_index;
  logic [2:0]   entry_full;
  logic [2:0]   entry_sop;
  logic [2:0]   entry_eop;
  logic [255:0] entry_data [OUTPUT_ENTRIES];
  logic         output_free;
  logic         take_entry;
  logic         bypass;
  logic         store;
  logic         output_load;
  logic         output_clk;

  assign transfer = eg_valid && eg_ready;
  assign output_free = !eg_valid || eg_ready;
  assign take_entry = output_free && entry_full[drain_index];
  assign bypass = output_free && !entry_full[drain_index] && read_pending;
  assign store = read_pending && !bypass;
  assign output_load = take_entry || bypass;

  for (genvar entry = 0; entry < OUTPUT_ENTRIES; entry++) begin : g_entry
    logic         load;
    logic         gated_clk;
    logic [255:0] data;

    assign load = (store && fill_index == 2'(entry)) || read_reset;

    rxtl_clock_gate u_gate (
      .clk         (fclk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (read_reset) begin
        data <= '0;
      end else begin
        data <= macro_read_data;
      end
    end

    assign entry_data[entry] = data;
  end

  rxtl_clock_gate u_output_gate (
    .clk         (fclk),
    .enable      (output_load || read_reset),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (read_reset) begin
      eg_data <= '0;
    end else if (take_entry) begin
      eg_data <= entry_data[drain_index];
    end else begin
      eg_data <= macro_read_data;
    end
  end

  always_ff @(posedge fclk) begin
    if (read_reset) begin
      fill_index <= '0;
      drain_index <= '0;
      entry_full <= '0;
      entry_sop <= '0;
      entry_eop <= '0;
      in_flight <= '0;
      eg_valid <= 1'b0;
      eg_sop <= 1'b0;
      eg_eop <= 1'b0;
    end else begin
      if (store) begin
        entry_full[fill_index] <= 1'b1;
        entry_sop[fill_index] <= pending_sop;
        entry_eop[fill_index] <= pending_eop;
        fill_index <= (fill_index == 2'(OUTPUT_ENTRIES - 1)) ? 2'd0 : fill_index + 2'd1;
      end
      if (take_entry) begin
        entry_full[drain_index] <= 1'b0;
        drain_index <= (drain_index == 2'(OUTPUT_ENTRIES - 1)) ? 2'd0 : drain_index + 2'd1;
        eg_sop <= entry_sop[drain_index];
        eg_eop <= entry_eop[drain_index];
      end else if (bypass) begin
        eg_sop <= pending_sop;
        eg_eop <= pending_eop;
      end
      if (output_free) begin
        eg_valid <= output_load;
      end
      in_flight <= in_flight + 3'(read_fire ? 1 : 0) - 3'(transfer ? 1 : 0);
    end
  end

endmodule
