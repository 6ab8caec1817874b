#!/usr/bin/env python3
import argparse
import math
import sys
from multiprocessing import Pool

import numpy as np

import cll_model as cm

MAGNITUDES = (2400, 2000, 2800, 1600)
NOMINAL_K = 128
PHASE_BOUND = 180  # LSB, about 1 degree
WIDE = (60, 188, 316, 444)
CLOSE = (0, 1, 2, 3)


def new_plant(asat):
    if asat is None:
        return cm.Plant(*cm.WORKLOAD_PLANT)
    return cm.CompressingPlant(asat, *cm.WORKLOAD_PLANT)


def build(channels, scheme, asat=None, weights=None, gains=None, lags=None, gain=cm.DEFAULT_GAIN, phases=None,
          lowpass=None):
    plant = new_plant(asat)
    cancel = scheme != "plain"
    export = NOMINAL_K if scheme in ("transmit", "split") else None
    system, carriers = cm.adjacent_system(channels, plant, cancel, gain, export)
    for index, carrier in enumerate(carriers):
        if scheme == "split":
            carrier.residual_weight = weights[index] if weights else round(256 / len(channels))
        if scheme == "split" and lowpass is not None and carrier.residual_weight == 256:
            carrier.residual_filter = lowpass
        if gains and index in gains:
            carrier.export_gain = gains[index]
        if lags and index in lags:
            carrier.export_lag += lags[index]
        if phases and index in phases:
            carrier.phase_offset = (carrier.phase_offset + phases[index]) % cm.PHASE_CIRCLE
    return system, carriers


def own_content(carrier):
    """K u(n - L), which is the carrier's content at the ADC for a linear plant with exact K and L."""
    lag = carrier.export_lag
    return [(0, 0) if n + 1 < lag else tuple(v * carrier.export_gain / 1024 for v in carrier.trace_u[n + 1 - lag])
            for n in range(len(carrier.trace_ref))]


def settled(carrier, close_index, share, block=27):
    """Loop samples from the close until the loop's own error, in blocks of 27, stays within a share of the reference."""
    air = carrier.trace_fb
    last_miss = close_index
    for n in range(close_index, len(carrier.trace_ref) - block, block):
        ref = sum(complex(*v) for v in carrier.trace_ref[n:n + block]) / block
        own = sum(complex(*v) for v in air[n:n + block]) / block
        if abs(ref - own) > share * max(abs(ref), 1.0):
            last_miss = n + block
    return last_miss - close_index


