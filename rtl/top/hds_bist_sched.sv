module hds_bist_sched (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         run_toggle,
  input  logic         tap_done,
  output logic         start,
  input  logic [3:0]   port_busy,
  input  logic [3:0]   port_done,
  input  logic [27:0]  port_fail,
  input  logic [223:0] port_fail_addr,
  input  logic         top_busy,
  input  logic         top_done,
  input  logic [5:0]   top_fail,
  input  logic [47:0]  top_fail_addr,
  output logic         busy,
  output logic         done,
  output logic [305:0] result
);

  logic         request_synchronized;
  logic         request_previous;
  logic [4:0]   unit_busy;
  logic [4:0]   unit_done;
  logic [4:0]   unit_started;
  logic         all_finished;
  logic [305:0] gathered;
  logic [3:0]   port_busy_registered;
  logic [3:0]   port_done_registered;
  logic         tap_done_low;

  // run request from the tck domain
  hds_sync #(
    .WIDTH(1)
  ) u_run_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (run_toggle),
    .sync_out (request_synchronized)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_previous <= 1'b0;
      start <= 1'b0;
    end else begin
      request_previous <= request_synchronized;
      start <= request_synchronized && !request_previous;
    end
  end

  // completion of every unit
  // The partitions' flags take one more register here, since the farthest partition is a strip length away.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_busy_registered <= 4'd0;
      port_done_registered <= 4'd0;
    end else begin
      port_busy_registered <= port_busy;
      port_done_registered <= port_done;
    end
  end

  assign unit_busy = {top_busy, port_busy_registered};
  assign unit_done = {top_done, port_done_registered};

  // a unit counts as finished only after its busy was seen in this run, because
  // the done of the previous run lingers behind the partition pin registers
  assign all_finished = (&unit_started) && (&unit_done) && !(|unit_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      unit_started <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      unit_started <= '0;
    end else if (busy) begin
      unit_started <= unit_started | unit_busy;
      if (all_finished) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // results by macro
  always_comb begin
    for (int index = 0; index < 28; index++)
      gathered[9*index +: 9] = {port_fail_addr[8*index +: 8], port_fail[index]};
    for (int index = 0; index < 6; index++)
      gathered[9*(28+index) +: 9] = {top_fail_addr[8*index +: 8], top_fail[index]};
  end

  // done as the TAP sees it, inverted and cleared with done, so that it reads low only from a later sample
  hds_sync #(
    .WIDTH(1)
  ) u_tap_done_sync (
    .clk      (clk),
    .rst_n    (rst_n && !start),
    .async_in (!tap_done),
    .sync_out (tap_done_low)
  );

  // The results are cleared only once the TAP has seen done low, because a Capture-DR takes them
  // whenever its synchronized done is 1.
  always_ff @(posedge clk) begin
    if (busy && all_finished)
      result <= gathered;
    else if (!done && tap_done_low)
      result <= '0;
  end

endmodule
