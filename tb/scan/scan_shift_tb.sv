`timescale 1ns/1ps
// Scan shift bench: a random pattern through every chain of a gate-level netlist.
module scan_shift_tb;

  localparam integer CHAINS = `SCAN_CHAINS;
  localparam integer DEPTH  = 16384;         // cycles of pattern kept for each chain
  localparam real    PERIOD = 10.0;          // scan_shift mode, both clocks

  reg               clock;
  reg  [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;

  // Functional inputs are left open: with scan_en high they reach no flop.
  `SCAN_TOP dut (
`ifdef SCAN_FABRIC
    .fabric_clk  (clock),
    .ahb_hresetn (1'b1),
`endif
    .core_clk    (clock),
    .core_rst_n  (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clock = 0;
    forever #(PERIOD / 2.0) clock = ~clock;
  end

  // CHAIN LENGTHS
  integer length [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer first_wrong [0:CHAINS-1];
  reg     sent [0:CHAINS*DEPTH-1];
  reg     [1023:0] lengths_file;
  integer file;
  integer bit_number;
  integer value;
  integer longest;
  integer cycles;
  integer cycle;
  integer chain;
  integer failures;
  reg     expected;

  initial begin
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = 0;
      checked[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("ERROR no +lengths file");
      failures = failures + 1;
    end else begin
      file = $fopen(lengths_file, "r");
      if (file == 0) begin
        $display("ERROR cannot open %0s", lengths_file);
        failures = failures + 1;
      end else begin
        while ($fscanf(file, "%d %d\n", bit_number, value) == 2) begin
          if (bit_number < 0 || bit_number >= CHAINS || length[bit_number] != 0) begin
            $display("ERROR bad or repeated chain %0d in %0s", bit_number, lengths_file);
            failures = failures + 1;
          end else begin
            length[bit_number] = value;
          end
        end
        $fclose(file);
      end
    end

    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] <= 0) begin
        $display("ERROR no length for chain %0d", chain);
        failures = failures + 1;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = 2 * longest + 16;
    if (cycles > DEPTH) begin
      $display("ERROR chains of %0d flops need more than %0d cycles", longest, DEPTH);
      failures = failures + 1;
      cycles = DEPTH;
    end

    // SHIFT
    // scan_out is read and scan_in is driven at the falling edge, away from the flops'
    // rising edge. Before rising edge k the last flop of a chain of L flops holds bit k - L,
    // inverted once for each flop, since SDFH has only QN.
    scan_in = {CHAINS{1'b0}};
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          expected = sent[chain * DEPTH + cycle - length[chain]] ^ (length[chain] % 2 == 1);
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (first_wrong[chain] < 0) first_wrong[chain] = cycle;
          end
        end
        sent[chain * DEPTH + cycle] = $random;
        scan_in[chain] = sent[chain * DEPTH + cycle];
      end
    end

    // RESULTS
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $write("CHAIN %0d length %0d %0s checked %0d wrong %0d", chain, length[chain],
             length[chain] % 2 ? "inverting" : "non-inverting", checked[chain], wrong[chain]);
      if (first_wrong[chain] >= 0) $write(" first at cycle %0d", first_wrong[chain]);
      $write("\n");
      if (wrong[chain] != 0 || checked[chain] < length[chain]) failures = failures + 1;
    end
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
