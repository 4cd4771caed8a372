#!/usr/bin/env python3
"""Size of the serial lanes, their queues and the LIN length tables from yosys stat and nextpnr pack logs.

The capture block is synthesized with its hierarchy kept, so each instance is a module of its own named
type$path. A lane counts every module at or below capture_sources.lane_gen[n].serial (the lane, its
decoders and its LIN frame layer), a queue every module at or below capture_sources.queue_gen[n].queue,
and a LIN module outside the lanes (type name lin_*) is counted on its own row, and once in each total. The
lane and the queue alone, flattened, are read from serial_lane_stat.txt and source_queue_stat.txt beside the
pack logs; the pack totals add the LIN tables from synthesis, because they are not packed alone.
"""
import os
import re
import sys

LANES = 16


def stat_modules(path):
    modules = {}
    name = None
    for line in open(path):
        match = re.match(r'^=== (\S+) ===$', line.strip())
        if match:
            name = match.group(1).lstrip('\\')
            modules[name] = {} if name != 'design' else None
            continue
        match = re.match(r'^\s*(\d+)\s+(LUT4|CCU2C|TRELLIS_FF|DP16KD|TRELLIS_DPR16X4)$', line)
        if match and name is not None and modules[name] is not None:
            modules[name][match.group(2)] = int(match.group(1))
    modules = {name: counts for name, counts in modules.items() if counts is not None}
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


def subtree(modules, path):
    """Counts of the instance at path and every instance below it."""
    totals = {}
    for name, counts in modules.items():
        instance = name.split('$', 1)[1] if '$' in name else ''
        if instance == path or instance.startswith(path + '.'):
            for key, value in counts.items():
                totals[key] = totals.get(key, 0) + value
    return totals


def row(label, counts):
    return f'| {label} | {lut_cells(counts)} | {counts.get("TRELLIS_FF", 0)} | {counts.get("DP16KD", 0)} |'


def add(*parts):
    totals = {}
    for counts in parts:
        for key, value in counts.items():
            totals[key] = totals.get(key, 0) + value
    return totals


def unit_row(label, stat, pack, count=1):
    return (f'| {label} | {count * lut_cells(stat)} | {count * stat.get("TRELLIS_FF", 0)} | '
            f'{count * pack["TRELLIS_COMB"]} | {count * pack["TRELLIS_FF"]} | {count * pack.get("DP16KD", 0)} |')


def main():
    if len(sys.argv) < 4:
        sys.exit('usage: lane_size.py capture_stat.txt serial_lane source_queue [shared units]')
    units = sys.argv[2:]
    alone = {}
    for unit in units:
        stat = stat_modules(f'{unit}_stat.txt')
        if unit not in [name.lstrip('\\') for name in stat]:
            sys.exit(f'{unit}_stat.txt: no statistics of module {unit}')
        alone[unit] = (stat[next(name for name in stat if name.lstrip('\\') == unit)], pack_counts(f'{unit}_pack.log'))

    print('Each unit synthesized (synth_ecp5 -nowidelut) and packed (nextpnr-ecp5 --pack-only) alone.')
    print('LUT cells count a CCU2C as two.')
    print()
    print('| Unit | Synthesis LUT cells | Synthesis FF | Pack LUT cells | Pack FF | EBR |')
    print('|---|---|---|---|---|---|')
    for unit in units:
        print(unit_row(unit, *alone[unit]))
    lanes = [('16 x serial_lane', 'serial_lane', LANES), ('16 x source_queue', 'source_queue', LANES)]
    lanes += [(unit, unit, 1) for unit in units[2:]]
    synth_lut = sum(n * lut_cells(alone[u][0]) for _, u, n in lanes)
    synth_ff = sum(n * alone[u][0].get('TRELLIS_FF', 0) for _, u, n in lanes)
    pack_lut = sum(n * alone[u][1]['TRELLIS_COMB'] for _, u, n in lanes)
    pack_ff = sum(n * alone[u][1]['TRELLIS_FF'] for _, u, n in lanes)
    ebr = sum(n * alone[u][1].get('DP16KD', 0) for _, u, n in lanes)
    print(f'| 16 lanes with queues{" and " + ", ".join(units[2:]) if units[2:] else ""} | {synth_lut} | {synth_ff} | '
          f'{pack_lut} | {pack_ff} | {ebr} |')

    modules = stat_modules(sys.argv[1])
    lanes_in = [subtree(modules, f'capture_sources.lane_gen[{n}].serial') for n in range(LANES)]
    queues_in = [subtree(modules, f'capture_sources.queue_gen[{n}].queue') for n in range(LANES)]
    for n in range(LANES):
        if not lanes_in[n] or not queues_in[n]:
            sys.exit(f'{sys.argv[1]}: no statistics for lane or queue {n}')
    shared_in = [subtree(modules, name.split('$', 1)[1]) for name in modules
                 if name.lstrip('\\').split('$')[0] in units[2:] and '$' in name]
    print()
    print('In context: capture_sources synthesized with the hierarchy kept (read_slang --keep-hierarchy,')
    print('synth_ecp5 -noflatten), which keeps logic that flattening would remove at unit boundaries.')
    print()
    print('| Instances | Synthesis LUT cells | Synthesis FF | EBR |')
    print('|---|---|---|---|')
    print(row('serial lane 0', lanes_in[0]))
    print(row('16 serial lanes', add(*lanes_in)))
    print(row('16 lane queues', add(*queues_in)))
    for counts in shared_in:
        print(row('shared LIN units', counts))
    print(row('16 lanes with queues and shared units', add(*lanes_in, *queues_in, *shared_in)))


if __name__ == '__main__':
    main()
