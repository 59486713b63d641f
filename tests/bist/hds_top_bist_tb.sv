module hds_top_bist_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 1.0;
  localparam realtime TCK_PERIOD = 40.0;
  localparam int MACROS = 34;
  localparam int RESULT_BITS = 307;
  localparam int CLEAR_CYCLES = 2000;
  localparam int RUN_WAIT = 100;
  localparam int POLLS = 5;

  localparam logic [3:0] MBIST_RUN = 4'h8;
  localparam logic [3:0] MBIST_RESULT = 4'h9;
  localparam logic [31:0] IDCODE_VALUE = 32'h1000_4001;

  // macros 7n+0 and 7n+3 to 7n+6 of partition n are 256x128, its header pair and the top's six are not
  localparam logic [MACROS-1:0] WIDE_MACROS = {6'b000000, {4{7'b1111001}}};

  `include "hds_top_ports.svh"

  hds_top dut (.*);

  int misses;
  int polls;
  logic [7:0] faulty_word;
  bit faulty;
  logic [RESULT_BITS-1:0] result;
  logic [31:0] identification;
  logic [MACROS-1:0] failing;

  logic [4:0] readies;

  assign readies = {rx0_tready, rx1_tready, rx2_tready, rx3_tready, cfg_in_tready};

  always #(PERIOD / 2) clk = ~clk;

  // tck runs free, tms and tdi change on its falling edge and tdo is taken on its rising edge
  always #(TCK_PERIOD / 2) tck = ~tck;

  task automatic tap_step(input logic mode, input logic data, output logic seen);
    tms = mode;
    tdi = data;
    @(posedge tck);
    seen = tdo;
    @(negedge tck);
  endtask

  task automatic tap_idle(input int periods);
    logic seen;
    repeat (periods)
      tap_step(1'b0, 1'b0, seen);
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic load_instruction(input logic [3:0] code);
    logic seen;
    tap_step(1'b1, 1'b0, seen);
    tap_step(1'b1, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
    for (int i = 0; i < 4; i++)
      tap_step(i == 3, code[i], seen);
    tap_step(1'b1, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
  endtask

  task automatic scan_data(input int length, input logic [RESULT_BITS-1:0] data,
                           output logic [RESULT_BITS-1:0] captured);
    logic seen;
    captured = '0;
    tap_step(1'b1, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
    for (int i = 0; i < length; i++)
      tap_step(i == length - 1, data[i], captured[i]);
    tap_step(1'b1, 1'b0, seen);
    tap_step(1'b0, 1'b0, seen);
  endtask

  initial begin
    logic [RESULT_BITS-1:0] captured;
    logic expected_fail;
    logic [7:0] expected_addr;
    int ready_cycles;

    misses = 0;
    faulty = $value$plusargs("faulty_word=%h", faulty_word);

    // idle inputs, functional mode
    clk = 1'b0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    drive_idle(1'b1);

    // reset of both domains, then the clears
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    ready_cycles = 0;
    while (readies !== '1 && ready_cycles < CLEAR_CYCLES) begin
      @(negedge clk);
      ready_cycles++;
    end
    if (readies !== '1) begin
      misses++;
      $error("bist: READY outputs did not rise within %0d cycles of reset", CLEAR_CYCLES);
    end

    // identification register after a TAP reset by tms
    @(negedge tck);
    for (int i = 0; i < 5; i++)
      tap_step(1'b1, 1'b0, captured[0]);
    tap_step(1'b0, 1'b0, captured[0]);
    scan_data(32, '0, captured);
    identification = captured[31:0];
    if (identification !== IDCODE_VALUE) begin
      misses++;
      $error("bist: IDCODE reads %h, expected %h", identification, IDCODE_VALUE);
    end

    // run request
    load_instruction(MBIST_RUN);
    scan_data(1, 1, captured);
    tap_idle(RUN_WAIT);

    // results, read again until done is set
    load_instruction(MBIST_RESULT);
    polls = 0;
    do begin
      scan_data(RESULT_BITS, '0, result);
      polls++;
    end while (result[0] !== 1'b1 && polls < POLLS);

    if ($isunknown(result)) begin
      misses++;
      $error("bist: the result register holds unknown bits");
    end
    if (result[0] !== 1'b1) begin
      misses++;
      $error("bist: done is %b after %0d reads", result[0], polls);
    end
    for (int m = 0; m < MACROS; m++) begin
      failing[m] = result[1 + 9*m];
      expected_fail = faulty && WIDE_MACROS[m];
      expected_addr = expected_fail ? faulty_word : 8'h00;
      if (result[1 + 9*m] !== expected_fail || result[2 + 9*m +: 8] !== expected_addr) begin
        misses++;
        $error("bist: macro %0d reads fail %b at address %h, expected fail %b at %h", m, result[1 + 9*m],
               result[2 + 9*m +: 8], expected_fail, expected_addr);
      end
    end

    $display("bist hds_top%s: IDCODE %h, done %b after %0d reads, failing macros %b, %0d misses: %s",
             faulty ? $sformatf(" with word %h faulty in every 256x128 macro", faulty_word) : "", identification,
             result[0], polls, failing, misses, misses == 0 ? "PASS" : "FAIL");
    if (misses != 0)
      $error("bist hds_top: %0d misses", misses);
    $finish;
  end

endmodule
