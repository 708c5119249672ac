// Activity dump of one scope

`timescale 1ns / 1ps

module power_dump;

  string file;
  longint from_ns;

  // Dump the scope and its cells' pins from +power_from_ns to the end of the
  // run. The dump opens late rather than using $dumpoff, because the reader
  // would count the unknown values that $dumpoff writes.
  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%d", from_ns)) begin
        from_ns = 0;
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(2, `POWER_SCOPE);
      $display("power_dump: from %0d ns into %s", from_ns, file);
    end
  end

endmodule
