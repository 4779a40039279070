// Receive transaction layer of a PCIe Gen5 x8 root port.
module pcie_rxtl
  import rxtl_pkg::*;
#(
  parameter int BYPASS_WINDOW = 32
) (
  input  logic          lclk,
  input  logic          fclk,
  input  logic          pclk,
  input  logic          sclk,
  input  logic          lrst_n,
  input  logic          frst_n,
  input  logic          prst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,     // stitched after placement
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,

  input  logic          rx_valid,
  output logic          rx_ready,
  input  logic [255:0]  rx_data,
  input  logic          rx_sop,
  input  logic          rx_eop,

  input  logic          rq_valid,
  output logic          rq_ready,
  input  logic [7:0]    rq_tag,
  input  logic [6:0]    rq_addr,
  input  logic [7:0]    rq_len,
  output logic          rq_done_valid,
  output logic [7:0]    rq_done_tag,

  output logic          fc_ph,
  output logic [4:0]    fc_pd,
  output logic          fc_nph,
  output logic [1:0]    fc_npd,

  output logic          eg_valid,
  input  logic          eg_ready,
  output logic [255:0]  eg_data,
  output logic          eg_sop,
  output logic          eg_eop,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  // CLOCKS AND RESETS
  logic link_clk;
  logic fabric_clk;
  logic bus_clk;
  logic link_rst;
  logic fabric_rst;
  logic bus_rst;

  rxtl_clock_mux u_lclk_mux (
    .clk       (lclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (link_clk)
  );

  rxtl_clock_mux u_fclk_mux (
    .clk       (fclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (fabric_clk)
  );

  rxtl_clock_mux u_pclk_mux (
    .clk       (pclk),
    .test_clk  (sclk),
    .test_mode (test_mode),
    .clk_out   (bus_clk)
  );

  rxtl_reset_sync u_lrst_sync (
    .clk       (link_clk),
    .rst_n_in  (lrst_n),
    .test_mode (test_mode),
    .rst_out   (link_rst)
  );

  rxtl_reset_sync u_frst_sync (
    .clk       (fabric_clk),
    .rst_n_in  (frst_n),
    .test_mode (test_mode),
    .rst_out   (fabric_rst)
  );

  rxtl_reset_sync u_prst_sync (
    .clk       (bus_clk),
    .rst_n_in  (prst_n),
    .test_mode (test_mode),
    .rst_out   (bus_rst)
  );

  // Chains are stitched by the placement flow.
  assign scan_out = '0;

  // INGRESS TO QUEUES
  logic               hq_wr_valid;
  logic               hq_wr_nonposted;
  logic [6:0]         hq_wr_index;
  logic [127:0]       hq_wr_data;
  logic               pb_wr_valid;
  logic [8:0]         pb_wr_address;
  logic [255:0]       pb_wr_data;
  logic               arrive_valid;
  logic               arrive_nonposted;
  logic [15:0]        arrive_requester_id;

  // COMPLETION PATH
  logic               lookup_valid;
  logic [7:0]         lookup_tag;
  logic               cpl_valid;
  logic [7:0]         cpl_tag;
  logic [6:0]         cpl_lower_address;
  logic [9:0]         cpl_length_dw;
  logic               cpl_has_data;
  logic [2:0]         cpl_status;
  logic               cpl_ep;
  logic               cpl_ro;
  logic               cpl_ido;
  logic [15:0]        cpl_completer_id;
  logic [7:0]         cpl_posted_count;
  logic [7:0]         ctx_slot;
  logic               ctx_drop;
  logic               ctx_finish;
  logic [3:0]         line_valid;
  logic [3:0][7:0]    line_row;
  logic [3:0][255:0]  line_data;
  logic               slot_done_valid;
  logic [7:0]         slot_done_slot;

  // SLOTS AND RECORDS
  logic               slot_available;
  logic [7:0]         next_slot;
  logic               alloc_valid;
  logic [7:0]         alloc_tag;
  logic               finish_valid;
  logic [7:0]         finish_slot;
  head_record_t       finish_record;
  logic [3:0]         finish_lines;
  logic               record_request_valid;
  logic [7:0]         record_request_tag;
  logic               record_valid;
  head_record_t       record;
  logic               fetch_valid;
  logic [7:0]         fetch_tag;
  logic               fetched_valid;
  logic [7:0]         fetched_slot;
  logic               expire_valid;
  logic [7:0]         expire_tag;

  // DRAIN READS
  logic [3:0]         cb_read_valid;
  logic [3:0][7:0]    cb_read_row;
  logic [3:0]         cb_read_ready;
  logic [3:0]         cb_read_data_valid;
  logic [3:0][255:0]  cb_read_data;
  logic               pb_rd_valid;
  logic [8:0]         pb_rd_address;
  logic               pb_rd_ready;
  logic               pb_rd_data_valid;
  logic [255:0]       pb_rd_data;
  logic               hq_rd_posted_valid;
  logic [6:0]         hq_rd_posted_index;
  logic               hq_rd_posted_data_valid;
  logic [127:0]       hq_rd_posted_data;
  logic               hq_rd_nonposted_valid;
  logic [6:0]         hq_rd_nonposted_index;
  logic               hq_rd_nonposted_data_valid;
  logic [127:0]       hq_rd_nonposted_data;

  // EGRESS WRITE
  logic               ef_wr_valid;
  logic               ef_wr_completion;
  logic [255:0]       ef_wr_data;
  logic               ef_wr_sop;
  logic               ef_wr_eop;
  logic [1:0]         ef_wr_ready;
  logic [1:0]         ef_sop_ready;

  // CONTROL AND STATUS
  logic [15:0]        cfg_requester_id;
  logic [23:0]        cfg_timeout;
  logic [8:0]         outstanding;
  logic               count_unexpected;
  logic               count_malformed;
  logic               count_timeout;

  // UNITS
  rxtl_ingress u_ingress (
    .clk                 (link_clk),
    .rst                 (link_rst),
    .scan_en             (scan_en),
    .rx_valid            (rx_valid),
    .rx_ready            (rx_ready),
    .rx_data             (rx_data),
    .rx_sop              (rx_sop),
    .rx_eop              (rx_eop),
    .hq_wr_valid         (hq_wr_valid),
    .hq_wr_nonposted     (hq_wr_nonposted),
    .hq_wr_index         (hq_wr_index),
    .hq_wr_data          (hq_wr_data),
    .pb_wr_valid         (pb_wr_valid),
    .pb_wr_address       (pb_wr_address),
    .pb_wr_data          (pb_wr_data),
    .arrive_valid        (arrive_valid),
    .arrive_nonposted    (arrive_nonposted),
    .arrive_requester_id (arrive_requester_id),
    .lookup_valid        (lookup_valid),
    .lookup_tag          (lookup_tag),
    .cpl_valid           (cpl_valid),
    .cpl_tag             (cpl_tag),
    .cpl_lower_address   (cpl_lower_address),
    .cpl_length_dw       (cpl_length_dw),
    .cpl_has_data        (cpl_has_data),
    .cpl_status          (cpl_status),
    .cpl_ep              (cpl_ep),
    .cpl_ro              (cpl_ro),
    .cpl_ido             (cpl_ido),
    .cpl_completer_id    (cpl_completer_id),
    .cpl_posted_count    (cpl_posted_count),
    .ctx_slot            (ctx_slot),
    .ctx_drop            (ctx_drop),
    .ctx_finish          (ctx_finish),
    .line_valid          (line_valid),
    .line_row            (line_row),
    .line_data           (line_data),
    .slot_done_valid     (slot_done_valid),
    .slot_done_slot      (slot_done_slot)
  );

  rxtl_tag_table u_tag_table (
    .clk                  (link_clk),
    .rst                  (link_rst),
    .scan_en              (scan_en),
    .rq_valid             (rq_valid),
    .rq_ready             (rq_ready),
    .rq_tag               (rq_tag),
    .rq_addr              (rq_addr),
    .rq_len               (rq_len),
    .slot_available       (slot_available),
    .next_slot            (next_slot),
    .alloc_valid          (alloc_valid),
    .alloc_tag            (alloc_tag),
    .lookup_valid         (lookup_valid),
    .lookup_tag           (lookup_tag),
    .cpl_valid            (cpl_valid),
    .cpl_tag              (cpl_tag),
    .cpl_lower_address    (cpl_lower_address),
    .cpl_length_dw        (cpl_length_dw),
    .cpl_has_data         (cpl_has_data),
    .cpl_status           (cpl_status),
    .cpl_ep               (cpl_ep),
    .cpl_ro               (cpl_ro),
    .cpl_ido              (cpl_ido),
    .cpl_completer_id     (cpl_completer_id),
    .cpl_posted_count     (cpl_posted_count),
    .ctx_slot             (ctx_slot),
    .ctx_drop             (ctx_drop),
    .ctx_finish           (ctx_finish),
    .finish_valid         (finish_valid),
    .finish_slot          (finish_slot),
    .finish_record        (finish_record),
    .finish_lines         (finish_lines),
    .record_request_valid (record_request_valid),
    .record_request_tag   (record_request_tag),
    .record_valid         (record_valid),
    .record               (record),
    .fetch_valid          (fetch_valid),
    .fetch_tag            (fetch_tag),
    .fetched_valid        (fetched_valid),
    .fetched_slot         (fetched_slot),
    .expire_valid         (expire_valid),
    .expire_tag           (expire_tag),
    .count_unexpected     (count_unexpected),
    .count_malformed      (count_malformed)
  );

  rxtl_cpl_buffer u_cpl_buffer (
    .clk             (link_clk),
    .rst             (link_rst),
    .scan_en         (scan_en),
    .line_valid      (line_valid),
    .line_row        (line_row),
    .line_data       (line_data),
    .read_valid      (cb_read_valid),
    .read_row        (cb_read_row),
    .read_ready      (cb_read_ready),
    .read_data_valid (cb_read_data_valid),
    .read_data       (cb_read_data)
  );

  rxtl_posted_buffer u_posted_buffer (
    .clk              (link_clk),
    .rst              (link_rst),
    .scan_en          (scan_en),
    .pb_wr_valid      (pb_wr_valid),
    .pb_wr_address    (pb_wr_address),
    .pb_wr_data       (pb_wr_data),
    .pb_rd_valid      (pb_rd_valid),
    .pb_rd_address    (pb_rd_address),
    .pb_rd_ready      (pb_rd_ready),
    .pb_rd_data_valid (pb_rd_data_valid),
    .pb_rd_data       (pb_rd_data)
  );

  rxtl_header_queue u_header_queue (
    .clk                        (link_clk),
    .rst                        (link_rst),
    .scan_en                    (scan_en),
    .hq_wr_valid                (hq_wr_valid),
    .hq_wr_nonposted            (hq_wr_nonposted),
    .hq_wr_index                (hq_wr_index),
    .hq_wr_data                 (hq_wr_data),
    .hq_rd_posted_valid         (hq_rd_posted_valid),
    .hq_rd_posted_index         (hq_rd_posted_index),
    .hq_rd_posted_data_valid    (hq_rd_posted_data_valid),
    .hq_rd_posted_data          (hq_rd_posted_data),
    .hq_rd_nonposted_valid      (hq_rd_nonposted_valid),
    .hq_rd_nonposted_index      (hq_rd_nonposted_index),
    .hq_rd_nonposted_data_valid (hq_rd_nonposted_data_valid),
    .hq_rd_nonposted_data       (hq_rd_nonposted_data)
  );

  rxtl_order_engine #(
    .BYPASS_WINDOW (BYPASS_WINDOW)
  ) u_order_engine (
    .clk                        (link_clk),
    .rst                        (link_rst),
    .scan_en                    (scan_en),
    .fc_ph                      (fc_ph),
    .fc_pd                      (fc_pd),
    .fc_nph                     (fc_nph),
    .fc_npd                     (fc_npd),
    .rq_done_valid              (rq_done_valid),
    .rq_done_tag                (rq_done_tag),
    .slot_available             (slot_available),
    .next_slot                  (next_slot),
    .alloc_valid                (alloc_valid),
    .alloc_tag                  (alloc_tag),
    .finish_valid               (finish_valid),
    .finish_slot                (finish_slot),
    .finish_record              (finish_record),
    .finish_lines               (finish_lines),
    .lookup_valid               (lookup_valid),
    .lookup_tag                 (lookup_tag),
    .record_request_valid       (record_request_valid),
    .record_request_tag         (record_request_tag),
    .record_valid               (record_valid),
    .record                     (record),
    .fetch_valid                (fetch_valid),
    .fetch_tag                  (fetch_tag),
    .fetched_valid              (fetched_valid),
    .fetched_slot               (fetched_slot),
    .expire_valid               (expire_valid),
    .expire_tag                 (expire_tag),
    .arrive_valid               (arrive_valid),
    .arrive_nonposted           (arrive_nonposted),
    .arrive_requester_id        (arrive_requester_id),
    .line_valid                 (line_valid),
    .line_row                   (line_row),
    .slot_done_valid            (slot_done_valid),
    .slot_done_slot             (slot_done_slot),
    .cb_read_valid              (cb_read_valid),
    .cb_read_row                (cb_read_row),
    .cb_read_ready              (cb_read_ready),
    .cb_read_data_valid         (cb_read_data_valid),
    .cb_read_data               (cb_read_data),
    .pb_rd_valid                (pb_rd_valid),
    .pb_rd_address              (pb_rd_address),
    .pb_rd_ready                (pb_rd_ready),
    .pb_rd_data_valid           (pb_rd_data_valid),
    .pb_rd_data                 (pb_rd_data),
    .hq_rd_posted_valid         (hq_rd_posted_valid),
    .hq_rd_posted_index         (hq_rd_posted_index),
    .hq_rd_posted_data_valid    (hq_rd_posted_data_valid),
    .hq_rd_posted_data          (hq_rd_posted_data),
    .hq_rd_nonposted_valid      (hq_rd_nonposted_valid),
    .hq_rd_nonposted_index      (hq_rd_nonposted_index),
    .hq_rd_nonposted_data_valid (hq_rd_nonposted_data_valid),
    .hq_rd_nonposted_data       (hq_rd_nonposted_data),
    .ef_wr_valid                (ef_wr_valid),
    .ef_wr_completion           (ef_wr_completion),
    .ef_wr_data                 (ef_wr_data),
    .ef_wr_sop                  (ef_wr_sop),
    .ef_wr_eop                  (ef_wr_eop),
    .ef_wr_ready                (ef_wr_ready),
    .ef_sop_ready               (ef_sop_ready),
    .cfg_requester_id           (cfg_requester_id),
    .cfg_timeout                (cfg_timeout),
    .outstanding                (outstanding),
    .count_timeout              (count_timeout)
  );

  rxtl_egress_fifo u_egress_fifo (
    .lclk             (link_clk),
    .lclk_rst         (link_rst),
    .fclk             (fabric_clk),
    .fclk_rst         (fabric_rst),
    .scan_en          (scan_en),
    .ef_wr_valid      (ef_wr_valid),
    .ef_wr_completion (ef_wr_completion),
    .ef_wr_data       (ef_wr_data),
    .ef_wr_sop        (ef_wr_sop),
    .ef_wr_eop        (ef_wr_eop),
    .ef_wr_ready      (ef_wr_ready),
    .ef_sop_ready     (ef_sop_ready),
    .eg_valid         (eg_valid),
    .eg_ready         (eg_ready),
    .eg_data          (eg_data),
    .eg_sop           (eg_sop),
    .eg_eop           (eg_eop)
  );

  rxtl_apb_regs u_apb_regs (
    .pclk             (bus_clk),
    .pclk_rst         (bus_rst),
    .lclk             (link_clk),
    .lclk_rst         (link_rst),
    .scan_en          (scan_en),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_requester_id (cfg_requester_id),
    .cfg_timeout      (cfg_timeout),
    .count_unexpected (count_unexpected),
    .count_malformed  (count_malformed),
    .count_timeout    (count_timeout),
    .outstanding      (outstanding)
  );

endmodule
