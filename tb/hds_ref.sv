class hds_ref;

  typedef struct packed {
    bit [7:0]  queue;
    bit [7:0]  hdr_len;
    bit [15:0] length;
    bit [31:0] seed;
    bit [7:0]  gap;
  } packet_t;

  // accepted is the earliest cycle at which the fragment's first byte can have been accepted at the pins
  typedef struct packed {
    bit [31:0]  packet;
    bit [31:0]  accepted;
    bit [31:0]  mask;
    bit [255:0] data;
  } fragment_t;

  // stream 0 is the header, stream 1 the payload
  typedef struct {
    bit [127:0] entry;
    bit [31:0]  bytes_left;
    bit [31:0]  bursts_open;
    bit         write_error;
    int         stream_bytes [2];
    longint     first_line [2];
    longint     last_line [2];
    longint     floor_line [2];
  } record_t;

  typedef struct {
    longint first_line;
    longint last_line;
    longint oldest_line;
  } error_range_t;

  localparam int PORTS = 4;
  localparam int QUEUES = 256;

  // register addresses
  localparam bit [11:0] PORT_BASE = 12'h000;
  localparam bit [11:0] MAX_LEN = 12'h001;
  localparam bit [11:0] FLUSH_TIME = 12'h002;
  localparam bit [11:0] CNT_PKTS = 12'h008;
  localparam bit [11:0] CNT_DROP_DISABLED = 12'h009;
  localparam bit [11:0] CNT_DROP_CREDIT = 12'h00A;
  localparam bit [11:0] CNT_TRUNC = 12'h00B;
  localparam bit [11:0] CNT_WR_ERR = 12'h00C;
  localparam bit [11:0] CNT_CPL = 12'h00D;
  localparam bit [11:0] CTX_LO = 12'h010;
  localparam bit [11:0] CTX_HI = 12'h011;
  localparam bit [11:0] CTX_CMD = 12'h012;
  localparam bit [11:0] CQ_BASE = 12'h000;
  localparam bit [11:0] CQ_RING_LOG2 = 12'h001;
  localparam bit [11:0] CQ_FLUSH = 12'h002;
  localparam bit [11:0] CNT_CQ_LINES = 12'h008;
  localparam bit [11:0] CNT_CQ_ERR = 12'h009;
  localparam bit [11:0] TOP_ID = 12'h00F;
  localparam bit [63:0] TOP_ID_VALUE = 64'h0000_4844_5300_0001;

  // context commands
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_GRANT = 2;
  localparam int OP_ENABLE = 3;
  localparam int OP_DISABLE = 4;

  // partition state
  bit [127:0] context_word [PORTS][QUEUES];
  bit [14:0]  port_base [PORTS];
  bit [13:0]  max_len [PORTS];
  bit [9:0]   flush_time [PORTS];
  bit [63:0]  ctx_lo [PORTS];
  bit [63:0]  ctx_hi [PORTS];
  bit [31:0]  counter [PORTS][6];

  // scan mode blocks the macros, and their reads return a shadow of the write data
  bit         scan_mode;
  bit [127:0] shadow [PORTS];
  bit [127:0] shadow_known [PORTS];

  // top state
  bit [17:0]  cq_base;
  bit [3:0]   cq_ring_log2;
  bit [9:0]   cq_flush;
  bit [31:0]  cq_lines;
  bit [31:0]  cq_errors;
  bit [15:0]  ring_count [PORTS][QUEUES];

  // each line unit holds the count of its last ring and writes it back when another ring comes
  bit         held_valid [PORTS];
  bit [7:0]   held_queue [PORTS];
  bit [15:0]  held_count [PORTS];
  int         scan_lookups [PORTS];

  // expected host memory
  fragment_t  lines [bit [44:0]][$];
  record_t    records [int];
  int         ring_expect [PORTS][QUEUES][$];
  int         next_packet;
  int         outstanding_bytes;
  int         outstanding_completions;
  longint     checked_bytes;
  longint     checked_entries;

  // line numbers of each stream in W order, errored bursts in response order
  longint       stream_lines [PORTS][2];
  error_range_t error_ranges [PORTS][2][$];
  longint       cq_port_lines [PORTS];
  longint       widened_reports;
  int           most_waiting_ranges [PORTS][2];

  int         errors;
  longint     cycle;

  function new();
    errors = 0;
    scan_mode = 0;
    for (int p = 0; p < PORTS; p++)
      scan_lookups[p] = 0;
    next_packet = 0;
    checked_bytes = 0;
    checked_entries = 0;
    cycle = 0;
    reset();
  endfunction

  function void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL cycle %0d: %s", cycle, text);
  endfunction

  function void reset();
    for (int p = 0; p < PORTS; p++) begin
      port_base[p] = '0;
      max_len[p] = 14'd1518;
      flush_time[p] = 10'd64;
      ctx_lo[p] = '0;
      ctx_hi[p] = '0;
      shadow_known[p] = '0;
      for (int c = 0; c < 6; c++)
        counter[p][c] = '0;
    end
    cq_base = '0;
    cq_ring_log2 = 4'd4;
    cq_flush = 10'd64;
    cq_lines = '0;
    cq_errors = '0;
    clear_memories();
    lines.delete();
    records.delete();
    outstanding_bytes = 0;
    outstanding_completions = 0;
    for (int p = 0; p < PORTS; p++) begin
      cq_port_lines[p] = 0;
      for (int s = 0; s < 2; s++) begin
        stream_lines[p][s] = 0;
        error_ranges[p][s].delete();
        most_waiting_ranges[p][s] = 0;
      end
    end
    widened_reports = 0;
  endfunction

  // a BIST run clears the SRAMs but no register, so contexts and ring pointers restart alone.
  function void clear_memories();
    for (int p = 0; p < PORTS; p++) begin
      for (int q = 0; q < QUEUES; q++) begin
        context_word[p][q] = '0;
        ring_count[p][q] = '0;
        ring_expect[p][q].delete();
      end
      held_valid[p] = 0;
    end
  endfunction

  static function bit [7:0] byte_value(bit [31:0] seed, int index);
    bit [31:0] x;
    x = seed ^ (32'(index) * 32'h9E37_79B1);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  function bit [47:0] host_address(int port, int queue, int region, longint offset);
    return {port_base[port], 8'(queue), 1'(region), 24'(offset)};
  endfunction

  function int effective_log2();
    return (cq_ring_log2 > 14) ? 14 : int'(cq_ring_log2);
  endfunction

  // expected bytes as line fragments
  function void expect_bytes(int port, int id, int queue, int region, longint start, int count,
                             bit [31:0] seed, int first);
    int done;
    done = 0;
    while (done < count) begin
      bit [47:0] address;
      fragment_t fragment;
      int offset;
      int take;
      address = host_address(port, queue, region, start + done);
      offset = int'(address[4:0]);
      take = 32 - offset;
      if (take > count - done)
        take = count - done;
      fragment.packet = 32'(id);
      fragment.accepted = 32'(cycle + longint'((first + done) / 32));
      fragment.mask = '0;
      fragment.data = '0;
      for (int i = 0; i < take; i++) begin
        fragment.mask[offset + i] = 1'b1;
        fragment.data[8 * (offset + i) +: 8] = byte_value(seed, first + done + i);
      end
      lines[{2'(port), address[47:5]}].push_back(fragment);
      done += take;
    end
  endfunction

  // the bench knows the whole packet at its first beat, so the commit is applied at once.
  function int packet(int port, packet_t item);
    bit [127:0] word;
    longint ring_offset;
    longint ring_size;
    longint page_offset;
    longint page_size;
    int stride_log2;
    int credits;
    int length;
    int written;
    int header;
    int payload;
    int hdr_start;
    longint pay_start;
    longint next_ring;
    longint next_page;
    longint stride;
    bit truncated;
    int id;
    int queue;
    record_t record;

    queue = int'(item.queue);
    word = context_word[port][queue];
    if (!word[116]) begin
      counter[port][CNT_DROP_DISABLED - 8]++;
      return -1;
    end
    if (word[115:100] == 0) begin
      counter[port][CNT_DROP_CREDIT - 8]++;
      return -1;
    end

    ring_offset = longint'(word[23:0]);
    ring_size = longint'(word[47:24]);
    page_offset = longint'(word[71:48]);
    page_size = longint'(word[95:72]);
    stride_log2 = (word[99:96] > 12) ? 12 : int'(word[99:96]);
    credits = int'(word[115:100]);
    length = int'(item.length);
    written = (length > int'(max_len[port])) ? int'(max_len[port]) : length;
    truncated = length > int'(max_len[port]);
    header = (int'(item.hdr_len) < written) ? int'(item.hdr_len) : written;
    payload = written - header;

    hdr_start = (ring_offset + longint'(item.hdr_len) > ring_size) ? 0 : int'(ring_offset);
    pay_start = (page_size - page_offset < longint'(max_len[port])) ? 0 : page_offset;
    stride = longint'(1) << stride_log2;
    next_ring = longint'(hdr_start) + header;
    if (next_ring >= ring_size)
      next_ring = 0;
    next_page = pay_start + ((longint'(payload) + stride - 1) / stride) * stride;
    if (next_page >= page_size)
      next_page = 0;
    word[23:0] = 24'(next_ring);
    word[71:48] = 24'(next_page);
    word[115:100] = 16'(credits - 1);
    context_word[port][queue] = word;

    id = next_packet;
    next_packet++;
    expect_bytes(port, id, queue, 0, longint'(hdr_start), header, item.seed, 0);
    expect_bytes(port, id, queue, 1, pay_start, payload, item.seed, header);

    record.entry = '0;
    record.entry[23:0] = 24'(hdr_start);
    record.entry[47:24] = 24'(pay_start);
    record.entry[61:48] = 14'(written);
    record.entry[69:62] = 8'(header);
    record.entry[77:70] = 8'(queue);
    record.entry[79:78] = 2'(port);
    record.entry[80] = truncated;
    record.bytes_left = 32'(written);
    record.bursts_open = '0;
    record.write_error = 1'b0;
    record.stream_bytes[0] = header;
    record.stream_bytes[1] = payload;
    for (int s = 0; s < 2; s++) begin
      record.first_line[s] = -1;
      record.last_line[s] = -1;
      record.floor_line[s] = stream_lines[port][s];
    end
    records[id] = record;
    ring_expect[port][queue].push_back(id);
    outstanding_bytes += written;
    outstanding_completions++;

    counter[port][CNT_PKTS - 8]++;
    if (truncated)
      counter[port][CNT_TRUNC - 8]++;
    return id;
  endfunction

  // check one W beat, returns its line number in the stream
  function longint host_write(int port, bit [47:0] address, bit [255:0] data, bit [31:0] strobe,
                              ref int carried[$], output longint first_accepted);
    bit [44:0] key;
    bit [31:0] left;
    int stream;
    longint line;
    first_accepted = -1;
    key = {2'(port), address[47:5]};
    left = strobe;
    stream = int'(address[24]);
    line = stream_lines[port][stream];
    stream_lines[port][stream]++;
    if (strobe == '0) begin
      fail($sformatf("port %0d W beat at %h has no strobe", port, address));
      return line;
    end
    if (lines.exists(key)) begin
      int index;
      index = 0;
      while (index < lines[key].size() && left != '0) begin
        fragment_t fragment;
        bit [31:0] take;
        fragment = lines[key][index];
        take = left & fragment.mask;
        if (take != '0) begin
          int id;
          bit [255:0] byte_mask;
          byte_mask = '0;
          for (int i = 0; i < 32; i++)
            if (take[i])
              byte_mask[8 * i +: 8] = 8'hFF;
          id = int'(fragment.packet);
          if (((data ^ fragment.data) & byte_mask) != '0)
            fail($sformatf("port %0d data at %h packet %0d: got %h expected %h mask %h", port,
                           address, id, data & byte_mask, fragment.data & byte_mask, take));
          if (carried.size() == 0 || carried[carried.size() - 1] != id)
            carried.push_back(id);
          if (first_accepted < 0 || longint'(fragment.accepted) < first_accepted)
            first_accepted = longint'(fragment.accepted);
          if (records.exists(id)) begin
            records[id].bytes_left -= 32'($countones(take));
            records[id].stream_bytes[stream] -= $countones(take);
            if (records[id].first_line[stream] < 0)
              records[id].first_line[stream] = line;
            records[id].last_line[stream] = line;
            checked_bytes += $countones(take);
            outstanding_bytes -= $countones(take);
          end
          fragment.mask &= ~take;
          left &= ~take;
        end
        if (fragment.mask == '0) begin
          lines[key].delete(index);
        end else begin
          lines[key][index] = fragment;
          index++;
        end
      end
      if (lines[key].size() == 0)
        lines.delete(key);
    end
    if (left != '0)
      fail($sformatf("port %0d unexpected write at %h strobe %h", port, address, left));
    return line;
  endfunction

  function void burst_complete(ref int carried[$], input bit error);
    foreach (carried[i]) begin
      if (records.exists(carried[i])) begin
        records[carried[i]].bursts_open++;
        if (error)
          records[carried[i]].write_error = 1'b1;
      end
    end
  endfunction

  function void burst_response(int id);
    if (records.exists(id))
      records[id].bursts_open--;
  endfunction

  function void response_error(int port);
    counter[port][CNT_WR_ERR - 8]++;
  endfunction

  // first line of the oldest packet of a port whose completion has not been seen
  function longint oldest_line(int port, int stream, output int oldest);
    oldest = -1;
    foreach (records[id]) begin
      if (int'(records[id].entry[79:78]) == port) begin
        oldest = id;
        return (records[id].first_line[stream] >= 0) ? records[id].first_line[stream]
                                                      : records[id].floor_line[stream];
      end
    end
    return stream_lines[port][stream];
  endfunction

  // errored line ranges that start at or after a line, counted as the partition merges them
  function int ranges_from(int port, int stream, int count, longint from_line);
    longint group_last;
    int groups;
    groups = 0;
    group_last = -2;
    for (int i = 0; i < count; i++) begin
      error_range_t range;
      range = error_ranges[port][stream][i];
      if (range.first_line != group_last + 1) begin
        if (group_last >= from_line)
          groups++;
      end
      group_last = range.last_line;
    end
    if (count > 0 && group_last >= from_line)
      groups++;
    return groups;
  endfunction

  // errored response of a burst of one stream
  function void error_range(int port, int stream, longint first_line, longint last_line);
    error_range_t range;
    int oldest;
    int waiting;
    range.first_line = first_line;
    range.last_line = last_line;
    range.oldest_line = oldest_line(port, stream, oldest);
    error_ranges[port][stream].push_back(range);

    // a packet that still waits for bytes of the other stream is the head, so no range after its first line
    // has been dropped
    if (oldest >= 0 && records[oldest].stream_bytes[1 - stream] != 0) begin
      waiting = ranges_from(port, stream, error_ranges[port][stream].size(), range.oldest_line);
      if (waiting > most_waiting_ranges[port][stream])
        most_waiting_ranges[port][stream] = waiting;
    end
  endfunction

  // a full list of 4 ranges widens its newest range, so a packet with no errored line may be reported when
  // the first errored burst after its lines came back while 4 older ranges could still be listed.
  function bit widened(int id);
    int port;
    port = int'(records[id].entry[79:78]);
    for (int stream = 0; stream < 2; stream++) begin
      if (records[id].last_line[stream] < 0)
        continue;
      foreach (error_ranges[port][stream][i]) begin
        error_range_t range;
        range = error_ranges[port][stream][i];
        if (range.first_line > records[id].last_line[stream]) begin
          if (ranges_from(port, stream, i, range.oldest_line) >= 4)
            return 1;
          break;
        end
      end
    end
    return 0;
  endfunction

  // In scan mode the pointer macro is blocked, so the write-back is lost and the read returns the write data of
  // the cycle before, which is the count held for the replaced ring. The bench lets every line close before the
  // next ring's entry arrives, so that count already includes the ring's last line.
  function bit [15:0] ring_lookup(int port, int queue);
    bit [15:0] count;
    if (held_valid[port] && int'(held_queue[port]) == queue)
      return held_count[port];
    if (scan_mode) begin
      if (!held_valid[port])
        fail($sformatf("port %0d: ring lookup in scan mode with no ring held", port));
      count = held_count[port];
      scan_lookups[port]++;
    end else begin
      if (held_valid[port])
        ring_count[port][held_queue[port]] = held_count[port];
      count = ring_count[port][queue];
    end
    held_valid[port] = 1;
    held_queue[port] = 8'(queue);
    return count;
  endfunction

  // check one completion line
  function void completion_line(bit [47:0] address, bit [511:0] data);
    int port;
    int queue;
    int log2;
    bit [15:0] count;
    bit [13:0] index;
    bit seen_unused;
    int valid;
    port = int'(address[29:28]);
    queue = int'(address[27:20]);
    log2 = effective_log2();
    count = ring_lookup(port, queue);
    index = 14'(count & ((16'd1 << log2) - 16'd1));
    if (address[47:30] != cq_base || address[5:0] != 6'd0)
      fail($sformatf("completion line address %h, base %h", address, cq_base));
    if (address[19:6] != index)
      fail($sformatf("completion ring %0d.%0d line index %0d, expected %0d", port, queue,
                     address[19:6], index));
    seen_unused = 0;
    valid = 0;
    for (int slot = 0; slot < 4; slot++) begin
      bit [127:0] entry;
      entry = data[128 * slot +: 128];
      if (entry[126]) begin
        if (seen_unused)
          fail($sformatf("completion ring %0d.%0d slot %0d used after an unused slot", port,
                         queue, slot));
        if (ring_expect[port][queue].size() == 0) begin
          fail($sformatf("completion ring %0d.%0d unexpected entry %h", port, queue, entry));
        end else begin
          int id;
          bit [127:0] expected;
          id = ring_expect[port][queue].pop_front();
          expected = records[id].entry;
          expected[81] = records[id].write_error;
          expected[126] = 1'b1;
          expected[127] = count[log2];
          if (entry[81] && !expected[81] && widened(id)) begin
            expected[81] = 1'b1;
            widened_reports++;
          end
          if (entry != expected)
            fail($sformatf("completion ring %0d.%0d packet %0d: got %h expected %h", port, queue,
                           id, entry, expected));
          if (records[id].bytes_left != 0 || records[id].bursts_open != 0)
            fail($sformatf("completion of packet %0d before its data: %0d bytes, %0d bursts open",
                           id, records[id].bytes_left, records[id].bursts_open));
          records.delete(id);
          checked_entries++;
          outstanding_completions--;
          counter[port][CNT_CPL - 8]++;
        end
        valid++;
      end else begin
        if (entry != '0)
          fail($sformatf("completion ring %0d.%0d unused slot %0d not zero: %h", port, queue,
                         slot, entry));
        seen_unused = 1;
      end
    end
    if (valid == 0)
      fail($sformatf("completion line to ring %0d.%0d without entries", port, queue));
    held_count[port] = count + 16'd1;
    cq_lines++;
    cq_port_lines[port]++;
  endfunction

  function void completion_error();
    cq_errors++;
  endfunction

  // configuration requests
  function void access(bit write, int target, bit [11:0] address, bit [63:0] wdata,
                       output bit [1:0] status, output bit [63:0] rdata);
    status = 2'd0;
    rdata = '0;
    if (target < PORTS) begin
      int p;
      p = target;
      case (address)
        PORT_BASE:
          if (write)
            port_base[p] = wdata[14:0];
          else
            rdata = 64'(port_base[p]);
        MAX_LEN:
          if (write)
            max_len[p] = wdata[13:0];
          else
            rdata = 64'(max_len[p]);
        FLUSH_TIME:
          if (write)
            flush_time[p] = wdata[9:0];
          else
            rdata = 64'(flush_time[p]);
        CNT_PKTS, CNT_DROP_DISABLED, CNT_DROP_CREDIT, CNT_TRUNC, CNT_WR_ERR, CNT_CPL: begin
          if (write)
            status = 2'd1;
          else
            rdata = 64'(counter[p][address - 8]);
        end
        CTX_LO:
          if (write)
            ctx_lo[p] = wdata;
          else
            rdata = ctx_lo[p];
        CTX_HI:
          if (write)
            ctx_hi[p] = wdata;
          else
            rdata = ctx_hi[p];
        CTX_CMD:
          if (write)
            status = command(p, int'(wdata[7:0]), int'(wdata[10:8]));
        default: status = 2'd1;
      endcase
    end else if (target == 4) begin
      case (address)
        CQ_BASE:
          if (write)
            cq_base = wdata[17:0];
          else
            rdata = 64'(cq_base);
        CQ_RING_LOG2:
          if (write)
            cq_ring_log2 = wdata[3:0];
          else
            rdata = 64'(effective_log2());
        CQ_FLUSH:
          if (write)
            cq_flush = wdata[9:0];
          else
            rdata = 64'(cq_flush);
        CNT_CQ_LINES, CNT_CQ_ERR: begin
          if (write)
            status = 2'd1;
          else
            rdata = (address == CNT_CQ_LINES) ? 64'(cq_lines) : 64'(cq_errors);
        end
        TOP_ID:
          if (write)
            status = 2'd1;
          else
            rdata = TOP_ID_VALUE;
        default: status = 2'd1;
      endcase
    end else begin
      status = 2'd1;
    end
    if (status != 2'd0)
      rdata = '0;
  endfunction

  function void set_scan_mode(bit on);
    scan_mode = on;
    for (int p = 0; p < PORTS; p++)
      shadow_known[p] = '0;
  endfunction

  // a command in scan mode reads the shadow, whatever the queue, and its write reaches only the shadow
  function bit [1:0] shadow_command(int port, int op);
    bit [127:0] word;
    bit [127:0] known;
    int credits;
    word = shadow[port];
    known = shadow_known[port];
    case (op)
      OP_READ: begin
        if (known != '1)
          fail($sformatf("port %0d: context read in scan mode before a whole word was written", port));
        ctx_lo[port] = word[63:0];
        ctx_hi[port] = word[127:64];
        return 2'd0;
      end
      OP_WRITE: begin
        if (!known[116])
          fail($sformatf("port %0d: context write in scan mode with the shadow's enable unknown", port));
        if (word[116])
          return 2'd1;
        word = {ctx_hi[port], ctx_lo[port]};
        known = '1;
      end
      OP_GRANT: begin
        credits = int'(word[115:100]) + int'(ctx_lo[port][15:0]);
        word[115:100] = (credits > 65535) ? 16'hFFFF : 16'(credits);
      end
      OP_ENABLE: begin
        word[116] = 1'b1;
        known[116] = 1'b1;
      end
      OP_DISABLE: begin
        word[116] = 1'b0;
        known[116] = 1'b1;
      end
      default: return 2'd1;
    endcase
    shadow[port] = word;
    shadow_known[port] = known;
    return 2'd0;
  endfunction

  function bit [1:0] command(int port, int queue, int op);
    bit [127:0] word;
    int credits;
    if (scan_mode)
      return shadow_command(port, op);
    word = context_word[port][queue];
    case (op)
      OP_READ: begin
        ctx_lo[port] = word[63:0];
        ctx_hi[port] = word[127:64];
      end
      OP_WRITE: begin
        if (word[116])
          return 2'd1;
        context_word[port][queue] = {ctx_hi[port], ctx_lo[port]};
      end
      OP_GRANT: begin
        credits = int'(word[115:100]) + int'(ctx_lo[port][15:0]);
        word[115:100] = (credits > 65535) ? 16'hFFFF : 16'(credits);
        context_word[port][queue] = word;
      end
      OP_ENABLE: begin
        word[116] = 1'b1;
        context_word[port][queue] = word;
      end
      OP_DISABLE: begin
        word[116] = 1'b0;
        context_word[port][queue] = word;
      end
      default: return 2'd1;
    endcase
    return 2'd0;
  endfunction

  function int pending_lines();
    return lines.size();
  endfunction

  // drain report
  function void report_outstanding();
    int shown;
    shown = 0;
    foreach (records[id]) begin
      if (shown < 8)
        $display("  packet %0d port %0d queue %0d: %0d bytes unwritten, %0d bursts open",
                 id, records[id].entry[79:78], records[id].entry[77:70],
                 records[id].bytes_left, records[id].bursts_open);
      shown++;
    end
    $display("  %0d packets, %0d bytes, %0d completions outstanding", shown, outstanding_bytes,
             outstanding_completions);
  endfunction

endclass
