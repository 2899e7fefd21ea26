// Scan shift through every chain of the layout netlist at the shift clock
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 5.0;
  localparam int COMPARED_BITS = 256;
  localparam int MAX_REPORTS = 5;

  // clocks and shift mode
  // Both resets are held asserted. They reach the flops only through synchronizers and the
  // data inputs, which scan_en bypasses, so the clocks and clock gates run as in shift.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // functional ports, held low
  logic req_ready;
  logic ret_ready;
  logic gnt_valid;
  logic [63:0] gnt_data;
  logic [559:0] pld_out;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

`ifdef TUFA_CRT8
  tufa_crt8 dut (
`else
  tufa_crt dut (
`endif
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_data      (128'd0),
    .ret_valid     (1'b0),
    .ret_ready     (ret_ready),
    .ret_data      (64'd0),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (1'b0),
    .gnt_data      (gnt_data),
    .pld_in        (560'd0),
    .pld_out       (pld_out),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int lengths[CHAINS];
  bit inverted[CHAINS];
  string clocks[CHAINS];
  bit listed[CHAINS];
  int failures = 0;
  int cycles;
  logic [15:0] stimulus[];
  logic [15:0] response[];

  task automatic fail(string text);
    $display("FAIL %s", text);
    failures++;
  endtask

  // expected chains, one line each: chain N clock C length L inverted I
  task automatic read_chains();
    string path;
    string line;
    string clock;
    int file;
    int chain;
    int length;
    int invert;

    if (!$value$plusargs("chains=%s", path)) begin
      fail("no +chains=FILE given");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line == "\n") continue;
      if ($sscanf(line, "chain %d clock %s length %d inverted %d", chain, clock, length, invert) != 4
          || chain < 0 || chain >= CHAINS || !(clock inside {"clk", "hclk"}) || length < 1
          || !(invert inside {0, 1})) begin
        fail($sformatf("unparsed line in %s: %s", path, line));
        continue;
      end
      if (listed[chain]) fail($sformatf("chain %0d is listed twice in %s", chain, path));
      listed[chain] = 1'b1;
      lengths[chain] = length;
      inverted[chain] = invert[0];
      clocks[chain] = clock;
    end
    $fclose(file);
    foreach (listed[chain]) begin
      if (!listed[chain]) fail($sformatf("chain %0d is missing from %s", chain, path));
    end
  endtask

  // One clock and its chains. As on a tester, the scan inputs change and the outputs are strobed
  // while the clock is low, half a period away from the rising edges on either side.
  task automatic shift(string clock, real delay_ns);
    #(delay_ns);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (clocks[chain]) if (clocks[chain] == clock) scan_in[chain] = stimulus[cycle][chain];
      #(PERIOD_NS / 2);
      if (clock == "clk") clk = 1'b1;
      else hclk = 1'b1;
      #(PERIOD_NS / 2);
      foreach (clocks[chain]) if (clocks[chain] == clock) response[cycle][chain] = scan_out[chain];
      if (clock == "clk") clk = 1'b0;
      else hclk = 1'b0;
    end
  endtask

  initial begin
    int seed;
    int longest;

    read_chains();
    if (failures != 0) begin
      $error("scan shift: FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // shift
    // hclk runs half a period behind clk. The clk flops that take hclk data (the command
    // registers of the CSR block and a synchronizer) then see their D input change mid-cycle, as
    // the crossing bounds of shift mode allow, and not on their own clock edge.
    longest = 0;
    foreach (lengths[chain]) longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    cycles = longest + COMPARED_BITS;
    stimulus = new[cycles];
    response = new[cycles];
    foreach (stimulus[cycle]) stimulus[cycle] = 16'($urandom());
    fork
      shift("clk", 0.0);
      shift("hclk", PERIOD_NS / 2);
    join

    // compare
    // Every flop starts unknown, so a chain of L flops shows X until the first bit has passed
    // L rising edges. The cycle of the first known bit gives the length that was measured.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int reports;
      int mismatches;
      int arrival;
      reports = 0;
      mismatches = 0;
      arrival = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        logic expected;
        logic actual;
        actual = response[cycle][chain];
        if (arrival < 0 && !$isunknown(actual)) arrival = cycle + 1;
        expected = (cycle + 1 < lengths[chain]) ? 1'bx
                 : stimulus[cycle + 1 - lengths[chain]][chain] ^ inverted[chain];
        if (actual !== expected) begin
          mismatches++;
          if (reports++ < MAX_REPORTS) begin
            $display("  chain %0d after edge %0d: scan_out %b, expected %b", chain, cycle + 1, actual, expected);
          end
        end
      end
      if (mismatches == 0) begin
        $display("PASS shift of chain %0d: %0d flops on %s, %s, first bit out after %0d edges, %0d bits compared",
                 chain, lengths[chain], clocks[chain], inverted[chain] ? "inverting" : "not inverting",
                 arrival, cycles - lengths[chain] + 1);
      end else begin
        fail($sformatf("shift of chain %0d: %0d of %0d cycles differ, first known bit %s, after %0d edges expected",
                       chain, mismatches, cycles,
                       arrival < 0 ? "never" : $sformatf("after %0d edges", arrival), lengths[chain]));
      end
    end

    if (failures == 0) $display("scan shift: PASS");
    else $error("scan shift: FAIL");
    $finish;
  end

endmodule
