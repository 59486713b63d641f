  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 400;

  // the specification's bound from rst_n falling to quiet ports
  localparam int RESET_LATENCY = 8;

  int unknown_cycles [CONTROLS];
  int high_cycles [CONTROLS];
  int first_miss [CONTROLS];
  int edges;
  int checked;

  always @(posedge clk)
    edges++;

  always @(negedge clk) begin
    if (edges >= RESET_LATENCY) begin
      checked++;
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i]))
          unknown_cycles[i]++;
        else if (rst_n === 1'b0 && i < QUIET && controls[i] !== 1'b0)
          high_cycles[i]++;
        else
          continue;
        if (first_miss[i] < 0)
          first_miss[i] = edges;
      end
    end
  end

  task automatic run_reset(input string level);
    string missed;
    int misses;

    edges = 0;
    checked = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      unknown_cycles[i] = 0;
      high_cycles[i] = 0;
      first_miss[i] = -1;
    end

    // idle inputs, functional mode, reset from the start
    clk = 1'b0;
    rst_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    drive_idle(1'b1);

    repeat (RESET_CYCLES) @(negedge clk);
    release_reset();
    repeat (RUN_CYCLES) @(negedge clk);

    misses = 0;
    missed = "";
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0 || high_cycles[i] != 0) begin
        misses++;
        missed = {missed, " ", names[i]};
        $error("reset: %s is unknown on %0d cycles and high in reset on %0d, first at cycle %0d", names[i],
               unknown_cycles[i], high_cycles[i], first_miss[i]);
      end
    end

    $display("reset %s: %0d control outputs checked on %0d cycles from cycle %0d of reset, %0d missed%s: %s", level,
             CONTROLS, checked, RESET_LATENCY, misses, missed, misses == 0 ? "PASS" : "FAIL");
  endtask
