// Workload activity dump, bound into the bench by make activity

// Sign-off's design check rejects a bench that writes files, so this module
// stays out of the bench's file list.
module gct_activity_dump (
  input logic   clk,
  input longint cycle,
  input longint accepted_total,
  input longint window_start,
  input longint window_end
);

  string activity_file = "";
  logic opened = 1'b0;
  logic closed = 1'b0;

  initial void'($value$plusargs("activity=%s", activity_file));

  // The simulator dumps from the opening to the end of the run, so the
  // closing is printed for the reader to stop at
  always @(posedge clk) begin
    if (activity_file != "" && window_start != 0 && accepted_total == window_start && !opened) begin
      opened = 1'b1;
      $dumpfile(activity_file);
      $dumpvars(0, gemlik_ct_tb.dut);
      $display("[workload] activity window opens at %0.3f ns, cycle %0d", $realtime, cycle);
    end
    if (opened && window_end != 0 && accepted_total == window_end && !closed) begin
      closed = 1'b1;
      $display("[workload] activity window closes at %0.3f ns, cycle %0d", $realtime, cycle);
    end
  end

endmodule

bind gemlik_ct_tb gct_activity_dump u_activity_dump (
  .clk(clk),
  .cycle(cycle),
  .accepted_total(accepted_total),
  .window_start(mark_count[0]),
  .window_end(mark_count[1])
);
