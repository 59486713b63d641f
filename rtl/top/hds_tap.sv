module hds_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         run_toggle,
  input  logic         done,
  output logic         done_synchronized,
  input  logic [305:0] result
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  localparam logic [3:0] IDCODE       = 4'h1;
  localparam logic [3:0] MBIST_RUN    = 4'h8;
  localparam logic [3:0] MBIST_RESULT = 4'h9;

  localparam logic [31:0] IDCODE_VALUE = 32'h1000_4001;

  logic [3:0]   state;
  logic [3:0]   next_state;
  logic [3:0]   instruction;
  logic [3:0]   instruction_shift;
  logic [306:0] data_shift;
  logic         data_bit;
  logic         run_request;
  logic         done_held;
  logic         selected_tdo;

  // controller state diagram of IEEE 1149.1 (Standard Test Access Port and Boundary-Scan Architecture)
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      default:          next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  // update stages act on the falling edge of tck
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // done flag from the clk domain
  hds_sync #(
    .WIDTH(1),
    .ASYNC_RESET(1'b1)
  ) u_done_sync (
    .clk      (tck),
    .rst_n    (trst_n),
    .async_in (done),
    .sync_out (done_synchronized)
  );

  // Done counts at Capture-DR only after two rising edges in a row. A done sampled on one edge alone may not
  // yet have reached the scheduler, which clears the results once the returned flag reads low.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      done_held <= 1'b0;
    else
      done_held <= done_synchronized;
  end

  // identification and result register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      if (instruction == MBIST_RESULT)
        data_shift <= (done_synchronized && done_held) ? {result, 1'b1} : '0;
      else
        data_shift <= {275'd0, IDCODE_VALUE};
    end else if (state == SHIFT_DR) begin
      data_shift <= {tdi, data_shift[306:1]};
      if (instruction == IDCODE)
        data_shift[31] <= tdi;
    end
  end

  // one-bit register of BYPASS and MBIST_RUN
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR)
      data_bit <= 1'b0;
    else if (state == SHIFT_DR)
      data_bit <= tdi;
  end

  // run request as a pulse of one tck period, because a level toggle would flip
  // on an asynchronous trst_n and start an unwanted run in the clk domain
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      run_request <= 1'b0;
    else
      run_request <= (state == UPDATE_DR) && (instruction == MBIST_RUN) && data_bit;
  end

  assign run_toggle = run_request;

  // test data output, changed on the falling edge of tck
  always_comb begin
    if (state == SHIFT_IR)
      selected_tdo = instruction_shift[0];
    else if (state != SHIFT_DR)
      selected_tdo = 1'b0;
    else if ((instruction == IDCODE) || (instruction == MBIST_RESULT))
      selected_tdo = data_shift[0];
    else
      selected_tdo = data_bit;
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else
      tdo <= selected_tdo;
  end

endmodule
