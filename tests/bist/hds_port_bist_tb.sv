module hds_port_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1.0;
  localparam int MACROS = 7;
  localparam int CLEAR_CYCLES = 1000;
  localparam int BIST_CYCLES = 4000;

  // context and the four payload macros are 256x128, the header pair 64x256
  localparam logic [MACROS-1:0] WIDE_MACROS = 7'b1111001;

  `include "hds_port_ports.svh"

  hds_port dut (.*);

  int misses;
  int cycles;
  logic [7:0] faulty_word;
  bit faulty;
  logic [MACROS-1:0] expected_fail;
  logic [8*MACROS-1:0] expected_addr;

  always #(PERIOD / 2) clk = ~clk;

  // READY outputs stay low while the engines own the macros
  always @(negedge clk) begin
    if (bist_busy === 1'b1 && (rx_tready !== 1'b0 || cfg_req_ready !== 1'b0)) begin
      misses++;
      $error("bist: READY is not low during the run (rx_tready %b, cfg_req_ready %b)", rx_tready, cfg_req_ready);
    end
  end

  initial begin
    misses = 0;
    faulty = $value$plusargs("faulty_word=%h", faulty_word);
    for (int m = 0; m < MACROS; m++) begin
      expected_fail[m] = faulty && WIDE_MACROS[m];
      expected_addr[8*m +: 8] = expected_fail[m] ? faulty_word : 8'h00;
    end

    // idle inputs, functional mode
    clk = 1'b0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    drive_idle(1'b1);

    // reset, then the context clear
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    cycles = 0;
    while (rx_tready !== 1'b1 && cycles < CLEAR_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (rx_tready !== 1'b1) begin
      misses++;
      $error("bist: rx_tready did not rise within %0d cycles of reset", CLEAR_CYCLES);
    end

    // one start pulse
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    cycles = 1;
    while (bist_done !== 1'b1 && cycles < BIST_CYCLES) begin
      @(negedge clk);
      cycles++;
    end

    if (bist_done !== 1'b1) begin
      misses++;
      $error("bist: done did not rise within %0d cycles of the start", BIST_CYCLES);
    end
    if (bist_busy !== 1'b0) begin
      misses++;
      $error("bist: busy is %b with done", bist_busy);
    end
    for (int m = 0; m < MACROS; m++) begin
      if (bist_fail[m] !== expected_fail[m] || bist_fail_addr[8*m +: 8] !== expected_addr[8*m +: 8]) begin
        misses++;
        $error("bist: macro %0d reads fail %b at address %h, expected fail %b at %h", m, bist_fail[m],
               bist_fail_addr[8*m +: 8], expected_fail[m], expected_addr[8*m +: 8]);
      end
    end

    $display("bist hds_port%s: done %b after %0d cycles, fail %b, first failing addresses %h, %0d misses: %s",
             faulty ? $sformatf(" with word %h faulty in every 256x128 macro", faulty_word) : "", bist_done, cycles,
             bist_fail, bist_fail_addr, misses, misses == 0 ? "PASS" : "FAIL");
    if (misses != 0)
      $error("bist hds_port: %0d misses", misses);
    $finish;
  end

endmodule
