// Activity dump of the top-level testbench

`timescale 1ns/1ps

module power_dump;

  string file;
  real   from_ns;
  real   to_ns;

  // Dump the window that the plusargs give, then stop, because only its activity is read.
  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $display("power: dump_file needs dump_from_ns and dump_to_ns");
        $finish;
      end
      #(from_ns);
      $display("power: dumping from %0.1f ns", $realtime);
      $dumpfile(file);
      $dumpvars(0, desman_lmu_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power: dump ends at %0.1f ns", $realtime);
      $finish;
    end
  end

endmodule

// The bench stays the top module, since Verilator cannot build it as an instance.
bind desman_lmu_tb power_dump u_power_dump ();
