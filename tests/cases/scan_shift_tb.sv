// Shift bench for a stitched netlist: one pseudo-random stream into every chain at once, compared at each scan output.
`timescale 1ns/1ps
module scan_shift_tb;
  `include "scan_chains.svh"

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  int unsigned state [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          wrong [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int longest;
    int cycles;
    int failed;
    int age;

    longest = 0;
    failed = 0;
    foreach (LENGTH[chain]) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
      state[chain] = $urandom() | 1;
    end
    // Twice the longest chain, so that every chain returns at least its length plus EXTRA bits.
    cycles = 2 * longest + EXTRA;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(next_bit(chain));
        scan_in[chain] = sent[chain][cycle];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;

      // After edge c the last stage holds the bit sent before edge c - LENGTH + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        age = cycle - LENGTH[chain] + 1;
        if (age < 0) continue;
        checked[chain]++;
        if (scan_out[chain] !== (sent[chain][age] ^ INVERTS[chain])) begin
          if (wrong[chain] < 4)
            $display("chain %0d: bit %0d out as %b after edge %0d, expected %b", chain, age, scan_out[chain], cycle,
                     sent[chain][age] ^ INVERTS[chain]);
          wrong[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inverts %0d, %0d bits checked, %0d wrong", chain, LENGTH[chain],
               INVERTS[chain], checked[chain], wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < LENGTH[chain] + EXTRA) failed++;
    end
    if (failed != 0) begin
      $error("scan shift: FAIL on %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains, %0d edges", CHAINS, cycles);
    end
    $finish;
  end
endmodule
