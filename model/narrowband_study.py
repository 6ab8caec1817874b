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
                    projected=True):
    """adjacent_retrainings(1, seed, narrow=True) with the trainee chosen; for carrier 1 it draws the
    same numbers and gives the same training."""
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
    streams[trainee_index][first:first + 2 * training_words] = model.tone_reference(2 * training_words, 1500, 3.1e3,
                                                                                      seed)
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
                increments=increments, phase0=phase0, wanted=wanted[trainee_index], lag0=lag0, lag_plant=lag_plant)


def score(case, searcher=None):
    """(phase error, L, K, valid, kept, best lag) of one search on a kept capture."""
    searcher = searcher or (lambda ref, fb, increments: model.search(ref, fb, increments=increments))
    result = searcher(case["ref"], case["fb"], case["increments"])
    estimate = model.gain_estimate(result, model.DEFAULT_GAIN)
    written = (case["phase0"] + result.theta) % model.PHASE_CIRCLE
    lag = min(max(case["lag0"] + result.lag, 4), 63)
    return model.phase_error(written, case["wanted"]), lag, estimate, result.valid, result.kept, result.best


def good(case, row):
    error, lag, estimate, valid, kept, best = row
    return (valid and kept and lag == case["lag0"] and abs(error) <= model.RETRAINING_TOLERANCE
            and abs(estimate - NOMINAL) <= 0.03 * NOMINAL)


def run(job):
    return narrow_training(*job)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, default=12)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--channel", type=int, default=model.RETRAINING_CHANNEL)
    parser.add_argument("--spacing", type=int, default=1)
    parser.add_argument("--output", default=None)
    args = parser.parse_args()
    jobs = [(trainee, seed, args.channel, args.spacing) for trainee in range(4) for seed in range(1, args.seeds + 1)]
    with Pool(args.jobs) as pool:
        cases = pool.map(run, jobs)
    if args.output:
        with open(args.output, "wb") as handle:
            pickle.dump(cases, handle)
    for trainee in range(4):
        rows = [(case, score(case)) for case in cases if case["trainee"] == trainee]
        misses = sum(not good(case, row) for case, row in rows)
        worst = max((row[0] for _, row in rows), key=abs)
        gains = [row[2] for _, row in rows]
        print(f"carrier {trainee}: {misses} of {len(rows)} beyond bounds, worst {worst:+d}, K {min(gains)} to "
              f"{max(gains)}")
        for case, row in rows:
            error, lag, estimate, valid, kept, best = row
            print(f"  seed {case['seed']:2d}: {error:+5d} L{lag} (L0 {case['lag0']}) K{estimate} "
                  f"{'valid' if valid else 'invalid'}{' kept' if kept else ''} best {best:+d}")


if __name__ == "__main__":
    main()
