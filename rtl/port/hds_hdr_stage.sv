module hds_hdr_stage #(
  parameter int DATA_WORDS = 22
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic [7:0]   cycle_count,

  input  logic [1:0]   write_a_bank,
  input  logic [8:0]   write_a_slot,
  input  logic [255:0] write_a_data,
  input  logic [7:0]   write_a_arrival,
  input  logic [1:0]   write_b_bank,
  input  logic [8:0]   write_b_slot,
  input  logic [255:0] write_b_data,
  input  logic [7:0]   write_b_arrival,
  output logic [1:0]   bank_busy,

  input  logic [1:0]   data_read,
  input  logic [8:0]   data_read_slot_even,
  input  logic [8:0]   data_read_slot_odd,

  input  logic [1:0]   record_write,
  input  logic [255:0] record_write_data,
  input  logic [1:0]   record_read,
  output logic [5:0]   record_count_even,
  output logic [5:0]   record_count_odd,

  output logic [255:0] read_data_even,
  output logic [255:0] read_data_odd,

  input  logic         bist_start,
  output logic [1:0]   bist_busy,
  output logic [1:0]   bist_done,
  output logic [1:0]   bist_fail,
  output logic [15:0]  bist_fail_addr
);

  localparam int RING_LINES = 64 - DATA_WORDS;

  // record rings, one per bank
  logic [5:0] record_write_row [2];
  logic [5:0] record_read_row  [2];
  logic [5:0] record_count     [2];

  function automatic logic [5:0] next_row(input logic [5:0] row);
    return (row == 6'(RING_LINES - 1)) ? 6'd0 : row + 6'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        record_write_row[b] <= '0;
        record_read_row[b]  <= '0;
        record_count[b]     <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (record_write[b]) begin
          record_write_row[b] <= next_row(record_write_row[b]);
        end
        if (record_read[b]) begin
          record_read_row[b] <= next_row(record_read_row[b]);
        end
        record_count[b] <= record_count[b] + 6'(record_write[b]) - 6'(record_read[b]);
      end
    end
  end

  assign record_count_even = record_count[0];
  assign record_count_odd  = record_count[1];

  // bank access
  logic [1:0]   bank_ce;
  logic [1:0]   bank_we;
  logic [5:0]   bank_addr  [2];
  logic [255:0] bank_wdata [2];
  logic [255:0] bank_rdata [2];
  logic [1:0]   write_a_hit;
  logic [1:0]   write_b_hit;
  logic [1:0]   record_write_hit;
  logic [1:0]   record_read_hit;
  logic [8:0]   data_read_slot [2];

  assign data_read_slot[0] = data_read_slot_even;
  assign data_read_slot[1] = data_read_slot_odd;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_a_hit[b] = write_a_bank[b];
      write_b_hit[b] = write_b_bank[b];
      bank_busy[b]   = write_a_hit[b] || write_b_hit[b];
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      record_write_hit[b] = record_write[b];
      record_read_hit[b]  = record_read[b];
      bank_ce[b]          = bank_busy[b] || record_write_hit[b] || record_read_hit[b] || data_read[b];
      bank_we[b]          = bank_busy[b] || record_write_hit[b];
      if (write_a_hit[b]) begin
        bank_addr[b]  = 6'(write_a_slot[8:1]);
        bank_wdata[b] = write_a_data;
      end else if (write_b_hit[b]) begin
        bank_addr[b]  = 6'(write_b_slot[8:1]);
        bank_wdata[b] = write_b_data;
      end else if (record_write_hit[b]) begin
        bank_addr[b]  = 6'(DATA_WORDS) + record_write_row[b];
        bank_wdata[b] = record_write_data;
      end else if (record_read_hit[b]) begin
        bank_addr[b]  = 6'(DATA_WORDS) + record_read_row[b];
        bank_wdata[b] = record_write_data;
      end else begin
        bank_addr[b]  = 6'(data_read_slot[b][8:1]);
        bank_wdata[b] = record_write_data;
      end
    end
  end

  // macros
  hds_sram_64x256 u_even (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .ce             (bank_ce[0]),
    .we             (bank_we[0]),
    .addr           (bank_addr[0]),
    .wdata          (bank_wdata[0]),
    .rdata          (bank_rdata[0]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .bist_fail_addr (bist_fail_addr[7:0])
  );

  hds_sram_64x256 u_odd (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .ce             (bank_ce[1]),
    .we             (bank_we[1]),
    .addr           (bank_addr[1]),
    .wdata          (bank_wdata[1]),
    .rdata          (bank_rdata[1]),
    .bist_start     (bist_start),
    .bist_busy      (bist_busy[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .bist_fail_addr (bist_fail_addr[15:8])
  );

  assign read_data_even = bank_rdata[0];
  assign read_data_odd  = bank_rdata[1];

  // checks start after 16 cycles of reset, because the state before a full reset is arbitrary
  logic [4:0] reset_cycles = 5'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles != 5'd16)
      reset_cycles <= reset_cycles + 5'd1;
  end

  assign checks_armed = reset_cycles == 5'd16;

  // one access per bank and cycle
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      for (int b = 0; b < 2; b++) begin
        assert ({2'd0, write_a_hit[b]} + {2'd0, write_b_hit[b]} + {2'd0, record_write_hit[b]} +
                {2'd0, record_read_hit[b]} + {2'd0, data_read[b]} <= 3'd1);
      end
      for (int b = 0; b < 2; b++) begin
        assert (!(record_write[b] && record_count[b] == 6'(RING_LINES)));
        assert (!(record_read[b] && record_count[b] == 6'd0));
      end
    end
  end

  // header latency from the rx pins
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      if (write_a_bank != 2'b00) begin
        assert (8'(cycle_count - write_a_arrival) <= 8'd9);
      end
      if (write_b_bank != 2'b00) begin
        assert (8'(cycle_count - write_b_arrival) <= 8'd9);
      end
    end
  end

endmodule
