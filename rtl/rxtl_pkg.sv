// Shared types and constants of the receive transaction layer.
package rxtl_pkg;

  // BUFFER SIZES
  localparam int POSTED_BEATS = 448;
  localparam int NONPOSTED_BEAT_BASE = 448;

  // COMPLETION STATUS
  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_CA = 3'b100;
  localparam logic [2:0] STATUS_TIMEOUT = 3'b111;

  // Record of one read, as the order engine needs it at the head
  typedef struct packed {
    logic [7:0]  tag;
    logic [7:0]  length;        // bytes announced, 0 to 128
    logic [7:0]  remaining;     // bytes still expected when the read ended
    logic [6:0]  address;       // announced byte address
    logic [2:0]  status;
    logic        ep;
    logic        ro;
    logic        ido;
    logic [15:0] completer_id;
    logic [7:0]  posted_stamp;  // posted TLPs received before the read finished
    logic        finished;
  } head_record_t;

endpackage
