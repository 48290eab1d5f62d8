// Port activity of the workload, for the layout trials' power test (tools/trials.mk)
// Bound into the bench from outside, so the locked bench stays as it is. It dumps the ports and
// the top-level nets of the block, one scope deep, into the file given by +port_vcd=FILE.
module workload_ports;
  string file;
  initial begin
    if (!$value$plusargs("port_vcd=%s", file)) $fatal(1, "workload_ports: no +port_vcd=FILE");
    $dumpfile(file);
    $dumpvars(1, radome_tb.dut);
  end
endmodule

bind radome_tb workload_ports u_workload_ports();
