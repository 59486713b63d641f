module hds_port #(
  parameter int BURSTS = 40
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic [255:0] rx_tdata,
  input  logic [31:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [7:0]   rx_tuser_queue,
  input  logic [7:0]   rx_tuser_hdr_len,

  output logic         wr_awvalid,
  input  logic         wr_awready,
  output logic [47:0]  wr_awaddr,
  output logic [7:0]   wr_awlen,
  output logic         wr_wvalid,
  input  logic         wr_wready,
  output logic [255:0] wr_wdata,
  output logic [31:0]  wr_wstrb,
  output logic         wr_wlast,
  input  logic         wr_bvalid,
  output logic         wr_bready,
  input  logic [1:0]   wr_bresp,

  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [127:0] cpl_entry,

  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic         cfg_req_write,
  input  logic [11:0]  cfg_req_addr,
  input  logic [63:0]  cfg_req_wdata,
  output logic         cfg_rsp_valid,
  output logic [63:0]  cfg_rsp_rdata,
  output logic         cfg_rsp_error,

  input  logic         bist_start,
  output logic         bist_busy,
  output logic         bist_done,
  output logic [6:0]   bist_fail,
  output logic [55:0]  bist_fail_addr
);

  // chains are stitched after placement
  assign scan_out = 16'b0;

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // configuration and counters
  logic [14:0]  port_base;
  logic [13:0]  max_len;
  logic [9:0]   flush_time;
  logic         ctx_cmd_valid;
  logic [2:0]   ctx_cmd_op;
  logic [7:0]   ctx_cmd_queue;
  logic [127:0] ctx_cmd_data;
  logic         ctx_cmd_done;
  logic         ctx_cmd_error;
  logic [127:0] ctx_cmd_rdata;
  logic         ctx_clearing;
  logic         packet_event;
  logic         drop_disabled_event;
  logic         drop_credit_event;
  logic         truncated_event;
  logic         wr_error_event;
  logic         cpl_event;

  // memory test
  logic         mbist_start_pin;
  logic         mbist_start;
  logic         mbist_busy;
  logic         mbist_done;
  logic [6:0]   mbist_fail;
  logic [55:0]  mbist_fail_addr;
  logic [6:0]   macro_busy;
  logic [6:0]   macro_done;
  logic [6:0]   macro_fail;
  logic [55:0]  macro_fail_addr;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_start_pin <= 1'b0;
      bist_busy       <= 1'b0;
      bist_done       <= 1'b0;
      bist_fail       <= 7'b0;
      bist_fail_addr  <= 56'b0;
    end else begin
      mbist_start_pin <= bist_start;
      bist_busy       <= mbist_busy;
      bist_done       <= mbist_done;
      bist_fail       <= mbist_fail;
      bist_fail_addr  <= mbist_fail_addr;
    end
  end

  hds_mbist #(
    .COUNT(7)
  ) u_mbist (
    .start           (mbist_start_pin),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .fail            (mbist_fail),
    .fail_addr       (mbist_fail_addr),
    .macro_start     (mbist_start),
    .macro_busy      (macro_busy),
    .macro_done      (macro_done),
    .macro_fail      (macro_fail),
    .macro_fail_addr (macro_fail_addr)
  );

  // ingress
  logic         bk_hold;
  logic         rx_idle;
  logic [7:0]   cycle_count;
  logic         ingress_valid;
  logic         ingress_sop;
  logic         ingress_eop;
  logic [255:0] ingress_data;
  logic [31:0]  ingress_keep;
  logic [7:0]   ingress_queue;
  logic [7:0]   ingress_hdr_len;
  logic [7:0]   ingress_arrival;

  hds_rx_in u_rx_in (
    .clk              (clk),
    .rst_n            (reset_n),
    .rx_tdata         (rx_tdata),
    .rx_tkeep         (rx_tkeep),
    .rx_tlast         (rx_tlast),
    .rx_tvalid        (rx_tvalid),
    .rx_tready        (rx_tready),
    .rx_tuser_queue   (rx_tuser_queue),
    .rx_tuser_hdr_len (rx_tuser_hdr_len),
    .bk_hold          (bk_hold),
    .mbist_start      (mbist_start),
    .mbist_busy       (mbist_busy),
    .ctx_clearing     (ctx_clearing),
    .ctx_cmd_valid    (ctx_cmd_valid),
    .rx_idle          (rx_idle),
    .cycle_count      (cycle_count),
    .ingress_valid    (ingress_valid),
    .ingress_sop      (ingress_sop),
    .ingress_eop      (ingress_eop),
    .ingress_data     (ingress_data),
    .ingress_keep     (ingress_keep),
    .ingress_queue    (ingress_queue),
    .ingress_hdr_len  (ingress_hdr_len),
    .ingress_arrival  (ingress_arrival)
  );

  // split
  logic         split_busy;
  logic         tail_valid;
  logic [15:0]  tail_excess;
  logic [13:0]  tail_limit;
  logic [7:0]   tail_hdr_written;
  logic         split_valid;
  logic         split_sop;
  logic         split_eop;
  logic [255:0] split_data;
  logic [7:0]   split_queue;
  logic [7:0]   split_hdr_len;
  logic [13:0]  split_max_len;
  logic [7:0]   split_arrival;
  logic [5:0]   split_hdr_count;
  logic [5:0]   split_pay_count;
  logic [13:0]  split_length;
  logic [7:0]   split_hdr_written;
  logic         split_truncated;

  hds_split u_split (
    .clk               (clk),
    .rst_n             (reset_n),
    .max_len           (max_len),
    .ingress_valid     (ingress_valid),
    .ingress_sop       (ingress_sop),
    .ingress_eop       (ingress_eop),
    .ingress_data      (ingress_data),
    .ingress_keep      (ingress_keep),
    .ingress_queue     (ingress_queue),
    .ingress_hdr_len   (ingress_hdr_len),
    .ingress_arrival   (ingress_arrival),
    .split_busy        (split_busy),
    .tail_valid        (tail_valid),
    .tail_excess       (tail_excess),
    .tail_limit        (tail_limit),
    .tail_hdr_written  (tail_hdr_written),
    .split_valid       (split_valid),
    .split_sop         (split_sop),
    .split_eop         (split_eop),
    .split_data        (split_data),
    .split_queue       (split_queue),
    .split_hdr_len     (split_hdr_len),
    .split_max_len     (split_max_len),
    .split_arrival     (split_arrival),
    .split_hdr_count   (split_hdr_count),
    .split_pay_count   (split_pay_count),
    .split_length      (split_length),
    .split_hdr_written (split_hdr_written),
    .split_truncated   (split_truncated)
  );

  // allocation
  logic         sp_valid;
  logic         sp_sop;
  logic         sp_eop;
  logic [7:0]   sp_queue;
  logic [255:0] sp_data;
  logic [5:0]   sp_hdr_count;
  logic [5:0]   sp_pay_count;
  logic [23:0]  sp_hdr_start;
  logic [23:0]  sp_pay_start;
  logic [13:0]  sp_length;
  logic [7:0]   sp_hdr_written;
  logic         sp_truncated;
  logic [7:0]   sp_arrival;

  hds_alloc u_alloc (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_mode           (scan_mode),
    .cycle_count         (cycle_count),
    .ingress_valid       (ingress_valid),
    .ingress_sop         (ingress_sop),
    .ingress_queue       (ingress_queue),
    .rx_idle             (rx_idle),
    .split_busy          (split_busy),
    .tail_valid          (tail_valid),
    .tail_excess         (tail_excess),
    .tail_limit          (tail_limit),
    .tail_hdr_written    (tail_hdr_written),
    .split_valid         (split_valid),
    .split_sop           (split_sop),
    .split_eop           (split_eop),
    .split_data          (split_data),
    .split_queue         (split_queue),
    .split_hdr_len       (split_hdr_len),
    .split_max_len       (split_max_len),
    .split_arrival       (split_arrival),
    .split_hdr_count     (split_hdr_count),
    .split_pay_count     (split_pay_count),
    .split_length        (split_length),
    .split_hdr_written   (split_hdr_written),
    .split_truncated     (split_truncated),
    .sp_valid            (sp_valid),
    .sp_sop              (sp_sop),
    .sp_eop              (sp_eop),
    .sp_queue            (sp_queue),
    .sp_data             (sp_data),
    .sp_hdr_count        (sp_hdr_count),
    .sp_pay_count        (sp_pay_count),
    .sp_hdr_start        (sp_hdr_start),
    .sp_pay_start        (sp_pay_start),
    .sp_length           (sp_length),
    .sp_hdr_written      (sp_hdr_written),
    .sp_truncated        (sp_truncated),
    .sp_arrival          (sp_arrival),
    .ctx_cmd_valid       (ctx_cmd_valid),
    .ctx_cmd_op          (ctx_cmd_op),
    .ctx_cmd_queue       (ctx_cmd_queue),
    .ctx_cmd_data        (ctx_cmd_data),
    .ctx_cmd_done        (ctx_cmd_done),
    .ctx_cmd_error       (ctx_cmd_error),
    .ctx_cmd_rdata       (ctx_cmd_rdata),
    .ctx_clearing        (ctx_clearing),
    .packet_event        (packet_event),
    .drop_disabled_event (drop_disabled_event),
    .drop_credit_event   (drop_credit_event),
    .truncated_event     (truncated_event),
    .bist_start          (mbist_start),
    .bist_busy           (macro_busy[0]),
    .bist_done           (macro_done[0]),
    .bist_fail           (macro_fail[0]),
    .bist_fail_addr      (macro_fail_addr[7:0])
  );

  hds_port_cfg u_port_cfg (
    .clk                 (clk),
    .rst_n               (reset_n),
    .cfg_req_valid       (cfg_req_valid),
    .cfg_req_ready       (cfg_req_ready),
    .cfg_req_write       (cfg_req_write),
    .cfg_req_addr        (cfg_req_addr),
    .cfg_req_wdata       (cfg_req_wdata),
    .cfg_rsp_valid       (cfg_rsp_valid),
    .cfg_rsp_rdata       (cfg_rsp_rdata),
    .cfg_rsp_error       (cfg_rsp_error),
    .port_base           (port_base),
    .max_len             (max_len),
    .flush_time          (flush_time),
    .ctx_cmd_valid       (ctx_cmd_valid),
    .ctx_cmd_op          (ctx_cmd_op),
    .ctx_cmd_queue       (ctx_cmd_queue),
    .ctx_cmd_data        (ctx_cmd_data),
    .ctx_cmd_done        (ctx_cmd_done),
    .ctx_cmd_error       (ctx_cmd_error),
    .ctx_cmd_rdata       (ctx_cmd_rdata),
    .ctx_clearing        (ctx_clearing),
    .mbist_start         (mbist_start),
    .mbist_busy          (mbist_busy),
    .packet_event        (packet_event),
    .drop_disabled_event (drop_disabled_event),
    .drop_credit_event   (drop_credit_event),
    .truncated_event     (truncated_event),
    .wr_error_event      (wr_error_event),
    .cpl_event           (cpl_event)
  );

  // header and payload rotators
  logic         hdr_beat_valid;
  logic [11:0]  hdr_beat_first_seq;
  logic [11:0]  hdr_beat_last_seq;
  logic [11:0]  hdr_alloc_seq;
  logic [1:0]   hdr_write_a_bank;
  logic [8:0]   hdr_write_a_slot;
  logic [255:0] hdr_write_a_data;
  logic [7:0]   hdr_write_a_arrival;
  logic [1:0]   hdr_write_b_bank;
  logic [8:0]   hdr_write_b_slot;
  logic [255:0] hdr_write_b_data;
  logic [7:0]   hdr_write_b_arrival;
  logic         hdr_close_a_valid;
  logic [43:0]  hdr_close_a_line;
  logic         hdr_close_b_valid;
  logic [43:0]  hdr_close_b_line;

  logic         pay_beat_valid;
  logic [11:0]  pay_beat_first_seq;
  logic [11:0]  pay_beat_last_seq;
  logic [11:0]  pay_alloc_seq;
  logic [1:0]   pay_write_a_bank;
  logic [8:0]   pay_write_a_slot;
  logic [255:0] pay_write_a_data;
  logic [1:0]   pay_write_b_bank;
  logic [8:0]   pay_write_b_slot;
  logic [255:0] pay_write_b_data;
  logic         pay_close_a_valid;
  logic [43:0]  pay_close_a_line;
  logic         pay_close_b_valid;
  logic [43:0]  pay_close_b_line;

  hds_rotator #(
    .WRITE_THROUGH (1'b1),
    .DATA_LINES    (44)
  ) u_hdr_rotator (
    .clk             (clk),
    .rst_n           (reset_n),
    .flush_time      (flush_time),
    .in_valid        (sp_valid),
    .in_sop          (sp_sop),
    .in_queue        (sp_queue),
    .in_data         (sp_data),
    .in_lane         (5'd0),
    .in_count        (sp_hdr_count),
    .in_start        (sp_hdr_start),
    .in_arrival      (sp_arrival),
    .beat_valid      (hdr_beat_valid),
    .beat_first_seq  (hdr_beat_first_seq),
    .beat_last_seq   (hdr_beat_last_seq),
    .alloc_seq       (hdr_alloc_seq),
    .write_a_bank    (hdr_write_a_bank),
    .write_a_slot    (hdr_write_a_slot),
    .write_a_data    (hdr_write_a_data),
    .write_a_arrival (hdr_write_a_arrival),
    .write_b_bank    (hdr_write_b_bank),
    .write_b_slot    (hdr_write_b_slot),
    .write_b_data    (hdr_write_b_data),
    .write_b_arrival (hdr_write_b_arrival),
    .close_a_valid   (hdr_close_a_valid),
    .close_a_line    (hdr_close_a_line),
    .close_b_valid   (hdr_close_b_valid),
    .close_b_line    (hdr_close_b_line)
  );

  hds_rotator #(
    .WRITE_THROUGH (1'b0),
    .DATA_LINES    (256)
  ) u_pay_rotator (
    .clk             (clk),
    .rst_n           (reset_n),
    .flush_time      (flush_time),
    .in_valid        (sp_valid),
    .in_sop          (sp_sop),
    .in_queue        (sp_queue),
    .in_data         (sp_data),
    .in_lane         (sp_hdr_count[4:0]),
    .in_count        (sp_pay_count),
    .in_start        (sp_pay_start),
    .in_arrival      (sp_arrival),
    .beat_valid      (pay_beat_valid),
    .beat_first_seq  (pay_beat_first_seq),
    .beat_last_seq   (pay_beat_last_seq),
    .alloc_seq       (pay_alloc_seq),
    .write_a_bank    (pay_write_a_bank),
    .write_a_slot    (pay_write_a_slot),
    .write_a_data    (pay_write_a_data),
    .write_a_arrival (),
    .write_b_bank    (pay_write_b_bank),
    .write_b_slot    (pay_write_b_slot),
    .write_b_data    (pay_write_b_data),
    .write_b_arrival (),
    .close_a_valid   (pay_close_a_valid),
    .close_a_line    (pay_close_a_line),
    .close_b_valid   (pay_close_b_valid),
    .close_b_line    (pay_close_b_line)
  );

  // staging pairs
  logic [1:0]   hdr_bank_busy;
  logic [1:0]   hdr_data_read;
  logic [8:0]   hdr_data_read_slot_even;
  logic [8:0]   hdr_data_read_slot_odd;
  logic [1:0]   hdr_record_write;
  logic [1:0]   hdr_record_read;
  logic [5:0]   hdr_record_count_even;
  logic [5:0]   hdr_record_count_odd;
  logic [255:0] hdr_read_data_even;
  logic [255:0] hdr_read_data_odd;

  logic [1:0]   pay_bank_busy;
  logic [1:0]   pay_data_read;
  logic [8:0]   pay_data_read_slot_even;
  logic [8:0]   pay_data_read_slot_odd;
  logic [1:0]   pay_record_write;
  logic [1:0]   pay_record_read;
  logic [7:0]   pay_record_count_even;
  logic [7:0]   pay_record_count_odd;
  logic [255:0] pay_read_data_even;
  logic [255:0] pay_read_data_odd;

  logic [255:0] record_write_data;

  hds_hdr_stage u_hdr_stage (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_mode          (scan_mode),
    .cycle_count        (cycle_count),
    .write_a_bank       (hdr_write_a_bank),
    .write_a_slot       (hdr_write_a_slot),
    .write_a_data       (hdr_write_a_data),
    .write_a_arrival    (hdr_write_a_arrival),
    .write_b_bank       (hdr_write_b_bank),
    .write_b_slot       (hdr_write_b_slot),
    .write_b_data       (hdr_write_b_data),
    .write_b_arrival    (hdr_write_b_arrival),
    .bank_busy          (hdr_bank_busy),
    .data_read          (hdr_data_read),
    .data_read_slot_even(hdr_data_read_slot_even),
    .data_read_slot_odd (hdr_data_read_slot_odd),
    .record_write       (hdr_record_write),
    .record_write_data  (record_write_data),
    .record_read        (hdr_record_read),
    .record_count_even  (hdr_record_count_even),
    .record_count_odd   (hdr_record_count_odd),
    .read_data_even     (hdr_read_data_even),
    .read_data_odd      (hdr_read_data_odd),
    .bist_start         (mbist_start),
    .bist_busy          (macro_busy[2:1]),
    .bist_done          (macro_done[2:1]),
    .bist_fail          (macro_fail[2:1]),
    .bist_fail_addr     (macro_fail_addr[23:8])
  );

  hds_pay_stage u_pay_stage (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_mode          (scan_mode),
    .write_a_bank       (pay_write_a_bank),
    .write_a_slot       (pay_write_a_slot),
    .write_a_data       (pay_write_a_data),
    .write_b_bank       (pay_write_b_bank),
    .write_b_slot       (pay_write_b_slot),
    .write_b_data       (pay_write_b_data),
    .bank_busy          (pay_bank_busy),
    .data_read          (pay_data_read),
    .data_read_slot_even(pay_data_read_slot_even),
    .data_read_slot_odd (pay_data_read_slot_odd),
    .record_write       (pay_record_write),
    .record_write_data  (record_write_data),
    .record_read        (pay_record_read),
    .record_count_even  (pay_record_count_even),
    .record_count_odd   (pay_record_count_odd),
    .read_data_even     (pay_read_data_even),
    .read_data_odd      (pay_read_data_odd),
    .bist_start         (mbist_start),
    .bist_busy          (macro_busy[6:3]),
    .bist_done          (macro_done[6:3]),
    .bist_fail          (macro_fail[6:3]),
    .bist_fail_addr     (macro_fail_addr[55:24])
  );

  // write master
  hds_wr_master #(
    .BURSTS(BURSTS)
  ) u_wr_master (
    .clk                     (clk),
    .rst_n                   (reset_n),
    .port_base               (port_base),
    .flush_time              (flush_time),
    .bist_busy               (mbist_busy),
    .bk_hold                 (bk_hold),
    .sp_valid                (sp_valid),
    .sp_sop                  (sp_sop),
    .sp_eop                  (sp_eop),
    .sp_queue                (sp_queue),
    .sp_hdr_start            (sp_hdr_start),
    .sp_pay_start            (sp_pay_start),
    .sp_length               (sp_length),
    .sp_hdr_written          (sp_hdr_written),
    .sp_truncated            (sp_truncated),
    .hdr_beat_valid          (hdr_beat_valid),
    .hdr_beat_first_seq      (hdr_beat_first_seq),
    .hdr_beat_last_seq       (hdr_beat_last_seq),
    .hdr_alloc_seq           (hdr_alloc_seq),
    .hdr_close_a_valid       (hdr_close_a_valid),
    .hdr_close_a_line        (hdr_close_a_line),
    .hdr_close_b_valid       (hdr_close_b_valid),
    .hdr_close_b_line        (hdr_close_b_line),
    .pay_beat_valid          (pay_beat_valid),
    .pay_beat_first_seq      (pay_beat_first_seq),
    .pay_beat_last_seq       (pay_beat_last_seq),
    .pay_alloc_seq           (pay_alloc_seq),
    .pay_close_a_valid       (pay_close_a_valid),
    .pay_close_a_line        (pay_close_a_line),
    .pay_close_b_valid       (pay_close_b_valid),
    .pay_close_b_line        (pay_close_b_line),
    .hdr_bank_busy           (hdr_bank_busy),
    .hdr_data_read           (hdr_data_read),
    .hdr_data_read_slot_even (hdr_data_read_slot_even),
    .hdr_data_read_slot_odd  (hdr_data_read_slot_odd),
    .hdr_record_write        (hdr_record_write),
    .hdr_record_read         (hdr_record_read),
    .hdr_record_count_even   (hdr_record_count_even),
    .hdr_record_count_odd    (hdr_record_count_odd),
    .hdr_read_data_even      (hdr_read_data_even),
    .hdr_read_data_odd       (hdr_read_data_odd),
    .pay_bank_busy           (pay_bank_busy),
    .pay_data_read           (pay_data_read),
    .pay_data_read_slot_even (pay_data_read_slot_even),
    .pay_data_read_slot_odd  (pay_data_read_slot_odd),
    .pay_record_write        (pay_record_write),
    .pay_record_read         (pay_record_read),
    .pay_record_count_even   (pay_record_count_even),
    .pay_record_count_odd    (pay_record_count_odd),
    .pay_read_data_even      (pay_read_data_even),
    .pay_read_data_odd       (pay_read_data_odd),
    .record_write_data       (record_write_data),
    .wr_awvalid              (wr_awvalid),
    .wr_awready              (wr_awready),
    .wr_awaddr               (wr_awaddr),
    .wr_awlen                (wr_awlen),
    .wr_wvalid               (wr_wvalid),
    .wr_wready               (wr_wready),
    .wr_wdata                (wr_wdata),
    .wr_wstrb                (wr_wstrb),
    .wr_wlast                (wr_wlast),
    .wr_bvalid               (wr_bvalid),
    .wr_bready               (wr_bready),
    .wr_bresp                (wr_bresp),
    .cpl_valid               (cpl_valid),
    .cpl_ready               (cpl_ready),
    .cpl_entry               (cpl_entry),
    .wr_error_event          (wr_error_event),
    .cpl_event               (cpl_event)
  );

endmodule
