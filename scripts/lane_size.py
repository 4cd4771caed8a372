#!/usr/bin/env python3
"""Size of the serial lanes and their queues from yosys stat and nextpnr pack logs."""
import re
import sys

LANES = 16


def stat_modules(path):
    modules = {}
    name = None
    for line in open(path):
        match = re.match(r'^=== (\S+) ===$', line.strip())
        if match:
            name = match.group(1)
            modules[name] = {}
            continue
        match = re.match(r'^\s*(\d+)\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$', line)
        if match and name is not None:
            modules[name][match.group(2)] = int(match.group(1))
    if not modules:
        sys.exit(f'{path}: no module statistics')
    return modules


def lut_cells(counts):
    # a CCU2C holds two LUT4s, as nextpnr packs it
    return counts.get('LUT4', 0) + 2 * counts.get('CCU2C', 0) + 4 * counts.get('TRELLIS_DPR16X4', 0)


def pack_counts(path):
    counts = {}
    for line in open(path):
        match = re.search(r'(TRELLIS_COMB|TRELLIS_FF|DP16KD):\s+(\d+)/', line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if 'TRELLIS_COMB' not in counts or 'TRELLIS_FF' not in counts:
        sys.exit(f'{path}: no pack utilisation')
    return counts


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: lane_size.py capture_stat.txt serial_lane_pack.log source_queue_pack.log')
    modules = stat_modules(sys.argv[1])
    lanes = [m for m in modules if re.match(r'^\\?serial_lane\$capture_sources\.lane_gen\[\d+\]', m)]
    queues = [m for m in modules if re.match(r'^\\?source_queue\$capture_sources\.(lane_)?queue_gen\[(\d+)\]', m)
              and int(re.search(r'\[(\d+)\]', m).group(1)) < LANES]
    if len(lanes) != LANES or len(queues) != LANES:
        sys.exit(f'{sys.argv[1]}: found {len(lanes)} lane and {len(queues)} queue modules, expected {LANES} each')
    extra = [m for m in modules if re.match(r'^\\?(lin|lane)_\w+\$capture_sources', m) and m not in lanes]
    def total(names, key):
        return sum(modules[n].get(key, 0) if key != 'lut' else lut_cells(modules[n]) for n in names)
    lane_pack = pack_counts(sys.argv[2])
    queue_pack = pack_counts(sys.argv[3])
    one = lanes[0]
    print('| Measure | LUT cells | FF | EBR |')
    print('|---|---|---|---|')
    print(f'| one serial_lane, synthesis (lane 0 in context) | {lut_cells(modules[one])} | '
          f'{modules[one].get("TRELLIS_FF", 0)} | {modules[one].get("DP16KD", 0)} |')
    print(f'| one serial_lane alone, pack | {lane_pack["TRELLIS_COMB"]} | {lane_pack["TRELLIS_FF"]} | '
          f'{lane_pack.get("DP16KD", 0)} |')
    print(f'| 16 lanes, synthesis | {total(lanes, "lut")} | {total(lanes, "TRELLIS_FF")} | {total(lanes, "DP16KD")} |')
    print(f'| 16 lane queues, synthesis | {total(queues, "lut")} | {total(queues, "TRELLIS_FF")} | '
          f'{total(queues, "DP16KD")} |')
    for name in extra:
        print(f'| {name.split("$")[0].lstrip(chr(92))}, synthesis | {lut_cells(modules[name])} | '
              f'{modules[name].get("TRELLIS_FF", 0)} | {modules[name].get("DP16KD", 0)} |')
    lanes_lut = total(lanes, 'lut') + total(queues, 'lut') + sum(lut_cells(modules[n]) for n in extra)
    lanes_ff = total(lanes, 'TRELLIS_FF') + total(queues, 'TRELLIS_FF') + sum(modules[n].get('TRELLIS_FF', 0) for n in extra)
    lanes_ebr = total(lanes, 'DP16KD') + total(queues, 'DP16KD') + sum(modules[n].get('DP16KD', 0) for n in extra)
    print(f'| 16 lanes with queues, synthesis | {lanes_lut} | {lanes_ff} | {lanes_ebr} |')
    print(f'| 16 lanes with queues, pack (16 x alone) | '
          f'{LANES * (lane_pack["TRELLIS_COMB"] + queue_pack["TRELLIS_COMB"])} | '
          f'{LANES * (lane_pack["TRELLIS_FF"] + queue_pack["TRELLIS_FF"])} | '
          f'{LANES * (lane_pack.get("DP16KD", 0) + queue_pack.get("DP16KD", 0))} |')


if __name__ == '__main__':
    main()
