// ============================================================================
// slice_activity.sv
// Activity dump of the slice over the read-hit stream
// ============================================================================

// Bound into the slice testbench, which stays as it is. The workload run
// clears the bench's answer list where its measured stream of read hits
// starts, after the warm-up misses, so the dump starts at that clock edge and
// runs to the end of the run. Depth 3 takes the pins of every cell of the
// top and of the four banks, which the timer matches by name.

`timescale 1ns / 1ps

module slice_activity;

  import llc_tb_model::*;

  string dump_file;
  int    answers_before = 0;
  bit    dumping = 1'b0;

  initial
    if (!$value$plusargs("activity_file=%s", dump_file))
      $fatal(1, "slice_activity: no +activity_file given");

  always @(posedge llc_tb.clk) begin
    if (!dumping && answers_before > 0 && answers.size() == 0) begin
      dumping = 1'b1;
      $display("slice_activity: dump from %0.3f ns", $realtime);
      $dumpfile(dump_file);
      $dumpvars(3, llc_tb.dut);
    end
    answers_before = answers.size();
  end

  final
    if (!dumping)
      $display("slice_activity: the measured stream never started, nothing dumped");

endmodule

bind llc_tb slice_activity u_slice_activity ();
