class hds_host;

  typedef struct packed {
    bit [47:0] address;
    bit [7:0]  length;
    bit [31:0] cycle;
  } address_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
    logic [31:0]  cycle;
  } beat_t;

  typedef struct packed {
    bit [31:0] due;
    bit [1:0]  resp;
    bit [31:0] packets;
    bit        stream;
    longint    first_line;
    longint    last_line;
  } response_t;

  hds_ref    model;
  int        port;
  bit        completion;
  int        ready_percent;
  int        error_percent;
  int        error_stream;
  bit [63:0] error_mask;
  int        response_delay;
  int        flush_check;

  // outputs for the next cycle
  bit        awready;
  bit        wready;
  bit        bvalid;
  bit [1:0]  bresp;

  address_t  requests [$];
  beat_t     beats [$];
  response_t responses [$];
  int        response_packets [$];
  int        carried [$];
  int        beat_index;
  longint    burst_first_line;
  longint    stream_bursts [2];
  longint    bursts;
  longint    lines;
  longint    partial_lines;
  longint    error_bursts;

  // each burst is judged when the next burst of its stream shows whether only the flush time closed it
  bit        burst_full;
  longint    burst_first_byte;
  bit        closed_valid [2];
  bit        closed_by_time [2];
  bit [47:0] closed_last_line [2];
  longint    closed_first_byte [2];
  longint    closed_issue [2];
  longint    flush_bursts;
  longint    flush_least;
  longint    flush_most;

  // held requests
  bit           aw_stalled;
  logic [47:0]  aw_address;
  logic [7:0]   aw_length;
  bit           w_stalled;
  logic [511:0] w_data;
  logic [63:0]  w_strobe;
  logic         w_last;

  function new(hds_ref model, int port);
    this.model = model;
    this.port = port;
    completion = (port == 4);
    ready_percent = 100;
    error_percent = 0;
    error_stream = -1;
    error_mask = '0;
    response_delay = 256;
    flush_check = -1;
    flush_bursts = 0;
    flush_least = -1;
    flush_most = -1;
    bursts = 0;
    lines = 0;
    partial_lines = 0;
    error_bursts = 0;
    reset();
  endfunction

  function void reset();
    awready = 0;
    wready = 0;
    bvalid = 0;
    bresp = 2'd0;
    requests.delete();
    beats.delete();
    responses.delete();
    response_packets.delete();
    carried.delete();
    beat_index = 0;
    burst_first_line = 0;
    stream_bursts[0] = 0;
    stream_bursts[1] = 0;
    closed_valid[0] = 0;
    closed_valid[1] = 0;
    aw_stalled = 0;
    w_stalled = 0;
  endfunction

  function bit idle();
    return requests.size() == 0 && beats.size() == 0 && responses.size() == 0 && !bvalid;
  endfunction

  function string name();
    return completion ? "cq" : $sformatf("wr%0d", port);
  endfunction

  // handshakes, then next outputs
  function void clock(int cycle, bit active, bit next_active, logic awvalid, logic [47:0] awaddr,
                      logic [7:0] awlen, logic wvalid, logic [511:0] wdata, logic [63:0] wstrb,
                      logic wlast, logic bready);
    if (!active) begin
      reset();
      return;
    end

    if ($isunknown({awvalid, wvalid, bready}))
      model.fail($sformatf("%s valid or ready unknown", name()));

    // stability of held requests
    if (aw_stalled && (awvalid !== 1'b1 || awaddr !== aw_address || awlen !== aw_length))
      model.fail($sformatf("%s AW changed before awready", name()));
    if (w_stalled && (wvalid !== 1'b1 || wdata !== w_data || wstrb !== w_strobe || wlast !== w_last))
      model.fail($sformatf("%s W changed before wready", name()));

    // address channel
    if (awvalid === 1'b1 && awready) begin
      address_t request;
      if ($isunknown({awaddr, awlen}))
        model.fail($sformatf("%s AW unknown", name()));
      request.address = awaddr;
      request.length = awlen;
      request.cycle = 32'(cycle);
      if (completion) begin
        if (awaddr[5:0] != 6'd0)
          model.fail($sformatf("cq AW %h not 64-byte aligned", awaddr));
      end else begin
        if (awaddr[4:0] != 5'd0)
          model.fail($sformatf("%s AW %h not 32-byte aligned", name(), awaddr));
        if (awlen > 8'd7)
          model.fail($sformatf("%s AW %h length %0d beats", name(), awaddr, awlen + 1));
        else if (int'(awaddr[7:5]) + int'(awlen) > 7)
          model.fail($sformatf("%s AW %h length %0d leaves its 256-byte block", name(), awaddr,
                               awlen + 1));
      end
      requests.push_back(request);
    end

    // data channel
    if (wvalid === 1'b1 && wready) begin
      beat_t beat;
      if ($isunknown({wstrb, wlast}))
        model.fail($sformatf("%s W strobe or last unknown", name()));
      beat.data = wdata;
      beat.strobe = wstrb;
      beat.last = wlast;
      beat.cycle = 32'(cycle);
      beats.push_back(beat);
    end

    // response channel
    if (bvalid && bready === 1'b1) begin
      response_t response;
      response = responses.pop_front();
      for (int i = 0; i < int'(response.packets); i++)
        model.burst_response(response_packets.pop_front());
      if (response.resp != 2'd0) begin
        if (completion) begin
          model.completion_error();
        end else begin
          model.response_error(port);
          model.error_range(port, int'(response.stream), response.first_line, response.last_line);
        end
      end
      bvalid = 0;
    end

    match();

    aw_stalled = awvalid === 1'b1 && !awready;
    aw_address = awaddr;
    aw_length = awlen;
    w_stalled = wvalid === 1'b1 && !wready;
    w_data = wdata;
    w_strobe = wstrb;
    w_last = wlast;

    if (!next_active) begin
      reset();
      return;
    end

    awready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
    wready = ready_percent >= 100 || $urandom_range(99) < ready_percent;
    if (!bvalid && responses.size() != 0 && int'(responses[0].due) <= cycle + 1) begin
      bvalid = 1;
      bresp = responses[0].resp;
    end
  endfunction

  // bursts closed while FLUSH_TIME holds this value are checked, -1 for none
  function void check_flush(int value);
    flush_check = value;
    closed_valid[0] = 0;
    closed_valid[1] = 0;
  endfunction

  // A burst of full lines, shorter than 8 and not ending its 256-byte block, that the next line of its stream
  // continues can only have been closed by the flush time. Its first byte enters its line at least 5 cycles
  // after the pins take it (4 through the front, 1 in the rotator), and AW leaves through its pin register.
  function void check_burst_close(address_t request, bit [31:0] strobe);
    int stream;
    longint waited;
    stream = int'(request.address[24]);
    if (flush_check < 0 || !closed_valid[stream] || !closed_by_time[stream])
      return;
    if (request.address != closed_last_line[stream] + 48'd32 || !strobe[0])
      return;
    waited = closed_issue[stream] - closed_first_byte[stream];
    flush_bursts++;
    if (flush_least < 0 || waited < flush_least)
      flush_least = waited;
    if (waited > flush_most)
      flush_most = waited;
    if (waited < longint'(flush_check) + 6)
      model.fail($sformatf("%s burst closed %0d cycles after its first byte at FLUSH_TIME %0d", name(),
                           waited, flush_check));
  endfunction

  // with error_stream set, burst k of that stream gets an error when bit k of error_mask is set
  function bit [1:0] response_code(bit stream);
    if (error_stream < 0)
      return ($urandom_range(99) < error_percent) ? 2'b10 : 2'b00;
    if (completion || int'(stream) != error_stream || stream_bursts[stream] >= 64)
      return 2'b00;
    return error_mask[stream_bursts[stream]] ? 2'b10 : 2'b00;
  endfunction

  // W beats against bursts
  function void match();
    while (requests.size() != 0 && beats.size() != 0) begin
      address_t request;
      beat_t beat;
      bit [47:0] address;
      logic [511:0] byte_mask;
      longint line;
      longint first_byte;
      line = 0;
      request = requests[0];
      beat = beats.pop_front();

      // bytes outside the strobe may be unknown, so only strobed bytes are checked.
      for (int i = 0; i < 64; i++)
        byte_mask[8 * i +: 8] = {8{beat.strobe[i]}};
      if ($isunknown(beat.data & byte_mask))
        model.fail($sformatf("%s W data unknown in strobed bytes", name()));
      if (completion) begin
        address = request.address;
        if (beat.strobe != '1)
          model.fail($sformatf("cq W strobe %h not all ones", beat.strobe));
        if (!beat.last)
          model.fail("cq W without wlast");
        model.completion_line(address, beat.data);
      end else begin
        address = request.address + 48'(32 * beat_index);
        if (beat.last != (beat_index == int'(request.length)))
          model.fail($sformatf("%s wlast %0d on beat %0d of a %0d-beat burst", name(), beat.last,
                               beat_index + 1, request.length + 1));
        if (beat.strobe[63:32] != '0)
          model.fail($sformatf("%s strobe bits above 31", name()));
        if (beat.strobe[31:0] != '1)
          partial_lines++;
        if (beat_index == 0)
          check_burst_close(request, beat.strobe[31:0]);
        line = model.host_write(port, address, beat.data[255:0], beat.strobe[31:0], carried, first_byte);
        if (beat_index == 0) begin
          burst_first_line = line;
          burst_first_byte = first_byte;
          burst_full = 1;
        end
        if (beat.strobe[31:0] != '1)
          burst_full = 0;
      end
      beat_index++;
      lines++;
      if (completion || beat_index > int'(request.length)) begin
        response_t response;
        int start;
        response.stream = request.address[24];
        response.resp = response_code(response.stream);
        response.first_line = burst_first_line;
        response.last_line = line;
        if (!completion) begin
          stream_bursts[response.stream]++;
          closed_valid[response.stream] = 1;
          closed_by_time[response.stream] = burst_full && request.length < 8'd7 &&
                                            int'(address[7:5]) != 7;
          closed_last_line[response.stream] = address;
          closed_first_byte[response.stream] = burst_first_byte;
          closed_issue[response.stream] = longint'(request.cycle);
        end
        start = int'(beat.cycle);
        if (int'(request.cycle) > start)
          start = int'(request.cycle);
        response.due = 32'(start + response_delay);
        response.packets = 32'(carried.size());
        if (!completion)
          model.burst_complete(carried, response.resp != 2'd0);
        foreach (carried[i])
          response_packets.push_back(carried[i]);
        responses.push_back(response);
        carried.delete();
        void'(requests.pop_front());
        beat_index = 0;
        bursts++;
        if (response.resp != 2'd0)
          error_bursts++;
      end
    end
  endfunction

endclass
