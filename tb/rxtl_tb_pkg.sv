// TLP and read records used by the testbench of pcie_rxtl.
package rxtl_tb_pkg;

  typedef enum int {POSTED, NONPOSTED, COMPLETION} tlp_class_t;

  typedef class Read;

  // READ STATES
  localparam int READ_OPEN = 0;       // announced, bytes still expected
  localparam int READ_FINISHED = 1;   // every byte received
  localparam int READ_ENDED = 2;      // ended by error status, malformed or length 0
  localparam int READ_TIMED_OUT = 3;  // seen ending with status 111b

  // INJECTED FAULTS
  localparam int FAULT_NONE = 0;
  localparam int FAULT_STATUS = 1;           // first completion carries an error status, no data
  localparam int FAULT_STATUS_DATA = 2;      // first completion carries an error status and data
  localparam int FAULT_SECOND_STATUS = 3;    // second piece ends the read with CA
  localparam int FAULT_TOO_LONG = 4;         // one DW more than the remaining count allows
  localparam int FAULT_NO_DATA = 5;          // Cpl with SC for a read that expects data
  localparam int FAULT_DUPLICATE = 6;        // the last piece is sent twice

  // HEADER FIELDS
  function automatic int header_dws(logic [31:0] dw0);
    return dw0[29] ? 4 : 3;
  endfunction

  function automatic int payload_dws(logic [31:0] dw0);
    if (!dw0[30])
      return 0;
    return (dw0[9:0] == 10'd0) ? 1024 : int'(dw0[9:0]);
  endfunction

  function automatic tlp_class_t tlp_class(logic [31:0] dw0);
    logic [4:0] kind;
    kind = dw0[28:24];
    if (kind[4:1] == 4'b0101)
      return COMPLETION;
    if (kind == 5'b00000 && dw0[30])
      return POSTED;
    if (kind[4:3] == 2'b10)
      return POSTED;
    return NONPOSTED;
  endfunction

  // One TLP as the link partner sends it, digest included
  class Tlp;
    logic [31:0] dw[$];
    tlp_class_t kind;
    int hdr;
    int pay;
    bit digest;
    longint seq = -1;            // position on rx_
    realtime rx_time;
    realtime not_before = 0.0;   // earliest time the driver may start it
    bit lossable;                // a reset may legally discard it
    bit released;                // credits returned on fc_
    realtime release_time;
    bit must_appear;             // was leaving on eg_ when lclk reset
    bit seen;                    // has appeared on eg_
    int eg_seq = -1;             // position on eg_
    int beat_gap;                // idle cycles before each later beat
    int gap_left;
    Read ends;                   // read that this completion ends

    function int beats();
      return (dw.size() + 7) / 8;
    endfunction

    function int data_credits();
      return (pay + 3) / 4;
    endfunction

    function logic [15:0] requester_id();
      return dw[1][31:16];
    endfunction

    function bit id_based();
      return dw[0][18];
    endfunction
  endclass

  // One announced request and its completer behaviour
  class Read;
    int number;
    int tag;
    int slot;
    int address;
    int length;
    bit respond = 1;
    int fault = FAULT_NONE;
    int split_pct = 50;
    int ro_pct = 0;
    int ido_pct = 0;
    int ep_pct = 0;
    int digest_pct = 0;
    int mixed_pct = 0;           // pieces from another completer
    bit locked;
    logic [15:0] completer_id;
    realtime delay_min = 20.0;
    realtime delay_max = 200.0;
    int beat_gap;
    logic [7:0] data[128];

    bit announced;
    realtime announce_time;
    longint announce_seq;
    int state = READ_OPEN;
    int remaining;
    int end_remaining;
    bit ep;
    bit ro = 1;
    bit ido = 1;
    int completions;
    bit ep_before;
    bit ro_before = 1;
    bit ido_before = 1;
    bit completer_seen;
    logic [15:0] first_completer_id;
    int completions_before;
    logic [15:0] end_completer_id;
    logic [2:0] status;
    logic [15:0] requester_id;
    longint finish_seq;
    realtime t0;
    bit lossable;
    bit released;
    realtime release_time;
    bit emitted;
    realtime emit_time;
    realtime launch_time;
    int eg_seq = -1;             // position on eg_
    bit qualified;
    realtime bound;
    int group_index;
    bit race;                    // its completion meets the timeout decision
    bit race_timed_out;          // the timeout won
    bit malformed;               // counted in MALFORMED_CPL
    int remaining_before;        // bytes expected before the last completion
    realtime header_time;        // header of the last completion accepted on rx_
  endclass

endpackage
