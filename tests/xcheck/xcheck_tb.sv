`timescale 1ns/1ps
module xcheck_tb;

  // CLOCKS
  localparam real LCLK_PERIOD = 1.0;
  localparam real FCLK_PERIOD = 0.8333;
  localparam real PCLK_PERIOD = 10.0;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic sclk = 1'b0;

  always #(LCLK_PERIOD / 2.0) lclk = ~lclk;
  always #(FCLK_PERIOD / 2.0) fclk = ~fclk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

  // PORTS
  logic          lrst_n = 1'b1;
  logic          frst_n = 1'b1;
  logic          prst_n = 1'b1;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  logic          rx_valid = 1'b0;
  logic          rx_ready;
  logic [255:0]  rx_data = '0;
  logic          rx_sop = 1'b0;
  logic          rx_eop = 1'b0;

  logic          rq_valid = 1'b0;
  logic          rq_ready;
  logic [7:0]    rq_tag = '0;
  logic [6:0]    rq_addr = '0;
  logic [7:0]    rq_len = '0;
  logic          rq_done_valid;
  logic [7:0]    rq_done_tag;

  logic          fc_ph;
  logic [4:0]    fc_pd;
  logic          fc_nph;
  logic [1:0]    fc_npd;

  logic          eg_valid;
  logic          eg_ready = 1'b0;
  logic [255:0]  eg_data;
  logic          eg_sop;
  logic          eg_eop;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  pcie_rxtl dut (.*);

  // OUTPUT TABLE
  localparam int RX_READY = 0;
  localparam int RQ_READY = 1;
  localparam int RQ_DONE_VALID = 2;
  localparam int FC_PH = 3;
  localparam int FC_PD = 4;
  localparam int FC_NPH = 5;
  localparam int FC_NPD = 6;
  localparam int EG_VALID = 7;
  localparam int APB_PREADY = 8;
  localparam int CONTROLS = 9;
  localparam int RQ_DONE_TAG = 9;
  localparam int EG_SOP = 10;
  localparam int EG_EOP = 11;
  localparam int EG_DATA = 12;
  localparam int APB_PSLVERR = 13;
  localparam int APB_PRDATA = 14;
  localparam int OUTPUTS = 15;

  string name [OUTPUTS];
  string rule [OUTPUTS];
  int    checked [OUTPUTS];
  int    unknown [OUTPUTS];
  real   first_unknown [OUTPUTS];

  initial begin
    name[RX_READY] = "rx_ready";
    name[RQ_READY] = "rq_ready";
    name[RQ_DONE_VALID] = "rq_done_valid";
    name[FC_PH] = "fc_ph";
    name[FC_PD] = "fc_pd";
    name[FC_NPH] = "fc_nph";
    name[FC_NPD] = "fc_npd";
    name[EG_VALID] = "eg_valid";
    name[APB_PREADY] = "apb_pready";
    name[RQ_DONE_TAG] = "rq_done_tag";
    name[EG_SOP] = "eg_sop";
    name[EG_EOP] = "eg_eop";
    name[EG_DATA] = "eg_data";
    name[APB_PSLVERR] = "apb_pslverr";
    name[APB_PRDATA] = "apb_prdata";
    for (int index = 0; index < OUTPUTS; index++) begin
      rule[index] = (index < CONTROLS) ? "every cycle" : "while valid";
      checked[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end
    rule[EG_DATA] = "TLP DWs, valid";
    rule[APB_PSLVERR] = "at pready";
    rule[APB_PRDATA] = "at read pready";
  end

  function automatic void sample(int index, logic is_unknown);
    checked[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("%0.3f ns  %s is unknown", $realtime, name[index]);
      end
      unknown[index]++;
    end
  endfunction

  // RESETS
  // The resets fall at time 0 once every process waits on its events, so the asynchronous
  // stages see the edge as they see a power-on reset. A reset that is low from the start
  // without an edge would clear them only at the first clock edge, one edge late.
  localparam int RESET_CYCLES = 3;

  initial begin
    #0;
    lrst_n = 1'b0;
    frst_n = 1'b0;
    prst_n = 1'b0;
  end

  // Each reset is held for the 3 cycles that the specification asks and released on a
  // falling edge of its own clock.
  initial begin
    #0;
    repeat (RESET_CYCLES) @(posedge lclk);
    @(negedge lclk);
    lrst_n = 1'b1;
  end

  initial begin
    #0;
    repeat (RESET_CYCLES) @(posedge fclk);
    @(negedge fclk);
    frst_n = 1'b1;
  end

  initial begin
    #0;
    repeat (RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    prst_n = 1'b1;
  end

  // SAMPLING
  // Outputs are sampled at the rising edge before the design updates them, as the
  // receiving register sees them. The first sample follows the release by half a cycle.
  localparam int PCLK_CHECKS = 300;

  int lclk_checks = 0;
  int fclk_checks = 0;
  int pclk_checks = 0;

  always @(posedge lclk) begin
    if (lrst_n) begin
      lclk_checks++;
      sample(RX_READY, $isunknown(rx_ready));
      sample(RQ_READY, $isunknown(rq_ready));
      sample(RQ_DONE_VALID, $isunknown(rq_done_valid));
      sample(FC_PH, $isunknown(fc_ph));
      sample(FC_PD, $isunknown(fc_pd));
      sample(FC_NPH, $isunknown(fc_nph));
      sample(FC_NPD, $isunknown(fc_npd));
      if (rq_done_valid === 1'b1) sample(RQ_DONE_TAG, $isunknown(rq_done_tag));
    end
  end

  // Only the DWs of the TLP count in eg_data. Those past its end in the last beat are
  // undefined, and a Cpl without data leaves five of its eight DWs unknown.
  int           eg_words_left = 0;
  int           eg_words;
  logic [255:0] eg_mask;

  function automatic int tlp_words(input logic [31:0] dw0);
    int payload;
    payload = dw0[30] ? ((dw0[9:0] == 10'd0) ? 1024 : int'(dw0[9:0])) : 0;
    return (dw0[29] ? 4 : 3) + payload;
  endfunction

  always @(posedge fclk) begin
    if (frst_n) begin
      fclk_checks++;
      sample(EG_VALID, $isunknown(eg_valid));
      if (eg_valid === 1'b1) begin
        sample(EG_SOP, $isunknown(eg_sop));
        sample(EG_EOP, $isunknown(eg_eop));
        if (eg_sop === 1'b1 && !$isunknown(eg_data[31:0])) eg_words_left = tlp_words(eg_data[31:0]);
        eg_words = (eg_words_left > 0 && eg_words_left < 8) ? eg_words_left : 8;
        eg_mask = {256{1'b1}} >> (32 * (8 - eg_words));
        sample(EG_DATA, $isunknown(eg_data & eg_mask));
        eg_words_left -= 8;
      end
    end
  end

  always @(posedge pclk) begin
    if (prst_n) begin
      pclk_checks++;
      sample(APB_PREADY, $isunknown(apb_pready));
      if (apb_pready === 1'b1 && apb_psel && apb_penable) begin
        sample(APB_PSLVERR, $isunknown(apb_pslverr));
        if (!apb_pwrite) sample(APB_PRDATA, $isunknown(apb_prdata));
      end
    end
  end

  // FABRIC
  // eg_ready stays low at first, so an unknown eg_valid cannot be flushed by a transfer.
  initial begin
    wait (fclk_checks > 0);
    repeat (1000) @(posedge fclk);
    eg_ready <= 1'b1;
  end

  // LINK TRAFFIC
  // Two reads announced with length 0, each ended by a Cpl, and a one-DW memory write
  // beside each. The first write goes ahead of its Cpl, so the Cpl must wait for the
  // write to drain. The second write follows its Cpl.
  localparam logic [7:0]   WRITE_FIRST_TAG = 8'd5;
  localparam logic [7:0]   CPL_FIRST_TAG = 8'd6;
  localparam logic [255:0] WRITE_BEAT = {128'd0, 32'ha5a5_5a5a, 32'h1000_0000, 32'h0100_000f, 32'h4000_0001};

  function automatic logic [255:0] cpl_beat(input logic [7:0] tag);
    return {160'd0, 16'h0000, tag, 8'h00, 32'h0200_0000, 32'h0a00_0000};
  endfunction

  task automatic announce(input logic [7:0] tag);
    rq_valid <= 1'b1;
    rq_tag <= tag;
    rq_addr <= '0;
    rq_len <= '0;
    @(posedge lclk);
    while (rq_ready !== 1'b1) @(posedge lclk);
    rq_valid <= 1'b0;
    rq_tag <= '0;
  endtask

  task automatic send_beat(input logic [255:0] beat);
    rx_valid <= 1'b1;
    rx_data <= beat;
    rx_sop <= 1'b1;
    rx_eop <= 1'b1;
    @(posedge lclk);
    while (rx_ready !== 1'b1) @(posedge lclk);
    rx_valid <= 1'b0;
    rx_data <= '0;
    rx_sop <= 1'b0;
    rx_eop <= 1'b0;
  endtask

  initial begin
    wait (lclk_checks > 0 && fclk_checks > 0 && pclk_checks > 0);
    repeat (1500) @(posedge lclk);

    // write ahead of the Cpl
    announce(WRITE_FIRST_TAG);
    repeat (4) @(posedge lclk);
    send_beat(WRITE_BEAT);
    repeat (4) @(posedge lclk);
    send_beat(cpl_beat(WRITE_FIRST_TAG));

    // Cpl ahead of the write
    repeat (200) @(posedge lclk);
    announce(CPL_FIRST_TAG);
    repeat (4) @(posedge lclk);
    send_beat(cpl_beat(CPL_FIRST_TAG));
    repeat (4) @(posedge lclk);
    send_beat(WRITE_BEAT);
  end

  // DELIVERY
  // Every TLP sent must leave on eg_, and each tag and posted credit must come back.
  int writes_out = 0;
  int cpls_out [2] = '{0, 0};
  int tags_released [2] = '{0, 0};
  int posted_credits = 0;

  always @(posedge fclk) begin
    if (frst_n && eg_valid === 1'b1 && eg_ready === 1'b1 && eg_sop === 1'b1) begin
      if (eg_data[31:0] === 32'h4000_0001) writes_out++;
      if (eg_data[31:24] === 8'h0a && eg_data[79:72] === WRITE_FIRST_TAG) cpls_out[0]++;
      if (eg_data[31:24] === 8'h0a && eg_data[79:72] === CPL_FIRST_TAG) cpls_out[1]++;
    end
  end

  always @(posedge lclk) begin
    if (lrst_n) begin
      if (rq_done_valid === 1'b1 && rq_done_tag === WRITE_FIRST_TAG) tags_released[0]++;
      if (rq_done_valid === 1'b1 && rq_done_tag === CPL_FIRST_TAG) tags_released[1]++;
      if (fc_ph === 1'b1) posted_credits++;
    end
  end

  // APB READ
  localparam logic [11:0] CPL_TIMEOUT = 12'h004;

  initial begin
    wait (lclk_checks > 0 && fclk_checks > 0 && pclk_checks > 0);
    repeat (150) @(posedge pclk);

    apb_psel <= 1'b1;
    apb_paddr <= CPL_TIMEOUT;
    @(posedge pclk);
    apb_penable <= 1'b1;
    @(posedge pclk);
    while (apb_pready !== 1'b1) @(posedge pclk);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= '0;
  end

  // REPORT
  int failed = 0;
  int lost = 0;
  bit functional = 1'b1;
  real final_sample;

  initial begin
    wait (pclk_checks == PCLK_CHECKS);

    // One more sample between clock edges, where a rising-edge sample cannot look
    #0.2;
    final_sample = $realtime;
    functional = (test_mode === 1'b0) && (scan_en === 1'b0);
    sample(RX_READY, $isunknown(rx_ready));
    sample(RQ_READY, $isunknown(rq_ready));
    sample(RQ_DONE_VALID, $isunknown(rq_done_valid));
    sample(FC_PH, $isunknown(fc_ph));
    sample(FC_PD, $isunknown(fc_pd));
    sample(FC_NPH, $isunknown(fc_nph));
    sample(FC_NPD, $isunknown(fc_npd));
    sample(EG_VALID, $isunknown(eg_valid));
    sample(APB_PREADY, $isunknown(apb_pready));

    $display("");
    $display("%-14s %-15s %8s %8s %12s", "output", "checked", "samples", "unknown", "first (ns)");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] > 0) begin
        $display("%-14s %-15s %8d %8d %12.3f", name[index], rule[index], checked[index], unknown[index],
                 first_unknown[index]);
        failed++;
      end else begin
        $display("%-14s %-15s %8d %8d %12s", name[index], rule[index], checked[index], 0, "-");
      end
    end

    $display("%-30s %8s %8s", "transfer", "expected", "seen");
    $display("%-30s %8d %8d", "MWr on eg_", 2, writes_out);
    $display("%-30s %8d %8d", "Cpl behind a write on eg_", 1, cpls_out[0]);
    $display("%-30s %8d %8d", "Cpl ahead of a write on eg_", 1, cpls_out[1]);
    $display("%-30s %8d %8d", "rq_done for the first tag", 1, tags_released[0]);
    $display("%-30s %8d %8d", "rq_done for the second tag", 1, tags_released[1]);
    $display("%-30s %8d %8d", "fc_ph pulses", 2, posted_credits);
    lost = (writes_out != 2) + (cpls_out[0] != 1) + (cpls_out[1] != 1) + (tags_released[0] != 1) +
           (tags_released[1] != 1) + (posted_credits != 2);
    $display("cycles checked: lclk %0d, fclk %0d, pclk %0d, and once at %0.3f ns", lclk_checks, fclk_checks,
             pclk_checks, final_sample);

    if (!functional) $display("XCHECK FAIL test_mode or scan_en not 0 at the final sample");
    else if (failed > 0) $display("XCHECK FAIL %0d outputs unknown after reset", failed);
    else if (lost > 0) $display("XCHECK FAIL %0d transfers differ from those expected", lost);
    else $display("XCHECK PASS no output unknown after reset, every transfer made");
    $finish;
  end

endmodule
