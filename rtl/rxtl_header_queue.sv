// Posted and non-posted header queues in four two-port register files.
module rxtl_header_queue
  import rxtl_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               hq_wr_valid,
  input  logic               hq_wr_nonposted,
  input  logic [6:0]         hq_wr_index,
  input  logic [127:0]       hq_wr_data,

  input  logic               hq_rd_posted_valid,
  input  logic [6:0]         hq_rd_posted_index,
  output logic               hq_rd_posted_data_valid,
  output logic [127:0]       hq_rd_posted_data,

  input  logic               hq_rd_nonposted_valid,
  input  logic [6:0]         hq_rd_nonposted_index,
  output logic               hq_rd_nonposted_data_valid,
  output logic [127:0]       hq_rd_nonposted_data
);

  logic         reset;
  logic         posted_write;
  logic         nonposted_write;
  logic         posted_read;
  logic         nonposted_read;
  logic         posted_pending;      // read taken at the last edge
  logic         nonposted_pending;
  logic [127:0] posted_word;
  logic [127:0] nonposted_word;
  logic         posted_clk;
  logic         nonposted_clk;

  // Kept apart from the other units' reset registers, so each unit has a reset tree of its own
  (* keep *) always_ff @(posedge clk) begin
    reset <= rst;
  end

  assign posted_write = hq_wr_valid && !hq_wr_nonposted && !reset;
  assign nonposted_write = hq_wr_valid && hq_wr_nonposted && !reset;
  assign posted_read = hq_rd_posted_valid && !reset;
  assign nonposted_read = hq_rd_nonposted_valid && !reset;

  // POSTED HEADERS
  rxtl_rf_128x64 u_posted_lo (
    .write_clk     (clk),
    .write_enable  (posted_write),
    .write_address (hq_wr_index),
    .write_data    (hq_wr_data[63:0]),
    .read_clk      (clk),
    .read_enable   (posted_read),
    .read_address  (hq_rd_posted_index),
    .read_data     (posted_word[63:0])
  );

  rxtl_rf_128x64 u_posted_hi (
    .write_clk     (clk),
    .write_enable  (posted_write),
    .write_address (hq_wr_index),
    .write_data    (hq_wr_data[127:64]),
    .read_clk      (clk),
    .read_enable   (posted_read),
    .read_address  (hq_rd_posted_index),
    .read_data     (posted_word[127:64])
  );

  // NON-POSTED HEADERS
  rxtl_rf_128x64 u_nonposted_lo (
    .write_clk     (clk),
    .write_enable  (nonposted_write),
    .write_address (hq_wr_index),
    .write_data    (hq_wr_data[63:0]),
    .read_clk      (clk),
    .read_enable   (nonposted_read),
    .read_address  (hq_rd_nonposted_index),
    .read_data     (nonposted_word[63:0])
  );

  rxtl_rf_128x64 u_nonposted_hi (
    .write_clk     (clk),
    .write_enable  (nonposted_write),
    .write_address (hq_wr_index),
    .write_data    (hq_wr_data[127:64]),
    .read_clk      (clk),
    .read_enable   (nonposted_read),
    .read_address  (hq_rd_nonposted_index),
    .read_data     (nonposted_word[127:64])
  );

  // READ PENDING
  always_ff @(posedge clk) begin
    if (reset) begin
      posted_pending <= 1'b0;
      nonposted_pending <= 1'b0;
    end else begin
      posted_pending <= posted_read;
      nonposted_pending <= nonposted_read;
    end
  end

  // CAPTURE REGISTERS
  rxtl_clock_gate u_posted_gate (
    .clk         (clk),
    .enable      (posted_pending || reset),
    .test_enable (scan_en),
    .gated_clk   (posted_clk)
  );

  rxtl_clock_gate u_nonposted_gate (
    .clk         (clk),
    .enable      (nonposted_pending || reset),
    .test_enable (scan_en),
    .gated_clk   (nonposted_clk)
  );

  always_ff @(posedge posted_clk) begin
    if (reset) begin
      hq_rd_posted_data <= '0;
    end else begin
      hq_rd_posted_data <= posted_word;
    end
  end

  always_ff @(posedge nonposted_clk) begin
    if (reset) begin
      hq_rd_nonposted_data <= '0;
    end else begin
      hq_rd_nonposted_data <= nonposted_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hq_rd_posted_data_valid <= 1'b0;
      hq_rd_nonposted_data_valid <= 1'b0;
    end else begin
      hq_rd_posted_data_valid <= posted_pending;
      hq_rd_nonposted_data_valid <= nonposted_pending;
    end
  end

endmodule