def constant(channels, scheme, asat=None, weights=None, gains=None, lags=None, hold=None, gain=cm.DEFAULT_GAIN,
             settle_samples=1500, phases=None, lowpass=None):
    """Carriers closed together on constant references; air amplitude per carrier in the last window."""
    window = cm.ADJACENT_WINDOW
    system, carriers = build(channels, scheme, asat, weights, gains, lags, gain, phases, lowpass)
    total = 200 + 2 * settle_samples + 2 * window // 4 + 64
    references = [cm.phasor(m, 20 + 110 * i) for i, m in enumerate(MAGNITUDES[:len(channels)])]
    for index, reference in enumerate(references):
        system.set_reference(index, [reference] * (total // 16 + 16), cm.FIRST_REFERENCE_EDGE)
    system.run(4 * 200)
    for carrier in carriers:
        carrier.mode = cm.MODE_CLOSED
    close_index = len(carriers[0].trace_u)
    system.run(4 * settle_samples)
    if hold is not None:
        carriers[1].mode = hold
        system.run(4 * settle_samples)
    for carrier in carriers:
        carrier.limited = False
    first = system.t
    system.run(2 * window)
    rows = []
    for index, (carrier, reference) in enumerate(zip(carriers, references)):
        magnitude = abs(complex(*reference))
        amplitudes = [cm.tone_amplitude(system.adc_history, carrier.fcw_tx * 2, start // 2, window // 2, 1)
                      for start in (first, first + window)]
        dac = cm.tone_amplitude(system.dac_history, carrier.fcw_tx, first + window, window, 1)
        target = magnitude / 8
        if hold == cm.MODE_OPEN and index == 1:
            target = magnitude / 8 * gain / 256 * NOMINAL_K / 1024
        rows.append({"error": 100 * (amplitudes[1] / target - 1), "drift": 100 * abs(amplitudes[1] - amplitudes[0]) / target,
                     "dac": 100 * (dac / (magnitude / 2) - 1), "settle": settled(carrier, close_index, 0.01),
                     "limited": carrier.limited})
    return {"rows": rows, "clipped": system.others_clipped}


def modulated(channels, scheme, asat=None, weights=None, gains=None, lags=None, samples=6000):
    """Carriers on 25 kHz modulated references; the DAC and the ADC history for comparison between runs."""
    system, carriers = build(channels, scheme, asat, weights, gains, lags)
    for index in range(len(channels)):
        system.set_reference(index, cm.channel_reference(4000, 2400, 50 + index), cm.FIRST_REFERENCE_EDGE)
    system.run(4 * 200)
    for carrier in carriers:
        carrier.mode = cm.MODE_CLOSED
    system.run(4 * samples)
    first = 4 * (200 + 1500)
    dac = np.array(system.dac_history[first:], dtype=float) + 1j * np.array(system.dacq_history[first:], dtype=float)
    return {"dac": dac, "limited": [c.limited for c in carriers]}


def block_error(carrier, start, count, block=27):
    ref = np.array([complex(*v) for v in carrier.trace_ref[start:start + count]])
    own = np.array([complex(*v) for v in own_content(carrier)[start:start + count]])
    level = np.sqrt(np.mean(abs(ref) ** 2))
    blocks = (ref - own)[:count // block * block].reshape(-1, block).mean(axis=1)
    return 100 * np.sqrt(np.mean(abs(ref - own) ** 2)) / level, 100 * np.max(abs(blocks)) / level


def training(channel, neighbours, scheme, asat=None, weights=None, trainee_gain=cm.DEFAULT_GAIN, level=2000,
             start_offset=12000, lowpass=None):
    """One carrier trains in open loop beside closed neighbours; written-back phase error and the neighbours'
    own-content error during its capture."""
    channels = [channel] + list(neighbours)
    system, carriers = build(channels, scheme, asat, weights, lowpass=lowpass)
    trainee = carriers[0]
    trainee.gain = trainee_gain
    length = 4096
    system.set_reference(0, cm.training_reference(length, level, 11), cm.FIRST_REFERENCE_EDGE)
    for index in range(1, len(channels)):
        system.set_reference(index, cm.channel_reference(length, 2400, 50 + index), cm.FIRST_REFERENCE_EDGE)
    wanted = trainee.phase_offset
    trainee.phase_offset = (wanted + start_offset) % cm.PHASE_CIRCLE
    system.run(4 * 200)
    for carrier in carriers[1:]:
        carrier.mode = cm.MODE_CLOSED
    system.run(4 * 1000)
    start = len(trainee.trace_ref)
    lag = (33 + cm.WORKLOAD_PLANT[0]) // 4
    system.run(4 * (lag + cm.CAPTURE_WORDS + 2))
    reference_words, feedback_words = cm.capture(trainee, start, lag)
    result = cm.search(reference_words, feedback_words)
    written = (trainee.phase_offset + result.theta) % cm.PHASE_CIRCLE
    acc_re, acc_im, _ = cm.search_lag(reference_words, feedback_words, result.lag)
    estimate = math.hypot(acc_re, acc_im) / cm.reference_energy(reference_words) * 256 / trainee_gain
    errors = [block_error(c, start, 513) for c in carriers[1:]]
    return {"phase": cm.phase_error(written, wanted), "valid": result.valid, "lag": result.lag,
            "k": 100 * (estimate * 1024 / NOMINAL_K - 1), "neighbours": errors,
            "limited": [c.limited for c in carriers[1:]]}


def lag_match(samples=1500):
    """One carrier alone at share 1 on a modulated reference: 27-sample block mean of fb - K u, by lag."""
    system, carriers = build((0,), "split", None, [256])
    carrier = carriers[0]
    system.set_reference(0, cm.channel_reference(3000, 2400, 50), cm.FIRST_REFERENCE_EDGE)
    system.run(4 * 200)
    carrier.mode = cm.MODE_CLOSED
    system.run(4 * samples)
    feedback = np.array([complex(*v) for v in carrier.trace_air])
    u = np.array([complex(*v) for v in carrier.trace_u])
    index = np.arange(len(feedback) - 1080, len(feedback))
    rows = []
    for lag in range(carrier.export_lag - 2, carrier.export_lag + 3):
        blocks = (feedback[index] - u[index + 1 - lag] * carrier.export_gain / 1024).reshape(-1, 27).mean(axis=1)
        rows.append(f"L {lag}: {np.sqrt(np.mean(abs(blocks) ** 2)):.2f}")
    return rows


def closed_loop_gain(offset, lag=16):
    """|L / (1 + L)| of the linear loop at GAIN 256, kp_shift 1, ki_shift 2 and K = 1/8, offset in Hz."""
    z = np.exp(2j * math.pi * offset / 43.2e6)
    loop = NOMINAL_K / 1024 * (0.5 + 0.25 / (z - 1)) * z ** -lag
    return abs(loop / (1 + loop))


def switch(scheme, weights=None, new_channel=5):
    """Carrier 1 leaves channel 1 for another in open loop; the other three carriers' own-content error."""
    system, carriers = build(CLOSE, scheme, None, weights)
    references = [cm.phasor(m, 20 + 110 * i) for i, m in enumerate(MAGNITUDES)]
    for index, reference in enumerate(references):
        system.set_reference(index, [reference] * 2000, cm.FIRST_REFERENCE_EDGE)
    system.run(4 * 200)
    for carrier in carriers:
        carrier.mode = cm.MODE_CLOSED
    system.run(4 * 1500)
    for carrier in carriers:
        carrier.limited = False
    start = len(carriers[0].trace_ref)
    moving = carriers[1]
    moving.mode = cm.MODE_OPEN
    system.run(4 * 3)
    word = cm.channel_word(new_channel)
    moving.load(system.t - system.t % 4 + 4, word, 2 * word)
    system.run(4 * 2)
    moving.phase_offset = round(cm.expected_rotation(system.plant, word, 0)) % cm.PHASE_CIRCLE
    system.run(4 * 600)
    return {"neighbours": [block_error(carriers[i], start, 594) for i in (0, 2, 3)],
            "limited": [carriers[i].limited for i in (0, 2, 3)]}


# CASES

def split_weights(channels):
    return cm.residual_weights(channels)


DESIGN = {"lowpass": cm.RESIDUAL_FILTER}


def cases():
    table = []

    def add(group, label, function, *args, **kwargs):
        table.append((group, label, function, args, kwargs))

    # 1 linear plant, channels 0 to 3
    for scheme in ("plain", "reference", "transmit", "split"):
        add(1, f"{scheme}, linear, channels 0-3", constant, CLOSE, scheme)

    # 2 compressing PA, channels 0 to 3
    for asat in (9000, 6000):
        for scheme in ("plain", "transmit", "split"):
            add(2, f"{scheme}, Asat {asat}, channels 0-3", constant, CLOSE, scheme, asat)

    # 3 wide spacing, with and without PA
    for asat in (None, 9000, 6000):
        name = "linear" if asat is None else f"Asat {asat}"
        add(3, f"plain, {name}, 3.2 MHz", constant, WIDE, "plain", asat)
        add(3, f"split 1/4, {name}, 3.2 MHz", constant, WIDE, "split", asat, [64] * 4)
        add(3, f"split 1, {name}, 3.2 MHz", constant, WIDE, "split", asat, [256] * 4)
        add(3, f"split by spacing, {name}, 3.2 MHz", constant, WIDE, "split", asat, split_weights(WIDE), **DESIGN)

    # 3a four carriers s channels apart
    for asat in (None, 9000, 6000):
        name = "linear" if asat is None else f"Asat {asat}"
        for spacing in (2, 4, 5, 6, 8, 12, 16, 32):
            channels = tuple(spacing * i for i in range(4))
            add("3a", f"plain, {name}, spacing {spacing}", constant, channels, "plain", asat)
            add("3a", f"split 1/4, {name}, spacing {spacing}", constant, channels, "split", asat, [64] * 4)
            add("3a", f"split 1, {name}, spacing {spacing}", constant, channels, "split", asat, [256] * 4)
            add("3a", f"split by spacing, {name}, spacing {spacing}", constant, channels, "split", asat,
                split_weights(channels), **DESIGN)

    # 3b two pairs
    pairs = (0, 1, 128, 129)
    add("3b", "plain, Asat 6000, channels 0,1,128,129", constant, pairs, "plain", 6000)
    add("3b", "split 1/4, Asat 6000, channels 0,1,128,129", constant, pairs, "split", 6000, [64] * 4)
    add("3b", "split by spacing, Asat 6000, channels 0,1,128,129", constant, pairs, "split", 6000,
        split_weights(pairs), **DESIGN)

    # 3d one share for all four, 200 to 800 kHz apart
    for spacing in (8, 16, 32):
        channels = tuple(spacing * i for i in range(4))
        for weight in (96, 128, 192, 320):
            add("3d", f"split {weight}/256, Asat 6000, spacing {spacing}", constant, channels, "split", 6000,
                [weight] * 4)

    # 3c three carriers within 100 kHz
    cluster = (0, 1, 2, 128)
    add("3c", "split by spacing, Asat 6000, channels 0,1,2,128", constant, cluster, "split", 6000, split_weights(cluster),
        **DESIGN)
    add("3c", "split 1/3, Asat 6000, channels 0,1,2,128", constant, cluster, "split", 6000, [85, 85, 85, 256])

    # 4 K errors
    for k in (130, 134, 141):
        error = 100 * (k / NOMINAL_K - 1)
        add(4, f"split, K {error:+.1f}% on carrier 1", constant, CLOSE, "split", None, None, {1: k})
        add(4, f"split, K {error:+.1f}% on all", constant, CLOSE, "split", None, None, {i: k for i in range(4)})
        add(4, f"transmit, K {error:+.1f}% on all", constant, CLOSE, "transmit", None, None, {i: k for i in range(4)})
    add(4, "split, K -10.2% on all", constant, CLOSE, "split", None, None, {i: 115 for i in range(4)})
    add(4, "split, K +10.2% on all, Asat 6000", constant, CLOSE, "split", 6000, None, {i: 141 for i in range(4)})

    # 5 lag errors
    for lag in (1, 5, 10):
        add(5, f"split, lag +{lag} on all", constant, CLOSE, "split", None, None, None, {i: lag for i in range(4)})
        add(5, f"split, lag -{lag} on all", constant, CLOSE, "split", None, None, None, {i: -lag for i in range(4)})
        add(5, f"transmit, lag +{lag} on all", constant, CLOSE, "transmit", None, None, None, {i: lag for i in range(4)})
    add(5, "split, lag +10 on all, Asat 6000", constant, CLOSE, "split", 6000, None, None, {i: 10 for i in range(4)})
    add(5, "split, lag +20 on all", constant, CLOSE, "split", None, None, None, {i: 20 for i in range(4)})

    # 5a written-back phase errors
    for error in (182, 546, 2000):
        offsets = {i: error * (1 if i % 2 else -1) for i in range(4)}
        add("5a", f"split, PHASE off +-{error} LSB on all", constant, CLOSE, "split", phases=offsets)
        add("5a", f"transmit, PHASE off +-{error} LSB on all", constant, CLOSE, "transmit", phases=offsets)
    add("5a", "split, PHASE off +-546 LSB on all, Asat 6000", constant, CLOSE, "split", 6000,
        phases={i: 546 * (1 if i % 2 else -1) for i in range(4)})

    # 6 neighbour held, open, switching
    for mode, name in ((cm.MODE_HOLD, "hold"), (cm.MODE_OPEN, "open")):
        add(6, f"split, carrier 1 {name}", constant, CLOSE, "split", None, None, None, None, mode)
        add(6, f"transmit, carrier 1 {name}", constant, CLOSE, "transmit", None, None, None, None, mode)
    add(6, "split, carrier 1 switches to channel 5", switch, "split")
    add(6, "transmit, carrier 1 switches to channel 5", switch, "transmit")

    # 7 training beside closed neighbours
    for scheme in ("split", "transmit"):
        for channel, neighbours in ((240, (241,)), (1, (0, 2, 3))):
            for offset in (12000, 32000):
                add(7, f"{scheme}, train {channel} beside {neighbours}, offset {offset}", training, channel, neighbours,
                    scheme, start_offset=offset)
        add(7, f"{scheme}, train 1 beside (0, 2, 3), GAIN 1023 level 4000", training, 1, (0, 2, 3), scheme,
            trainee_gain=1023, level=4000)
    add(7, "split, train 1 beside (0, 2, 3), Asat 6000", training, 1, (0, 2, 3), "split", 6000)
    add(7, "split by spacing, train 61 beside (60, 188, 316), Asat 6000", training, 61, (60, 188, 316), "split", 6000,
        split_weights((61, 60, 188, 316)), **DESIGN)
    add(7, "split by spacing, train 188 beside (60, 316, 444), Asat 6000", training, 188, (60, 316, 444), "split", 6000,
        split_weights((188, 60, 316, 444)), **DESIGN)

    # 8 carrier alone within 100 kHz, filtered residual, model errors
    add(8, "split by spacing, 3.2 MHz, K +10.2% on all", constant, WIDE, "split", None, split_weights(WIDE),
        {i: 141 for i in range(4)}, **DESIGN)
    add(8, "split by spacing, 3.2 MHz, K -10.2% on all, Asat 6000", constant, WIDE, "split", 6000, split_weights(WIDE),
        {i: 115 for i in range(4)}, **DESIGN)
    add(8, "split by spacing, 3.2 MHz, lag +10 on all", constant, WIDE, "split", None, split_weights(WIDE), None,
        {i: 10 for i in range(4)}, **DESIGN)
    add(8, "split by spacing, 3.2 MHz, PHASE off +-546 LSB on all", constant, WIDE, "split", None, split_weights(WIDE),
        phases={i: 546 * (1 if i % 2 else -1) for i in range(4)}, **DESIGN)
    add(8, "split by spacing, 3.2 MHz, carrier 1 open", constant, WIDE, "split", None, split_weights(WIDE), None, None,
        cm.MODE_OPEN, **DESIGN)
    return table


def modulated_cases():
    table = [("correct", {}), ("lag +1 on all", {"lags": {i: 1 for i in range(4)}}),
             ("lag +5 on all", {"lags": {i: 5 for i in range(4)}}), ("lag +10 on all", {"lags": {i: 10 for i in range(4)}}),
             ("lag +10 on carrier 1", {"lags": {1: 10}}), ("K +1.6% on all", {"gains": {i: 130 for i in range(4)}}),
             ("K +4.7% on all", {"gains": {i: 134 for i in range(4)}}), ("K +10.2% on all", {"gains": {i: 141 for i in range(4)}})]
    return [(scheme, label, kwargs) for scheme in ("split", "transmit") for label, kwargs in table]


# VERDICTS

def constant_line(result):
    good = result["clipped"] == 0
    text = []
    for row in result["rows"]:
        good = good and abs(row["error"]) <= 3 and row["drift"] <= 1 and not row["limited"]
        text.append(f"{row['error']:+.1f}% dac {row['dac']:+.1f}% s{row['settle']}{' LIM' if row['limited'] else ''}")
    return good, "; ".join(text) + (f"; others clipped {result['clipped']}" if result["clipped"] else "")


def training_line(result):
    good = abs(result["phase"]) <= PHASE_BOUND and result["valid"]
    neighbours = ", ".join(f"{rms:.0f}/{peak:.0f}%" for rms, peak in result["neighbours"])
    return good, (f"phase {result['phase']:+.0f} LSB valid {result['valid']} j* {result['lag']} K est {result['k']:+.2f}% "
                  f"| neighbours rms/block-max {neighbours}{' LIM' if any(result['limited']) else ''}")


def switch_line(result):
    good = all(peak <= 3 for _, peak in result["neighbours"]) and not any(result["limited"])
    neighbours = ", ".join(f"{rms:.1f}/{peak:.1f}%" for rms, peak in result["neighbours"])
    return good, f"neighbours rms/block-max {neighbours}{' LIM' if any(result['limited']) else ''}"


def run_case(case):
    group, label, function, args, kwargs = case
    result = function(*args, **kwargs)
    if function is constant:
        good, text = constant_line(result)
    elif function is training:
        good, text = training_line(result)
    else:
        good, text = switch_line(result)
    return group, label, good, text


def run_modulated(case):
    scheme, label, kwargs = case
    return scheme, label, modulated(CLOSE, scheme, **kwargs)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--group", action="append")
    args = parser.parse_args()
    selected = [c for c in cases() if not args.group or str(c[0]) in args.group]
    print("closed-loop gain of one loop at an offset: " + ", ".join(
        f"{offset / 1e3:g} kHz {closed_loop_gain(offset):.2f}" for offset in (25e3, 100e3, 200e3, 400e3, 800e3, 3.2e6)),
        flush=True)

    with Pool(args.jobs) as pool:
        for group, label, good, text in pool.imap(run_case, selected):
            print(f"{group:>2} {'PASS' if good else 'FAIL'} {label}: {text}", flush=True)
        if not args.group or "mod" in args.group:
            runs = pool.map(run_modulated, modulated_cases())
    if args.group and "mod" not in args.group:
        return 0

    print("lag, one carrier at share 1, rms of the 27-sample block mean of fb - K u[n + 1 - L] (model's L is 16): "
          + ", ".join(lag_match()), flush=True)

    for scheme in ("split", "transmit"):
        base = next(r for s, l, r in runs if s == scheme and l == "correct")
        level = np.sqrt(np.mean(abs(base["dac"]) ** 2))
        for s, label, result in runs:
            if s != scheme or label == "correct":
                continue
            difference = 100 * np.sqrt(np.mean(abs(result["dac"] - base["dac"]) ** 2)) / level
            print(f"mod {scheme}, {label}: DAC differs from the correct run by {difference:.1f}% rms, "
                  f"limited {result['limited']}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
