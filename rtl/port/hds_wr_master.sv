module hds_wr_master #(
  parameter int BURSTS         = 40,
  parameter int HDR_DATA_WORDS = 22,
  parameter int PAY_DATA_WORDS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [14:0]  port_base,
  input  logic [9:0]   flush_time,
  input  logic         bist_busy,
  output logic         bk_hold,

  input  logic         sp_valid,
  input  logic         sp_sop,
  input  logic         sp_eop,
  input  logic [7:0]   sp_queue,
  input  logic [23:0]  sp_hdr_start,
  input  logic [23:0]  sp_pay_start,
  input  logic [13:0]  sp_length,
  input  logic [7:0]   sp_hdr_written,
  input  logic         sp_truncated,

  input  logic         hdr_beat_valid,
  input  logic [11:0]  hdr_beat_first_seq,
  input  logic [11:0]  hdr_beat_last_seq,
  input  logic [11:0]  hdr_alloc_seq,
  input  logic         hdr_close_a_valid,
  input  logic [43:0]  hdr_close_a_line,
  input  logic         hdr_close_b_valid,
  input  logic [43:0]  hdr_close_b_line,

  input  logic         pay_beat_valid,
  input  logic [11:0]  pay_beat_first_seq,
  input  logic [11:0]  pay_beat_last_seq,
  input  logic [11:0]  pay_alloc_seq,
  input  logic         pay_close_a_valid,
  input  logic [43:0]  pay_close_a_line,
  input  logic         pay_close_b_valid,
  input  logic [43:0]  pay_close_b_line,

  input  logic [1:0]   hdr_bank_busy,
  output logic [1:0]   hdr_data_read,
  output logic [8:0]   hdr_data_read_slot_even,
  output logic [8:0]   hdr_data_read_slot_odd,
  output logic [1:0]   hdr_record_write,
  output logic [1:0]   hdr_record_read,
  input  logic [5:0]   hdr_record_count_even,
  input  logic [5:0]   hdr_record_count_odd,
  input  logic [255:0] hdr_read_data_even,
  input  logic [255:0] hdr_read_data_odd,

  input  logic [1:0]   pay_bank_busy,
  output logic [1:0]   pay_data_read,
  output logic [8:0]   pay_data_read_slot_even,
  output logic [8:0]   pay_data_read_slot_odd,
  output logic [1:0]   pay_record_write,
  output logic [1:0]   pay_record_read,
  input  logic [7:0]   pay_record_count_even,
  input  logic [7:0]   pay_record_count_odd,
  input  logic [255:0] pay_read_data_even,
  input  logic [255:0] pay_read_data_odd,

  output logic [255:0] record_write_data,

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

  output logic         wr_error_event,
  output logic         cpl_event
);

  localparam int HDR_DATA_LINES   = 2 * HDR_DATA_WORDS;
  localparam int PAY_DATA_LINES   = 2 * PAY_DATA_WORDS;
  localparam int HDR_RING_LINES   = 64 - HDR_DATA_WORDS;
  localparam int PAY_RING_LINES   = 256 - PAY_DATA_WORDS;
  localparam int HDR_RECORD_LINES = 2 * HDR_RING_LINES;
  localparam int PAY_RECORD_LINES = 2 * PAY_RING_LINES;
  localparam int LOCATION_DEPTH   = HDR_RECORD_LINES + PAY_RECORD_LINES;
  localparam int LOCATION_BITS    = $clog2(LOCATION_DEPTH);
  localparam int TRACKER_BITS     = $clog2(BURSTS);
  localparam int CLOSE_DEPTH      = 12;
  localparam int QUEUE_DEPTH      = 32;
  localparam int WFIFO_DEPTH      = 6;
  localparam int WFIFO_BITS       = $clog2(WFIFO_DEPTH);
  localparam int ERROR_DEPTH      = 4;
  localparam int OUT_DEPTH        = 8;

  // Hold margins cover the beats that still reach the back after bk_hold rises,
  // 8 from the front and 2 inside the rotators.
  localparam int HDR_HOLD_LINES    = 20;
  localparam int PAY_HOLD_LINES    = 20;
  // A pair stays open for records while both its rings have this much room. The 10 beats behind the hold
  // and the record lines already formed make at most 8 more lines, so the last open pair keeps a free ring
  // in each bank until the input stops.
  localparam int RING_HOLD_LINES   = 10;
  // Line sequence numbers are compared within half their range, so no stream may run 2,048 lines past its
  // last released completion. The hold leaves room for the beats behind it and for the longest packet.
  localparam int RELEASE_HOLD_LINES = 1024;
  localparam int QUEUE_HOLD        = 22;
  // A close queue grows by at most one event per packet, when a discontinuity closes two lines in one
  // cycle. The 9 entries above the hold cover the beats behind it, and a lone region wrap never holds.
  localparam int CLOSE_HOLD        = 3;

  // pin registers
  logic       bvalid_in;
  logic [1:0] bresp_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bvalid_in <= 1'b0;
      bresp_in  <= 2'b00;
      wr_bready <= 1'b0;
    end else begin
      bvalid_in <= wr_bvalid;
      bresp_in  <= wr_bresp;
      wr_bready <= 1'b1;
    end
  end

  // line close queues, one per stream, {age, full, followed, first lane, queue, line}
  logic [43:0] close_entry [2][CLOSE_DEPTH];
  logic [3:0]  close_head  [2];
  logic [3:0]  close_tail  [2];
  logic [4:0]  close_count [2];
  logic [1:0]  close_push_a;
  logic [1:0]  close_push_b;
  logic [43:0] close_line_a [2];
  logic [43:0] close_line_b [2];
  logic [1:0]  close_pop;

  assign close_push_a = {pay_close_a_valid, hdr_close_a_valid};
  assign close_push_b = {pay_close_b_valid, hdr_close_b_valid};
  assign close_line_a[0] = hdr_close_a_line;
  assign close_line_a[1] = pay_close_a_line;
  assign close_line_b[0] = hdr_close_b_line;
  assign close_line_b[1] = pay_close_b_line;

  function automatic logic [3:0] close_next(input logic [3:0] index);
    return (index == 4'(CLOSE_DEPTH - 1)) ? 4'd0 : index + 4'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        close_head[s]  <= '0;
        close_tail[s]  <= '0;
        close_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (close_push_a[s] && close_push_b[s]) begin
          close_tail[s] <= close_next(close_next(close_tail[s]));
        end else if (close_push_a[s] || close_push_b[s]) begin
          close_tail[s] <= close_next(close_tail[s]);
        end
        if (close_pop[s]) begin
          close_head[s] <= close_next(close_head[s]);
        end
        close_count[s] <= close_count[s] + {4'd0, close_push_a[s]} + {4'd0, close_push_b[s]} - {4'd0, close_pop[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (close_push_a[s]) begin
        close_entry[s][close_tail[s]] <= close_line_a[s];
      end
      if (close_push_b[s]) begin
        close_entry[s][close_push_a[s] ? close_next(close_tail[s]) : close_tail[s]] <= close_line_b[s];
      end
    end
  end

  // burst forming
  logic        pend_valid  [2];
  logic [7:0]  pend_queue  [2];
  logic [18:0] pend_line   [2];
  logic [2:0]  pend_beats  [2];
  logic [4:0]  pend_first  [2];
  logic [7:0]  pend_partial [2];
  logic        pend_followed [2];
  logic [9:0]  pend_age    [2];
  logic [1:0]  issue_want;
  logic [1:0]  issue;
  logic [1:0]  take;
  logic [1:0]  appendable;
  logic [1:0]  push_room;
  logic [43:0] issue_entry [2];
  logic [5:0]  queue_free;

  logic [43:0] event_line  [2];
  logic [1:0]  event_valid;
  logic [2:0]  pend_last   [2];
  logic [1:0]  pend_done;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      event_valid[s] = (close_count[s] != 5'd0);
      event_line[s]  = close_entry[s][close_head[s]];
      pend_last[s]   = pend_line[s][2:0] + pend_beats[s];
      pend_done[s]   = (pend_beats[s] == 3'd7) || (pend_last[s] == 3'd7) || !pend_followed[s];
      appendable[s]  = event_valid[s] && pend_valid[s] && !pend_done[s] &&
                       (event_line[s][26:19] == pend_queue[s]) &&
                       (event_line[s][18:3] == pend_line[s][18:3]) &&
                       (event_line[s][2:0] == pend_last[s] + 3'd1) &&
                       (event_line[s][31:27] == 5'd0);
      issue_want[s]  = pend_valid[s] &&
                       (pend_done[s] || (pend_age[s] >= flush_time) || (event_valid[s] && !appendable[s]));
      issue_entry[s] = {pend_partial[s], pend_first[s], pend_beats[s], pend_line[s], pend_queue[s], s[0]};
    end
    push_room[0] = (queue_free != 6'd0);
    issue[0]     = issue_want[0] && push_room[0];
    push_room[1] = (queue_free > {5'd0, issue[0]});
    issue[1]     = issue_want[1] && push_room[1];
    for (int s = 0; s < 2; s++) begin
      take[s] = event_valid[s] && (issue_want[s] ? issue[s] : 1'b1);
    end
  end

  assign close_pop = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        pend_valid[s] <= 1'b0;
        pend_age[s]   <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (take[s] && !(pend_valid[s] && !issue[s])) begin
          pend_valid[s] <= 1'b1;
          pend_age[s]   <= event_line[s][43:34];
        end else begin
          if (issue[s]) begin
            pend_valid[s] <= 1'b0;
          end
          if (pend_age[s] != 10'h3ff) begin
            pend_age[s] <= pend_age[s] + 10'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (take[s]) begin
        if (pend_valid[s] && !issue[s]) begin
          pend_beats[s] <= pend_beats[s] + 3'd1;
          pend_partial[s][pend_beats[s] + 3'd1] <= !event_line[s][33];
          pend_followed[s] <= event_line[s][33] || event_line[s][32];
        end else begin
          pend_queue[s]   <= event_line[s][26:19];
          pend_line[s]    <= event_line[s][18:0];
          pend_beats[s]   <= 3'd0;
          pend_first[s]   <= event_line[s][31:27];
          pend_partial[s] <= {7'd0, !event_line[s][33]};
          pend_followed[s] <= event_line[s][33] || event_line[s][32];
        end
      end
    end
  end

  // formed bursts {partial lines, first lane, beats - 1, line, queue, stream}
  logic [43:0] burst_entry [QUEUE_DEPTH];
  logic [5:0]  burst_tail;
  logic [5:0]  burst_aw;
  logic [5:0]  burst_w;
  logic [4:0]  burst_w_next;

  assign queue_free   = 6'(QUEUE_DEPTH) - (burst_tail - burst_w);
  assign burst_w_next = burst_w[4:0] + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_tail <= '0;
    end else begin
      burst_tail <= burst_tail + {5'd0, issue[0]} + {5'd0, issue[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (issue[0]) begin
      burst_entry[burst_tail[4:0]] <= issue_entry[0];
    end
    if (issue[1]) begin
      burst_entry[burst_tail[4:0] + {4'd0, issue[0]}] <= issue_entry[1];
    end
  end

  // address and tracker
  logic [43:0]             aw_entry;
  logic                    aw_load;
  logic [3:0]              tracker_entry [BURSTS];
  logic [TRACKER_BITS-1:0] tracker_head;
  logic [TRACKER_BITS-1:0] tracker_tail;
  logic [TRACKER_BITS:0]   tracker_count;
  logic [3:0]              tracker_out;

  assign aw_entry    = burst_entry[burst_aw[4:0]];
  assign aw_load     = (burst_aw != burst_tail) && (tracker_count != (TRACKER_BITS+1)'(BURSTS)) &&
                       (!wr_awvalid || wr_awready) && !bist_busy;
  assign tracker_out = tracker_entry[tracker_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_awvalid    <= 1'b0;
      burst_aw      <= '0;
      tracker_tail  <= '0;
      tracker_head  <= '0;
      tracker_count <= '0;
    end else begin
      if (aw_load) begin
        wr_awvalid   <= 1'b1;
        burst_aw     <= burst_aw + 6'd1;
        tracker_tail <= (tracker_tail == TRACKER_BITS'(BURSTS - 1)) ? '0 : tracker_tail + 1'b1;
      end else if (wr_awready) begin
        wr_awvalid <= 1'b0;
      end
      if (bvalid_in) begin
        tracker_head <= (tracker_head == TRACKER_BITS'(BURSTS - 1)) ? '0 : tracker_head + 1'b1;
      end
      tracker_count <= tracker_count + (TRACKER_BITS+1)'(aw_load) - (TRACKER_BITS+1)'(bvalid_in);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      wr_awaddr <= {port_base, aw_entry[8:1], aw_entry[0], aw_entry[27:9], 5'd0};
      wr_awlen  <= {5'd0, aw_entry[30:28]};
      tracker_entry[tracker_tail] <= {aw_entry[30:28], aw_entry[0]};
    end
  end

  // data reads for the write channel
  logic [11:0] read_seq [2];
  logic [8:0]  read_slot [2];
  logic [8:0]  first_slot;
  logic [8:0]  second_slot;
  logic [8:0]  data_lines [2];
  logic [2:0]  w_line;
  logic [43:0] w_entry;
  logic [43:0] w_next_entry;
  logic        w_stream;
  logic        w_last;
  logic        w_next_ok;
  logic        second_valid;
  logic        second_stream;
  logic [11:0] first_seq;
  logic [11:0] second_seq;
  logic        second_last;
  logic        first_head;
  logic        second_head;
  logic [4:0]  second_lane;
  logic [7:0]  w_partial;
  logic        first_partial;
  logic        second_partial;
  logic [WFIFO_BITS:0] wfifo_count;
  logic [1:0]  read_pending;
  logic [WFIFO_BITS:0] wfifo_room;
  logic [1:0]  hdr_free;
  logic [1:0]  pay_free;
  logic [1:0]  hdr_after_read;
  logic [1:0]  pay_after_read;
  logic        grant_first;
  logic        grant_second;

  assign w_entry      = burst_entry[burst_w[4:0]];
  assign w_next_entry = burst_entry[burst_w_next];
  assign w_stream     = w_entry[0];
  assign w_last       = (w_line == w_entry[30:28]);
  assign w_next_ok    = (burst_w + 6'd1) != burst_aw;
  assign first_seq    = read_seq[w_stream];
  assign first_slot   = read_slot[w_stream];
  assign data_lines[0] = 9'(HDR_DATA_LINES);
  assign data_lines[1] = 9'(PAY_DATA_LINES);

  function automatic logic [8:0] next_slot(input logic [8:0] slot, input logic [8:0] lines);
    return (slot == lines - 9'd1) ? 9'd0 : slot + 9'd1;
  endfunction

  assign w_partial     = w_entry[43:36];
  assign first_head    = (w_line == 3'd0);
  assign first_partial = w_partial[w_line];

  always_comb begin
    if (!w_last) begin
      second_valid  = 1'b1;
      second_stream = w_stream;
      second_seq    = first_seq + 12'd1;
      second_slot   = next_slot(first_slot, data_lines[w_stream]);
      second_last   = (w_line + 3'd1 == w_entry[30:28]);
      second_head   = 1'b0;
      second_lane   = w_entry[35:31];
      second_partial = w_partial[w_line + 3'd1];
    end else begin
      second_valid  = w_next_ok;
      second_stream = w_next_entry[0];
      second_seq    = (w_next_entry[0] == w_stream) ? first_seq + 12'd1 : read_seq[w_next_entry[0]];
      second_slot   = (w_next_entry[0] == w_stream) ? next_slot(first_slot, data_lines[w_stream])
                                                    : read_slot[w_next_entry[0]];
      second_last   = (w_next_entry[30:28] == 3'd0);
      second_head   = 1'b1;
      second_lane   = w_next_entry[35:31];
      second_partial = w_next_entry[36];
    end
  end

  // record traffic state
  logic [11:0]  hdr_occupancy;
  logic [11:0]  pay_occupancy;
  logic         spill_valid;
  logic [255:0] spill_line;
  logic         assembly_valid;
  logic [127:0] assembly_record;
  logic         new_valid;
  logic         record_write_wanted;
  logic [1:0]   hdr_ring_room;
  logic [1:0]   pay_ring_room;
  logic         write_to_hdr;
  logic         write_to_pay;
  logic [LOCATION_BITS:0]   location_count;
  logic [LOCATION_BITS-1:0] location_head;
  logic [LOCATION_BITS-1:0] location_tail;
  logic [1:0]   location_bits [LOCATION_DEPTH];
  logic         readback_valid;
  logic         readback_pair;
  logic         readback_bank;
  logic         readback_issue;
  logic [3:0]   out_count;
  logic         bypass_spill;

  assign hdr_ring_room = {hdr_record_count_odd != 6'(HDR_RING_LINES), hdr_record_count_even != 6'(HDR_RING_LINES)};
  assign pay_ring_room = {pay_record_count_odd != 8'(PAY_RING_LINES), pay_record_count_even != 8'(PAY_RING_LINES)};
  assign bypass_spill  = spill_valid && (location_count == '0) && !readback_valid && (out_count <= 4'(OUT_DEPTH - 2));
  assign record_write_wanted = spill_valid && !bypass_spill;

  // Line writes own their banks. The record lines of a pair alternate between its two rings: the next line
  // prefers the ring that the pair's last line did not take, and lines are read back in the order they were
  // written, so the two rings fill evenly. A waiting record line is patient while, were it not written in this
  // cycle, three or more cycles would still come before the next line can be formed, or two while both header
  // rings have room (three_left, two_left: from the assembly register and the records one and two cycles
  // ahead). A patient line comes after the data reads and takes only the preferred ring of its pair, if that
  // ring has room. Otherwise the line is urgent: it comes before the data reads and takes any ring with room in
  // either pair, the preferred ring first. An urgent line in an open pair (both rings with RING_HOLD_LINES
  // free) leaves the data reads their banks where a free bank is left over, in the other pair too while both
  // pairs are open. Line writes take both banks of the header pair never in two cycles in a row, and both banks
  // of the payload pair in at most two cycles in a row, so the urgent cycles left find a free bank with room and
  // the line is written before the next one is formed (formal/record.m).
  logic       three_left;
  logic       two_left;
  logic       patient;
  logic       urgent;
  logic [1:0] hdr_record_banks;
  logic [1:0] pay_record_banks;
  logic       hdr_record_bank;
  logic       pay_record_bank;
  logic       hdr_next_odd;
  logic       pay_next_odd;
  logic       pay_less_busy;
  logic       urgent_to_hdr;
  logic       urgent_to_pay;
  logic [1:0] hdr_after_record;
  logic [1:0] pay_after_record;
  logic [1:0] pay_after_readback;

  // The pair choice is compared a cycle early to keep the counters off the macro address paths.
  always_ff @(posedge clk) begin
    pay_less_busy <= (pay_occupancy < hdr_occupancy);
  end

  assign patient          = record_write_wanted && (three_left || (two_left && (hdr_ring_room == 2'b11)));
  assign urgent           = record_write_wanted && !patient;
  assign hdr_free         = ~hdr_bank_busy;
  assign pay_free         = ~pay_bank_busy;
  assign hdr_record_banks = hdr_ring_room & hdr_free;
  assign pay_record_banks = pay_ring_room & pay_free;

  // banks that the data reads of this cycle would take, and the banks left to an urgent record line
  logic       w_first_wanted;
  logic       w_second_wanted;
  logic [1:0] hdr_w_wanted;
  logic [1:0] pay_w_wanted;
  logic       hdr_pair_open;
  logic       pay_pair_open;
  logic [1:0] hdr_spare_banks;
  logic [1:0] pay_spare_banks;
  logic       cross_spare;
  logic [1:0] hdr_urgent_banks;
  logic [1:0] pay_urgent_banks;

  assign w_first_wanted  = (burst_w != burst_aw) && (wfifo_room != '0) && !bist_busy;
  assign w_second_wanted = w_first_wanted && second_valid && (wfifo_room >= (WFIFO_BITS+1)'(2));

  always_comb begin
    hdr_w_wanted = 2'b00;
    pay_w_wanted = 2'b00;
    if (w_first_wanted) begin
      if (w_stream) begin
        pay_w_wanted[first_slot[0]] = 1'b1;
      end else begin
        hdr_w_wanted[first_slot[0]] = 1'b1;
      end
    end
    if (w_second_wanted) begin
      if (second_stream) begin
        pay_w_wanted[second_slot[0]] = 1'b1;
      end else begin
        hdr_w_wanted[second_slot[0]] = 1'b1;
      end
    end
  end

  // A pair is open while both its rings have RING_HOLD_LINES or more free lines.
  assign hdr_pair_open    = (hdr_record_count_even <= 6'(HDR_RING_LINES - RING_HOLD_LINES)) &&
                            (hdr_record_count_odd <= 6'(HDR_RING_LINES - RING_HOLD_LINES));
  assign pay_pair_open    = (pay_record_count_even <= 8'(PAY_RING_LINES - RING_HOLD_LINES)) &&
                            (pay_record_count_odd <= 8'(PAY_RING_LINES - RING_HOLD_LINES));
  assign hdr_spare_banks  = hdr_pair_open ? (hdr_record_banks & ~hdr_w_wanted) : 2'b00;
  assign pay_spare_banks  = pay_pair_open ? (pay_record_banks & ~pay_w_wanted) : 2'b00;
  assign cross_spare      = hdr_pair_open && pay_pair_open && ((hdr_spare_banks | pay_spare_banks) != 2'b00);
  assign hdr_urgent_banks = (cross_spare || (hdr_spare_banks != 2'b00)) ? hdr_spare_banks : hdr_record_banks;
  assign pay_urgent_banks = (cross_spare || (pay_spare_banks != 2'b00)) ? pay_spare_banks : pay_record_banks;
  assign hdr_record_bank  = hdr_urgent_banks[1] && (!hdr_urgent_banks[0] || hdr_next_odd);
  assign pay_record_bank  = pay_urgent_banks[1] && (!pay_urgent_banks[0] || pay_next_odd);

  // Record lines go to the pair with fewer staged data lines, because a record line in a busy pair can wait
  // long for its read-back slot.
  assign urgent_to_hdr = urgent && (hdr_urgent_banks != 2'b00) &&
                         (!pay_less_busy || (pay_urgent_banks == 2'b00));
  assign urgent_to_pay = urgent && (pay_urgent_banks != 2'b00) &&
                         (pay_less_busy || (hdr_urgent_banks == 2'b00));

  assign hdr_after_record = hdr_free & ~{urgent_to_hdr && hdr_record_bank, urgent_to_hdr && !hdr_record_bank};
  assign pay_after_record = pay_free & ~{urgent_to_pay && pay_record_bank, urgent_to_pay && !pay_record_bank};

  assign wfifo_room   = (WFIFO_BITS+1)'(WFIFO_DEPTH) - wfifo_count - (WFIFO_BITS+1)'(read_pending[0]) -
                        (WFIFO_BITS+1)'(read_pending[1]);
  assign grant_first  = w_first_wanted &&
                        (w_stream ? pay_after_readback[first_slot[0]] : hdr_after_record[first_slot[0]]);
  assign grant_second = grant_first && w_second_wanted &&
                        (second_stream ? pay_after_readback[second_slot[0]] : hdr_after_record[second_slot[0]]);

  always_comb begin
    hdr_data_read = 2'b00;
    pay_data_read = 2'b00;
    if (grant_first) begin
      if (w_stream) begin
        pay_data_read[first_slot[0]] = 1'b1;
      end else begin
        hdr_data_read[first_slot[0]] = 1'b1;
      end
    end
    if (grant_second) begin
      if (second_stream) begin
        pay_data_read[second_slot[0]] = 1'b1;
      end else begin
        hdr_data_read[second_slot[0]] = 1'b1;
      end
    end
    hdr_data_read_slot_even = (!w_stream && !first_slot[0]) ? first_slot : second_slot;
    hdr_data_read_slot_odd  = (!w_stream && first_slot[0]) ? first_slot : second_slot;
    pay_data_read_slot_even = (w_stream && !first_slot[0]) ? first_slot : second_slot;
    pay_data_read_slot_odd  = (w_stream && first_slot[0]) ? first_slot : second_slot;
    hdr_after_read = hdr_after_record & ~hdr_data_read;
    pay_after_read = pay_after_readback & ~pay_data_read;
  end

  // a patient record line, after the data reads
  logic       patient_to_hdr;
  logic       patient_to_pay;
  logic       hdr_write_bank;
  logic       pay_write_bank;
  logic [1:0] hdr_after_write;

  assign patient_to_hdr   = patient && !pay_less_busy && hdr_ring_room[hdr_next_odd] &&
                            hdr_after_read[hdr_next_odd];
  assign patient_to_pay   = patient && pay_less_busy && pay_ring_room[pay_next_odd] &&
                            pay_after_read[pay_next_odd];
  assign write_to_hdr     = urgent_to_hdr || patient_to_hdr;
  assign write_to_pay     = urgent_to_pay || patient_to_pay;
  assign hdr_write_bank   = patient ? hdr_next_odd : hdr_record_bank;
  assign pay_write_bank   = patient ? pay_next_odd : pay_record_bank;
  assign hdr_record_write = {write_to_hdr && hdr_write_bank, write_to_hdr && !hdr_write_bank};
  assign pay_record_write = {write_to_pay && pay_write_bank, write_to_pay && !pay_write_bank};
  assign hdr_after_write  = hdr_after_read & ~hdr_record_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_next_odd <= 1'b0;
      pay_next_odd <= 1'b0;
    end else begin
      if (write_to_hdr) begin
        hdr_next_odd <= !hdr_write_bank;
      end
      if (write_to_pay) begin
        pay_next_odd <= !pay_write_bank;
      end
    end
  end

  // read position in the burst queue
  logic [1:0] lines_read;

  assign lines_read = {1'b0, grant_first} + {1'b0, grant_second};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_w  <= '0;
      w_line   <= '0;
      read_seq[0] <= '0;
      read_seq[1] <= '0;
      read_slot[0] <= '0;
      read_slot[1] <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (grant_second && (second_stream == s[0])) begin
          read_slot[s] <= next_slot(second_slot, data_lines[s]);
        end else if (grant_first && (w_stream == s[0])) begin
          read_slot[s] <= next_slot(first_slot, data_lines[s]);
        end
      end
      if (grant_first) begin
        if (w_last) begin
          burst_w <= burst_w + 6'd1;
          w_line  <= grant_second ? 3'd1 : 3'd0;
          if (grant_second && second_last) begin
            burst_w <= burst_w + 6'd2;
            w_line  <= 3'd0;
          end
        end else if (grant_second && second_last) begin
          burst_w <= burst_w + 6'd1;
          w_line  <= 3'd0;
        end else begin
          w_line <= w_line + 3'(lines_read);
        end
      end
      read_seq[0] <= read_seq[0] + {11'd0, grant_first && !w_stream} + {11'd0, grant_second && !second_stream};
      read_seq[1] <= read_seq[1] + {11'd0, grant_first && w_stream} + {11'd0, grant_second && second_stream};
    end
  end

  // read data stage and write data queue
  logic [1:0]  read_pair;
  logic [1:0]  read_bank;
  logic [1:0]  read_head;
  logic [4:0]  read_lane [2];
  logic [1:0]  read_partial;
  logic [1:0]  read_last;
  logic [255:0] read_line [2];
  logic [263:0] wfifo_entry [WFIFO_DEPTH];
  logic [263:0] wfifo_out;
  logic [31:0]  out_strobe;
  logic [WFIFO_BITS-1:0] wfifo_head;
  logic [WFIFO_BITS-1:0] wfifo_tail;
  logic [WFIFO_BITS-1:0] wfifo_second;
  logic         wfifo_pop;
  logic         w_load;

  function automatic logic [WFIFO_BITS-1:0] wfifo_next(input logic [WFIFO_BITS-1:0] index);
    return (index == WFIFO_BITS'(WFIFO_DEPTH - 1)) ? '0 : index + 1'b1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= {grant_second, grant_first};
    end
  end

  always_ff @(posedge clk) begin
    read_pair      <= {second_stream, w_stream};
    read_bank      <= {second_slot[0], first_slot[0]};
    read_head      <= {second_head, first_head};
    read_lane[0]   <= w_entry[35:31];
    read_lane[1]   <= second_lane;
    read_partial   <= {second_partial, first_partial};
    read_last      <= {second_last, w_last};
  end

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      case ({read_pair[k], read_bank[k]})
        2'b00:   read_line[k] = hdr_read_data_even;
        2'b01:   read_line[k] = hdr_read_data_odd;
        2'b10:   read_line[k] = pay_read_data_even;
        default: read_line[k] = pay_read_data_odd;
      endcase
    end
  end

  assign w_load = !wr_wvalid || wr_wready;

  assign wfifo_out    = wfifo_entry[wfifo_head];
  assign wfifo_pop    = w_load && (wfifo_count != '0);
  assign wfifo_second = read_pending[0] ? wfifo_next(wfifo_tail) : wfifo_tail;

  // A partial line keeps its end lane in its last byte, which its strobe never covers.
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      out_strobe[i] = (!wfifo_out[261] || (i >= wfifo_out[260:256])) &&
                      (!wfifo_out[262] || (i < wfifo_out[252:248]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wfifo_head  <= '0;
      wfifo_tail  <= '0;
      wfifo_count <= '0;
      wr_wvalid   <= 1'b0;
      wr_wlast    <= 1'b0;
    end else begin
      if (read_pending[1]) begin
        wfifo_tail <= wfifo_next(wfifo_second);
      end else if (read_pending[0]) begin
        wfifo_tail <= wfifo_next(wfifo_tail);
      end
      if (wfifo_pop) begin
        wfifo_head <= wfifo_next(wfifo_head);
      end
      wfifo_count <= wfifo_count + (WFIFO_BITS+1)'(read_pending[0]) + (WFIFO_BITS+1)'(read_pending[1]) -
                     (WFIFO_BITS+1)'(wfifo_pop);
      if (w_load) begin
        wr_wvalid <= (wfifo_count != '0);
        wr_wlast  <= (wfifo_count != '0) && wfifo_out[263];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending[0]) begin
      wfifo_entry[wfifo_tail] <= {read_last[0], read_partial[0], read_head[0], read_lane[0], read_line[0]};
    end
    if (read_pending[1]) begin
      wfifo_entry[wfifo_second] <= {read_last[1], read_partial[1], read_head[1], read_lane[1], read_line[1]};
    end
    if (w_load) begin
      wr_wstrb <= out_strobe;
      wr_wdata <= wfifo_out[255:0];
    end
  end

  // write responses
  logic [11:0] acked [2];
  logic        response_stream;
  logic [11:0] response_first;
  logic [11:0] response_last;
  logic [3:0]  response_lines;
  logic        response_error;

  assign response_stream = tracker_out[0];
  assign response_first  = acked[response_stream];
  assign response_last   = response_first + {9'd0, tracker_out[3:1]};
  assign response_lines  = {1'b0, tracker_out[3:1]} + 4'd1;
  assign response_error  = bvalid_in && (bresp_in != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acked[0]       <= '0;
      acked[1]       <= '0;
      wr_error_event <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (bvalid_in && (response_stream == s[0])) begin
          acked[s] <= acked[s] + {8'd0, response_lines};
        end
      end
      wr_error_event <= response_error;
    end
  end

  // errored line ranges, one queue per stream
  logic [23:0] error_entry [2][ERROR_DEPTH];
  logic [1:0]  error_head  [2];
  logic [1:0]  error_tail  [2];
  logic [2:0]  error_count [2];
  logic [1:0]  error_pop;
  logic [11:0] error_first [2];
  logic [11:0] error_last  [2];
  logic [11:0] error_tail_last [2];

  logic [1:0] error_push;
  logic [1:0] error_merge;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      error_first[s]     = error_entry[s][error_head[s]][11:0];
      error_last[s]      = error_entry[s][error_head[s]][23:12];
      error_tail_last[s] = error_entry[s][error_tail[s] - 2'd1][23:12];
      error_push[s]      = response_error && (response_stream == s[0]);
      // Contiguous ranges merge exactly. A full queue merges the new range into its last entry,
      // which can also mark the packets between the two.
      error_merge[s]     = error_push[s] && (error_count[s] != 3'd0) && !(error_pop[s] && error_count[s] == 3'd1) &&
                           ((error_tail_last[s] + 12'd1 == response_first) ||
                            (error_count[s] == 3'(ERROR_DEPTH) && !error_pop[s]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        error_head[s]  <= '0;
        error_tail[s]  <= '0;
        error_count[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (error_push[s] && !error_merge[s]) begin
          error_tail[s] <= error_tail[s] + 2'd1;
        end
        if (error_pop[s]) begin
          error_head[s] <= error_head[s] + 2'd1;
        end
        error_count[s] <= error_count[s] + {2'd0, error_push[s] && !error_merge[s]} - {2'd0, error_pop[s]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (error_merge[s]) begin
        error_entry[s][error_tail[s] - 2'd1][23:12] <= response_last;
      end else if (error_push[s]) begin
        error_entry[s][error_tail[s]] <= {response_last, response_first};
      end
    end
  end

  // record capture, aligned with the rotator outputs
  logic         delay_valid [2];
  logic         delay_sop   [2];
  logic         delay_eop   [2];
  logic [78:0]  delay_fields;
  logic [78:0]  packet_fields;
  logic         hdr_any;
  logic [11:0]  hdr_first;
  logic [11:0]  hdr_last;
  logic         pay_any;
  logic [11:0]  pay_first;
  logic [11:0]  pay_last;
  logic [127:0] new_record;
  logic         now_hdr_any;
  logic [11:0]  now_hdr_first;
  logic [11:0]  now_hdr_last;
  logic         now_pay_any;
  logic [11:0]  now_pay_first;
  logic [11:0]  now_pay_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid[0] <= 1'b0;
      delay_valid[1] <= 1'b0;
    end else begin
      delay_valid[0] <= sp_valid;
      delay_valid[1] <= delay_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    delay_sop[0] <= sp_sop;
    delay_sop[1] <= delay_sop[0];
    delay_eop[0] <= sp_eop;
    delay_eop[1] <= delay_eop[0];
    delay_fields  <= {sp_truncated, sp_queue, sp_hdr_written, sp_length, sp_pay_start, sp_hdr_start};
    packet_fields <= delay_fields;
  end

  // The next record line is formed when a record meets a record in the assembly register. Records arrive one
  // cycle (next_record) and two cycles (later_record) ahead of new_valid, so the fewest cycles before the next
  // line can be formed are known: with no record in hand it needs two more, with one in hand one more.
  logic next_record;
  logic later_record;
  logic none_in_hand;
  logic one_in_hand;

  assign next_record  = delay_valid[0] && delay_eop[0];
  assign later_record = sp_valid && sp_eop;
  assign none_in_hand = !assembly_valid && !new_valid;
  assign one_in_hand  = assembly_valid != new_valid;
  assign three_left   = (none_in_hand && !(next_record && later_record)) ||
                        (one_in_hand && !next_record && !later_record);
  assign two_left     = none_in_hand || (one_in_hand && !next_record);

  assign now_hdr_any   = (hdr_any && !delay_sop[1]) || hdr_beat_valid;
  assign now_hdr_first = (hdr_any && !delay_sop[1]) ? hdr_first : hdr_beat_first_seq;
  assign now_hdr_last  = hdr_beat_valid ? hdr_beat_last_seq : hdr_last;
  assign now_pay_any   = (pay_any && !delay_sop[1]) || pay_beat_valid;
  assign now_pay_first = (pay_any && !delay_sop[1]) ? pay_first : pay_beat_first_seq;
  assign now_pay_last  = pay_beat_valid ? pay_beat_last_seq : pay_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_any <= 1'b0;
      pay_any <= 1'b0;
    end else if (delay_valid[1]) begin
      hdr_any <= now_hdr_any;
      pay_any <= now_pay_any;
    end
  end

  always_ff @(posedge clk) begin
    if (delay_valid[1]) begin
      hdr_first <= now_hdr_first;
      hdr_last  <= now_hdr_last;
      pay_first <= now_pay_first;
      pay_last  <= now_pay_last;
    end
  end

  // A stream without bytes in the packet gets the empty range first = 0, last = 4095.
  assign new_valid  = delay_valid[1] && delay_eop[1];
  assign new_record = {1'b0,
                       now_pay_any ? now_pay_last : 12'hfff, now_pay_any ? now_pay_first : 12'h000,
                       now_hdr_any ? now_hdr_last : 12'hfff, now_hdr_any ? now_hdr_first : 12'h000,
                       packet_fields};

  // Records keep their order through the output entries, the regions, the spill line and the assembly register.
  logic [127:0] out_entry [OUT_DEPTH];
  logic [2:0]   out_head;
  logic [2:0]   out_tail;
  logic [1:0]   out_push;
  logic [127:0] out_push_record [2];
  logic         out_pop;
  logic         direct;
  logic         direct_assembly;
  logic         direct_new;

  assign direct          = !spill_valid && (location_count == '0) && !readback_valid;
  assign direct_assembly = direct && assembly_valid && (out_count <= 4'(OUT_DEPTH - 1));
  assign direct_new      = direct && new_valid && (!assembly_valid || direct_assembly) &&
                           (out_count + {3'd0, direct_assembly} <= 4'(OUT_DEPTH - 1));

  always_comb begin
    out_push           = 2'b00;
    out_push_record[0] = readback_line[127:0];
    out_push_record[1] = readback_line[255:128];
    if (readback_valid) begin
      out_push = 2'b11;
    end else if (bypass_spill) begin
      out_push           = 2'b11;
      out_push_record[0] = spill_line[127:0];
      out_push_record[1] = spill_line[255:128];
    end else if (direct_assembly) begin
      out_push           = {direct_new, 1'b1};
      out_push_record[0] = assembly_record;
      out_push_record[1] = new_record;
    end else if (direct_new) begin
      out_push           = 2'b01;
      out_push_record[0] = new_record;
    end
  end

  // record line read-back
  logic                     record_write_done;
  logic                     location_write;
  logic [1:0]               location_write_entry;
  logic [LOCATION_BITS-1:0] location_write_index;
  logic [1:0]               location_entry;
  logic [255:0]             readback_line;

  assign record_write_done = write_to_hdr || write_to_pay;
  assign record_write_data = spill_line;

  // The location {pair, bank} is stored a cycle after its record line is written, to keep the bank
  // arbitration off the array's write enables. A read-back in that cycle takes it from the register.
  // A read-back from the header pair comes after the data reads and a patient record line. A read-back from the
  // payload pair comes after an urgent record line and before the data reads: at small header lengths the data
  // reads leave a payload bank free only now and then, and the record lines behind it wait for its slot.
  logic readback_room;
  logic hdr_readback;
  logic pay_readback;

  assign location_entry  = (location_write && (location_write_index == location_head)) ? location_write_entry
                                                                                      : location_bits[location_head];
  assign readback_room   = (location_count != '0) && (out_count + (readback_valid ? 4'd2 : 4'd0) <= 4'(OUT_DEPTH - 2));
  assign hdr_readback    = readback_room && !location_entry[1] && hdr_after_write[location_entry[0]];
  assign pay_readback    = readback_room && location_entry[1] && pay_after_record[location_entry[0]];
  assign readback_issue  = hdr_readback || pay_readback;
  assign hdr_record_read = {hdr_readback && location_entry[0], hdr_readback && !location_entry[0]};
  assign pay_record_read = {pay_readback && location_entry[0], pay_readback && !location_entry[0]};
  assign pay_after_readback = pay_after_record & ~pay_record_read;
  assign readback_line   = readback_pair ? (readback_bank ? pay_read_data_odd : pay_read_data_even)
                                         : (readback_bank ? hdr_read_data_odd : hdr_read_data_even);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
      location_count <= '0;
      location_head  <= '0;
      location_tail  <= '0;
      location_write <= 1'b0;
    end else begin
      readback_valid <= readback_issue;
      location_write <= record_write_done;
      if (record_write_done) begin
        location_tail <= (location_tail == LOCATION_BITS'(LOCATION_DEPTH - 1)) ? '0 : location_tail + 1'b1;
      end
      if (readback_issue) begin
        location_head <= (location_head == LOCATION_BITS'(LOCATION_DEPTH - 1)) ? '0 : location_head + 1'b1;
      end
      location_count <= location_count + (LOCATION_BITS+1)'(record_write_done) - (LOCATION_BITS+1)'(readback_issue);
    end
  end

  always_ff @(posedge clk) begin
    readback_pair <= location_entry[1];
    readback_bank <= location_entry[0];
    location_write_entry <= {write_to_pay, write_to_pay ? pay_write_bank : hdr_write_bank};
    location_write_index <= location_tail;
    if (location_write) begin
      location_bits[location_write_index] <= location_write_entry;
    end
  end

  // spill line and assembly register
  logic spill_leaves;
  logic new_to_assembly;
  logic form_line;

  assign spill_leaves    = bypass_spill || record_write_done;
  assign form_line       = new_valid && !direct_new && assembly_valid && !direct_assembly;
  assign new_to_assembly = new_valid && !direct_new && !form_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_valid    <= 1'b0;
      assembly_valid <= 1'b0;
    end else begin
      spill_valid    <= form_line || (spill_valid && !spill_leaves);
      assembly_valid <= new_to_assembly || (assembly_valid && !direct_assembly && !form_line);
    end
  end

  always_ff @(posedge clk) begin
    if (form_line) begin
      spill_line <= {new_record, assembly_record};
    end
    if (new_to_assembly) begin
      assembly_record <= new_record;
    end
  end

  // output records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_head  <= '0;
      out_tail  <= '0;
      out_count <= '0;
    end else begin
      out_tail  <= out_tail + {2'd0, out_push[0]} + {2'd0, out_push[1]};
      out_head  <= out_head + {2'd0, out_pop};
      out_count <= out_count + {3'd0, out_push[0]} + {3'd0, out_push[1]} - {3'd0, out_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (out_push[0]) begin
      out_entry[out_tail] <= out_push_record[0];
    end
    if (out_push[1]) begin
      out_entry[out_tail + {2'd0, out_push[0]}] <= out_push_record[1];
    end
  end

  // completion release in packet order
  logic [127:0] head_record;
  logic         head_valid;
  logic [11:0]  range_first [2];
  logic [11:0]  range_last  [2];
  logic [1:0]   range_used;
  logic [1:0]   range_acked;
  logic [1:0]   range_stale;
  logic [1:0]   range_error;
  logic [11:0]  acked_distance [2];
  logic [11:0]  stale_distance [2];
  logic [11:0]  error_distance [2];
  logic [11:0]  range_length   [2];
  logic         cpl_load;

  assign head_record    = out_entry[out_head];
  assign head_valid     = (out_count != 4'd0);
  assign range_first[0] = head_record[90:79];
  assign range_last[0]  = head_record[102:91];
  assign range_first[1] = head_record[114:103];
  assign range_last[1]  = head_record[126:115];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      range_length[s]   = range_last[s] - range_first[s];
      acked_distance[s] = acked[s] + ~range_last[s];
      stale_distance[s] = error_last[s] - range_first[s];
      error_distance[s] = range_last[s] - error_first[s];
      range_used[s]     = !range_length[s][11];
      range_acked[s]    = !range_used[s] || !acked_distance[s][11];
      range_stale[s]    = range_used[s] && (error_count[s] != 3'd0) && stale_distance[s][11];
      range_error[s]    = range_used[s] && (error_count[s] != 3'd0) && !stale_distance[s][11] &&
                          !error_distance[s][11];
    end
  end

  // last line of each stream in the newest released completion
  logic [11:0] released [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released[0] <= 12'hfff;
      released[1] <= 12'hfff;
    end else if (cpl_load) begin
      for (int s = 0; s < 2; s++) begin
        if (range_used[s]) begin
          released[s] <= range_last[s];
        end
      end
    end
  end

  assign error_pop = head_valid ? range_stale : 2'b00;
  assign cpl_load  = head_valid && (&range_acked) && !(|range_stale) && (!cpl_valid || cpl_ready) && !bist_busy;
  assign out_pop   = cpl_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      cpl_event <= 1'b0;
    end else begin
      if (cpl_load) begin
        cpl_valid <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
      cpl_event <= cpl_valid && cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_load) begin
      cpl_entry <= {46'd0, |range_error, head_record[78], 2'b00, head_record[77:0]};
    end
  end

  // input hold
  logic [11:0] hdr_unreleased;
  logic [11:0] pay_unreleased;
  logic        hold;

  assign hdr_occupancy  = hdr_alloc_seq - read_seq[0];
  assign pay_occupancy  = pay_alloc_seq - read_seq[1];
  assign hdr_unreleased = hdr_alloc_seq - released[0];
  assign pay_unreleased = pay_alloc_seq - released[1];
  assign hold = (hdr_occupancy >= 12'(HDR_DATA_LINES - HDR_HOLD_LINES)) ||
                (pay_occupancy >= 12'(PAY_DATA_LINES - PAY_HOLD_LINES)) ||
                !(hdr_pair_open || pay_pair_open) ||
                (hdr_unreleased >= 12'(RELEASE_HOLD_LINES)) ||
                (pay_unreleased >= 12'(RELEASE_HOLD_LINES)) ||
                (queue_free <= 6'(QUEUE_HOLD)) ||
                (close_count[0] >= 5'(CLOSE_HOLD)) ||
                (close_count[1] >= 5'(CLOSE_HOLD)) ||
                bist_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bk_hold <= 1'b1;
    end else begin
      bk_hold <= hold;
    end
  end

  // checks start after 16 cycles of reset, because the state before a full reset is arbitrary
  logic [4:0] reset_cycles = 5'd0;
  logic       checks_armed;

  always_ff @(posedge clk) begin
    if (!rst_n && reset_cycles != 5'd16)
      reset_cycles <= reset_cycles + 5'd1;
  end

  assign checks_armed = reset_cycles == 5'd16;

  // The bounds that the record line deadline rests on (formal/record.m): records never come in three cycles in
  // a row, line writes take both header banks never in two cycles in a row and both payload banks in at most
  // two, and one pair always keeps room in both rings.
  logic [1:0] record_history;
  logic       hdr_both_last;
  logic [1:0] pay_both_history;

  always_ff @(posedge clk) begin
    record_history   <= {record_history[0], new_valid};
    hdr_both_last    <= (hdr_bank_busy == 2'b11);
    pay_both_history <= {pay_both_history[0], pay_bank_busy == 2'b11};
  end

  // invariants
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      assert (!(new_valid && (record_history == 2'b11)));
      assert (!((hdr_bank_busy == 2'b11) && hdr_both_last));
      assert (!((pay_bank_busy == 2'b11) && (pay_both_history == 2'b11)));
      assert ((hdr_ring_room == 2'b11) || (pay_ring_room == 2'b11));
      assert (hdr_occupancy <= 12'(HDR_DATA_LINES));
      assert (pay_occupancy <= 12'(PAY_DATA_LINES));
      assert (close_count[0] <= 5'(CLOSE_DEPTH) && close_count[1] <= 5'(CLOSE_DEPTH));
      assert (queue_free <= 6'(QUEUE_DEPTH));
      assert (!(bvalid_in && tracker_count == '0));
      assert (!(form_line && spill_valid && !spill_leaves));
      assert (out_count <= 4'(OUT_DEPTH));
      assert (location_count <= (LOCATION_BITS+1)'(LOCATION_DEPTH));
    end
  end

endmodule
