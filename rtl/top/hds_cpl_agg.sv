module hds_cpl_agg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         bist_running,
  output logic         hold,
  input  logic [2:0]   bus_valid,
  input  logic [245:0] bus_entry,
  output logic [3:0]   credit,
  input  logic [17:0]  cq_base,
  input  logic [3:0]   ring_log2,
  input  logic [9:0]   flush_time,
  output logic         line_event,
  output logic         error_event,
  output logic         cq_awvalid,
  input  logic         cq_awready,
  output logic [47:0]  cq_awaddr,
  output logic         cq_wvalid,
  input  logic         cq_wready,
  output logic [511:0] cq_wdata,
  output logic [63:0]  cq_wstrb,
  output logic         cq_wlast,
  input  logic         cq_bvalid,
  output logic         cq_bready,
  input  logic [1:0]   cq_bresp,
  input  logic         bist_start,
  output logic [5:0]   bist_busy,
  output logic [5:0]   bist_done,
  output logic [5:0]   bist_fail,
  output logic [47:0]  bist_fail_addr
);

  logic              clearing;
  logic [7:0]        clear_address;
  logic              sweep;
  logic [13:0]       index_mask;
  logic [14:0]       phase_select;

  logic [3:0]        push;
  logic [3:0][81:0]  push_entry;
  logic [3:0]        released;
  logic [3:0]        line_valid;
  logic [3:0]        line_taken;
  logic [3:0][327:0] line_entries;
  logic [3:0][3:0]   line_used;
  logic [3:0]        line_phase;
  logic [3:0][41:0]  line_address;

  logic [1:0]        turn;
  logic [1:0]        chosen;
  logic [1:0]        candidate;
  logic              found;
  logic [511:0]      offer_word;

  logic [5:0]        write_pointer;
  logic [5:0]        read_pointer;
  logic [6:0]        stage_count;
  logic              pending;
  logic              head_valid;
  logic [511:0]      head_word;
  logic [511:0]      stage_word;
  logic              stage_enable;
  logic              stage_write;
  logic [5:0]        stage_address;
  logic              read_issue;
  logic [1:0]        occupied;
  logic              staged;
  logic              direct;
  logic              out_free;
  logic              out_load;
  logic              port_free;
  logic              skid_valid;
  logic [41:0]       skid_address;
  logic [385:0]      skid_data_high;
  logic [81:0]       skid_data_low;
  logic [511:0]      out_word;
  logic [41:0]       out_address;
  logic [385:0]      out_data_high;
  logic [81:0]       out_data_low;

  // pointer clear after reset and after every bist run
  always_ff @(posedge clk) begin
    if (!rst_n || bist_running) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hff)
        clearing <= 1'b0;
    end
  end

  assign hold = clearing || bist_running;
  assign sweep = clearing && !bist_running;

  always_ff @(posedge clk) begin
    index_mask <= 14'((15'd1 << ring_log2) - 15'd1);
    phase_select <= 15'd1 << ring_log2;
  end

  // credits back to the collect stages
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 4'd0;
    else
      credit <= released;
  end

  // partition 0 arrives on a lane of its own, the others share two lanes
  assign push[0] = bus_valid[2];
  assign push_entry[0] = bus_entry[245:164];

  for (genvar port = 1; port < 4; port++) begin : port_push
    assign push[port] = (bus_valid[0] && bus_entry[79:78] == port)
                        || (bus_valid[1] && bus_entry[161:160] == port);
    assign push_entry[port] = (bus_entry[79:78] == port) ? bus_entry[81:0] : bus_entry[163:82];
  end

  for (genvar port = 0; port < 4; port++) begin : port_line

    hds_cq_line #(.PORT(port)) u_line (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_mode      (scan_mode),
      .quiet          (bist_running),
      .clearing       (sweep),
      .clear_address  (clear_address),
      .push           (push[port]),
      .push_entry     (push_entry[port]),
      .credit         (released[port]),
      .cq_base        (cq_base),
      .index_mask     (index_mask),
      .phase_select   (phase_select),
      .flush_time     (flush_time),
      .line_valid     (line_valid[port]),
      .line_taken     (line_taken[port]),
      .line_entries   (line_entries[port]),
      .line_used      (line_used[port]),
      .line_phase     (line_phase[port]),
      .line_address   (line_address[port]),
      .bist_start     (bist_start),
      .bist_busy      (bist_busy[port + 2]),
      .bist_done      (bist_done[port + 2]),
      .bist_fail      (bist_fail[port + 2]),
      .bist_fail_addr (bist_fail_addr[8 * port + 23:8 * port + 16])
    );

  end

  // round robin over closed lines
  always_comb begin
    found = 1'b0;
    chosen = turn;
    for (int step = 0; step < 4; step++) begin
      candidate = turn + 2'(step);
      if (!found && line_valid[candidate]) begin
        found = 1'b1;
        chosen = candidate;
      end
    end
  end

  // The line address is kept in the reserved bits of slot 0 and cleared at the port.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (line_used[chosen][index])
        offer_word[128 * index +: 128] = {line_phase[chosen], 1'b1, 44'd0, line_entries[chosen][82 * index +: 82]};
      else
        offer_word[128 * index +: 128] = 128'd0;
    end
    offer_word[123:82] = line_address[chosen];
  end

  // staging only once the output is blocked or the staging holds lines
  // The skid register takes a line that the port refuses, so the ready inputs reach only the port registers.
  assign out_free = !skid_valid;
  assign staged = stage_count != 7'd0 || head_valid || pending;
  assign direct = found && !staged && out_free;
  assign occupied = 2'(skid_valid) + 2'(head_valid) + 2'(pending);

  // reads win the macros, so a backlog drains at the port rate
  assign read_issue = stage_count != 7'd0 && occupied < 2'd2;
  assign stage_write = found && !direct && !read_issue && !stage_count[6];
  assign line_taken = (direct || stage_write) ? 4'(1 << chosen) : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= 2'd0;
    else if (direct || stage_write)
      turn <= chosen + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_running) begin
      stage_count <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      pending <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      pending <= read_issue;
      if (read_issue)
        read_pointer <= read_pointer + 6'd1;
      if (stage_write)
        write_pointer <= write_pointer + 6'd1;
      stage_count <= stage_count + 7'(stage_write) - 7'(read_issue);
      if (out_free)
        head_valid <= head_valid && pending;
      else if (pending)
        head_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pending && (head_valid || !out_free))
      head_word <= stage_word;
  end

  assign stage_enable = read_issue || stage_write;
  assign stage_address = stage_write ? write_pointer : read_pointer;

  hds_sram_64x256 u_stage_low (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .ce             (stage_enable),
    .we             (stage_write),
    .addr           (stage_address),
    .wdata          (offer_word[255:0]),
    .rdata          (stage_word[255:0]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[7:0])
  );

  hds_sram_64x256 u_stage_high (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .ce             (stage_enable),
    .we             (stage_write),
    .addr           (stage_address),
    .wdata          (offer_word[511:256]),
    .rdata          (stage_word[511:256]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[15:8])
  );

  // completion port
  assign out_load = head_valid || pending || direct;

  always_comb begin
    if (head_valid)
      out_word = head_word;
    else if (pending)
      out_word = stage_word;
    else
      out_word = offer_word;
  end

  assign port_free = (!cq_awvalid || cq_awready) && (!cq_wvalid || cq_wready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_awvalid <= 1'b0;
      cq_wvalid <= 1'b0;
      skid_valid <= 1'b0;
      cq_bready <= 1'b0;
      line_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      if (port_free) begin
        cq_awvalid <= skid_valid || (out_free && out_load);
        cq_wvalid <= skid_valid || (out_free && out_load);
        skid_valid <= 1'b0;
      end else begin
        if (cq_awready)
          cq_awvalid <= 1'b0;
        if (cq_wready)
          cq_wvalid <= 1'b0;
        if (out_free && out_load)
          skid_valid <= 1'b1;
      end
      cq_bready <= 1'b1;
      line_event <= cq_wvalid && cq_wready;
      error_event <= cq_bvalid && cq_bready && cq_bresp != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && out_load && !port_free) begin
      skid_address <= out_word[123:82];
      skid_data_high <= out_word[511:126];
      skid_data_low <= out_word[81:0];
    end
  end

  always_ff @(posedge clk) begin
    if (port_free && skid_valid) begin
      out_address <= skid_address;
      out_data_high <= skid_data_high;
      out_data_low <= skid_data_low;
    end else if (port_free && out_free && out_load) begin
      out_address <= out_word[123:82];
      out_data_high <= out_word[511:126];
      out_data_low <= out_word[81:0];
    end
  end

  assign cq_awaddr = {out_address, 6'd0};
  assign cq_wdata = {out_data_high, 44'd0, out_data_low};
  assign cq_wstrb = '1;
  assign cq_wlast = 1'b1;

endmodule
