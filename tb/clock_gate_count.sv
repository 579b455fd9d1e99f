// ASAP7 clock gate that counts the clock edges it receives and passes.
module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  // GATE
  logic enable_latched;

  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;

  // COUNTS
  longint edges  = 0;
  longint passed = 0;

  always @(posedge CLK) begin
    if (CLK === 1'b1) begin
      edges++;
      if (enable_latched === 1'b1) passed++;
    end
  end

  // REPORT
  // A bench run must end on its BENCH PASS line, so with +gate_counts=FILE the lines are appended
  // to that file instead of the log. Every instance empties the file at time 0, so that the run
  // itself makes it: appending to a file from outside the run made the simulator print a note,
  // which once landed after BENCH PASS and failed the run.
  string path;
  int    file;

  initial begin
    if ($value$plusargs("gate_counts=%s", path)) begin
      file = $fopen(path, "w");
      $fclose(file);
    end
  end

  final begin
    if ($value$plusargs("gate_counts=%s", path)) begin
      file = $fopen(path, "a");
      $fdisplay(file, "GATE %m %0d %0d", passed, edges);
      $fclose(file);
    end else begin
      $display("GATE %m %0d %0d", passed, edges);
    end
  end

endmodule
