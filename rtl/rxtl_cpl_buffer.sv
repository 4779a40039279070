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
    // waiting, the oldest is written instead and the read is refused.
    logic [1:0]   waiting;
    logic [1:0]   waiting_next;
    logic         read_go;
    logic         write_go;
    logic         pop;
    logic         push;
    logic         overflow;

    assign overflow = waiting[1] && incoming_valid;
    assign read_ready[bank] = !reset_q && !overflow;
    assign read_go = read_valid[bank] && read_ready[bank];
    assign write_go = !read_go && (waiting[0] || incoming_valid);
    assign pop = write_go && waiting[0];
    assign push = incoming_valid && !(write_go && !waiting[0]);

    // WRITE BUFFER
    // the first entry always holds the oldest waiting line
    logic         first_clk;
    logic         second_clk;
    logic [7:0]   first_row;
    logic [255:0] first_data;
    logic [7:0]   second_row;
    logic [255:0] second_data;
    logic         shift;

    // count after the pop, before the push
    assign waiting_next = pop ? {1'b0, waiting[1]} : waiting;
    assign shift = pop && waiting[1];

    rxtl_clock_gate u_first_gate (
      .clk         (clk),
      .enable      (shift || (push && !waiting_next[0]) || reset_q),
      .test_enable (scan_en),
      .gated_clk   (first_clk)
    );

    rxtl_clock_gate u_second_gate (
      .clk         (clk),
      .enable      ((push && waiting_next[0]) || reset_q),
      .test_enable (scan_en),
      .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
      first_row <= shift ? second_row : incoming_row;
      first_data <= shift ? second_data : incoming_data;
    end

    always_ff @(posedge second_clk) begin
      second_row <= incoming_row;
      second_data <= incoming_data;
    end

    always_ff @(posedge clk) begin
      if (reset_q) begin
        waiting <= 2'b00;
      end else if (push) begin
        waiting <= {waiting_next[0], 1'b1};
      end else begin
        waiting <= waiting_next;
      end
    end

    // MACRO PORT
    assign macro_enable[bank] = read_go || write_go;
    assign macro_write[bank] = write_go;
    assign macro_address[bank] = read_go ? read_row[bank] : waiting[0] ? first_row : incoming_row;
    assign macro_write_data[bank] = waiting[0] ? first_data : incoming_data;

    // READ FORWARDING
    // A read row still in the buffer is served from it. Reads never pop, so the
    // matching line is found at a known buffer entry in the following cycle.
    logic hit_incoming;
    logic hit_first;
    logic hit_second;
    logic forward_valid;
    logic forward_entry;
    logic read_done;

    assign hit_incoming = incoming_valid && (incoming_row == read_row[bank]);
    assign hit_second = waiting[1] && (second_row == read_row[bank]);
    assign hit_first = waiting[0] && (first_row == read_row[bank]);

    always_ff @(posedge clk) begin
      forward_entry <= hit_incoming ? waiting[0] : hit_second;
      if (reset_q) begin
        read_done <= 1'b0;
        forward_valid <= 1'b0;
      end else begin
        read_done <= read_go;
        forward_valid <= read_go && (hit_incoming || hit_second || hit_first);
      end
    end

    // CAPTURE REGISTER
    logic         capture_clk;
    logic [255:0] captured;
    logic [255:0] forward_data;

    assign forward_data = forward_entry ? second_data : first_data;

    rxtl_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_done || reset_q),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= forward_valid ? forward_data : macro_read_data[bank];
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
