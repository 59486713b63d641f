#!/usr/bin/env python3
"""Back end figures of the plan (Flush time and record regions), from RTL simulation of the top bench.

'generate' writes a copy of tb/hds_tb.sv with one more test, 'probe', which loads every partition with
back-to-back packets on one queue, packed, at one header length and FLUSH_TIME, each partition from its own ring
offset, and counts inside each partition's write master over the measured window: the input rate, the cycles
with the hold up, the staged data lines of each pair, the record lines in both record regions, the record lines
written to the payload pair and the tracker entries in use. The copy reads the RTL's internal signals by
hierarchical names, so it runs on the RTL only.

'cases' prints one line of plusargs a run, and 'table' reads the runs' logs and prints, for each header length
and FLUSH_TIME, the least rate and the largest of every count over all its runs.

The bench's own test list and the sign-off bench do not use this copy.
"""
import argparse
import re
import sys

PROBE = r'''
  // probe of the write masters, written by scripts/record_probe.py
  int probe_hold [PORTS];
  int probe_hdr_data [PORTS];
  int probe_pay_data [PORTS];
  int probe_records [PORTS];
  int probe_hdr_records [PORTS];
  int probe_pay_writes [PORTS];
  int probe_tracker [PORTS];

`define PROBE_PORT(P, M) \
    if (measuring[P]) begin \
      if (M.bk_hold) probe_hold[P]++; \
      if (int'(M.hdr_occupancy) > probe_hdr_data[P]) probe_hdr_data[P] = int'(M.hdr_occupancy); \
      if (int'(M.pay_occupancy) > probe_pay_data[P]) probe_pay_data[P] = int'(M.pay_occupancy); \
      if (int'(M.hdr_record_count_even) + int'(M.hdr_record_count_odd) > probe_hdr_records[P]) \
        probe_hdr_records[P] = int'(M.hdr_record_count_even) + int'(M.hdr_record_count_odd); \
      if (int'(M.hdr_record_count_even) + int'(M.hdr_record_count_odd) + int'(M.pay_record_count_even) + \
          int'(M.pay_record_count_odd) > probe_records[P]) \
        probe_records[P] = int'(M.hdr_record_count_even) + int'(M.hdr_record_count_odd) + \
                           int'(M.pay_record_count_even) + int'(M.pay_record_count_odd); \
      if (M.write_to_pay) probe_pay_writes[P]++; \
      if (int'(M.tracker_count) > probe_tracker[P]) probe_tracker[P] = int'(M.tracker_count); \
    end

  always @(posedge clk) begin
    `PROBE_PORT(0, dut.u_port0.u_wr_master)
    `PROBE_PORT(1, dut.u_port1.u_wr_master)
    `PROBE_PORT(2, dut.u_port2.u_wr_master)
    `PROBE_PORT(3, dut.u_port3.u_wr_master)
  end

  task automatic run_probe();
    int hdr_len;
    int flush_time;
    int packets;
    int warmup;
    int length;
    int offset [PORTS];
    if (!$value$plusargs("hdr_len=%d", hdr_len)) hdr_len = 1;
    if (!$value$plusargs("flush_time=%d", flush_time)) flush_time = 64;
    if (!$value$plusargs("packets=%d", packets)) packets = 12000;
    if (!$value$plusargs("warmup=%d", warmup)) warmup = 2000;
    if (!$value$plusargs("length=%d", length)) length = 64;
    for (int p = 0; p < PORTS; p++)
      if (!$value$plusargs($sformatf("offset%0d=%%d", p), offset[p])) offset[p] = p;
    start();
    top_setup(4, 64);
    for (int p = 0; p < PORTS; p++) begin
      port_setup(p, 1518, flush_time);
      queue_setup(p, 7, 1 << 20, 1 << 20, 0, 65535, offset[p]);
      probe_hold[p] = 0;
      probe_hdr_data[p] = 0;
      probe_pay_data[p] = 0;
      probe_records[p] = 0;
      probe_hdr_records[p] = 0;
      probe_pay_writes[p] = 0;
      probe_tracker[p] = 0;
    end
    clear_measure();
    measure_from = warmup;
    measure_until = 16;
    measure_enable = 1;
    for (int i = 0; i < packets; i++)
      for (int p = 0; p < PORTS; p++)
        send(p, 7, hdr_len, length);
    for (int p = 0; p < PORTS; p++)
      while (send_queue[p].size() > 16)
        @(posedge clk);
    drain();
    measure_enable = 0;
    for (int p = 0; p < PORTS; p++)
      $display("PROBE hdr_len %0d flush_time %0d length %0d offset %0d rate %0.4f cycles %0d hold %0d hdr_data %0d pay_data %0d records %0d hdr_records %0d pay_writes %0d tracker %0d",
               hdr_len, flush_time, length, offset[p], window_rate(p), offered[p], probe_hold[p], probe_hdr_data[p],
               probe_pay_data[p], probe_records[p], probe_hdr_records[p], probe_pay_writes[p], probe_tracker[p]);
    finish();
  endtask

'''

