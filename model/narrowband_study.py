import argparse
import os
import pickle
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cll_model as model  # noqa: E402

NOMINAL = model.WORKLOAD_PLANT[1] * 512


def narrow_training(trainee_index, seed, channel=model.RETRAINING_CHANNEL, spacing=1, settle_samples=1500,
                    projected=True, wideband=False):
    """adjacent_retrainings(1, seed, narrow=True) with the trainee chosen; for carrier 1 it draws the
    same numbers and gives the same training. wideband trains on words within 900 instead, as
    adjacent_retrainings does."""
    generator = np.random.default_rng(seed)
    plant = model.Plant(*model.WORKLOAD_PLANT)
    channels = tuple(channel + spacing * c for c in range(4))
    system, carriers = model.adjacent_system(channels, plant, True, model.DEFAULT_GAIN, 128,
                                             model.residual_weights(channels))
    for carrier in carriers:
        carrier.projection_on = projected
    wanted = [carrier.phase_offset for carrier in carriers]
    magnitudes = (2400, 2000, 2800, 1600)
    references = [model.phasor(m, 20 + 110 * i) for i, m in enumerate(magnitudes)]
    lag_plant = (33 + model.WORKLOAD_PLANT[0]) // 4
    open_samples = 200
    training_words = 60
    period = 4 * (100 + lag_plant + model.CAPTURE_WORDS + 4 + settle_samples)
    generator.permutation(4)
    edge = 4 * (open_samples + settle_samples)
    switch = ((edge - model.FIRST_REFERENCE_EDGE) // 64 + 1) * 64 + model.FIRST_REFERENCE_EDGE
    words = (switch + period + 4 * settle_samples + 2 * model.ADJACENT_WINDOW) // 64 + 16
    streams = [[reference] * words for reference in references]
    first = (switch - model.FIRST_REFERENCE_EDGE) // 64
    if wideband:
        streams[trainee_index][first:first + training_words] = model.training_reference(training_words, 900,
                                                                                         seed * 100)
    else:
        streams[trainee_index][first:first + 2 * training_words] = model.tone_reference(2 * training_words, 1500,
                                                                                          3.1e3, seed)
    for index, stream in enumerate(streams):
        system.set_reference(index, stream, model.FIRST_REFERENCE_EDGE)
    system.run(4 * open_samples)
    for carrier in carriers:
        carrier.mode = model.MODE_CLOSED
    system.run(switch - system.t)
    trainee = carriers[trainee_index]
    phase0 = (wanted[trainee_index] + int(generator.integers(-3000, 3001))) % model.PHASE_CIRCLE
    lag0 = lag_plant + int(generator.integers(-2, 3))
    trainee.phase_offset = phase0
    trainee.mode = model.MODE_OPEN
    system.run(4 * 100)
    start = len(trainee.trace_ref)
    system.run(4 * (lag0 + model.CAPTURE_WORDS + 4))
    ref_words, fb_words = model.capture(trainee, start, lag0)
    increments = model.projection_increments(carriers, trainee)
    return dict(trainee=trainee_index, seed=seed, channel=channel, spacing=spacing, ref=ref_words, fb=fb_words,
                wideband=wideband,
                increments=increments, phase0=phase0, wanted=wanted[trainee_index], lag0=lag0, lag_plant=lag_plant)


def score(case, searcher=None):
    """(phase error, L, K, valid, kept, best lag) of one search on a kept capture."""
    searcher = searcher or (lambda ref, fb, increments: model.search(ref, fb, increments=increments))
    result = searcher(case["ref"], case["fb"], case["increments"])
    estimate = model.gain_estimate(result, model.DEFAULT_GAIN)
    written = (case["phase0"] + result.theta) % model.PHASE_CIRCLE
    lag = min(max(case["lag0"] + result.lag, 4), 63)
    return model.phase_error(written, case["wanted"]), lag, estimate, result.valid, result.kept, result.best


def without_drop(ref, fb, increments):
    return model.search(ref, fb, increments=increments, narrowband_drop=False)


def narrowband_ratio(case):
    """(P << 6) / E_raw of the capture; at 1 or more the search drops its tones."""
    result = model.search(case["ref"], case["fb"], increments=case["increments"])
    if result.projection is None:
        return 0.0
    power = sum(re * re + im * im for re, im in result.projection[0])
    energy = model.reference_energy(case["ref"])
    return (power << model.NARROWBAND_SHIFT) / max(energy, 1)


def good(case, row):
    """A narrowband training keeps L0; a wideband one finds the plant's lag within 1."""
    error, lag, estimate, valid, kept, best = row
    lag_good = abs(lag - case["lag_plant"]) <= 1 if case.get("wideband") else kept and lag == case["lag0"]
    return (valid and lag_good and abs(error) <= model.RETRAINING_TOLERANCE
            and abs(estimate - NOMINAL) <= 0.03 * NOMINAL)


def first_channel(trainee, seed):
    return int(np.random.default_rng(1000 * trainee + seed).integers(200, 301))


def run(job):
    return narrow_training(*job)


def report(cases, searcher, what):
    print(what)
    for trainee in range(4):
        rows = [(case, score(case, searcher)) for case in cases if case["trainee"] == trainee]
        misses = sum(not good(case, row) for case, row in rows)
        worst = max((row[0] for _, row in rows), key=abs)
        gains = [row[2] for _, row in rows]
        moved = sum(not row[4] for _, row in rows)
        invalid = sum(not row[3] for _, row in rows)
        print(f"carrier {trainee}: {misses} of {len(rows)} beyond bounds, worst {worst:+d}, K {min(gains)} to "
              f"{max(gains)}, not kept {moved}, invalid {invalid}")
        for case, row in rows:
            error, lag, estimate, valid, kept, best = row
            print(f"  seed {case['seed']:2d} channel {case['channel']}: {error:+5d} L{lag} (L0 {case['lag0']}) "
                  f"K{estimate} {'valid' if valid else 'invalid'}{' kept' if kept else ''} best {best:+d}"
                  f"{'' if good(case, row) else ' MISS'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--channel", type=int, default=model.RETRAINING_CHANNEL)
    parser.add_argument("--spread", action="store_true", help="first channel drawn from 200 to 300 for each training")
    parser.add_argument("--spacing", type=int, default=1)
    parser.add_argument("--wideband", action="store_true", help="train on words within 900 instead of the phasor")
    parser.add_argument("--output", default=None)
    args = parser.parse_args()
    jobs = [(trainee, seed, first_channel(trainee, seed) if args.spread else args.channel, args.spacing, 1500, True,
             args.wideband) for trainee in range(4) for seed in range(1, args.seeds + 1)]
    with Pool(args.jobs) as pool:
        cases = pool.map(run, jobs)
    if args.output:
        with open(args.output, "wb") as handle:
            pickle.dump(cases, handle)
    report(cases, without_drop, "search without the narrowband drop")
    report(cases, None, "search with the narrowband drop")

    # margin of the drop rule
    for trainee in range(4):
        ratios = sorted(narrowband_ratio(case) for case in cases if case["trainee"] == trainee)
        print(f"carrier {trainee}: (P << 6) / E_raw {ratios[0]:.3f} to {ratios[-1]:.3f}, median "
              f"{ratios[len(ratios) // 2]:.3f}, tones dropped in {sum(r >= 1 for r in ratios)} of {len(ratios)}")


if __name__ == "__main__":
    main()
