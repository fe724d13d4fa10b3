`timescale 1ns/1ps

module scan_bench;

  parameter int CHAINS = 2;
  parameter int CYCLES = 100;
  parameter string STIMULUS = "stimulus.txt";
  parameter string SAMPLES = "samples.txt";

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int samples;

  scan_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 10 ns shift clock on both clock pins
  always #5 clock = ~clock;

  // The chains are sampled and the next bit is applied at the falling edge, so bit n is shifted in at rising
  // edge n + 1 and a chain of length L shows it at the falling edge n + L.
  initial begin
    $readmemb(STIMULUS, pattern);
    samples = $fopen(SAMPLES, "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      $fdisplay(samples, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(samples);
    $display("scan_bench: %0d cycles shifted", CYCLES);
    $finish;
  end

  initial begin
    #(10 * CYCLES + 1000);
    $display("scan_bench: time-out");
    $finish;
  end

endmodule
