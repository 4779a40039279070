// Posted and non-posted payload beats in two single-port banks by beat parity.
module rxtl_posted_buffer
  import rxtl_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic               pb_wr_valid,
  input  logic [8:0]         pb_wr_address,
  input  logic [255:0]       pb_wr_data,

  input  logic               pb_rd_valid,
  input  logic [8:0]         pb_rd_address,
  output logic               pb_rd_ready,
  output logic               pb_rd_data_valid,
  output logic [255:0]       pb_rd_data
);

  logic         reset;
  logic [1:0]   write_hit;
  logic [1:0]   hold_hit;
  logic [1:0]   read_hit;
  logic [1:0]   bank_enable;
  logic [1:0]   bank_write;
  logic [7:0]   row [2];
  logic [255:0] bank_data [2];
  logic         read_bank;
  logic         read_refused;
  logic         hold_valid;
  logic [8:0]   hold_address;
  logic [255:0] hold_data;
  logic         hold_load;
  logic         hold_clk;
  logic [1:0]   pending;             // read taken at the last edge, by bank
  logic [1:0]   capture_clk;
  logic [255:0] bank_word [2];
  logic [255:0] even_capture;
  logic [255:0] odd_capture;
  logic         capture_bank;

  // Kept apart from the other units' reset registers, so each unit has a reset tree of its own
  (* keep *) always_ff @(posedge clk) begin
    reset <= rst;
  end

  // BANK ARBITRATION
  // A read always gets its bank, and a write to the bank being read waits in the
  // hold register, so the ingress never stalls. The held beat goes in at the next
  // cycle its bank is not read, ahead of a new write to the same bank. A read is
  // refused only when the hold register is taken and a new write needs it too, or
  // when it names a beat that is not yet in its bank.
  assign read_bank = pb_rd_address[0];
  assign read_refused = (hold_valid && pb_wr_valid && (hold_address[0] == read_bank)
                         && (pb_wr_address[0] == read_bank))
                        || (hold_valid && (hold_address == pb_rd_address))
                        || (pb_wr_valid && (pb_wr_address == pb_rd_address));
  assign pb_rd_ready = !reset && !read_refused;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign read_hit[bank] = pb_rd_valid && pb_rd_ready && (read_bank == bank[0]);
    assign hold_hit[bank] = hold_valid && !reset && (hold_address[0] == bank[0]) && !read_hit[bank];
    assign write_hit[bank] = pb_wr_valid && !reset && (pb_wr_address[0] == bank[0])
                             && !read_hit[bank] && !hold_hit[bank];
    assign bank_write[bank] = hold_hit[bank] || write_hit[bank];
    assign bank_enable[bank] = bank_write[bank] || read_hit[bank];
    assign bank_data[bank] = (hold_valid && (hold_address[0] == bank[0])) ? hold_data : pb_wr_data;
    assign row[bank] = hold_hit[bank] ? hold_address[8:1]
                     : (write_hit[bank] ? pb_wr_address[8:1] : pb_rd_address[8:1]);
  end

  // HOLD REGISTER
  // Beats of one TLP alternate banks, so a held beat is written in the next cycle
  // unless two reads in a row fall in its bank.
  assign hold_load = pb_wr_valid && !reset && !write_hit[pb_wr_address[0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= hold_load || (hold_valid && !(|hold_hit));
    end
    if (hold_load) begin
      hold_address <= pb_wr_address;
    end
  end

  rxtl_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= pb_wr_data;
  end

  // EVEN BEATS
  rxtl_ram_256x128 u_bank0_lo (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (row[0]),
    .write_data (bank_data[0][127:0]),
    .read_data  (bank_word[0][127:0])
  );

  rxtl_ram_256x128 u_bank0_hi (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (row[0]),
    .write_data (bank_data[0][255:128]),
    .read_data  (bank_word[0][255:128])
  );

  // ODD BEATS
  rxtl_ram_256x128 u_bank1_lo (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (row[1]),
    .write_data (bank_data[1][127:0]),
    .read_data  (bank_word[1][127:0])
  );

  rxtl_ram_256x128 u_bank1_hi (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (row[1]),
    .write_data (bank_data[1][255:128]),
    .read_data  (bank_word[1][255:128])
  );

  // CAPTURE REGISTERS
  rxtl_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (pending[0] || reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[0])
  );

  rxtl_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (pending[1] || reset),
    .test_enable (scan_en),
    .gated_clk   (capture_clk[1])
  );

  always_ff @(posedge capture_clk[0]) begin
    if (reset) begin
      even_capture <= '0;
    end else begin
      even_capture <= bank_word[0];
    end
  end

  always_ff @(posedge capture_clk[1]) begin
    if (reset) begin
      odd_capture <= '0;
    end else begin
      odd_capture <= bank_word[1];
    end
  end

  // READ PENDING
  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      pb_rd_data_valid <= 1'b0;
      capture_bank <= 1'b0;
    end else begin
      pending <= read_hit;
      pb_rd_data_valid <= |pending;
      if (|pending) begin
        capture_bank <= pending[1];
      end
    end
  end

  assign pb_rd_data = capture_bank ? odd_capture : even_capture;

endmodule
