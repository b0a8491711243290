// Scan shift through every chain at the shift clock, one trace line a cycle
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_dut.svh"

  localparam real PERIOD = 40.0;

  integer trace;
  integer seed;
  integer cycle;
  integer chain;
  string trace_name;

  initial begin
    if (!$value$plusargs("trace=%s", trace_name)) trace_name = "scan_trace.txt";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("SCAN FAIL cannot write %s", trace_name);
      $finish;
    end
    $fdisplay(trace, "chains %0d cycles %0d seed %0d", CHAINS, CYCLES, seed);

    shift_clock = 1'b0;
    pattern = '0;
    #(PERIOD);

    // New bits go in with the clock low, and the outputs are read just after,
    // so line k shows the chains after k rising edges.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        pattern[chain] = $random(seed);
      end
      #1;
      $fdisplay(trace, "%b %b", pattern, observed);
      #(PERIOD / 2 - 1) shift_clock = 1'b1;
      #(PERIOD / 2) shift_clock = 1'b0;
    end

    $fdisplay(trace, "end %0d", CYCLES);
    $fclose(trace);
    $display("SCAN DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
