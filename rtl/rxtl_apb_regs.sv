// APB3 slave on pclk bridged to the control and status registers on lclk.
module rxtl_apb_regs
  import rxtl_pkg::*;
(
  input  logic               pclk,
  input  logic               pclk_rst,
  input  logic               lclk,
  input  logic               lclk_rst,
  input  logic               scan_en,

  input  logic               apb_psel,
  input  logic               apb_penable,
  input  logic               apb_pwrite,
  input  logic [11:0]        apb_paddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        apb_pwdata,  // no register uses bits 31:24
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        apb_prdata,
  output logic               apb_pready,
  output logic               apb_pslverr,

  output logic [15:0]        cfg_requester_id,
  output logic [23:0]        cfg_timeout,
  input  logic               count_unexpected,
  input  logic               count_malformed,
  input  logic               count_timeout,
  input  logic [8:0]         outstanding
);

  localparam logic [2:0] REGISTER_REQUESTER_ID = 3'd0;
  localparam logic [2:0] REGISTER_CPL_TIMEOUT = 3'd1;
  localparam logic [2:0] REGISTER_OUTSTANDING = 3'd2;
  localparam logic [2:0] REGISTER_UNEXPECTED_CPL = 3'd3;
  localparam logic [2:0] REGISTER_MALFORMED_CPL = 3'd4;
  localparam logic [2:0] REGISTER_TIMEOUT_COUNT = 3'd5;
  localparam logic [23:0] CPL_TIMEOUT_RESET = 24'h00C350;

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_WAIT,
    APB_RESPOND
  } apb_state_t;

  // PCLK SIDE
  logic        bus_reset;
  apb_state_t  apb_state;
  logic        request;               // held until the lclk side acknowledges
  logic [2:0]  request_register;
  logic        request_write;
  logic [23:0] request_data;
  logic        response_error_reg;
  logic        acknowledge_seen;
  logic        lclk_reset_seen;
  logic        reset_acknowledge;
  logic        access;
  logic        address_valid;

  // LCLK SIDE
  logic        register_reset;
  logic        request_seen;
  logic        acknowledge;
  logic        lclk_reset_flag;       // set by lrst, held until pclk has seen it
  logic        reset_acknowledge_seen;
  logic        reset_previous;
  logic [5:0]  reset_age;             // lclk cycles since lrst started
  logic        response_clk;
  logic        serve;
  logic        serve_write;
  logic [31:0] read_value;
  logic [31:0] response_data;
  logic        response_error;
  logic [15:0] unexpected_count;
  logic [15:0] malformed_count;
  logic [15:0] timeout_count;

  // CROSSINGS
  rxtl_sync #(.WIDTH(1)) u_request_sync (
    .clk      (lclk),
    .data_in  (request),
    .data_out (request_seen)
  );

  rxtl_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  rxtl_sync #(.WIDTH(1)) u_reset_flag_sync (
    .clk      (pclk),
    .data_in  (lclk_reset_flag),
    .data_out (lclk_reset_seen)
  );

  rxtl_sync #(.WIDTH(1)) u_reset_acknowledge_sync (
    .clk      (lclk),
    .data_in  (reset_acknowledge),
    .data_out (reset_acknowledge_seen)
  );

  // APB SLAVE
  // Kept apart from the other units' reset registers, so each unit has a reset tree of its own
  (* keep *) always_ff @(posedge pclk) begin
    bus_reset <= pclk_rst;
  end

  // Acknowledged during prst too, so that a reset of all domains at power-on
  // costs no extra round trip.
  always_ff @(posedge pclk) begin
    reset_acknowledge <= lclk_reset_seen;
  end

  assign access = apb_psel && apb_penable;
  assign address_valid = (apb_paddr[11:5] == '0) && (apb_paddr[1:0] == 2'b00)
                         && (apb_paddr[4:2] <= REGISTER_TIMEOUT_COUNT);

  // An access answered early because of lrst leaves its request up until the
  // lclk side acknowledges it, so the request payload never changes while the
  // lclk side may still sample it.
  always_ff @(posedge pclk) begin
    if (bus_reset) begin
      apb_state <= APB_IDLE;
      request <= 1'b0;
      request_register <= '0;
      request_write <= 1'b0;
      request_data <= '0;
      response_error_reg <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (request && acknowledge_seen) begin
        request <= 1'b0;
      end
      case (apb_state)
        APB_IDLE: begin
          if (access && (!address_valid || lclk_reset_seen)) begin
            response_error_reg <= 1'b1;
            apb_prdata <= '0;
            apb_state <= APB_RESPOND;
          end else if (access && !request && !acknowledge_seen) begin
            request <= 1'b1;
            request_register <= apb_paddr[4:2];
            request_write <= apb_pwrite;
            request_data <= apb_pwdata[23:0];
            apb_state <= APB_WAIT;
          end
        end
        APB_WAIT: begin
          if (acknowledge_seen) begin
            response_error_reg <= response_error;
            apb_prdata <= response_data;
            apb_state <= APB_RESPOND;
          end else if (lclk_reset_seen) begin
            response_error_reg <= 1'b1;
            apb_prdata <= '0;
            apb_state <= APB_RESPOND;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

  assign apb_pready = apb_state == APB_RESPOND;
  assign apb_pslverr = apb_pready && response_error_reg;

  // LCLK HANDSHAKE
  // Kept apart from the other units' reset registers, so each unit has a reset tree of its own
  (* keep *) always_ff @(posedge lclk) begin
    register_reset <= lclk_rst;
  end

  assign serve = request_seen && !acknowledge && !register_reset;
  assign serve_write = serve && request_write && !lclk_reset_flag;

  always_ff @(posedge lclk) begin
    if (register_reset) begin
      acknowledge <= 1'b0;
    end else if (serve) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // IN-RESET FLAG
  // An acknowledge of the previous reset can still be in flight for three pclk
  // cycles after this reset starts, so the flag ignores it for 40 lclk cycles
  // from the start of the reset. A reset longer than that adds no delay.
  always_ff @(posedge lclk) begin
    reset_previous <= register_reset;
  end

  // Written so that an unknown reset history at power-on clears the count.
  always_ff @(posedge lclk) begin
    if (!register_reset || reset_previous) begin
      if (reset_age != 6'd40) begin
        reset_age <= reset_age + 6'd1;
      end
    end else begin
      reset_age <= '0;
    end
  end

  always_ff @(posedge lclk) begin
    if (register_reset) begin
      lclk_reset_flag <= 1'b1;
    end else if (reset_age == 6'd40 && reset_acknowledge_seen) begin
      lclk_reset_flag <= 1'b0;
    end
  end

  // RESPONSE REGISTER
  // Not cleared by lrst. The pclk side may sample it up to two cycles after the
  // acknowledge has fallen, and must then see a stable word.
  rxtl_clock_gate u_response_gate (
    .clk         (lclk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= lclk_reset_flag;
    response_data <= lclk_reset_flag ? 32'd0 : read_value;
  end

  // Register read
  always_comb begin
    read_value = '0;
    case (request_register)
      REGISTER_REQUESTER_ID: read_value[15:0] = cfg_requester_id;
      REGISTER_CPL_TIMEOUT: read_value[23:0] = cfg_timeout;
      REGISTER_OUTSTANDING: read_value[8:0] = outstanding;
      REGISTER_UNEXPECTED_CPL: read_value[15:0] = unexpected_count;
      REGISTER_MALFORMED_CPL: read_value[15:0] = malformed_count;
      REGISTER_TIMEOUT_COUNT: read_value[15:0] = timeout_count;
      default: read_value = '0;
    endcase
  end

  // CONTROL REGISTERS
  always_ff @(posedge lclk) begin
    if (register_reset) begin
      cfg_requester_id <= '0;
      cfg_timeout <= CPL_TIMEOUT_RESET;
    end else if (serve_write) begin
      if (request_register == REGISTER_REQUESTER_ID) begin
        cfg_requester_id <= request_data[15:0];
      end
      if (request_register == REGISTER_CPL_TIMEOUT) begin
        cfg_timeout <= request_data[23:0];
      end
    end
  end

  // STATUS COUNTERS
  // A clearing write wins over a count in the same cycle.
  always_ff @(posedge lclk) begin
    if (register_reset) begin
      unexpected_count <= '0;
      malformed_count <= '0;
      timeout_count <= '0;
    end else begin
      if (serve_write && request_register == REGISTER_UNEXPECTED_CPL) begin
        unexpected_count <= '0;
      end else if (count_unexpected && unexpected_count != 16'hFFFF) begin
        unexpected_count <= unexpected_count + 16'd1;
      end
      if (serve_write && request_register == REGISTER_MALFORMED_CPL) begin
        malformed_count <= '0;
      end else if (count_malformed && malformed_count != 16'hFFFF) begin
        malformed_count <= malformed_count + 16'd1;
      end
      if (serve_write && request_register == REGISTER_TIMEOUT_COUNT) begin
        timeout_count <= '0;
      end else if (count_timeout && timeout_count != 16'hFFFF) begin
        timeout_count <= timeout_count + 16'd1;
      end
    end
  end

endmodule
