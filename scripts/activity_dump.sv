module activity_dump;

  bdm_tb bench ();

  string file;
  string stop;
  longint stop_ns;

  // the simulator's SAIF counts from time 0 to the end of the run, so each run stops at one edge of
  // the window, and the window's activity is the difference of two runs
  initial begin
    if (!$value$plusargs("activity=%s", file)) $fatal(1, "no +activity=FILE");
    if (!$value$plusargs("stop=%s", stop)) $fatal(1, "no +stop=NS, +stop=mbist_start or +stop=mbist_end");
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    if (stop == "mbist_start") begin
      @(posedge bench.dut.u_mbist_ctrl.busy);
    end else if (stop == "mbist_end") begin
      @(posedge bench.dut.u_mbist_ctrl.busy);
      @(negedge bench.dut.u_mbist_ctrl.busy);
    end else if ($sscanf(stop, "%d", stop_ns) == 1) begin
      #(stop_ns * 1ns);
    end else begin
      $fatal(1, "unknown +stop=%s", stop);
    end
    $display("ACTIVITY stop at %0t", $realtime);
    $finish;
  end

endmodule
