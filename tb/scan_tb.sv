// Scan shift and capture of the layout netlist against the RTL
module scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 16;
  parameter int PATTERNS = 4;
  localparam real PERIOD_NS = 5.0;
  localparam int COMPARED_BITS = 256;
  localparam int MAX_REPORTS = 5;

  // clocks and shift mode
  // Both resets are held asserted in shift. They reach the flops only through synchronizers and
  // the data inputs, which scan_en bypasses, so the clocks and clock gates run as in shift.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // functional inputs, low until the first capture
  logic req_valid = 1'b0;
  logic [127:0] req_data = '0;
  logic ret_valid = 1'b0;
  logic [63:0] ret_data = '0;
  logic gnt_ready = 1'b0;
  logic [559:0] pld_in = '0;
  logic ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = '0;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic ahb_hmastlock = 1'b0;
  logic ahb_hready = 1'b1;
  logic [31:0] ahb_hwdata = '0;

  // outputs of the layout and of the reference
  logic req_ready, reference_req_ready;
  logic ret_ready, reference_ret_ready;
  logic gnt_valid, reference_gnt_valid;
  logic [63:0] gnt_data, reference_gnt_data;
  logic [559:0] pld_out, reference_pld_out;
  logic [31:0] ahb_hrdata, reference_ahb_hrdata;
  logic ahb_hreadyout, reference_ahb_hreadyout;
  logic ahb_hresp, reference_ahb_hresp;
  logic [15:0] reference_scan_out;

  // The layout netlist's top is renamed so that the RTL of the same name can stand beside it.
`ifdef TUFA_CRT8
  tufa_crt8_layout dut (.*);
`else
  tufa_crt_layout dut (.*);
`endif

  // The reference for capture is the level's RTL, the sources that the layout was synthesized
  // from. A netlist of the same flow, even the one before scan insertion, would carry a fault of
  // synthesis into the expected state as well. The reference is clocked only at captures and
  // never shifts, and the loaded state is put into its registers by name.
  logic reference_clk = 1'b0;
  logic reference_hclk = 1'b0;

`ifdef TUFA_CRT8
  tufa_crt8 reference (
`else
  tufa_crt reference (
`endif
    .*,
    .clk           (reference_clk),
    .hclk          (reference_hclk),
    .req_ready     (reference_req_ready),
    .ret_ready     (reference_ret_ready),
    .gnt_valid     (reference_gnt_valid),
    .gnt_data      (reference_gnt_data),
    .pld_out       (reference_pld_out),
    .ahb_hrdata    (reference_ahb_hrdata),
    .ahb_hreadyout (reference_ahb_hreadyout),
    .ahb_hresp     (reference_ahb_hresp),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (reference_scan_out)
  );

  int lengths[CHAINS];
  bit inverted[CHAINS];
  string clocks[CHAINS];
  bit listed[CHAINS];
  int failures = 0;
  int cycles;
  logic [15:0] stimulus[];
  logic [15:0] response[];

  // per flop, scan input side first
  string flop_names[CHAINS][$];
  bit inverted_before[CHAINS][$];
  bit inverted_after[CHAINS][$];
  logic loaded[CHAINS][];
  logic expected[CHAINS][];
  logic next_state[PATTERNS][CHAINS][];
  int capture_cycles[PATTERNS];
  int changed[PATTERNS];
  int unknown_outputs[PATTERNS];
  int edge_failures[PATTERNS];