# header lengths and FLUSH_TIME values of the plan's tables
CASES = ([(h, 128) for h in (0, 1, 2, 3, 14, 54, 63, 64)] + [(h, 72) for h in (1, 2, 3, 4, 5, 6, 7)] +
         [(h, 64) for h in (0, 1, 3, 5, 7, 14, 32, 54, 63, 64, 128)])
FIELDS = ('rate', 'cycles', 'hold', 'hdr_data', 'pay_data', 'records', 'hdr_records', 'pay_writes', 'tracker')


def generate(bench, out):
    text = open(bench).read()
    anchor = '  task automatic run_slow();'
    dispatch = '      "slow": run_slow();'
    if text.count(anchor) != 1 or text.count(dispatch) != 1:
        sys.exit('record_probe: the bench has no single run_slow task and dispatch line to add the probe beside')
    text = text.replace(anchor, PROBE + anchor)
    text = text.replace(dispatch, dispatch + '\n      "probe": run_probe();')
    with open(out, 'w') as handle:
        handle.write('// Generated by scripts/record_probe.py from ' + bench + '; not part of the bench.\n' + text)


def cases():
    # four partitions a run, each from its own ring offset, so eight runs cover offsets 0 to 31
    for hdr_len, flush_time in CASES:
        for first in range(0, 32, 4):
            print('+test=probe +hdr_len=%d +flush_time=%d %s' % (
                hdr_len, flush_time, ' '.join('+offset%d=%d' % (p, first + p) for p in range(4))))


def table(logs):
    rows = {}
    passes = 0
    for log in logs:
        text = open(log).read()
        if 'BENCH PASS' not in text:
            sys.exit('record_probe: %s has no BENCH PASS' % log)
        passes += 1
        for line in text.splitlines():
            if not line.startswith('PROBE '):
                continue
            words = line.split()
            values = dict(zip(words[1::2], words[2::2]))
            missing = [name for name in ('hdr_len', 'flush_time', 'offset') + FIELDS if name not in values]
            if missing:
                sys.exit('record_probe: %s: unparsed line: %s' % (log, line))
            key = (int(values['hdr_len']), int(values['flush_time']))
            row = rows.setdefault(key, {'ports': 0, 'offsets': set()})
            row['ports'] += 1
            row['offsets'].add(int(values['offset']))
            for name in FIELDS:
                value = float(values[name])
                if name == 'rate':
                    row[name] = min(row.get(name, 2.0), value)
                else:
                    row[name] = max(row.get(name, 0.0), value)
    if not rows:
        sys.exit('record_probe: no PROBE lines in %d logs' % len(logs))
    print('%d runs passed. Least rate and largest counts over each row\'s ports and ring offsets:' % passes)
    print('hdr_len flush_time ports offsets rate hold hdr_data pay_data records hdr_records pay_writes tracker')
    for key in sorted(rows, key=lambda k: (-k[1], k[0])):
        row = rows[key]
        offsets = sorted(row['offsets'])
        print('%7d %10d %5d %3d-%-4d %.4f %4d %8d %8d %7d %11d %10d %7d' % (
            key[0], key[1], row['ports'], offsets[0], offsets[-1], row['rate'], row['hold'], row['hdr_data'],
            row['pay_data'], row['records'], row['hdr_records'], row['pay_writes'], row['tracker']))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest='command', required=True)
    gen = sub.add_parser('generate')
    gen.add_argument('bench')
    gen.add_argument('out')
    sub.add_parser('cases')
    tab = sub.add_parser('table')
    tab.add_argument('logs', nargs='+')
    args = parser.parse_args()
    if args.command == 'generate':
        generate(args.bench, args.out)
    elif args.command == 'cases':
        cases()
    else:
        table(args.logs)


if __name__ == '__main__':
    main()
