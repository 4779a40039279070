// Order engine: slot order, head release, and the request and completion drain.
module rxtl_order_engine
  import rxtl_pkg::*;
#(
  parameter int BYPASS_WINDOW = 64
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  output logic               fc_ph,
  output logic [4:0]         fc_pd,
  output logic               fc_nph,
  output logic [1:0]         fc_npd,
  output logic               rq_done_valid,
  output logic [7:0]         rq_done_tag,

  output logic               slot_available,
  output logic [7:0]         next_slot,
  input  logic               alloc_valid,
  input  logic [7:0]         alloc_tag,

  input  logic               finish_valid,
  input  logic [7:0]         finish_slot,
  input  head_record_t       finish_record,
  input  logic [3:0]         finish_lines,

  input  logic               lookup_valid,
  input  logic [7:0]         lookup_tag,

  output logic               record_request_valid,
  output logic [7:0]         record_request_tag,
  input  logic               record_valid,
  input  head_record_t       record,
  output logic               fetch_valid,
  output logic [7:0]         fetch_tag,
  input  logic               fetched_valid,
  input  logic [7:0]         fetched_slot,

  output logic               expire_valid,
  output logic [7:0]         expire_tag,

  input  logic               arrive_valid,
  input  logic               arrive_nonposted,
  input  logic [15:0]        arrive_requester_id,

  input  logic [3:0]         line_valid,
  input  logic [3:0][7:0]    line_row,
  input  logic               slot_done_valid,
  input  logic [7:0]         slot_done_slot,

  output logic [3:0]         cb_read_valid,
  output logic [3:0][7:0]    cb_read_row,
  input  logic [3:0]         cb_read_ready,
  input  logic [3:0]         cb_read_data_valid,
  input  logic [3:0][255:0]  cb_read_data,

  output logic               pb_rd_valid,
  output logic [8:0]         pb_rd_address,
  input  logic               pb_rd_ready,
  input  logic               pb_rd_data_valid,
  input  logic [255:0]       pb_rd_data,

  output logic               hq_rd_posted_valid,
  output logic [6:0]         hq_rd_posted_index,
  input  logic               hq_rd_posted_data_valid,
  input  logic [127:0]       hq_rd_posted_data,
  output logic               hq_rd_nonposted_valid,
  output logic [6:0]         hq_rd_nonposted_index,
  input  logic               hq_rd_nonposted_data_valid,
  input  logic [127:0]       hq_rd_nonposted_data,

  output logic               ef_wr_valid,
  output logic               ef_wr_completion,
  output logic [255:0]       ef_wr_data,
  output logic               ef_wr_sop,
  output logic               ef_wr_eop,
  input  logic [1:0]         ef_wr_ready,
  input  logic [1:0]         ef_sop_ready,

  input  logic [15:0]        cfg_requester_id,
  input  logic [23:0]        cfg_timeout,
  output logic [8:0]         outstanding,
  output logic               count_timeout
);

  localparam int WINDOW_BITS = $clog2(BYPASS_WINDOW);
  localparam int CACHE_ENTRIES = 16;
  localparam int FETCH_SPAN = 14;     // slots after the head whose records are cached
  localparam int FETCH_DEPTH = 8;     // the tag table's fetch queue
  localparam int QUEUE_ENTRIES = 4;
  localparam int BEAT_ENTRIES = 8;
  localparam int BEAT_BITS = $clog2(BEAT_ENTRIES);
  localparam int JOBS = 5;

  // Queued request header with the counts derived from it
  typedef struct packed {
    logic [127:0] header;
    logic         has_data;
    logic [3:0]   beats;
    logic [4:0]   credits;
    logic [7:0]   stamp;     // posted arrivals before a non-posted request
  } request_entry_t;

  // Released completion on its way through the read ring and the packer
  typedef struct packed {
    logic [7:0]  slot;
    logic [95:0] header;
    logic [1:0]  first_line;
    logic [2:0]  lines;
    logic [2:0]  beats;
    logic [2:0]  shift;      // DW offset of the first beat in its lower line
    logic        low_gap;    // beat 0 holds no line below the first
    logic [1:0]  base;       // ring entry of the first line
    logic [3:0]  pending;    // lines announced on finish but not yet readable
    logic [2:0]  read_count;
  } drain_job_t;

  // The window is indexed by low posted-index bits.
  if ((BYPASS_WINDOW != (1 << WINDOW_BITS)) || (BYPASS_WINDOW < 32) || (BYPASS_WINDOW > 128)) begin : g_window_check
    $error("BYPASS_WINDOW must be 32, 64 or 128");
  end

  // LOCAL RESET
  logic reset;

  // Kept apart from the other units' reset registers, so this unit has a reset tree of its own
  (* keep *) always_ff @(posedge clk) begin
    reset <= rst;
  end

  // DECLARATIONS
  logic [7:0]   prescale;
  logic [23:0]  tick_periods;
  logic [2:0]   tick_now;
  logic         timeout_enabled;
  logic         tick_due;          // compared ahead, the count only moves at a prescaler wrap

  logic [8:0]   alloc_pointer;
  logic [7:0]   head_pointer;
  logic [7:0]   ahead_pointer;
  logic [7:0]   beyond_pointer;
  logic [7:0]   past_pointer;
  logic [8:0]   retire_pointer;
  logic [8:0]   free_pointer;
  logic [8:0]   waiting_slots;
  logic         slots_spare;       // at least two slots free
  logic         slot_spare;        // at least one slot free
  logic [7:0]   head_slot;
  logic [7:0]   past_slot;
  logic         head_exists;
  logic         ahead_exists;
  logic         beyond_exists;
  logic [7:0]   head_read_pointer;

  logic         slot_map_clk;
  logic         slot_map_enable;
  logic         alloc_write_valid;
  logic [7:0]   alloc_write_slot;
  logic [7:0]   alloc_write_tag;
  logic [2:0]   alloc_write_tick;
  logic [7:0]   expire_slot;
  logic [2:0]   expire_tick;
  logic [7:0]   slot_tag [256];
  logic [2:0]   slot_tick [256];
  logic [255:0] slot_done;
  logic [255:0] slot_expired;
  logic [255:0] slot_finished;
  logic [255:0] alloc_select;
  logic [255:0] done_select;
  logic [255:0] expire_select;
  logic [255:0] finish_select;
  logic [13:0]  slot_words [256];
  logic [13:0]  view_word;
  logic [13:0]  group_word [16];
  logic [13:0]  view_group [16];
  logic [3:0]   view_high;
  logic         view_for_free;
  logic         head_read_stale;
  logic         head_read_done;
  logic         free_read_landing;
  logic [7:0]   view_slot;
  logic         read_free;
  logic         head_view_stale;
  logic         head_done_event;   // a done event for the head slot, matched a cycle early
  logic         head_view_valid;
  logic         head_view_done;
  logic         head_view_finished;
  logic [7:0]   head_view_tag;
  logic [2:0]   head_view_tick;
  logic [8:0]   free_read_pointer;
  logic         free_read;
  logic         free_view_valid;
  logic         free_view_expired;
  logic [7:0]   free_view_tag;
  logic [2:0]   free_view_tick;
  logic [7:0]   head_tag;
  logic [2:0]   head_age;
  logic         head_done;
  logic [2:0]   free_age;
  logic         free_now;

  logic [CACHE_ENTRIES-1:0] cache_valid;
  logic [7:0]   cache_slot [CACHE_ENTRIES];
  head_record_t cache_record [CACHE_ENTRIES];
  logic         cache_fill;
  logic         fetch_fill;
  logic [CACHE_ENTRIES-1:0] finish_fill_select;
  logic [CACHE_ENTRIES-1:0] fetch_fill_select;
  logic [CACHE_ENTRIES-1:0] cache_done;
  logic [CACHE_ENTRIES-1:0] cache_at_head;
  logic [CACHE_ENTRIES-1:0] cache_at_ahead;
  logic [CACHE_ENTRIES-1:0] cache_at_beyond;
  logic [CACHE_ENTRIES-1:0] cache_head_select;
  logic [CACHE_ENTRIES-1:0] cache_ahead_select;
  logic [CACHE_ENTRIES-1:0] cache_beyond_select;
  head_record_t cache_head_record;
  head_record_t cache_ahead_record;
  head_record_t cache_beyond_record;
  logic         cache_head_done;
  logic         cache_ahead_done;
  logic         cache_beyond_done;
  logic         cache_hit;
  logic         ahead_hit;
  logic         beyond_hit;
  logic [7:0]   ahead_slot;
  logic [7:0]   beyond_slot;
  logic         ahead_take;
  logic         beyond_take;
  logic         finish_to_ahead;
  head_record_t ahead_record;
  logic         ahead_valid;
  logic         ahead_early;
  logic         ahead_done;
  logic         ahead_done_now;
  logic [3:0]   ahead_pending;
  logic [3:0]   ahead_hits;
  logic         head_done_flag;
  logic         cache_take;

  logic [7:0]   walk_pointer;
  logic [7:0]   walk_offset;
  logic         walk_restart;
  logic         walk_read;
  logic         walk_read_valid;
  logic [7:0]   walk_read_slot;
  logic [7:0]   walk_read_offset;
  logic [8:0]   walk_group [16];
  logic [3:0]   walk_high;
  logic [8:0]   walk_word;
  logic         walk_current;
  logic         walk_known;
  logic         walk_fetch;
  logic [3:0]   fetch_count;
  logic         fetch_space;
  logic         walk_allocating;   // the read met the allocation write of its slot
  logic [7:0]   fetch_slot;
  logic [7:0]   fetch_slots [FETCH_DEPTH];
  logic [FETCH_DEPTH-1:0] fetch_void;
  logic [2:0]   fetch_write_pointer;
  logic [2:0]   fetch_read_pointer;

  /* verilator lint_off UNUSEDSIGNAL */
  head_record_t head_record;       // finished flag not needed here
  head_record_t head_record_next;
  request_entry_t request_entry;   // beats and stamp are consumed at the pick
  drain_job_t   packing;           // slot and read fields serve the reader
  /* verilator lint_on UNUSEDSIGNAL */
  logic         head_record_valid;
  logic         head_early;
  logic         head_expired;
  logic         head_requesting;
  logic [3:0]   head_pending;
  logic [7:0]   head_request_tag;
  logic         finish_to_current;
  logic         record_take;
  logic         request_start;
  logic         expire_now;
  logic [1:0]   lookup_seen_valid; // completion in the tag table's lookup and update registers
  logic [7:0]   lookup_seen_tag [2];
  logic         head_lookup_busy;
  logic         head_data_ok;
  logic         release_completion;

  logic         finish_event_valid;
  logic         finish_event_near;
  logic [7:0]   finish_event_slot;
  head_record_t finish_event_record;
  logic [3:0]   finish_event_written;
  logic [3:0]   finish_event_lines;
  logic [3:0]   finish_hits;
  logic         done_event_valid;
  logic [7:0]   done_event_slot;
  logic [3:0]   line_event_valid;
  logic [7:0]   line_event_row [4];
  logic [3:0]   head_hits;
  logic [3:0]   job_hits [JOBS];

  logic [7:0]   posted_arrivals;
  logic [7:0]   posted_fetched;
  logic [7:0]   posted_drained;
  logic [7:0]   posted_held;
  logic [7:0]   nonposted_arrivals;
  logic [7:0]   nonposted_fetched;
  logic [7:0]   nonposted_stamp [128];
  logic [7:0]   nonposted_landing_stamp;
  logic         posted_arrive;
  logic         posted_arrive_direct;
  logic         posted_drain;

  logic         window_clk;
  logic         window_enable;
  logic [15:0]  window_id [BYPASS_WINDOW];
  logic [BYPASS_WINDOW-1:0] window_loaded;
  logic [BYPASS_WINDOW-1:0] load_select;
  logic [BYPASS_WINDOW-1:0] drain_select;
  logic [BYPASS_WINDOW-1:0] arrive_select;
  logic         window_load;
  logic [7:0]   load_offset;
  logic [7:0]   refill_pointer;
  logic         refill_advance;
  logic [7:0]   refill_offset;
  logic         refill_eligible;
  logic         refill_issue;

  logic         head_drained;      // every posted TLP before the head's stamp has left, a cycle late
  logic         head_loading;
  (* keep *) logic ahead_cleared;
  (* keep *) logic finish_cleared;
  (* keep *) logic record_cleared;
  (* keep *) logic head_cleared;
  logic         completion_clear;  // the head may pass every older posted TLP on IDO
  logic         completion_order_ok;
  logic         nonposted_all_drained;
  logic         completion_wants_compare;
  logic         nonposted_wants_compare;
  logic         compare_completion;
  logic [15:0]  compare_id;
  logic         compare_completion_next;
  logic [7:0]   compare_stamp;
  logic [7:0]   window_low;        // posted_drained + 1
  logic         compare_below_low;
  logic         compare_in_window;
  logic         compare_wraps;
  logic [BYPASS_WINDOW-1:0] compare_below;
  logic [BYPASS_WINDOW-1:0] head_below;
  logic [BYPASS_WINDOW-1:0] nonposted_below;
  logic [BYPASS_WINDOW-1:0] nonposted_following_below;
  logic [BYPASS_WINDOW-1:0] drained_from;
  logic [BYPASS_WINDOW-1:0] compare_hit;
  logic [BYPASS_WINDOW-1:0] compare_blocked;
  logic [BYPASS_WINDOW-1:0] compare_blocked_wrapped;
  logic         compare_clear;
  logic         nonposted_bypass_ok;
  logic         nonposted_bypass_ready;
  logic         nonposted_order_ok;

  request_entry_t posted_queue [QUEUE_ENTRIES];
  logic [1:0]   posted_queue_read;
  logic [1:0]   posted_queue_write;
  logic [2:0]   posted_queue_count;
  request_entry_t posted_head;
  request_entry_t nonposted_queue [QUEUE_ENTRIES];
  logic [1:0]   nonposted_queue_read;
  logic [1:0]   nonposted_queue_write;
  logic [2:0]   nonposted_queue_count;
  request_entry_t nonposted_head;
  request_entry_t nonposted_after;
  /* verilator lint_off UNUSEDSIGNAL */
  request_entry_t nonposted_following;   // only the decision fields are kept
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]   nonposted_head_stamp;
  logic [15:0]  nonposted_head_id;
  logic         nonposted_head_ido;
  logic         posted_fetch;
  logic         nonposted_fetch;
  logic [1:0]   posted_fetch_pipe;
  logic [1:0]   posted_refill_pipe;
  logic [7:0]   posted_index_pipe [2];
  logic [1:0]   nonposted_fetch_pipe;
  logic [6:0]   nonposted_index_pipe [2];
  logic         posted_landing;
  logic         nonposted_landing;
  request_entry_t posted_landing_entry;
  request_entry_t nonposted_landing_entry;

  logic         request_active;
  logic         request_nonposted;
  logic         request_first;
  logic [3:0]   request_beats_left;
  logic         prefer_nonposted;
  logic [8:0]   posted_beat_pointer;
  logic [5:0]   nonposted_beat_pointer;
  logic [8:0]   posted_pointer_next;
  logic [5:0]   nonposted_pointer_next;
  logic         nonposted_read_next;
  logic [8:0]   read_address;
  logic         issue_ready;
  logic         issue_taken;
  logic         issue_last;
  logic         pick_enable;
  logic         posted_can_go;
  logic         nonposted_can_go;
  logic         pick;
  logic         pick_nonposted;
  logic         pick_posted;
  logic         pick_nonposted_queue;

  logic [255:0] beat_data [BEAT_ENTRIES];
  logic [BEAT_ENTRIES-1:0] beat_filled;
  logic [BEAT_ENTRIES-1:0] beat_sop;
  logic [BEAT_ENTRIES-1:0] beat_eop;
  logic [BEAT_ENTRIES-1:0] beat_posted;
  logic [BEAT_BITS-1:0] beat_write_pointer;
  logic [BEAT_BITS-1:0] beat_read_pointer;
  logic [BEAT_BITS:0] beat_count;
  logic         beat_space;
  logic         beat_pop;
  logic         beat_ready;
  logic         request_open;      // a request TLP is part-written in the egress register
  logic         request_ahead;     // and it holds the older egress token
  logic [1:0]   beat_fill_pipe;
  logic [BEAT_BITS-1:0] beat_entry_pipe [2];

  drain_job_t [JOBS-1:0] job;
  drain_job_t   new_job;
  logic [JOBS-1:0] job_valid;
  logic [2:0]   job_count;
  logic [2:0]   job_push_index;
  logic [2:0]   job_lines [JOBS];
  logic [2:0]   job_read_count [JOBS];
  logic [3:0]   job_pending [JOBS];
  logic [1:0]   job_first_line [JOBS];
  logic [1:0]   job_base [JOBS];
  drain_job_t   job_advanced [JOBS];
  logic         job_space;
  logic         job_pop;
  logic [1:0]   ring_base_next;
  logic [7:0]   reader_slot;
  logic [7:0]   job_slot [JOBS];
  logic [1:0]   job_next_line [JOBS];
  logic [1:0]   job_next_entry [JOBS];
  logic [1:0]   job_next_bank [JOBS];
  logic [JOBS-1:0] job_unread;
  logic [JOBS-1:0] job_can_read;
  logic [JOBS-1:0] reader_select;
  logic [1:0]   reader_entry;
  logic [1:0]   reader_bank;
  logic         read_wanted;
  logic         read_taken;
  logic [1:0]   read_pipe_valid;
  logic [1:0]   read_pipe_entry [2];
  logic [1:0]   read_pipe_bank [2];
  logic         ring_landing;
  logic         ring_clk;
  logic [255:0] ring_data [4];
  logic [3:0]   ring_busy;
  logic [3:0]   ring_landed;

  logic [2:0]   pack_beat;
  logic [3:0]   pack_offset;
  logic [2:0]   pack_beat_next;
  logic         pack_gap_next;
  logic         pack_lower_needed;
  logic         pack_upper_needed;
  logic [1:0]   pack_lower_entry;
  logic [1:0]   pack_upper_entry;
  logic         pack_last;
  logic         pack_ready;
  logic [255:0] pack_lower;
  logic [255:0] pack_upper;
  logic [255:0] pack_data;
  logic         completion_load;

  logic         egress_clk;
  logic         egress_enable;

  // TIMEOUT TICK
  // The tick period is exactly cfg_timeout x 256 cycles. An 8-bit prescaler
  // counts quarters of the 1,024-cycle unit, and no rounding is involved.
  always_ff @(posedge clk) begin
    if (reset) begin
      prescale <= '0;
      tick_periods <= 24'd1;
      tick_now <= '0;
      timeout_enabled <= 1'b0;
      tick_due <= 1'b0;
    end else begin
      timeout_enabled <= cfg_timeout != '0;
      tick_due <= tick_periods >= cfg_timeout;
      if (!timeout_enabled) begin
        prescale <= '0;
        tick_periods <= 24'd1;
      end else begin
        prescale <= prescale + 8'd1;
        if (prescale == 8'hff) begin
          if (tick_due) begin
            tick_periods <= 24'd1;
            tick_now <= tick_now + 3'd1;
          end else begin
            tick_periods <= tick_periods + 24'd1;
          end
        end
      end
    end
  end

  // SLOT RING
  // The head and the three slots after it are kept as registers, and so are
  // the counts behind head_exists and slot_available. A release then only
  // selects between neighbours and never waits for an adder or a compare.
  assign head_slot = head_pointer;
  assign ahead_slot = ahead_pointer;
  assign beyond_slot = beyond_pointer;
  assign past_slot = past_pointer;
  assign next_slot = alloc_pointer[7:0];
  assign head_exists = waiting_slots != '0;
  assign ahead_exists = waiting_slots > 9'd1;
  assign beyond_exists = waiting_slots > 9'd2;

  // An allocation in flight is not yet counted in the spare flags, so a single
  // spare slot is offered only while none is in flight. The tag table can then
  // take an announce in the cycle after the one before it.
  assign slot_available = slots_spare || (slot_spare && !alloc_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_pointer <= '0;
      head_pointer <= 8'd0;
      ahead_pointer <= 8'd1;
      beyond_pointer <= 8'd2;
      past_pointer <= 8'd3;
      retire_pointer <= '0;
      waiting_slots <= '0;
      outstanding <= '0;
      slots_spare <= 1'b1;
      slot_spare <= 1'b1;
    end else begin
      if (alloc_valid) begin
        alloc_pointer <= alloc_pointer + 9'd1;
      end
      if (release_completion) begin
        head_pointer <= ahead_pointer;
        ahead_pointer <= beyond_pointer;
        beyond_pointer <= past_pointer;
        past_pointer <= past_pointer + 8'd1;
      end
      if (job_pop) begin
        retire_pointer <= retire_pointer + 9'd1;
      end
      if (alloc_valid && !release_completion) begin
        waiting_slots <= waiting_slots + 9'd1;
      end else if (!alloc_valid && release_completion) begin
        waiting_slots <= waiting_slots - 9'd1;
      end
      if (alloc_valid && !free_now) begin
        outstanding <= outstanding + 9'd1;
      end else if (!alloc_valid && free_now) begin
        outstanding <= outstanding - 9'd1;
      end
      case ({alloc_valid, free_now})
        2'b10: slots_spare <= outstanding < 9'd254;
        2'b01: slots_spare <= outstanding < 9'd256;
        default: slots_spare <= outstanding < 9'd255;
      endcase
      case ({alloc_valid, free_now})
        2'b10: slot_spare <= outstanding < 9'd255;
        2'b01: slot_spare <= 1'b1;
        default: slot_spare <= outstanding < 9'd256;
      endcase
    end
  end

  // The slot-map read address is a copy of the head pointer, so the read mux
  // does not load the pointer that the release logic uses.
  (* keep *) always_ff @(posedge clk) begin
    if (reset) begin
      head_read_pointer <= '0;
    end else if (release_completion) begin
      head_read_pointer <= ahead_pointer;
    end
  end

  // SLOT MAP
  // Allocations and expiries are written one edge after they are decided.
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_write_valid <= 1'b0;
    end else begin
      alloc_write_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_write_slot <= next_slot;
    alloc_write_tag <= alloc_tag;
    alloc_write_tick <= tick_now;
  end

  // The gate's enable has a register of its own, loaded from the inputs of the four
  // event registers, so that it can be placed among the gate's clones. Those
  // registers also feed the tag table and lie far from the slot map.
  (* keep *) always_ff @(posedge clk) begin
    slot_map_enable <= rst || (!reset && (alloc_valid || slot_done_valid || expire_now || finish_valid));
  end

  rxtl_clock_gate u_slot_map_gate (
    .clk         (clk),
    .enable      (slot_map_enable),
    .test_enable (scan_en),
    .gated_clk   (slot_map_clk)
  );

  // Decoders are predecoded by nibble, so each select line is a single gate.
  function automatic logic [255:0] decode_slot(input logic [7:0] slot);
    logic [15:0]  low;
    logic [15:0]  high;
    logic [255:0] select;
    low = 16'd1 << slot[3:0];
    high = 16'd1 << slot[7:4];
    for (int i = 0; i < 256; i++) begin
      select[i] = high[i / 16] && low[i % 16];
    end
    return select;
  endfunction

  assign alloc_select = alloc_write_valid ? decode_slot(alloc_write_slot) : '0;
  assign done_select = done_event_valid ? decode_slot(done_event_slot) : '0;
  assign expire_select = expire_valid ? decode_slot(expire_slot) : '0;
  assign finish_select = finish_event_valid ? decode_slot(finish_event_slot) : '0;

  always_ff @(posedge slot_map_clk) begin
    if (reset) begin
      slot_done <= '0;
      slot_expired <= '0;
      slot_finished <= '0;
    end else begin
      slot_done <= (slot_done | done_select) & ~alloc_select;
      slot_expired <= (slot_expired | expire_select) & ~alloc_select;
      slot_finished <= (slot_finished | finish_select) & ~alloc_select;
    end
  end

  // An expired head is restamped, so its quarantine runs from the timeout.
  always_ff @(posedge slot_map_clk) begin
    for (int slot = 0; slot < 256; slot++) begin
      if (alloc_select[slot]) begin
        slot_tag[slot] <= alloc_write_tag;
        slot_tick[slot] <= alloc_write_tick;
      end else if (expire_select[slot]) begin
        slot_tick[slot] <= expire_tick;
      end
    end
  end

  // SLOT MAP READ PORT
  // One read port serves the head and the free pointer. Its owner is chosen a
  // cycle ahead, so both addresses come straight from registers: the free side
  // takes every other cycle while retired slots wait to be read, and the head
  // takes the rest. The read takes two cycles: each group of sixteen slots is
  // muxed and registered, then one group is selected.
  for (genvar i = 0; i < 256; i++) begin : g_slot_word
    assign slot_words[i] = {slot_finished[i], slot_expired[i], slot_done[i], slot_tick[i], slot_tag[i]};
  end

  assign view_slot = read_free ? free_read_pointer[7:0] : head_read_pointer;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      logic [13:0] level [16];
      for (int i = 0; i < 16; i++) begin
        level[i] = slot_words[16 * group + i];
      end
      for (int stage = 0; stage < 4; stage++) begin
        for (int i = 0; i < (8 >> stage); i++) begin
          level[i] = view_slot[stage] ? level[2 * i + 1] : level[2 * i];
        end
      end
      group_word[group] = level[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      view_group[group] <= group_word[group];
    end
    view_high <= view_slot[7:4];
  end

  assign view_word = view_group[view_high];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_free <= 1'b0;
      view_for_free <= 1'b0;
    end else begin
      read_free <= !read_free && (free_read_pointer != retire_pointer) && !(free_view_valid && !free_now);
      view_for_free <= read_free;
    end
  end

  // HEAD VIEW
  // A view is void when the head moves, or an allocation of the head slot is
  // written, in either cycle of the read. Done bits written during the read
  // are patched in.
  assign head_view_stale = release_completion || (alloc_valid && !head_exists)
                           || (alloc_write_valid && (alloc_write_slot == head_slot));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_read_stale <= 1'b1;
    end else begin
      head_read_stale <= head_view_stale;
    end
  end

  always_ff @(posedge clk) begin
    head_read_done <= head_done_event;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_view_valid <= 1'b0;
    end else if (!view_for_free) begin
      head_view_valid <= !head_read_stale && !head_view_stale;
    end else if (head_view_stale) begin
      head_view_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!view_for_free) begin
      head_view_done <= view_word[11] || head_read_done || head_done_event;
      head_view_finished <= view_word[13];
      head_view_tick <= view_word[10:8];
      head_view_tag <= view_word[7:0];
    end else if (head_done_event) begin
      head_view_done <= 1'b1;
    end
  end

  assign head_tag = head_view_tag;
  assign head_age = tick_now - head_view_tick;
  assign head_done = head_view_valid && head_view_done;

  // FREE VIEW
  // Retired slots no longer change, so the free side reads ahead of the free pointer.
  assign free_read = read_free && (free_read_pointer != retire_pointer) && (!free_view_valid || free_now);
  assign free_age = tick_now - free_view_tick;

  // Quarantine ends at once when the timeout is switched off, so no slot is held forever.
  assign free_now = free_view_valid
                    && (!free_view_expired || !timeout_enabled || (free_age >= 3'd5));

  always_ff @(posedge clk) begin
    if (reset) begin
      free_pointer <= '0;
      free_read_pointer <= '0;
      free_read_landing <= 1'b0;
      free_view_valid <= 1'b0;
      rq_done_valid <= 1'b0;
      rq_done_tag <= '0;
    end else begin
      if (free_read) begin
        free_read_pointer <= free_read_pointer + 9'd1;
      end
      free_read_landing <= free_read;
      free_view_valid <= free_read_landing || (free_view_valid && !free_now);
      rq_done_valid <= free_now;
      if (free_now) begin
        free_pointer <= free_pointer + 9'd1;
        rq_done_tag <= free_view_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (free_read_landing) begin
      free_view_expired <= view_word[12];
      free_view_tick <= view_word[10:8];
      free_view_tag <= view_word[7:0];
    end
  end

  // FINISHED-RECORD CACHE
  // Looked up for the head and for the two slots after it, so that a head
  // can be followed by the next one in every cycle. Each entry keeps its
  // match against those three slots and shifts it on release, so no slot
  // compare sits between the head pointer and the release.
  assign cache_head_select = cache_valid & cache_at_head;
  assign cache_ahead_select = cache_valid & cache_at_ahead;
  assign cache_beyond_select = cache_valid & cache_at_beyond;
  assign cache_hit = |cache_head_select;
  assign ahead_hit = |cache_ahead_select;
  assign beyond_hit = |cache_beyond_select;

  function automatic logic [3:0] encode_entry(input logic [CACHE_ENTRIES-1:0] select);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      if (select[i]) begin
        index = 4'(i);
      end
    end
    return index;
  endfunction

  assign cache_head_record = cache_record[encode_entry(cache_head_select)];
  assign cache_ahead_record = cache_record[encode_entry(cache_ahead_select)];
  assign cache_beyond_record = cache_record[encode_entry(cache_beyond_select)];
  assign cache_head_done = |(cache_head_select & cache_done);
  assign cache_ahead_done = |(cache_ahead_select & cache_done);
  assign cache_beyond_done = |(cache_beyond_select & cache_done);

  // A finish for the slot after the head is kept by the look-ahead stage and
  // not cached. A record for the slot two ahead that arrives as the head moves
  // is cached as well; that copy is dropped when the slot is allocated again.
  assign finish_to_ahead = finish_event_valid && (finish_event_slot == ahead_slot) && !ahead_valid;
  assign cache_fill = finish_event_valid && finish_event_near && !finish_to_current && !finish_to_ahead;

  // A fetched record whose slot was released meanwhile matches none of the
  // head slots and is dropped when the slot is allocated again. Once the slot
  // has been freed, though, it can be allocated again before the record
  // arrives, so such a fetch is void and its record is not kept.
  assign fetch_fill = fetched_valid && record.finished && !fetch_void[fetch_read_pointer];

  // Fills never replace a valid entry. A finish takes the lowest free entry and
  // a fetched record the highest, and a fetched record without an entry of its
  // own is dropped, to be read again by the head.
  always_comb begin
    logic lower_free;
    logic upper_free;
    lower_free = 1'b0;
    upper_free = 1'b0;
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      finish_fill_select[i] = cache_fill && !cache_valid[i] && !lower_free;
      lower_free = lower_free || !cache_valid[i];
    end
    for (int i = CACHE_ENTRIES - 1; i >= 0; i--) begin
      fetch_fill_select[i] = fetch_fill && !cache_valid[i] && !upper_free && !finish_fill_select[i];
      upper_free = upper_free || !cache_valid[i];
    end
  end
  assign cache_take = cache_hit && head_exists && !head_record_valid && !head_expired
                      && !finish_to_current;
  // Only allocated slots are looked ahead, since a cached record of a freed
  // slot stays until the slot is allocated again.
  assign ahead_take = ahead_hit && ahead_exists && !ahead_valid && !release_completion
                      && !finish_to_ahead;
  assign beyond_take = beyond_hit && beyond_exists && release_completion && ahead_valid
                       && !(finish_event_valid && (finish_event_slot == beyond_slot));

  // An entry still marked at the head when the head leaves is a second copy of
  // a record that came by another way, and is dropped.
  always_ff @(posedge clk) begin
    if (reset) begin
      cache_valid <= '0;
      cache_done <= '0;
    end else begin
      for (int i = 0; i < CACHE_ENTRIES; i++) begin
        if (alloc_valid && (cache_slot[i] == next_slot)) begin
          cache_valid[i] <= 1'b0;
        end
        if (done_event_valid && (cache_slot[i] == done_event_slot)) begin
          cache_done[i] <= 1'b1;
        end
        if ((cache_take && cache_head_select[i]) || (ahead_take && cache_ahead_select[i])
            || (beyond_take && cache_beyond_select[i]) || (release_completion && cache_at_head[i])) begin
          cache_valid[i] <= 1'b0;
        end
        if (finish_fill_select[i]) begin
          cache_valid[i] <= 1'b1;
          cache_done[i] <= done_event_valid && (done_event_slot == finish_event_slot);
        end
        if (fetch_fill_select[i]) begin
          cache_valid[i] <= 1'b1;
          cache_done[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      if (finish_fill_select[i]) begin
        cache_slot[i] <= finish_event_slot;
        cache_record[i] <= finish_event_record;
      end else if (fetch_fill_select[i]) begin
        cache_slot[i] <= fetched_slot;
        cache_record[i] <= record;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      if (finish_fill_select[i]) begin
        cache_at_head[i] <= release_completion ? (finish_event_slot == ahead_slot) : (finish_event_slot == head_slot);
        cache_at_ahead[i] <= release_completion ? (finish_event_slot == beyond_slot) : (finish_event_slot == ahead_slot);
        cache_at_beyond[i] <= release_completion ? (finish_event_slot == past_slot) : (finish_event_slot == beyond_slot);
      end else if (fetch_fill_select[i]) begin
        cache_at_head[i] <= release_completion ? (fetched_slot == ahead_slot) : (fetched_slot == head_slot);
        cache_at_ahead[i] <= release_completion ? (fetched_slot == beyond_slot) : (fetched_slot == ahead_slot);
        cache_at_beyond[i] <= release_completion ? (fetched_slot == past_slot) : (fetched_slot == beyond_slot);
      end else if (release_completion) begin
        cache_at_head[i] <= cache_at_ahead[i];
        cache_at_ahead[i] <= cache_at_beyond[i];
        cache_at_beyond[i] <= cache_slot[i] == past_slot;
      end
    end
  end

  // RECORD PREFETCH
  // A walk pointer runs over the head and the FETCH_SPAN - 1 slots after it,
  // reading tag and done bit from a slot-map port of its own. A done slot whose
  // record is held nowhere is fetched from the tag table, so records that were
  // not cached at their finish reach the cache in slot order. A slot that is not
  // done yet is passed over. Its finish either comes while it lies inside the span
  // and is cached then, or came earlier, in which case its finished bit keeps it
  // from timing out and the head asks for its record once it is done.
  assign walk_offset = walk_pointer - head_pointer;
  assign walk_restart = walk_offset[7];
  assign fetch_space = (fetch_count + 4'(walk_read_valid) + 4'(fetch_valid)) < 4'(FETCH_DEPTH);
  assign walk_read = !walk_restart && (walk_offset < 8'(FETCH_SPAN)) && ({1'b0, walk_offset} < waiting_slots)
                     && fetch_space;

  always_ff @(posedge clk) begin
    for (int group = 0; group < 16; group++) begin
      walk_group[group] <= {slot_done[16 * group + int'(walk_pointer[3:0])],
                            slot_tag[16 * group + int'(walk_pointer[3:0])]};
    end
    walk_high <= walk_pointer[7:4];
    walk_read_slot <= walk_pointer;
  end

  assign walk_word = walk_group[walk_high];
  assign walk_read_offset = walk_read_slot - head_pointer;
  assign walk_current = walk_read_valid && (walk_read_offset < 8'(FETCH_SPAN));

  always_comb begin
    walk_known = ((walk_read_slot == head_slot) && head_record_valid)
                 || ((walk_read_slot == ahead_slot) && ahead_valid);
    for (int i = 0; i < CACHE_ENTRIES; i++) begin
      walk_known = walk_known || (cache_valid[i] && (cache_slot[i] == walk_read_slot));
    end
  end

  // A slot read at the edge that writes its allocation gives the done bit and
  // tag of its previous occupant, so it is passed over like any slot not done.
  always_ff @(posedge clk) begin
    walk_allocating <= alloc_write_valid && (alloc_write_slot == walk_pointer);
  end

  assign walk_fetch = walk_current && walk_word[8] && !walk_known && !walk_allocating;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pointer <= '0;
      walk_read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_count <= '0;
    end else begin
      if (walk_restart) begin
        walk_pointer <= release_completion ? ahead_pointer : head_pointer;
      end else if (walk_read) begin
        walk_pointer <= walk_pointer + 8'd1;
      end
      walk_read_valid <= walk_read;
      fetch_valid <= walk_fetch;
      fetch_count <= fetch_count + 4'(fetch_valid) - 4'(fetched_valid);
    end
  end

  always_ff @(posedge clk) begin
    fetch_tag <= walk_word[7:0];
    fetch_slot <= walk_read_slot;
  end

  // FETCHES IN FLIGHT
  // Records come back in the order asked for. Each fetch keeps its slot here
  // until then and turns void when that slot is freed.
  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      fetch_slots[fetch_write_pointer] <= fetch_slot;
    end
    if (reset) begin
      fetch_write_pointer <= '0;
      fetch_read_pointer <= '0;
      fetch_void <= '0;
    end else begin
      if (fetch_valid) begin
        fetch_write_pointer <= fetch_write_pointer + 3'd1;
      end
      if (fetched_valid) begin
        fetch_read_pointer <= fetch_read_pointer + 3'd1;
      end
      for (int i = 0; i < FETCH_DEPTH; i++) begin
        if (fetch_valid && (fetch_write_pointer == 3'(i))) begin
          fetch_void[i] <= free_now && (fetch_slot == free_pointer[7:0]);
        end else if (free_now && (fetch_slots[i] == free_pointer[7:0])) begin
          fetch_void[i] <= 1'b1;
        end
      end
    end
  end

  // LOOK-AHEAD STAGE
  // Holds the record of the slot after the head; it moves to the head on release.
  assign ahead_done_now = ahead_done || (done_event_valid && (done_event_slot == ahead_slot));

  always_ff @(posedge clk) begin
    if (reset) begin
      ahead_valid <= 1'b0;
      ahead_early <= 1'b0;
      ahead_done <= 1'b0;
      ahead_pending <= '0;
    end else if (release_completion) begin
      if (ahead_valid && finish_event_valid && (finish_event_slot == beyond_slot)) begin
        ahead_valid <= 1'b1;
        ahead_early <= 1'b1;
        ahead_done <= 1'b0;
        ahead_pending <= finish_event_lines;
      end else if (beyond_take) begin
        ahead_valid <= 1'b1;
        ahead_early <= 1'b0;
        ahead_done <= cache_beyond_done || (done_event_valid && (done_event_slot == beyond_slot));
        ahead_pending <= '0;
      end else begin
        ahead_valid <= 1'b0;
      end
    end else if (ahead_valid) begin
      ahead_done <= ahead_done_now;
      ahead_pending <= ahead_pending & ~ahead_hits;
    end else if (finish_to_ahead) begin
      ahead_valid <= 1'b1;
      ahead_early <= 1'b1;
      ahead_done <= 1'b0;
      ahead_pending <= finish_event_lines;
    end else if (ahead_take) begin
      ahead_valid <= 1'b1;
      ahead_early <= 1'b0;
      ahead_done <= cache_ahead_done || (done_event_valid && (done_event_slot == ahead_slot));
      ahead_pending <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_completion) begin
      if (ahead_valid && finish_event_valid && (finish_event_slot == beyond_slot)) begin
        ahead_record <= finish_event_record;
      end else begin
        ahead_record <= cache_beyond_record;
      end
    end else if (!ahead_valid) begin
      if (finish_to_ahead) begin
        ahead_record <= finish_event_record;
      end else begin
        ahead_record <= cache_ahead_record;
      end
    end
  end

  // INPUT EVENTS
  // Finish, done and line events come from the tag table's and the ingress's
  // edge-3 logic, and are registered here before any use. Lines seen on line_*
  // are only then cleared from the pending masks, so a line is read no earlier
  // than two edges after its bank write. A line that arrives with its finish
  // is cleared from the finish's own mask.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_event_valid <= '0;
      finish_event_valid <= 1'b0;
      done_event_valid <= 1'b0;
      head_done_event <= 1'b0;
    end else begin
      line_event_valid <= line_valid;
      finish_event_valid <= finish_valid;
      done_event_valid <= slot_done_valid;
      head_done_event <= slot_done_valid
                         && (release_completion ? (slot_done_slot == ahead_slot) : (slot_done_slot == head_slot));
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      line_event_row[bank] <= line_row[bank];
    end
    finish_event_slot <= finish_slot;
    finish_event_near <= (finish_slot - head_slot) < 8'(FETCH_SPAN);
    finish_event_record <= finish_record;
    finish_event_written <= finish_lines;
    done_event_slot <= slot_done_slot;
  end

  always_comb begin
    for (int line = 0; line < 4; line++) begin
      head_hits[line] = line_event_valid[2'(line) + head_slot[1:0]]
                        && (line_event_row[2'(line) + head_slot[1:0]] == head_slot);
      ahead_hits[line] = line_event_valid[2'(line) + ahead_slot[1:0]]
                         && (line_event_row[2'(line) + ahead_slot[1:0]] == ahead_slot);
      finish_hits[line] = line_event_valid[2'(line) + finish_event_slot[1:0]]
                          && (line_event_row[2'(line) + finish_event_slot[1:0]] == finish_event_slot);
      for (int entry = 0; entry < JOBS; entry++) begin
        job_hits[entry][line] = line_event_valid[2'(line) + job_slot[entry][1:0]]
                                && (line_event_row[2'(line) + job_slot[entry][1:0]] == job_slot[entry]);
      end
    end
  end

  assign finish_event_lines = finish_event_written & ~finish_hits;

  // HEAD RECORD
  assign finish_to_current = finish_event_valid && head_exists && !head_record_valid && !head_expired
                             && (finish_event_slot == head_slot);
  assign record_take = record_valid && head_requesting && (record.tag == head_request_tag);
  // The head asks for its own record only once no fetch is outstanding, since
  // the walk has usually fetched it already.
  assign request_start = head_exists && !head_record_valid && !head_expired && !head_requesting
                         && head_done && !cache_hit && !finish_to_current && (fetch_count == '0);

  // COMPLETIONS IN FLIGHT
  // The tag table still matches a tag for two cycles after the decision to expire it,
  // so the decision waits while a completion for the head's tag is in its lookup or
  // update register. Such a completion then either finishes the read whole, or comes
  // after the decision and is unexpected.
  always_ff @(posedge clk) begin
    lookup_seen_tag[0] <= lookup_tag;
    lookup_seen_tag[1] <= lookup_seen_tag[0];
    if (reset) begin
      lookup_seen_valid <= '0;
    end else begin
      lookup_seen_valid <= {lookup_seen_valid[0], lookup_valid};
    end
  end

  assign head_lookup_busy = (lookup_seen_valid[0] && (lookup_seen_tag[0] == head_tag))
                            || (lookup_seen_valid[1] && (lookup_seen_tag[1] == head_tag));

  // Ages count tick boundaries, so five of them mean at least four whole ticks
  // and a read ends between T and 1.25 T + 1 cycle after its announce. A finished
  // head whose lines are still on their way is never timed out.
  assign expire_now = timeout_enabled && head_exists && !head_record_valid && !head_expired
                      && head_view_valid && !head_done && !head_view_finished && !cache_hit
                      && !finish_to_current && !head_lookup_busy && (head_age >= 3'd5);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_record_valid <= 1'b0;
      head_early <= 1'b0;
      head_done_flag <= 1'b0;
      head_expired <= 1'b0;
      head_requesting <= 1'b0;
      head_pending <= '0;
      head_request_tag <= '0;
    end else if (release_completion) begin
      head_record_valid <= ahead_valid || finish_to_ahead;
      head_early <= ahead_valid ? ahead_early : finish_to_ahead;
      head_done_flag <= ahead_valid && ahead_done_now;
      head_expired <= 1'b0;
      head_requesting <= 1'b0;
      head_pending <= ahead_valid ? (ahead_pending & ~ahead_hits) : finish_event_lines;
    end else begin
      head_pending <= head_pending & ~head_hits;
      if (head_done_event) begin
        head_done_flag <= 1'b1;
      end
      if (finish_to_current) begin
        head_record_valid <= 1'b1;
        head_early <= 1'b1;
        head_pending <= finish_event_lines;
      end else if (cache_take) begin
        head_record_valid <= 1'b1;
        head_early <= 1'b0;
        head_pending <= '0;
        if (cache_head_done) begin
          head_done_flag <= 1'b1;
        end
      end else if (record_take) begin
        head_record_valid <= 1'b1;
        head_early <= 1'b0;
        head_pending <= '0;
        head_requesting <= 1'b0;
      end else if (request_start) begin
        head_requesting <= 1'b1;
        head_request_tag <= head_tag;
      end else if (expire_now) begin
        head_expired <= 1'b1;
        head_requesting <= 1'b1;
        head_request_tag <= head_tag;
      end
    end
  end

  // A timed-out read leaves as a Cpl without RO, IDO or EP. Its stamp is taken
  // when its record returns, which is after every posted TLP that arrived
  // before the timeout, so it waits for all of them. On release the record
  // is loaded whether or not the next one is known, to keep the release the
  // last select.
  always_comb begin
    if (release_completion) begin
      head_record_next = ahead_valid ? ahead_record : finish_event_record;
    end else if (finish_to_current) begin
      head_record_next = finish_event_record;
    end else if (cache_take) begin
      head_record_next = cache_head_record;
    end else if (record_take) begin
      head_record_next = record;
      if (head_expired) begin
        head_record_next.status = STATUS_TIMEOUT;
        head_record_next.completer_id = '0;
        head_record_next.ro = 1'b0;
        head_record_next.ido = 1'b0;
        head_record_next.ep = 1'b0;
        head_record_next.posted_stamp = posted_arrivals;
      end
    end else begin
      head_record_next = head_record;
    end
  end

  always_ff @(posedge clk) begin
    head_record <= head_record_next;
  end

  // The request goes out in the cycle it is decided, to save a cycle on every
  // head whose record must be read back from the tag table. Timed-out heads
  // come one after another, so they are no exception.
  assign record_request_valid = head_requesting || request_start || expire_now;
  assign record_request_tag = head_requesting ? head_request_tag : head_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      expire_valid <= 1'b0;
      expire_tag <= '0;
      count_timeout <= 1'b0;
    end else begin
      expire_valid <= expire_now;
      count_timeout <= expire_now;
      if (expire_now) begin
        expire_tag <= head_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    expire_slot <= head_slot;
    expire_tick <= tick_now;
  end

  // ARRIVALS
  assign posted_arrive = arrive_valid && !arrive_nonposted;
  assign posted_arrive_direct = posted_arrive
                                && ((posted_held - 8'(posted_drain)) < 8'(BYPASS_WINDOW));

  // Posted TLPs held: arrived and not yet drained, kept as a count of its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      posted_held <= '0;
    end else if (posted_arrive && !posted_drain) begin
      posted_held <= posted_held + 8'd1;
    end else if (!posted_arrive && posted_drain) begin
      posted_held <= posted_held - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      posted_arrivals <= '0;
      nonposted_arrivals <= '0;
    end else if (arrive_valid) begin
      if (arrive_nonposted) begin
        nonposted_arrivals <= nonposted_arrivals + 8'd1;
      end else begin
        posted_arrivals <= posted_arrivals + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid && arrive_nonposted) begin
      nonposted_stamp[nonposted_arrivals[6:0]] <= posted_arrivals;
    end
  end

  // POSTED WINDOW
  // Entry i holds the requester ID of the held posted TLP whose index is i
  // modulo the window. Arrivals inside the window load it directly; the rest
  // are loaded from the header queue when they move into the window.
  assign load_offset = posted_index_pipe[1] - posted_drained;
  assign window_load = (posted_fetch_pipe[1] || posted_refill_pipe[1]) && hq_rd_posted_data_valid
                       && (load_offset < 8'(BYPASS_WINDOW));
  assign window_enable = posted_arrive_direct || posted_drain || window_load || reset;

  rxtl_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  assign load_select = window_load ? (BYPASS_WINDOW'(1) << posted_index_pipe[1][WINDOW_BITS-1:0]) : '0;
  assign drain_select = posted_drain ? (BYPASS_WINDOW'(1) << posted_drained[WINDOW_BITS-1:0]) : '0;
  assign arrive_select = posted_arrive_direct ? (BYPASS_WINDOW'(1) << posted_arrivals[WINDOW_BITS-1:0]) : '0;

  // An arrival takes its entry over from a TLP that drains in the same cycle.
  always_ff @(posedge window_clk) begin
    if (reset) begin
      window_loaded <= '0;
    end else begin
      window_loaded <= ((window_loaded | load_select) & ~drain_select) | arrive_select;
    end
  end

  always_ff @(posedge window_clk) begin
    for (int i = 0; i < BYPASS_WINDOW; i++) begin
      if (arrive_select[i]) begin
        window_id[i] <= arrive_requester_id;
      end else if (load_select[i]) begin
        window_id[i] <= hq_rd_posted_data[63:48];
      end
    end
  end

  // WINDOW REFILL
  // Refills start at the drain's fetch point: earlier headers are loaded by
  // the drain's own read, before their credits can let the entry be overwritten.
  // The refill pointer is pushed along by the fetch, so it never falls behind.
  assign refill_offset = refill_pointer - posted_drained;
  assign refill_eligible = (refill_offset < 8'(BYPASS_WINDOW)) && (refill_offset < posted_held);
  assign refill_issue = refill_eligible && !window_loaded[refill_pointer[WINDOW_BITS-1:0]] && !posted_fetch;
  assign refill_advance = (refill_eligible && (window_loaded[refill_pointer[WINDOW_BITS-1:0]] || refill_issue))
                          || (posted_fetch && (refill_pointer == posted_fetched));

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_pointer <= '0;
    end else if (refill_advance) begin
      refill_pointer <= refill_pointer + 8'd1;
    end
  end

  // BYPASS DECISIONS
  // A stamp is measured from posted_drained + 1, and offsets below posted_held
  // name held posted TLPs. Every posted TLP counted in a completion's stamp
  // arrives here at least an edge before that completion's finish, so any
  // other offset means that the stamp's TLPs have all drained. That holds for
  // a stamp that has wrapped while its read waited behind older slots too.
  // Both functions take the drain state as arguments, since an event-driven simulator
  // evaluates a continuous assignment again only when one of its operands changes.
  function automatic logic [7:0] stamp_offset(input logic [7:0] stamp, input logic [7:0] drained);
    return stamp + ~drained;
  endfunction

  function automatic logic posted_cleared(input logic [7:0] stamp, input logic [7:0] drained,
                                          input logic [7:0] held);
    return stamp_offset(stamp, drained) >= held;
  endfunction

  assign nonposted_all_drained = posted_cleared(nonposted_head_stamp, posted_drained, posted_held);

  // The drained flag of the head is worked out from the record that is being
  // loaded, so a completion with nothing older to wait for is not delayed. It
  // lags the drain by a cycle, which can only delay a release.
  assign head_loading = release_completion || finish_to_current || cache_take || record_take;

  // Each source gets its own compare, kept so that synthesis does not share
  // one adder behind the release select. A record taken from the cache gets
  // its flag a cycle later, to keep the cache read mux out of this path.
  assign ahead_cleared = posted_cleared(ahead_record.posted_stamp, posted_drained, posted_held);
  assign finish_cleared = posted_cleared(finish_event_record.posted_stamp, posted_drained, posted_held);
  assign record_cleared = head_expired ? (posted_held == '0) : posted_cleared(record.posted_stamp, posted_drained, posted_held);
  assign head_cleared = posted_cleared(head_record.posted_stamp, posted_drained, posted_held);

  always_ff @(posedge clk) begin
    if (release_completion) begin
      head_drained <= ahead_valid ? ahead_cleared : finish_cleared;
    end else if (finish_to_current) begin
      head_drained <= finish_cleared;
    end else if (record_take) begin
      head_drained <= record_cleared;
    end else begin
      head_drained <= head_cleared && !cache_take;
    end
  end

  // One comparator array serves both heads, and its owner is chosen a cycle
  // ahead. A head record that may need it takes it from the cycle it is
  // loaded. A completion that stays blocked gives every other cycle to the
  // non-posted head, and a cleared one gives the array up.
  always_comb begin
    if (release_completion && ahead_valid) begin
      completion_wants_compare = ahead_record.ido && !ahead_record.ro;
    end else if (release_completion) begin
      completion_wants_compare = finish_to_ahead && finish_event_record.ido && !finish_event_record.ro;
    end else if (finish_to_current) begin
      completion_wants_compare = finish_event_record.ido && !finish_event_record.ro;
    end else if (cache_take) begin
      completion_wants_compare = 1'b0;
    end else if (record_take) begin
      completion_wants_compare = record.ido && !record.ro && !head_expired;
    end else begin
      completion_wants_compare = head_record_valid && head_record.ido && !head_record.ro && !completion_clear;
    end
  end

  assign nonposted_wants_compare = nonposted_queue_count != '0;
  assign compare_completion_next = completion_wants_compare
                                   && !(compare_completion && !release_completion && nonposted_wants_compare);

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_completion <= 1'b0;
    end else begin
      compare_completion <= compare_completion_next;
    end
  end

  assign compare_id = compare_completion ? head_record.completer_id : nonposted_head_id;
  assign compare_stamp = compare_completion ? head_record.posted_stamp : nonposted_head_stamp;

  // WINDOW COMPARE
  // An entry counts when its posted index lies between the drain point and
  // the owner's stamp; an entry not yet loaded counts as a match. Both ends of
  // that range are kept as thermometer masks in registers.
  // The head's mask is decoded from each source of the record, like its
  // drained flag. A record taken from the cache is not compared in its first
  // cycle, because its mask is then still that of the previous head.
  function automatic logic [BYPASS_WINDOW-1:0] stamp_mask(input logic [WINDOW_BITS-1:0] stamp);
    return ~({BYPASS_WINDOW{1'b1}} << stamp);
  endfunction

  always_ff @(posedge clk) begin
    if (release_completion && ahead_valid) begin
      head_below <= stamp_mask(ahead_record.posted_stamp[WINDOW_BITS-1:0]);
    end else if (release_completion || finish_to_current) begin
      head_below <= stamp_mask(finish_event_record.posted_stamp[WINDOW_BITS-1:0]);
    end else if (record_take) begin
      head_below <= stamp_mask(record.posted_stamp[WINDOW_BITS-1:0]);
    end else if (!cache_take) begin
      head_below <= stamp_mask(head_record.posted_stamp[WINDOW_BITS-1:0]);
    end
    nonposted_below <= nonposted_following_below;
  end

  // The owner's stamp must lie within the window after the drain point. An
  // entry of a posted TLP that has not arrived is not loaded and blocks.
  assign compare_below_low = compare_stamp[WINDOW_BITS-1:0] < window_low[WINDOW_BITS-1:0];
  assign compare_in_window = (compare_stamp[7:WINDOW_BITS] == window_low[7:WINDOW_BITS])
                             ? !compare_below_low
                             : (compare_stamp[7:WINDOW_BITS] == window_low[7:WINDOW_BITS] + 1'b1) && compare_below_low;
  assign compare_below = compare_completion ? head_below : nonposted_below;

  for (genvar i = 0; i < BYPASS_WINDOW; i++) begin : g_window_compare
    assign compare_hit[i] = !window_loaded[i] || (window_id[i] == compare_id);
  end

  // The range wraps when the stamp is not above the drain point. Both
  // readings are reduced, so the wrap compare runs beside the ID compare.
  assign compare_wraps = compare_stamp[WINDOW_BITS-1:0] <= posted_drained[WINDOW_BITS-1:0];
  assign compare_blocked = compare_hit & drained_from & compare_below;
  assign compare_blocked_wrapped = compare_hit & (drained_from | compare_below);
  assign compare_clear = compare_in_window
                         && !(compare_wraps ? (|compare_blocked_wrapped) : (|compare_blocked));

  // Both results are used a cycle after the compare. That is safe because
  // posted TLPs only leave the window or get loaded into it, and arrivals
  // are younger than either stamp, so a stale result can only delay a
  // bypass. A result is dropped whenever its head changes.
  always_ff @(posedge clk) begin
    if (reset) begin
      completion_clear <= 1'b0;
      nonposted_bypass_ready <= 1'b0;
    end else begin
      completion_clear <= !head_loading && (completion_clear || (compare_completion && compare_clear));
      nonposted_bypass_ready <= nonposted_bypass_ok && (nonposted_queue_count != '0) && !pick_nonposted_queue;
    end
  end

  assign completion_order_ok = head_drained || head_record.ro || (head_record.ido && completion_clear);
  assign nonposted_bypass_ok = nonposted_head_ido && !compare_completion && compare_clear;
  assign nonposted_order_ok = nonposted_all_drained || nonposted_bypass_ready;

  // HEAD RELEASE
  // A head whose record waited for its done bit leaves on the done event
  // itself. Waiting for head_done_flag would publish a 128-byte read whose
  // last beat came late at the 14th edge, one over the latency bound.
  assign head_data_ok = head_record_valid
                        && (head_early || head_done || head_done_flag || head_done_event || head_expired);
  assign job_space = !job_valid[JOBS-1];
  assign release_completion = head_exists && head_data_ok && completion_order_ok && job_space;

  // HEADER FETCH
  function automatic request_entry_t make_entry(input logic [127:0] header, input logic [7:0] stamp);
    request_entry_t entry;
    logic [10:0] dwords;
    logic [10:0] length;
    length = {1'b0, header[9:0]};
    dwords = length + (header[29] ? 11'd4 : 11'd3);
    entry.header = header;
    entry.has_data = header[30];
    entry.beats = 4'((dwords + 11'd7) >> 3);
    entry.credits = 5'((length + 11'd3) >> 2);
    entry.stamp = stamp;
    return entry;
  endfunction

  assign posted_landing = posted_fetch_pipe[1] && hq_rd_posted_data_valid;
  assign nonposted_landing = nonposted_fetch_pipe[1] && hq_rd_nonposted_data_valid;
  assign posted_landing_entry = make_entry(hq_rd_posted_data, '0);
  assign nonposted_landing_entry = make_entry(hq_rd_nonposted_data, nonposted_landing_stamp);

  always_comb begin
    logic [7:0] level [128];
    for (int i = 0; i < 128; i++) begin
      level[i] = nonposted_stamp[i];
    end
    for (int stage = 0; stage < 7; stage++) begin
      for (int i = 0; i < (64 >> stage); i++) begin
        level[i] = nonposted_index_pipe[1][stage] ? level[2 * i + 1] : level[2 * i];
      end
    end
    nonposted_landing_stamp = level[0];
  end

  // Four headers per class cover the two-cycle read and the pick, so one-beat
  // TLPs follow back to back while the read requests depend on registers only.
  assign posted_fetch = (posted_fetched != posted_arrivals)
                        && ((posted_queue_count + 3'($countones(posted_fetch_pipe))) < 3'(QUEUE_ENTRIES));
  assign nonposted_fetch = (nonposted_fetched != nonposted_arrivals)
                           && ((nonposted_queue_count + 3'($countones(nonposted_fetch_pipe))) < 3'(QUEUE_ENTRIES));

  assign hq_rd_posted_valid = posted_fetch || refill_issue;
  assign hq_rd_posted_index = posted_fetch ? posted_fetched[6:0] : refill_pointer[6:0];
  assign hq_rd_nonposted_valid = nonposted_fetch;
  assign hq_rd_nonposted_index = nonposted_fetched[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      posted_fetched <= '0;
      nonposted_fetched <= '0;
      posted_fetch_pipe <= '0;
      posted_refill_pipe <= '0;
      nonposted_fetch_pipe <= '0;
    end else begin
      if (posted_fetch) begin
        posted_fetched <= posted_fetched + 8'd1;
      end
      if (nonposted_fetch) begin
        nonposted_fetched <= nonposted_fetched + 8'd1;
      end
      posted_fetch_pipe <= {posted_fetch_pipe[0], posted_fetch};
      posted_refill_pipe <= {posted_refill_pipe[0], refill_issue};
      nonposted_fetch_pipe <= {nonposted_fetch_pipe[0], nonposted_fetch};
    end
  end

  always_ff @(posedge clk) begin
    posted_index_pipe[0] <= posted_fetch ? posted_fetched : refill_pointer;
    posted_index_pipe[1] <= posted_index_pipe[0];
    nonposted_index_pipe[0] <= nonposted_fetched[6:0];
    nonposted_index_pipe[1] <= nonposted_index_pipe[0];
  end

  // HEADER QUEUES
  always_ff @(posedge clk) begin
    if (reset) begin
      posted_queue_read <= '0;
      posted_queue_write <= '0;
      posted_queue_count <= '0;
      nonposted_queue_read <= '0;
      nonposted_queue_write <= '0;
      nonposted_queue_count <= '0;
    end else begin
      if (pick_posted) begin
        posted_queue_read <= posted_queue_read + 2'd1;
      end
      if (posted_landing) begin
        posted_queue_write <= posted_queue_write + 2'd1;
      end
      if (posted_landing && !pick_posted) begin
        posted_queue_count <= posted_queue_count + 3'd1;
      end else if (!posted_landing && pick_posted) begin
        posted_queue_count <= posted_queue_count - 3'd1;
      end
      if (pick_nonposted_queue) begin
        nonposted_queue_read <= nonposted_queue_read + 2'd1;
      end
      if (nonposted_landing) begin
        nonposted_queue_write <= nonposted_queue_write + 2'd1;
      end
      if (nonposted_landing && !pick_nonposted_queue) begin
        nonposted_queue_count <= nonposted_queue_count + 3'd1;
      end else if (!nonposted_landing && pick_nonposted_queue) begin
        nonposted_queue_count <= nonposted_queue_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (posted_landing) begin
      posted_queue[posted_queue_write] <= posted_landing_entry;
    end
    if (nonposted_landing) begin
      nonposted_queue[nonposted_queue_write] <= nonposted_landing_entry;
    end
  end

  assign posted_head = posted_queue[posted_queue_read];
  assign nonposted_head = nonposted_queue[nonposted_queue_read];
  assign nonposted_after = nonposted_queue[nonposted_queue_read + 2'd1];

  // The fields that the bypass decision needs are kept for the queue head in
  // registers, so the decision does not wait for the queue read mux.
  // The stamp masks are decoded before the select, so the pick does not
  // feed a decoder.
  always_comb begin
    if (pick_nonposted_queue) begin
      if (nonposted_landing && (nonposted_queue_write == nonposted_queue_read + 2'd1)) begin
        nonposted_following = nonposted_landing_entry;
        nonposted_following_below = stamp_mask(nonposted_landing_entry.stamp[WINDOW_BITS-1:0]);
      end else begin
        nonposted_following = nonposted_after;
        nonposted_following_below = stamp_mask(nonposted_after.stamp[WINDOW_BITS-1:0]);
      end
    end else if (nonposted_landing && (nonposted_queue_write == nonposted_queue_read)) begin
      nonposted_following = nonposted_landing_entry;
      nonposted_following_below = stamp_mask(nonposted_landing_entry.stamp[WINDOW_BITS-1:0]);
    end else begin
      nonposted_following = nonposted_head;
      nonposted_following_below = nonposted_below;
    end
  end

  always_ff @(posedge clk) begin
    nonposted_head_stamp <= nonposted_following.stamp;
    nonposted_head_ido <= nonposted_following.header[18];
    nonposted_head_id <= nonposted_following.header[63:48];
  end


  // REQUEST ARBITER
  assign beat_space = beat_count != (BEAT_BITS+1)'(BEAT_ENTRIES);
  assign issue_ready = request_active && beat_space;
  assign pb_rd_valid = issue_ready && request_entry.has_data;
  assign pb_rd_address = read_address;
  assign issue_taken = issue_ready && (!request_entry.has_data || pb_rd_ready);
  assign issue_last = issue_taken && (!request_entry.has_data || (request_beats_left == 4'd1));

  assign pick_enable = !request_active || issue_last;
  assign posted_can_go = posted_queue_count != '0;
  assign nonposted_can_go = (nonposted_queue_count != '0) && nonposted_order_ok;
  assign pick = pick_enable && (posted_can_go || nonposted_can_go);
  assign pick_nonposted = nonposted_can_go && (!posted_can_go || prefer_nonposted);
  assign pick_posted = pick && !pick_nonposted;
  assign pick_nonposted_queue = pick && pick_nonposted;

  // The read address is kept in a register of its own, so the posted buffer's
  // bank conflict check starts from flops.
  always_comb begin
    posted_pointer_next = posted_beat_pointer;
    nonposted_pointer_next = nonposted_beat_pointer;
    if (issue_taken && request_entry.has_data) begin
      if (request_nonposted) begin
        nonposted_pointer_next = nonposted_beat_pointer + 6'd1;
      end else if (posted_beat_pointer == 9'(POSTED_BEATS - 1)) begin
        posted_pointer_next = '0;
      end else begin
        posted_pointer_next = posted_beat_pointer + 9'd1;
      end
    end
  end

  assign nonposted_read_next = pick_enable ? pick_nonposted : request_nonposted;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_active <= 1'b0;
      request_nonposted <= 1'b0;
      request_first <= 1'b0;
      request_beats_left <= '0;
      prefer_nonposted <= 1'b0;
      posted_beat_pointer <= '0;
      nonposted_beat_pointer <= '0;
      read_address <= '0;
    end else begin
      posted_beat_pointer <= posted_pointer_next;
      nonposted_beat_pointer <= nonposted_pointer_next;
      read_address <= nonposted_read_next ? 9'(NONPOSTED_BEAT_BASE) + {3'b000, nonposted_pointer_next}
                                          : posted_pointer_next;
      if (pick) begin
        prefer_nonposted <= !pick_nonposted;
      end
      if (pick_enable) begin
        request_active <= pick;
        request_nonposted <= pick_nonposted;
        request_first <= 1'b1;
        request_beats_left <= pick_nonposted ? nonposted_head.beats : posted_head.beats;
      end else if (issue_taken) begin
        request_first <= 1'b0;
        request_beats_left <= request_beats_left - 4'd1;
      end
    end
  end

  // The entry is loaded whenever a pick may happen, picked or not, because it
  // is only read while a request is active. That keeps the pick decision off
  // the enable of the wide entry register.
  always_ff @(posedge clk) begin
    if (pick_enable) begin
      request_entry <= pick_nonposted ? nonposted_head : posted_head;
    end
  end

  // CREDIT RELEASE
  always_ff @(posedge clk) begin
    if (reset) begin
      fc_ph <= 1'b0;
      fc_pd <= '0;
      fc_nph <= 1'b0;
      fc_npd <= '0;
    end else begin
      fc_ph <= issue_last && !request_nonposted;
      fc_nph <= issue_last && request_nonposted;
      fc_pd <= (issue_last && !request_nonposted && request_entry.has_data) ? request_entry.credits : '0;
      fc_npd <= (issue_last && request_nonposted && request_entry.has_data) ? request_entry.credits[1:0] : '0;
    end
  end

  // REQUEST BEAT QUEUE
  // An entry is reserved when its read is issued; a header-only TLP fills it
  // at once, a stored beat when the posted buffer returns it. Three entries
  // cover the read latency. The rest fill while completion beats hold the
  // egress register, and later cover reads refused by posted-buffer writes.
  assign beat_ready = (beat_count != '0) && beat_filled[beat_read_pointer]
                      && ef_wr_ready[0] && (!beat_sop[beat_read_pointer] || ef_sop_ready[0]);
  assign beat_pop = beat_ready && !completion_load;
  // A posted TLP leaves the window one edge after its first beat enters the
  // egress write register, which keeps the beat pop out of the window logic and
  // only delays a TLP that waits for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      posted_drain <= 1'b0;
    end else begin
      posted_drain <= beat_pop && beat_sop[beat_read_pointer] && beat_posted[beat_read_pointer];
    end
  end

  // A request TLP opened between completion TLPs is ahead of every completion
  // opened after it, and so is one that is still open when a completion ends.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_open <= 1'b0;
      request_ahead <= 1'b0;
    end else if (beat_pop && beat_eop[beat_read_pointer]) begin
      request_open <= 1'b0;
      request_ahead <= 1'b0;
    end else if (beat_pop && beat_sop[beat_read_pointer]) begin
      request_open <= 1'b1;
      request_ahead <= pack_beat == '0;
    end else if (job_pop && request_open) begin
      request_ahead <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_filled <= '0;
      beat_write_pointer <= '0;
      beat_read_pointer <= '0;
      beat_count <= '0;
      beat_fill_pipe <= '0;
      posted_drained <= '0;
      window_low <= 8'd1;
      drained_from <= '1;
    end else begin
      beat_fill_pipe <= {beat_fill_pipe[0], issue_taken && request_entry.has_data};
      if (beat_fill_pipe[1] && pb_rd_data_valid) begin
        beat_filled[beat_entry_pipe[1]] <= 1'b1;
      end
      if (beat_pop) begin
        beat_filled[beat_read_pointer] <= 1'b0;
        beat_read_pointer <= (beat_read_pointer == BEAT_BITS'(BEAT_ENTRIES - 1)) ? '0 : beat_read_pointer + 1'b1;
      end
      if (issue_taken) begin
        beat_filled[beat_write_pointer] <= !request_entry.has_data;
        beat_write_pointer <= (beat_write_pointer == BEAT_BITS'(BEAT_ENTRIES - 1)) ? '0 : beat_write_pointer + 1'b1;
      end
      beat_count <= beat_count + (BEAT_BITS+1)'(issue_taken) - (BEAT_BITS+1)'(beat_pop);
      if (posted_drain) begin
        posted_drained <= posted_drained + 8'd1;
        window_low <= window_low + 8'd1;
        drained_from <= {BYPASS_WINDOW{1'b1}} << (posted_drained[WINDOW_BITS-1:0] + 1'b1);
      end
    end
  end

  always_ff @(posedge clk) begin
    beat_entry_pipe[0] <= beat_write_pointer;
    beat_entry_pipe[1] <= beat_entry_pipe[0];
    if (issue_taken) begin
      beat_sop[beat_write_pointer] <= request_first;
      beat_eop[beat_write_pointer] <= issue_last;
      beat_posted[beat_write_pointer] <= !request_nonposted;
    end
    for (int entry = 0; entry < BEAT_ENTRIES; entry++) begin
      if (beat_fill_pipe[1] && (beat_entry_pipe[1] == BEAT_BITS'(entry))) begin
        beat_data[entry] <= pb_rd_data;
      end else if (issue_taken && !request_entry.has_data && (beat_write_pointer == BEAT_BITS'(entry))) begin
        beat_data[entry] <= {128'd0, request_entry.header};
      end
    end
  end

  // COMPLETION JOB
  always_comb begin
    logic        successful;
    logic [1:0]  last_line;
    logic [8:0]  length_dwords;
    logic [2:0]  first_dword;
    logic [11:0] byte_count;
    successful = (head_record.status == STATUS_SC) && (head_record.length != '0);
    last_line = 2'(({1'b0, head_record.address} + head_record.length - 8'd1) >> 5);
    length_dwords = ({7'd0, head_record.address[1:0]} + {1'b0, head_record.length} + 9'd3) >> 2;
    first_dword = head_record.address[4:2];
    if (successful) begin
      byte_count = {4'd0, head_record.length};
    end else if (head_record.length == '0) begin
      byte_count = '0;
    end else begin
      byte_count = {4'd0, head_record.remaining};
    end
    new_job.slot = head_slot;
    new_job.header[31:29] = successful ? 3'b010 : 3'b000;
    new_job.header[28:24] = 5'b01010;
    new_job.header[23:19] = '0;
    new_job.header[18] = head_record.ido;
    new_job.header[17:15] = '0;
    new_job.header[14] = head_record.ep;
    new_job.header[13] = head_record.ro;
    new_job.header[12:10] = '0;
    new_job.header[9:0] = successful ? {1'b0, length_dwords} : '0;
    new_job.header[63:48] = head_record.completer_id;
    new_job.header[47:45] = head_record.status;
    new_job.header[44] = 1'b0;
    new_job.header[43:32] = byte_count;
    new_job.header[95:80] = cfg_requester_id;
    new_job.header[79:72] = head_record.tag;
    new_job.header[71] = 1'b0;
    new_job.header[70:64] = head_record.address;
    new_job.first_line = head_record.address[6:5];
    new_job.lines = successful ? 3'(last_line - head_record.address[6:5]) + 3'd1 : '0;
    new_job.beats = successful ? 3'((length_dwords + 9'd10) >> 3) : 3'd1;
    new_job.shift = first_dword - 3'd3;
    new_job.low_gap = first_dword < 3'd3;
    new_job.base = ring_base_next;
    new_job.pending = head_early ? (head_pending & ~head_hits) : '0;
    new_job.read_count = '0;
  end

  // COMPLETION JOBS
  // Jobs wait in release order: the oldest is packed while the lines of the
  // younger ones are read. Five cover a single-beat completion per cycle
  // without the release waiting for the pop of the same cycle. The entry
  // after the last is loaded in every cycle, and the release only counts it.
  assign job_pop = completion_load && pack_last;
  assign job_push_index = job_count - 3'(job_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      job_count <= '0;
      ring_base_next <= '0;
    end else begin
      if (release_completion) begin
        ring_base_next <= ring_base_next + new_job.lines[1:0];
      end
      if (release_completion && !job_pop) begin
        job_count <= job_count + 3'd1;
      end else if (!release_completion && job_pop) begin
        job_count <= job_count - 3'd1;
      end
    end
  end

  for (genvar k = 0; k < JOBS; k++) begin : g_job
    assign job_valid[k] = job_count > 3'(k);
    assign job_slot[k] = job[k].slot;
    assign job_lines[k] = job[k].lines;
    assign job_read_count[k] = job[k].read_count;
    assign job_pending[k] = job[k].pending;
    assign job_first_line[k] = job[k].first_line;
    assign job_base[k] = job[k].base;
    assign job_advanced[k] = advance_job(job[k], job_hits[k], read_taken && reader_select[k]);
  end

  function automatic drain_job_t advance_job(input drain_job_t current, input logic [3:0] hits, input logic read);
    drain_job_t advanced;
    advanced = current;
    advanced.pending = current.pending & ~hits;
    if (read) begin
      advanced.read_count = current.read_count + 3'd1;
    end
    return advanced;
  endfunction

  always_ff @(posedge clk) begin
    for (int k = 0; k < JOBS; k++) begin
      if (job_push_index == 3'(k)) begin
        job[k] <= new_job;
      end else if (job_pop && (k < JOBS - 1)) begin
        job[k] <= job_advanced[(k < JOBS - 1) ? k + 1 : k];
      end else begin
        job[k] <= job_advanced[k];
      end
    end
  end

  // LINE READS
  // One line per cycle, in line order, into the next free ring entry. Jobs
  // ahead of the reader have issued all their reads. Every job works out its
  // next read in parallel, and the oldest unfinished one is then selected.
  for (genvar k = 0; k < JOBS; k++) begin : g_job_read
    assign job_next_line[k] = job_first_line[k] + job_read_count[k][1:0];
    assign job_next_entry[k] = job_base[k] + job_read_count[k][1:0];
    assign job_next_bank[k] = job_next_line[k] + job_slot[k][1:0];
    assign job_unread[k] = job_valid[k] && (job_read_count[k] != job_lines[k]);
    assign job_can_read[k] = !job_pending[k][job_next_line[k]] && !ring_busy[job_next_entry[k]];
  end

  always_comb begin
    logic older_unread;
    older_unread = 1'b0;
    for (int k = 0; k < JOBS; k++) begin
      reader_select[k] = job_unread[k] && !older_unread;
      older_unread = older_unread || job_unread[k];
    end
  end

  always_comb begin
    reader_slot = '0;
    reader_entry = '0;
    reader_bank = '0;
    for (int k = 0; k < JOBS; k++) begin
      reader_slot = reader_slot | ({8{reader_select[k]}} & job_slot[k]);
      reader_entry = reader_entry | ({2{reader_select[k]}} & job_next_entry[k]);
      reader_bank = reader_bank | ({2{reader_select[k]}} & job_next_bank[k]);
    end
  end

  assign read_wanted = |(reader_select & job_can_read);
  assign read_taken = read_wanted && cb_read_ready[reader_bank];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      cb_read_valid[bank] = 1'b0;
      for (int k = 0; k < JOBS; k++) begin
        cb_read_valid[bank] = cb_read_valid[bank]
                              || (reader_select[k] && job_can_read[k] && (job_next_bank[k] == 2'(bank)));
      end
      cb_read_row[bank] = reader_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pipe_valid <= '0;
    end else begin
      read_pipe_valid <= {read_pipe_valid[0], read_taken};
    end
  end

  always_ff @(posedge clk) begin
    read_pipe_entry[0] <= reader_entry;
    read_pipe_entry[1] <= read_pipe_entry[0];
    read_pipe_bank[0] <= reader_bank;
    read_pipe_bank[1] <= read_pipe_bank[0];
  end

  // READ RING
  assign ring_landing = read_pipe_valid[1] && cb_read_data_valid[read_pipe_bank[1]];

  rxtl_clock_gate u_ring_gate (
    .clk         (clk),
    .enable      (ring_landing || reset),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_landing) begin
      ring_data[read_pipe_entry[1]] <= cb_read_data[read_pipe_bank[1]];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_busy <= '0;
      ring_landed <= '0;
    end else begin
      if (completion_load && pack_lower_needed) begin
        ring_busy[pack_lower_entry] <= 1'b0;
        ring_landed[pack_lower_entry] <= 1'b0;
      end
      if (completion_load && pack_last && pack_upper_needed) begin
        ring_busy[pack_upper_entry] <= 1'b0;
        ring_landed[pack_upper_entry] <= 1'b0;
      end
      if (read_taken) begin
        ring_busy[reader_entry] <= 1'b1;
      end
      if (ring_landing) begin
        ring_landed[read_pipe_entry[1]] <= 1'b1;
      end
    end
  end

  // PACKING
  // Each beat joins two neighbouring lines, shifted so that the payload
  // starts right after the 3-DW header.
  assign packing = job[0];
  assign pack_lower_needed = (pack_offset != '0) && (pack_offset <= {1'b0, packing.lines});
  assign pack_upper_needed = pack_offset < {1'b0, packing.lines};
  assign pack_lower_entry = packing.base + pack_offset[1:0] - 2'd1;
  assign pack_upper_entry = packing.base + pack_offset[1:0];
  assign pack_last = pack_beat == (packing.beats - 3'd1);
  assign pack_ready = job_valid[0]
                      && (!pack_lower_needed || ring_landed[pack_lower_entry])
                      && (!pack_upper_needed || ring_landed[pack_upper_entry]);
  assign pack_lower = ring_data[pack_lower_entry];
  assign pack_upper = ring_data[pack_upper_entry];

  // Funnel shift in three stages of 4, 2 and 1 DW
  always_comb begin
    logic [511:0] funnel;
    funnel = {pack_upper, pack_lower};
    if (packing.shift[2]) begin
      funnel = funnel >> 128;
    end
    if (packing.shift[1]) begin
      funnel = funnel >> 64;
    end
    if (packing.shift[0]) begin
      funnel = funnel >> 32;
    end
    pack_data = funnel[255:0];
    if (pack_beat == '0) begin
      pack_data[95:0] = packing.header;
    end
  end

  // A completion does not cut into a request TLP that holds the older egress
  // token while that TLP's next beat is ready. The fclk side sends whole TLPs
  // in token order, so the cut never published the completion earlier, and
  // it left the request rows held while the read side stood idle.
  assign completion_load = pack_ready && ef_wr_ready[1] && ((pack_beat != '0) || ef_sop_ready[1])
                           && !(request_ahead && beat_ready);

  // The line offset of the beat is kept in a register, so the ring read
  // selects do not wait for an adder. It follows the job that will be at the
  // front of the queue after this edge.
  always_comb begin
    if (job_push_index == '0) begin
      pack_gap_next = new_job.low_gap;
    end else if (job_pop) begin
      pack_gap_next = job[1].low_gap;
    end else begin
      pack_gap_next = packing.low_gap;
    end
    if (!completion_load) begin
      pack_beat_next = pack_beat;
    end else if (pack_last) begin
      pack_beat_next = '0;
    end else begin
      pack_beat_next = pack_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pack_beat <= '0;
      pack_offset <= 4'd1;
    end else begin
      pack_beat <= pack_beat_next;
      pack_offset <= {1'b0, pack_beat_next} + 4'd1 - {3'd0, pack_gap_next};
    end
  end

  // EGRESS WRITE REGISTER
  // Completion beats win the register, so a completion never queues behind a request TLP.
  assign egress_enable = completion_load || beat_pop || reset;

  rxtl_clock_gate u_egress_gate (
    .clk         (clk),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    if (reset) begin
      ef_wr_data <= '0;
    end else if (completion_load) begin
      ef_wr_data <= pack_data;
    end else begin
      ef_wr_data <= beat_data[beat_read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ef_wr_valid <= 1'b0;
      ef_wr_completion <= 1'b0;
      ef_wr_sop <= 1'b0;
      ef_wr_eop <= 1'b0;
    end else begin
      ef_wr_valid <= completion_load || beat_pop;
      if (completion_load) begin
        ef_wr_completion <= 1'b1;
        ef_wr_sop <= pack_beat == '0;
        ef_wr_eop <= pack_last;
      end else if (beat_pop) begin
        ef_wr_completion <= 1'b0;
        ef_wr_sop <= beat_sop[beat_read_pointer];
        ef_wr_eop <= beat_eop[beat_read_pointer];
      end
    end
  end

endmodule
