// Shifts a random pattern through every scan chain of a routed netlist and checks it at the scan outputs.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam time PERIOD = 10ns;        // shift mode
  localparam int EXTRA_BITS = 256;      // compared after the longest chain has filled

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clock = ~clock;

  // The resets stay released, because the reset synchronizers are off the chains.
`ifdef SCAN_TOP
  eider_ha dut (
    .core_clk(clock),
    .mc_clk(clock),
    .core_rst_n(1'b1),
    .mc_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  ha_slice dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // CHAIN TABLE
  // One line a chain from the netlist trace: chain, flops, inverting (ASAP7's scan flop has only QN).
  int length [CHAINS];
  bit inverts [CHAINS];
  int longest;

  initial begin
    string file_name;
    int file;
    int chain;
    int flops;
    int invert;
    int listed;

    if (!$value$plusargs("chains=%s", file_name)) $fatal(1, "no +chains=FILE");
    file = $fopen(file_name, "r");
    if (file == 0) $fatal(1, "cannot read %s", file_name);
    foreach (length[k]) length[k] = -1;
    while ($fscanf(file, "%d %d %d", chain, flops, invert) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d is not a chain of this level", chain);
      length[chain] = flops;
      inverts[chain] = invert[0];
      listed++;
    end
    $fclose(file);
    foreach (length[k]) begin
      if (length[k] < 1) $fatal(1, "chain %0d has no entry in %s", k, file_name);
      longest = length[k] > longest ? length[k] : longest;
    end
  end

  // SHIFT
  // A bit driven before edge n+1 leaves the chain's last flop after edge n+length.
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int failed_chains;

    #1;
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k]) begin
          logic expected;
          expected = sent[k][cycle - length[k]] ^ inverts[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 3)
              $display("chain %0d, cycle %0d: scan_out is %b, expected %b", k, cycle, scan_out[k], expected);
            mismatches[k]++;
          end
        end
      end
      for (int k = 0; k < CHAINS; k++) begin
        bit value;
        value = $urandom_range(1);
        sent[k].push_back(value);
        scan_in[k] = value;
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches", k, length[k],
               inverts[k] ? "inverting" : "not inverting", compared[k], mismatches[k]);
      if (mismatches[k] != 0 || compared[k] < EXTRA_BITS) failed_chains++;
    end
    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
