// Scan shift through every chain of a stitched netlist

module scan_shift_tb;

  // Chain lengths and inversions from the netlist's own trace
  `include "scan_chains.svh"

  // Zeros fill every chain first, which also shows each chain's polarity.
  localparam int FLUSH = LONGEST + 8;
  localparam int EXTRA = 256;
  localparam int CYCLES = FLUSH + LONGEST + EXTRA;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  // 100 MHz scan clock
  always #5 scan_clk = ~scan_clk;

  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int errors [CHAINS];
  bit polarity [CHAINS];

  // scan_out at the falling edge of cycle k shows the bit driven in cycle k - LENGTH.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = cycle < FLUSH ? 1'b0 : 1'($urandom());
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle == FLUSH) begin
          polarity[chain] = scan_out[chain];
        end
        if (cycle >= FLUSH) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ polarity[chain])) begin
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d COMPARED %0d ERRORS %0d POLARITY %0d", chain, compared[chain], errors[chain],
               polarity[chain]);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
