`timescale 1ns/1ps

module hds_tb;

  localparam int PORTS = 4;
  localparam int COMPLETION = 4;

  // tracker figures of the rate bounds
  localparam int BURSTS = 40;
  localparam int TRACKER_CYCLES = 283;

  localparam bit [3:0] IR_IDCODE = 4'h1;
  localparam bit [3:0] IR_MBIST_RUN = 4'h8;
  localparam bit [3:0] IR_MBIST_RESULT = 4'h9;
  localparam bit [3:0] IR_BYPASS = 4'hF;
  localparam bit [31:0] IDCODE_VALUE = 32'h1000_4001;

  // reset pipeline, context and pointer clear, ready registers
  localparam int READY_CYCLES = 8 + 256 + 4;
  localparam int CLEAR_CYCLES = 256;

  // Every branch leaves reset in the same cycle, so the first ready after a release is exact: the synchronizer
  // and the pipeline take 4 cycles, the clear 256, and the ready registers 2 in a partition and 1 at the top.
  localparam int RX_READY_FIRST = 4 + CLEAR_CYCLES + 2;
  localparam int CFG_READY_FIRST = 4 + CLEAR_CYCLES + 1;

  // w0 and up r0 w1 over 256 words, and the first read of up r1 w0
  localparam int RESTART_CYCLES = 256 + 2 * 256 + 1;

  typedef struct packed {
    bit        write;
    bit [2:0]  target;
    bit [11:0] address;
    bit [15:0] tag;
    bit [63:0] data;
    bit [3:0]  beats;
    bit        check;
    bit [31:0] serial;
  } request_t;

  typedef struct packed {
    bit [63:0] header;
    bit [63:0] data;
    bit        check;
    bit [31:0] serial;
    bit        command;
    bit [1:0]  port;
    bit [7:0]  queue;
  } expect_t;

  // clock and reset
  real         period_ns;
  logic        clk;
  logic        rst_n;

  // ingress streams
  logic [255:0] rx_tdata [PORTS];
  logic [31:0]  rx_tkeep [PORTS];
  logic         rx_tlast [PORTS];
  logic         rx_tvalid [PORTS];
  logic         rx_tready [PORTS];
  logic [7:0]   rx_tuser_queue [PORTS];
  logic [7:0]   rx_tuser_hdr_len [PORTS];

  // write ports
  logic         wr_awvalid [PORTS];
  logic         wr_awready [PORTS];
  logic [47:0]  wr_awaddr [PORTS];
  logic [7:0]   wr_awlen [PORTS];
  logic         wr_wvalid [PORTS];
  logic         wr_wready [PORTS];
  logic [255:0] wr_wdata [PORTS];
  logic [31:0]  wr_wstrb [PORTS];
  logic         wr_wlast [PORTS];
  logic         wr_bvalid [PORTS];
  logic         wr_bready [PORTS];
  logic [1:0]   wr_bresp [PORTS];

  // completion port
  logic         cq_awvalid;
  logic         cq_awready;
  logic [47:0]  cq_awaddr;
  logic         cq_wvalid;
  logic         cq_wready;
  logic [511:0] cq_wdata;
  logic [63:0]  cq_wstrb;
  logic         cq_wlast;
  logic         cq_bvalid;
  logic         cq_bready;
  logic [1:0]   cq_bresp;

  // configuration streams
  logic [63:0]  cfg_in_tdata;
  logic         cfg_in_tvalid;
  logic         cfg_in_tready;
  logic         cfg_in_tlast;
  logic [63:0]  cfg_out_tdata;
  logic         cfg_out_tvalid;
  logic         cfg_out_tready;
  logic         cfg_out_tlast;

  // test access and scan
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         trst_n;
  logic         scan_clk;
  logic         scan_en;
  logic         scan_mode;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  hds_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .rx0_tdata          (rx_tdata[0]),
    .rx0_tkeep          (rx_tkeep[0]),
    .rx0_tlast          (rx_tlast[0]),
    .rx0_tvalid         (rx_tvalid[0]),
    .rx0_tready         (rx_tready[0]),
    .rx0_tuser_queue    (rx_tuser_queue[0]),
    .rx0_tuser_hdr_len  (rx_tuser_hdr_len[0]),
    .rx1_tdata          (rx_tdata[1]),
    .rx1_tkeep          (rx_tkeep[1]),
    .rx1_tlast          (rx_tlast[1]),
    .rx1_tvalid         (rx_tvalid[1]),
    .rx1_tready         (rx_tready[1]),
    .rx1_tuser_queue    (rx_tuser_queue[1]),
    .rx1_tuser_hdr_len  (rx_tuser_hdr_len[1]),
    .rx2_tdata          (rx_tdata[2]),
    .rx2_tkeep          (rx_tkeep[2]),
    .rx2_tlast          (rx_tlast[2]),
    .rx2_tvalid         (rx_tvalid[2]),
    .rx2_tready         (rx_tready[2]),
    .rx2_tuser_queue    (rx_tuser_queue[2]),
    .rx2_tuser_hdr_len  (rx_tuser_hdr_len[2]),
    .rx3_tdata          (rx_tdata[3]),
    .rx3_tkeep          (rx_tkeep[3]),
    .rx3_tlast          (rx_tlast[3]),
    .rx3_tvalid         (rx_tvalid[3]),
    .rx3_tready         (rx_tready[3]),
    .rx3_tuser_queue    (rx_tuser_queue[3]),
    .rx3_tuser_hdr_len  (rx_tuser_hdr_len[3]),
    .wr0_awvalid        (wr_awvalid[0]),
    .wr0_awready        (wr_awready[0]),
    .wr0_awaddr         (wr_awaddr[0]),
    .wr0_awlen          (wr_awlen[0]),
    .wr0_wvalid         (wr_wvalid[0]),
    .wr0_wready         (wr_wready[0]),
    .wr0_wdata          (wr_wdata[0]),
    .wr0_wstrb          (wr_wstrb[0]),
    .wr0_wlast          (wr_wlast[0]),
    .wr0_bvalid         (wr_bvalid[0]),
    .wr0_bready         (wr_bready[0]),
    .wr0_bresp          (wr_bresp[0]),
    .wr1_awvalid        (wr_awvalid[1]),
    .wr1_awready        (wr_awready[1]),
    .wr1_awaddr         (wr_awaddr[1]),
    .wr1_awlen          (wr_awlen[1]),
    .wr1_wvalid         (wr_wvalid[1]),
    .wr1_wready         (wr_wready[1]),
    .wr1_wdata          (wr_wdata[1]),
    .wr1_wstrb          (wr_wstrb[1]),
    .wr1_wlast          (wr_wlast[1]),
    .wr1_bvalid         (wr_bvalid[1]),
    .wr1_bready         (wr_bready[1]),
    .wr1_bresp          (wr_bresp[1]),
    .wr2_awvalid        (wr_awvalid[2]),
    .wr2_awready        (wr_awready[2]),
    .wr2_awaddr         (wr_awaddr[2]),
    .wr2_awlen          (wr_awlen[2]),
    .wr2_wvalid         (wr_wvalid[2]),
    .wr2_wready         (wr_wready[2]),
    .wr2_wdata          (wr_wdata[2]),
    .wr2_wstrb          (wr_wstrb[2]),
    .wr2_wlast          (wr_wlast[2]),
    .wr2_bvalid         (wr_bvalid[2]),
    .wr2_bready         (wr_bready[2]),
    .wr2_bresp          (wr_bresp[2]),
    .wr3_awvalid        (wr_awvalid[3]),
    .wr3_awready        (wr_awready[3]),
    .wr3_awaddr         (wr_awaddr[3]),
    .wr3_awlen          (wr_awlen[3]),
    .wr3_wvalid         (wr_wvalid[3]),
    .wr3_wready         (wr_wready[3]),
    .wr3_wdata          (wr_wdata[3]),
    .wr3_wstrb          (wr_wstrb[3]),
    .wr3_wlast          (wr_wlast[3]),
    .wr3_bvalid         (wr_bvalid[3]),
    .wr3_bready         (wr_bready[3]),
    .wr3_bresp          (wr_bresp[3]),
    .cq_awvalid         (cq_awvalid),
    .cq_awready         (cq_awready),
    .cq_awaddr          (cq_awaddr),
    .cq_wvalid          (cq_wvalid),
    .cq_wready          (cq_wready),
    .cq_wdata           (cq_wdata),
    .cq_wstrb           (cq_wstrb),
    .cq_wlast           (cq_wlast),
    .cq_bvalid          (cq_bvalid),
    .cq_bready          (cq_bready),
    .cq_bresp           (cq_bresp),
    .cfg_in_tdata       (cfg_in_tdata),
    .cfg_in_tvalid      (cfg_in_tvalid),
    .cfg_in_tready      (cfg_in_tready),
    .cfg_in_tlast       (cfg_in_tlast),
    .cfg_out_tdata      (cfg_out_tdata),
    .cfg_out_tvalid     (cfg_out_tvalid),
    .cfg_out_tready     (cfg_out_tready),
    .cfg_out_tlast      (cfg_out_tlast),
    .tck                (tck),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .trst_n             (trst_n),
    .scan_clk           (scan_clk),
    .scan_en            (scan_en),
    .scan_mode          (scan_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  hds_tap_driver tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  hds_ref  model;
  hds_host hosts [PORTS + 1];

  string   test;
  int      seed;
  int      cycle;
  int      watchdog;

  // reset control
  int      reset_remaining;
  bit      reset_next;
  int      low_count;
  int      since_release;
  logic [4:0] ready_seen;
  int      slowest_ready;
  bit      window_failed;
  logic [4:0] release_offers;
  bit      early_failed;

  // ingress state
  hds_ref::packet_t send_queue [PORTS][$];
  hds_ref::packet_t current [PORTS];
  bit      sending [PORTS];
  int      beat [PORTS];
  int      beat_total [PORTS];
  int      idle_cycles [PORTS];
  bit      offering_first [PORTS];
  int      gap_percent;
  int      blocked [PORTS][256];
  int      packets_started [PORTS];

  // rate measurement
  bit      measure_enable;
  int      measure_from;
  int      measure_until;
  bit      measuring [PORTS];
  longint  offered [PORTS];
  longint  accepted [PORTS];
  longint  input_cycles [PORTS];
  longint  line_mark [PORTS];
  longint  burst_mark [PORTS];
  longint  cq_line_mark [PORTS];
  int      first_stall [PORTS];

  // configuration state
  request_t cfg_queue [$];
  expect_t  cfg_expected [$];
  request_t cfg_current;
  bit       cfg_sending;
  int       cfg_beat;
  bit       cfg_holding;
  bit [63:0] cfg_header;
  bit       cfg_second;
  int       cfg_issued;
  int       cfg_done;
  int       cfg_ready_percent;
  bit [63:0] cfg_results [int];

  // clock generator
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    scan_clk = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cq_awready = 1'b0;
    cq_wready = 1'b0;
    cq_bvalid = 1'b0;
    cq_bresp = 2'd0;
    cfg_in_tdata = '0;
    cfg_in_tvalid = 1'b0;
    cfg_in_tlast = 1'b0;
    cfg_out_tready = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      rx_tdata[p] = '0;
      rx_tkeep[p] = '0;
      rx_tlast[p] = 1'b0;
      rx_tvalid[p] = 1'b0;
      rx_tuser_queue[p] = '0;
      rx_tuser_hdr_len[p] = '0;
      wr_awready[p] = 1'b0;
      wr_wready[p] = 1'b0;
      wr_bvalid[p] = 1'b0;
      wr_bresp[p] = 2'd0;
    end
  end

  // reset window check
  function void check_reset_window();
    logic [21:0] outputs;
    outputs = {cq_awvalid, cq_wvalid, cq_bready, cfg_in_tready, cfg_out_tvalid, 1'b0};
    for (int p = 0; p < PORTS; p++)
      outputs[6 + 4 * p +: 4] = {rx_tready[p], wr_awvalid[p], wr_wvalid[p], wr_bready[p]};
    if (outputs !== '0 && !window_failed) begin
      model.fail($sformatf("reset cycle %0d: valid or ready outputs %b not low", low_count, outputs));
      window_failed = 1;
    end
  endfunction

  function void check_ready_after_reset();
    logic [4:0] ready_now;
    if (ready_seen === 5'b11111)
      return;
    ready_now = {cfg_in_tready === 1'b1, rx_tready[3] === 1'b1, rx_tready[2] === 1'b1,
                 rx_tready[1] === 1'b1, rx_tready[0] === 1'b1};

    // the contexts and ring pointers clear for 256 cycles with every input held off
    if (since_release < CLEAR_CYCLES && ready_now !== '0 && !early_failed) begin
      model.fail($sformatf("ready outputs %b high %0d cycles after reset, within the %0d-cycle clear",
                           ready_now, since_release, CLEAR_CYCLES));
      early_failed = 1;
    end

    // a branch that leaves reset early shows as a ready ahead of its cycle
    if (!early_failed && ((since_release < RX_READY_FIRST && ready_now[3:0] !== '0) ||
                          (since_release < CFG_READY_FIRST && ready_now[4]))) begin
      model.fail($sformatf("ready outputs %b high %0d cycles after reset, ahead of cycle %0d (rx) or %0d (cfg_in)",
                           ready_now, since_release, RX_READY_FIRST, CFG_READY_FIRST));
      early_failed = 1;
    end
    ready_seen |= ready_now;
    since_release++;
    if (ready_seen === 5'b11111 && since_release > slowest_ready)
      slowest_ready = since_release;
    if (since_release == READY_CYCLES)
      model.fail($sformatf("ready outputs %b not high %0d cycles after reset", ready_seen, READY_CYCLES));
  endfunction

  function void drive_beat(int p);
    bit [255:0] data;
    bit [31:0] keep;
    int first;
    int count;
    first = 32 * beat[p];
    count = int'(current[p].length) - first;
    if (count > 32)
      count = 32;
    for (int i = 0; i < 32; i++) begin
      if (i < count)
        data[8 * i +: 8] = hds_ref::byte_value(current[p].seed, first + i);
      else
        data[8 * i +: 8] = 8'($urandom);
    end
    keep = (count == 32) ? '1 : ((32'd1 << count) - 32'd1);
    rx_tdata[p] <= data;
    rx_tkeep[p] <= keep;
    rx_tlast[p] <= beat[p] == beat_total[p] - 1;
    rx_tvalid[p] <= 1'b1;
    // the sideband is random on later beats because only the first beat counts.
    if (beat[p] == 0) begin
      rx_tuser_queue[p] <= current[p].queue;
      rx_tuser_hdr_len[p] <= current[p].hdr_len;
    end else begin
      rx_tuser_queue[p] <= 8'($urandom);
      rx_tuser_hdr_len[p] <= 8'($urandom);
    end
    offering_first[p] = beat[p] == 0;
  endfunction

  function void ingress(int p, bit active);
    bit taken;
    taken = active && rx_tvalid[p] === 1'b1 && rx_tready[p] === 1'b1;
    if (active && $isunknown(rx_tready[p]))
      model.fail($sformatf("rx%0d_tready unknown", p));
    if (active && measuring[p] && rx_tvalid[p] === 1'b1) begin
      offered[p]++;
      if (!taken && first_stall[p] == 0)
        first_stall[p] = cycle;
    end

    if (taken) begin
      if (beat[p] == 0) begin
        void'(model.packet(p, current[p]));
        packets_started[p]++;
        input_cycles[p] += (beat_total[p] < 2) ? 2 : beat_total[p];
        offering_first[p] = 0;
      end
      if (measuring[p])
        accepted[p]++;
      beat[p]++;
      if (beat[p] == beat_total[p])
        sending[p] = 0;
    end

    measuring[p] = measure_enable && packets_started[p] >= measure_from &&
                   send_queue[p].size() >= measure_until;

    if (!reset_next) begin
      rx_tvalid[p] <= 1'b0;
      sending[p] = 0;
      offering_first[p] = 0;
      idle_cycles[p] = 0;
      return;
    end
    if (rx_tvalid[p] === 1'b1 && !taken)
      return;

    if (sending[p]) begin
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        rx_tvalid[p] <= 1'b0;
      else
        drive_beat(p);
    end else if (send_queue[p].size() != 0 && idle_cycles[p] < int'(send_queue[p][0].gap)) begin
      idle_cycles[p]++;
      rx_tvalid[p] <= 1'b0;
    end else if (send_queue[p].size() != 0 && blocked[p][send_queue[p][0].queue] == 0) begin
      current[p] = send_queue[p].pop_front();
      sending[p] = 1;
      beat[p] = 0;
      beat_total[p] = (int'(current[p].length) + 31) / 32;
      idle_cycles[p] = 0;
      drive_beat(p);
    end else begin
      rx_tvalid[p] <= 1'b0;
    end
  endfunction

  function void drive_request_beat();
    bit [63:0] data;
    if (cfg_beat == 0)
      data = {cfg_current.write, cfg_current.target, cfg_current.address, cfg_current.tag, 32'd0};
    else if (cfg_beat == 1)
      data = cfg_current.data;
    else
      data = {$urandom, $urandom};
    cfg_in_tdata <= data;
    cfg_in_tlast <= cfg_beat == int'(cfg_current.beats) - 1;
    cfg_in_tvalid <= 1'b1;
  endfunction

  function void release_commands();
    foreach (cfg_expected[i])
      if (cfg_expected[i].command)
        blocked[cfg_expected[i].port][cfg_expected[i].queue]--;
    cfg_expected.delete();
    if (cfg_holding) begin
      blocked[cfg_queue[0].target][cfg_queue[0].data[7:0]]--;
      cfg_holding = 0;
    end
    cfg_done = cfg_issued;
  endfunction

  function void configuration(bit active);
    bit taken;
    taken = active && cfg_in_tvalid === 1'b1 && cfg_in_tready === 1'b1;
    if (active && $isunknown({cfg_in_tready, cfg_out_tvalid}))
      model.fail("configuration ready or valid unknown");

    if (taken) begin
      cfg_beat++;
      if (cfg_beat == int'(cfg_current.beats))
        cfg_sending = 0;
    end

    // configuration responses
    if (active && cfg_out_tvalid === 1'b1 && cfg_out_tready === 1'b1) begin
      if (!cfg_second) begin
        cfg_header = cfg_out_tdata;
        if (cfg_out_tlast !== 1'b0)
          model.fail("cfg_out_tlast on the first response beat");
        cfg_second = 1;
      end else begin
        cfg_second = 0;
        if (cfg_out_tlast !== 1'b1)
          model.fail("cfg_out_tlast missing on the second response beat");
        if (cfg_expected.size() == 0) begin
          model.fail($sformatf("unexpected configuration response %h", cfg_header));
        end else begin
          expect_t expected;
          expected = cfg_expected.pop_front();
          if (cfg_header !== expected.header)
            model.fail($sformatf("configuration response %0d header %h, expected %h",
                                 expected.serial, cfg_header, expected.header));
          if (expected.check && cfg_out_tdata !== expected.data)
            model.fail($sformatf("configuration response %0d data %h, expected %h",
                                 expected.serial, cfg_out_tdata, expected.data));
          if (expected.command)
            blocked[expected.port][expected.queue]--;
          cfg_results[int'(expected.serial)] = cfg_out_tdata;
          cfg_done = int'(expected.serial);
        end
      end
    end

    if (!reset_next) begin
      cfg_in_tvalid <= 1'b0;
      cfg_out_tready <= 1'b0;
      cfg_sending = 0;
      cfg_second = 0;
      return;
    end
    cfg_out_tready <= cfg_ready_percent >= 100 || $urandom_range(99) < cfg_ready_percent;
    if (cfg_in_tvalid === 1'b1 && !taken)
      return;

    if (cfg_sending) begin
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        cfg_in_tvalid <= 1'b0;
      else
        drive_request_beat();
    end else if (cfg_queue.size() != 0) begin
      request_t request;
      expect_t expected;
      bit command;
      int p;
      int q;
      request = cfg_queue[0];
      p = int'(request.target);
      q = int'(request.data[7:0]);
      command = request.write && request.target < 4 && request.address == hds_ref::CTX_CMD &&
                request.beats == 2;

      // a context command holds new packets of its queue until its response, so that every
      // packet is known to start either before or after it.
      if (command) begin
        if (!cfg_holding) begin
          blocked[p][q]++;
          cfg_holding = 1;
        end
        if (offering_first[p] && int'(current[p].queue) == q) begin
          cfg_in_tvalid <= 1'b0;
          return;
        end
      end
      void'(cfg_queue.pop_front());
      cfg_holding = 0;

      expected.serial = request.serial;
      expected.command = command;
      expected.port = 2'(p);
      expected.queue = 8'(q);
      if (request.beats == 2) begin
        bit [1:0] status;
        bit [63:0] data;
        model.access(request.write, p, request.address, request.data, status, data);
        expected.header = {request.write, request.target, request.address, request.tag, 30'd0,
                           status};
        expected.data = data;
        expected.check = request.check;
      end else begin
        expected.header = {request.write, request.target, request.address, request.tag, 30'd0,
                           2'd2};
        expected.data = '0;
        expected.check = 0;
      end
      cfg_expected.push_back(expected);
      cfg_current = request;
      cfg_sending = 1;
      cfg_beat = 0;
      drive_request_beat();
    end else begin
      cfg_in_tvalid <= 1'b0;
    end
  endfunction

  always @(posedge clk) begin
    bit active;
    active = rst_n === 1'b1;
    cycle++;
    model.cycle = cycle;
    if (cycle > watchdog) begin
      $display("BENCH FAIL cycle %0d: watchdog in test %s", cycle, test);
      $finish;
    end

    reset_next = 1;
    if (reset_remaining > 0) begin
      reset_next = 0;
      reset_remaining--;
    end
    if (active) begin
      if (low_count != 0) begin
        release_offers = {cfg_in_tvalid, rx_tvalid[3], rx_tvalid[2], rx_tvalid[1], rx_tvalid[0]};
        since_release = 0;
        ready_seen = '0;
        early_failed = 0;
      end
      low_count = 0;
      window_failed = 0;
      check_ready_after_reset();
    end else begin
      low_count++;
      if (low_count >= 9)
        check_reset_window();
    end

    for (int p = 0; p < PORTS; p++)
      ingress(p, active);

    for (int p = 0; p < PORTS; p++) begin
      hosts[p].clock(cycle, active, reset_next, wr_awvalid[p], wr_awaddr[p], wr_awlen[p],
                     wr_wvalid[p], 512'(wr_wdata[p]), 64'(wr_wstrb[p]), wr_wlast[p],
                     wr_bready[p]);
      wr_awready[p] <= hosts[p].awready;
      wr_wready[p] <= hosts[p].wready;
      wr_bvalid[p] <= hosts[p].bvalid;
      wr_bresp[p] <= hosts[p].bresp;
    end
    hosts[COMPLETION].clock(cycle, active, reset_next, cq_awvalid, cq_awaddr, 8'd0, cq_wvalid,
                            cq_wdata, cq_wstrb, cq_wlast, cq_bready);
    cq_awready <= hosts[COMPLETION].awready;
    cq_wready <= hosts[COMPLETION].wready;
    cq_bvalid <= hosts[COMPLETION].bvalid;
    cq_bresp <= hosts[COMPLETION].bresp;

    configuration(active);

    // the neighbours are held in reset with the engine, so everything in flight is dropped.
    if (active && !reset_next) begin
      model.reset();
      for (int p = 0; p < PORTS; p++)
        send_queue[p].delete();
      release_commands();
      cfg_queue.delete();
    end
    rst_n <= reset_next;
  end

  // scenario helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // The tester changes the scan controls only while clk is low, so the root mux never cuts a clock pulse.
  task automatic drive_scan(bit mode, bit enable);
    @(negedge clk);
    scan_mode = mode;
    scan_en = enable;
  endtask

  task automatic request(bit write, int target, bit [11:0] address, bit [63:0] data, bit check,
                         int beats, output int serial);
    request_t item;
    cfg_issued++;
    item.write = write;
    item.target = 3'(target);
    item.address = address;
    item.tag = 16'($urandom);
    item.data = data;
    item.beats = 4'(beats);
    item.check = check;
    item.serial = 32'(cfg_issued);
    cfg_queue.push_back(item);
    serial = cfg_issued;
  endtask

  task automatic wait_response(int serial);
    int limit;
    limit = 20000;
    while (cfg_done < serial && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      model.fail($sformatf("no response to configuration request %0d", serial));
  endtask

  task automatic cfg_write(int target, bit [11:0] address, bit [63:0] data);
    int serial;
    request(1'b1, target, address, data, 1'b1, 2, serial);
    wait_response(serial);
  endtask

  task automatic cfg_read(int target, bit [11:0] address, output bit [63:0] data);
    int serial;
    request(1'b0, target, address, '0, 1'b1, 2, serial);
    wait_response(serial);
    data = cfg_results.exists(serial) ? cfg_results[serial] : '0;
  endtask

  function bit [127:0] context_value(longint ring_size, longint page_size, int stride_log2,
                                     int credits, bit enable, longint ring_offset,
                                     longint page_offset);
    bit [127:0] word;
    word[23:0] = 24'(ring_offset);
    word[47:24] = 24'(ring_size);
    word[71:48] = 24'(page_offset);
    word[95:72] = 24'(page_size);
    word[99:96] = 4'(stride_log2);
    word[115:100] = 16'(credits);
    word[116] = enable;
    word[127:117] = 11'($urandom);
    return word;
  endfunction

  task automatic context_write(int port, int queue, bit [127:0] word);
    int serial;
    request(1'b1, port, hds_ref::CTX_LO, word[63:0], 1'b1, 2, serial);
    request(1'b1, port, hds_ref::CTX_HI, word[127:64], 1'b1, 2, serial);
    request(1'b1, port, hds_ref::CTX_CMD, 64'(hds_ref::OP_WRITE << 8 | queue), 1'b1, 2, serial);
    wait_response(serial);
  endtask

  task automatic queue_setup(int port, int queue, longint ring_size, longint page_size,
                             int stride_log2, int credits, longint ring_offset = 0,
                             longint page_offset = 0);
    context_write(port, queue, context_value(ring_size, page_size, stride_log2, credits, 1'b1,
                                             ring_offset, page_offset));
  endtask

  // context command, no wait
  task automatic command(int port, int queue, int op, int grant = 0);
    int serial;
    if (op == hds_ref::OP_GRANT)
      request(1'b1, port, hds_ref::CTX_LO, 64'(grant), 1'b1, 2, serial);
    request(1'b1, port, hds_ref::CTX_CMD, 64'(op << 8 | queue), 1'b1, 2, serial);
  endtask

  task automatic port_setup(int port, int max_len, int flush_time);
    cfg_write(port, hds_ref::PORT_BASE, 64'($urandom_range(32'h7FFF, 1)));
    cfg_write(port, hds_ref::MAX_LEN, 64'(max_len));
    cfg_write(port, hds_ref::FLUSH_TIME, 64'(flush_time));
  endtask

  task automatic top_setup(int ring_log2, int flush);
    cfg_write(4, hds_ref::CQ_BASE, 64'($urandom_range(32'h3FFFF, 1)));
    cfg_write(4, hds_ref::CQ_RING_LOG2, 64'(ring_log2));
    cfg_write(4, hds_ref::CQ_FLUSH, 64'(flush));
  endtask

  function void send(int port, int queue, int hdr_len, int length, int gap = 0);
    hds_ref::packet_t item;
    item.queue = 8'(queue);
    item.hdr_len = 8'(hdr_len);
    item.length = 16'(length);
    item.seed = $urandom;
    item.gap = 8'(gap);
    send_queue[port].push_back(item);
  endfunction

  function bit ingress_idle();
    for (int p = 0; p < PORTS; p++)
      if (send_queue[p].size() != 0 || sending[p] || rx_tvalid[p] === 1'b1)
        return 0;
    return 1;
  endfunction

  function bit engine_idle();
    if (!ingress_idle() || cfg_queue.size() != 0 || cfg_sending || cfg_expected.size() != 0)
      return 0;
    if (model.outstanding_bytes != 0 || model.outstanding_completions != 0)
      return 0;
    for (int h = 0; h <= PORTS; h++)
      if (!hosts[h].idle())
        return 0;
    return 1;
  endfunction

  task automatic wait_started(int port, int count);
    int limit;
    limit = 50000;
    while (packets_started[port] < count && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0)
      model.fail($sformatf("port %0d did not start %0d packets", port, count));
  endtask

  task automatic drain();
    int limit;
    limit = 30000;
    while (!engine_idle() && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    if (limit == 0) begin
      model.fail("drain timeout");
      $display("  ingress idle %0d, configuration queued %0d expected %0d", ingress_idle(),
               cfg_queue.size(), cfg_expected.size());
      for (int h = 0; h <= PORTS; h++)
        $display("  %s: %0d bursts, %0d beats, %0d responses waiting, bvalid %0d, next due %0d",
                 hosts[h].name(), hosts[h].requests.size(), hosts[h].beats.size(),
                 hosts[h].responses.size(), hosts[h].bvalid,
                 (hosts[h].responses.size() == 0) ? 0 : hosts[h].responses[0].due);
      model.report_outstanding();
    end
  endtask

  // counters against the model
  task automatic check_counters();
    bit [63:0] data;
    for (int p = 0; p < PORTS; p++)
      for (int address = hds_ref::CNT_PKTS; address <= hds_ref::CNT_CPL; address++)
        cfg_read(p, 12'(address), data);
    cfg_read(4, hds_ref::CNT_CQ_LINES, data);
    cfg_read(4, hds_ref::CNT_CQ_ERR, data);
  endtask

  task automatic finish();
    check_counters();
    wait_cycles(200);
    if (!engine_idle())
      model.fail("engine not idle at the end");
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < 256; q++)
        if (model.ring_expect[p][q].size() != 0)
          model.fail($sformatf("ring %0d.%0d: %0d completions missing", p, q,
                               model.ring_expect[p][q].size()));
    if (model.pending_lines() != 0)
      model.fail($sformatf("%0d lines of expected bytes never written", model.pending_lines()));
    if (model.checked_bytes == 0 || model.checked_entries == 0)
      model.fail("no written byte or completion was checked");
    $display("test %s: %0d bytes and %0d completions checked, %0d cycles, ready %0d cycles after reset", test,
             model.checked_bytes, model.checked_entries, cycle, slowest_ready);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  endtask

  task automatic pulse_reset(int cycles);
    reset_remaining = cycles;
    wait_cycles(cycles + 1);
  endtask

  task automatic start(int reset_cycles = 40);
    reset_remaining = reset_cycles;
    wait_cycles(reset_cycles + 2);
  endtask

  function void set_ready(int percent);
    for (int h = 0; h <= PORTS; h++)
      hosts[h].ready_percent = percent;
    cfg_ready_percent = percent;
  endfunction

  // bound of the specification's rate formulas, from the W beats, bursts and completion lines of the phase
  function real rate_bound(int p, output real measured);
    real cycles;
    real w_beats;
    real bursts;
    real cq_lines;
    real bound;
    real completion_load;
    measured = (offered[p] == 0) ? 0.0 : real'(accepted[p]) / real'(offered[p]);
    cycles = real'(input_cycles[p]);
    w_beats = real'(hosts[p].lines - line_mark[p]);
    bursts = real'(hosts[p].bursts - burst_mark[p]);
    cq_lines = real'(model.cq_port_lines[p] - cq_line_mark[p]);
    bound = 1.0;
    if (w_beats > 0.0 && cycles / w_beats < bound)
      bound = cycles / w_beats;
    if (bursts > 0.0 && cycles * real'(BURSTS) / (real'(TRACKER_CYCLES) * bursts) < bound)
      bound = cycles * real'(BURSTS) / (real'(TRACKER_CYCLES) * bursts);
    completion_load = 0.0;
    for (int port = 0; port < PORTS; port++)
      if (input_cycles[port] > 0)
        completion_load += real'(model.cq_port_lines[port] - cq_line_mark[port]) /
                           real'(input_cycles[port]);
    if (completion_load > 0.0 && 1.0 / completion_load < bound)
      bound = 1.0 / completion_load;
    if (cq_lines > 0.0 && cycles / (3.0 * cq_lines) < bound)
      bound = cycles / (3.0 * cq_lines);
    return bound;
  endfunction

  function void clear_measure();
    for (int p = 0; p < PORTS; p++) begin
      offered[p] = 0;
      accepted[p] = 0;
      input_cycles[p] = 0;
      packets_started[p] = 0;
      first_stall[p] = 0;
      line_mark[p] = hosts[p].lines;
      burst_mark[p] = hosts[p].bursts;
      cq_line_mark[p] = model.cq_port_lines[p];
    end
  endfunction

  task automatic check_rates(string name);
    for (int p = 0; p < PORTS; p++) begin
      real bound;
      real measured;
      bound = rate_bound(p, measured);
      $display("%s port %0d: %0.3f beats per cycle over %0d cycles, bound %0.3f", name, p,
               measured, offered[p], bound);
      $display("  per packet: %0.2f input cycles, %0.2f W beats, %0.2f bursts, %0.2f completion lines",
               real'(input_cycles[p]) / real'(packets_started[p]),
               real'(hosts[p].lines - line_mark[p]) / real'(packets_started[p]),
               real'(hosts[p].bursts - burst_mark[p]) / real'(packets_started[p]),
               real'(model.cq_port_lines[p] - cq_line_mark[p]) / real'(packets_started[p]));
      if (offered[p] < 500)
        model.fail($sformatf("%s port %0d measured over %0d cycles only", name, p, offered[p]));
      else if (measured < bound)
        model.fail($sformatf("%s port %0d rate %0.3f below its bound %0.3f", name, p, measured,
                             bound));
    end
  endtask

  // test runs

  task automatic run_workload();
    int hdr [4] = '{14, 34, 54, 64};
    start();
    top_setup(4, 64);
    for (int p = 0; p < PORTS; p++) begin
      port_setup(p, 1518, 128);
      queue_setup(p, 16 + p, 4096, 65536, 0, 65535);
    end
    for (int i = 0; i < 600; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 16 + p, hdr[(i + p) % 4], 65);
    drain();
    finish();
  endtask

  task automatic run_stress();
    int hdr [6] = '{0, 1, 14, 54, 63, 64};
    real least;
    start();
    top_setup(4, 64);
    for (int p = 0; p < PORTS; p++) begin
      port_setup(p, 1518, 128);
      queue_setup(p, 7 * p + 1, 8192, 65536, 0, 65535);
    end
    clear_measure();
    measure_from = 200;
    measure_until = 16;
    measure_enable = 1;
    for (int i = 0; i < 1500; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 7 * p + 1, hdr[i % 6], 64);
    drain();
    measure_enable = 0;
    least = 1.0;
    for (int p = 0; p < PORTS; p++) begin
      real measured;
      measured = (offered[p] == 0) ? 0.0 : real'(accepted[p]) / real'(offered[p]);
      $display("stress port %0d: %0d beats in %0d offered cycles, first stall at cycle %0d", p,
               accepted[p], offered[p], first_stall[p]);
      if (offered[p] < 1000)
        model.fail($sformatf("stress port %0d measured over %0d cycles only", p, offered[p]));
      if (measured < least)
        least = measured;
    end
    $display("FIGURE beats_per_cycle %0.4f", least);
    finish();
  endtask

  task automatic run_rate();
    int stride [4] = '{5, 6, 6, 8};
    int hdr [4] = '{14, 14, 54, 14};
    int count [4] = '{800, 800, 250, 280};
    start();
    top_setup(4, 64);

    // strided payloads on one queue per port
    for (int p = 0; p < PORTS; p++) begin
      port_setup(p, 1518, 128);
      queue_setup(p, 2, 16384, 65536 * 4, stride[p], 65535);
    end
    clear_measure();
    measure_from = 64;
    measure_until = 8;
    measure_enable = 1;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < count[p]; i++)
        send(p, 2, hdr[p], 64);
    drain();
    measure_enable = 0;
    check_rates("strided");

    // two queues taking turns
    for (int p = 0; p < PORTS; p++) begin
      queue_setup(p, 40, 4096, 65536, 0, 65535);
      queue_setup(p, 41, 4096, 65536, 0, 65535);
    end
    clear_measure();
    measure_enable = 1;
    for (int i = 0; i < 170; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 40 + i % 2, (p == 3) ? 0 : 14, 64);
    drain();
    measure_enable = 0;
    check_rates("alternating");
    finish();
  endtask

  task automatic run_random();
    int queues [PORTS][6];
    bit [63:0] data;
    int serial;
    start();
    top_setup(3, 48);
    set_ready(70);
    gap_percent = 10;
    for (int p = 0; p < PORTS; p++) begin
      port_setup(p, 1518, 64);
      for (int k = 0; k < 6; k++) begin
        int stride_log2;
        longint page;
        queues[p][k] = 32 * k + $urandom_range(31);
        stride_log2 = (k == 5) ? 14 : $urandom_range(12);
        page = longint'(2048) << $urandom_range(3);
        if (page < (longint'(1) << ((stride_log2 > 12) ? 12 : stride_log2)) * 2)
          page = (longint'(1) << ((stride_log2 > 12) ? 12 : stride_log2)) * 2;
        // short and disabled queues
        if (k == 3)
          context_write(p, queues[p][k], context_value(1024, page, stride_log2, 100, 1'b0, 0, 0));
        else
          queue_setup(p, queues[p][k], 256 + 32 * $urandom_range(250), page, stride_log2,
                      (k == 4) ? 4 : 65535, $urandom_range(255), 0);
      end
    end

    for (int i = 0; i < 45; i++)
      for (int p = 0; p < PORTS; p++) begin
        int length;
        length = ($urandom_range(9) == 0) ? $urandom_range(64, 1) : $urandom_range(1600, 1);
        send(p, queues[p][$urandom_range(5)], $urandom_range(255), length, $urandom_range(3));
      end

    // grant and disable mid-packet
    send(1, queues[1][0], 40, 1500);
    for (int i = 0; i < 4; i++)
      send(1, queues[1][0], 14, 200);
    wait_started(1, 46);
    command(1, queues[1][0], hds_ref::OP_GRANT, 7);
    command(1, queues[1][0], hds_ref::OP_DISABLE);
    request(1'b1, 1, hds_ref::CTX_CMD, 64'(hds_ref::OP_READ << 8 | queues[1][0]), 1'b1, 2,
            serial);
    request(1'b0, 1, hds_ref::CTX_HI, '0, 1'b1, 2, serial);

    // grants and writes in flight
    for (int p = 0; p < PORTS; p++) begin
      command(p, queues[p][4], hds_ref::OP_GRANT, 3);
      request(1'b1, p, hds_ref::FLUSH_TIME, 64'($urandom_range(200, 20)), 1'b1, 2, serial);
      request(1'b0, p, hds_ref::CNT_PKTS, '0, 1'b0, 2, serial);
    end
    request(1'b1, 4, hds_ref::CQ_FLUSH, 64'($urandom_range(100, 8)), 1'b1, 2, serial);
    for (int i = 0; i < 30; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, queues[p][$urandom_range(5)], $urandom_range(255), $urandom_range(1600, 1),
             $urandom_range(3));
    command(1, queues[1][0], hds_ref::OP_ENABLE);
    command(2, queues[2][1], hds_ref::OP_GRANT, 65535);
    for (int i = 0; i < 10; i++)
      send(1, queues[1][0], $urandom_range(255), $urandom_range(1600, 1));
    drain();
    cfg_read(1, hds_ref::CNT_DROP_DISABLED, data);
    finish();
  endtask

  task automatic run_wrap();
    bit [63:0] data;
    start();
    top_setup(1, 32);
    cfg_read(4, hds_ref::CQ_RING_LOG2, data);
    for (int p = 0; p < PORTS; p++)
      port_setup(p, (p == 3) ? 128 : 1518, 64);

    // ring and page region ends
    queue_setup(0, 3, 256, 2048, 0, 65535, 250, 2000);
    for (int i = 0; i < 60; i++)
      send(0, 3, 14, 65);
    for (int i = 0; i < 6; i++)
      send(0, 3, 100, 1500);
    for (int i = 0; i < 30; i++)
      send(0, 3, 30, 65);

    // end of a 64 KB region
    queue_setup(1, 9, 512, 65536, 0, 65535, 500, 64500);
    for (int i = 0; i < 40; i++) begin
      send(1, 9, 60, (i % 8 == 0) ? 1500 : 65);
    end

    // truncation at MAX_LEN
    queue_setup(2, 200, 1024, 4096, 6, 65535, 1000, 0);
    send(2, 200, 54, 9018);
    send(2, 200, 14, 65);
    send(2, 200, 255, 1519);
    send(2, 200, 14, 1518);
    send(2, 200, 0, 9018);
    send(2, 200, 30, 17000);
    for (int i = 0; i < 20; i++)
      send(2, 200, 14, 65);

    // short MAX_LEN, four page slots
    queue_setup(3, 77, 300, 1024, 8, 65535, 0, 768);
    for (int i = 0; i < 40; i++)
      send(3, 77, $urandom_range(255), $urandom_range(400, 20));
    drain();
    finish();
  endtask

  task automatic run_errors();
    bit [63:0] data;
    int serial;
    start();
    top_setup(15, 40);
    cfg_read(4, hds_ref::CQ_RING_LOG2, data);
    cfg_write(4, hds_ref::CQ_RING_LOG2, 64'd2);
    for (int p = 0; p < PORTS; p++) begin
      port_setup(p, 1518, 64);
      queue_setup(p, 1, 2048, 8192, 0, 65535);
      queue_setup(p, 2, 2048, 8192, 5, 65535);
      queue_setup(p, 250, 4096, 16384, 9, 65535);
      hosts[p].error_percent = 10;
    end
    hosts[COMPLETION].error_percent = 15;
    for (int i = 0; i < 70; i++)
      for (int p = 0; p < PORTS; p++) begin
        int choice;
        choice = $urandom_range(2);
        send(p, (choice == 2) ? 250 : choice + 1, $urandom_range(80), $urandom_range(300, 1));
      end

    // malformed and refused requests
    request(1'b0, 0, hds_ref::MAX_LEN, '0, 1'b1, 1, serial);
    request(1'b1, 1, hds_ref::MAX_LEN, 64'd100, 1'b1, 3, serial);
    request(1'b0, 4, hds_ref::TOP_ID, '0, 1'b1, 2, serial);
    request(1'b1, 2, hds_ref::FLUSH_TIME, 64'd50, 1'b1, 5, serial);
    request(1'b0, 5, hds_ref::PORT_BASE, '0, 1'b1, 2, serial);
    request(1'b1, 7, hds_ref::PORT_BASE, '1, 1'b1, 2, serial);
    request(1'b0, 3, 12'h003, '0, 1'b1, 2, serial);
    request(1'b1, 3, 12'h0FF, 64'd5, 1'b1, 2, serial);
    request(1'b0, 4, 12'h003, '0, 1'b1, 2, serial);
    request(1'b1, 0, hds_ref::CNT_PKTS, 64'd9, 1'b1, 2, serial);
    request(1'b1, 4, hds_ref::TOP_ID, 64'd9, 1'b1, 2, serial);
    request(1'b1, 4, hds_ref::CNT_CQ_LINES, 64'd9, 1'b1, 2, serial);
    request(1'b0, 1, hds_ref::CTX_CMD, '0, 1'b1, 2, serial);
    request(1'b1, 2, hds_ref::CTX_CMD, 64'(hds_ref::OP_WRITE << 8 | 1), 1'b1, 2, serial);
    request(1'b1, 3, hds_ref::CTX_CMD, 64'(5 << 8 | 2), 1'b1, 2, serial);
    request(1'b1, 0, hds_ref::CTX_CMD, 64'(7 << 8 | 250), 1'b1, 2, serial);
    request(1'b0, 0, hds_ref::MAX_LEN, '0, 1'b1, 2, serial);
    wait_response(serial);
    for (int i = 0; i < 30; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 1 + i % 2, $urandom_range(80), $urandom_range(300, 1));
    drain();

    // Every burst fails and each packet has bytes in one stream only, so each burst extends the merged range
    // of its stream and a packet is reported only through the range that holds its own lines.
    for (int p = 0; p < PORTS; p++)
      hosts[p].error_percent = 100;
    for (int i = 0; i < 240; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 1, (i % 2 == 0) ? 64 : 0, $urandom_range(60, 1));
    drain();
    $display("errors: %0d of %0d write bursts and %0d of %0d completion lines answered with an error",
             hosts[0].error_bursts + hosts[1].error_bursts + hosts[2].error_bursts +
             hosts[3].error_bursts, hosts[0].bursts + hosts[1].bursts + hosts[2].bursts +
             hosts[3].bursts, hosts[COMPLETION].error_bursts, hosts[COMPLETION].bursts);
    finish();
  endtask

  task automatic configure_traffic_queues();
    top_setup(4, 64);
    for (int p = 0; p < PORTS; p++) begin
      port_setup(p, 1518, 64);
      queue_setup(p, 5, 4096, 16384, 0, 65535);
      queue_setup(p, 6, 4096, 16384, 6, 65535);
    end
  endtask

  task automatic mixed_traffic(int count, int longest);
    for (int i = 0; i < count; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 5 + $urandom_range(1), $urandom_range(100), $urandom_range(longest, 1),
             $urandom_range(2));
  endtask

  task automatic run_reset_core();
    bit [63:0] data;
    int serial;
    start();
    configure_traffic_queues();
    mixed_traffic(200, 400);
    wait_started(0, 60);

    // minimum pulse in mid-traffic
    reset_remaining = 32;
    wait_cycles(4);
    if (rst_n !== 1'b0)
      model.fail("reset pulse did not start");

    // packet and request for the first cycle after reset
    for (int p = 0; p < PORTS; p++) begin
      packets_started[p] = 0;
      send(p, 5, 14, 100);
    end
    request(1'b0, 2, hds_ref::PORT_BASE, '0, 1'b1, 2, serial);
    release_offers = '0;
    wait_cycles(32);
    if (release_offers !== 5'b11111)
      model.fail($sformatf("first cycle after reset offered %b", release_offers));
    wait_response(serial);
    for (int p = 0; p < PORTS; p++)
      wait_started(p, 1);
    cfg_read(0, hds_ref::CNT_DROP_DISABLED, data);
    cfg_read(4, hds_ref::CQ_RING_LOG2, data);

    configure_traffic_queues();
    mixed_traffic(60, 400);
    drain();
    scan_contexts();
    scan_completions();

    // scan capture and shift on an idle engine, then a reset before traffic again
    set_ready(0);
    drive_scan(1'b1, 1'b0);
    wait_cycles(20);
    drive_scan(1'b1, 1'b1);
    wait_cycles(10);
    drive_scan(1'b1, 1'b0);
    wait_cycles(5);
    drive_scan(1'b0, 1'b0);
    start(32);
    set_ready(100);
    errored_reset(0);
    pulse_reset(32);
    errored_reset(1);
    finish();
  endtask

  // The oldest packet waits for its line of the slow stream at FLUSH_TIME 1023 while every burst of the other
  // stream fails, so each error list of that stream still holds a range when the reset comes. No packet after
  // the reset may be flagged.
  task automatic errored_reset(int slow);
    configure_traffic_queues();
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(p, hds_ref::FLUSH_TIME, 64'd1023);
      queue_setup(p, 7, 1 << 20, 1 << 20, 0, 65535);
      hosts[p].error_percent = 100;
    end
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 7, (slow == 0) ? 2 : 62, 64);
    wait_errors(4);
    if (model.outstanding_completions == 0)
      model.fail("no completion waiting at the reset after errored bursts");
    pulse_reset(32);
    for (int p = 0; p < PORTS; p++)
      hosts[p].error_percent = 0;
    configure_traffic_queues();
    mixed_traffic(20, 400);
    drain();
  endtask

  // errored responses on every port since the call
  task automatic wait_errors(int count);
    int limit;
    bit waiting;
    bit [31:0] mark [PORTS];
    for (int p = 0; p < PORTS; p++)
      mark[p] = model.counter[p][hds_ref::CNT_WR_ERR - 8];
    limit = 5000;
    do begin
      @(posedge clk);
      limit--;
      waiting = 0;
      for (int p = 0; p < PORTS; p++)
        if (model.counter[p][hds_ref::CNT_WR_ERR - 8] - mark[p] < 32'(count))
          waiting = 1;
    end while (waiting && limit > 0);
    if (limit == 0)
      model.fail($sformatf("fewer than %0d errored responses on a port", count));
  endtask

  // Context commands with scan_mode at 1 and scan_en at 0, as in capture. The context macro is blocked and
  // a read returns the shadow of the last write data, so a word written to one queue reads back from another.
  // The stored contexts must come through untouched.
  task automatic scan_contexts();
    bit [127:0] word;
    bit [63:0] data;
    int serial;
    drive_scan(1'b1, 1'b0);
    model.set_scan_mode(1'b1);
    for (int p = 0; p < PORTS; p++) begin
      word = {$urandom, $urandom, $urandom, $urandom};
      word[116] = 1'b0;
      command(p, 5, hds_ref::OP_DISABLE);
      context_write(p, 5, word);
      request(1'b1, p, hds_ref::CTX_CMD, 64'(hds_ref::OP_READ << 8 | 6), 1'b1, 2, serial);
      cfg_read(p, hds_ref::CTX_LO, data);
      cfg_read(p, hds_ref::CTX_HI, data);
      word = ~word;
      word[116] = 1'b0;
      context_write(p, 6, word);
      request(1'b1, p, hds_ref::CTX_CMD, 64'(hds_ref::OP_READ << 8 | 5), 1'b1, 2, serial);
      cfg_read(p, hds_ref::CTX_LO, data);
      cfg_read(p, hds_ref::CTX_HI, data);
    end
    drive_scan(1'b0, 1'b0);
    model.set_scan_mode(1'b0);

    for (int p = 0; p < PORTS; p++)
      for (int q = 5; q <= 6; q++) begin
        request(1'b1, p, hds_ref::CTX_CMD, 64'(hds_ref::OP_READ << 8 | q), 1'b1, 2, serial);
        cfg_read(p, hds_ref::CTX_LO, data);
        cfg_read(p, hds_ref::CTX_HI, data);
      end
  endtask

  // Completion lines with scan_mode at 1 and scan_en at 0. Write responses come back 1,000 cycles late, so the
  // packets are written in function mode and their completions are released in scan mode. Entries of a port
  // arrive 120 cycles apart at CQ_FLUSH 4, so each line closes before the next ring is looked up. At most 5
  // records wait in a partition, so none goes through the record regions, whose macros are blocked too.
  task automatic scan_completions();
    int rings [4] = '{5, 6, 9, 10};
    int previous [PORTS];
    longint mark;
    int limit;
    cfg_write(4, hds_ref::CQ_RING_LOG2, 64'd2);
    cfg_write(4, hds_ref::CQ_FLUSH, 64'd4);
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(p, hds_ref::FLUSH_TIME, 64'd16);
      queue_setup(p, 9, 4096, 16384, 0, 65535);
      queue_setup(p, 10, 4096, 16384, 0, 65535);
    end

    // stored counts of their own
    for (int i = 0; i < 40; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, rings[$urandom_range(3)], $urandom_range(60), $urandom_range(200, 1));
    drain();

    for (int window = 0; window < 3; window++) begin
      mark = model.checked_entries;
      for (int p = 0; p < PORTS; p++) begin
        hosts[p].response_delay = 1000;
        previous[p] = int'(model.held_queue[p]);
      end
      for (int i = 0; i < 5; i++) begin
        for (int p = 0; p < PORTS; p++) begin
          int ring;
          do
            ring = rings[$urandom_range(3)];
          while (ring == previous[p]);
          previous[p] = ring;
          send(p, ring, 14, 64);
        end
        wait_cycles(120);
      end
      limit = 2000;
      while ((!ingress_idle() || model.outstanding_bytes != 0) && limit > 0) begin
        @(posedge clk);
        limit--;
      end
      if (limit == 0)
        model.fail("scan window: packet data still unwritten");
      if (model.checked_entries != mark)
        model.fail("scan window: completions written before scan mode");
      for (int p = 0; p < PORTS; p++)
        if (hosts[p].responses.size() != 0 && longint'(hosts[p].responses[0].due) < cycle + 50)
          model.fail($sformatf("scan window: port %0d response due too soon", p));

      drive_scan(1'b1, 1'b0);
      model.set_scan_mode(1'b1);
      limit = 3000;
      while (model.outstanding_completions != 0 && limit > 0) begin
        @(posedge clk);
        limit--;
      end
      wait_cycles(20);
      drive_scan(1'b0, 1'b0);
      model.set_scan_mode(1'b0);
      if (limit == 0)
        model.fail($sformatf("scan window: %0d completions missing", model.outstanding_completions));
      for (int p = 0; p < PORTS; p++)
        hosts[p].response_delay = 256;
    end
    $display("scan completions: %0d, %0d, %0d and %0d ring lookups in scan mode", model.scan_lookups[0],
             model.scan_lookups[1], model.scan_lookups[2], model.scan_lookups[3]);
    for (int p = 0; p < PORTS; p++)
      if (model.scan_lookups[p] < 15)
        model.fail($sformatf("port %0d: %0d ring lookups in scan mode", p, model.scan_lookups[p]));

    // function mode again, from the stored counts
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < PORTS; p++)
        for (int k = 0; k < 4; k++)
          send(p, rings[(k + i + p) % 4], 14, 64);
    drain();
  endtask

  task automatic run_reset_tap();
    bit [511:0] captured;
    bit [3:0] ir;
    bit ignored;
    start();
    configure_traffic_queues();
    mixed_traffic(900, 600);
    wait_started(0, 20);
    tap.start();
    tap.reset_by_mode();
    tap.ir_scan(IR_BYPASS, ir);
    if (ir[1:0] != 2'b01)
      model.fail($sformatf("instruction capture %b", ir));

    // TAP reset in mid-scan
    tap.step(1'b1, 1'b0, ignored);
    tap.step(1'b0, 1'b0, ignored);
    tap.step(1'b0, 1'b0, ignored);
    tap.step(1'b0, 1'b1, ignored);
    tap.step(1'b0, 1'b1, ignored);
    tap.pulse_reset(3);
    tap.dr_scan(32, '0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      model.fail($sformatf("IDCODE %h after trst_n", captured[31:0]));

    tap.ir_scan(IR_BYPASS, ir);
    tap.dr_scan(9, 512'h1A5, captured);
    if (captured[8:0] != 9'h14A)
      model.fail($sformatf("bypass register gave %h for 1A5", captured[8:0]));
    tap.ir_scan(4'h3, ir);
    tap.dr_scan(5, 512'h13, captured);
    if (captured[4:0] != 5'h06)
      model.fail($sformatf("unused instruction gave %h for 13", captured[4:0]));
    tap.ir_scan(IR_IDCODE, ir, 1);
    tap.dr_scan(32, '0, captured, 13);
    if (captured[31:0] != IDCODE_VALUE)
      model.fail($sformatf("IDCODE %h through Pause-DR", captured[31:0]));

    // capture straight to exit, with no shift
    tap.empty_scan(1'b0);
    tap.dr_scan(32, '0, captured);
    if (captured[31:0] != IDCODE_VALUE)
      model.fail($sformatf("IDCODE %h after a scan without shift", captured[31:0]));
    tap.empty_scan(1'b1);
    tap.ir_scan(IR_BYPASS, ir);
    tap.dr_scan(4, 512'h9, captured);
    if (captured[3:0] != 4'h2)
      model.fail($sformatf("bypass register gave %h for 9 after an instruction scan without shift",
                           captured[3:0]));

    // a one through the bypass register of an unused code starts no BIST run
    tap.ir_scan(4'h0, ir);
    tap.dr_scan(1, 512'h1, captured);
    tap.stop();
    if (ingress_idle())
      model.fail("traffic ended before the TAP serial");
    drain();
    tap.start();
    read_result(19, captured);
    if (captured[18:0] != '0)
      model.fail($sformatf("BIST result %h without a run", captured[18:0]));
    tap.stop();
    finish();
  endtask

  task automatic read_result(int length, output bit [511:0] captured);
    bit [3:0] ir;
    tap.ir_scan(IR_MBIST_RESULT, ir);
    tap.dr_scan(length, '0, captured);
  endtask

  // one MBIST_RUN update from a stopped TAP, begun on a given cycle
  task automatic timed_run_request(int at);
    bit [511:0] captured;
    while (cycle < at)
      @(negedge clk);
    tap.start();
    tap.dr_scan(1, 512'h1, captured);
    tap.stop();
  endtask

  // a run with the macros blocked by scan mode for 10 cycles from delay, so that every macro fails
  task automatic blocked_run(int delay);
    bit [511:0] captured;
    bit [3:0] ir;
    tap.ir_scan(IR_MBIST_RUN, ir);
    tap.dr_scan(1, 512'h1, captured);
    wait_cycles(delay);
    drive_scan(1'b1, 1'b0);
    wait_cycles(10);
    drive_scan(1'b0, 1'b0);
    wait_cycles(3000);
  endtask

  // MBIST_RESULT captured on the third rising edge of tck from the next falling one, with rst_n falling
  // lead ns before that edge
  task automatic reset_capture(real lead, output bit [511:0] captured);
    realtime capture_at;
    @(negedge tck);
    capture_at = $realtime + 140.0;
    fork
      tap.dr_scan(19, '0, captured);
      begin
        #(capture_at - lead - $realtime);
        reset_remaining = 32;
      end
    join
  endtask

  function void check_capture(bit [511:0] captured, bit [511:0] finished, string name);
    if (captured[0] ? captured[18:0] != finished[18:0] : captured[18:0] != '0)
      model.fail($sformatf("%s reads %h, the finished run %h", name, captured[18:0], finished[18:0]));
  endfunction

  task automatic run_bist();
    bit [511:0] captured;
    bit [511:0] finished;
    bit [3:0] ir;
    int polls;
    int request_at;
    watchdog = 200000;
    start();
    tap.start();
    tap.reset_by_mode();

    // only done and the first two macros are shifted here, to keep the run short.
    read_result(19, captured);
    if (captured[18:0] != '0)
      model.fail($sformatf("BIST result before any run not zero: %h", captured[18:0]));

    configure_traffic_queues();
    mixed_traffic(40, 300);
    drain();

    tap.ir_scan(IR_MBIST_RUN, ir);
    tap.dr_scan(1, 512'h1, captured);

    // a second request while the run is going on, which must also end without a failure
    wait_cycles(200);
    tap.ir_scan(IR_MBIST_RUN, ir);
    tap.dr_scan(1, 512'h1, captured);

    // engine quiet during BIST
    for (int i = 0; i < 1500 && model.errors < 10; i++) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++)
        if (rx_tready[p] !== 1'b0 || wr_awvalid[p] !== 1'b0 || wr_wvalid[p] !== 1'b0)
          model.fail($sformatf("port %0d ready or valid high during BIST", p));
      if (cq_awvalid !== 1'b0 || cq_wvalid !== 1'b0)
        model.fail("completion port valid high during BIST");
    end
    wait_cycles(2500);

    polls = 0;
    captured = '0;
    while (!captured[0] && polls < 3) begin
      read_result(307, captured);
      polls++;
    end
    if (!captured[0])
      model.fail("BIST not done");
    if (captured[306:1] != '0)
      model.fail($sformatf("BIST result %h", captured[306:0]));

    // a TAP reset keeps the result
    tap.pulse_reset(2);
    read_result(19, captured);
    if (captured[18:0] != 19'd1)
      model.fail($sformatf("BIST result after trst_n %h", captured[18:0]));

    // Two requests from the same tck phase land 769 cycles apart, on the first read of up r1 w0 in the
    // 256-word macros. The macro output then still holds what the last w1 read before writing, which no
    // compare may use.
    tap.ir_scan(IR_MBIST_RUN, ir);
    tap.stop();
    request_at = cycle + 50;
    timed_run_request(request_at);
    timed_run_request(request_at + RESTART_CYCLES);
    tap.start();
    wait_cycles(2700);
    polls = 0;
    captured = '0;
    while (!captured[0] && polls < 3) begin
      read_result(307, captured);
      polls++;
    end
    if (!captured[0])
      model.fail("BIST not done after a restart on the first read of up r1 w0");
    if (captured[306:1] != '0)
      model.fail($sformatf("BIST result after a restart on the first read of up r1 w0: %h", captured[306:0]));
    tap.stop();

    // contexts and ring pointers cleared
    model.clear_memories();
    send(0, 5, 14, 100);
    configure_traffic_queues();
    mixed_traffic(40, 300);
    drain();

    // scan mode for 10 cycles of a run blocks every macro and returns the write data on reads, so the
    // engines lose writes and miscompare. The windows fall in up r0,w1 of the 256-word macros and in down
    // r0,w1 of the 64-word ones, where either cause gives the same or the next address.
    tap.start();
    for (int delay = 320; delay <= 370; delay += 50) begin
      blocked_run(delay);
      read_result(307, captured);
      check_blocked_result(captured);
    end

    // Capture-DR on each of the first three tck edges after an rst_n clear of a failing run, and the first
    // capture after a start. Every capture must read that run or zeros.
    for (int lead = 8; lead <= 88; lead += 20) begin
      blocked_run(320);
      read_result(19, finished);
      if (finished[0] != 1'b1 || finished[1] != 1'b1 || finished[10] != 1'b1)
        model.fail($sformatf("blocked BIST run before a reset reads %h", finished[18:0]));
      reset_capture(real'(lead), captured);
      check_capture(captured, finished, $sformatf("Capture-DR %0d ns after rst_n fell", lead));
      wait_cycles(READY_CYCLES);
    end
    blocked_run(320);
    read_result(19, finished);
    tap.ir_scan(IR_MBIST_RUN, ir);
    tap.dr_scan(1, 512'h1, captured);
    read_result(19, captured);
    check_capture(captured, finished, "first Capture-DR after a start");
    wait_cycles(3000);
    tap.stop();

    model.clear_memories();
    configure_traffic_queues();
    mixed_traffic(20, 300);
    drain();
    finish();
  endtask

  // every macro failed, at adjacent addresses within each group of macros that run in step
  function void check_blocked_result(bit [511:0] result);
    int group [34];
    int address [4];
    int highest [4];
    bit seen [4];
    if (!result[0])
      model.fail("blocked BIST run not done");
    for (int n = 0; n < PORTS; n++)
      for (int k = 0; k < 7; k++)
        group[7 * n + k] = (k == 1 || k == 2) ? 1 : 0;
    group[28] = 3;
    group[29] = 3;
    for (int m = 30; m < 34; m++)
      group[m] = 2;
    for (int g = 0; g < 4; g++)
      seen[g] = 0;
    for (int m = 0; m < 34; m++) begin
      int first;
      first = int'(result[2 + 9 * m +: 8]);
      if (!result[1 + 9 * m])
        model.fail($sformatf("macro %0d passed a BIST run with blocked writes", m));
      if (!seen[group[m]]) begin
        seen[group[m]] = 1;
        address[group[m]] = first;
        highest[group[m]] = first;
      end
      if (first < address[group[m]])
        address[group[m]] = first;
      if (first > highest[group[m]])
        highest[group[m]] = first;
    end
    for (int g = 0; g < 4; g++)
      if (highest[g] - address[g] > 1)
        model.fail($sformatf("first failing addresses %0d to %0d in one group of macros", address[g],
                             highest[g]));
    $display("blocked BIST run: first failing addresses %0d and %0d in the partitions, %0d and %0d in the top",
             address[0], address[1], address[2], address[3]);
  endfunction

  // accepted beats over offered cycles of one port in the window
  function real window_rate(int p);
    return (offered[p] == 0) ? 0.0 : real'(accepted[p]) / real'(offered[p]);
  endfunction

  // slow stream at FLUSH_TIME 1023 beside a fast stream whose bursts are answered after error_mask
  task automatic errored_phase(int queue, bit [63:0] mask, bit swap);
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(p, hds_ref::FLUSH_TIME, 64'd1023);
      queue_setup(p, queue, 1 << 20, 1 << 20, 0, 65535);
      hosts[p].error_stream = (p % 2) ^ swap;
      hosts[p].error_mask = mask;
    end
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, queue, (hosts[p].error_stream == 0) ? 62 : 2, 64);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].error_stream = -1;
      cfg_write(p, hds_ref::FLUSH_TIME, 64'd64);
    end
  endtask

  task automatic run_models();
    int credit_drops;
    longint partial_mark [PORTS];
    start();
    top_setup(4, 64);
    for (int p = 0; p < PORTS; p++)
      port_setup(p, 1518, 64);
    clear_measure();
    measure_from = 20;
    measure_until = 20;
    measure_enable = 1;

    // one-beat packets back to back on one queue, then one-beat packets each followed at once by a longer one
    queue_setup(0, 10, 1 << 20, 1 << 20, 0, 65535);
    queue_setup(1, 11, 1 << 20, 1 << 20, 0, 65535);
    for (int i = 0; i < 400; i++) begin
      send(0, 10, $urandom_range(40), $urandom_range(32, 1));
      if (i % 2 == 0)
        send(1, 11, $urandom_range(64), $urandom_range(32, 1));
      else
        send(1, 11, $urandom_range(64), $urandom_range(96, 33));
    end

    // two queues with few credits and commands in flight, as in the allocator model
    queue_setup(2, 20, 256, 2048, 5, 2);
    queue_setup(2, 21, 300, 4096, 0, 2);
    for (int i = 0; i < 120; i++)
      send(2, 20 + $urandom_range(1), $urandom_range(80), $urandom_range(96, 1));

    // a commit waiting behind the next read, at ring and page ends
    queue_setup(3, 30, 256, 2048, 0, 65535, 200, 0);
    for (int i = 0; i < 400; i++)
      send(3, 30, $urandom_range(64), (i % 3 == 0) ? $urandom_range(96, 65) : $urandom_range(64, 1));

    for (int i = 0; i < 12; i++) begin
      wait_started(2, 10 * i + 5);
      case (i % 4)
        0: command(2, 20, hds_ref::OP_GRANT, 2);
        1: command(2, 21, hds_ref::OP_DISABLE);
        2: command(2, 21, hds_ref::OP_ENABLE);
        default: command(2, 21, hds_ref::OP_GRANT, 1);
      endcase
    end
    drain();
    measure_enable = 0;

    // two one-beat packets in a row are followed by two cycles with rx_tready low
    $display("models port 0: %0d one-beat packets in %0d offered cycles", accepted[0], offered[0]);
    if (offered[0] < 400 || 2 * accepted[0] > offered[0] + 4 || 2 * accepted[0] < offered[0] - 4)
      model.fail($sformatf("port 0 one-beat packets at %0.3f per cycle, not one every two cycles",
                           window_rate(0)));
    credit_drops = int'(model.counter[2][hds_ref::CNT_DROP_CREDIT - 8]);
    if (credit_drops == 0 || model.counter[2][hds_ref::CNT_PKTS - 8] < 10)
      model.fail($sformatf("port 2: %0d accepted and %0d credit drops",
                           model.counter[2][hds_ref::CNT_PKTS - 8], credit_drops));

    // errored bursts of one stream while the oldest completion waits for the other stream
    errored_phase(40, 64'hAAAA_AAAA_AAAA_AAAA, 1'b0);
    for (int p = 0; p < PORTS; p++)
      if (model.most_waiting_ranges[p][p % 2] <= 4)
        model.fail($sformatf("port %0d: %0d errored ranges behind a waiting completion, not more than 4", p,
                             model.most_waiting_ranges[p][p % 2]));
    $display("models: %0d widened reports", model.widened_reports);

    // four groups of adjacent errored bursts fit the list, so no report may be widened
    errored_phase(41, 64'h0DB6, 1'b1);

    // fast responses, so the ring lookup and the completion bus limit the rate
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].response_delay = 4;
      queue_setup(p, 50, 4096, 16384, 0, 65535);
      queue_setup(p, 51, 4096, 16384, 6, 65535);
    end
    for (int i = 0; i < 200; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 50 + i % 2, $urandom_range(40), $urandom_range(64, 1));
    drain();

    // Longer packets at the same response time. The stored records then often run out while new ones still
    // arrive, which is when a spill line may bypass the record regions.
    for (int i = 0; i < 300; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 50 + i % 2, $urandom_range(60), $urandom_range(200, 1));
    drain();

    // a slow stream of 8 bytes per packet completes each line 6 cycles after its first byte, so a FLUSH_TIME
    // of 12 closes none early. The fast responses are kept so that the input never stalls.
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(p, hds_ref::FLUSH_TIME, 64'd12);
      queue_setup(p, 52, 1 << 20, 1 << 20, 0, 65535);
      partial_mark[p] = hosts[p].partial_lines;
      hosts[p].check_flush(12);
    end
    for (int i = 0; i < 200; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 52, (p % 2 == 0) ? 56 : 8, 64);
    drain();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].check_flush(-1);
      if (hosts[p].partial_lines != partial_mark[p])
        model.fail($sformatf("port %0d sent %0d partial lines of streams that fill a line in 6 cycles", p,
                             hosts[p].partial_lines - partial_mark[p]));
      if (hosts[p].flush_bursts < 20)
        model.fail($sformatf("port %0d: only %0d bursts closed by the flush time", p, hosts[p].flush_bursts));
      $display("models port %0d: %0d bursts closed by the flush time, AW %0d to %0d cycles after the first byte",
               p, hosts[p].flush_bursts, hosts[p].flush_least, hosts[p].flush_most);
    end
    finish();
  endtask

  task automatic run_slow();
    // Phase 0 starts every header ring at offset 0. Phase 1 runs small header lengths from other ring offsets,
    // which shift the header line writes against the record lines. Both keep the reset FLUSH_TIME of 64 and
    // must take one beat per cycle. Phase 2 raises FLUSH_TIME to 72, where the header record rings run full
    // at these header lengths, and must still take one beat per cycle. Phase 3 runs hdr_len 1 at a FLUSH_TIME
    // of 128, whose record lines do not fit the header pair (plan, Flush time and record regions); it must
    // keep at least 0.8011 beats per cycle on every port.
    localparam int PHASES = 4;
    int hdr [PHASES][PORTS] = '{'{1, 63, 1, 63}, '{1, 3, 7, 5}, '{1, 4, 2, 3}, '{1, 1, 1, 1}};
    int offset [PHASES][PORTS] = '{'{0, 0, 0, 0}, '{11, 15, 11, 31}, '{19, 20, 5, 9}, '{3, 7, 11, 28}};
    int flush_time [PHASES] = '{64, 64, 72, 128};
    int packets [PHASES] = '{3000, 4000, 4000, 12000};
    int warmup [PHASES] = '{500, 500, 1000, 2000};
    real least [PHASES] = '{1.0, 1.0, 1.0, 0.8011};
    bit [63:0] data;
    start();
    top_setup(4, 64);

    // FLUSH_TIME and MAX_LEN keep their reset values until phase 2
    for (int p = 0; p < PORTS; p++) begin
      cfg_write(p, hds_ref::PORT_BASE, 64'($urandom_range(32'h7FFF, 1)));
      cfg_read(p, hds_ref::FLUSH_TIME, data);
      cfg_read(p, hds_ref::MAX_LEN, data);
    end
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int p = 0; p < PORTS; p++) begin
        if (flush_time[phase] != 64)
          cfg_write(p, hds_ref::FLUSH_TIME, 64'(flush_time[phase]));
        queue_setup(p, 3 + 4 * phase + p, 1 << 20, 1 << 20, 0, 65535, offset[phase][p]);
      end
      clear_measure();
      measure_from = warmup[phase];
      measure_until = 16;
      measure_enable = 1;
      for (int i = 0; i < packets[phase]; i++)
        for (int p = 0; p < PORTS; p++)
          send(p, 3 + 4 * phase + p, hdr[phase][p], 64);
      drain();
      measure_enable = 0;
      for (int p = 0; p < PORTS; p++) begin
        $display("slow port %0d, FLUSH_TIME %0d, hdr_len %0d, ring offset %0d: %0d beats in %0d offered cycles (%0.4f), first stall at cycle %0d",
                 p, flush_time[phase], hdr[phase][p], offset[phase][p], accepted[p], offered[p], window_rate(p),
                 first_stall[p]);
        if (offered[p] < 4000)
          model.fail($sformatf("slow port %0d measured over %0d cycles only", p, offered[p]));
        else if ((least[phase] == 1.0) ? (accepted[p] != offered[p]) : (window_rate(p) < least[phase]))
          model.fail($sformatf("slow port %0d, FLUSH_TIME %0d, hdr_len %0d, ring offset %0d at %0.4f beats per cycle",
                               p, flush_time[phase], hdr[phase][p], offset[phase][p], window_rate(p)));
      end
    end
    finish();
  endtask

  task automatic run_backpressure();
    int serial;
    start();
    set_ready(50);
    gap_percent = 30;
    top_setup(2, 24);
    for (int p = 0; p < PORTS; p++) begin
      port_setup(p, 1518, 32);
      for (int q = 0; q < 4; q++)
        queue_setup(p, 60 + q, 1024, 4096, 2 * q, 65535);
    end
    for (int i = 0; i < 80; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 60 + $urandom_range(3), $urandom_range(90), $urandom_range(400, 1),
             ($urandom_range(3) == 0) ? $urandom_range(6) : 0);
    wait_started(2, 30);
    command(2, 61, hds_ref::OP_GRANT, 100);
    request(1'b1, 2, hds_ref::CTX_CMD, 64'(hds_ref::OP_READ << 8 | 62), 1'b1, 2, serial);
    request(1'b0, 2, hds_ref::CTX_LO, '0, 1'b1, 2, serial);
    request(1'b0, 2, hds_ref::CTX_HI, '0, 1'b1, 2, serial);
    drain();

    // responses held back while requests wait, so the router meets a full output slice
    cfg_ready_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      request(1'b0, 4, hds_ref::CQ_FLUSH, '0, 1'b1, 2, serial);
      request(1'b0, p, hds_ref::MAX_LEN, '0, 1'b1, 2, serial);
    end
    wait_cycles(60);
    cfg_ready_percent = 50;
    wait_response(serial);
    wait_cycles(20);

    set_ready(100);
    gap_percent = 0;
    record_capacity();
    long_stall();
    toggled_stalls();
    finish();
  endtask

  // 64-byte packets on one packed queue per port while the completion port stalls: the records fill the
  // record rings of both pairs before the hold stops the input. The hold rises only once neither pair has 10
  // free lines in both rings, and a pair's record lines alternate between its rings, so the rings then hold at
  // least 33 + 32 header and 119 + 118 payload lines, 604 records.
  task automatic record_capacity();
    int taken [PORTS];
    for (int p = 0; p < PORTS; p++)
      queue_setup(p, 2, 65536, 65536, 0, 65535);
    hosts[COMPLETION].ready_percent = 0;
    for (int p = 0; p < PORTS; p++) begin
      taken[p] = packets_started[p];
      for (int i = 0; i < 1200; i++)
        send(p, 2, 14, 64);
    end
    wait_cycles(4000);
    for (int p = 0; p < PORTS; p++) begin
      taken[p] = packets_started[p] - taken[p];
      $display("record capacity port %0d: %0d packets taken with the completion port stalled", p, taken[p]);
      if (taken[p] < 604)
        model.fail($sformatf("port %0d took %0d packets with the completion port stalled, not 604 or more", p,
                             taken[p]));
      send_queue[p].delete();
    end
    hosts[COMPLETION].ready_percent = 100;
    drain();
  endtask

  // Long packets on one packed queue per port while the completion port stalls for 5,000 cycles. The write
  // hosts answer each burst at once, so the written lines of a port run far ahead of its oldest completion.
  task automatic long_stall();
    for (int p = 0; p < PORTS; p++) begin
      queue_setup(p, 1, 65536, 65536, 0, 65535);
      hosts[p].response_delay = 1;
    end
    hosts[COMPLETION].ready_percent = 0;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 120; i++)
        send(p, 1, 0, 1500);
    wait_cycles(5000);
    for (int p = 0; p < PORTS; p++)
      send_queue[p].delete();
    hosts[COMPLETION].ready_percent = 100;
    drain();

    // the ports take traffic again
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 4; i++)
        send(p, 1, 0, 1500);
    drain();
  endtask

  // short packets on two packed queues per port, one-beat packets among them, while the completion port
  // stalls and resumes in rounds of several lengths; the last stall meets error responses
  task automatic tiny_packets(int count);
    int next_queue [PORTS];
    for (int p = 0; p < PORTS; p++) begin
      next_queue[p] = 4 * p;
      for (int i = 0; i < count; i++) begin
        if ($urandom_range(1) == 1)
          next_queue[p] = (4 * p) + 1 - (next_queue[p] % 2);
        send(p, next_queue[p], $urandom_range(64), $urandom_range(64, 1));
      end
    end
  endtask

  task automatic stall_rounds(int low, int high, int rounds);
    for (int round = 0; round < rounds; round++) begin
      hosts[COMPLETION].ready_percent = 0;
      wait_cycles(low);
      hosts[COMPLETION].ready_percent = 100;
      wait_cycles(high);
    end
  endtask

  task automatic toggled_stalls();
    for (int p = 0; p < PORTS; p++) begin
      queue_setup(p, 4 * p, 65536, 65536, 0, 65535);
      queue_setup(p, 4 * p + 1, 65536, 65536, 0, 65535);
    end
    watchdog = cycle + 200000;
    tiny_packets(40000);
    stall_rounds(4000, 1500, 24);
    stall_rounds(1000, 300, 8);
    stall_rounds(30, 10, 100);
    for (int p = 0; p < PORTS; p++)
      hosts[p].error_percent = 50;
    stall_rounds(3000, 500, 1);
    for (int p = 0; p < PORTS; p++)
      send_queue[p].delete();
    drain();
    for (int p = 0; p < PORTS; p++) begin
      hosts[p].error_percent = 0;
      hosts[p].response_delay = 256;
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    model = new();
    for (int h = 0; h <= PORTS; h++)
      hosts[h] = new(model, h);
    cycle = 0;
    watchdog = 100000;
    reset_remaining = 0;
    reset_next = 0;
    low_count = 0;
    since_release = 0;
    ready_seen = '1;
    early_failed = 0;
    slowest_ready = 0;
    window_failed = 0;
    release_offers = '0;
    gap_percent = 0;
    measure_enable = 0;
    measure_from = 0;
    measure_until = 0;
    cfg_sending = 0;
    cfg_beat = 0;
    cfg_holding = 0;
    cfg_second = 0;
    cfg_issued = 0;
    cfg_done = 0;
    cfg_ready_percent = 100;
    for (int p = 0; p < PORTS; p++) begin
      sending[p] = 0;
      beat[p] = 0;
      beat_total[p] = 0;
      idle_cycles[p] = 0;
      offering_first[p] = 0;
      packets_started[p] = 0;
      measuring[p] = 0;
      for (int q = 0; q < 256; q++)
        blocked[p][q] = 0;
    end
    clear_measure();

    case (test)
      "workload": run_workload();
      "stress": run_stress();
      "rate": run_rate();
      "random": run_random();
      "wrap": run_wrap();
      "errors": run_errors();
      "reset_core": run_reset_core();
      "reset_tap": run_reset_tap();
      "bist": run_bist();
      "backpressure": run_backpressure();
      "models": run_models();
      "slow": run_slow();
      default: begin
        $display("BENCH FAIL unknown test %s", test);
        $finish;
      end
    endcase
  end

endmodule
