module hds_port_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1.0;

  `include "hds_port_ports.svh"

  hds_port dut (.*);

  // the first QUIET control outputs must be low in reset, the LAST output only known
  localparam int QUIET = 16;
  localparam int CONTROLS = 17;

  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{"rx_tready", "wr_awvalid", "wr_wvalid", "wr_bready", "cpl_valid", "cfg_req_ready",
                              "cfg_rsp_valid", "bist_busy", "bist_done", "bist_fail[0]", "bist_fail[1]",
                              "bist_fail[2]", "bist_fail[3]", "bist_fail[4]", "bist_fail[5]", "bist_fail[6]",
                              "wr_wlast"};

  assign controls = {wr_wlast, bist_fail, bist_done, bist_busy, cfg_rsp_valid, cfg_req_ready, cpl_valid, wr_bready,
                     wr_wvalid, wr_awvalid, rx_tready};

  always #(PERIOD / 2) clk = ~clk;

  `include "reset_checks.svh"

  function automatic void release_reset();
    rst_n = 1'b1;
  endfunction

  initial begin
    run_reset("hds_port");
    $finish;
  end

endmodule
