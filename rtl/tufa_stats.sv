// Statistics counters with run epochs. START zeroes the counters and opens a
// run, and STOP closes it, so the counters freeze together and hold until the
// next START. Every input is registered once, which keeps START, STOP and the
// events in their original relative timing. The counters sit behind a clock
// gate that is open only in a run, on the START that clears them and in reset.
module tufa_stats (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             start,
  input  logic             stop,
  input  logic             ev_request,
  input  logic             ev_return,
  input  logic             ev_grant,
  input  logic             ev_reject,
  input  logic             ev_queued,
  input  logic             ev_wake,
  input  logic [1:0]       ev_ecc_corrected,
  input  logic [1:0]       ev_ecc_uncorrectable,
  input  logic             ev_return_error,
  input  logic             halted,
  output logic             running,
  output logic             frozen,
  output logic             dirty,
  output logic [10*32-1:0] counters
);

  localparam int NUM_COUNTERS = 10;

  logic       start_q;
  logic       stop_q;
  logic       halted_q;
  logic       request_q;
  logic       return_q;
  logic       grant_q;
  logic       reject_q;
  logic       queued_q;
  logic       wake_q;
  logic [1:0] ecc_corrected_q;
  logic [1:0] ecc_uncorrectable_q;
  logic       return_error_q;

  logic       running_q;
  logic       frozen_q;
  logic       dirty_q;

  logic       start_act;
  logic       stop_act;
  logic       error_seen;
  logic       counter_enable;
  logic       counter_clk;
  logic [1:0] increment [NUM_COUNTERS];

  // Input registers
  always_ff @(posedge clk) begin
    start_q <= start;
    stop_q <= stop;
    halted_q <= halted;
    request_q <= ev_request;
    return_q <= ev_return;
    grant_q <= ev_grant;
    reject_q <= ev_reject;
    queued_q <= ev_queued;
    wake_q <= ev_wake;
    ecc_corrected_q <= ev_ecc_corrected;
    ecc_uncorrectable_q <= ev_ecc_uncorrectable;
    return_error_q <= ev_return_error;
  end

  // Run state
  assign start_act = start_q & ~running_q;
  assign stop_act = stop_q & running_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      frozen_q <= 1'b0;
    end else if (start_act) begin
      running_q <= 1'b1;
      frozen_q <= 1'b0;
    end else if (stop_act) begin
      running_q <= 1'b0;
      frozen_q <= 1'b1;
    end
  end

  // Dirty flag
  assign error_seen = reject_q | return_error_q | (|ecc_corrected_q) | (|ecc_uncorrectable_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_q <= 1'b0;
    end else if (halted_q) begin
      dirty_q <= 1'b1;
    end else if (start_act) begin
      dirty_q <= 1'b0;
    end else if (running_q && error_seen) begin
      dirty_q <= 1'b1;
    end
  end

  // Counter clock gate
  assign counter_enable = ~rst_n | start_act | running_q;

  tufa_clock_gate u_counter_gate (
    .clk     (clk),
    .enable  (counter_enable),
    .scan_en (scan_en),
    .gclk    (counter_clk)
  );

  // Counters in register order
  assign increment[0] = 2'd1;
  assign increment[1] = {1'b0, request_q};
  assign increment[2] = {1'b0, return_q};
  assign increment[3] = {1'b0, grant_q};
  assign increment[4] = {1'b0, reject_q};
  assign increment[5] = {1'b0, queued_q};
  assign increment[6] = {1'b0, wake_q};
  assign increment[7] = ecc_corrected_q;
  assign increment[8] = ecc_uncorrectable_q;
  assign increment[9] = {1'b0, return_error_q};

  // Count plus one, with the carries formed by a prefix AND of log depth
  function automatic logic [31:0] increment_one(logic [31:0] value);
    logic [31:0] upto;
    upto = value;
    for (int span = 1; span < 32; span = span * 2) begin
      upto = upto & ~(~upto << span);
    end
    return value ^ {upto[30:0], 1'b1};
  endfunction

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : g_counter
    logic [31:0] count_q;
    logic [31:0] sum;
    logic        saturate;
    logic [31:0] next_count;

    // The sums for an increment of one and two are formed from the count
    // alone and the increment only selects among them. The saturation test is
    // also taken from the count rather than from a carry out.
    always_comb begin
      logic [31:0] upper;
      upper = increment_one({1'b0, count_q[31:1]});
      case (increment[i])
        2'd1:    sum = increment_one(count_q);
        2'd2:    sum = {upper[30:0], count_q[0]};
        default: sum = count_q;
      endcase
    end

    assign saturate = (&count_q[31:1]) && (increment[i][1] || (increment[i][0] && count_q[0]));
    assign next_count = saturate ? 32'hFFFF_FFFF : sum;

    always_ff @(posedge counter_clk) begin
      if (!rst_n || start_act) begin
        count_q <= '0;
      end else if (running_q) begin
        count_q <= next_count;
      end
    end

    assign counters[32*i +: 32] = count_q;
  end

  assign running = running_q;
  assign frozen = frozen_q;
  assign dirty = dirty_q;

endmodule
