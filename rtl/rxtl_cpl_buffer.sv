// Completion buffer of four line banks with a two-line write buffer per bank.
module rxtl_cpl_buffer
  import rxtl_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [3:0]         line_valid,
  input  logic [3:0][7:0]    line_row,
  input  logic [3:0][255:0]  line_data,

  input  logic [3:0]         read_valid,
  input  logic [3:0][7:0]    read_row,
  output logic [3:0]         read_ready,
  output logic [3:0]         read_data_valid,
  output logic [3:0][255:0]  read_data
);

  // RESET
  logic reset_q;

  // Kept apart from the other units' reset registers, so each unit has a reset tree of its own
  (* keep *) always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // MACRO PORTS
  logic [3:0]        macro_enable;
  logic [3:0]        macro_write;
  logic [3:0][7:0]   macro_address;
  logic [3:0][255:0] macro_write_data;
  logic [3:0][255:0] macro_read_data;

  // BANKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    // BANK WRITE REGISTER
    logic         incoming_clk;
    logic         incoming_valid;
    logic [7:0]   incoming_row;
    logic [255:0] incoming_data;

    rxtl_clock_gate u_incoming_gate (
      .clk         (clk),
      .enable      (line_valid[bank] || reset_q),
      .test_enable (scan_en),
      .gated_clk   (incoming_clk)
    );

    always_ff @(posedge incoming_clk) begin
      incoming_row <= line_row[bank];
      incoming_data <= line_data[bank];
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        incoming_valid <= 1'b0;
      end else begin
        incoming_valid <= line_valid[bank];
      end
    end

    // PORT ARBITRATION
    // A read goes first and the incoming line waits. With two lines already
    // waiting, the oldest is written instead and the read is refused. Every choice
    // below is made from registers for both outcomes of the read, and read_valid
    // only picks one at the end, because it arrives late from the order engine.
    logic [1:0]   waiting;
    logic         write_pending;
    logic [7:0]   write_row;
    logic         read_go;
    logic         first_load_read;
    logic         first_load_idle;
    logic         second_load_read;
    logic         second_load_idle;
    logic [1:0]   waiting_read;
    logic [1:0]   waiting_idle;
    logic         first_load_valid;
    logic         second_load_valid;
    logic [1:0]   waiting_valid;

    assign read_ready[bank] = !reset_q && !(waiting[1] && incoming_valid);
    assign read_go = read_valid[bank] && read_ready[bank];
    assign write_pending = waiting[0] || incoming_valid;

    // buffer moves when the read is taken
    assign first_load_read = !waiting[0] && incoming_valid;
    assign second_load_read = waiting[0] && incoming_valid;
    assign waiting_read = waiting[0] ? {incoming_valid || waiting[1], 1'b1} : {1'b0, incoming_valid};

    // buffer moves when the oldest line is written
    assign first_load_idle = waiting[1] || (waiting[0] && incoming_valid);
    assign second_load_idle = waiting[1] && incoming_valid;
    assign waiting_idle = waiting[1] ? {incoming_valid, 1'b1} : {1'b0, waiting[0] && incoming_valid};

    // outcome when read_valid is high, which a refused read leaves idle
    assign first_load_valid = read_ready[bank] ? first_load_read : first_load_idle;
    assign second_load_valid = read_ready[bank] ? second_load_read : second_load_idle;
    assign waiting_valid = read_ready[bank] ? waiting_read : waiting_idle;

    // WRITE BUFFER
    // The first entry always holds the oldest waiting line. It is loaded from the
    // second entry only when two lines wait, so its data select is a register.
    logic         first_clk;
    logic         second_clk;
    logic [7:0]   first_row;
    logic [255:0] first_data;
    logic [7:0]   second_row;
    logic [255:0] second_data;

    rxtl_clock_gate u_first_gate (
      .clk         (clk),
      .enable      ((read_valid[bank] ? first_load_valid : first_load_idle) || reset_q),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    rxtl_clock_gate u_second_gate (
      .clk         (clk),
      .enable      ((read_valid[bank] ? second_load_valid : second_load_idle) || reset_q),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_row <= waiting[1] ? second_row : incoming_row;
      first_data <= waiting[1] ? second_data : incoming_data;
    end

    always_ff @(posedge second_clk) begin
      second_row <= incoming_row;
      second_data <= incoming_data;
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        waiting <= 2'b00;
      end else begin
        waiting <= read_valid[bank] ? waiting_valid : waiting_idle;
      end
    end

    // MACRO PORT
    assign write_row = waiting[0] ? first_row : incoming_row;
    assign macro_enable[bank] = read_valid[bank] ? (read_ready[bank] || write_pending) : write_pending;
    assign macro_write[bank] = read_valid[bank] ? (write_pending && !read_ready[bank]) : write_pending;
    assign macro_address[bank] = read_go ? read_row[bank] : write_row;
    assign macro_write_data[bank] = waiting[0] ? first_data : incoming_data;

    // READ FORWARDING
    // A read row still in the buffer is served from it. Reads never pop, so in the
    // cycle after the read every line that was waiting or arriving is in the
    // buffer, the newest in the higher entry. The row is compared there, from a
    // register, to keep the compare off the late read request.
    logic [7:0]   read_row_q;
    logic         read_done;
    logic         hit_first;
    logic         hit_second;
    logic         capture_clk;
    logic [255:0] captured;
    logic [255:0] forward_data;

    always_ff @(posedge clk) begin
      read_row_q <= read_row[bank];
      if (reset_q) begin
        read_done <= 1'b0;
      end else begin
        read_done <= read_go;
      end
    end

    assign hit_first = waiting[0] && (first_row == read_row_q);
    assign hit_second = waiting[1] && (second_row == read_row_q);
    assign forward_data = hit_second ? second_data : first_data;

    // CAPTURE REGISTER
    rxtl_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done || reset_q),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= (hit_first || hit_second) ? forward_data : macro_read_data[bank];
    end

    assign read_data[bank] = captured;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        read_data_valid[bank] <= 1'b0;
      end else begin
        read_data_valid[bank] <= read_done;
      end
    end

  end

  // MACROS
  rxtl_ram_256x128 u_bank0_lo (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0][127:0]),
    .read_data  (macro_read_data[0][127:0])
  );

  rxtl_ram_256x128 u_bank0_hi (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0][255:128]),
    .read_data  (macro_read_data[0][255:128])
  );

  rxtl_ram_256x128 u_bank1_lo (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1][127:0]),
    .read_data  (macro_read_data[1][127:0])
  );

  rxtl_ram_256x128 u_bank1_hi (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1][255:128]),
    .read_data  (macro_read_data[1][255:128])
  );

  rxtl_ram_256x128 u_bank2_lo (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data[2][127:0]),
    .read_data  (macro_read_data[2][127:0])
  );

  rxtl_ram_256x128 u_bank2_hi (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data[2][255:128]),
    .read_data  (macro_read_data[2][255:128])
  );

  rxtl_ram_256x128 u_bank3_lo (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_write_data[3][127:0]),
    .read_data  (macro_read_data[3][127:0])
  );

  rxtl_ram_256x128 u_bank3_hi (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_write_data[3][255:128]),
    .read_data  (macro_read_data[3][255:128])
  );

endmodule
