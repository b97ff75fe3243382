// Value changes of the design's own nets from +dump_from_ns to +dump_to_ns
`timescale 1ns / 1ps

module glitch_dump;

  string path;
  real   from_ns;
  real   to_ns;

  // Registering the nets slows the run even while recording is off, so it
  // waits for the window.
  initial begin
    if (!$value$plusargs("dump_vcd=%s", path) || !$value$plusargs("dump_from_ns=%f", from_ns)
        || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $fatal(1, "glitch_dump needs +dump_vcd=FILE +dump_from_ns=T +dump_to_ns=T with T rising");
    end
    $dumpfile(path);
    #(from_ns) $dumpvars(1, savory_edc_tb.dut);
    #(to_ns - from_ns) $dumpoff;
    $dumpflush;
  end

endmodule