`include "scan_capture_map.svh"

  function automatic void fail(string text);
    $display("FAIL %s", text);
    failures++;
  endfunction

  int unmapped_flops = 0;

  task automatic unmapped(int chain, int index);
    if (unmapped_flops++ < MAX_REPORTS) begin
      $display("  flop %s (chain %0d, flop %0d) has no register bit of its own in the RTL", flop_names[chain][index],
               chain, index + 1);
    end
  endtask

  function automatic bit open_plusarg(string name, output int file, output string path);
    if (!$value$plusargs({name, "=%s"}, path)) begin
      fail($sformatf("no +%s=FILE given", name));
      return 0;
    end
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot open %s", path));
    return file != 0;
  endfunction

  // expected chains, one line each: chain N clock C length L inverted I
  task automatic read_chains();
    string path;
    string line;
    string clock;
    int file;
    int chain;
    int length;
    int invert;

    if (!open_plusarg("chains", file, path)) return;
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

  // Flops of the stitching record, which the trace has held to the layout: their names and the
  // inversion between each one's scan input and the next.
  task automatic read_record();
    string path;
    string line;
    string name;
    int file;
    int chain;
    int position;
    int invert;
    bit parity;

    if (!open_plusarg("record", file, path)) return;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d flop %d inverted %d %s", chain, position, invert, name) != 4) continue;
      if (chain < 0 || chain >= CHAINS || position != flop_names[chain].size() + 1) begin
        fail($sformatf("flop %0d of chain %0d out of order in %s", position, chain, path));
        continue;
      end
      flop_names[chain].push_back(name);
      inverted_after[chain].push_back(invert[0]);
    end
    $fclose(file);

    // parities from scan_in to each flop, and from each flop to scan_out
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (flop_names[chain].size() != lengths[chain]) begin
        fail($sformatf("chain %0d has %0d flops in %s and %0d in the expected chains", chain,
                       flop_names[chain].size(), path, lengths[chain]));
        continue;
      end
      parity = 1'b0;
      for (int index = 0; index < lengths[chain]; index++) begin
        inverted_before[chain].push_back(parity);
        parity ^= inverted_after[chain][index];
      end
      parity = 1'b0;
      for (int index = lengths[chain] - 1; index >= 0; index--) begin
        parity ^= inverted_after[chain][index];
        inverted_after[chain][index] = parity;
      end
      loaded[chain] = new[lengths[chain]];
      expected[chain] = new[lengths[chain]];
    end
    if (MAPPED_FLOPS != lengths.sum()) begin
      fail($sformatf("the capture map has %0d flops, the chains %0d", MAPPED_FLOPS, lengths.sum()));
    end
  endtask

  // Targeted bits
  // A random link field almost never decodes clean, and the waiting table's walk flag is set only
  // by a clean one. As a pattern generator would, every other pattern loads a link code word into
  // the link field of each waiting-table write register, which test mode passes to the decoders,
  // and sets each bank's edge-4 valid bit, whose gate clocks the registers behind the decoders.
  // The first such pattern keeps the words clean, and the next five each flip one check bit in
  // turn, because a syndrome bit stuck at 0 shows only on a word whose syndrome is that bit alone.
  // Link bit 10 is set, so the walk flag shows whether the word decoded clean.
  task automatic load_targeted_bits();
    int macro;
    int bank;
    int bit_index;
    int chain_of[int][$];
    int flop_of[int][$];
    int valid_chains[$];
    int valid_flops[$];
    string register;
    logic [15:0] word;

    for (int chain = 0; chain < CHAINS; chain++) begin
      foreach (flop_names[chain][index]) begin
        if ($sscanf(flop_names[chain][index], "g_bank[%d].u_bank.%s", bank, register) == 2
            && (register == "op4_valid_q" || register.substr(0, 11) == "op4_valid_q$")) begin
          valid_chains.push_back(chain);
          valid_flops.push_back(index);
        end
        if ($sscanf(flop_names[chain][index], "u_waitq.write_q[%d][%d]", macro, bit_index) != 2) continue;
        if (bit_index < 47 || bit_index > 62) continue;
        chain_of[macro * 16 + bit_index - 47].push_back(chain);
        flop_of[macro * 16 + bit_index - 47].push_back(index);
      end
    end
    if (chain_of.num() == 0) fail("no link field of a waiting-table write register on the chains");
    if (valid_chains.size() == 0) fail("no edge-4 valid bit of a bank on the chains");
    for (int pattern = 1; pattern < PATTERNS; pattern += 2) begin
      foreach (valid_chains[entry]) begin
        stimulus[capture_cycles[pattern] - 1 - valid_flops[entry]][valid_chains[entry]] =
          1'b1 ^ inverted_before[valid_chains[entry]][valid_flops[entry]];
      end
      for (macro = 0; macro < 8; macro++) begin
        word = tufa_pkg::link_encode({1'b1, 10'($urandom())});
        if (pattern > 1) word[11 + ((pattern - 3) / 2) % 5] ^= 1'b1;
        for (int part = 0; part < 16; part++) begin
          if (!chain_of.exists(macro * 16 + part)) continue;
          foreach (chain_of[macro * 16 + part][copy]) begin
            int chain;
            int index;
            chain = chain_of[macro * 16 + part][copy];
            index = flop_of[macro * 16 + part][copy];
            stimulus[capture_cycles[pattern] - 1 - index][chain] = word[part] ^ inverted_before[chain][index];
          end
        end
      end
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

  task automatic randomize_inputs();
    rst_n = 1'($urandom());
    hresetn = 1'($urandom());
    req_valid = 1'($urandom());
    req_data = {$urandom(), $urandom(), $urandom(), $urandom()};
    ret_valid = 1'($urandom());
    ret_data = {$urandom(), $urandom()};
    gnt_ready = 1'($urandom());
    for (int word = 0; word < 560 / 16; word++) pld_in[word * 16 +: 16] = 16'($urandom());
    ahb_hsel = 1'($urandom());
    ahb_haddr = $urandom();
    ahb_htrans = 2'($urandom());
    ahb_hwrite = 1'($urandom());
    ahb_hsize = 3'($urandom());
    ahb_hburst = 3'($urandom());
    ahb_hprot = 4'($urandom());
    ahb_hmastlock = 1'($urandom());
    ahb_hready = 1'($urandom());
    ahb_hwdata = $urandom();
  endtask

  // An output bit that is unknown in the layout and the RTL alike comes from a register off the
  // chains, such as a spare flop that a metal change wired in. It is counted, not compared.
  function automatic void compare_output(int pattern, string port, logic [559:0] layout, logic [559:0] reference);
    unknown_outputs[pattern] += $countbits(reference, 1'bx, 1'bz);
    if (layout !== reference) begin
      fail($sformatf("capture of pattern %0d: output %s is %0h, the RTL gives %0h", pattern, port, layout, reference));
    end
  endfunction

  // Register-file inputs just before the capture edge: enables, addresses, write data and mask.
  // The macros' contents are not loaded, so what they read and write is not compared after it.
  int pin_mismatches;

  function automatic void compare_pins(int pattern, string macro, logic [143:0] layout, logic [143:0] reference);
    if (!$isunknown(reference) && layout === reference) return;
    if (pin_mismatches++ < MAX_REPORTS) begin
      $display("  register file %s: pins %h, the RTL gives %h", macro, layout, reference);
    end
  endfunction

  // Capture cycle: scan_en falls a quarter period before the clk edge and rises a quarter period
  // after the hclk edge, half a period later, so that no shift edge falls inside. The reference
  // takes the loaded state, the same inputs and the same two edges. The register files' read
  // data is unknown in both, and test mode puts each one's bypass in its place.
  task automatic capture(int pattern);
    int cycle;
    int failures_before;
    cycle = capture_cycles[pattern];
    failures_before = failures;
    #(cycle * PERIOD_NS + PERIOD_NS / 4 - $realtime);
    scan_en = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < lengths[chain]; index++) begin
        loaded[chain][index] = stimulus[cycle - 1 - index][chain] ^ inverted_before[chain][index];
      end
    end
    deposit_reference();
    unmapped_flops = 0;
    check_reference();
    if (unmapped_flops != 0) begin
      fail($sformatf("capture map: %0d flops have no register bit of their own in the RTL", unmapped_flops));
    end
    unknown_read_data();
    randomize_inputs();

    #(PERIOD_NS / 8);
    pin_mismatches = 0;
    compare_macro_pins(pattern);
    if (pin_mismatches != 0) begin
      fail($sformatf("capture of pattern %0d: the pins of %0d of %0d register files differ from the RTL", pattern,
                     pin_mismatches, MACROS));
    end

    #(PERIOD_NS / 8);
    reference_clk = 1'b1;
    #(PERIOD_NS / 2);
    reference_clk = 1'b0;
    reference_hclk = 1'b1;
    #(PERIOD_NS / 4);
    sample_reference();
    for (int chain = 0; chain < CHAINS; chain++) begin
      next_state[pattern][chain] = expected[chain];
      for (int index = 0; index < lengths[chain]; index++) begin
        changed[pattern] += int'(expected[chain][index] !== loaded[chain][index]);
      end
    end
    compare_output(pattern, "req_ready", req_ready, reference_req_ready);
    compare_output(pattern, "ret_ready", ret_ready, reference_ret_ready);
    compare_output(pattern, "gnt_valid", gnt_valid, reference_gnt_valid);
    compare_output(pattern, "gnt_data", gnt_data, reference_gnt_data);
    compare_output(pattern, "pld_out", pld_out, reference_pld_out);
    compare_output(pattern, "ahb_hrdata", ahb_hrdata, reference_ahb_hrdata);
    compare_output(pattern, "ahb_hreadyout", ahb_hreadyout, reference_ahb_hreadyout);
    compare_output(pattern, "ahb_hresp", ahb_hresp, reference_ahb_hresp);
    scan_en = 1'b1;
    reference_hclk = 1'b0;
    edge_failures[pattern] = failures - failures_before;
  endtask

  // unload
  // The strobe after the capture edge shows the tail flop, and each shift edge after it the flop
  // before.
  task automatic compare_capture(int pattern);
    int compared;
    int mismatches;
    int unknown;
    int reports;
    compared = 0;
    reports = 0;
    mismatches = 0;
    unknown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = lengths[chain] - 1; index >= 0; index--) begin
        logic want;
        logic actual;
        want = next_state[pattern][chain][index];
        actual = response[capture_cycles[pattern] + lengths[chain] - 1 - index][chain];
        compared++;
        if (!$isunknown(want) && actual === (want ^ inverted_after[chain][index])) continue;
        if ($isunknown(want)) unknown++;
        else mismatches++;
        if (reports++ < MAX_REPORTS) begin
          $display("  flop %s (chain %0d, flop %0d): captured %b, the RTL gives %b", flop_names[chain][index],
                   chain, index + 1, actual ^ inverted_after[chain][index], want);
        end
      end
    end
    if (unknown != 0) begin
      fail($sformatf("capture of pattern %0d: %0d next-state bits are unknown in the RTL", pattern, unknown));
    end
    if (mismatches != 0) begin
      fail($sformatf("capture of pattern %0d: %0d of %0d flops differ from the RTL", pattern, mismatches, compared));
    end
    if (unknown == 0 && mismatches == 0 && edge_failures[pattern] == 0) begin
      $display("PASS capture of pattern %0d: %0d flops and the outputs as the RTL gives, %0d flops changed%s",
               pattern, compared, changed[pattern], unknown_outputs[pattern] == 0 ? ""
               : $sformatf(", %0d output bits unknown in both", unknown_outputs[pattern]));
    end
  endtask

  initial begin
    int seed;
    int longest;
    int shifted;

    apply_faults();
    read_chains();
    if (failures == 0) read_record();
    if (failures != 0) begin
      $error("scan check: FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // shift and capture
    // hclk runs half a period behind clk. The clk flops that take hclk data (the command
    // registers of the CSR block and a synchronizer) then see their D input change mid-cycle, as
    // the crossing bounds of shift mode allow, and not on their own clock edge.
    // The shift check runs first from the unknown start. Each capture is loaded by the longest
    // chain's worth of shifting before it, and unloaded while the next pattern is loaded.
    longest = 0;
    foreach (lengths[chain]) longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    shifted = longest + COMPARED_BITS;
    foreach (capture_cycles[pattern]) capture_cycles[pattern] = shifted + pattern * (longest + 1);
    cycles = shifted + PATTERNS * (longest + 1) + longest;
    stimulus = new[cycles];
    response = new[cycles];
    foreach (stimulus[cycle]) stimulus[cycle] = 16'($urandom());
    load_targeted_bits();
    fork
      shift("clk", 0.0);
      shift("hclk", PERIOD_NS / 2);
      for (int pattern = 0; pattern < PATTERNS; pattern++) capture(pattern);
    join

    // compare the shift
    // Every flop starts unknown, so a chain of L flops shows X until the first bit has passed
    // L rising edges. The cycle of the first known bit gives the length that was measured.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int reports;
      int mismatches;
      int arrival;
      reports = 0;
      mismatches = 0;
      arrival = -1;
      for (int cycle = 0; cycle < shifted; cycle++) begin
        logic want;
        logic actual;
        actual = response[cycle][chain];
        if (arrival < 0 && !$isunknown(actual)) arrival = cycle + 1;
        want = (cycle + 1 < lengths[chain]) ? 1'bx : stimulus[cycle + 1 - lengths[chain]][chain] ^ inverted[chain];
        if (actual !== want) begin
          mismatches++;
          if (reports++ < MAX_REPORTS) begin
            $display("  chain %0d after edge %0d: scan_out %b, expected %b", chain, cycle + 1, actual, want);
          end
        end
      end
      if (mismatches == 0) begin
        $display("PASS shift of chain %0d: %0d flops on %s, %s, first bit out after %0d edges, %0d bits compared",
                 chain, lengths[chain], clocks[chain], inverted[chain] ? "inverting" : "not inverting",
                 arrival, shifted - lengths[chain] + 1);
      end else begin
        fail($sformatf("shift of chain %0d: %0d of %0d cycles differ, first known bit %s, after %0d edges expected",
                       chain, mismatches, shifted,
                       arrival < 0 ? "never" : $sformatf("after %0d edges", arrival), lengths[chain]));
      end
    end

    for (int pattern = 0; pattern < PATTERNS; pattern++) compare_capture(pattern);

    if (failures == 0) $display("scan check: PASS");
    else $error("scan check: FAIL");
    $finish;
  end

endmodule
