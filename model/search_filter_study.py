"""Trainings beside closed carriers that keep their trained values, with and without the search filter.

Each case runs the bit-exact model's adjacent_retrainings with one of four searches on the same capture
words: release 1.2's unfiltered search, the first-order filter started from zero, the filter started at
each stream's first word, and the built search (first word, sums from the 33rd read). Reports only.
"""
import argparse
import math
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cll_model as model  # noqa: E402


def filter_stream(words, from_first):
    state = None
    out = []
    for word in words:
        values = [v << model.SEARCH_FILTER_FRACTION for v in word]
        if state is None:
            state = list(values) if from_first else [0, 0]
        result = []
        for c in range(2):
            y = values[c] - state[c]
            state[c] += y >> model.SEARCH_FILTER_POLE_SHIFT
            result.append(model.sat(model.rnd(y, model.SEARCH_FILTER_FRACTION), 16))
        out.append(tuple(result))
    return out


def variant_search(from_first, skip):
    """The search's lag choice and validity on filtered streams, summed from read skip on."""
    def searcher(ref_words, fb_words):
        first = model.TERM_FIRST + skip
        window = slice(model.TERM_FIRST, model.TERM_LAST + 1)
        ref = [(0, 0)] * model.CAPTURE_WORDS
        ref[window] = filter_stream(ref_words[window], from_first)
        lags = []
        best = low = None
        for lag in range(model.LAG_FIRST, model.LAG_FIRST + model.LAG_COUNT):
            fb = [(0, 0)] * model.CAPTURE_WORDS
            shifted = slice(model.TERM_FIRST + lag, model.TERM_LAST + 1 + lag)
            fb[shifted] = filter_stream(fb_words[shifted], from_first)
            acc_re, acc_im, energy = model.search_lag(ref, fb, lag, first)
            theta, magnitude = model.cordic(acc_re, acc_im)
            square, scaled = model.score_terms(acc_re, acc_im, energy)
            lags.append((acc_re, acc_im, energy, theta, magnitude, square, scaled))
            if scaled == 0:
                continue
            if best is None:
                best = low = lag
                continue
            best_square, best_scaled = lags[best - model.LAG_FIRST][5:7]
            low_square, low_scaled = lags[low - model.LAG_FIRST][5:7]
            if square * best_scaled > best_square * scaled:
                best = lag
            elif square * low_scaled < low_square * scaled:
                low = lag
        energy_ref = model.reference_energy(ref, first)
        scaled_ref = energy_ref >> model.SCORE_SHIFT
        best_square, best_scaled = lags[best - model.LAG_FIRST][5:7]
        low_square, low_scaled = lags[low - model.LAG_FIRST][5:7]
        valid = ((energy_ref >> 16) >= model.ENERGY_MIN_DEFAULT
                 and (best_square << model.CORRELATION_SHIFT) >= scaled_ref * best_scaled)
        if (best_square >> model.CONTRAST_SHIFT) * low_scaled > low_square * best_scaled:
            return model.SearchResult(best, lags[best - model.LAG_FIRST][3], valid, scaled_ref, lags)
        return model.SearchResult(0, lags[-model.LAG_FIRST][3], valid, scaled_ref, lags, kept=True, best=best)
    return searcher


VARIANTS = {
    "unfiltered (release 1.2)": None,
    "filter from zero, all terms": (False, 0),
    "filter from the first word, all terms": (True, 0),
    "filter from the first word, sums from read 33 (built)": "built",
}

CASES = [("in turn, channels 240 to 243", 240, None, seed) for seed in (1, 2, 3, 4)] + \
        [("in turn, channels 0 to 3", 0, None, seed) for seed in (1, 2, 3, 4)] + \
        [("carrier 1, neighbours K one step off", 240, (1, 0), seed) for seed in (1, 2, 3)] + \
        [("carrier 1, neighbours K 4 steps and PHASE 546 LSB off", 240, (4, 546), seed) for seed in (1, 2, 3)]


def run(job):
    variant, (case, channel, off, seed) = job
    setting = VARIANTS[variant]
    if setting is None:
        rows, _, lag_plant = model.adjacent_retrainings(8, seed, filtered=False, channel=channel, neighbours_off=off)
    elif setting == "built":
        rows, _, lag_plant = model.adjacent_retrainings(8, seed, filtered=True, channel=channel, neighbours_off=off)
    else:
        rows, _, lag_plant = model.adjacent_retrainings(8, seed, filtered=False, channel=channel, neighbours_off=off,
                                                        searcher=variant_search(*setting))
    return variant, case, rows, lag_plant


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    jobs = [(variant, case) for variant in VARIANTS for case in CASES]
    with Pool(args.jobs) as pool:
        results = pool.map(run, jobs)
    summary = {}
    for variant, case, rows, lag_plant in results:
        entry = summary.setdefault((variant, case), [])
        entry.extend(rows + [("lag", lag_plant)])
    nominal = model.WORKLOAD_PLANT[1] * 512
    print("variant | case | trainings | worst phase (LSB) | rms phase | beyond 546 | K | lag off by more than 1 | invalid")
    for variant in VARIANTS:
        for case in dict.fromkeys(c[0] for c in CASES):
            entry = summary[(variant, case)]
            lag_plant = [e[1] for e in entry if e[0] == "lag"][0]
            rows = [e for e in entry if e[0] != "lag"]
            errors = [abs(r[1]) for r in rows]
            gains = [r[3] for r in rows]
            print(f"{variant} | {case} | {len(rows)} | {max(errors)} | {math.sqrt(sum(e * e for e in errors) / len(errors)):.0f}"
                  f" | {sum(e > 546 for e in errors)} | {min(gains)} to {max(gains)}"
                  f" ({sum(abs(g - nominal) > 0.03 * nominal for g in gains)} beyond 3%)"
                  f" | {sum(abs(r[2] - lag_plant) > 1 for r in rows)} | {sum(not r[4] for r in rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
