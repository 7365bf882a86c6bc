// Workload run with an activity dump
`timescale 1ns/1ps

module idle_power_top;

  // Bench
  ofdm_ilv_tb bench ();

  // Dump of the block and its cells' pins
  // Every 10 us a checkpoint of all values lets a window late in the run start without replaying the whole dump.
  string dump_file = "activity.vcd";

  initial begin
    void'($value$plusargs("dump=%s", dump_file));
    $dumpfile(dump_file);
    $dumpvars(2, bench.dut);
    forever begin
      #10000;
      $dumpall;
    end
  end

endmodule
