`include "port_trace_ports.svh"

module port_trace;

  timeunit 1ns;
  timeprecision 1ps;

  integer trace;
  string  name;

  initial begin
    if (!$value$plusargs("port_trace=%s", name)) $fatal(1, "port_trace: no +port_trace=FILE");
    trace = $fopen(name, "w");
    if (trace == 0) $fatal(1, "port_trace: cannot write %s", name);
    $fdisplay(trace, `PORT_TRACE_HEADER);
  end

  // the postponed region sees every port settled after the edge
  always @(posedge tracker_tb.clk) $fstrobe(trace, `PORT_TRACE_FORMAT, $realtime, `PORT_TRACE_VALUES);

  final $fclose(trace);

endmodule
