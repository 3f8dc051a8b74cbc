// Scan shift through every chain of the srs_tracker netlist
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD = 10.0;

  // pattern of each chain
  // A run of zeros, a one at a place of its own for each chain, more zeros and
  // a random stretch, then zeros until the longest chain has emptied.
  localparam int ZERO_RUN = 32;
  localparam int RANDOM_START = ZERO_RUN + 16;
  localparam int RANDOM_LENGTH = 96;
  localparam int PATTERN_LENGTH = RANDOM_START + RANDOM_LENGTH;
  localparam int TAIL = 4;

  // shift clocks, both ports in phase
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    #(SHIFT_PERIOD / 2);
    forever begin
      clk = 1'b1;
      hclk = 1'b1;
      #(SHIFT_PERIOD / 2);
      clk = 1'b0;
      hclk = 1'b0;
      #(SHIFT_PERIOD / 2);
    end
  end

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  srs_tracker dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .s_axis_re_tdata(128'd0),
    .s_axis_re_tuser(8'd0),
    .s_axis_re_tvalid(1'b0),
    .s_axis_re_tlast(1'b0),
    .s_axis_re_tready(),
    .cmd_data(64'd0),
    .cmd_valid(1'b0),
    .cmd_ready(),
    .m_axis_res_tdata(),
    .m_axis_res_tvalid(),
    .m_axis_res_tlast(),
    .m_axis_res_tready(1'b0),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd0),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(),
    .ahb_hrdata(),
    .ahb_hresp(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit parity [CHAINS];
  bit pattern [CHAINS][PATTERN_LENGTH];

  function automatic bit shifted_in(int chain, int cycle);
    return (cycle < PATTERN_LENGTH) ? pattern[chain][cycle] : 1'b0;
  endfunction

  // chain lengths and parities from the netlist
  task automatic read_chains();
    string path;
    int file;
    int index;
    int chain_length;
    int chain_parity;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d\n", index, chain_length, chain_parity) != 3)
        $fatal(1, "%s: line %0d is not 'chain length parity'", path, line + 1);
      if (index < 0 || index >= CHAINS || seen[index] || chain_length < 1 || chain_parity > 1)
        $fatal(1, "%s: line %0d is out of range", path, line + 1);
      seen[index] = 1'b1;
      length[index] = chain_length;
      parity[index] = chain_parity[0];
    end
    if (!$feof(file) && $fscanf(file, "%d", index) == 1) $fatal(1, "%s: more than %0d chains", path, CHAINS);
    $fclose(file);
  endtask

  initial begin
    int seed;
    int longest;
    int cycles;
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_known [CHAINS];
    int one_seen [CHAINS];
    int failed;

    read_chains();
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < PATTERN_LENGTH; bit_index++)
        pattern[chain][bit_index] = (bit_index >= RANDOM_START) ? 1'($urandom) : (bit_index == ZERO_RUN + chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_known[chain] = -1;
      one_seen[chain] = -1;
    end
    cycles = longest + PATTERN_LENGTH + TAIL;
    failed = 0;

    // shift
    // Sample and drive half a period before each rising edge. Before edge n the
    // chain of length L shows the bit driven before edge n - L.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen_bit;
        logic expected;
        seen_bit = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(seen_bit)) first_known[chain] = cycle;
        if (cycle >= length[chain]) begin
          expected = shifted_in(chain, cycle - length[chain]) ^ parity[chain];
          compared[chain]++;
          if (one_seen[chain] < 0 && cycle - length[chain] <= RANDOM_START && seen_bit === !parity[chain])
            one_seen[chain] = cycle;
          if (seen_bit !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit %0d shifted in)",
                       chain, cycle, seen_bit, expected, cycle - length[chain]);
          end
        end
        scan_in[chain] = shifted_in(chain, cycle);
      end
      #(SHIFT_PERIOD);
    end

    // results
    $display("chain  length  parity  first known  walking one  expected at  compared  mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %6d  %11d  %11d  %11d  %8d  %10d", chain, length[chain], parity[chain],
               first_known[chain], one_seen[chain], length[chain] + ZERO_RUN + chain,
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != cycles - length[chain]) failed++;
    end
    if (failed != 0) begin
      $error("%0d of %0d chains did not shift their pattern", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
