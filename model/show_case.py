#!/usr/bin/env python3
# ============================================================================
# show_case.py    Per-millisecond model values of one test case
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import conga_ddm_model as model  # noqa: E402


def read_hex(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip()]


def load_case(folder):
    meta = [int(v, 16) for v in read_hex(folder / "meta.hex")]
    setup = [(int(v[:2], 16), int(v[2:], 16)) for v in read_hex(folder / "setup.hex")]
    events = [(int(v[:8], 16), int(v[8:10], 16), int(v[10:], 16))
              for v in read_hex(folder / "events.hex")][:meta[3]]
    samples = np.array([int(v, 16) for v in read_hex(folder / "samples.hex")], dtype=np.int64)
    return setup, events, samples


def show_dumps(result):
    print("channel dumps")
    print(f"{'ch':>2} {'epoch':>5} {'close':>6} {'serve':>6} "
          f"{'IE':>7} {'QE':>7} {'IP':>7} {'QP':>7} {'IL':>7} {'QL':>7} "
          f"{'bit':>3} {'carrier':>8} {'code':>8}")
    for d in sorted(result.dumps, key=lambda d: (d.channel, d.epoch)):
        sums = " ".join(f"{v:7d}" for v in d.sums)
        print(f"{d.channel:2d} {d.epoch:5d} {d.close:6d} {d.service:6d} {sums} "
              f"{d.bit:3d} {d.carrier:08x} {d.code:08x}")


def show_takes(result):
    print("\nreplica bit takes")
    for r, takes in enumerate(result.takes):
        for t in takes:
            rule = "row" if t.decided else "newest"
            print(f"r{r} sample {t.sample:6d} epoch {t.epoch:4d} bit {t.bit} ({rule})")


def show_coherent(result, taps):
    print("\ncoherent sums (I, Q) and power by millisecond, replica and tap")
    for ms, (coh_i, coh_q) in sorted(result.coherent.items()):
        power = model.bin_power(coh_i, coh_q)
        for r in range(model.NUM_REPLICAS):
            peak = np.unravel_index(np.argmax(power[r]), power[r].shape)
            print(f"ms {ms} r{r} peak tap {peak[0]} bin {peak[1]} power {power[r][peak]}")
            for k in taps:
                row = " ".join(f"({coh_i[r, k, b]:6d},{coh_q[r, k, b]:6d})"
                               for b in range(model.NUM_BINS))
                print(f"  tap {k:2d} {row}")


def main():
    parser = argparse.ArgumentParser(description="Print model values of a test case")
    parser.add_argument("case", help="case folder, for example tests/cases/workload")
    parser.add_argument("--taps", default="", help="taps to list in full, for example 0,8,23")
    parser.add_argument("--takes", action="store_true", help="list the replica bit takes")
    args = parser.parse_args()

    setup, events, samples = load_case(pathlib.Path(args.case))
    result = model.CongaDdmModel(setup, events, samples).run()
    taps = [int(k) for k in args.taps.split(",") if k]
    show_dumps(result)
    if args.takes:
        show_takes(result)
    show_coherent(result, taps)
    for msg in result.hazards:
        print(f"hazard: {msg}")


if __name__ == "__main__":
    main()
