module hds_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic [255:0]  rx0_tdata,
  input  logic [31:0]   rx0_tkeep,
  input  logic          rx0_tlast,
  input  logic          rx0_tvalid,
  output logic          rx0_tready,
  input  logic [7:0]    rx0_tuser_queue,
  input  logic [7:0]    rx0_tuser_hdr_len,
  input  logic [255:0]  rx1_tdata,
  input  logic [31:0]   rx1_tkeep,
  input  logic          rx1_tlast,
  input  logic          rx1_tvalid,
  output logic          rx1_tready,
  input  logic [7:0]    rx1_tuser_queue,
  input  logic [7:0]    rx1_tuser_hdr_len,
  input  logic [255:0]  rx2_tdata,
  input  logic [31:0]   rx2_tkeep,
  input  logic          rx2_tlast,
  input  logic          rx2_tvalid,
  output logic          rx2_tready,
  input  logic [7:0]    rx2_tuser_queue,
  input  logic [7:0]    rx2_tuser_hdr_len,
  input  logic [255:0]  rx3_tdata,
  input  logic [31:0]   rx3_tkeep,
  input  logic          rx3_tlast,
  input  logic          rx3_tvalid,
  output logic          rx3_tready,
  input  logic [7:0]    rx3_tuser_queue,
  input  logic [7:0]    rx3_tuser_hdr_len,
  output logic          wr0_awvalid,
  input  logic          wr0_awready,
  output logic [47:0]   wr0_awaddr,
  output logic [7:0]    wr0_awlen,
  output logic          wr0_wvalid,
  input  logic          wr0_wready,
  output logic [255:0]  wr0_wdata,
  output logic [31:0]   wr0_wstrb,
  output logic          wr0_wlast,
  input  logic          wr0_bvalid,
  output logic          wr0_bready,
  input  logic [1:0]    wr0_bresp,
  output logic          wr1_awvalid,
  input  logic          wr1_awready,
  output logic [47:0]   wr1_awaddr,
  output logic [7:0]    wr1_awlen,
  output logic          wr1_wvalid,
  input  logic          wr1_wready,
  output logic [255:0]  wr1_wdata,
  output logic [31:0]   wr1_wstrb,
  output logic          wr1_wlast,
  input  logic          wr1_bvalid,
  output logic          wr1_bready,
  input  logic [1:0]    wr1_bresp,
  output logic          wr2_awvalid,
  input  logic          wr2_awready,
  output logic [47:0]   wr2_awaddr,
  output logic [7:0]    wr2_awlen,
  output logic          wr2_wvalid,
  input  logic          wr2_wready,
  output logic [255:0]  wr2_wdata,
  output logic [31:0]   wr2_wstrb,
  output logic          wr2_wlast,
  input  logic          wr2_bvalid,
  output logic          wr2_bready,
  input  logic [1:0]    wr2_bresp,
  output logic          wr3_awvalid,
  input  logic          wr3_awready,
  output logic [47:0]   wr3_awaddr,
  output logic [7:0]    wr3_awlen,
  output logic          wr3_wvalid,
  input  logic          wr3_wready,
  output logic [255:0]  wr3_wdata,
  output logic [31:0]   wr3_wstrb,
  output logic          wr3_wlast,
  input  logic          wr3_bvalid,
  output logic          wr3_bready,
  input  logic [1:0]    wr3_bresp,
  output logic          cq_awvalid,
  input  logic          cq_awready,
  output logic [47:0]   cq_awaddr,
  output logic          cq_wvalid,
  input  logic          cq_wready,
  output logic [511:0]  cq_wdata,
  output logic [63:0]   cq_wstrb,
  output logic          cq_wlast,
  input  logic          cq_bvalid,
  output logic          cq_bready,
  input  logic [1:0]    cq_bresp,
  input  logic [63:0]   cfg_in_tdata,
  input  logic          cfg_in_tvalid,
  output logic          cfg_in_tready,
  input  logic          cfg_in_tlast,
  output logic [63:0]   cfg_out_tdata,
  output logic          cfg_out_tvalid,
  input  logic          cfg_out_tready,
  output logic          cfg_out_tlast,
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,
  input  logic          scan_clk,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [71:0]   scan_in,
  output logic [71:0]   scan_out
);

  logic                core_clk;
  logic                reset_sync_n;
  logic [3:0]          port_rst_n;
  logic [3:0]          spine_rst_n;
  logic                top_rst_n;

  logic [3:0]          port_awvalid;
  logic [3:0]          port_awready;
  logic [3:0][47:0]    port_awaddr;
  logic [3:0][7:0]     port_awlen;
  logic [3:0]          port_wvalid;
  logic [3:0]          port_wready;
  logic [3:0][255:0]   port_wdata;
  logic [3:0][31:0]    port_wstrb;
  logic [3:0]          port_wlast;
  logic [3:0]          port_bvalid;
  logic [3:0]          port_bready;
  logic [3:0][1:0]     port_bresp;

  logic [3:0]          cpl_valid;
  logic [3:0]          cpl_ready;
  logic [3:0][127:0]   cpl_entry;
  logic [2:0]          bus_valid;
  logic [3:0]          credit;
  logic [245:0]        bus_entry;
  logic                hold;

  logic [3:0]          cfg_req_valid;
  logic [3:0]          cfg_req_ready;
  logic                cfg_req_write;
  logic [11:0]         cfg_req_addr;
  logic [63:0]         cfg_req_wdata;
  logic [3:0]          cfg_rsp_valid;
  logic [3:0][63:0]    cfg_rsp_rdata;
  logic [3:0]          cfg_rsp_error;
  logic                local_access;
  logic [63:0]         local_read_data;
  logic                local_error;
  logic [17:0]         cq_base;
  logic [3:0]          ring_log2;
  logic [9:0]          flush_time;
  logic                line_event;
  logic                error_event;

  logic                run_toggle;
  logic                bist_start;
  logic                bist_running;
  logic                bist_done;
  logic                bist_done_synchronized;
  logic [305:0]        bist_result;
  logic [3:0]          port_bist_busy;
  logic [3:0]          port_bist_done;
  logic [27:0]         port_bist_fail;
  logic [223:0]        port_bist_fail_addr;
  logic                top_bist_busy;
  logic                top_bist_done;
  logic [5:0]          top_bist_fail;
  logic [47:0]         top_bist_fail_addr;
  logic                macro_start;
  logic [5:0]          macro_busy;
  logic [5:0]          macro_done;
  logic [5:0]          macro_fail;
  logic [47:0]         macro_fail_addr;

  // root clock and reset
  hds_clock_mux u_clock_mux (
    .clk     (clk),
    .scan_clk (scan_clk),
    .select  (scan_mode && scan_en),
    .clk_out (core_clk)
  );

  // The synchronizer is tied out of reset because a low rst_n clears it in two cycles.
  hds_sync #(.WIDTH(1)) u_reset_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (rst_n),
    .sync_out (reset_sync_n)
  );

  hds_reset_pipe u_reset_pipe (
    .clk          (core_clk),
    .reset_sync_n (reset_sync_n),
    .port_rst_n   (port_rst_n),
    .spine_rst_n  (spine_rst_n),
    .top_rst_n    (top_rst_n)
  );

  // partition chains pass straight through, the top's own chains are stitched after placement
  assign scan_out[71:64] = 8'b0;

  hds_port u_port0 (
    .clk              (core_clk),
    .rst_n            (port_rst_n[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:0]),
    .scan_out         (scan_out[15:0]),
    .rx_tdata         (rx0_tdata),
    .rx_tkeep         (rx0_tkeep),
    .rx_tlast         (rx0_tlast),
    .rx_tvalid        (rx0_tvalid),
    .rx_tready        (rx0_tready),
    .rx_tuser_queue   (rx0_tuser_queue),
    .rx_tuser_hdr_len (rx0_tuser_hdr_len),
    .wr_awvalid       (port_awvalid[0]),
    .wr_awready       (port_awready[0]),
    .wr_awaddr        (port_awaddr[0]),
    .wr_awlen         (port_awlen[0]),
    .wr_wvalid        (port_wvalid[0]),
    .wr_wready        (port_wready[0]),
    .wr_wdata         (port_wdata[0]),
    .wr_wstrb         (port_wstrb[0]),
    .wr_wlast         (port_wlast[0]),
    .wr_bvalid        (port_bvalid[0]),
    .wr_bready        (port_bready[0]),
    .wr_bresp         (port_bresp[0]),
    .cpl_valid        (cpl_valid[0]),
    .cpl_ready        (cpl_ready[0]),
    .cpl_entry        (cpl_entry[0]),
    .cfg_req_valid    (cfg_req_valid[0]),
    .cfg_req_ready    (cfg_req_ready[0]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[0]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[0]),
    .cfg_rsp_error    (cfg_rsp_error[0]),
    .bist_start       (bist_start),
    .bist_busy        (port_bist_busy[0]),
    .bist_done        (port_bist_done[0]),
    .bist_fail        (port_bist_fail[6:0]),
    .bist_fail_addr   (port_bist_fail_addr[55:0])
  );

  hds_port u_port1 (
    .clk              (core_clk),
    .rst_n            (port_rst_n[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16]),
    .rx_tdata         (rx1_tdata),
    .rx_tkeep         (rx1_tkeep),
    .rx_tlast         (rx1_tlast),
    .rx_tvalid        (rx1_tvalid),
    .rx_tready        (rx1_tready),
    .rx_tuser_queue   (rx1_tuser_queue),
    .rx_tuser_hdr_len (rx1_tuser_hdr_len),
    .wr_awvalid       (port_awvalid[1]),
    .wr_awready       (port_awready[1]),
    .wr_awaddr        (port_awaddr[1]),
    .wr_awlen         (port_awlen[1]),
    .wr_wvalid        (port_wvalid[1]),
    .wr_wready        (port_wready[1]),
    .wr_wdata         (port_wdata[1]),
    .wr_wstrb         (port_wstrb[1]),
    .wr_wlast         (port_wlast[1]),
    .wr_bvalid        (port_bvalid[1]),
    .wr_bready        (port_bready[1]),
    .wr_bresp         (port_bresp[1]),
    .cpl_valid        (cpl_valid[1]),
    .cpl_ready        (cpl_ready[1]),
    .cpl_entry        (cpl_entry[1]),
    .cfg_req_valid    (cfg_req_valid[1]),
    .cfg_req_ready    (cfg_req_ready[1]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[1]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[1]),
    .cfg_rsp_error    (cfg_rsp_error[1]),
    .bist_start       (bist_start),
    .bist_busy        (port_bist_busy[1]),
    .bist_done        (port_bist_done[1]),
    .bist_fail        (port_bist_fail[13:7]),
    .bist_fail_addr   (port_bist_fail_addr[111:56])
  );

  hds_port u_port2 (
    .clk              (core_clk),
    .rst_n            (port_rst_n[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[47:32]),
    .scan_out         (scan_out[47:32]),
    .rx_tdata         (rx2_tdata),
    .rx_tkeep         (rx2_tkeep),
    .rx_tlast         (rx2_tlast),
    .rx_tvalid        (rx2_tvalid),
    .rx_tready        (rx2_tready),
    .rx_tuser_queue   (rx2_tuser_queue),
    .rx_tuser_hdr_len (rx2_tuser_hdr_len),
    .wr_awvalid       (port_awvalid[2]),
    .wr_awready       (port_awready[2]),
    .wr_awaddr        (port_awaddr[2]),
    .wr_awlen         (port_awlen[2]),
    .wr_wvalid        (port_wvalid[2]),
    .wr_wready        (port_wready[2]),
    .wr_wdata         (port_wdata[2]),
    .wr_wstrb         (port_wstrb[2]),
    .wr_wlast         (port_wlast[2]),
    .wr_bvalid        (port_bvalid[2]),
    .wr_bready        (port_bready[2]),
    .wr_bresp         (port_bresp[2]),
    .cpl_valid        (cpl_valid[2]),
    .cpl_ready        (cpl_ready[2]),
    .cpl_entry        (cpl_entry[2]),
    .cfg_req_valid    (cfg_req_valid[2]),
    .cfg_req_ready    (cfg_req_ready[2]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[2]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[2]),
    .cfg_rsp_error    (cfg_rsp_error[2]),
    .bist_start       (bist_start),
    .bist_busy        (port_bist_busy[2]),
    .bist_done        (port_bist_done[2]),
    .bist_fail        (port_bist_fail[20:14]),
    .bist_fail_addr   (port_bist_fail_addr[167:112])
  );

  hds_port u_port3 (
    .clk              (core_clk),
    .rst_n            (port_rst_n[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[63:48]),
    .scan_out         (scan_out[63:48]),
    .rx_tdata         (rx3_tdata),
    .rx_tkeep         (rx3_tkeep),
    .rx_tlast         (rx3_tlast),
    .rx_tvalid        (rx3_tvalid),
    .rx_tready        (rx3_tready),
    .rx_tuser_queue   (rx3_tuser_queue),
    .rx_tuser_hdr_len (rx3_tuser_hdr_len),
    .wr_awvalid       (port_awvalid[3]),
    .wr_awready       (port_awready[3]),
    .wr_awaddr        (port_awaddr[3]),
    .wr_awlen         (port_awlen[3]),
    .wr_wvalid        (port_wvalid[3]),
    .wr_wready        (port_wready[3]),
    .wr_wdata         (port_wdata[3]),
    .wr_wstrb         (port_wstrb[3]),
    .wr_wlast         (port_wlast[3]),
    .wr_bvalid        (port_bvalid[3]),
    .wr_bready        (port_bready[3]),
    .wr_bresp         (port_bresp[3]),
    .cpl_valid        (cpl_valid[3]),
    .cpl_ready        (cpl_ready[3]),
    .cpl_entry        (cpl_entry[3]),
    .cfg_req_valid    (cfg_req_valid[3]),
    .cfg_req_ready    (cfg_req_ready[3]),
    .cfg_req_write    (cfg_req_write),
    .cfg_req_addr     (cfg_req_addr),
    .cfg_req_wdata    (cfg_req_wdata),
    .cfg_rsp_valid    (cfg_rsp_valid[3]),
    .cfg_rsp_rdata    (cfg_rsp_rdata[3]),
    .cfg_rsp_error    (cfg_rsp_error[3]),
    .bist_start       (bist_start),
    .bist_busy        (port_bist_busy[3]),
    .bist_done        (port_bist_done[3]),
    .bist_fail        (port_bist_fail[27:21]),
    .bist_fail_addr   (port_bist_fail_addr[223:168])
  );

  // write spine at the south edge
  hds_spine u_spine (
    .clk          (core_clk),
    .rst_n        (spine_rst_n),
    .port_awvalid (port_awvalid),
    .port_awready (port_awready),
    .port_awaddr  (port_awaddr),
    .port_awlen   (port_awlen),
    .port_wvalid  (port_wvalid),
    .port_wready  (port_wready),
    .port_wdata   (port_wdata),
    .port_wstrb   (port_wstrb),
    .port_wlast   (port_wlast),
    .port_bvalid  (port_bvalid),
    .port_bready  (port_bready),
    .port_bresp   (port_bresp),
    .host_awvalid ({wr3_awvalid, wr2_awvalid, wr1_awvalid, wr0_awvalid}),
    .host_awready ({wr3_awready, wr2_awready, wr1_awready, wr0_awready}),
    .host_awaddr  ({wr3_awaddr, wr2_awaddr, wr1_awaddr, wr0_awaddr}),
    .host_awlen   ({wr3_awlen, wr2_awlen, wr1_awlen, wr0_awlen}),
    .host_wvalid  ({wr3_wvalid, wr2_wvalid, wr1_wvalid, wr0_wvalid}),
    .host_wready  ({wr3_wready, wr2_wready, wr1_wready, wr0_wready}),
    .host_wdata   ({wr3_wdata, wr2_wdata, wr1_wdata, wr0_wdata}),
    .host_wstrb   ({wr3_wstrb, wr2_wstrb, wr1_wstrb, wr0_wstrb}),
    .host_wlast   ({wr3_wlast, wr2_wlast, wr1_wlast, wr0_wlast}),
    .host_bvalid  ({wr3_bvalid, wr2_bvalid, wr1_bvalid, wr0_bvalid}),
    .host_bready  ({wr3_bready, wr2_bready, wr1_bready, wr0_bready}),
    .host_bresp   ({wr3_bresp, wr2_bresp, wr1_bresp, wr0_bresp})
  );

  // completions
  hds_cpl_collect u_cpl_collect (
    .clk       (core_clk),
    .rst_n     (spine_rst_n),
    .hold      (hold),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_entry (cpl_entry),
    .credit    (credit),
    .bus_valid (bus_valid),
    .bus_entry (bus_entry)
  );

  hds_cpl_agg u_cpl_agg (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .scan_mode      (scan_mode),
    .bist_running   (bist_running),
    .hold           (hold),
    .bus_valid      (bus_valid),
    .bus_entry      (bus_entry),
    .credit         (credit),
    .cq_base        (cq_base),
    .ring_log2      (ring_log2),
    .flush_time     (flush_time),
    .line_event     (line_event),
    .error_event    (error_event),
    .cq_awvalid     (cq_awvalid),
    .cq_awready     (cq_awready),
    .cq_awaddr      (cq_awaddr),
    .cq_wvalid      (cq_wvalid),
    .cq_wready      (cq_wready),
    .cq_wdata       (cq_wdata),
    .cq_wstrb       (cq_wstrb),
    .cq_wlast       (cq_wlast),
    .cq_bvalid      (cq_bvalid),
    .cq_bready      (cq_bready),
    .cq_bresp       (cq_bresp),
    .bist_start     (macro_start),
    .bist_busy      (macro_busy),
    .bist_done      (macro_done),
    .bist_fail      (macro_fail),
    .bist_fail_addr (macro_fail_addr)
  );

  // configuration
  // Both streams pass a register slice at the pins, so the west ports' budgets reach no router logic.
  logic [63:0] router_in_tdata;
  logic        router_in_tvalid;
  logic        router_in_tready;
  logic        router_in_tlast;
  logic [63:0] router_out_tdata;
  logic        router_out_tvalid;
  logic        router_out_tready;
  logic        router_out_tlast;

  // The input slice would take two beats while the ring pointers clear or BIST runs, so it is shut then and
  // cfg_in_tready stays low, as the router's own ready does.
  logic cfg_in_open;
  logic cfg_in_slice_ready;

  always_ff @(posedge core_clk) begin
    if (!top_rst_n)
      cfg_in_open <= 1'b0;
    else
      cfg_in_open <= !hold;
  end

  assign cfg_in_tready = cfg_in_slice_ready && cfg_in_open;

  hds_slice #(
    .WIDTH        (65),
    .CONTROL_BITS (1)
  ) u_cfg_in_slice (
    .clk       (core_clk),
    .rst_n     (top_rst_n),
    .in_valid  (cfg_in_tvalid && cfg_in_open),
    .in_ready  (cfg_in_slice_ready),
    .in_data   ({cfg_in_tlast, cfg_in_tdata}),
    .out_valid (router_in_tvalid),
    .out_ready (router_in_tready),
    .out_data  ({router_in_tlast, router_in_tdata})
  );

  hds_cfg_router u_cfg_router (
    .clk             (core_clk),
    .rst_n           (top_rst_n),
    .hold            (hold),
    .cfg_in_tdata    (router_in_tdata),
    .cfg_in_tvalid   (router_in_tvalid),
    .cfg_in_tready   (router_in_tready),
    .cfg_in_tlast    (router_in_tlast),
    .cfg_out_tdata   (router_out_tdata),
    .cfg_out_tvalid  (router_out_tvalid),
    .cfg_out_tready  (router_out_tready),
    .cfg_out_tlast   (router_out_tlast),
    .req_valid       (cfg_req_valid),
    .req_ready       (cfg_req_ready),
    .req_write       (cfg_req_write),
    .req_address     (cfg_req_addr),
    .req_write_data  (cfg_req_wdata),
    .rsp_valid       (cfg_rsp_valid),
    .rsp_read_data   (cfg_rsp_rdata),
    .rsp_error       (cfg_rsp_error),
    .local_access    (local_access),
    .local_read_data (local_read_data),
    .local_error     (local_error)
  );

  hds_slice #(
    .WIDTH        (65),
    .CONTROL_BITS (1)
  ) u_cfg_out_slice (
    .clk       (core_clk),
    .rst_n     (top_rst_n),
    .in_valid  (router_out_tvalid),
    .in_ready  (router_out_tready),
    .in_data   ({router_out_tlast, router_out_tdata}),
    .out_valid (cfg_out_tvalid),
    .out_ready (cfg_out_tready),
    .out_data  ({cfg_out_tlast, cfg_out_tdata})
  );

  hds_top_cfg u_top_cfg (
    .clk         (core_clk),
    .rst_n       (top_rst_n),
    .access      (local_access),
    .write       (cfg_req_write),
    .address     (cfg_req_addr),
    .write_data  (cfg_req_wdata),
    .read_data   (local_read_data),
    .error       (local_error),
    .line_event  (line_event),
    .error_event (error_event),
    .cq_base     (cq_base),
    .ring_log2   (ring_log2),
    .flush_time  (flush_time)
  );

  // test access and memory test
  hds_tap u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .run_toggle        (run_toggle),
    .done              (bist_done),
    .done_synchronized (bist_done_synchronized),
    .result            (bist_result)
  );

  hds_bist_sched u_bist_sched (
    .clk            (core_clk),
    .rst_n          (top_rst_n),
    .run_toggle     (run_toggle),
    .tap_done       (bist_done_synchronized),
    .start          (bist_start),
    .port_busy      (port_bist_busy),
    .port_done      (port_bist_done),
    .port_fail      (port_bist_fail),
    .port_fail_addr (port_bist_fail_addr),
    .top_busy       (top_bist_busy),
    .top_done       (top_bist_done),
    .top_fail       (top_bist_fail),
    .top_fail_addr  (top_bist_fail_addr),
    .busy           (bist_running),
    .done           (bist_done),
    .result         (bist_result)
  );

  hds_mbist #(.COUNT(6)) u_mbist (
    .start           (bist_start),
    .busy            (top_bist_busy),
    .done            (top_bist_done),
    .fail            (top_bist_fail),
    .fail_addr       (top_bist_fail_addr),
    .macro_start     (macro_start),
    .macro_busy      (macro_busy),
    .macro_done      (macro_done),
    .macro_fail      (macro_fail),
    .macro_fail_addr (macro_fail_addr)
  );

endmodule
