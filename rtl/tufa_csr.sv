// AHB-Lite slave for the block registers. ID and SCRATCH live on hclk and
// answer without wait states. The other registers live on clk and are reached
// through one four-phase request and acknowledge handshake, whose clock-side
// end answers not-ready while the core is in reset or clearing, which the
// slave turns into an ERROR response. The address phase is captured by
// registers without reset, so an access that arrives while the slave is still
// leaving reset is held with hreadyout low and performed once it is out.
module tufa_csr #(
  parameter int NUM_BANKS = 4
) (
  input  logic             hclk,
  input  logic             hrst_n,
  input  logic             hresetn_clk_n,
  input  logic             ahb_hsel,
  input  logic [31:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic             ahb_hwrite,
  input  logic [2:0]       ahb_hsize,
  input  logic [2:0]       ahb_hburst,
  input  logic [3:0]       ahb_hprot,
  input  logic             ahb_hmastlock,
  input  logic             ahb_hready,
  input  logic [31:0]      ahb_hwdata,
  output logic [31:0]      ahb_hrdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,

  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic             ctrl_enable,
  output logic [8*12-1:0]  vc_limit,
  output logic             inject_armed,
  output logic             inject_table,
  output logic [2:0]       inject_unit,
  output logic [5:0]       inject_bit_a,
  output logic [5:0]       inject_bit_b,
  output logic             inject_flip_a,
  output logic             inject_flip_b,
  input  logic             inject_done,
  output logic             stats_start,
  output logic             stats_stop,
  input  logic             core_ready,
  input  logic             core_halted,
  input  logic             stats_running,
  input  logic             stats_frozen,
  input  logic             stats_dirty,
  input  logic [10*32-1:0] stats_counters
);

  // ID[11:8] holds log2 of the bank count, so software can tell tufa_crt from tufa_crt8
  localparam logic [31:0] ID_VALUE = {16'h5443, 4'h5, 4'($clog2(NUM_BANKS)), 8'h01};

  // Word addresses (byte offset / 4)
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_SCRATCH     = 10'h001;
  localparam logic [9:0] WORD_CTRL        = 10'h004;
  localparam logic [9:0] WORD_STATUS      = 10'h005;
  localparam logic [9:0] WORD_STATS_CTRL  = 10'h008;
  localparam logic [9:0] WORD_STATS_FLAGS = 10'h009;
  localparam logic [9:0] WORD_ECC_INJECT  = 10'h00C;
  localparam logic [9:0] WORD_VC_LIMIT    = 10'h010;
  localparam logic [9:0] WORD_COUNTER     = 10'h020;

  localparam int NUM_VCS = 8;
  localparam int NUM_COUNTERS = 10;

  logic       live_select;
  logic       live_format_ok;
  logic       live_id;
  logic       live_scratch;
  logic       live_core;
  logic       live_error;

  logic       cap_valid_q;
  logic       cap_write_q;
  logic       cap_error_q;
  logic       cap_core_q;
  logic       cap_scratch_q;
  logic [5:0] cap_word_q;

  logic       next_valid;
  logic       next_write;
  logic       next_error;
  logic       next_core;
  logic       next_scratch;
  logic [5:0] next_word;

  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic [31:0] scratch_q;
  logic        core_busy_q;
  logic        req_q;
  logic [5:0]  req_word_q;
  logic        req_write_q;
  logic [31:0] req_wdata_q;

  logic        ack_sync;
  logic        scratch_write;
  logic        launch;
  logic        error_first;
  logic        core_issue;
  logic        core_done;
  logic [31:0] scratch_read;
  logic [31:0] fabric_read;

  logic        req_sync;
  logic        take;
  logic        take_q;
  logic        decode_q;
  logic        ack_q;
  logic        resp_ok_q;
  logic [31:0] resp_data_q;

  logic [5:0]  cmd_word_q;
  logic        cmd_write_q;
  logic [31:0] cmd_wdata_q;

  logic                    sel_ctrl_q;
  logic                    sel_status_q;
  logic                    sel_stats_ctrl_q;
  logic                    sel_stats_flags_q;
  logic                    sel_inject_q;
  logic [NUM_VCS-1:0]      sel_limit_q;
  logic [NUM_COUNTERS-1:0] sel_counter_q;

  logic        core_ok;
  logic        write_en;
  logic [31:0] read_data;
  logic        config_enable;
  logic        config_clk;

  logic        ctrl_enable_q;
  logic [11:0] limit_q [NUM_VCS];
  logic        inject_armed_q;
  logic        inject_table_q;
  logic [2:0]  inject_unit_q;
  logic [5:0]  inject_bit_a_q;
  logic [5:0]  inject_bit_b_q;
  logic        inject_flip_a_q;
  logic        inject_flip_b_q;
  logic        stats_start_q;
  logic        stats_stop_q;

  // Fabric side address decode
  assign live_select = ahb_hsel & ahb_htrans[1];
  assign live_format_ok = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign live_id = ahb_haddr[11:2] == WORD_ID;
  assign live_scratch = ahb_haddr[11:2] == WORD_SCRATCH;

  always_comb begin
    case (ahb_haddr[11:2])
      WORD_CTRL,
      WORD_STATUS,
      WORD_STATS_CTRL,
      WORD_STATS_FLAGS,
      WORD_ECC_INJECT: live_core = 1'b1;
      default:         live_core = ahb_haddr[11:2] inside {[WORD_VC_LIMIT : WORD_VC_LIMIT + 10'd7],
                                                           [WORD_COUNTER : WORD_COUNTER + 10'd9]};
    endcase
  end

  assign live_error = ~live_format_ok | ~(live_id | live_scratch | live_core);

  // Address phase capture. These registers have no reset, because an address
  // phase can complete while the slave is still in reset and must be kept.
  assign next_valid = ahb_hready ? live_select : cap_valid_q;
  assign next_write = ahb_hready ? ahb_hwrite : cap_write_q;
  assign next_error = ahb_hready ? live_error : cap_error_q;
  assign next_core = ahb_hready ? live_core : cap_core_q;
  assign next_scratch = ahb_hready ? live_scratch : cap_scratch_q;
  assign next_word = ahb_hready ? ahb_haddr[7:2] : cap_word_q;

  always_ff @(posedge hclk) begin
    cap_valid_q <= next_valid;
    cap_write_q <= next_write;
    cap_error_q <= next_error;
    cap_core_q <= next_core;
    cap_scratch_q <= next_scratch;
    cap_word_q <= next_word;
  end

  // Data phase control
  assign scratch_write = cap_valid_q & cap_write_q & cap_scratch_q & ~cap_error_q & hreadyout_q;
  assign launch = ahb_hready ? live_select : (cap_valid_q & ~hreadyout_q);
  assign error_first = hresp_q & ~hreadyout_q;
  assign core_issue = ~req_q & ~ack_sync;
  assign core_done = req_q & ack_sync;

  // A read of SCRATCH right behind a write of it takes the write data
  assign scratch_read = scratch_write ? ahb_hwdata : scratch_q;
  assign fabric_read = next_scratch ? scratch_read : ID_VALUE;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      // Hold hreadyout low for an access captured in reset. An access that
      // was already under way when the reset came is dropped, because its
      // master is reset too. The condition is written as an if so that a
      // four-state simulation whose bus loops hreadyout back to hready leaves
      // reset ready rather than unknown.
      if (!ahb_hready && cap_valid_q && !hreadyout_q && !hresp_q && !core_busy_q) begin
        hreadyout_q <= 1'b0;
      end else begin
        hreadyout_q <= ~(ahb_hready & live_select);
      end
      hresp_q <= 1'b0;
      hrdata_q <= '0;
      core_busy_q <= 1'b0;
      req_q <= 1'b0;
    end else if (core_busy_q) begin
      if (core_done) begin
        core_busy_q <= 1'b0;
        req_q <= 1'b0;
        hreadyout_q <= resp_ok_q;
        hresp_q <= ~resp_ok_q;
        if (resp_ok_q) begin
          hrdata_q <= resp_data_q;
        end
      end else if (core_issue) begin
        req_q <= 1'b1;
      end
    end else if (error_first) begin
      hreadyout_q <= 1'b1;
    end else if (launch && next_error) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b1;
    end else if (launch && next_core) begin
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
      core_busy_q <= 1'b1;
    end else if (launch) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      hrdata_q <= fabric_read;
    end else begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      scratch_q <= '0;
    end else if (scratch_write) begin
      scratch_q <= ahb_hwdata;
    end
  end

  // Request held stable from the request edge until the acknowledge
  always_ff @(posedge hclk) begin
    if (core_busy_q && core_issue) begin
      req_word_q <= cap_word_q;
      req_write_q <= cap_write_q;
      req_wdata_q <= ahb_hwdata;
    end
  end

  tufa_sync u_ack_sync (
    .clk (hclk),
    .d   (ack_q),
    .q   (ack_sync)
  );

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // Core side
  tufa_sync u_req_sync (
    .clk (clk),
    .d   (req_q),
    .q   (req_sync)
  );

  // Handshake. The acknowledge is held high in reset, so a request still
  // standing from before the reset is not performed twice. The fabric side
  // raises a new request only after it has seen the acknowledge low, so an
  // access also waits until this end is out of reset.
  assign take = req_sync & ~take_q & ~decode_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (!hresetn_clk_n) begin
      take_q <= 1'b0;
      decode_q <= 1'b0;
      ack_q <= 1'b1;
      resp_ok_q <= 1'b0;
    end else begin
      take_q <= take;
      decode_q <= take_q;
      ack_q <= decode_q | (ack_q & req_sync);
      if (decode_q) begin
        resp_ok_q <= core_ok;
      end
    end
  end

  // Request capture, qualified by the synchronized request
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_word_q <= req_word_q;
      cmd_write_q <= req_write_q;
      cmd_wdata_q <= req_wdata_q;
    end
  end

  // Register decode
  always_ff @(posedge clk) begin
    if (take_q) begin
      sel_ctrl_q <= cmd_word_q == WORD_CTRL[5:0];
      sel_status_q <= cmd_word_q == WORD_STATUS[5:0];
      sel_stats_ctrl_q <= cmd_word_q == WORD_STATS_CTRL[5:0];
      sel_stats_flags_q <= cmd_word_q == WORD_STATS_FLAGS[5:0];
      sel_inject_q <= cmd_word_q == WORD_ECC_INJECT[5:0];
      for (int v = 0; v < NUM_VCS; v++) begin
        sel_limit_q[v] <= cmd_word_q == WORD_VC_LIMIT[5:0] + 6'(v);
      end
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        sel_counter_q[i] <= cmd_word_q == WORD_COUNTER[5:0] + 6'(i);
      end
    end
  end

  // Execute
  assign core_ok = rst_n & core_ready;
  assign write_en = decode_q & cmd_write_q & core_ok;

  always_comb begin
    read_data = '0;
    read_data |= {32{sel_ctrl_q}} & {31'b0, ctrl_enable_q};
    read_data |= {32{sel_status_q}} & {30'b0, core_halted, core_ready};
    read_data |= {32{sel_stats_ctrl_q}} & {30'b0, stats_frozen, stats_running};
    read_data |= {32{sel_stats_flags_q}} & {31'b0, stats_dirty};
    read_data |= {32{sel_inject_q}} & {inject_armed_q, 4'b0, inject_unit_q, 3'b0, inject_table_q,
                                       2'b0, inject_flip_b_q, inject_flip_a_q,
                                       2'b0, inject_bit_b_q, 2'b0, inject_bit_a_q};
    for (int v = 0; v < NUM_VCS; v++) begin
      read_data |= {32{sel_limit_q[v]}} & {20'b0, limit_q[v]};
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      read_data |= {32{sel_counter_q[i]}} & stats_counters[32*i +: 32];
    end
  end

  // A counter read copies all 32 bits in one cycle
  always_ff @(posedge clk) begin
    if (decode_q) begin
      resp_data_q <= read_data;
    end
  end

  // Core registers. Those that only software writes sit behind a clock gate.
  assign config_enable = ~rst_n | write_en;

  tufa_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (config_enable),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      ctrl_enable_q <= 1'b1;
      for (int v = 0; v < NUM_VCS; v++) begin
        limit_q[v] <= 12'hFFF;
      end
      inject_table_q <= 1'b0;
      inject_unit_q <= '0;
      inject_bit_a_q <= '0;
      inject_bit_b_q <= '0;
      inject_flip_a_q <= 1'b0;
      inject_flip_b_q <= 1'b0;
    end else if (write_en) begin
      if (sel_ctrl_q) begin
        ctrl_enable_q <= cmd_wdata_q[0];
      end
      for (int v = 0; v < NUM_VCS; v++) begin
        if (sel_limit_q[v]) begin
          limit_q[v] <= cmd_wdata_q[11:0];
        end
      end
      if (sel_inject_q) begin
        inject_bit_a_q <= cmd_wdata_q[5:0];
        inject_bit_b_q <= cmd_wdata_q[13:8];
        inject_flip_a_q <= cmd_wdata_q[16];
        inject_flip_b_q <= cmd_wdata_q[17];
        inject_table_q <= cmd_wdata_q[20];
        inject_unit_q <= cmd_wdata_q[26:24];
      end
    end
  end

  // ARMED is set by writing 1 and cleared only when the core applies the flip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed_q <= 1'b0;
    end else if (write_en && sel_inject_q && cmd_wdata_q[31]) begin
      inject_armed_q <= 1'b1;
    end else if (inject_done) begin
      inject_armed_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_start_q <= 1'b0;
      stats_stop_q <= 1'b0;
    end else begin
      stats_start_q <= write_en & sel_stats_ctrl_q & cmd_wdata_q[0];
      stats_stop_q <= write_en & sel_stats_ctrl_q & cmd_wdata_q[1];
    end
  end

  assign ctrl_enable = ctrl_enable_q;
  assign inject_armed = inject_armed_q;
  assign inject_table = inject_table_q;
  assign inject_unit = inject_unit_q;
  assign inject_bit_a = inject_bit_a_q;
  assign inject_bit_b = inject_bit_b_q;
  assign inject_flip_a = inject_flip_a_q;
  assign inject_flip_b = inject_flip_b_q;
  assign stats_start = stats_start_q;
  assign stats_stop = stats_stop_q;

  for (genvar v = 0; v < NUM_VCS; v++) begin : g_limit
    assign vc_limit[12*v +: 12] = limit_q[v];
  end

endmodule
