`timescale 1ns/1ps

module hds_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  localparam realtime HALF_PERIOD = 20.0;

  bit running;

  // power-up: trst_n falls once, so that the TAP's asynchronous reset acts whatever the start state
  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    trst_n = 1'b1;
    running = 0;
    #1;
    trst_n = 1'b0;
  end

  always begin
    wait (running);
    #(HALF_PERIOD) tck = 1'b1;
    #(HALF_PERIOD) tck = 1'b0;
  end

  // one tck cycle
  task automatic step(input bit mode, input bit data, output bit captured);
    tms = mode;
    tdi = data;
    @(posedge tck);
    captured = tdo;
    @(negedge tck);
  endtask

  task automatic start();
    running = 1;
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic stop();
    @(negedge tck);
    running = 0;
  endtask

  // trst_n is released in a low phase with tms low, so the first rising edge already moves to
  // Run-Test/Idle.
  task automatic pulse_reset(input int periods);
    #(HALF_PERIOD / 3.0);
    trst_n = 1'b0;
    tms = 1'b1;
    repeat (periods) @(negedge tck);
    #(HALF_PERIOD / 4.0);
    tms = 1'b0;
    trst_n = 1'b1;
    @(posedge tck);
    @(negedge tck);
  endtask

  task automatic reset_by_mode();
    bit ignored;
    repeat (5) step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // shift from Shift-xR, with an optional detour through Pause-xR after bit pause_at
  task automatic shift(input int length, input bit [511:0] data, input int pause_at,
                       output bit [511:0] captured);
    bit ignored;
    captured = '0;
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_at, data[i], captured[i]);
      if (i == pause_at && i != length - 1) begin
        step(1'b0, 1'b0, ignored);
        step(1'b0, 1'b0, ignored);
        step(1'b1, 1'b0, ignored);
        step(1'b0, 1'b0, ignored);
      end
    end
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // Capture-xR to Exit1-xR and Update-xR, back to Run-Test/Idle
  task automatic empty_scan(input bit instruction);
    bit ignored;
    step(1'b1, 1'b0, ignored);
    if (instruction)
      step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // A scan starts in the low phase of tck, so tms never changes on a rising edge.
  task automatic ir_scan(input bit [3:0] code, output bit [3:0] captured, input int pause_at = -1);
    bit ignored;
    bit [511:0] bits;
    @(negedge tck);
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    shift(4, 512'(code), pause_at, bits);
    captured = bits[3:0];
  endtask

  task automatic dr_scan(input int length, input bit [511:0] data, output bit [511:0] captured,
                         input int pause_at = -1);
    bit ignored;
    @(negedge tck);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    shift(length, data, pause_at, captured);
  endtask

endmodule
