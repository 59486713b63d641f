module hds_top_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 72;

  `include "hds_top_ports.svh"

  hds_top dut (.*);

  `include "scan_checks.svh"

  // scan_clk shifts and clk captures, both low between pulses
  function automatic void drive_clock(input logic level);
    if (!level) begin
      scan_clk = 1'b0;
      clk = 1'b0;
    end else if (scan_en)
      scan_clk = 1'b1;
    else
      clk = 1'b1;
  endfunction

  initial begin
    run_scan("hds_top");
    $finish;
  end

endmodule
