// Shifts a pseudo-random pattern through every scan chain of the routed netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"
  `include "ports.svh"

  localparam int PATTERN = LONGEST + 100;
  localparam int CYCLES = PATTERN + LONGEST + 1;
  localparam real HALF_PERIOD = 20.0;
  localparam int RESET_CYCLES = 4;

  // SHIFT MODE
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  impatiens_pfb dut (.*);

  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) clk_reg = ~clk_reg;

  // PATTERNS
  bit pattern [CHAINS][PATTERN];
  logic observed [CHAINS][CYCLES];

  function automatic void make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit [31:0] state = 32'h2545_f491 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][bit_index] = state[0];
      end
    end
  endfunction

  // CHECK

  // A chain passes when every pattern bit leaves scan_out exactly LENGTH
  // shifts after it entered. A failing chain is searched for the shift count
  // at which the whole pattern does come out.
  function automatic int wrong_bits(int chain, int shifts, output int first);
    int count = 0;
    first = -1;
    for (int bit_index = 0; bit_index < PATTERN && bit_index + shifts < CYCLES; bit_index++) begin
      if (observed[chain][bit_index + shifts] !== (pattern[chain][bit_index] ^ INVERTED[chain])) begin
        if (first < 0) first = bit_index;
        count++;
      end
    end
    return count;
  endfunction

  function automatic int shifts_seen(int chain);
    int first;
    for (int shifts = 1; shifts <= LONGEST; shifts++)
      if (wrong_bits(chain, shifts, first) == 0) return shifts;
    return -1;
  endfunction

  int passed = 0;
  int failed = 0;

  initial begin
    make_patterns();

    // The tester owns both resets in test mode: a short pulse, then released
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_core);

    // Sampled and driven between rising edges, so observed[c][k] is the value
    // ahead of shift k
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int first;
      int wrong;
      wrong = wrong_bits(chain, LENGTH[chain], first);
      if (wrong == 0) begin
        $display("scan: chain %0d length %0d passed", chain, LENGTH[chain]);
        passed++;
      end else begin
        int seen;
        seen = shifts_seen(chain);
        if (seen > 0)
          $display("scan: chain %0d length %0d failed with %0d of %0d bits wrong from bit %0d, whole pattern out after %0d shifts",
                   chain, LENGTH[chain], wrong, PATTERN, first, seen);
        else
          $display("scan: chain %0d length %0d failed with %0d of %0d bits wrong from bit %0d, pattern not out whole after any shift count",
                   chain, LENGTH[chain], wrong, PATTERN, first);
        failed++;
      end
    end
    $display("scan: shifted %0d bits through %0d chains in %0d cycles, %0d passed and %0d failed",
             PATTERN, CHAINS, CYCLES, passed, failed);
    if (failed > 0) $error("scan: %0d chains failed", failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #((CYCLES + 4 * RESET_CYCLES + 16) * 2 * HALF_PERIOD);
    $fatal(1, "scan: time-out at %0t", $realtime);
  end

endmodule
