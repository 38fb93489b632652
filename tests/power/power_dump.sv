// Activity dump of the bench's idle and sustained windows

`timescale 1ns/1ps

module power_dump;

  imd3cal_tb bench ();

  real idle_start;
  real idle_end;
  real busy_start;
  real busy_end;
  string file;

  // Dump the nets of the top and of every bank, not the cells' insides
  task automatic dump_nets();
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_bank0);
    $dumpvars(1, bench.dut.u_bank1);
    $dumpvars(1, bench.dut.u_bank2);
    $dumpvars(1, bench.dut.u_bank3);
    $dumpvars(1, bench.dut.u_bank4);
    $dumpvars(1, bench.dut.u_bank5);
  endtask

  initial begin
    if (!$value$plusargs("dump_file=%s", file) || !$value$plusargs("idle_start_ns=%f", idle_start)
        || !$value$plusargs("idle_end_ns=%f", idle_end) || !$value$plusargs("busy_start_ns=%f", busy_start)
        || !$value$plusargs("busy_end_ns=%f", busy_end)) begin
      $display("power dump: FAIL, the window plusargs are not all given");
      $finish;
    end
    if (!(idle_start < idle_end && idle_end <= busy_start && busy_start < busy_end)) begin
      $display("power dump: FAIL, windows out of order");
      $finish;
    end
    $dumpfile(file);

    // Dump the idle window, pause, then dump the sustained window
    #(idle_start);
    dump_nets();
    $display("power dump: idle window from %0.3f ns", $realtime);
    #(idle_end - idle_start);
    $dumpoff;
    $display("power dump: idle window ends at %0.3f ns", $realtime);
    #(busy_start - idle_end);
    $dumpon;
    $display("power dump: sustained window from %0.3f ns", $realtime);
    #(busy_end - busy_start);
    $dumpoff;
    $dumpflush;
    $display("power dump: sustained window ends at %0.3f ns", $realtime);
  end

endmodule
