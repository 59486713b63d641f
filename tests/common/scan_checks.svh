  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime CAPTURE_PERIOD = 1.0;
  localparam int REPORTED_MISSES = 10;
  localparam int PATTERNS = 8;

  // chain table from the netlist
  int chain_length [CHAINS];
  int chain_output [CHAINS];
  bit chain_inverted [CHAINS];
  bit chain_lockup [CHAINS];
  int traced;
  int stitched;
  int scan_flops;
  int longest;
  int shortest;

  bit sent [CHAINS][$];
  logic [CHAINS-1:0] high_phase [$];
  logic [CHAINS-1:0] low_phase [$];

  int misses;
  int reported;
  int shift_checked;
  int unload_checked;
  int unknown_bits;

  task automatic read_chains();
    string path;
    int handle;
    int fields;
    int chain;
    int output_bit;
    int length;
    int inverted;
    int lockup;
    string untraced;

    for (int n = 0; n < CHAINS; n++)
      chain_length[n] = -1;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no chain table given (+chains=FILE)");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "scan: cannot open the chain table %s", path);
    if ($fscanf(handle, "%d %d\n", stitched, scan_flops) != 2)
      $fatal(1, "scan: the chain table %s has no flop count", path);
    if (stitched != scan_flops)
      miss($sformatf("scan: %0d of %0d scan flops are on no traced chain", scan_flops - stitched, scan_flops));
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d %d %d\n", chain, output_bit, length, inverted, lockup);
      if (fields == 5 && chain >= 0 && chain < CHAINS) begin
        chain_length[chain] = length;
        chain_output[chain] = output_bit;
        chain_inverted[chain] = inverted[0];
        chain_lockup[chain] = lockup[0];
      end
    end
    $fclose(handle);

    traced = 0;
    longest = 0;
    shortest = 1 << 30;
    untraced = "";
    for (int n = 0; n < CHAINS; n++) begin
      if (chain_length[n] > 0) begin
        traced++;
        longest = (chain_length[n] > longest) ? chain_length[n] : longest;
        shortest = (chain_length[n] < shortest) ? chain_length[n] : shortest;
      end else begin
        misses++;
        untraced = {untraced, $sformatf(" %0d", n)};
      end
    end
    if (untraced != "")
      $error("scan: chains not traced in the netlist:%s", untraced);
    if (traced == 0)
      $fatal(1, "scan: no chain to shift");
  endtask

  // One shift or capture cycle: scan_out is sampled in the high phase and again at the end of the low phase,
  // because a lockup latch passes the last flop's value only once the clock is low.
  task automatic clock_cycle(input realtime period, input logic [CHAINS-1:0] data, output logic [CHAINS-1:0] high,
                             output logic [CHAINS-1:0] low);
    scan_in = data;
    #(period / 4);
    drive_clock(1'b1);
    #(period / 4);
    high = scan_out;
    #(period / 4);
    drive_clock(1'b0);
    #(period / 4);
    low = scan_out;
  endtask

  function automatic void miss(string message);
    misses++;
    reported++;
    if (reported <= REPORTED_MISSES)
      $error("%s", message);
  endfunction

  // shift check of one chain
  task automatic check_chain(int n);
    int length;
    int port;
    logic expected;
    logic seen;

    length = chain_length[n];
    port = chain_output[n];
    for (int index = 0; index + length <= high_phase.size(); index++) begin
      expected = sent[n][index] ^ chain_inverted[n];
      seen = low_phase[index + length - 1][port];
      shift_checked++;
      if (seen !== expected)
        miss($sformatf("scan: chain %0d, bit %0d reads %b at scan_out[%0d] after %0d edges, expected %b", n, index,
                       seen, port, index + length, expected));

      // the lockup latch holds the previous bit through the next high phase
      if (chain_lockup[n] && index + length < high_phase.size())
        seen = high_phase[index + length][port];
      else if (!chain_lockup[n])
        seen = high_phase[index + length - 1][port];
      else
        continue;
      if (seen !== expected)
        miss($sformatf("scan: chain %0d, bit %0d reads %b at scan_out[%0d] in the high phase, expected %b", n,
                       index, seen, port, expected));
    end
  endtask

  // shift a random pattern through every chain
  task automatic shift_chains();
    logic [CHAINS-1:0] data;
    logic [CHAINS-1:0] high;
    logic [CHAINS-1:0] low;
    int cycles;

    cycles = 2 * longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int n = 0; n < CHAINS; n++) begin
        data[n] = $urandom_range(1, 0);
        sent[n].push_back(data[n]);
      end
      clock_cycle(SHIFT_PERIOD, data, high, low);
      high_phase.push_back(high);
      low_phase.push_back(low);
    end
    for (int n = 0; n < CHAINS; n++)
      if (chain_length[n] > 0)
        check_chain(n);
  endtask

  // Capture cycles on random states, each unloaded while the next state is shifted in. Several patterns are
  // used because a state that holds the internal reset register low clears most flops and hides unknowns.
  task automatic capture_patterns();
    logic [CHAINS-1:0] data;
    logic [CHAINS-1:0] high;
    logic [CHAINS-1:0] low;

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      #(SHIFT_PERIOD);
      scan_en = 1'b0;
      #(SHIFT_PERIOD);
      clock_cycle(CAPTURE_PERIOD, '0, high, low);
      #(SHIFT_PERIOD);
      scan_en = 1'b1;
      #(SHIFT_PERIOD);

      // the last flop shows before the first edge, flop k of a chain of L after L - 1 - k edges
      low = scan_out;
      for (int cycle = 0; cycle < longest; cycle++) begin
        for (int n = 0; n < CHAINS; n++) begin
          if (chain_length[n] <= 0 || cycle >= chain_length[n])
            continue;
          unload_checked++;
          if ($isunknown(low[chain_output[n]])) begin
            unknown_bits++;
            miss($sformatf("scan: capture %0d left an unknown value in flop %0d of chain %0d", pattern,
                           chain_length[n] - 1 - cycle, n));
          end
        end
        for (int n = 0; n < CHAINS; n++)
          data[n] = (pattern < PATTERNS - 1) ? $urandom_range(1, 0) : 1'b0;
        clock_cycle(SHIFT_PERIOD, data, high, low);
      end
    end
  endtask

  task automatic run_scan(input string level);
    misses = 0;
    reported = 0;
    shift_checked = 0;
    unload_checked = 0;
    unknown_bits = 0;
    read_chains();

    // idle inputs, test mode
    clk = 1'b0;
    rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    drive_idle(1'b0);
    #(SHIFT_PERIOD);

    shift_chains();
    capture_patterns();

    $display("scan %s: %s, %s", level,
             $sformatf("%0d of %0d chains traced with %0d of %0d scan flops, lengths %0d to %0d", traced, CHAINS,
                       stitched, scan_flops, shortest, longest),
             $sformatf("%0d shifted bits checked, %0d captures, %0d captured bits unloaded with %0d unknown, %0d misses: %s",
                       shift_checked, PATTERNS, unload_checked, unknown_bits, misses, misses == 0 ? "PASS" : "FAIL"));
    if (misses != 0)
      $error("scan %s: %0d misses", level, misses);
  endtask
