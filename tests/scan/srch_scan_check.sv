module srch_scan_check #(
  parameter int CHAINS = 2
) (
  input  logic clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int expected [CHAINS];
  int longest;
  int flush;
  int marker;
  int cycles;
  logic stream [];
  logic [CHAINS-1:0] seen [];
  int failures;
  int given;

  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), given) || given < 1) begin
        $fatal(1, "SCAN FAIL no length for chain %0d (+length%0d=N)", k, k);
      end
      expected[k] = given;
      longest = given > longest ? given : longest;
    end

    // a flush of 0011 through every flop, zeros, one marker bit and zeros again
    flush = longest + 16;
    marker = flush + 8;
    cycles = marker + longest + 16;
    stream = new[cycles];
    seen = new[cycles];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stream[cycle] = cycle < flush ? cycle % 4 >= 2 : cycle == marker;
    end

    // sample before each rising edge, then drive the next bit
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = {CHAINS{stream[cycle]}};
    end

    // the marker is the last change at a chain's end, and every SDFH stage inverts
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int last;
      int length;
      int wrong;
      logic flipped;
      logic [CHAINS-1:0] final_word;
      logic [CHAINS-1:0] word;
      final_word = seen[cycles - 1];
      last = -1;
      for (int cycle = marker + 1; cycle < cycles; cycle++) begin
        word = seen[cycle];
        if (word[k] !== final_word[k]) begin
          last = cycle;
        end
      end
      length = last - marker;
      flipped = expected[k] % 2 == 1;
      wrong = 0;
      for (int cycle = expected[k]; cycle < cycles; cycle++) begin
        word = seen[cycle];
        if (word[k] !== (stream[cycle - expected[k]] ^ flipped)) begin
          wrong++;
        end
      end
      if (last < 0) begin
        $display("chain %2d: no marker at scan_out (stuck at %b), %0d flops expected", k, final_word[k], expected[k]);
        failures++;
      end else if (length != expected[k] || wrong > 0) begin
        $display("chain %2d: marker after %0d flops, %0d expected; %0d of %0d bits wrong", k, length, expected[k], wrong,
                 cycles - expected[k]);
        failures++;
      end else begin
        $display("chain %2d: %0d flops, %s, %0d bits as shifted in", k, length, flipped ? "inverted" : "kept",
                 cycles - expected[k]);
      end
    end
    if (failures > 0) begin
      $fatal(1, "SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
