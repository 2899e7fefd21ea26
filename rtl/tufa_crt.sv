// Tufa-CRT receive-side credit reservation tracker
// The 4-bank tracker is tufa_crt; with TUFA_CRT8 defined the same logic is the eight-bank
// derivative tufa_crt8.
`ifdef TUFA_CRT8
module tufa_crt8
  import tufa_pkg::*;
#(
  parameter int NUM_BANKS = 8
) (
`else
module tufa_crt
  import tufa_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
`endif
  input  logic         clk,
  input  logic         hclk,
  input  logic         rst_n,
  input  logic         hresetn,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [127:0] req_data,
  input  logic         ret_valid,
  output logic         ret_ready,
  input  logic [63:0]  ret_data,
  output logic         gnt_valid,
  input  logic         gnt_ready,
  output logic [63:0]  gnt_data,

  input  logic [559:0] pld_in,
  output logic [559:0] pld_out,

  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The chains are stitched after placement.
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic fabric_rst_n;
  logic fabric_core_rst_n;

  tufa_reset_sync u_core_reset (
    .clk      (clk),
    .rst_in_n (rst_n),
    .rst_n    (core_rst_n)
  );

  // The port handshake registers take the synchronized reset and the rest of
  // the core a copy one cycle later, so a transfer at the edge where the
  // ports close is taken before the core enters reset.
  logic core_rst_n_q;

  always_ff @(posedge clk) begin
    core_rst_n_q <= core_rst_n;
  end

  tufa_reset_sync u_fabric_reset (
    .clk      (hclk),
    .rst_in_n (hresetn),
    .rst_n    (fabric_rst_n)
  );

  tufa_reset_sync u_fabric_reset_core (
    .clk      (clk),
    .rst_in_n (hresetn),
    .rst_n    (fabric_core_rst_n)
  );

  // registers
  logic         ctrl_enable;
  logic [95:0]  vc_limit;
  logic         inject_armed;
  logic         inject_table;
  logic [2:0]   inject_unit;
  logic [5:0]   inject_bit_a;
  logic [5:0]   inject_bit_b;
  logic         inject_flip_a;
  logic         inject_flip_b;
  logic         inject_done;
  logic         stats_start;
  logic         stats_stop;
  logic         stats_running;
  logic         stats_frozen;
  logic         stats_dirty;
  logic [319:0] stats_counters;
  logic         core_ready;
  logic         halted;

  tufa_csr #(
    .NUM_BANKS (NUM_BANKS)
  ) u_csr (
    .hclk           (hclk),
    .hrst_n         (fabric_rst_n),
    .hresetn_clk_n  (fabric_core_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .scan_en        (scan_en),
    .ctrl_enable    (ctrl_enable),
    .vc_limit       (vc_limit),
    .inject_armed   (inject_armed),
    .inject_table   (inject_table),
    .inject_unit    (inject_unit),
    .inject_bit_a   (inject_bit_a),
    .inject_bit_b   (inject_bit_b),
    .inject_flip_a  (inject_flip_a),
    .inject_flip_b  (inject_flip_b),
    .inject_done    (inject_done),
    .stats_start    (stats_start),
    .stats_stop     (stats_stop),
    .core_ready     (core_ready),
    .core_halted    (halted),
    .stats_running  (stats_running),
    .stats_frozen   (stats_frozen),
    .stats_dirty    (stats_dirty),
    .stats_counters (stats_counters)
  );

  // ingress
  ingress_entry_t request_head;
  ingress_entry_t return_head;
  logic           request_pop;
  logic           return_pop;
  logic           request_older;
  logic           return_older;
  logic           second_return_older;
  logic           request_over_limit;
  logic [95:0]    request_limits;
  logic           ev_request;
  logic           ev_return;

  tufa_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ingress (
    .clk                (clk),
    .port_rst_n         (core_rst_n),
    .rst_n              (core_rst_n_q),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .ret_valid          (ret_valid),
    .ret_ready          (ret_ready),
    .ret_data           (ret_data),
    .core_ready         (core_ready),
    .halted             (halted),
    .ctrl_enable        (ctrl_enable),
    .vc_limit           (vc_limit),
    .request_head       (request_head),
    .request_pop        (request_pop),
    .return_head        (return_head),
    .return_pop         (return_pop),
    .request_older      (request_older),
    .return_older       (return_older),
    .second_return_older(second_return_older),
    .request_over_limit (request_over_limit),
    .limit              (request_limits),
    .ev_request         (ev_request),
    .ev_return          (ev_return)
  );

  // crossbar
  wake_t                wake;
  logic                 wake_taken;
  logic                 offer_valid;
  logic [9:0]           offer_slot;
  logic                 offer_take;
  logic                 grant_credit_merge;
  logic                 grant_credit_port;
  logic [1:0]           link_credit;
  bank_op_t             lane_a;
  bank_op_t             lane_b;
  logic [NUM_BANKS-1:0] lane_a_bank;
  logic [NUM_BANKS-1:0] lane_b_bank;

  tufa_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk                (clk),
    .rst_n              (core_rst_n_q),
    .request_head       (request_head),
    .request_pop        (request_pop),
    .return_head        (return_head),
    .return_pop         (return_pop),
    .request_older      (request_older),
    .return_older       (return_older),
    .second_return_older(second_return_older),
    .request_over_limit (request_over_limit),
    .wake_in            (wake),
    .wake_taken         (wake_taken),
    .offer_valid        (offer_valid),
    .offer_slot         (offer_slot),
    .offer_take         (offer_take),
    .grant_credit_merge (grant_credit_merge),
    .grant_credit_port  (grant_credit_port),
    .link_credit        (link_credit),
    .vc_limit           (request_limits),
    .halted             (halted),
    .core_ready         (core_ready),
    .lane_a             (lane_a),
    .lane_a_bank        (lane_a_bank),
    .lane_b             (lane_b),
    .lane_b_bank        (lane_b_bank)
  );

  // banks
  bank_result_t [NUM_BANKS-1:0] bank_results;
  logic [NUM_BANKS-1:0]         clear_done;
  logic [NUM_BANKS-1:0]         bank_inject_applied;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    tufa_bank #(
      .NUM_BANKS (NUM_BANKS),
      .BANK      (b)
    ) u_bank (
      .clk            (clk),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .rst_n          (core_rst_n_q),
      .lane_a         (lane_a),
      .lane_a_here    (lane_a_bank[b]),
      .lane_b         (lane_b),
      .lane_b_here    (lane_b_bank[b]),
      .vc_limit       (vc_limit),
      .inject_armed   (inject_armed),
      .inject_table   (inject_table),
      .inject_unit    (inject_unit),
      .inject_bit_a   (inject_bit_a),
      .inject_bit_b   (inject_bit_b),
      .inject_flip_a  (inject_flip_a),
      .inject_flip_b  (inject_flip_b),
      .inject_applied (bank_inject_applied[b]),
      .result         (bank_results[b]),
      .clear_done     (clear_done[b])
    );
  end

  // result merge
  logic        grant_push;
  logic [63:0] grant_data;
  logic        free_valid;
  logic [9:0]  free_slot;
  logic        arm_a_valid;
  logic [9:0]  arm_a_slot;
  logic        arm_b_valid;
  logic [9:0]  arm_b_slot;
  logic        clear_valid;
  logic [9:0]  clear_slot;
  logic        record_valid;
  logic [9:0]  record_slot;
  logic [11:0] record_context;
  logic [11:0] record_amount;
  logic [15:0] record_rtag;
  logic        link_valid;
  logic [9:0]  link_slot;
  logic [9:0]  link_next;
  logic        request_done;
  logic        walk_stop_valid;
  logic [11:0] walk_stop_context;
  logic        waitq_inject_applied;
  logic        ev_queued;
  logic        ev_wake;
  logic [1:0]  ev_ecc_corrected;
  logic [1:0]  ev_ecc_uncorrectable;
  logic        ev_return_error;

  tufa_merge #(
    .NUM_BANKS (NUM_BANKS)
  ) u_merge (
    .clk                  (clk),
    .rst_n                (core_rst_n_q),
    .results              (bank_results),
    .lane_a_rtag          (lane_a.rtag),
    .clear_done           (clear_done),
    .bank_inject_applied  (bank_inject_applied),
    .waitq_inject_applied (waitq_inject_applied),
    .grant_push           (grant_push),
    .grant_data           (grant_data),
    .grant_credit         (grant_credit_merge),
    .free_valid           (free_valid),
    .free_slot            (free_slot),
    .arm_a_valid          (arm_a_valid),
    .arm_a_slot           (arm_a_slot),
    .arm_b_valid          (arm_b_valid),
    .arm_b_slot           (arm_b_slot),
    .clear_valid          (clear_valid),
    .clear_slot           (clear_slot),
    .record_valid         (record_valid),
    .record_slot          (record_slot),
    .record_context       (record_context),
    .record_amount        (record_amount),
    .record_rtag          (record_rtag),
    .link_valid           (link_valid),
    .link_slot            (link_slot),
    .link_next            (link_next),
    .request_done         (request_done),
    .walk_stop_valid      (walk_stop_valid),
    .walk_stop_context    (walk_stop_context),
    .ev_queued            (ev_queued),
    .ev_wake              (ev_wake),
    .ev_ecc_corrected     (ev_ecc_corrected),
    .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
    .ev_return_error      (ev_return_error),
    .halted               (halted),
    .core_ready           (core_ready),
    .inject_done          (inject_done)
  );

  // waiting slots
  tufa_slot_alloc u_slot_alloc (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n_q),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .offer_valid (offer_valid),
    .offer_slot  (offer_slot),
    .offer_take  (offer_take)
  );

  logic       pick_valid;
  logic [9:0] pick_slot;
  logic       claim_valid;
  logic [9:0] claim_slot;
  logic       claim_ok;

  tufa_sched u_sched (
    .clk         (clk),
    .scan_en     (scan_en),
    .rst_n       (core_rst_n_q),
    .halted      (halted),
    .arm_a_valid (arm_a_valid),
    .arm_a_slot  (arm_a_slot),
    .arm_b_valid (arm_b_valid),
    .arm_b_slot  (arm_b_slot),
    .clear_valid (clear_valid),
    .clear_slot  (clear_slot),
    .wake_taken  (wake_taken),
    .claim_valid (claim_valid),
    .claim_slot  (claim_slot),
    .pick_valid  (pick_valid),
    .pick_slot   (pick_slot),
    .claim_ok    (claim_ok)
  );

  tufa_waitq u_waitq (
    .clk            (clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .rst_n          (core_rst_n_q),
    .pick_valid     (pick_valid),
    .pick_slot      (pick_slot),
    .record_valid   (record_valid),
    .record_slot    (record_slot),
    .record_context (record_context),
    .record_amount  (record_amount),
    .record_rtag    (record_rtag),
    .link_valid     (link_valid),
    .link_slot      (link_slot),
    .link_next      (link_next),
    .request_done   (request_done),
    .inject_armed   (inject_armed),
    .inject_table   (inject_table),
    .inject_unit    (inject_unit),
    .inject_bit_a   (inject_bit_a),
    .inject_bit_b   (inject_bit_b),
    .inject_flip_a  (inject_flip_a),
    .inject_flip_b  (inject_flip_b),
    .claim_ok       (claim_ok),
    .walk_stop_valid   (walk_stop_valid),
    .walk_stop_context (walk_stop_context),
    .claim_valid    (claim_valid),
    .claim_slot     (claim_slot),
    .inject_applied (waitq_inject_applied),
    .wake           (wake),
    .link_credit    (link_credit)
  );

  // grant port
  logic ev_grant;
  logic ev_reject;

  tufa_gnt_out u_gnt_out (
    .clk           (clk),
    .scan_en       (scan_en),
    .port_rst_n    (core_rst_n),
    .rst_n         (core_rst_n_q),
    .push_valid    (grant_push),
    .push_data     (grant_data),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_data      (gnt_data),
    .credit_return (grant_credit_port),
    .ev_grant      (ev_grant),
    .ev_reject     (ev_reject)
  );

  // statistics
  tufa_stats u_stats (
    .clk                  (clk),
    .scan_en              (scan_en),
    .rst_n                (core_rst_n_q),
    .start                (stats_start),
    .stop                 (stats_stop),
    .ev_request           (ev_request),
    .ev_return            (ev_return),
    .ev_grant             (ev_grant),
    .ev_reject            (ev_reject),
    .ev_queued            (ev_queued),
    .ev_wake              (ev_wake),
    .ev_ecc_corrected     (ev_ecc_corrected),
    .ev_ecc_uncorrectable (ev_ecc_uncorrectable),
    .ev_return_error      (ev_return_error),
    .halted               (halted),
    .running              (stats_running),
    .frozen               (stats_frozen),
    .dirty                (stats_dirty),
    .counters             (stats_counters)
  );

  // payload bus of the neighbouring block
  tufa_payload_pipe u_payload (
    .clk     (clk),
    .pld_in  (pld_in),
    .pld_out (pld_out)
  );

endmodule
