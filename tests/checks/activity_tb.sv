// Activity dump around the main bench's workload run

module prm_activity_tb;

  prm_tb bench ();

  // The dump covers the load window and the stage turnaround and pauses in between, so that
  // the file stays small. Each window is cut out of it afterwards.
  string path;

  initial begin
    if (!$value$plusargs("activity_vcd=%s", path)) begin
      $display("ACTIVITY FAIL: no +activity_vcd=FILE given");
      $finish;
    end
    wait (bench.load_start_ns > 0.0);
    $dumpfile(path);
    $dumpvars(1, bench.dut);
    wait (bench.load_end_ns > 0.0);
    $dumpoff;
    wait (bench.idle_start_ns > 0.0);
    $dumpon;
    wait (bench.idle_end_ns > 0.0);
    $dumpoff;
  end

endmodule
