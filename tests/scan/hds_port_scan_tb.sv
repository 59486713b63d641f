module hds_port_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;

  `include "hds_port_ports.svh"

  hds_port dut (.*);

  `include "scan_checks.svh"

  function automatic void drive_clock(input logic level);
    clk = level;
  endfunction

  initial begin
    run_scan("hds_port");
    $finish;
  end

endmodule
