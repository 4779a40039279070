// Shifts a random pattern through all sixteen scan chains of the netlist in test mode.
`timescale 1ns/10ps
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int EXTRA_CYCLES = 64;

  logic        sclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pcie_rxtl dut (
    .lclk          (1'b0),
    .fclk          (1'b0),
    .pclk          (1'b0),
    .sclk          (sclk),
    .lrst_n        (1'b1),
    .frst_n        (1'b1),
    .prst_n        (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .rx_valid      (1'b0),
    .rx_ready      (),
    .rx_data       ('0),
    .rx_sop        (1'b0),
    .rx_eop        (1'b0),
    .rq_valid      (1'b0),
    .rq_ready      (),
    .rq_tag        ('0),
    .rq_addr       ('0),
    .rq_len        ('0),
    .rq_done_valid (),
    .rq_done_tag   (),
    .fc_ph         (),
    .fc_pd         (),
    .fc_nph        (),
    .fc_npd        (),
    .eg_valid      (),
    .eg_ready      (1'b0),
    .eg_data       (),
    .eg_sop        (),
    .eg_eop        (),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     ('0),
    .apb_pwdata    ('0),
    .apb_prdata    (),
    .apb_pready    (),
    .apb_pslverr   ()
  );

  integer length [0:CHAINS-1];
  logic [MAX_CYCLES-1:0] sent [0:CHAINS-1];
  string lengths_file;
  integer seed = 1;
  integer cycles = 0;
  integer errors = 0;
  integer compared = 0;

  // SHIFT AND COMPARE
  // Every SDFH inverts, so a bit leaves a chain of n flops n cycles after it entered,
  // inverted when n is odd. The first n cycles of each chain flush its unknown state.
  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) $fatal(1, "no +lengths=FILE");
    void'($value$plusargs("seed=%d", seed));
    $readmemh(lengths_file, length);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] === 'x || length[chain] < 1) $fatal(1, "chain %0d has no length in %s", chain, lengths_file);
      if (length[chain] + EXTRA_CYCLES > cycles) cycles = length[chain] + EXTRA_CYCLES;
    end
    if (cycles > MAX_CYCLES) $fatal(1, "chains longer than %0d cycles", MAX_CYCLES - EXTRA_CYCLES);

    #5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared++;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ length[chain][0])) begin
            errors++;
            if (errors <= 20) $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                                       scan_out[chain], sent[chain][cycle - length[chain]] ^ length[chain][0]);
          end
        end
        sent[chain][cycle] = $random(seed);
        scan_in[chain] = sent[chain][cycle];
      end
      #2.5 sclk = 1'b1;
      #5 sclk = 1'b0;
      #2.5;
    end

    if (errors == 0 && compared > 0) $display("SCAN SHIFT PASS %0d bits compared in %0d cycles", compared, cycles);
    else $display("SCAN SHIFT FAIL %0d of %0d bits wrong", errors, compared);
    $finish;
  end

endmodule
