"""Trainings beside closed carriers, with the neighbour projection and with release 1.2's search.

Each case runs the bit-exact model's adjacent_retrainings on the same input with the projection on and
off (off is release 1.2's search): retrainings in turn that keep every trained value at several
spacings, carrier 1 trained beside neighbours one K step off the plant's, carrier 1 on channels 0 to 3
beside the plant's values, and narrowband trainings. It prints the spread and the count of trainings
beyond the plan's bounds. Reports only; make model holds the checks.
"""
import argparse
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cll_model as model  # noqa: E402

NOMINAL = model.WORKLOAD_PLANT[1] * 512


def run(case):
    name, channel, spacing, seed, projected, count, off, narrow = case
    rows, closed, lag_plant = model.adjacent_retrainings(count, seed, projected=projected, channel=channel,
                                                         spacing=spacing, neighbours_off=off, narrow=narrow)
    return name, projected, rows, closed, lag_plant


def cases(seeds):
    plans = [("retrain, one channel apart", 240, 1, None, False), ("retrain, 200 kHz apart", 204, 8, None, False),
             ("retrain, 300 kHz apart", 204, 12, None, False), ("retrain, 500 kHz apart", 204, 20, None, False),
             ("retrain, 1 MHz apart", 274, 40, None, False), ("carrier 1, 1 MHz apart, neighbours K +-1", 274, 40, (1, 0), False),
             ("carrier 1, channels 0 to 3", 0, 1, (0, 0), False)]
    for name, channel, spacing, off, narrow in plans:
        for seed in range(1, seeds + 1):
            for projected in (True, False):
                yield name, channel, spacing, seed, projected, model.RETRAINING_COUNT, off, narrow
    for name, channel, spacing in (("narrowband, 200 kHz apart", 204, 8), ("narrowband, 100 kHz apart", 204, 4),
                                   ("narrowband, one channel apart", 240, 1)):
        for seed in range(1, seeds + 1):
            for projected in (True, False):
                yield name, channel, spacing, seed, projected, 1, None, True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    with Pool(args.jobs) as pool:
        results = pool.map(run, list(cases(args.seeds)))
    table = {}
    for name, projected, rows, closed, lag_plant in results:
        entry = table.setdefault((name, projected), {"errors": [], "phase": 0, "lag": 0, "gain": 0, "invalid": 0,
                                                     "limited": 0, "loops": 0, "runs": 0})
        entry["runs"] += 1
        narrow = name.startswith("narrow")
        for index, error, lag, estimate, valid, limited, kept, lag0 in rows:
            entry["errors"].append(error)
            entry["phase"] += abs(error) > model.RETRAINING_TOLERANCE
            entry["lag"] += (lag != lag0) if narrow else abs(lag - lag_plant) > 1
            entry["gain"] += abs(estimate - NOMINAL) > 0.03 * NOMINAL
            entry["invalid"] += not valid
            entry["limited"] += limited
        entry["loops"] += any(abs(f - m / 8) > 0.03 * m / 8 or l for m, f, d, l in closed)
    print(f"{'case':44s} {'search':10s} {'runs':>4s} {'trainings':>9s} {'rms':>6s} {'worst':>7s} "
          f"{'>546':>5s} {'lag':>4s} {'K>3%':>5s} {'invalid':>7s} {'limit':>5s} {'loops>3%':>8s}")
    for (name, projected), entry in table.items():
        errors = entry["errors"]
        rms = math.sqrt(sum(e * e for e in errors) / len(errors))
        worst = max(errors, key=abs)
        print(f"{name:44s} {'projected' if projected else 'release 1.2':10s} {entry['runs']:4d} {len(errors):9d} "
              f"{rms:6.0f} {worst:+7d} {entry['phase']:5d} {entry['lag']:4d} {entry['gain']:5d} {entry['invalid']:7d} "
              f"{entry['limited']:5d} {entry['loops']:8d}")


if __name__ == "__main__":
    main()
