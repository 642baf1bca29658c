module scan_shift_check #(
  parameter int CHAINS = 4
) (
  input  logic clk,
  input  logic pclk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in,
  output logic done
);

  // chain word: clock code in [19:18] (0 clk, 1 pclk), polarity in [16], length in [15:0]
  logic [19:0] chain_word [CHAINS];
  int length [CHAINS];
  bit inverted [CHAINS];
  int clock_code [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int cycles;
  int clk_edges;
  int pclk_edges;
  bit uses_pclk;
  string chain_file;

  // pseudo-random bit of a chain, so that no shift by a whole period can pass
  function automatic logic pattern(input int chain, input int edge_index);
    logic [31:0] x;
    x = edge_index * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA77;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x[0];
  endfunction

  task automatic shift_step(input int code, input int edges);
    for (int k = 0; k < CHAINS; k++) begin
      if (clock_code[k] != code) begin
        continue;
      end
      scan_in[k] = pattern(k, edges);
      if (edges >= length[k] && edges < cycles) begin
        logic expected;
        expected = pattern(k, edges - length[k]) ^ inverted[k];
        compared[k]++;
        if ($isunknown(scan_out[k])) begin
          if (unknowns[k] < 3) begin
            $display("chain %0d: scan_out is %b after %0d edges", k, scan_out[k], edges);
          end
          unknowns[k]++;
        end else if (scan_out[k] !== expected) begin
          if (mismatches[k] < 3) begin
            $display("chain %0d: scan_out %b, expected %b after %0d edges", k, scan_out[k], expected, edges);
          end
          mismatches[k]++;
        end
      end
    end
  endtask

  initial begin
    int longest;
    done = 1'b0;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    $readmemh(chain_file, chain_word);
    longest = 0;
    uses_pclk = 1'b0;
    for (int k = 0; k < CHAINS; k++) begin
      if ($isunknown(chain_word[k]) || chain_word[k][15:0] == 0) begin
        $fatal(1, "%s: no length for chain %0d", chain_file, k);
      end
      length[k] = chain_word[k][15:0];
      inverted[k] = chain_word[k][16];
      clock_code[k] = chain_word[k][19:18];
      if (clock_code[k] > 1) begin
        $fatal(1, "%s: chain %0d has no known clock", chain_file, k);
      end
      uses_pclk |= clock_code[k] == 1;
      compared[k] = 0;
      mismatches[k] = 0;
      unknowns[k] = 0;
      longest = length[k] > longest ? length[k] : longest;
    end

    // every chain takes a pattern longer than itself beyond its own fill
    cycles = 2 * longest + 16;
    clk_edges = 0;
    pclk_edges = 0;
    for (int k = 0; k < CHAINS; k++) begin
      scan_in[k] = pattern(k, 0);
    end
    $display("scan shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, longest, cycles);
  end

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  always @(negedge clk) begin
    shift_step(0, clk_edges);
  end

  always @(negedge pclk) begin
    shift_step(1, pclk_edges);
  end

  // result once both clocks have run every cycle
  always @(negedge clk) begin
    if (clk_edges >= cycles && (pclk_edges >= cycles || !uses_pclk) && !done) begin
      int failed;
      failed = 0;
      for (int k = 0; k < CHAINS; k++) begin
        $display("chain %0d: length %0d, polarity %s, %0d bits compared, %0d mismatches, %0d unknown",
                 k, length[k], inverted[k] ? "inverted" : "true", compared[k], mismatches[k], unknowns[k]);
        if (mismatches[k] != 0 || unknowns[k] != 0 || compared[k] <= length[k]) begin
          failed++;
        end
      end
      done = 1'b1;
      if (failed != 0) begin
        $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      end else begin
        $display("SCAN SHIFT PASS: %0d chains", CHAINS);
      end
      $finish;
    end
  end

endmodule
