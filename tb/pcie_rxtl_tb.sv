// Self-checking top-level testbench of the receive transaction layer.
`timescale 1ns/1ps

module pcie_rxtl_tb;
  import rxtl_tb_pkg::*;

  // CLOCKS
  // lclk, fclk and pclk are the clocks of the bench's own domain processes. They
  // follow the clock pins in functional mode and sclk in test mode, while the
  // functional pins are held low.
  localparam real FCLK_PERIOD = 0.8333;
  localparam real PCLK_PERIOD = 10.0;
  localparam real SCLK_PERIOD = 10.0;

  localparam int CLOCKS_FUNCTIONAL = 0;
  localparam int CLOCKS_STOPPED = 1;
  localparam int CLOCKS_SCAN = 2;

  real lclk_period = 1.0;
  int clock_mode = CLOCKS_FUNCTIONAL;

  logic lclk = 1'b0;
  logic fclk = 1'b0;
  logic pclk = 1'b0;
  logic lclk_pin = 1'b0;
  logic fclk_pin = 1'b0;
  logic pclk_pin = 1'b0;
  logic sclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", lclk_period))
      lclk_period = 1.0;
    forever begin
      #(lclk_period / 2.0);
      lclk_pin = (clock_mode == CLOCKS_FUNCTIONAL) ? ~lclk_pin : 1'b0;
      if (clock_mode != CLOCKS_SCAN)
        lclk = lclk_pin;
    end
  end

  initial forever begin
    #(FCLK_PERIOD / 2.0);
    fclk_pin = (clock_mode == CLOCKS_FUNCTIONAL) ? ~fclk_pin : 1'b0;
    if (clock_mode != CLOCKS_SCAN)
      fclk = fclk_pin;
  end

  initial forever begin
    #(PCLK_PERIOD / 2.0);
    pclk_pin = (clock_mode == CLOCKS_FUNCTIONAL) ? ~pclk_pin : 1'b0;
    if (clock_mode != CLOCKS_SCAN)
      pclk = pclk_pin;
  end

  initial forever begin
    #(SCLK_PERIOD / 2.0);
    sclk = (clock_mode == CLOCKS_SCAN) ? ~sclk : 1'b0;
    if (clock_mode == CLOCKS_SCAN) begin
      lclk = sclk;
      fclk = sclk;
      pclk = sclk;
    end
  end

  // PORTS
  // The resets start high and fall at time 0, so the asynchronous stages of the reset synchronizers
  // see an edge. A reset that is low from the start acts only at the first clock edge.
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

  pcie_rxtl dut (
    .lclk (lclk_pin),
    .fclk (fclk_pin),
    .pclk (pclk_pin),
    .*
  );

  // CONSTANTS
  localparam int PH_INITIAL = 127;
  localparam int PD_INITIAL = 448;
  localparam int NPH_INITIAL = 127;
  localparam int NPD_INITIAL = 64;

  localparam logic [11:0] REG_REQUESTER_ID = 12'h000;
  localparam logic [11:0] REG_CPL_TIMEOUT = 12'h004;
  localparam logic [11:0] REG_OUTSTANDING = 12'h008;
  localparam logic [11:0] REG_UNEXPECTED_CPL = 12'h00C;
  localparam logic [11:0] REG_MALFORMED_CPL = 12'h010;
  localparam logic [11:0] REG_TIMEOUT_COUNT = 12'h014;
  localparam logic [23:0] CPL_TIMEOUT_RESET = 24'h00C350;
  localparam logic [11:0] UNMAPPED_ADDRESS = 12'h018;

  localparam int ENTRY_EDGES = 3;    // edges a raw reset may take to reach the port logic
  localparam int READY_EDGES = 16;   // edges after lrst_n rises before rx_ready must be high
  localparam int EGRESS_REQUEST_TLPS = 4;   // 256-byte writes that fit the 32-row request region, one part-written

  localparam int EG_HIGH = 0;
  localparam int EG_LOW = 1;
  localparam int EG_RANDOM = 2;
  localparam int EG_BURSTS = 3;
  localparam int EG_STOP = 4;

  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CA = 3'b100;
  localparam logic [2:0] STATUS_TIMEOUT = 3'b111;

  // RANDOM NUMBERS
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned rnd();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 32'd100) < percent;
  endfunction

  // MISMATCH REPORTING
  int errors = 0;
  bit trace = 1'b0;

  function automatic void mismatch(string text);
    errors++;
    $display("%0.3f ns  MISMATCH  %s", $realtime, text);
    $display("BENCH FAIL");
    $error("%s", text);
  endfunction

  // BENCH STATE
  string test_name = "workload";
  int seed = 1;
  realtime watchdog_ns = 100000.0;
  bit power_on_done = 1'b0;
  longint lclk_cycles = 0;

  int ph_available = PH_INITIAL;
  int pd_available = PD_INITIAL;
  int nph_available = NPH_INITIAL;
  int npd_available = NPD_INITIAL;
  int nph_low_water = NPH_INITIAL;
  int npd_low_water = NPD_INITIAL;
  int ph_low_water = PH_INITIAL;
  int pd_low_water = PD_INITIAL;
  Tlp posted_charge[$];
  Tlp nonposted_charge[$];

  Tlp posted_expect[$];
  Tlp nonposted_expect[$];
  Read cpl_expect[$];
  Read tag_owner[256];
  Read tag_last_read[256];
  int free_tags[$];
  bit tags_random = 1'b0;           // any free tag, else the oldest
  int tag_parity = -1;              // 0 or 1 takes only even or odd tags
  int slot_last_tag[256];
  realtime slot_release_time[256];  // last rq_done of a read in each slot
  bit slot_release_held[256];       // that read was held for its quarantine
  int slot_tag_changes = 0;         // announces into a used slot with another tag
  Read announce_q[$];
  Read announce_cur;
  int read_count = 0;
  int slot_count = 0;

  logic [15:0] requester_id_reg = '0;
  logic [23:0] cpl_timeout_reg = CPL_TIMEOUT_RESET;
  int expect_unexpected = 0;
  int expect_malformed = 0;
  int expect_timeout = 0;

  Tlp rx_q[$];
  int rx_q_requests = 0;
  Tlp rx_cur;
  int rx_beat = 0;
  int rx_gap_permille = 0;
  int rq_gap_percent = 0;
  longint rx_seq = 0;
  int tlp_number = 0;

  int eg_mode = EG_HIGH;
  int eg_high_percent = 50;
  int eg_run = 0;
  bit eg_state = 1'b0;
  int eg_stop_beat = 0;
  bit eg_in_tlp = 1'b0;
  int eg_taken = 0;
  int eg_expect_beats = 0;
  logic [31:0] eg_words[$];
  tlp_class_t eg_kind = POSTED;
  Tlp eg_tlp;
  Read eg_read;
  realtime fclk_edge_now = 0.0;
  realtime fclk_edge_previous = 0.0;
  realtime eg_tlp_launch = 0.0;
  realtime eg_last_launch = -1.0;
  realtime eg_last_eop = -1.0;
  int eg_tlps = 0;

  realtime cpl_last_end = 0.0;
  bit pair_watch = 1'b0;
  int passes_cpl = 0;
  int passes_nonposted = 0;
  bit latency_watch = 1'b0;
  int latency_checks = 0;
  realtime latency_max = 0.0;
  bit timeout_watch = 1'b0;
  realtime line_time[$];
  int line_bank[$];
  int line_slot[$];
  realtime header_time[$];          // completion headers accepted on rx_
  realtime history_ns = 100.0;      // how long line and header records are kept

  realtime window_start = -1.0;
  realtime window_end = -1.0;
  longint window_rx_beats = 0;
  longint window_eg_beats = 0;

  int lrst_low_edges = 0;
  int lrst_high_edges = 0;
  int frst_low_edges = 0;
  int prst_low_edges = 0;
  realtime frst_loss_until = -1.0;

  // TRAFFIC MIX
  bit feed_on = 1'b0;
  int mix_write_long = 0;
  int mix_write_short = 0;
  int mix_message = 0;
  int mix_read_request = 0;
  int mix_other_request = 0;
  int mix_read = 0;
  int mix_config = 0;
  int request_ro_percent = 20;
  int request_ido_percent = 20;
  int request_digest_percent = 10;
  bit reads_aligned = 1'b0;
  int read_split_percent = 50;
  int read_ro_percent = 20;
  int read_ido_percent = 20;
  int read_ep_percent = 0;
  int read_digest_percent = 10;
  int read_mixed_percent = 0;
  realtime read_delay_min = 20.0;
  realtime read_delay_max = 300.0;
  int read_limit = 64;

  localparam logic [15:0] REQUESTERS[4] = '{16'h0100, 16'h0200, 16'h0300, 16'h0400};

  function automatic logic [15:0] pick_requester();
    return REQUESTERS[rnd_range(0, 3)];
  endfunction

  // TLP BUILDERS
  function automatic Tlp make_request(logic [2:0] format, logic [4:0] kind, int payload, int length_field,
                                      logic [15:0] requester, bit relaxed, bit id_based, bit digest);
    Tlp t = new;
    logic [31:0] dw0;
    tlp_number++;
    dw0 = '0;
    dw0[31:29] = format;
    dw0[28:24] = kind;
    dw0[22:20] = 3'(rnd());
    dw0[18] = id_based;
    dw0[15] = digest;
    dw0[14] = chance(2);
    dw0[13] = relaxed;
    dw0[12] = 1'(rnd());
    dw0[9:0] = 10'(length_field);
    t.dw.push_back(dw0);
    t.dw.push_back({requester, 8'(tlp_number), 8'hff});
    if (format[0])
      t.dw.push_back(32'(rnd_range(1, 15)));
    t.dw.push_back({20'(tlp_number), 10'(rnd()), 2'b00});
    repeat (payload)
      t.dw.push_back(rnd());
    if (digest)
      t.dw.push_back(rnd());
    t.kind = tlp_class(dw0);
    t.hdr = format[0] ? 4 : 3;
    t.pay = payload;
    t.digest = digest;
    return t;
  endfunction

  function automatic Tlp make_write(int dws, logic [15:0] requester, bit relaxed, bit id_based, bit digest);
    return make_request(chance(30) ? 3'b011 : 3'b010, 5'b00000, dws, dws, requester, relaxed, id_based, digest);
  endfunction

  function automatic Tlp make_memory_read(logic [15:0] requester, bit relaxed, bit id_based, bit digest);
    return make_request(chance(30) ? 3'b001 : 3'b000, chance(5) ? 5'b00001 : 5'b00000, 0, rnd_range(1, 64),
                        requester, relaxed, id_based, digest);
  endfunction

  function automatic Tlp make_message(int dws, logic [15:0] requester, bit digest);
    if (dws == 0)
      return make_request(3'b001, 5'b10100, 0, 0, requester, 1'b0, 1'b0, digest);
    return make_request(3'b011, 5'b10000 | 5'(rnd_range(0, 4)), dws, dws, requester, 1'b0, 1'b0, digest);
  endfunction

  function automatic Tlp make_atomic(logic [15:0] requester, bit digest);
    int choice = rnd_range(0, 2);
    int dws = (choice == 2) ? 2 * rnd_range(1, 4) : rnd_range(1, 2);
    logic [4:0] kind = (choice == 0) ? 5'b01100 : (choice == 1) ? 5'b01101 : 5'b01110;
    if (choice == 2 && dws == 6)
      dws = 8;
    return make_request(chance(50) ? 3'b011 : 3'b010, kind, dws, dws, requester, chance(request_ro_percent),
                        chance(request_ido_percent), digest);
  endfunction

  function automatic Tlp make_other_request(logic [15:0] requester, bit digest);
    case (rnd_range(0, 4))
      0: return make_request(3'b000, 5'b00010, 0, 1, requester, 1'b0, 1'b0, digest);
      1: return make_request(3'b010, 5'b00010, 1, 1, requester, 1'b0, 1'b0, digest);
      2: return make_request(3'b000, 5'b00100, 0, 1, requester, 1'b0, 1'b0, digest);
      3: return make_request(3'b010, 5'b00101, 1, 1, requester, 1'b0, 1'b0, digest);
      default: return make_atomic(requester, digest);
    endcase
  endfunction

  function automatic Tlp make_completion(Read rd, int start, int bytes, logic [2:0] status, bit with_data,
                                         int extra_dws, bit poisoned, bit relaxed, bit id_based, bit digest,
                                         logic [15:0] completer);
    Tlp t = new;
    logic [31:0] dw0;
    int lower = start & 127;
    int length = with_data ? ((lower % 4) + bytes + 3) / 4 + extra_dws : 0;
    dw0 = '0;
    dw0[31:29] = with_data ? 3'b010 : 3'b000;
    dw0[28:24] = rd.locked ? 5'b01011 : 5'b01010;
    dw0[18] = id_based;
    dw0[15] = digest;
    dw0[14] = poisoned;
    dw0[13] = relaxed;
    dw0[9:0] = 10'(length);
    t.dw.push_back(dw0);
    t.dw.push_back({completer, status, 1'b0, 12'(rd.address + rd.length - start)});
    t.dw.push_back({16'(rnd()), 8'(rd.tag), 1'b0, 7'(lower)});
    for (int j = 0; j < length; j++) begin
      logic [31:0] word;
      for (int b = 0; b < 4; b++) begin
        int address = (lower & ~3) + 4 * j + b;
        if (address >= rd.address && address < rd.address + rd.length && address < 128)
          word[31 - 8 * b -: 8] = rd.data[address];
        else
          word[31 - 8 * b -: 8] = 8'(rnd());
      end
      t.dw.push_back(word);
    end
    if (digest)
      t.dw.push_back(rnd());
    t.kind = COMPLETION;
    t.hdr = 3;
    t.pay = length;
    t.digest = digest;
    return t;
  endfunction

  // QUEUEING
  function automatic void push_rx(Tlp t);
    rx_q.push_back(t);
    if (t.kind != COMPLETION)
      rx_q_requests++;
  endfunction

  function automatic Read new_read(int address, int length);
    Read rd = new;
    rd.number = read_count++;
    rd.address = address;
    rd.length = length;
    rd.remaining = length;
    rd.completer_id = pick_requester();
    rd.split_pct = read_split_percent;
    rd.ro_pct = read_ro_percent;
    rd.ido_pct = read_ido_percent;
    rd.ep_pct = read_ep_percent;
    rd.digest_pct = read_digest_percent;
    rd.mixed_pct = read_mixed_percent;
    rd.delay_min = read_delay_min;
    rd.delay_max = read_delay_max;
    foreach (rd.data[i])
      rd.data[i] = 8'(rnd());
    return rd;
  endfunction

  // Oldest free tag, or a random one, of the parity asked for; -1 when there is none
  function automatic int take_tag();
    int candidates[$];
    int index;
    foreach (free_tags[i])
      if (tag_parity < 0 || free_tags[i] % 2 == tag_parity)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    index = candidates[tags_random ? rnd_range(0, candidates.size() - 1) : 0];
    take_tag = free_tags[index];
    free_tags.delete(index);
  endfunction

  // Returns null when every tag is in use
  function automatic Read request_read(int address, int length, bit respond);
    Read rd;
    int tag = take_tag();
    if (tag < 0)
      return null;
    rd = new_read(address, length);
    rd.tag = tag;
    rd.respond = respond;
    announce_q.push_back(rd);
    return rd;
  endfunction

  // COMPLETER
  function automatic void complete_read(Read rd, realtime when);
    int starts[$];
    int sizes[$];
    Tlp last;
    if (rd.length == 0) begin
      push_completion(make_completion(rd, 0, 0, (rd.fault == FAULT_STATUS) ? STATUS_UR : STATUS_SC, 1'b0, 0,
                                      1'b0, chance(rd.ro_pct), chance(rd.ido_pct), chance(rd.digest_pct),
                                      rd.completer_id), when);
      return;
    end
    if (rd.address < 64 && rd.address + rd.length > 64 &&
        (chance(rd.split_pct) || rd.fault == FAULT_SECOND_STATUS)) begin
      starts = '{rd.address, 64};
      sizes = '{64 - rd.address, rd.address + rd.length - 64};
    end else begin
      starts = '{rd.address};
      sizes = '{rd.length};
    end
    foreach (starts[i]) begin
      logic [2:0] status = STATUS_SC;
      bit with_data = 1'b1;
      int extra = 0;
      begin
        if (i == 0 && rd.fault == FAULT_STATUS) begin
          status = STATUS_UR;
          with_data = 1'b0;
        end
        if (i == 0 && rd.fault == FAULT_STATUS_DATA) begin
          status = STATUS_UR;
          extra = 2 * rnd_range(0, 1);
        end
        if (i == 1 && rd.fault == FAULT_SECOND_STATUS) begin
          status = STATUS_CA;
          with_data = 1'b0;
        end
        if (i == starts.size() - 1 && rd.fault == FAULT_TOO_LONG)
          extra = 1;
        if (i == 0 && rd.fault == FAULT_NO_DATA)
          with_data = 1'b0;
      end
      last = make_completion(rd, starts[i], sizes[i], status, with_data, extra, chance(rd.ep_pct),
                             chance(rd.ro_pct), chance(rd.ido_pct), chance(rd.digest_pct),
                             chance(rd.mixed_pct) ? pick_requester() : rd.completer_id);
      last.beat_gap = rd.beat_gap;
      push_completion(last, when);
      if (status != STATUS_SC || !with_data)
        break;
    end
    if (rd.fault == FAULT_DUPLICATE) begin
      Tlp copy = new;
      copy.dw = last.dw;
      copy.kind = COMPLETION;
      copy.hdr = last.hdr;
      copy.pay = last.pay;
      copy.digest = last.digest;
      push_completion(copy, when);
    end
  endfunction

  function automatic void push_completion(Tlp t, realtime when);
    t.not_before = when;
    push_rx(t);
  endfunction

  // READ MODEL
  function automatic void end_read(Read rd, Tlp t, int state, logic [2:0] status);
    rd.state = state;
    rd.status = status;
    rd.end_remaining = rd.length == 0 ? 0 : rd.remaining;
    rd.finish_seq = t.seq;
    rd.end_completer_id = t.dw[1][31:16];
    rd.requester_id = requester_id_reg;
    t.ends = rd;
  endfunction

  function automatic void completion_received(Tlp t);
    logic [7:0] tag = t.dw[2][15:8];
    Read rd = tag_owner[tag];
    logic [2:0] status = t.dw[1][15:13];
    int lower = int'(t.dw[2][6:0]);
    bit with_data = t.dw[0][30];
    int used;
    if (rd == null || rd.state != READ_OPEN) begin
      expect_unexpected++;
      return;
    end
    rd.remaining_before = rd.remaining;
    rd.header_time = $realtime;
    rd.ep_before = rd.ep;
    rd.ro_before = rd.ro;
    rd.ido_before = rd.ido;
    rd.completions_before = rd.completions;
    rd.ep |= t.dw[0][14];
    rd.ro &= t.dw[0][13];
    rd.ido &= t.dw[0][18];
    if (rd.completer_seen && t.dw[1][31:16] != rd.first_completer_id)
      rd.ido = 1'b0;
    if (!rd.completer_seen)
      rd.first_completer_id = t.dw[1][31:16];
    rd.completer_seen = 1'b1;
    rd.completions++;
    if (rd.length == 0) begin
      end_read(rd, t, READ_ENDED, status);
    end else if (status != STATUS_SC) begin
      end_read(rd, t, READ_ENDED, status);
    end else if (!with_data || t.pay > ((lower % 4) + rd.remaining + 3) / 4) begin
      expect_malformed++;
      rd.malformed = 1'b1;
      end_read(rd, t, READ_ENDED, STATUS_CA);
    end else begin
      used = 4 * t.pay - (lower % 4);
      if (used > rd.remaining)
        used = rd.remaining;
      while (line_time.size() > 0 && line_time[0] < $realtime - history_ns) begin
        void'(line_time.pop_front());
        void'(line_bank.pop_front());
        void'(line_slot.pop_front());
      end
      for (int line = lower / 32; line <= (lower + used - 1) / 32 && line < 4; line++) begin
        line_time.push_back($realtime);
        line_bank.push_back((line + rd.slot) % 4);
        line_slot.push_back(rd.slot);
      end
      rd.remaining -= used;
      if (rd.remaining == 0)
        end_read(rd, t, READ_FINISHED, STATUS_SC);
    end
  endfunction

  // Lines written to one completion bank near t0, beyond the two that its buffer holds
  function automatic int bank_allowance(Read rd);
    int worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      int count = 0;
      foreach (line_time[i])
        if (line_bank[i] == bank && line_slot[i] != rd.slot && line_time[i] > rd.t0 - 4.0 * lclk_period &&
            line_time[i] <= rd.t0 + 13.0 * lclk_period)
          count++;
      if (count - 2 > worst)
        worst = count - 2;
    end
    return worst;
  endfunction

  // Lines written to each completion bank in (from, to], beyond the two that its buffer holds
  function automatic int lines_beyond_two(realtime from, realtime to);
    int total = 0;
    for (int bank = 0; bank < 4; bank++) begin
      int count = 0;
      foreach (line_time[i])
        if (line_bank[i] == bank && line_time[i] > from && line_time[i] <= to)
          count++;
      if (count > 2)
        total += count - 2;
    end
    return total;
  endfunction

  function automatic int headers_between(realtime from, realtime to);
    int count = 0;
    foreach (header_time[i])
      if (header_time[i] > from && header_time[i] <= to)
        count++;
    return count;
  endfunction

  // A completion that finishes the head read with nothing to wait for gets the latency bound
  function automatic void qualify(Read rd);
    Read head;
    bit ro = rd.ro && rd.ro_before;
    bit ido = rd.ido && rd.ido_before;
    rd.qualified = 1'b0;
    if (!latency_watch || eg_mode != EG_HIGH)
      return;
    head = null;
    foreach (cpl_expect[i])
      if (!cpl_expect[i].lossable) begin
        head = cpl_expect[i];
        break;
      end
    if (head != rd)
      return;
    foreach (posted_expect[i]) begin
      if (posted_expect[i].seq >= rd.finish_seq)
        break;
      if (!(ro || (ido && rd.end_completer_id != posted_expect[i].requester_id())))
        return;
    end
    rd.qualified = 1'b1;
    rd.bound = rd.t0 + 13.0 * lclk_period + 5.0 * FCLK_PERIOD;
  endfunction

  // RX AND RQ DRIVERS
  function automatic void announce_taken();
    Read rd = announce_cur;
    if (trace)
      $display("%0.3f ns  rq_ tag 0x%02x slot %0d address %0d length %0d", $realtime, rd.tag, slot_count % 256,
               rd.address, rd.length);
    rd.announced = 1'b1;
    rd.announce_time = $realtime;
    rd.announce_seq = rx_seq;
    rd.slot = slot_count % 256;
    if (slot_count >= 256 && slot_last_tag[rd.slot] != rd.tag)
      slot_tag_changes++;
    slot_last_tag[rd.slot] = rd.tag;
    slot_count++;
    tag_owner[rd.tag] = rd;
    tag_last_read[rd.tag] = rd;
    cpl_expect.push_back(rd);
    announce_cur = null;
    if (rd.respond)
      complete_read(rd, $realtime + rd.delay_min + (rd.delay_max - rd.delay_min) * real'(rnd() % 1000) / 1000.0);
  endfunction

  function automatic void beat_taken();
    if (rx_beat == 0) begin
      if (trace)
        $display("%0.3f ns  rx_ %08x %08x %08x", $realtime, rx_cur.dw[0], rx_cur.dw[1], rx_cur.dw[2]);
      rx_cur.seq = rx_seq;
      rx_cur.rx_time = $realtime;
      rx_seq += 1;
      case (rx_cur.kind)
        POSTED: begin
          posted_expect.push_back(rx_cur);
          posted_charge.push_back(rx_cur);
        end
        NONPOSTED: begin
          nonposted_expect.push_back(rx_cur);
          nonposted_charge.push_back(rx_cur);
        end
        default: begin
          header_time.push_back($realtime);
          while (header_time[0] < $realtime - history_ns)
            void'(header_time.pop_front());
          completion_received(rx_cur);
        end
      endcase
    end
    if ($realtime > window_start && $realtime <= window_end)
      window_rx_beats += 1;
    rx_cur.gap_left = rx_cur.beat_gap;
    rx_beat++;
    if (rx_beat == rx_cur.beats()) begin
      if (rx_cur.ends != null) begin
        rx_cur.ends.t0 = $realtime;
        qualify(rx_cur.ends);
      end
      rx_cur = null;
    end
  endfunction

  function automatic void pick_rx();
    bit posted_blocked = 1'b0;
    bit nonposted_blocked = 1'b0;
    for (int i = 0; i < rx_q.size() && i < 64; i++) begin
      Tlp t = rx_q[i];
      if (t.not_before > $realtime)
        continue;
      if (t.kind == POSTED) begin
        if (posted_blocked)
          continue;
        if (ph_available < 1 || pd_available < t.data_credits()) begin
          posted_blocked = 1'b1;
          continue;
        end
        ph_available--;
        pd_available -= t.data_credits();
        if (ph_available < ph_low_water)
          ph_low_water = ph_available;
        if (pd_available < pd_low_water)
          pd_low_water = pd_available;
      end else if (t.kind == NONPOSTED) begin
        if (nonposted_blocked)
          continue;
        if (nph_available < 1 || npd_available < t.data_credits()) begin
          nonposted_blocked = 1'b1;
          continue;
        end
        nph_available--;
        npd_available -= t.data_credits();
        if (nph_available < nph_low_water)
          nph_low_water = nph_available;
        if (npd_available < npd_low_water)
          npd_low_water = npd_available;
      end
      rx_q.delete(i);
      if (t.kind != COMPLETION)
        rx_q_requests--;
      rx_cur = t;
      rx_beat = 0;
      return;
    end
  endfunction

  function automatic void drive_rx();
    if (rx_valid && !rx_ready)
      return;
    if (rx_cur == null)
      pick_rx();
    if (rx_cur != null) begin
      if (rx_beat > 0 && rx_cur.gap_left > 0) begin
        rx_cur.gap_left--;
        rx_valid <= 1'b0;
        return;
      end
    end
    if (rx_cur == null || (rx_gap_permille > 0 && int'(rnd() % 1000) < rx_gap_permille)) begin
      rx_valid <= 1'b0;
      rx_data <= {8{rnd()}};
      return;
    end
    for (int i = 0; i < 8; i++) begin
      int index = 8 * rx_beat + i;
      rx_data[32 * i +: 32] <= (index < rx_cur.dw.size()) ? rx_cur.dw[index] : rnd();
    end
    rx_valid <= 1'b1;
    rx_sop <= rx_beat == 0;
    rx_eop <= rx_beat == rx_cur.beats() - 1;
  endfunction

  function automatic void drive_rq();
    if (rq_valid && !rq_ready)
      return;
    if (announce_cur == null && announce_q.size() > 0 && !chance(rq_gap_percent))
      announce_cur = announce_q.pop_front();
    if (announce_cur == null) begin
      rq_valid <= 1'b0;
      return;
    end
    rq_valid <= 1'b1;
    rq_tag <= 8'(announce_cur.tag);
    rq_addr <= 7'(announce_cur.address);
    rq_len <= 8'(announce_cur.length);
  endfunction

  // TRAFFIC FEED
  function automatic void feed();
    int total = mix_write_long + mix_write_short + mix_message + mix_read_request + mix_other_request + mix_read +
                mix_config;
    int pick;
    logic [15:0] requester = pick_requester();
    bit digest = chance(request_digest_percent);
    if (!feed_on || total == 0 || rx_q_requests >= 4)
      return;
    pick = rnd_range(0, total - 1);
    if (pick < mix_write_long) begin
      push_rx(make_write(64, requester, chance(request_ro_percent), chance(request_ido_percent), digest));
      return;
    end
    pick -= mix_write_long;
    if (pick < mix_write_short) begin
      push_rx(make_write(rnd_range(1, 40), requester, chance(request_ro_percent), chance(request_ido_percent), digest));
      return;
    end
    pick -= mix_write_short;
    if (pick < mix_message) begin
      push_rx(make_message(chance(50) ? 0 : rnd_range(1, 16), requester, digest));
      return;
    end
    pick -= mix_message;
    if (pick < mix_read_request) begin
      push_rx(make_memory_read(requester, chance(request_ro_percent), chance(request_ido_percent), digest));
      return;
    end
    pick -= mix_read_request;
    if (pick < mix_other_request) begin
      push_rx(make_other_request(requester, digest));
      return;
    end
    pick -= mix_other_request;
    if (cpl_expect.size() + announce_q.size() >= read_limit || announce_q.size() > 4)
      return;
    if (pick < mix_read) begin
      int address = reads_aligned ? 0 : rnd_range(0, 127);
      int length = reads_aligned ? 128 : rnd_range(1, 128 - address);
      void'(request_read(address, length, 1'b1));
      return;
    end
    void'(request_read(0, chance(50) ? 4 : 0, 1'b1));
  endfunction

  // RATE MIXES
  // Header-only and data TLPs mixed at random, so that the posted buffer's read and
  // write beats change parity from one TLP to the next.
  localparam int MIX_WRITE_MESSAGE = 0;   // 1-DW MWr, 3-DW header, and Msg, 4-DW header, 50/50
  localparam int MIX_READ_CONFIG = 1;     // MRd and 1-DW CfgWr0, 50/50
  localparam int MIX_POSTED_ANY = 2;      // MWr, Msg and MsgD of any length
  localparam int MIX_WRITE_READ = 3;      // MWr of any length, one MRd in nine
  localparam int MIXES = 4;

  int rate_mix = -1;                      // mix kept on rx_, -1 for none

  function automatic Tlp make_mix_tlp(int mix);
    logic [15:0] requester = pick_requester();
    case (mix)
      MIX_WRITE_MESSAGE:
        return chance(50) ? make_request(3'b010, 5'b00000, 1, 1, requester, 1'b0, 1'b0, 1'b0)
                          : make_message(0, requester, 1'b0);
      MIX_READ_CONFIG:
        return chance(50) ? make_memory_read(requester, 1'b0, 1'b0, 1'b0)
                          : make_request(3'b010, 5'b00100, 1, 1, requester, 1'b0, 1'b0, 1'b0);
      MIX_POSTED_ANY:
        case (rnd_range(0, 2))
          0: return make_write(rnd_range(1, 64), requester, 1'b0, 1'b0, 1'b0);
          1: return make_message(0, requester, 1'b0);
          default: return make_message(rnd_range(1, 64), requester, 1'b0);
        endcase
      default:
        return (rnd_range(0, 8) == 0) ? make_memory_read(requester, 1'b0, 1'b0, 1'b0)
                                      : make_write(rnd_range(1, 64), requester, 1'b0, 1'b0, 1'b0);
    endcase
  endfunction

  function automatic void feed_rate_mix();
    if (rate_mix < 0)
      return;
    while (rx_q.size() < 4)
      push_rx(make_mix_tlp(rate_mix));
  endfunction

  // LCLK SIDE
  always @(posedge lclk) begin : lclk_side
    lclk_cycles += 1;
    if (lrst_n !== 1'b1) begin
      lrst_low_edges++;
      lrst_high_edges = 0;
      if (lrst_low_edges > ENTRY_EDGES && (rx_ready !== 1'b0 || rq_ready !== 1'b0))
        mismatch("rx_ready or rq_ready high while lrst_n is asserted");
      if (lrst_low_edges > ENTRY_EDGES && (fc_ph !== 1'b0 || fc_pd !== '0 || fc_nph !== 1'b0 || fc_npd !== '0 ||
                                           rq_done_valid !== 1'b0))
        mismatch("credit or tag release while lrst_n is asserted");
      rx_valid <= 1'b0;
      rq_valid <= 1'b0;
    end else begin
      lrst_low_edges = 0;
      lrst_high_edges++;
      if (power_on_done) begin
        if ($isunknown({rx_ready, rq_ready, fc_ph, fc_pd, fc_nph, fc_npd, rq_done_valid}))
          mismatch("unknown value on an lclk control output");
        if (lrst_high_edges > READY_EDGES && rx_ready !== 1'b1)
          mismatch("rx_ready low out of reset");
        credits_returned();
        tag_released();
      end
      if (rq_valid && rq_ready && announce_cur != null)
        announce_taken();
      if (rx_valid && rx_ready && rx_cur != null)
        beat_taken();
      feed();
      feed_rate_mix();
      drive_rq();
      drive_rx();
    end
  end

  function automatic void credits_returned();
    if (fc_ph) begin
      if (posted_charge.size() == 0) begin
        mismatch("fc_ph with no posted TLP held");
      end else begin
        Tlp t = posted_charge.pop_front();
        if (int'(fc_pd) != t.data_credits())
          mismatch($sformatf("fc_pd %0d for a posted TLP of %0d data credits", fc_pd, t.data_credits()));
        t.released = 1'b1;
        t.release_time = $realtime;
        if ($realtime <= frst_loss_until)
          t.lossable = 1'b1;
      end
      ph_available++;
      pd_available += int'(fc_pd);
    end else if (fc_pd != 0) begin
      mismatch($sformatf("fc_pd %0d without fc_ph", fc_pd));
    end
    if (fc_nph) begin
      if (nonposted_charge.size() == 0) begin
        mismatch("fc_nph with no non-posted TLP held");
      end else begin
        Tlp t = nonposted_charge.pop_front();
        if (int'(fc_npd) != t.data_credits())
          mismatch($sformatf("fc_npd %0d for a non-posted TLP of %0d data credits", fc_npd, t.data_credits()));
        t.released = 1'b1;
        t.release_time = $realtime;
        if ($realtime <= frst_loss_until)
          t.lossable = 1'b1;
      end
      nph_available++;
      npd_available += int'(fc_npd);
    end else if (fc_npd != 0) begin
      mismatch($sformatf("fc_npd %0d without fc_nph", fc_npd));
    end
    if (ph_available > PH_INITIAL || pd_available > PD_INITIAL || nph_available > NPH_INITIAL ||
        npd_available > NPD_INITIAL)
      mismatch($sformatf("credits above the advertised values (PH %0d PD %0d NPH %0d NPD %0d)", ph_available,
                         pd_available, nph_available, npd_available));
  endfunction

  function automatic void tag_released();
    Read rd;
    realtime timeout_ns = real'(cpl_timeout_reg) * 1024.0 * lclk_period;
    if (!rq_done_valid)
      return;
    if (trace)
      $display("%0.3f ns  rq_done tag 0x%02x", $realtime, rq_done_tag);
    rd = tag_owner[rq_done_tag];
    if (rd == null) begin
      mismatch($sformatf("rq_done_valid for tag 0x%02x, which is not outstanding", rq_done_tag));
      return;
    end
    if (rd.state == READ_FINISHED && rd.t0 == 0.0)
      mismatch($sformatf("tag 0x%02x released before the last beat of its completion", rq_done_tag));
    if ((rd.state == READ_FINISHED || rd.state == READ_ENDED) && rd.emitted
        && rd.launch_time < slot_release_time[(rd.slot + 255) % 256]
        && $realtime > free_deadline(rd.slot) + 0.001)
      mismatch($sformatf("tag 0x%02x of slot %0d released %0.1f ns after the slot ahead, although its completion %s",
                         rq_done_tag, rd.slot, $realtime - slot_release_time[(rd.slot + 255) % 256],
                         "had left before"));
    if (rd.state == READ_OPEN || rd.state == READ_TIMED_OUT) begin
      if (cpl_timeout_reg == 0 || $realtime < rd.announce_time + 2.0 * timeout_ns)
        mismatch($sformatf("tag 0x%02x released before its read finished or its quarantine ended", rq_done_tag));
      else if (timeout_watch && rd.emitted && $realtime < rd.launch_time + timeout_ns - 50.0)
        mismatch($sformatf("tag 0x%02x released %0.1f ns after its timed-out completion, under T", rq_done_tag,
                           $realtime - rd.launch_time));
      else if (timeout_watch && $realtime > release_due(rd, timeout_ns) + 0.001)
        mismatch($sformatf("tag 0x%02x of slot %0d released %0.1f ns after its announce, past 2.5 T, and %0.1f ns %s",
                           rq_done_tag, rd.slot, $realtime - rd.announce_time,
                           $realtime - slot_release_time[(rd.slot + 255) % 256], "after the slot ahead"));
      if (rd.state == READ_OPEN) begin
        rd.state = READ_TIMED_OUT;
        rd.status = STATUS_TIMEOUT;
        rd.end_remaining = rd.remaining;
        rd.end_completer_id = '0;
        rd.requester_id = requester_id_reg;
        expect_timeout++;
      end
    end
    rd.released = 1'b1;
    rd.release_time = $realtime;
    slot_release_time[rd.slot] = $realtime;
    slot_release_held[rd.slot] = rd.state == READ_TIMED_OUT;
    if ($realtime <= frst_loss_until && !rd.emitted)
      rd.lossable = 1'b1;
    tag_owner[rq_done_tag] = null;
    free_tags.push_back(int'(rq_done_tag));
  endfunction

  // LCLK RESET
  always @(negedge lrst_n) begin
    if (power_on_done)
      forget_lclk_state();
  end

  // Everything held on the lclk side is lost, and what was published may still leave
  function automatic void forget_lclk_state();
    foreach (posted_expect[i])
      posted_expect[i].lossable = !posted_expect[i].must_appear;
    foreach (nonposted_expect[i])
      nonposted_expect[i].lossable = 1'b1;
    foreach (cpl_expect[i])
      cpl_expect[i].lossable = 1'b1;
    posted_charge.delete();
    nonposted_charge.delete();
    ph_available = PH_INITIAL;
    pd_available = PD_INITIAL;
    nph_available = NPH_INITIAL;
    npd_available = NPD_INITIAL;
    rx_q.delete();
    rx_q_requests = 0;
    rx_cur = null;
    foreach (announce_q[i])
      free_tags.push_back(announce_q[i].tag);
    announce_q.delete();
    if (announce_cur != null)
      free_tags.push_back(announce_cur.tag);
    announce_cur = null;
    for (int tag = 0; tag < 256; tag++)
      if (tag_owner[tag] != null) begin
        tag_owner[tag].released = 1'b1;
        tag_owner[tag] = null;
        free_tags.push_back(tag);
      end
    slot_count = 0;
    requester_id_reg = '0;
    cpl_timeout_reg = CPL_TIMEOUT_RESET;
    expect_unexpected = 0;
    expect_malformed = 0;
    expect_timeout = 0;
  endfunction

  // FCLK RESET
  // Releases up to 20 ns after frst_n ends may still belong to TLPs written into the discarded FIFO
  always @(posedge frst_n) begin
    if (power_on_done) begin
      frst_loss_until = $realtime + 20.0;
      mark_frst_losses($realtime);
    end
  end

  // TLPs written toward the fabric before frst_n ended may have been discarded
  function automatic void mark_frst_losses(realtime release_limit);
    foreach (posted_expect[i])
      if (posted_expect[i].released && posted_expect[i].release_time <= release_limit)
        posted_expect[i].lossable = 1'b1;
    foreach (nonposted_expect[i])
      if (nonposted_expect[i].released && nonposted_expect[i].release_time <= release_limit)
        nonposted_expect[i].lossable = 1'b1;
    foreach (cpl_expect[i])
      if (cpl_expect[i].released && cpl_expect[i].release_time <= release_limit)
        cpl_expect[i].lossable = 1'b1;
  endfunction

  // EGRESS
  function automatic void drive_eg_ready();
    case (eg_mode)
      EG_HIGH: eg_ready <= 1'b1;
      EG_LOW: eg_ready <= 1'b0;
      EG_RANDOM: eg_ready <= chance(eg_high_percent);
      EG_BURSTS: begin
        if (eg_run <= 0) begin
          eg_state = !eg_state;
          eg_run = eg_state ? rnd_range(1, 48) : rnd_range(1, 32);
        end
        eg_run--;
        eg_ready <= eg_state;
      end
      default: eg_ready <= (eg_in_tlp ? eg_taken : 0) < eg_stop_beat;
    endcase
  endfunction

  function automatic bit header_matches(Tlp t, logic [31:0] words[8]);
    logic [31:0] first = t.dw[0];
    first[15] = 1'b0;
    if (words[0] !== first)
      return 1'b0;
    for (int i = 1; i < t.hdr; i++)
      if (words[i] !== t.dw[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // A read that a reset may have lost can share its tag with a later read, so it is
  // taken only when the address, status, byte count and first payload bytes agree.
  function automatic bit completion_fits(Read rd, logic [31:0] words[8]);
    if (words[2][6:0] !== 7'(rd.address))
      return 1'b0;
    if (rd.state == READ_OPEN)
      return words[1][15:13] === STATUS_TIMEOUT;
    if (rd.state != READ_FINISHED)
      return words[1][15:13] === rd.status;
    if (words[1][15:0] !== {STATUS_SC, 1'b0, 12'(rd.length)})
      return 1'b0;
    for (int j = 0; j < 5; j++)
      for (int b = 0; b < 4; b++) begin
        int address = (rd.address & ~3) + 4 * j + b;
        if (address >= rd.address && address < rd.address + rd.length &&
            words[3 + j][31 - 8 * b -: 8] !== rd.data[address])
          return 1'b0;
      end
    return 1'b1;
  endfunction

  function automatic void start_tlp(logic [31:0] words[8]);
    logic [31:0] dw0 = words[0];
    if (trace)
      $display("%0.3f ns  eg_ %08x %08x %08x %08x", $realtime, words[0], words[1], words[2], words[3]);
    eg_kind = tlp_class(dw0);
    eg_tlp = null;
    eg_read = null;
    eg_expect_beats = (header_dws(dw0) + payload_dws(dw0) + 7) / 8;
    if (dw0[15])
      mismatch($sformatf("TD set on eg_ (DW0 0x%08x)", dw0));
    case (eg_kind)
      POSTED: begin
        while (posted_expect.size() > 0 && posted_expect[0].lossable && !header_matches(posted_expect[0], words))
          void'(posted_expect.pop_front());
        if (posted_expect.size() == 0 || !header_matches(posted_expect[0], words)) begin
          mismatch($sformatf("posted TLP on eg_ out of order or not sent (DW0 0x%08x DW1 0x%08x)", dw0, words[1]));
          return;
        end
        eg_tlp = posted_expect.pop_front();
        eg_tlp.seen = 1'b1;
        eg_tlp.eg_seq = eg_tlps;
      end
      NONPOSTED: begin
        while (nonposted_expect.size() > 0 && nonposted_expect[0].lossable &&
               !header_matches(nonposted_expect[0], words))
          void'(nonposted_expect.pop_front());
        if (nonposted_expect.size() == 0 || !header_matches(nonposted_expect[0], words)) begin
          mismatch($sformatf("non-posted TLP on eg_ out of order or not sent (DW0 0x%08x DW1 0x%08x)", dw0,
                             words[1]));
          return;
        end
        eg_tlp = nonposted_expect.pop_front();
        eg_tlp.seen = 1'b1;
        eg_tlp.eg_seq = eg_tlps;
        foreach (posted_expect[i]) begin
          Tlp posted = posted_expect[i];
          if (posted.seq >= eg_tlp.seq)
            break;
          if (posted.lossable)
            continue;
          if (eg_tlp.id_based() && eg_tlp.requester_id() != posted.requester_id())
            passes_nonposted++;
          else
            mismatch($sformatf("request (DW0 0x%08x requester 0x%04x) passed an earlier posted TLP from 0x%04x",
                               dw0, eg_tlp.requester_id(), posted.requester_id()));
        end
      end
      default: begin
        logic [7:0] tag = words[2][15:8];
        longint limit;
        realtime timeout_ns = real'(cpl_timeout_reg) * 1024.0 * lclk_period;
        while (cpl_expect.size() > 0 && cpl_expect[0].lossable &&
               (cpl_expect[0].tag != int'(tag) || !completion_fits(cpl_expect[0], words)))
          void'(cpl_expect.pop_front());
        if (cpl_expect.size() == 0 || cpl_expect[0].tag != int'(tag)) begin
          if (tag_last_read[tag] != null && tag_last_read[tag].emitted)
            mismatch($sformatf("completion for tag 0x%02x on eg_ a second time, its read of slot %0d left at %0.3f ns",
                               tag, tag_last_read[tag].slot, tag_last_read[tag].launch_time));
          else
            mismatch($sformatf("completion for tag 0x%02x on eg_ out of slot order or not expected", tag));
          return;
        end
        eg_read = cpl_expect.pop_front();
        eg_read.eg_seq = eg_tlps;
        limit = eg_read.finish_seq;
        foreach (posted_expect[i]) begin
          Tlp posted = posted_expect[i];
          if (eg_read.state == READ_OPEN ? posted.rx_time >= eg_read.announce_time + timeout_ns : posted.seq >= limit)
            break;
          if (posted.lossable)
            continue;
          if (dw0[13] || (dw0[18] && words[1][31:16] != posted.requester_id()))
            passes_cpl++;
          else
            mismatch($sformatf("completion for tag 0x%02x (RO %0d IDO %0d completer 0x%04x) %s 0x%04x", tag,
                               dw0[13], dw0[18], words[1][31:16], "passed a posted TLP from",
                               posted.requester_id()));
        end
        if (eg_read.qualified)
          check_latency(eg_read);
      end
    endcase
  endfunction

  function automatic void check_latency(Read rd);
    realtime bound = rd.bound + real'(bank_allowance(rd)) * lclk_period;
    realtime latency = eg_tlp_launch - rd.t0;
    latency_checks++;
    if (latency > latency_max)
      latency_max = latency;
    if (eg_tlp_launch <= bound + 0.001)
      return;
    if (eg_last_launch <= bound && eg_last_eop >= bound - FCLK_PERIOD &&
        fclk_edge_now - eg_last_eop <= FCLK_PERIOD * 1.01)
      return;
    mismatch($sformatf("completion for tag 0x%02x presented %0.3f ns after its last beat, bound %0.3f ns",
                       rd.tag, latency, bound - rd.t0));
  endfunction

  function automatic void end_tlp();
    if (eg_tlp != null) begin
      for (int i = 0; i < eg_tlp.hdr + eg_tlp.pay; i++) begin
        logic [31:0] expected = eg_tlp.dw[i];
        if (i == 0)
          expected[15] = 1'b0;
        if (i >= eg_words.size() || eg_words[i] !== expected) begin
          mismatch($sformatf("TLP with DW1 0x%08x differs at DW %0d: 0x%08x, expected 0x%08x", eg_tlp.dw[1], i,
                             (i < eg_words.size()) ? eg_words[i] : 32'hx, expected));
          break;
        end
      end
    end
    if (eg_read != null)
      check_completion(eg_read);
  endfunction

  // Odd tags time out one after another at the head, and each answers the even tag below the one that
  // times out four places later. The arrival is swept over 24 cycles, so that some lookup lands in the
  // cycle of that timeout.
  function automatic void answer_pair(Read rd);
    int ahead = rd.tag + 8;
    Read even;
    if (rd.tag % 2 == 0 || ahead > 255)
      return;
    even = tag_owner[ahead - 1];
    if (even == null || even.state != READ_OPEN)
      return;
    complete_read(even, eg_tlp_launch + real'(32 - 8 - (rd.tag / 2) % 24) * lclk_period);
  endfunction

  // A read times out by 1.25 T + 1 lclk cycle after its announce, or at once when older slots leave
  // later than that. This gives 1.25 T; the caller's 30 ns allowance for the Cpl to reach eg_ holds
  // the cycle.
  // One that reaches the head after eight tick boundaries may wait another 2 T, since ages wrap. The
  // eighth boundary can pass as early as 1.75 T after the announce.
  function automatic realtime timeout_due(Read rd, realtime timeout_ns);
    realtime due = rd.announce_time + 1.25 * timeout_ns;
    if (cpl_last_end > rd.announce_time + 1.75 * timeout_ns)
      return cpl_last_end + 2.0 * timeout_ns;
    return (cpl_last_end > due) ? cpl_last_end : due;
  endfunction

  // Quarantine ends by 1.25 T after the timeout
  function automatic realtime quarantine_due(Read rd, realtime timeout_ns);
    realtime due = rd.announce_time + 2.5 * timeout_ns;
    if (rd.emitted && rd.emit_time + 1.25 * timeout_ns > due)
      due = rd.emit_time + 1.25 * timeout_ns;
    return due;
  endfunction

  // Slots are freed in order, so a tag whose quarantine has ended may still wait for the slot ahead
  // to be freed, and then for the free interval after it.
  function automatic realtime free_deadline(int slot);
    int ahead = (slot + 255) % 256;
    return slot_release_time[ahead] + (slot_release_held[ahead] ? 3.0 : 2.0) * lclk_period;
  endfunction

  function automatic realtime release_due(Read rd, realtime timeout_ns);
    realtime due = quarantine_due(rd, timeout_ns) + 40.0 + 2.0 * rd.group_index;
    realtime behind = free_deadline(rd.slot);
    return (behind > due) ? behind : due;
  endfunction

  function automatic void check_completion(Read rd);
    realtime timeout_ns = real'(cpl_timeout_reg) * 1024.0 * lclk_period;
    logic [31:0] dw0 = eg_words[0];
    logic [31:0] dw1 = eg_words[1];
    logic [31:0] dw2 = eg_words[2];
    bit success;
    bit loose_attributes;
    int dws;
    if (rd.state == READ_OPEN) begin
      if (cpl_timeout_reg == 0 || eg_tlp_launch < rd.announce_time + timeout_ns) begin
        mismatch($sformatf("completion for tag 0x%02x before its read finished", rd.tag));
        return;
      end
      if (timeout_watch && eg_tlp_launch > timeout_due(rd, timeout_ns) + 30.0 + 2.0 * rd.group_index)
        mismatch($sformatf("tag 0x%02x timed out %0.1f ns after its announce, past 1.25 T", rd.tag,
                           eg_tlp_launch - rd.announce_time));
      rd.state = READ_TIMED_OUT;
      rd.status = STATUS_TIMEOUT;
      rd.end_remaining = rd.remaining;
      rd.end_completer_id = '0;
      rd.requester_id = requester_id_reg;
      expect_timeout++;
      if (pair_watch)
        answer_pair(rd);
    end

    // The bench applied the completion at its header. When the timeout won the race
    // instead, the read ends as if the completion had come after it.
    if (rd.race && rd.state != READ_OPEN && dw1[15:13] === STATUS_TIMEOUT) begin
      if (eg_tlp_launch < rd.announce_time + timeout_ns)
        mismatch($sformatf("completion for tag 0x%02x timed out %0.1f ns after its announce, under T", rd.tag,
                           eg_tlp_launch - rd.announce_time));
      if (rd.malformed)
        expect_malformed--;
      rd.state = READ_TIMED_OUT;
      rd.status = STATUS_TIMEOUT;
      rd.end_remaining = rd.remaining_before;
      rd.end_completer_id = '0;
      rd.requester_id = requester_id_reg;
      rd.race_timed_out = 1'b1;
      expect_timeout++;
      expect_unexpected++;
    end
    rd.emitted = 1'b1;
    rd.emit_time = $realtime;
    cpl_last_end = $realtime;
    rd.launch_time = eg_tlp_launch;
    success = rd.state == READ_FINISHED;
    dws = success ? (rd.address % 4 + rd.length + 3) / 4 : 0;
    loose_attributes = rd.state == READ_ENDED && rd.completions_before == 0;
    if (rd.state == READ_TIMED_OUT) begin
      rd.ep = 1'b0;
      rd.ro = 1'b0;
      rd.ido = 1'b0;
    end
    if (dw0[31:24] !== {success ? 3'b010 : 3'b000, 5'b01010} || dw0[22:20] !== 3'b000 || dw0[17:15] !== 3'b000 ||
        dw0[12:10] !== 3'b000 || int'(dw0[9:0]) != dws)
      mismatch($sformatf("completion for tag 0x%02x has DW0 0x%08x (format, type, zero fields or length %0d)",
                         rd.tag, dw0, dws));
    if (!(dw0[14] === rd.ep || (rd.state == READ_ENDED && dw0[14] === rd.ep_before)))
      mismatch($sformatf("completion for tag 0x%02x has EP %0d", rd.tag, dw0[14]));
    if (!loose_attributes &&
        !({dw0[18], dw0[13]} === {rd.ido, rd.ro} ||
          (rd.state == READ_ENDED && {dw0[18], dw0[13]} === {rd.ido_before, rd.ro_before})))
      mismatch($sformatf("completion for tag 0x%02x has IDO %0d RO %0d, expected %0d %0d", rd.tag, dw0[18], dw0[13],
                         rd.ido, rd.ro));
    if (dw1 !== {rd.end_completer_id, rd.status, 1'b0, 12'(success ? rd.length : rd.end_remaining)})
      mismatch($sformatf("completion for tag 0x%02x has DW1 0x%08x, expected 0x%08x", rd.tag, dw1,
                         {rd.end_completer_id, rd.status, 1'b0, 12'(success ? rd.length : rd.end_remaining)}));
    if ({dw2[31:8], dw2[6:0]} !== {rd.requester_id, 8'(rd.tag), 7'(rd.address)})
      mismatch($sformatf("completion for tag 0x%02x has DW2 0x%08x", rd.tag, dw2));
    if (!success)
      return;
    for (int j = 0; j < dws; j++)
      for (int b = 0; b < 4; b++) begin
        int address = (rd.address & ~3) + 4 * j + b;
        if (address >= rd.address && address < rd.address + rd.length)
          if (eg_words[3 + j][31 - 8 * b -: 8] !== rd.data[address]) begin
            mismatch($sformatf("completion for tag 0x%02x has byte 0x%02x at address %0d, expected 0x%02x",
                               rd.tag, eg_words[3 + j][31 - 8 * b -: 8], address, rd.data[address]));
            return;
          end
      end
  endfunction

  function automatic void egress_beat();
    logic [31:0] words[8];
    for (int i = 0; i < 8; i++)
      words[i] = eg_data[32 * i +: 32];
    if ($realtime > window_start && $realtime <= window_end)
      window_eg_beats += 1;
    if (!eg_in_tlp) begin
      if (!eg_sop) begin
        mismatch("beat on eg_ outside a TLP without eg_sop");
        return;
      end
      eg_in_tlp = 1'b1;
      eg_taken = 0;
      eg_words.delete();
      eg_tlp_launch = fclk_edge_previous;
      eg_tlps++;
      start_tlp(words);
    end else if (eg_sop) begin
      mismatch("eg_sop inside a TLP");
    end
    foreach (words[i])
      eg_words.push_back(words[i]);
    eg_taken++;
    if (eg_eop != (eg_taken == eg_expect_beats))
      mismatch($sformatf("eg_eop %0d on beat %0d of a TLP of %0d beats", eg_eop, eg_taken, eg_expect_beats));
    if (eg_eop || eg_taken == eg_expect_beats) begin
      end_tlp();
      eg_in_tlp = 1'b0;
      eg_tlp = null;
      eg_read = null;
      eg_last_launch = eg_tlp_launch;
      eg_last_eop = fclk_edge_now;
    end
  endfunction

  always @(posedge fclk) begin : fclk_side
    fclk_edge_previous = fclk_edge_now;
    fclk_edge_now = $realtime;
    if (frst_n !== 1'b1) begin
      frst_low_edges++;
      if (frst_low_edges >= 4 && eg_valid !== 1'b0)
        mismatch("eg_valid high while frst_n is asserted");
      eg_in_tlp = 1'b0;
      eg_tlp = null;
      eg_read = null;
    end else begin
      frst_low_edges = 0;
      if (power_on_done && $isunknown(eg_valid))
        mismatch("unknown eg_valid");
      if (eg_valid === 1'b1 && eg_ready)
        egress_beat();
    end
    drive_eg_ready();
  end

  // PCLK SIDE
  always @(posedge pclk) begin : pclk_side
    if (prst_n !== 1'b1) begin
      prst_low_edges++;
      if (prst_low_edges > ENTRY_EDGES && apb_pready !== 1'b0)
        mismatch("apb_pready high while prst_n is asserted");
    end else begin
      prst_low_edges = 0;
      if (power_on_done && $isunknown(apb_pready))
        mismatch("unknown apb_pready");
    end
  end

  // APB MASTER
  int apb_wait_states = 0;   // pclk cycles of the last access with apb_pready low

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit abandoned);
    int waited = 0;
    read_data = 'x;
    error = 1'b0;
    abandoned = 1'b0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (prst_n !== 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        apb_wait_states = waited;
        break;
      end
      waited++;
      if (waited > 300) begin
        mismatch($sformatf("APB access to 0x%03x without apb_pready", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] unused;
    bit error;
    bit abandoned;
    apb_access(1'b1, address, data, unused, error, abandoned);
    if (abandoned)
      return;
    if (error !== expect_error)
      mismatch($sformatf("APB write to 0x%03x: pslverr %0d, expected %0d", address, error, expect_error));
    if (error)
      return;
    case (address)
      REG_REQUESTER_ID: requester_id_reg = data[15:0];
      REG_CPL_TIMEOUT: cpl_timeout_reg = data[23:0];
      REG_UNEXPECTED_CPL: expect_unexpected = 0;
      REG_MALFORMED_CPL: expect_malformed = 0;
      REG_TIMEOUT_COUNT: expect_timeout = 0;
      default: ;
    endcase
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] expected, bit expect_error = 1'b0);
    logic [31:0] data;
    bit error;
    bit abandoned;
    apb_access(1'b0, address, '0, data, error, abandoned);
    if (abandoned)
      return;
    if (error !== expect_error)
      mismatch($sformatf("APB read of 0x%03x: pslverr %0d, expected %0d", address, error, expect_error));
    else if (!error && data !== expected)
      mismatch($sformatf("APB read of 0x%03x returned 0x%08x, expected 0x%08x", address, data, expected));
  endtask

  task automatic check_counters();
    apb_check(REG_UNEXPECTED_CPL, 32'(expect_unexpected > 65535 ? 65535 : expect_unexpected));
    apb_check(REG_MALFORMED_CPL, 32'(expect_malformed > 65535 ? 65535 : expect_malformed));
    apb_check(REG_TIMEOUT_COUNT, 32'(expect_timeout > 65535 ? 65535 : expect_timeout));
    apb_check(REG_OUTSTANDING, 32'(outstanding_slots()));
  endtask

  function automatic int outstanding_slots();
    int count = 0;
    for (int tag = 0; tag < 256; tag++)
      if (tag_owner[tag] != null)
        count++;
    return count;
  endfunction

  // WAITS
  task automatic wait_lclk(int cycles);
    repeat (cycles) @(posedge lclk);
  endtask

  task automatic wait_ns(realtime ns);
    #(ns);
  endtask

  function automatic int pending_expectations();
    int count = 0;
    foreach (posted_expect[i])
      if (!posted_expect[i].lossable)
        count++;
    foreach (nonposted_expect[i])
      if (!nonposted_expect[i].lossable)
        count++;
    foreach (cpl_expect[i])
      if (!cpl_expect[i].lossable)
        count++;
    return count;
  endfunction

  function automatic bit settled();
    return rx_q.size() == 0 && rx_cur == null && announce_q.size() == 0 && announce_cur == null && !eg_in_tlp &&
           pending_expectations() == 0 && outstanding_slots() == 0 && ph_available == PH_INITIAL &&
           pd_available == PD_INITIAL && nph_available == NPH_INITIAL && npd_available == NPD_INITIAL;
  endfunction

  // Stops the feed and waits until every TLP, credit and tag has come back
  task automatic drain(realtime limit_ns);
    realtime stop = $realtime + limit_ns;
    feed_on = 1'b0;
    while (!settled() && $realtime < stop)
      wait_lclk(16);
    if (!settled()) begin
      mismatch($sformatf("not drained: %0d TLPs due on eg_, %0d reads open, %0d TLPs to send, %s %0d %0d %0d %0d",
                         pending_expectations(), outstanding_slots(), rx_q.size(), "credits PH PD NPH NPD",
                         ph_available, pd_available, nph_available, npd_available));
      return;
    end
    wait_ns(200.0);
    posted_expect.delete();
    nonposted_expect.delete();
    cpl_expect.delete();
  endtask

  task automatic wait_announced(Read rd);
    while (tag_owner[rd.tag] != rd && !rd.released)
      @(posedge lclk);
  endtask

  task automatic wait_emitted(Read rd, realtime limit_ns);
    realtime stop = $realtime + limit_ns;
    while (!rd.emitted && $realtime < stop)
      @(posedge lclk);
  endtask

  // Completion for a read announced without one
  task automatic answer(Read rd);
    wait_announced(rd);
    complete_read(rd, $realtime);
  endtask

  // POWER-ON RESET
  task automatic power_on();
    lrst_n = 1'b0;
    frst_n = 1'b0;
    prst_n = 1'b0;
    #(45.0);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
    wait_lclk(READY_EDGES + 2);
    power_on_done = 1'b1;
  endtask

  // TESTS
  task automatic use_full_mix();
    mix_write_long = 3;
    mix_write_short = 3;
    mix_message = 1;
    mix_read_request = 2;
    mix_other_request = 2;
    mix_read = 4;
    mix_config = 1;
    request_ro_percent = 30;
    request_ido_percent = 30;
    request_digest_percent = 15;
    reads_aligned = 1'b0;
    read_split_percent = 50;
    read_ro_percent = 30;
    read_ido_percent = 30;
    read_ep_percent = 3;
    read_digest_percent = 15;
    read_mixed_percent = 10;
    read_delay_min = 20.0;
    read_delay_max = 400.0;
    rx_gap_permille = 100;
    rq_gap_percent = 20;
    tags_random = 1'b1;
  endtask

  // WORKLOAD
  task automatic test_workload();
    realtime span;
    real ingress_gbps;
    real egress_gbps;
    watchdog_ns = 25000.0;
    eg_mode = EG_HIGH;
    rx_gap_permille = 3;
    mix_write_long = 6;
    mix_read = 3;
    mix_read_request = 1;
    request_ro_percent = 10;
    request_ido_percent = 10;
    request_digest_percent = 0;
    reads_aligned = 1'b1;
    read_split_percent = 0;
    read_ro_percent = 10;
    read_ido_percent = 10;
    read_digest_percent = 0;
    read_delay_min = 100.0;
    read_delay_max = 400.0;
    read_limit = 96;
    tags_random = 1'b1;
    window_start = 2000.0;
    window_end = 12000.0;
    feed_on = 1'b1;
    wait_ns(window_end + 50.0 - $realtime);
    drain(5000.0);
    span = window_end - window_start;
    ingress_gbps = real'(window_rx_beats) * 256.0 / span;
    egress_gbps = real'(window_eg_beats) * 256.0 / span;
    $display("FIGURE ingress_gbps %0.2f", ingress_gbps);
    $display("FIGURE egress_gbps %0.2f", egress_gbps);
    if (ingress_gbps < 252.0)
      mismatch($sformatf("ingress rate %0.2f Gb/s under 252", ingress_gbps));
    if (egress_gbps < 252.0)
      mismatch($sformatf("egress rate %0.2f Gb/s under 252", egress_gbps));
    check_counters();
  endtask

  // RATE WITH MIXED TLPS
  // A beat is offered in every lclk cycle, eg_ready is high and credits come back in
  // the cycle they are released. Each mix is measured over 6,000 lclk cycles after
  // 500 of warm-up, and both directions must reach 252 Gb/s.
  task automatic test_rate_mix();
    string names[MIXES] = '{"1-DW writes and messages", "reads and configuration writes",
                            "posted TLPs of every kind and length", "writes with one read in nine"};
    watchdog_ns = $realtime + 40000.0;
    eg_mode = EG_HIGH;
    rx_gap_permille = 0;
    for (int mix = 0; mix < MIXES; mix++) begin
      real ingress_gbps;
      real egress_gbps;
      realtime span = 6000.0 * lclk_period;
      @(posedge lclk);
      window_rx_beats = 0;
      window_eg_beats = 0;
      window_start = $realtime + 501.0 * lclk_period;
      window_end = window_start + span;
      rate_mix = mix;
      wait_ns(window_end + 1.0 - $realtime);
      rate_mix = -1;
      drain(5000.0);
      ingress_gbps = real'(window_rx_beats) * 256.0 / span;
      egress_gbps = real'(window_eg_beats) * 256.0 / span;
      $display("rate mix %0d, %s: ingress %0.2f Gb/s, egress %0.2f Gb/s", mix, names[mix], ingress_gbps,
               egress_gbps);
      if (ingress_gbps < 252.0)
        mismatch($sformatf("rate mix %0d (%s): ingress %0.2f Gb/s under 252", mix, names[mix], ingress_gbps));
      if (egress_gbps < 252.0)
        mismatch($sformatf("rate mix %0d (%s): egress %0.2f Gb/s under 252", mix, names[mix], egress_gbps));
    end
    window_start = -1.0;
    window_end = -1.0;
    check_counters();
  endtask

  // ORDERING
  task automatic test_ordering();
    watchdog_ns = 70000.0;
    for (int round = 0; round < 42; round++) begin
      int kind = round % 7;
      Read rd = null;
      eg_mode = EG_LOW;
      if (kind >= 1 && kind <= 3) begin
        rd = request_read(rnd_range(0, 127), 1, 1'b0);
        rd.length = rnd_range(1, 128 - rd.address);
        rd.remaining = rd.length;
        rd.ro_pct = 0;
        rd.ido_pct = (kind == 1) ? 0 : 100;
        rd.completer_id = (kind == 2) ? 16'h0400 : 16'h0300;
        wait_announced(rd);
      end
      if (kind == 6) begin
        rd = request_read(0, 64, 1'b0);
        rd.ro_pct = 50;
        rd.ido_pct = 100;
        rd.completer_id = 16'h0400;
        wait_announced(rd);
      end
      repeat ((kind == 6) ? 100 : rnd_range(2, 8))
        push_rx(make_write(rnd_range(1, (kind == 6) ? 2 : 64), chance(50) ? 16'h0500 : 16'h0600, chance(30),
                           chance(30), 1'b0));
      case (kind)
        0: begin
          push_rx(make_write(16, 16'h0100, 1'b0, 1'b0, 1'b0));
          push_rx(make_memory_read(16'h0100, 1'b1, 1'b0, 1'b0));
        end
        1: begin
          push_rx(make_write(16, 16'h0200, 1'b1, 1'b0, 1'b0));
          answer(rd);
        end
        2, 3: begin
          push_rx(make_write(16, 16'h0300, 1'b0, 1'b0, 1'b0));
          answer(rd);
        end
        4: begin
          push_rx(make_write(16, 16'h0100, 1'b0, 1'b0, 1'b0));
          push_rx(make_memory_read(16'h0200, 1'b0, 1'b1, 1'b0));
        end
        5: begin
          push_rx(make_write(16, 16'h0100, 1'b0, 1'b0, 1'b0));
          push_rx(make_memory_read(16'h0100, 1'b1, 1'b1, 1'b0));
        end
        default: begin
          answer(rd);
          push_rx(make_memory_read(16'h0200, 1'b0, 1'b1, 1'b0));
        end
      endcase
      repeat (rnd_range(0, 3))
        push_rx(make_write(rnd_range(1, 16), 16'h0500, 1'b0, 1'b0, 1'b0));
      wait_ns(real'(rnd_range(100, 300)));
      eg_mode = (round % 2 == 0) ? EG_HIGH : EG_BURSTS;
      drain(4000.0);
    end
    // every slot reached as the head while still open, after the slot sixteen behind it has finished
    eg_mode = EG_HIGH;
    repeat ((16 - slot_count % 16) % 16)
      void'(request_read(rnd_range(0, 127), 1, 1'b1));
    drain(2000.0);
    for (int batch = 0; batch < 16; batch++) begin
      Read reads[$];
      if (batch == 8)
        repeat (16)
          void'(request_read(rnd_range(0, 127), 1, 1'b1));
      repeat (32)
        reads.push_back(request_read(4 * rnd_range(0, 31), 4, 1'b0));
      wait_announced(reads[31]);
      for (int k = 16; k < 32; k++)
        answer(reads[k]);
      while (reads[31].t0 == 0.0)
        @(posedge lclk);
      wait_lclk(8);
      for (int k = 0; k < 16; k++) begin
        answer(reads[k]);
        while (reads[k].t0 == 0.0)
          @(posedge lclk);
        wait_lclk(8);
      end
      drain(2000.0);
    end

    // half a ring in batches whose younger half is answered after the older half has left
    read_delay_min = 0.0;
    read_delay_max = 60.0;
    for (int batch = 0; batch < 4; batch++) begin
      Read late[$];
      repeat (16)
        void'(request_read(rnd_range(0, 127), 1, 1'b1));
      repeat (16) begin
        Read rd = request_read(rnd_range(0, 127), 1, 1'b0);
        rd.length = rnd_range(1, 128 - rd.address);
        rd.remaining = rd.length;
        late.push_back(rd);
      end
      wait_announced(late[15]);
      wait_ns(300.0);
      foreach (late[i])
        answer(late[i]);
      drain(2000.0);
    end

    reuse_slots();
    burst_behind_head();

    use_full_mix();
    request_ro_percent = 50;
    request_ido_percent = 50;
    read_ro_percent = 40;
    read_ido_percent = 50;
    eg_mode = EG_BURSTS;
    feed_on = 1'b1;
    wait_ns(5000.0);
    drain(8000.0);
    check_counters();
  endtask

  // SLOT REUSE
  // A pass of the ring with even tags, then rounds with odd tags, so that every slot
  // is announced again under a tag other than that of its previous read. Each round
  // finishes up to twelve reads behind an open head, announces reads into the next
  // slots and leaves them open, and then answers the head.
  task automatic reuse_slots();
    int changes;
    int announces = 0;
    eg_mode = EG_HIGH;
    read_delay_min = 0.0;
    read_delay_max = 60.0;
    tag_parity = 0;
    repeat (4) begin
      repeat (64)
        void'(request_read(4 * rnd_range(0, 31), 4, 1'b1));
      drain(2000.0);
    end
    changes = slot_tag_changes;

    tag_parity = 1;
    for (int round = 0; round < 16; round++) begin
      Read head;
      Read behind[$];
      Read later[$];
      head = request_read(4 * rnd_range(0, 31), 4, 1'b0);
      repeat (round % 13)
        behind.push_back(request_read(4 * rnd_range(0, 31), 4, 1'b0));

      // finished reads behind the open head
      foreach (behind[i])
        answer(behind[i]);
      if (round % 2 == 0)
        foreach (behind[i])
          while (behind[i].t0 == 0.0)
            @(posedge lclk);
      wait_lclk(rnd_range(0, 24));

      // reused slots announced and left open
      repeat (1 + round % 3) begin
        Read rd = request_read(4 * rnd_range(0, 31), 4, 1'b0);
        later.push_back(rd);
        wait_announced(rd);
        wait_lclk(rnd_range(0, 8));
      end
      wait_ns(100.0);

      // the head leaves, then the reads behind it, while the later reads stay open
      answer(head);
      wait_ns(300.0);
      if (!head.emitted)
        mismatch($sformatf("completion for tag 0x%02x at the head not sent 300 ns after its answer", head.tag));
      foreach (behind[i])
        if (!behind[i].emitted)
          mismatch($sformatf("finished read of tag 0x%02x behind the head not sent 300 ns after the head's answer",
                             behind[i].tag));
      foreach (later[i])
        if (later[i].emitted || later[i].released)
          mismatch($sformatf("unanswered read of tag 0x%02x in reused slot %0d was %s", later[i].tag, later[i].slot,
                             later[i].emitted ? "sent" : "released"));

      // youngest first, so that finished reads wait behind the oldest
      for (int i = later.size() - 1; i >= 0; i--) begin
        answer(later[i]);
        wait_lclk(rnd_range(0, 12));
      end
      drain(2000.0);
      announces += 1 + behind.size() + later.size();
    end
    tag_parity = -1;
    if (slot_tag_changes - changes != announces)
      mismatch($sformatf("only %0d of %0d announces went into a used slot under another tag",
                         slot_tag_changes - changes, announces));
  endtask

  // FETCHED RECORDS
  // An open head with 200 finished single-beat reads behind it. Past the first
  // few, their records are read back from the tag table as the head comes near,
  // while the slots already left are freed at their own pace. Once the head is
  // answered, the reads must leave with no idle lclk cycle between them. Two
  // fclk periods cover the edges on which the first and last are presented.
  task automatic burst_behind_head();
    eg_mode = EG_HIGH;
    for (int round = 0; round < 4; round++) begin
      Read head;
      Read behind[$];
      realtime span;
      realtime bound;
      head = request_read(4 * rnd_range(0, 31), 4, 1'b0);
      repeat (200)
        behind.push_back(request_read(4 * rnd_range(0, 31), 4, 1'b0));
      wait_announced(behind[199]);
      foreach (behind[i])
        complete_read(behind[i], $realtime);
      while (behind[199].t0 == 0.0)
        @(posedge lclk);
      wait_lclk(20);
      answer(head);
      wait_emitted(behind[199], 3000.0);
      if (!behind[199].emitted) begin
        mismatch("200 finished reads behind the head not all sent 3 us after its answer");
        return;
      end
      span = behind[199].launch_time - head.launch_time;
      bound = 200.0 * lclk_period + 2.0 * FCLK_PERIOD;
      if (span > bound + 0.001)
        mismatch($sformatf("200 finished reads behind the head left over %0.3f ns, bound %0.3f ns", span, bound));
      drain(3000.0);
    end
  endtask

  // LATENCY
  task automatic test_latency();
    watchdog_ns = 20000.0;
    eg_mode = EG_HIGH;
    latency_watch = 1'b1;
    for (int round = 0; round < 40; round++) begin
      int kind = round % 5;
      Read rd;
      case (kind)
        2: begin
          rd = request_read(4 * rnd_range(0, 31), 4, 1'b0);
        end
        3: begin
          int address = rnd_range(0, 63);
          rd = request_read(address, rnd_range(65 - address, 128 - address), 1'b0);
          rd.split_pct = 100;
        end
        default: begin
          rd = request_read(0, 128, 1'b0);
          rd.split_pct = 0;
        end
      endcase
      rd.ro_pct = (kind == 1) ? 100 : 0;
      rd.ido_pct = (kind == 4) ? 100 : 0;
      rd.completer_id = 16'h0400;
      rd.digest_pct = (kind == 0) ? 50 : 0;
      wait_announced(rd);
      wait_ns(real'(rnd_range(20, 60)));
      if (kind == 1 || kind == 4)
        push_rx(make_write(64, (kind == 4) ? 16'h0100 : pick_requester(), 1'b0, 1'b0, 1'b0));
      answer(rd);
      wait_emitted(rd, 1000.0);
      wait_ns(real'(rnd_range(30, 80)));
    end

    // a finishing completion with idle cycles between its beats, two to five slots behind the head
    for (int round = 0; round < 4; round++) begin
      Read head = request_read(0, 64, 1'b0);
      Read near[$];
      Read far;
      repeat (1 + round)
        near.push_back(request_read(4 * rnd_range(0, 31), 4, 1'b0));
      far = request_read(0, 128, 1'b0);
      head.ro_pct = 0;
      head.ido_pct = 0;
      far.split_pct = 0;
      far.ro_pct = 0;
      far.ido_pct = 0;
      far.digest_pct = 0;
      far.beat_gap = 20 + 10 * round;
      foreach (near[i])
        answer(near[i]);
      while (near[round].t0 == 0.0)
        @(posedge lclk);
      answer(head);
      answer(far);
      wait_emitted(far, 2000.0);
      if (!far.emitted)
        mismatch($sformatf("completion for tag 0x%02x, sent with gaps behind the head, not on eg_ within 2 us",
                           far.tag));
    end
    drain(3000.0);

    // ID-based completions behind posted writes held by a stopped eg_
    for (int round = 0; round < 4; round++) begin
      Tlp writes[$];
      Read rd;
      int ahead;
      eg_mode = EG_LOW;
      rd = request_read(0, 128, 1'b0);
      rd.split_pct = 0;
      rd.ro_pct = 0;
      rd.ido_pct = 100;
      rd.completer_id = 16'h0400;
      wait_announced(rd);
      repeat (12 + 2 * round) begin
        Tlp t = make_write(64, chance(50) ? 16'h0500 : 16'h0600, 1'b0, 1'b0, 1'b0);
        writes.push_back(t);
        push_rx(t);
      end
      while (rx_q.size() > 0 || rx_cur != null)
        @(posedge lclk);
      wait_ns(200.0);
      answer(rd);
      while (rd.t0 == 0.0)
        @(posedge lclk);
      wait_ns(100.0);
      eg_mode = EG_HIGH;
      wait_emitted(rd, 2000.0);
      if (!rd.emitted)
        mismatch($sformatf("ID-based completion for tag 0x%02x not on eg_ within 2 us", rd.tag));

      // Count only the writes whose first beat came before the completion's. The next
      // write can start on eg_ right behind its last beat, ahead of this lclk edge.
      ahead = 0;
      foreach (writes[i])
        if (writes[i].seen && writes[i].eg_seq < rd.eg_seq)
          ahead++;
      if (ahead > EGRESS_REQUEST_TLPS)
        mismatch($sformatf("ID-based completion for tag 0x%02x left behind %0d of %0d held posted writes, %s %0d",
                           rd.tag, ahead, writes.size(), "where the egress FIFO holds at most", EGRESS_REQUEST_TLPS));
      drain(3000.0);
    end
    drain(3000.0);
    $display("FIGURE cpl_latency_ns %0.3f", latency_max);
    if (latency_checks < 40)
      mismatch($sformatf("only %0d of 40 completions were checked against the latency bound", latency_checks));
    check_counters();
  endtask

  // BANK CONFLICTS
  task automatic test_bank_conflict();
    Read short_reads[$];
    Read head;
    realtime bound;
    watchdog_ns = 20000.0;
    eg_mode = EG_HIGH;
    latency_watch = 1'b1;
    rx_gap_permille = 0;
    read_digest_percent = 0;
    read_ro_percent = 0;
    read_ido_percent = 0;
    for (int phase = 0; phase < 4; phase++) begin
      repeat (phase)
        void'(request_read(0, 4, 1'b1));
      drain(2000.0);
      head = request_read(0, 128, 1'b0);
      head.split_pct = 0;
      short_reads.delete();
      repeat (48)
        short_reads.push_back(request_read(0, 4, 1'b0));
      wait_announced(short_reads[47]);
      for (int i = 0; i < 24; i++)
        complete_read(short_reads[i], $realtime);
      complete_read(head, $realtime);
      for (int i = 24; i < 48; i++)
        complete_read(short_reads[i], $realtime);
      wait_emitted(short_reads[47], 2000.0);
      bound = head.t0 + 13.0 * lclk_period + 5.0 * FCLK_PERIOD + 1.25 * 53.0 * lclk_period;
      if (short_reads[47].emit_time > bound)
        mismatch($sformatf("49 completions behind the head took until %0.1f ns, %0.1f ns past one beat per cycle",
                           short_reads[47].emit_time, short_reads[47].emit_time - bound));
    end
    drain(2000.0);
    if (latency_checks < 4)
      mismatch($sformatf("only %0d of 4 head completions were checked against the latency bound", latency_checks));
    short_reads.delete();
    repeat (64)
      short_reads.push_back(request_read(0, 4, 1'b0));
    wait_announced(short_reads[63]);
    history_ns = 2000.0;
    begin
      Read order[$] = short_reads;
      realtime last_in;
      realtime last_out = 0.0;
      int held = 0;
      int headers;
      int lines;
      order.shuffle();
      foreach (order[i])
        complete_read(order[i], $realtime);
      read_delay_min = 30.0;
      read_delay_max = 120.0;
      for (int i = 0; i < 32; i++)
        void'(request_read(rnd_range(0, 127), 1, 1'b1));
      foreach (short_reads[i])
        wait_emitted(short_reads[i], 2000.0);
      last_in = 0.0;
      foreach (short_reads[i]) begin
        if (short_reads[i].t0 > last_in)
          last_in = short_reads[i].t0;
        if (short_reads[i].launch_time > last_out)
          last_out = short_reads[i].launch_time;
      end
      foreach (short_reads[i])
        if (short_reads[i].launch_time > last_in)
          held++;

      // The first held completion gets the latency bound and each later one a cycle. Completions of the
      // 32 new reads arrive meanwhile. Each header holds the tag table's read port for a cycle, which
      // delays a head record read, and each of their lines beyond two per bank delays a head line read.
      headers = headers_between(last_in, last_out);
      lines = lines_beyond_two(last_in - 4.0 * lclk_period, last_out);
      bound = last_in + 13.0 * lclk_period + 5.0 * FCLK_PERIOD + real'(held - 1 + headers + lines) * lclk_period;
      $display("64 single-beat completions: %0d held after the last one finished, %0d headers and %0d %s %0.1f ns",
               held, headers, lines, "bank lines beyond two meanwhile, margin", bound - last_out);
      if (last_out > bound + 0.001)
        mismatch($sformatf("64 single-beat completions out of order: the last presented at %0.1f ns, bound %0.1f ns",
                           last_out, bound));
    end
    history_ns = 100.0;
    drain(3000.0);
    check_counters();
  endtask

  // ERRORS
  task automatic test_errors();
    Read rd;
    Read stray;
    watchdog_ns = 20000.0;
    eg_mode = EG_HIGH;
    read_digest_percent = 0;
    read_split_percent = 50;

    // unexpected tag
    stray = new_read(0, 4);
    stray.tag = free_tags[free_tags.size() - 1];
    push_completion(make_completion(stray, 0, 4, STATUS_SC, 1'b1, 0, 1'b0, 1'b0, 1'b0, 1'b0,
                                    stray.completer_id), $realtime);

    // completion after the read finished
    rd = request_read(0, 4, 1'b1);
    rd.fault = FAULT_DUPLICATE;

    // malformed
    rd = request_read(0, 16, 1'b1);
    rd.fault = FAULT_TOO_LONG;
    rd = request_read(3, 6, 1'b1);
    rd = request_read(3, 6, 1'b1);
    rd.fault = FAULT_TOO_LONG;
    rd = request_read(8, 32, 1'b1);
    rd.fault = FAULT_NO_DATA;
    rd = request_read(40, 80, 1'b1);
    rd.fault = FAULT_TOO_LONG;
    rd.split_pct = 100;

    // error status
    rd = request_read(0, 64, 1'b1);
    rd.fault = FAULT_STATUS;
    rd = request_read(16, 100, 1'b1);
    rd.fault = FAULT_SECOND_STATUS;
    rd = request_read(4, 40, 1'b1);
    rd.fault = FAULT_STATUS_DATA;

    // poisoned
    rd = request_read(0, 128, 1'b1);
    rd.split_pct = 100;
    rd.ep_pct = 50;
    rd = request_read(5, 90, 1'b1);
    rd.ep_pct = 100;

    // configuration and I/O writes, and reads answered at Lower Address 0
    rd = request_read(0, 0, 1'b1);
    rd = request_read(0, 0, 1'b1);
    rd.fault = FAULT_STATUS;
    rd = request_read(0, 0, 1'b1);
    rd.ep_pct = 100;
    rd = request_read(0, 4, 1'b1);
    rd = request_read(0, 4, 1'b1);
    rd.fault = FAULT_STATUS;
    drain(3000.0);

    // digests
    push_rx(make_request(3'b010, 5'b00000, 5, 5, 16'h0100, 1'b0, 1'b0, 1'b1));
    push_rx(make_request(3'b011, 5'b00000, 4, 4, 16'h0200, 1'b0, 1'b0, 1'b1));
    push_rx(make_request(3'b011, 5'b00000, 64, 64, 16'h0300, 1'b0, 1'b0, 1'b1));
    push_rx(make_message(0, 16'h0100, 1'b1));
    push_rx(make_message(4, 16'h0100, 1'b1));
    push_rx(make_memory_read(16'h0200, 1'b0, 1'b0, 1'b1));
    push_rx(make_atomic(16'h0300, 1'b1));
    push_rx(make_request(3'b010, 5'b01110, 8, 8, 16'h0300, 1'b0, 1'b0, 1'b1));
    push_rx(make_request(3'b010, 5'b00100, 1, 1, 16'h0400, 1'b0, 1'b0, 1'b1));
    rd = request_read(0, 20, 1'b1);
    rd.digest_pct = 100;
    rd = request_read(0, 128, 1'b1);
    rd.digest_pct = 100;
    rd.split_pct = 0;
    rd = request_read(60, 8, 1'b1);
    rd.digest_pct = 100;
    rd.split_pct = 100;

    // locked completion, completion in the cycle after its announce, two in consecutive cycles
    rd = request_read(0, 32, 1'b1);
    rd.locked = 1'b1;
    drain(3000.0);
    rd = request_read(12, 4, 1'b1);
    rd.delay_min = 0.0;
    rd.delay_max = 0.0;
    rd = request_read(60, 8, 1'b1);
    rd.split_pct = 100;
    rd.delay_min = 0.0;
    rd.delay_max = 0.0;
    drain(3000.0);

    // completion for a released tag
    stray.tag = rd.tag;
    push_completion(make_completion(stray, 0, 4, STATUS_SC, 1'b1, 0, 1'b0, 1'b0, 1'b0, 1'b0,
                                    stray.completer_id), $realtime);

    // random faults in mixed traffic
    use_full_mix();
    eg_mode = EG_BURSTS;
    for (int i = 0; i < 60; i++) begin
      rd = request_read(rnd_range(0, 127), 1, 1'b1);
      rd.length = rnd_range(1, 128 - rd.address);
      rd.remaining = rd.length;
      rd.fault = rnd_range(0, 6);
      wait_lclk(rnd_range(5, 40));
    end
    feed_on = 1'b1;
    wait_ns(2000.0);
    drain(5000.0);
    check_counters();
  endtask

  // CREDITS
  task automatic test_credits();
    watchdog_ns = 30000.0;
    request_ro_percent = 0;
    request_ido_percent = 0;

    // non-posted headers
    eg_mode = EG_LOW;
    repeat (200)
      push_rx(make_memory_read(pick_requester(), 1'b0, 1'b0, chance(50)));
    repeat (8)
      void'(request_read(rnd_range(0, 64), 32, 1'b1));
    wait_until_credit(nph_low_water, 3000.0, "NPH");
    eg_mode = EG_HIGH;
    drain(5000.0);

    // non-posted data, atomics carrying a digest
    eg_mode = EG_LOW;
    repeat (60)
      push_rx(make_request(chance(50) ? 3'b011 : 3'b010, 5'b01110, 8, 8, pick_requester(), 1'b0, 1'b0, 1'b1));
    wait_until_credit(npd_low_water, 3000.0, "NPD");
    eg_mode = EG_HIGH;
    drain(5000.0);

    // posted headers
    eg_mode = EG_LOW;
    repeat (200)
      push_rx(make_message(0, pick_requester(), chance(50)));
    wait_until_credit(ph_low_water, 3000.0, "PH");
    eg_mode = EG_HIGH;
    drain(5000.0);

    // posted data
    eg_mode = EG_LOW;
    repeat (40)
      push_rx(make_write(64, pick_requester(), 1'b0, 1'b0, chance(50)));
    wait_until_credit(pd_low_water, 3000.0, "PD");
    eg_mode = EG_RANDOM;
    eg_high_percent = 30;
    drain(8000.0);
    check_counters();
  endtask

  task automatic wait_until_credit(ref int low_water, input realtime limit_ns, input string name);
    realtime stop = $realtime + limit_ns;
    while (low_water > 0 && $realtime < stop)
      wait_lclk(8);
    if (low_water > 0)
      mismatch($sformatf("%s credits never used up (%0d left)", name, low_water));
    wait_ns(300.0);
  endtask

  // TIMEOUT
  task automatic test_timeout();
    Read group_a[$];
    Read group_b[$];
    Read rd;
    watchdog_ns = 45000.0;
    eg_mode = EG_HIGH;
    timeout_watch = 1'b1;
    apb_write(REG_CPL_TIMEOUT, 32'd1);
    read_delay_min = 50.0;
    read_delay_max = 150.0;
    repeat (8)
      void'(request_read(rnd_range(0, 64), rnd_range(1, 64), 1'b1));
    for (int i = 0; i < 24; i++) begin
      rd = request_read(rnd_range(0, 64), rnd_range(1, 64), 1'b0);
      rd.group_index = i;
      group_a.push_back(rd);
    end
    wait_ns(400.0);
    for (int i = 0; i < 16; i++) begin
      rd = request_read(rnd_range(0, 64), rnd_range(1, 64), 1'b0);
      rd.group_index = i;
      group_b.push_back(rd);
    end
    repeat (10)
      push_rx(make_write(rnd_range(1, 64), pick_requester(), 1'b0, 1'b0, 1'b0));

    // late completions during quarantine
    wait_emitted(group_a[23], 3000.0);
    for (int i = 0; i < 6; i++)
      if (!group_a[i].released)
        complete_read(group_a[i], $realtime);
    drain(6000.0);

    // completions for timed-out tags after their release
    for (int i = 6; i < 12; i++)
      complete_read(group_a[i], $realtime);
    drain(2000.0);

    // every slot held behind a quarantined head
    group_a.delete();
    group_a.push_back(request_read(0, 16, 1'b0));
    for (int i = 0; i < 255; i++)
      group_a.push_back(request_read(rnd_range(0, 127), 1, 1'b1));
    wait_announced(group_a[255]);
    wait_lclk(4);
    apb_check(REG_OUTSTANDING, 32'd256);
    while ($realtime < group_a[0].announce_time + 2.0 * lclk_period * 1024.0 - 1.0) begin
      @(posedge lclk);
      if (rq_ready === 1'b1) begin
        mismatch("rq_ready high while all 256 slots were in use");
        break;
      end
    end
    while (free_tags.size() == 0 && $realtime < group_a[0].announce_time + 3.0 * lclk_period * 1024.0)
      @(posedge lclk);
    rd = request_read(rnd_range(0, 127), 1, 1'b1);
    wait_ns(200.0);
    if (rd == null || !rd.announced)
      mismatch("no announce taken 200 ns after a slot was freed");
    drain(6000.0);

    // a timeout of 2, one unanswered read in every slot nibble at a different position, the rest answered
    apb_write(REG_CPL_TIMEOUT, 32'd2);
    repeat ((16 - slot_count % 16) % 16)
      void'(request_read(rnd_range(0, 127), 1, 1'b1));
    drain(2000.0);
    for (int nibble = 0; nibble < 16; nibble++)
      for (int position = 0; position < 16; position++)
        if (position == (nibble + 2) % 16)
          void'(request_read(rnd_range(0, 64), rnd_range(1, 64), 1'b0));
        else
          void'(request_read(4 * rnd_range(0, 31), 4, 1'b1));
    drain(12000.0);

    // every slot timed out, then a completion for each released tag
    apb_write(REG_CPL_TIMEOUT, 32'd1);
    group_a.delete();
    for (int i = 0; i < 256; i++) begin
      rd = request_read(rnd_range(0, 64), rnd_range(1, 64), 1'b0);
      group_a.push_back(rd);
    end
    drain(12000.0);
    foreach (group_a[i])
      complete_read(group_a[i], $realtime);
    drain(3000.0);

    // odd tags time out while completions for the even tags below them arrive
    free_tags.delete();
    for (int tag = 1; tag < 256; tag += 2)
      free_tags.push_back(tag);
    for (int tag = 0; tag < 256; tag += 2)
      free_tags.push_back(tag);
    group_a.delete();
    for (int i = 0; i < 256; i++)
      group_a.push_back(request_read(0, 4 * rnd_range(1, 8), 1'b0));
    wait_announced(group_a[255]);
    for (int i = 128; i < 132; i++)
      complete_read(group_a[i], $realtime);
    pair_watch = 1'b1;
    drain(12000.0);
    pair_watch = 1'b0;

    // timeout disabled
    apb_write(REG_CPL_TIMEOUT, 32'd0);
    rd = request_read(0, 64, 1'b0);
    wait_ns(3000.0);
    if (rd.emitted || rd.released)
      mismatch("read ended while the completion timeout was disabled");
    answer(rd);
    drain(2000.0);
    check_counters();
  endtask

  // TIMEOUT RACE
  // A 32-byte read at address 0 whose single completion arrives in the cycles around
  // its timeout decision. d0 is first measured from the announce to the Cpl 111b on
  // eg_ of a read left unanswered. Each later read is announced a whole number of
  // ticks after that one, so its decision falls at the same distance, and its
  // completion header is accepted from d0 - 18 to d0 - 4 cycles after the announce.
  localparam int RACE_FIRST_OFFSET = 18;
  localparam int RACE_LAST_OFFSET = 4;
  localparam int RACE_SPACING = 1024;     // lclk cycles between announces, four ticks at T = 1,024

  string race_kinds[3] = '{"CplD", "Cpl UR", "Cpl SC without data"};
  string race_outcomes[3] = '{"", "", ""};
  int race_completion_wins[3] = '{0, 0, 0};
  int race_timeout_wins[3] = '{0, 0, 0};

  function automatic Read race_read(int fault);
    Read rd = new_read(0, 32);
    rd.tag = take_tag();
    rd.respond = 1'b0;
    rd.fault = fault;
    rd.split_pct = 0;
    rd.ro_pct = 0;
    rd.ido_pct = 0;
    rd.ep_pct = 0;
    rd.digest_pct = 0;
    rd.mixed_pct = 0;
    rd.completer_id = 16'h0400;
    return rd;
  endfunction

  // Announce accepted on the lclk edge at the given time
  task automatic announce_at(Read rd, realtime when);
    while ($realtime < when - 1.6 * lclk_period)
      @(negedge lclk);
    announce_q.push_back(rd);
    wait_announced(rd);
    if (rd.announce_time < when - 0.01 || rd.announce_time > when + 0.01)
      mismatch($sformatf("tag 0x%02x announced at %0.3f ns instead of %0.3f ns", rd.tag, rd.announce_time, when));
  endtask

  // Decision without a completion, for a read announced at the returned start. d0 is -1
  // when the read did not time out.
  task automatic measure_decision(input string name, output realtime start, output int d0);
    Read rd;
    d0 = -1;
    @(posedge lclk);
    start = $realtime + 64.0 * lclk_period;
    rd = race_read(FAULT_NONE);
    announce_at(rd, start);
    wait_emitted(rd, 3000.0);
    if (!rd.emitted || rd.state != READ_TIMED_OUT) begin
      mismatch($sformatf("unanswered read of tag 0x%02x did not time out", rd.tag));
      return;
    end
    d0 = int'($floor((rd.launch_time - rd.announce_time) / lclk_period));
    $display("%s: Cpl 111b presented %0.3f ns after the announce, d0 = %0d cycles", name,
             rd.launch_time - rd.announce_time, d0);
  endtask

  // The scoreboard checks the completion on eg_. The counters are checked here and
  // cleared, so that each trial stands on its own.
  task automatic check_race(Read rd, int kind, int offset, int d0);
    int errors_before = errors;
    int accepted;
    wait_emitted(rd, 3000.0);
    if (!rd.emitted) begin
      mismatch($sformatf("%s race: read of tag 0x%02x never left", race_kinds[kind], rd.tag));
      return;
    end
    accepted = int'($floor((rd.header_time - rd.announce_time) / lclk_period + 0.5));
    if (rd.completions != 1 || accepted != d0 - offset)
      mismatch($sformatf("%s race: header for tag 0x%02x accepted %0d cycles after the announce, not %0d",
                         race_kinds[kind], rd.tag, accepted, d0 - offset));
    race_outcomes[kind] = {race_outcomes[kind], rd.race_timed_out ? "T" : "C"};
    if (rd.race_timed_out)
      race_timeout_wins[kind]++;
    else
      race_completion_wins[kind]++;
    wait_ns(20.0);
    apb_check(REG_UNEXPECTED_CPL, 32'(expect_unexpected));
    apb_check(REG_MALFORMED_CPL, 32'(expect_malformed));
    apb_check(REG_TIMEOUT_COUNT, 32'(expect_timeout));
    if (errors > errors_before)
      $display("%0.3f ns  %s race with the header at d0 - %0d, tag 0x%02x, failed above", $realtime,
               race_kinds[kind], offset, rd.tag);
    apb_write(REG_UNEXPECTED_CPL, 32'h0);
    apb_write(REG_MALFORMED_CPL, 32'h0);
    apb_write(REG_TIMEOUT_COUNT, 32'h0);
  endtask

  task automatic test_timeout_race();
    int faults[3] = '{FAULT_NONE, FAULT_STATUS, FAULT_NO_DATA};
    int trial = 1;
    int d0;
    int previous_kind = 0;
    int previous_offset = 0;
    realtime start;
    Read rd;
    Read previous = null;
    watchdog_ns = $realtime + 60000.0;
    eg_mode = EG_HIGH;
    rx_gap_permille = 0;
    timeout_watch = 1'b1;
    apb_write(REG_CPL_TIMEOUT, 32'd1);
    measure_decision("timeout race", start, d0);
    if (d0 < 0)
      return;

    // One completion of each kind across the decision. Each read is announced before
    // the one ahead of it has ended, and that one is checked meanwhile.
    foreach (race_kinds[kind])
      for (int offset = RACE_FIRST_OFFSET; offset >= RACE_LAST_OFFSET; offset--) begin
        trial++;
        rd = race_read(faults[kind]);
        rd.race = 1'b1;
        announce_at(rd, start + real'(trial * RACE_SPACING) * lclk_period);
        complete_read(rd, rd.announce_time + (real'(d0 - offset) - 1.5) * lclk_period);
        if (previous != null)
          check_race(previous, previous_kind, previous_offset, d0);
        previous = rd;
        previous_kind = kind;
        previous_offset = offset;
      end
    check_race(previous, previous_kind, previous_offset, d0);

    foreach (race_kinds[kind]) begin
      $display("timeout race, %s at d0 - %0d to d0 - %0d: %s (C completion, T timeout)", race_kinds[kind],
               RACE_FIRST_OFFSET, RACE_LAST_OFFSET, race_outcomes[kind]);
      if (race_completion_wins[kind] == 0 || race_timeout_wins[kind] == 0)
        mismatch($sformatf("%s race: the sweep did not cross the timeout decision (%s)", race_kinds[kind],
                           race_outcomes[kind]));
    end
    drain(6000.0);
    check_counters();
  endtask

  // FINISH STRADDLING A TIMEOUT
  // A group of unanswered 32-byte reads announced in consecutive cycles times out one
  // read after another. One read of the group, more than 14 slots behind the head, gets
  // a CplD whose header is accepted just before the first decision and whose last beat
  // is held back until every read ahead of it has timed out and left.
  localparam int STRADDLE_READS = 24;
  localparam int STRADDLE_HEADER = 16;      // header accepted d0 - 16 cycles after the group's last announce
  localparam int STRADDLE_SPACING = 2048;   // lclk cycles between groups, eight ticks at T = 1,024
  localparam int STRADDLE_QUIET = 1280;     // 1.25 T

  int straddle_positions[3] = '{15, 19, 23};
  int straddle_gaps[3] = '{320, 400, 480};

  // Announces the group in consecutive cycles, the last on the lclk edge at the given time
  task automatic announce_group(Read group[$], realtime last);
    realtime first = last - real'(group.size() - 1) * lclk_period;
    while ($realtime < first - 1.6 * lclk_period)
      @(negedge lclk);
    foreach (group[i])
      announce_q.push_back(group[i]);
    wait_announced(group[group.size() - 1]);
    foreach (group[i])
      if (group[i].announce_time < first + real'(i) * lclk_period - 0.01 ||
          group[i].announce_time > first + real'(i) * lclk_period + 0.01)
        mismatch($sformatf("tag 0x%02x announced at %0.3f ns instead of %0.3f ns", group[i].tag,
                           group[i].announce_time, first + real'(i) * lclk_period));
  endtask

  task automatic wait_finished(Read rd, realtime limit_ns);
    realtime stop = $realtime + limit_ns;
    while (rd.t0 == 0.0 && $realtime < stop)
      @(posedge lclk);
  endtask

  // The scoreboard checks every completion of the group on eg_. The stimulus, the order
  // of events and the counters are checked here, and the counters are cleared.
  task automatic check_straddle(Read group[$], int position, int gap, int d0, realtime last);
    int errors_before = errors;
    Read finished = group[position];
    realtime ahead_left = 0.0;
    int header_cycle;
    int hold;
    foreach (group[i]) begin
      wait_emitted(group[i], 3000.0);
      if (!group[i].emitted) begin
        mismatch($sformatf("finish straddle: read %0d of the group, tag 0x%02x, never left", i, group[i].tag));
        return;
      end
    end
    wait_finished(finished, 3000.0);
    if (finished.t0 == 0.0) begin
      mismatch($sformatf("finish straddle: last beat of the CplD for tag 0x%02x never accepted", finished.tag));
      return;
    end

    header_cycle = int'($floor((finished.header_time - last) / lclk_period + 0.5));
    hold = int'($floor((finished.t0 - finished.header_time) / lclk_period + 0.5));
    if (finished.completions != 1 || header_cycle != d0 - STRADDLE_HEADER || hold != gap + 1)
      mismatch($sformatf("finish straddle: CplD for tag 0x%02x accepted at d0 - %0d, last beat %0d cycles later, %s",
                         finished.tag, d0 - header_cycle, hold, "not as sent"));
    foreach (group[i]) begin
      if (i == position)
        continue;
      if (group[i].state != READ_TIMED_OUT)
        mismatch($sformatf("finish straddle: read %0d of the group, tag 0x%02x, did not time out", i, group[i].tag));
      if (i > position)
        continue;
      if (group[i].launch_time > ahead_left)
        ahead_left = group[i].launch_time;
      if (group[i].launch_time >= finished.t0)
        mismatch($sformatf("finish straddle: tag 0x%02x ahead of tag 0x%02x presented at %0.3f ns, %s %0.3f ns",
                           group[i].tag, finished.tag, group[i].launch_time, "after the held last beat at",
                           finished.t0));
    end
    if (finished.launch_time <= finished.t0)
      mismatch($sformatf("finish straddle: tag 0x%02x presented at %0.3f ns, before its last beat at %0.3f ns",
                         finished.tag, finished.launch_time, finished.t0));
    $display("finish straddle, read %0d of %0d, gap %0d: header %0.3f ns, reads ahead left by %0.3f ns, %s",
             position, group.size(), gap, finished.header_time, ahead_left,
             $sformatf("last beat %0.3f ns, tag 0x%02x presented %0.3f ns", finished.t0, finished.tag,
                       finished.launch_time));

    wait_ns(20.0);
    apb_check(REG_UNEXPECTED_CPL, 32'(expect_unexpected));
    apb_check(REG_MALFORMED_CPL, 32'(expect_malformed));
    apb_check(REG_TIMEOUT_COUNT, 32'(expect_timeout));
    if (errors > errors_before)
      $display("%0.3f ns  finish straddle of read %0d with a gap of %0d, tag 0x%02x, failed above", $realtime,
               position, gap, finished.tag);
    apb_write(REG_UNEXPECTED_CPL, 32'h0);
    apb_write(REG_MALFORMED_CPL, 32'h0);
    apb_write(REG_TIMEOUT_COUNT, 32'h0);
  endtask

  task automatic test_finish_straddle();
    int trial = 0;
    int d0;
    int previous_position = 0;
    int previous_gap = 0;
    realtime start;
    realtime last;
    realtime previous_last = 0.0;
    Read group[$];
    Read previous[$];
    watchdog_ns = $realtime + 40000.0;
    eg_mode = EG_HIGH;
    rx_gap_permille = 0;
    timeout_watch = 1'b1;
    apb_write(REG_CPL_TIMEOUT, 32'd1);
    measure_decision("finish straddle", start, d0);
    if (d0 < 0)
      return;

    // The measured read saw its fifth tick boundary before its Cpl 111b, so no boundary
    // falls in the 1.25 T - d0 cycles up to its announce. A group that ends at the same
    // phase and fits in that span has one age for all its reads.
    if (STRADDLE_READS > STRADDLE_QUIET - d0) begin
      mismatch($sformatf("finish straddle: d0 = %0d leaves %0d cycles without a tick boundary for %0d announces",
                         d0, STRADDLE_QUIET - d0, STRADDLE_READS));
      return;
    end

    // each position with each gap
    foreach (straddle_gaps[g])
      foreach (straddle_positions[p]) begin
        trial++;
        last = start + real'(trial * STRADDLE_SPACING) * lclk_period;
        group.delete();
        for (int i = 0; i < STRADDLE_READS; i++) begin
          Read rd = race_read(FAULT_NONE);
          rd.group_index = i;
          group.push_back(rd);
        end
        group[straddle_positions[p]].beat_gap = straddle_gaps[g];
        announce_group(group, last);
        complete_read(group[straddle_positions[p]], last + (real'(d0 - STRADDLE_HEADER) - 1.5) * lclk_period);
        if (previous.size() > 0)
          check_straddle(previous, previous_position, previous_gap, d0, previous_last);
        previous = group;
        previous_position = straddle_positions[p];
        previous_gap = straddle_gaps[g];
        previous_last = last;
      end
    check_straddle(previous, previous_position, previous_gap, d0, previous_last);
    drain(6000.0);
    check_counters();
  endtask

  // RESETS
  task automatic mark_presented();
    logic [31:0] words[8];
    if (eg_valid !== 1'b1 || eg_sop !== 1'b1 || eg_in_tlp)
      return;
    for (int i = 0; i < 8; i++)
      words[i] = eg_data[32 * i +: 32];
    foreach (posted_expect[i])
      if (header_matches(posted_expect[i], words))
        posted_expect[i].must_appear = 1'b1;
  endtask

  task automatic test_reset_l();
    watchdog_ns = 30000.0;
    eg_mode = EG_HIGH;

    // all three resets together, released in turn
    for (int order = 0; order < 2; order++) begin
      push_rx(make_write(64, pick_requester(), 1'b0, 1'b0, 1'b0));
      void'(request_read(0, 128, 1'b1));
      wait_ns(20.0);
      lrst_n = 1'b0;
      frst_n = 1'b0;
      prst_n = 1'b0;
      wait_ns(45.0);
      if (order == 0) begin
        frst_n = 1'b1;
        prst_n = 1'b1;
        wait_ns(60.0);
        lrst_n = 1'b1;
      end else begin
        lrst_n = 1'b1;
        prst_n = 1'b1;
        wait_ns(60.0);
        frst_n = 1'b1;
      end
      repeat (READY_EDGES + 2)
        @(posedge pclk);
      push_rx(make_write(rnd_range(1, 64), pick_requester(), 1'b0, 1'b0, 1'b0));
      void'(request_read(rnd_range(0, 64), 32, 1'b1));
      drain(2000.0);
      apb_check(REG_REQUESTER_ID, 32'h0);
    end

    apb_write(REG_REQUESTER_ID, 32'h1234);
    for (int beat = 0; beat < 9; beat++) begin
      Tlp long_write;
      int cycles;
      realtime stop;
      eg_mode = EG_LOW;
      long_write = make_write(64, pick_requester(), 1'b0, 1'b0, 1'b0);
      push_rx(long_write);
      void'(request_read(0, 128, 1'b1));
      repeat (4)
        push_rx(make_write(rnd_range(1, 64), pick_requester(), 1'b0, 1'b0, 1'b0));
      push_rx(make_memory_read(pick_requester(), 1'b0, 1'b0, 1'b0));
      wait_ns(150.0);
      eg_stop_beat = beat;
      eg_mode = EG_STOP;
      stop = $realtime + 300.0;
      while ($realtime < stop && !(eg_valid === 1'b1 && (eg_in_tlp ? eg_taken : 0) == beat && !eg_ready))
        @(posedge fclk);
      if (!(eg_in_tlp && eg_tlp == long_write) && !(beat == 0 && eg_valid === 1'b1))
        mismatch($sformatf("the long write was not held on eg_ at beat %0d", beat));
      mark_presented();
      push_rx(make_write(rnd_range(1, 64), pick_requester(), 1'b0, 1'b0, 1'b0));
      wait_ns(0.1 + 0.1 * real'(beat % 7));
      cycles = (beat % 3 == 0) ? 3 : (beat % 3 == 1) ? 5 : 40;
      lrst_n = 1'b0;
      if (cycles == 40) begin
        fork
          if (beat % 2 == 1)
            apb_write(REG_REQUESTER_ID, 32'hDEAD, 1'b1);
          else
            apb_check(REG_REQUESTER_ID, 32'h0, 1'b1);
          wait_ns(real'(cycles) * lclk_period);
        join
      end else begin
        wait_ns(real'(cycles) * lclk_period);
      end
      lrst_n = 1'b1;
      push_rx(make_write(rnd_range(1, 64), pick_requester(), 1'b0, 1'b0, 1'b0));
      void'(request_read(rnd_range(0, 64), 32, 1'b1));
      if (cycles != 40) begin
        apb_check(REG_REQUESTER_ID, 32'h0, 1'b1);
      end else begin
        repeat (16)
          @(posedge pclk);
        apb_check(REG_CPL_TIMEOUT, 32'(CPL_TIMEOUT_RESET));
      end
      eg_mode = EG_HIGH;
      drain(4000.0);
      if (!long_write.seen && !eg_in_tlp && long_write.must_appear)
        mismatch($sformatf("the long write held on eg_ at beat %0d never appeared", beat));
      apb_check(REG_REQUESTER_ID, 32'h0);
      apb_check(REG_CPL_TIMEOUT, 32'(CPL_TIMEOUT_RESET));
      check_counters();
      apb_write(REG_REQUESTER_ID, 32'h1234 + beat);
    end
    use_full_mix();
    eg_mode = EG_BURSTS;
    feed_on = 1'b1;
    wait_ns(1500.0);
    lrst_n = 1'b0;
    wait_ns(7.3);
    lrst_n = 1'b1;
    apb_check(REG_OUTSTANDING, 32'h0, 1'b1);
    feed_on = 1'b1;
    wait_ns(1500.0);
    drain(5000.0);
    check_counters();
  endtask

  task automatic test_reset_f();
    watchdog_ns = 30000.0;
    use_full_mix();
    eg_mode = EG_BURSTS;
    apb_write(REG_REQUESTER_ID, 32'h00C0);
    feed_on = 1'b1;
    for (int round = 0; round < 4; round++) begin
      realtime stop;
      wait_ns(1200.0);
      stop = $realtime + 500.0;
      while ($realtime < stop && !(eg_in_tlp && eg_taken >= 1 + round))
        @(posedge fclk);
      wait_ns(0.2 + 0.15 * real'(round));
      frst_n = 1'b0;
      wait_ns(FCLK_PERIOD * real'(rnd_range(30, 60)));
      frst_n = 1'b1;
      eg_mode = EG_HIGH;
      wait_ns(220.0);
      eg_mode = EG_BURSTS;
    end

    // resets of three fclk cycles while the drain is stalled inside a long write
    feed_on = 1'b0;
    for (int round = 0; round < 3; round++) begin
      eg_mode = EG_LOW;
      repeat (8)
        push_rx(make_write(64, pick_requester(), 1'b0, 1'b0, 1'b0));
      wait_ns(150.0);
      frst_n = 1'b0;
      wait_ns(FCLK_PERIOD * 3.0 + 0.1);
      frst_n = 1'b1;
      eg_mode = EG_HIGH;
      wait_ns(300.0);
    end
    feed_on = 1'b1;

    // resets of three to five fclk cycles while long writes stream out
    eg_mode = EG_HIGH;
    for (int round = 0; round < 6; round++) begin
      wait_ns(400.0);
      @(posedge fclk);
      wait_ns(0.1);
      frst_n = 1'b0;
      wait_ns(FCLK_PERIOD * real'(3 + round % 3));
      frst_n = 1'b1;
    end
    eg_mode = EG_BURSTS;
    wait_ns(1000.0);
    drain(8000.0);
    check_counters();
  endtask

  task automatic test_reset_p();
    watchdog_ns = 30000.0;
    use_full_mix();
    eg_mode = EG_BURSTS;
    apb_write(REG_REQUESTER_ID, 32'hBEEF);
    apb_write(REG_CPL_TIMEOUT, 32'h1000);
    feed_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      logic [31:0] unused;
      bit error;
      bit abandoned;
      wait_ns(800.0);
      fork
        apb_access(1'b0, REG_OUTSTANDING, '0, unused, error, abandoned);
        begin
          repeat (1 + round) @(posedge pclk);
          wait_ns(3.0);
          prst_n = 1'b0;
          wait_ns(PCLK_PERIOD * real'(4 + round));
          prst_n = 1'b1;
        end
      join
      if (!abandoned)
        mismatch("APB access finished across prst_n");
      apb_check(REG_REQUESTER_ID, 32'hBEEF);
      apb_check(REG_CPL_TIMEOUT, 32'h1000);
    end
    wait_ns(500.0);
    drain(8000.0);
    check_counters();
  endtask

  // TEST MODE
  // All three resets are held while the clocks change over, and the mux select
  // changes only with every clock low.
  task automatic enter_test_mode();
    lrst_n = 1'b0;
    frst_n = 1'b0;
    prst_n = 1'b0;
    clock_mode = CLOCKS_STOPPED;
    wait_ns(2.0 * PCLK_PERIOD);
    test_mode = 1'b1;
    clock_mode = CLOCKS_SCAN;
  endtask

  task automatic leave_test_mode();
    lrst_n = 1'b0;
    frst_n = 1'b0;
    prst_n = 1'b0;
    repeat (ENTRY_EDGES + 1)
      @(posedge lclk);
    clock_mode = CLOCKS_STOPPED;
    wait_ns(2.0 * PCLK_PERIOD);
    test_mode = 1'b0;
    clock_mode = CLOCKS_FUNCTIONAL;
    wait_ns(45.0);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
    wait_lclk(READY_EDGES + 2);
  endtask

  // Traffic of every class and APB accesses with sclk on every domain and the
  // functional clock pins held low. In test mode the reset synchronizers pass
  // the raw resets, so an APB access that starts in the first sclk cycle after
  // prst_n rises must be answered after as many wait states as any other.
  task automatic test_scan_clocking();
    int usual_waits;
    watchdog_ns = $realtime + 20000.0;
    eg_mode = EG_HIGH;
    enter_test_mode();

    // resets held for 50 cycles, as on a tester
    repeat (50)
      @(posedge lclk);
    wait_ns(SCLK_PERIOD / 4.0);
    lrst_n = 1'b1;
    frst_n = 1'b1;
    prst_n = 1'b1;
    repeat (READY_EDGES + 2)
      @(posedge lclk);

    // first access after prst_n
    apb_check(UNMAPPED_ADDRESS, 32'h0, 1'b1);
    usual_waits = apb_wait_states;
    for (int cycles = 3; cycles <= 5; cycles++) begin
      @(posedge pclk);
      wait_ns(SCLK_PERIOD / 4.0);
      prst_n = 1'b0;
      repeat (cycles)
        @(posedge pclk);
      wait_ns(SCLK_PERIOD / 4.0);
      prst_n = 1'b1;
      apb_check(UNMAPPED_ADDRESS, 32'h0, 1'b1);
      if (apb_wait_states != usual_waits)
        mismatch($sformatf("in test mode, APB access in the first cycle after prst_n took %0d wait states, %s %0d",
                           apb_wait_states, "others take", usual_waits));
    end

    // every class through the block
    apb_write(REG_REQUESTER_ID, 32'h0000_3C5A);
    apb_check(REG_CPL_TIMEOUT, 32'(CPL_TIMEOUT_RESET));
    repeat (3)
      push_rx(make_write(rnd_range(1, 64), pick_requester(), 1'b0, 1'b0, 1'b0));
    push_rx(make_memory_read(pick_requester(), 1'b0, 1'b0, 1'b0));
    push_rx(make_message(0, pick_requester(), 1'b0));
    repeat (3)
      void'(request_read(rnd_range(0, 64), rnd_range(1, 64), 1'b1));
    drain(10000.0);
    check_counters();

    // back to the functional clocks
    leave_test_mode();
    push_rx(make_write(rnd_range(1, 64), pick_requester(), 1'b0, 1'b0, 1'b0));
    void'(request_read(rnd_range(0, 64), 32, 1'b1));
    drain(2000.0);
    apb_check(REG_REQUESTER_ID, 32'h0);
    check_counters();
  endtask

  // APB
  task automatic test_apb();
    Read reads[$];
    Read stray;
    logic [11:0] unmapped[7] = '{12'h018, 12'h01C, 12'h100, 12'h800, 12'hFFC, 12'h002, 12'h005};
    watchdog_ns = 20000.0;
    eg_mode = EG_HIGH;

    // reset values
    apb_check(REG_REQUESTER_ID, 32'h0);
    apb_check(REG_CPL_TIMEOUT, 32'(CPL_TIMEOUT_RESET));
    apb_check(REG_OUTSTANDING, 32'h0);
    apb_check(REG_UNEXPECTED_CPL, 32'h0);
    apb_check(REG_MALFORMED_CPL, 32'h0);
    apb_check(REG_TIMEOUT_COUNT, 32'h0);

    // read and write
    apb_write(REG_REQUESTER_ID, 32'hFFFF_FFFF);
    apb_check(REG_REQUESTER_ID, 32'h0000_FFFF);
    apb_write(REG_REQUESTER_ID, 32'h0000_5A3C);
    apb_check(REG_REQUESTER_ID, 32'h0000_5A3C);
    apb_write(REG_CPL_TIMEOUT, 32'hFFFF_FFFF);
    apb_check(REG_CPL_TIMEOUT, 32'h00FF_FFFF);
    apb_write(REG_CPL_TIMEOUT, 32'h0012_3456);
    apb_check(REG_CPL_TIMEOUT, 32'h0012_3456);
    apb_write(REG_CPL_TIMEOUT, 32'(CPL_TIMEOUT_RESET));

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_check(unmapped[i], 32'h0, 1'b1);
      apb_write(unmapped[i], rnd(), 1'b1);
    end

    // slots in use
    repeat (5)
      reads.push_back(request_read(rnd_range(0, 64), rnd_range(1, 64), 1'b0));
    wait_announced(reads[4]);
    wait_ns(50.0);
    apb_check(REG_OUTSTANDING, 32'd5);
    apb_write(REG_OUTSTANDING, 32'h0);
    apb_check(REG_OUTSTANDING, 32'd5);
    foreach (reads[i])
      answer(reads[i]);
    drain(2000.0);
    apb_check(REG_OUTSTANDING, 32'd0);

    // completions carry the requester ID
    apb_write(REG_REQUESTER_ID, 32'h0000_A5C3);
    repeat (4)
      void'(request_read(rnd_range(0, 127), 1, 1'b1));
    drain(2000.0);

    // unexpected completions
    stray = new_read(0, 8);
    for (int i = 0; i < 3; i++) begin
      stray.tag = free_tags[free_tags.size() - 1 - i];
      push_completion(make_completion(stray, 0, 8, STATUS_SC, 1'b1, 0, 1'b0, 1'b0, 1'b0, 1'b0,
                                      stray.completer_id), $realtime);
    end
    drain(2000.0);
    apb_check(REG_UNEXPECTED_CPL, 32'd3);
    apb_write(REG_UNEXPECTED_CPL, 32'h1234);
    apb_check(REG_UNEXPECTED_CPL, 32'd0);

    // malformed completions
    for (int i = 0; i < 2; i++) begin
      Read rd = request_read(0, 16, 1'b1);
      rd.fault = FAULT_TOO_LONG;
    end
    drain(2000.0);
    apb_check(REG_MALFORMED_CPL, 32'd2);
    apb_write(REG_MALFORMED_CPL, 32'hFFFF_FFFF);
    apb_check(REG_MALFORMED_CPL, 32'd0);

    // timeouts
    apb_write(REG_CPL_TIMEOUT, 32'd1);
    repeat (2)
      void'(request_read(0, 32, 1'b0));
    drain(5000.0);
    apb_check(REG_TIMEOUT_COUNT, 32'd2);
    apb_write(REG_TIMEOUT_COUNT, 32'h0);
    apb_check(REG_TIMEOUT_COUNT, 32'd0);
    apb_write(REG_CPL_TIMEOUT, 32'(CPL_TIMEOUT_RESET));
    check_counters();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    watchdog_ns = 30000.0;
    use_full_mix();
    feed_on = 1'b1;
    eg_mode = EG_RANDOM;
    eg_high_percent = 50;
    wait_ns(2000.0);
    eg_mode = EG_BURSTS;
    wait_ns(2000.0);
    eg_mode = EG_RANDOM;
    eg_high_percent = 10;
    wait_ns(1500.0);
    eg_mode = EG_LOW;
    wait_ns(1000.0);
    eg_mode = EG_HIGH;
    wait_ns(500.0);
    eg_mode = EG_RANDOM;
    eg_high_percent = 90;
    wait_ns(1500.0);
    eg_mode = EG_BURSTS;
    drain(8000.0);
    completion_burst();
    check_counters();
  endtask

  // COMPLETION BURST
  // Sixteen 128-byte reads are answered at once while eg_ready is low, so that
  // their five-beat completions fill the 32 completion rows of the egress FIFO.
  // Zero to four single-beat completions go first, which moves the point where
  // the rows run out through every beat of a five-beat completion. Tags are
  // released only once a completion is written toward the fabric, so a full
  // region shows at the ports as reads that stay unreleased.
  task automatic completion_burst();
    for (int round = 0; round < 10; round++) begin
      Read reads[$];
      int released = 0;
      int held_beats = 0;
      eg_mode = EG_LOW;
      repeat (round % 5)
        reads.push_back(request_read(4 * rnd_range(0, 31), 4, 1'b0));
      repeat (16)
        reads.push_back(request_read(0, 128, 1'b0));
      wait_announced(reads[reads.size() - 1]);
      foreach (reads[i])
        complete_read(reads[i], $realtime);
      while (reads[reads.size() - 1].t0 == 0.0)
        @(posedge lclk);
      wait_ns(400.0);

      // the burst stalls on the full region
      foreach (reads[i]) begin
        if (reads[i].emitted)
          mismatch($sformatf("completion for tag 0x%02x on eg_ while eg_ready is low", reads[i].tag));
        if (reads[i].released) begin
          released++;
          held_beats += (3 + (reads[i].length + 3) / 4 + 7) / 8;
        end
      end
      $display("completion burst %0d: %0d of %0d reads released with eg_ready low, %0d beats", round, released,
               reads.size(), held_beats);
      if (released == reads.size() || held_beats < 28)
        mismatch($sformatf("completion burst %0d: %0d of %0d reads released with eg_ready low, %0d beats, %s", round,
                           released, reads.size(), held_beats, "so the completion rows never filled"));

      eg_mode = (round < 5) ? EG_HIGH : EG_BURSTS;
      drain(4000.0);
    end
  endtask

  // POSTED STAMP WRAP
  // Reads that finish behind an unanswered head while more than 128 posted TLPs
  // pass them. Once the head has left, each must follow within the latency bound
  // counted from the last beat of the completion ahead of it.
  task automatic test_stamp_wrap();
    int passing[5] = '{129, 200, 255, 140, 300};
    int behind_count[5] = '{1, 1, 3, 2, 1};
    watchdog_ns = 20000.0;
    eg_mode = EG_HIGH;
    rx_gap_permille = 0;
    foreach (passing[round]) begin
      Read head;
      Read behind[$];
      realtime previous_end;
      head = request_read(0, 128, 1'b0);
      head.split_pct = 0;
      head.ro_pct = 0;
      head.ido_pct = 0;
      head.digest_pct = 0;
      for (int i = 0; i < behind_count[round]; i++) begin
        Read rd = request_read(4 * rnd_range(0, 24), 4 * rnd_range(1, 8), 1'b0);
        rd.ro_pct = 0;
        rd.ido_pct = (round == 1 || i == 1) ? 100 : 0;
        rd.completer_id = 16'h0400;
        rd.digest_pct = 0;
        behind.push_back(rd);
      end

      // finish the reads behind the head
      foreach (behind[i])
        answer(behind[i]);
      while (behind[behind.size() - 1].t0 == 0.0)
        @(posedge lclk);

      // posted TLPs that pass them
      for (int i = 0; i < passing[round]; i++)
        if (chance(50))
          push_rx(make_message(0, (i % 2 == 0) ? 16'h0500 : 16'h0600, 1'b0));
        else
          push_rx(make_write(rnd_range(1, 8), (i % 2 == 0) ? 16'h0500 : 16'h0600, 1'b0, 1'b0, 1'b0));
      while (rx_q.size() > 0 || rx_cur != null || pending_posted() > 0)
        wait_lclk(8);

      // answer the head, then each read behind it must follow
      answer(head);
      wait_emitted(head, 1000.0);
      if (!head.emitted) begin
        mismatch($sformatf("head completion for tag 0x%02x not sent within 1 us", head.tag));
        return;
      end
      previous_end = head.emit_time;
      foreach (behind[i]) begin
        realtime bound;
        wait_emitted(behind[i], 2000.0);
        if (!behind[i].emitted) begin
          mismatch($sformatf("completion for tag 0x%02x, finished behind the head, not sent 2 us after the head %s",
                             behind[i].tag, $sformatf("left, with %0d posted TLPs passed", passing[round])));
          return;
        end
        bound = previous_end + 13.0 * lclk_period + 5.0 * FCLK_PERIOD;
        if (behind[i].launch_time > bound + 0.001)
          mismatch($sformatf("completion for tag 0x%02x presented %0.3f ns after the completion ahead of it, %s",
                             behind[i].tag, behind[i].launch_time - previous_end, "bound 13 lclk and 5 fclk"));
        previous_end = behind[i].emit_time;
      end
      drain(2000.0);
    end
    check_counters();
  endtask

  function automatic int pending_posted();
    int count = 0;
    foreach (posted_expect[i])
      if (!posted_expect[i].lossable)
        count++;
    return count;
  endfunction

  // WATCHDOG
  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        $display("%0.3f ns  watchdog expired in test %s", $realtime, test_name);
        mismatch("watchdog");
        $finish;
      end
    end
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    for (int tag = 0; tag < 256; tag++)
      free_tags.push_back(tag);
    repeat (8)
      void'(rnd());
    power_on();
    case (test_name)
      "workload": test_workload();
      "ordering": test_ordering();
      "latency": test_latency();
      "errors": test_errors();
      "credits": test_credits();
      "bank_conflict": begin
        test_bank_conflict();
        test_rate_mix();
      end
      "rate_mix": test_rate_mix();
      "timeout": begin
        test_timeout();
        test_timeout_race();
        test_finish_straddle();
      end
      "timeout_race": test_timeout_race();
      "finish_straddle": test_finish_straddle();
      "reset_l": test_reset_l();
      "reset_f": test_reset_f();
      "apb": begin
        test_apb();
        test_reset_p();
        test_scan_clocking();
      end
      "backpressure": test_backpressure();
      "stamp_wrap": test_stamp_wrap();
      default: mismatch($sformatf("unknown test %s", test_name));
    endcase
    if (eg_in_tlp)
      mismatch("run ended inside a TLP on eg_");
    $display("test %s: %0d TLPs on eg_, %0d reads, %0d completion and %0d request passes of posted TLPs, %s %0d",
             test_name, eg_tlps, read_count, passes_cpl, passes_nonposted, "slots reused under another tag",
             slot_tag_changes);
    $display("FIGURE cycles %0d", lclk_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
