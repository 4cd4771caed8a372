#!/usr/bin/env python3
"""Random fast I2C waveforms through i2c_decoder and through the bit-exact model, which must give the same packets, gap flags and lost count."""
import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model" / "tests"))

from modelrun import MODEL, parse_packets  # noqa: E402
from waveform import MODE_I2C, configure_lane, new_stimulus  # noqa: E402

LANE, SCL, SDA = 6, 24, 25
OFFSET = 4000
TICKS = 40000
FILTERS = (0, 0, 0, 1, 2, 5)


# Segments of 160 ticks draw new rates for SDA changes with SCL low and high and for SCL changes,
# so that bytes, bus errors and STOPs on adjacent ticks all occur.
def waveform(seed):
    rng = random.Random(seed)
    scl, sda = 1, 1
    samples = []
    for tick in range(TICKS):
        if tick % 160 == 0:
            low = rng.choice([0.02, 0.1, 0.3, 0.6])
            high = rng.choice([0.0, 0.01, 0.1, 0.5, 0.9])
            clock = rng.choice([0.02, 0.1, 0.3, 0.6])
        if tick >= 20:
            if rng.random() < (high if scl else low):
                sda ^= 1
            if rng.random() < clock:
                scl ^= 1
        samples.append((scl, sda))
    return samples


def rtl_packets(binary, samples, glitch_filter, work):
    wave = work / "wave.hex"
    wave.write_text("".join(f"{scl | sda << 1:x}\n" for scl, sda in samples))
    output = work / "rtl.txt"
    output.unlink(missing_ok=True)
    subprocess.run([str(binary), f"+wave={wave}", f"+packets={output}", f"+ticks={len(samples)}",
                    f"+filter={glitch_filter}"], check=True, capture_output=True, text=True)
    packets, lost = [], None
    for line in output.read_text().splitlines():
        words = line.split()
        if words[0] == "packet" and len(words) == 7:
            packets.append((int(words[1]), int(words[2]), int(words[3]), int(words[4], 16),
                            int(words[5], 16), int(words[6])))
        elif words[0] == "lost" and len(words) == 2:
            lost = int(words[1])
        else:
            sys.exit(f"i2c_model: unparsed line in {output}: {line!r}")
    if lost is None:
        sys.exit(f"i2c_model: {output} has no lost count")
    return packets, lost


def model_packets(model, samples, glitch_filter, work):
    stim = new_stimulus()
    configure_lane(stim, LANE, MODE_I2C, [SCL, SDA], options=glitch_filter)
    stim.pin(OFFSET - 200, SCL, 1)
    stim.pin(OFFSET - 200, SDA, 1)
    previous = (1, 1)
    for tick, (scl, sda) in enumerate(samples):
        if scl != previous[0]:
            stim.pin(OFFSET + tick, SCL, scl)
        if sda != previous[1]:
            stim.pin(OFFSET + tick, SDA, sda)
        previous = (scl, sda)
    stim.end(OFFSET + len(samples) + 2000)
    (work / "stimulus.txt").write_text(stim.text())
    subprocess.run([str(model), str(work / "stimulus.txt"), str(work / "model")], check=True,
                   capture_output=True, text=True)
    records = parse_packets(work / "model" / "packets.txt").get(LANE, [])
    counters = dict(line.split() for line in (work / "model" / "counters.txt").read_text().splitlines())
    packets = [(r.timestamp - OFFSET, r.ptype, r.error, r.field, r.aux, r.overflow) for r in records]
    return packets, int(counters[f"LANE_OVERFLOWS[{LANE}]"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=30)
    parser.add_argument("--binary", type=Path, required=True)
    parser.add_argument("--model", type=Path, default=MODEL)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "lanes" / "i2c_model")
    arguments = parser.parse_args()
    arguments.work.mkdir(parents=True, exist_ok=True)

    runs = differ = packets_total = lost_total = 0
    for seed in range(arguments.seeds):
        for index, glitch_filter in enumerate(FILTERS):
            samples = waveform(seed * len(FILTERS) + index)
            rtl, rtl_lost = rtl_packets(arguments.binary, samples, glitch_filter, arguments.work)
            model, model_lost = model_packets(arguments.model, samples, glitch_filter, arguments.work)
            runs += 1
            packets_total += len(rtl)
            lost_total += rtl_lost
            if rtl == model and rtl_lost == model_lost:
                continue
            differ += 1
            first = next((i for i, pair in enumerate(zip(rtl, model)) if pair[0] != pair[1]), min(len(rtl), len(model)))
            print(f"FAIL seed {seed} filter {glitch_filter}: RTL {len(rtl)} packets and {rtl_lost} lost, "
                  f"model {len(model)} and {model_lost}; first difference at packet {first}: "
                  f"RTL {rtl[first] if first < len(rtl) else None}, model {model[first] if first < len(model) else None}")
    print(f"{runs} waveforms, {packets_total} packets and {lost_total} lost in the RTL, {differ} differ from the model")
    print("RESULT PASS" if differ == 0 and runs > 0 else "RESULT FAIL")
    return 0 if differ == 0 and runs > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
