module hds_top_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1.0;
  localparam realtime TCK_PERIOD = 40.0;

  `include "hds_top_ports.svh"

  hds_top dut (.*);

  // the first QUIET control outputs must be low in reset, the LAST outputs only known
  localparam int QUIET = 22;
  localparam int CONTROLS = 28;

  logic [CONTROLS-1:0] controls;
  string names [CONTROLS] = '{"rx0_tready", "rx1_tready", "rx2_tready", "rx3_tready",
                              "wr0_awvalid", "wr1_awvalid", "wr2_awvalid", "wr3_awvalid",
                              "wr0_wvalid", "wr1_wvalid", "wr2_wvalid", "wr3_wvalid",
                              "wr0_bready", "wr1_bready", "wr2_bready", "wr3_bready",
                              "cq_awvalid", "cq_wvalid", "cq_bready", "cfg_in_tready", "cfg_out_tvalid", "tdo",
                              "wr0_wlast", "wr1_wlast", "wr2_wlast", "wr3_wlast", "cq_wlast", "cfg_out_tlast"};

  assign controls = {cfg_out_tlast, cq_wlast, wr3_wlast, wr2_wlast, wr1_wlast, wr0_wlast,
                     tdo, cfg_out_tvalid, cfg_in_tready, cq_bready, cq_wvalid, cq_awvalid,
                     wr3_bready, wr2_bready, wr1_bready, wr0_bready,
                     wr3_wvalid, wr2_wvalid, wr1_wvalid, wr0_wvalid,
                     wr3_awvalid, wr2_awvalid, wr1_awvalid, wr0_awvalid,
                     rx3_tready, rx2_tready, rx1_tready, rx0_tready};

  always #(PERIOD / 2) clk = ~clk;

  always #(TCK_PERIOD / 2) tck = ~tck;

  `include "reset_checks.svh"

  // the TAP leaves reset with the core
  function automatic void release_reset();
    rst_n = 1'b1;
    trst_n = 1'b1;
  endfunction

  initial begin
    run_reset("hds_top");
    $finish;
  end

endmodule
