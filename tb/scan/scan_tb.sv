// -----------------------------------------------------------------------------
// scan_tb.sv : scan shift testbench for one netlist level
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_tb;

  `include "scan_level.svh"

  reg                shift_clock   = 1'b0;
  reg                scan_enable   = 1'b1;
  reg  [CHAINS-1:0]  scan_data_in  = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_data_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;

  // Shift streams, one xorshift sequence per chain
  reg     [CYCLES:0]  stream     [0:CHAINS-1];
  reg     [31:0]      state;
  integer             checked    [0:CHAINS-1];
  integer             mismatches [0:CHAINS-1];
  integer             first      [0:CHAINS-1];
  integer             toggles    [0:CHAINS-1];
  reg     [CHAINS-1:0] previous;
  integer             chain;
  integer             cycle;
  integer             length;
  reg                 expected;

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state = 32'h2545F491 ^ (32'h9E3779B9 * (chain + 1));
      for (cycle = 0; cycle <= CYCLES; cycle = cycle + 1) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        stream[chain][cycle] = state[7];
      end
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first[chain]      = -1;
      toggles[chain]    = 0;
      scan_data_in[chain] = stream[chain][0];
    end

    // Load and unload
    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the shift edge.
    for (cycle = 1; cycle <= CYCLES; cycle = cycle + 1) begin
      @(posedge shift_clock);
      @(negedge shift_clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        length = LENGTHS[32*chain +: 32];
        if (cycle >= length) begin
          expected = stream[chain][cycle - length] ^ PARITY[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_data_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first[chain] < 0) begin
              first[chain] = cycle;
            end
          end
          if (cycle > length && scan_data_out[chain] !== previous[chain]) begin
            toggles[chain] = toggles[chain] + 1;
          end
        end
        previous[chain]     = scan_data_out[chain];
        scan_data_in[chain] = stream[chain][cycle];
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("SCANSIM chain %0d checked %0d mismatches %0d first %0d toggles %0d",
               chain, checked[chain], mismatches[chain], first[chain], toggles[chain]);
    end
    $display("SCANSIM end");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * (CYCLES + 16));
    $display("SCANSIM timeout");
    $finish;
  end

endmodule
