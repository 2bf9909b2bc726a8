// Shifts a bit pattern through the sixteen scan chains of a gate netlist and records scan_out after each clock edge.
`timescale 1ns/1ps
module scan_shift_tb;

  reg          clk = 1'b0;
  reg          lite_clk = 1'b0;
  reg  [15:0]  scan_in = 16'h0000;
  wire [15:0]  scan_out;

  reg  [15:0]  pattern [0:65535];
  reg  [1023:0] pattern_file;
  reg  [1023:0] record_file;
  integer      cycles;
  integer      cycle;
  integer      record;

  // Functional inputs float, so that any path from them into a chain shows as X at scan_out.
  mre dut (
    .clk      (clk),
    .lite_clk (lite_clk),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // SHIFT CLOCKS
  // Both at 100 MHz with rising edges together, as in the shift mode's constraints.
  always #5 clk = ~clk;
  always #5 lite_clk = ~lite_clk;

  // PATTERN IN, SCAN_OUT RECORDED
  // Line k of the record is scan_out after k rising edges; pattern line k is shifted in at edge k + 1.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("record=%s", record_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN-TB ERROR: needs +pattern=FILE +record=FILE +cycles=N");
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    record = $fopen(record_file, "w");
    #2;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      $fdisplay(record, "%b", scan_out);
      scan_in = pattern[cycle];
      #10;
    end
    $fdisplay(record, "%b", scan_out);
    $fclose(record);
    $display("SCAN-TB DONE %0d cycles", cycles);
    $finish;
  end

endmodule
