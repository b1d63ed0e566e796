// Scan shift driver

`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = `SCAN_CHAINS;
  localparam integer EXTRA = 96;
  localparam integer MAX_CYCLES = 65536;

  reg               clk = 1'b0;
  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // Only the clock and the scan ports are driven. Other inputs are left at 0,
  // since no flop takes its D input while scan_en is high.
  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // shift at 100 MHz
  always #5 clk = ~clk;

  // pseudo-random pattern bit of one chain
  function automatic bit pattern(input integer chain, input integer cycle);
    logic [31:0] mix;
    begin
      mix = cycle * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
      mix = mix ^ (mix >> 15);
      mix = mix * 32'h2C1B_3C6D;
      mix = mix ^ (mix >> 12);
      pattern = mix[9];
    end
  endfunction

  integer length [0:CHAINS-1];
  integer invert [0:CHAINS-1];
  bit     seen [0:CHAINS-1][0:MAX_CYCLES-1];

  integer file;
  integer index;
  integer chain_length;
  integer chain_invert;
  integer latches;
  integer longest;
  integer shortest;
  integer total;
  integer cycle;
  integer chain;
  integer errors;
  integer failed;
  integer lag;
  integer polarity;
  integer found;
  integer agrees;
  string  chain_file;

  initial begin
    // read the chain list
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan_shift: no +chains= file given");
      $display("SCAN_SHIFT FAIL no_chain_list");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      length[chain] = -1;
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("scan_shift: can't open %0s", chain_file);
      $display("SCAN_SHIFT FAIL no_chain_list");
      $finish;
    end
    while ($fscanf(file, "%d %d %d %d\n", index, chain_length, chain_invert, latches) == 4) begin
      if (index >= 0 && index < CHAINS) begin
        length[index] = chain_length;
        invert[index] = chain_invert;
      end
    end
    $fclose(file);
    longest = 0;
    shortest = MAX_CYCLES;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("scan_shift: chain %0d missing from %0s", chain, chain_file);
        $display("SCAN_SHIFT FAIL incomplete_chain_list");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      if (length[chain] < shortest)
        shortest = length[chain];
    end
    total = longest + EXTRA;
    if (total > MAX_CYCLES) begin
      $display("scan_shift: a chain of %0d flops is longer than this driver holds", longest);
      $display("SCAN_SHIFT FAIL chain_too_long");
      $finish;
    end

    // shift the patterns in and record scan_out
    $display("scan_shift: shifting %0d chains for %0d cycles with scan_en high", CHAINS, total);
    for (cycle = 0; cycle < total; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle);
      end
      if (cycle > 0 && cycle % 1000 == 0)
        $display("scan_shift: cycle %0d", cycle);
    end

    // compare each chain after exactly its length
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      errors = 0;
      for (cycle = length[chain]; cycle < total; cycle = cycle + 1)
        if (seen[chain][cycle] != (pattern(chain, cycle - length[chain]) ^ invert[chain][0]))
          errors = errors + 1;
      if (errors == 0) begin
        $display("scan_shift: chain %0d passes, %0d flops, %0s, %0d bits compared", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", total - length[chain]);
      end else begin
        failed = failed + 1;

        // look for the delay and polarity that scan_out does show
        found = -1;
        for (lag = 0; lag + EXTRA <= total && found < 0; lag = lag + 1)
          for (polarity = 0; polarity < 2 && found < 0; polarity = polarity + 1) begin
            agrees = 1;
            for (cycle = lag; cycle < total && agrees; cycle = cycle + 1)
              if (seen[chain][cycle] != (pattern(chain, cycle - lag) ^ polarity[0]))
                agrees = 0;
            if (agrees)
              found = 2 * lag + polarity;
          end
        $display("scan_shift: chain %0d fails with %0d of %0d bits wrong", chain, errors, total - length[chain]);
        if (found < 0)
          $display("scan_shift: chain %0d scan_out does not show the pattern at any delay", chain);
        else if (found % 2)
          $display("scan_shift: chain %0d scan_out shows the pattern inverted after %0d cycles, expected %0s after %0d",
                   chain, found / 2, invert[chain] ? "inverted" : "as sent", length[chain]);
        else
          $display("scan_shift: chain %0d scan_out shows the pattern as sent after %0d cycles, expected %0s after %0d",
                   chain, found / 2, invert[chain] ? "inverted" : "as sent", length[chain]);
      end
    end

    if (failed != 0)
      $display("SCAN_SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    else
      $display("SCAN_SHIFT PASS %0d chains of %0d to %0d flops", CHAINS, shortest, longest);
    $finish;
  end

endmodule
