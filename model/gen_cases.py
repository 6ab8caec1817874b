#!/usr/bin/env python3
import argparse
import math
import os

import numpy as np

import cll_model as model

REFERENCE_COUNT = 40
OPEN_FCW_TX = 0x40000000
OPEN_GAIN = 384

SEARCH_PLANT = model.Plant(delay=11, gain=0.25, rotation=0.4)
SEARCH_FCW_TX = model.channel_fcw(-1.0125e6)
SEARCH_PHASE0 = 5000
SEARCH_LAG0 = 4
SEARCH_GAIN = 1023

# carrier 1 of four one channel apart trains in open loop at GAIN 256 while the others are closed with
# the cancellation on, so the search takes its filter; the capture lag is 3 short of the plant's
# searches with the neighbour projection: (channels, trainee, reference), the trainee's L0 13
PROJECTED_CASES = {
    "projected": ((274, 314, 354, 394), 1, "training"),  # 1 MHz apart
    "narrow": ((204, 212, 220, 228), 1, "tone"),         # 200 kHz apart, a 3.1 kHz phasor
    "close": ((240, 241, 242, 242), 1, "training"),      # two tones alike, so a pivot drops
    "adjacent_narrow": ((240, 241, 242, 243), 1, "tone"),  # one channel apart, the tones dropped
}
PROJECTED_LAG0 = 13
PROJECTED_SEED = 61
SATURATED_SEED = 67
SATURATED_LAG = 5

# the two carriers of each cancellation case: PHASE offset, K, L, CANCEL, GAIN
CANCEL_CASES = {
    "cancel": ((0x2468, 150, 9, 4, 256), (0x9ABC, 100, 20, 5, 300)),
    "cancel_quarter": ((0x1357, 100, 40, 6, 256), (0xE0F1, 120, 2, 4, 200)),
}
CANCEL_START = 400  # clk_dsp edge of the first ADC word, a clk_qtr edge

# one carrier with a turning feedback NCO: PHASE offset, K, L, CANCEL, GAIN; the vectors are
# written for every clk_dsp distance, in steps of a clk_qtr cycle, from the LOAD edge to the
# first ADC word that the bench can produce
TURNING_SETTING = (0x5A5A, 140, 4, 6, 256)
TURNING_FCW_FB = 0x12345679
TURNING_OFFSETS = range(392, 484, 4)
TURNING_ADC_WORDS = 1000
TURNING_DAC_WORDS = 1600
CANCEL_ADC_WORDS = 1500
CANCEL_DAC_WORDS = 3200

# four closed carriers with the cancellation off, each feedback phase putting the full-scale
# ADC words on one rail of its decimator; the turned case gives them the other rail. The
# transmit NCO turns a quarter per clk_dsp cycle, so that both rails of u reach the DAC and the
# words don't depend on which clk_qtr edge took the LOAD.
SATURATE_CASES = {
    "saturate": (0x4000, 0x0000, 0x4000, 0x0000),
    "saturate_turned": (0x0000, 0x4000, 0x0000, 0x4000),
}
SATURATE_FCW_TX = 0x40000000
SATURATE_NOISE = 100
SATURATE_SPACING = 60  # ADC words from one full-scale burst to the next, plus up to 4

# the same ADC words on four closed carriers: PHASE offset, K, L, CANCEL. Carriers 0 and 2 have the
# cancellation off and take the whole residual, the bursts on their Q and I rails, while carriers 1
# and 3 export, so that N is not zero when the bursts drive the whole residual past either rail.
SATURATE_WHOLE_SETTINGS = ((0x4000, 0, 0, 0), (0x2000, 150, 9, 5), (0x0000, 0, 0, 0), (0xE000, 120, 14, 6))

# the same case at K 1023 on carriers 1 and 3, whose exports then sum past both 16-bit rails, some of
# the sums below -32768 with the carry out of bits [8:0] of the exports sum set
SATURATE_SUM_SETTINGS = ((0x4000, 0, 0, 0), (0x2000, 1023, 9, 5), (0x0000, 0, 0, 0), (0xE000, 1023, 14, 6))

# two carriers as in the case "cancel", on its ADC words but at the shares 1/2 and 1/4, which leave
# the low-pass alone, with the PHASE of carrier 0 written again while the DAC words are compared, to
# a new K and L at the same offset. The vectors are written for every clk_dsp distance, in steps of
# a clk_qtr cycle, from the first ADC word to the clk_qtr edge that takes the write.
REWRITE_SETTINGS = ((0x2468, 150, 9, 5, 256), (0x9ABC, 100, 20, 6, 300))
REWRITE_SETTING = (0x2468, 60, 14)
REWRITE_OFFSETS = range(1196, 1260, 4)
REWRITE_DAC_WORDS = 2400
# The carrier takes K and L into the own model of loop sample T at edge T - 12, and the model reads
# them at edges T - 9 and T - 8, so a write at edge E reaches the model from edge E + 1.
REWRITE_MODEL_EDGE = 1


def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def open_loop_reference():
    """Full-scale corners and steps first, then a 20 kHz tone at -10 dB."""
    corners = [(32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767),
               (32767, 0), (0, -32768), (20000, -12000), (-5, 7)]
    tone = model.tone_reference(REFERENCE_COUNT - len(corners), 10362, 20e3, 0.5)
    return corners + tone


def open_loop_case():
    reference = open_loop_reference()
    carrier = model.Carrier()
    carrier.load(model.LOAD_EDGE, OPEN_FCW_TX, 2 * OPEN_FCW_TX)
    carrier.gain = OPEN_GAIN
    carrier.mode = model.MODE_OPEN
    system = model.System([carrier])
    system.set_reference(0, reference, model.FIRST_REFERENCE_EDGE)

    # tx_data first depends on sample 0 eighteen edges after its port register
    first_tx_edge = model.FIRST_REFERENCE_EDGE + 18
    last_edge = model.FIRST_REFERENCE_EDGE + 64 * (REFERENCE_COUNT + 3) + 40
    tx_words = []
    dac_words = []
    while system.t <= last_edge + 2:
        system.edge()
        t = system.t - 1
        if first_tx_edge <= t <= last_edge:
            tx_words.append(model.to_unsigned(carrier.tx_port, 16))
        if first_tx_edge + 2 <= t <= last_edge + 2:
            dac_words.append(model.to_unsigned(system.dac, 14))
        if t < first_tx_edge:
            assert carrier.tx_port == 0

    first_ref_edge = model.FIRST_REFERENCE_EDGE + 8
    ref_samples = carrier.trace_ref[first_ref_edge // 4:first_ref_edge // 4 + 16 * (REFERENCE_COUNT + 3)]
    ref_words = [model.pack_iq(i, q) for i, q in ref_samples]
    return reference, ref_words, tx_words, dac_words


def result_words(result):
    """RESULT register layout with the training verdict in bit 31 and lag kept in bit 30, then G."""
    word = (int(result.valid) << 31) | (int(result.kept) << 30) | (model.to_unsigned(result.lag, 6) << 16) | result.theta
    return [word, result.scaled_ref]


def search_case():
    reference = model.training_reference(200, 4000, 11)
    _, _, result, ref_words, fb_words = model.open_loop_training(
        SEARCH_PLANT, SEARCH_FCW_TX, SEARCH_PHASE0, SEARCH_LAG0, reference, SEARCH_GAIN)
    scores = [(lag[5] << 32) | lag[6] for lag in result.lags]
    return ([model.pack_iq(i, q) for i, q in ref_words], [model.pack_iq(i, q) for i, q in fb_words],
            result, scores)


def search_saturated_case():
    """Full-scale random words, the feedback the reference turned by 90 degrees five words later, searched
    with the tones of the 1 MHz plan: the sums reach the top of their ranges."""
    generator = np.random.default_rng(SATURATED_SEED)
    signs = generator.choice((-1, 1), size=(model.CAPTURE_WORDS + SATURATED_LAG, 2))
    words = [(int(i) * 32767, int(q) * 32767) for i, q in signs]
    ref_words = words[SATURATED_LAG:]
    fb_words = [(-q, i) for i, q in words[:model.CAPTURE_WORDS]]
    fcws = [model.channel_word(channel) for channel in PROJECTED_CASES["projected"][0]]
    increments = [model.projection_increment(fcw, fcws[0]) for fcw in fcws[1:]]
    result = model.search(ref_words, fb_words, increments=increments)
    largest = max(abs(v) for words in (result.projection[0], result.projection[2]) for word in words for v in word)
    scores = [(lag[5] << 32) | lag[6] for lag in result.lags]
    return ([model.pack_iq(i, q) for i, q in ref_words], [model.pack_iq(i, q) for i, q in fb_words],
            result, scores, largest, fcws + [0xF, 0])


def search_projected_case(channels, trainee_index, kind):
    """A trainee beside three closed carriers on channel-rate references, searched with the
    neighbour projection on its captures, taken after the closed carriers have settled. Returns the
    words, the result, the scores and the set-up words (FCW_TX of each carrier, the CANCEL[2] mask
    and the trainee)."""
    plant = model.Plant(*model.WORKLOAD_PLANT)
    weights = model.residual_weights(channels)
    system, carriers = model.adjacent_system(channels, plant, True, model.DEFAULT_GAIN, 128, weights)
    trainee = carriers[trainee_index]
    length = 4096
    for index in range(len(carriers)):
        if index == trainee_index and kind == "tone":
            words = model.tone_reference(length, 1500, 3.1e3)
        elif index == trainee_index:
            words = model.training_reference(length, 900, PROJECTED_SEED)
        else:
            words = model.channel_reference(length, 2400, 50 + index)
        system.set_reference(index, words, model.FIRST_REFERENCE_EDGE)
    trainee.phase_offset = (trainee.phase_offset + 12000) % model.PHASE_CIRCLE
    system.run(4 * 200)
    for carrier in carriers:
        if carrier is not trainee:
            carrier.mode = model.MODE_CLOSED
    system.run(4 * 1000)

    start = len(trainee.trace_ref)
    system.run(4 * (PROJECTED_LAG0 + model.CAPTURE_WORDS + 2))
    ref_words, fb_words = model.capture(trainee, start, PROJECTED_LAG0)
    increments = model.projection_increments(carriers, trainee)
    assert None not in increments
    result = model.search(ref_words, fb_words, increments=increments)
    scores = [(lag[5] << 32) | lag[6] for lag in result.lags]
    setup = [carrier.fcw_tx for carrier in carriers] + [0xF, trainee_index]
    return ([model.pack_iq(i, q) for i, q in ref_words], [model.pack_iq(i, q) for i, q in fb_words],
            result, scores, setup)

# the two carriers of REWRITE_SETTINGS on the same ADC words, carrier 0 switching its cancellation
# off (CANCEL 1) while the DAC words are compared; the vectors are written for every clk_dsp
# distance, in steps of a clk_qtr cycle, from the first ADC word to the clk_qtr edge of the write
GATE_OFFSETS = range(1196, 1260, 4)
GATE_MODEL_EDGE = 1


def cancel_share(carrier, code):
    """CANCEL[2:0] into the model's residual share: on, then the low-passed whole, 1/2, 1/4 or none."""
    carrier.export_output = bool(code & 4)
    if code & 4:
        carrier.residual_weight = (256, 128, 64, 0)[code & 3]
        carrier.residual_filter = model.RESIDUAL_FILTER if code & 3 == 0 else None


def cancel_words(seed):
    generator = np.random.default_rng(seed)
    words = [int(v) for v in generator.integers(-400, 401, CANCEL_ADC_WORDS)]
    words[0] = 300
    return words


def cancel_case(settings, seed):
    """Two closed carriers with the cancellation on, at zero transmit and feedback frequency, driven by
    random ADC words from a clk_qtr edge on. Returns the ADC words and the DAC words from the first
    non-zero one."""
    adc_words = cancel_words(seed)
    carriers = []
    for phase, gain_k, lag, code, gain in settings:
        carrier = model.Carrier()
        carrier.load(model.LOAD_EDGE, 0, 0)
        carrier.phase_offset = phase
        carrier.export_gain = gain_k
        carrier.export_lag = lag
        cancel_share(carrier, code)
        carrier.gain = gain
        carrier.mode = model.MODE_CLOSED
        carriers.append(carrier)
    system = model.System(carriers)
    system.cancel = True

    def adc(t):
        index = (t - CANCEL_START) // 2
        return adc_words[index] if 0 <= index < CANCEL_ADC_WORDS else 0

    system.adc_override = adc
    dac_words = []
    while len(dac_words) < CANCEL_DAC_WORDS:
        system.edge()
        if dac_words or system.dac != 0:
            assert dac_words or system.t > CANCEL_START
            dac_words.append(model.to_unsigned(system.dac, 14))
    return [model.to_unsigned(v, 12) for v in adc_words], dac_words


def saturate_words(seed):
    """Small random ADC words with full-scale bursts of alternating sign. Each burst drives the
    decimator's taps to 36/32 of full scale in either clk_qtr phase, so it saturates."""
    generator = np.random.default_rng(seed)
    words = [int(v) for v in generator.integers(-SATURATE_NOISE, SATURATE_NOISE + 1, CANCEL_ADC_WORDS)]
    words[0] = 300
    index = 20
    sign = 1
    while index + 8 < CANCEL_ADC_WORDS:
        high, low = (2047, -2048) if sign > 0 else (-2048, 2047)
        words[index:index + 8] = [low, low, high, high, high, high, low, low]
        sign = -sign
        index += SATURATE_SPACING + int(generator.integers(0, 5))
    return words


def saturate_case(phases, adc_words):
    """Four closed carriers at GAIN 256 on the same ADC words. Returns the DAC words from the first
    non-zero one and the number of saturated decimator outputs on each carrier's I and Q, high and
    low."""
    carriers = []
    for phase in phases:
        carrier = model.Carrier()
        carrier.load(model.LOAD_EDGE, SATURATE_FCW_TX, 0)
        carrier.phase_offset = phase
        carrier.gain = 256
        carrier.mode = model.MODE_CLOSED
        carriers.append(carrier)
    system = model.System(carriers)
    system.cancel = True

    def adc(t):
        index = (t - CANCEL_START) // 2
        return adc_words[index] if 0 <= index < CANCEL_ADC_WORDS else 0

    system.adc_override = adc
    dac_words = []
    while len(dac_words) < CANCEL_DAC_WORDS:
        system.edge()
        if dac_words or system.dac != 0:
            assert dac_words or system.t > CANCEL_START
            dac_words.append(model.to_unsigned(system.dac, 14))
    assert not system.clip_seen and all(not carrier.limited for carrier in carriers)
    saturated = [tuple(sum(1 for sample in carrier.trace_fb if sample[rail] == limit)
                       for rail in range(2) for limit in (32767, -32768))
                 for carrier in carriers]
    return dac_words, saturated


def low_carry(exports):
    """Carry out of bits [8:0] of the exports sum as cll_cancel_sum adds it, after compressing the four
    18-bit words to two. It depends on that carry-save form, not on the total alone."""
    words = [export & 0x3FFFF for export in exports]
    first_sum = words[0] ^ words[1] ^ words[2]
    first_carry = (((words[0] & words[1]) | (words[0] & words[2]) | (words[1] & words[2])) & 0x1FFFF) << 1
    second_sum = first_sum ^ first_carry ^ words[3]
    second_carry = (((first_sum & first_carry) | (first_sum & words[3]) | (first_carry & words[3])) & 0x1FFFF) << 1
    return ((second_sum & 0x1FF) + (second_carry & 0x1FF)) >> 9


def saturate_whole_case(adc_words, settings):
    """Four closed carriers as settings on the saturation ADC words. Returns the DAC words from the first
    non-zero one, for carriers 0 and 2 the whole residuals beyond the high and the low rail on I and Q
    before their saturation, and the exports sums above and below the 16-bit range, each without and
    with the low carry."""
    carriers = []
    for phase, gain_k, lag, code in settings:
        carrier = model.Carrier()
        carrier.load(model.LOAD_EDGE, SATURATE_FCW_TX, 0)
        carrier.phase_offset = phase
        carrier.export_gain = gain_k
        carrier.export_lag = lag
        cancel_share(carrier, code)
        carrier.gain = 256
        carrier.mode = model.MODE_CLOSED
        carriers.append(carrier)
    system = model.System(carriers)
    system.cancel = True

    def adc(t):
        index = (t - CANCEL_START) // 2
        return adc_words[index] if 0 <= index < CANCEL_ADC_WORDS else 0

    system.adc_override = adc
    beyond = {0: [0, 0, 0, 0], 2: [0, 0, 0, 0]}
    outside = [0, 0, 0, 0]
    dac_words = []
    while len(dac_words) < CANCEL_DAC_WORDS:
        if system.t % 4 == 0:
            for index, counts in beyond.items():
                carrier = carriers[index]
                for rail in range(2):
                    whole = model.decimate(carrier.decim_line, rail) - carrier.neighbour_line[0][rail]
                    counts[2 * rail] += whole > 32767
                    counts[2 * rail + 1] += whole < -32768
        exports = [carrier.cancel_out for carrier in carriers]
        total = sum(exports)
        if total > 32767 or total < -32768:
            outside[2 * (total < -32768) + low_carry(exports)] += 1
        system.edge()
        if dac_words or system.dac != 0:
            assert dac_words or system.t > CANCEL_START
            dac_words.append(model.to_unsigned(system.dac, 14))
    return dac_words, beyond, outside


def cancel_rewrite_case(adc_words, offset):
    """Two carriers as REWRITE_SETTINGS, carrier 0 taking REWRITE_SETTING at the clk_qtr edge offset
    clk_dsp edges after the first ADC word. Returns REWRITE_DAC_WORDS DAC words from the first non-zero
    one."""
    carriers = []
    for phase, gain_k, lag, code, gain in REWRITE_SETTINGS:
        carrier = model.Carrier()
        carrier.load(model.LOAD_EDGE, 0, 0)
        carrier.phase_offset = phase
        carrier.export_gain = gain_k
        carrier.export_lag = lag
        cancel_share(carrier, code)
        carrier.gain = gain
        carrier.mode = model.MODE_CLOSED
        carriers.append(carrier)
    system = model.System(carriers)
    system.cancel = True

    def adc(t):
        index = (t - CANCEL_START) // 2
        return adc_words[index] if 0 <= index < CANCEL_ADC_WORDS else 0

    system.adc_override = adc
    dac_words = []
    while len(dac_words) < REWRITE_DAC_WORDS:
        if system.t == CANCEL_START + offset + REWRITE_MODEL_EDGE:
            carriers[0].phase_offset, carriers[0].export_gain, carriers[0].export_lag = REWRITE_SETTING
        system.edge()
        if dac_words or system.dac != 0:
            assert dac_words or system.t > CANCEL_START
            dac_words.append(model.to_unsigned(system.dac, 14))
    return dac_words


def cancel_gate_case(adc_words, offset):
    """Two carriers as REWRITE_SETTINGS, carrier 0 clearing CANCEL[2] at the clk_qtr edge offset clk_dsp
    edges after the first ADC word. Returns REWRITE_DAC_WORDS DAC words from the first non-zero one."""
    carriers = []
    for phase, gain_k, lag, code, gain in REWRITE_SETTINGS:
        carrier = model.Carrier()
        carrier.load(model.LOAD_EDGE, 0, 0)
        carrier.phase_offset = phase
        carrier.export_gain = gain_k
        carrier.export_lag = lag
        cancel_share(carrier, code)
        carrier.gain = gain
        carrier.mode = model.MODE_CLOSED
        carriers.append(carrier)
    system = model.System(carriers)
    system.cancel = True

    def adc(t):
        index = (t - CANCEL_START) // 2
        return adc_words[index] if 0 <= index < CANCEL_ADC_WORDS else 0

    system.adc_override = adc
    dac_words = []
    while len(dac_words) < REWRITE_DAC_WORDS:
        if system.t == CANCEL_START + offset + GATE_MODEL_EDGE:
            carriers[0].cancel_on = False
        system.edge()
        if dac_words or system.dac != 0:
            assert dac_words or system.t > CANCEL_START
            dac_words.append(model.to_unsigned(system.dac, 14))
    return dac_words


def turning_case(offset, adc_words):
    """One closed carrier with the cancellation on and a turning feedback NCO, the first ADC word
    offset edges after its LOAD edge. Returns the DAC words from the first non-zero one."""
    phase, gain_k, lag, code, gain = TURNING_SETTING
    carrier = model.Carrier()
    carrier.load(model.LOAD_EDGE, 0, TURNING_FCW_FB)
    carrier.phase_offset = phase
    carrier.export_gain = gain_k
    carrier.export_lag = lag
    cancel_share(carrier, code)
    carrier.gain = gain
    carrier.mode = model.MODE_CLOSED
    system = model.System([carrier])
    system.cancel = True
    start = model.LOAD_EDGE + offset

    def adc(t):
        index = (t - start) // 2
        return adc_words[index] if 0 <= index < TURNING_ADC_WORDS else 0

    system.adc_override = adc
    dac_words = []
    while len(dac_words) < TURNING_DAC_WORDS:
        system.edge()
        if dac_words or system.dac != 0:
            assert dac_words or system.t > start
            dac_words.append(model.to_unsigned(system.dac, 14))
    return dac_words


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    reference, ref_words, tx_words, dac_words = open_loop_case()
    write_words(os.path.join(args.out, "model_ref_in.hex"), [model.pack_iq(i, q) for i, q in reference], 8)
    write_words(os.path.join(args.out, "model_ref_interp.hex"), ref_words, 8)
    write_words(os.path.join(args.out, "model_tx_open.hex"), tx_words, 4)
    write_words(os.path.join(args.out, "model_dac_open.hex"), dac_words, 4)

    search_ref, search_fb, result, scores = search_case()
    estimate = model.gain_estimate(result, SEARCH_GAIN)

    search_words = {"model_search": (search_ref, search_fb, result, scores,
                                     [SEARCH_FCW_TX, 0, 0, 0, 0, 0], SEARCH_GAIN)}
    for name, (channels, trainee_index, kind) in PROJECTED_CASES.items():
        ref, fb, found, found_scores, setup = search_projected_case(channels, trainee_index, kind)
        search_words[f"model_search_{name}"] = (ref, fb, found, found_scores, setup, model.DEFAULT_GAIN)
    ref, fb, found, found_scores, saturated, setup = search_saturated_case()
    search_words["model_search_saturated"] = (ref, fb, found, found_scores, setup, model.DEFAULT_GAIN)
    for prefix, (ref, fb, found, found_scores, setup, gain) in search_words.items():
        found_estimate = model.gain_estimate(found, gain)
        write_words(os.path.join(args.out, f"{prefix}_ref.hex"), ref, 8)
        write_words(os.path.join(args.out, f"{prefix}_fb.hex"), fb, 8)
        write_words(os.path.join(args.out, f"{prefix}_lags.hex"), found_scores, 24)
        write_words(os.path.join(args.out, f"{prefix}_result.hex"), result_words(found), 8)
        write_words(os.path.join(args.out, f"{prefix}_gain.hex"), [gain, found_estimate], 3)
        write_words(os.path.join(args.out, f"{prefix}_setup.hex"), setup, 8)
        print(f"{prefix}: j* {found.lag:+d} theta {found.theta} valid {found.valid} kept {found.kept} "
              f"G {found.scaled_ref} K {found_estimate}")
    print(f"saturated search: largest R or b word {saturated} of 32767")

    envelope, _, envelope_ref, envelope_fb = model.envelope_case()
    write_words(os.path.join(args.out, "model_envelope_ref.hex"), [model.pack_iq(i, q) for i, q in envelope_ref], 8)
    write_words(os.path.join(args.out, "model_envelope_fb.hex"), [model.pack_iq(i, q) for i, q in envelope_fb], 8)
    write_words(os.path.join(args.out, "model_envelope_result.hex"), result_words(envelope), 8)

    for seed, (name, settings) in enumerate(CANCEL_CASES.items(), 29):
        cancel_adc, cancel_dac = cancel_case(settings, seed)
        write_words(os.path.join(args.out, f"model_{name}_adc.hex"), cancel_adc, 3)
        write_words(os.path.join(args.out, f"model_{name}_dac.hex"), cancel_dac, 4)

    saturate_adc = saturate_words(37)
    write_words(os.path.join(args.out, "model_saturate_adc.hex"), [model.to_unsigned(v, 12) for v in saturate_adc], 3)
    for name, phases in SATURATE_CASES.items():
        saturate_dac, saturated = saturate_case(phases, saturate_adc)
        write_words(os.path.join(args.out, f"model_{name}_dac.hex"), saturate_dac, 4)
        print(f"{name}: saturated decimator outputs by carrier (I high, I low, Q high, Q low) {saturated}")

    saturate_whole_dac, beyond, _ = saturate_whole_case(saturate_adc, SATURATE_WHOLE_SETTINGS)
    write_words(os.path.join(args.out, "model_saturate_whole_dac.hex"), saturate_whole_dac, 4)
    print(f"saturate_whole: whole residuals beyond the rails by carrier (I high, I low, Q high, Q low) {beyond}")
    assert beyond[0][3] > 0 and beyond[2][1] > 0

    saturate_sum_dac, _, outside = saturate_whole_case(saturate_adc, SATURATE_SUM_SETTINGS)
    write_words(os.path.join(args.out, "model_saturate_sum_dac.hex"), saturate_sum_dac, 4)
    print(f"saturate_sum: exports sums outside the 16-bit range (above, above with the low carry, below, "
          f"below with the low carry) {outside}")
    assert all(count > 0 for count in outside)

    rewrite_adc = cancel_words(list(CANCEL_CASES).index("cancel") + 29)
    rewrite_dac = []
    for offset in REWRITE_OFFSETS:
        rewrite_dac += cancel_rewrite_case(rewrite_adc, offset)
    write_words(os.path.join(args.out, "model_cancel_rewrite_dac.hex"), rewrite_dac, 4)

    gate_dac = []
    for offset in GATE_OFFSETS:
        gate_dac += cancel_gate_case(rewrite_adc, offset)
    write_words(os.path.join(args.out, "model_cancel_gate_dac.hex"), gate_dac, 4)

    generator = np.random.default_rng(31)
    turning_adc = [int(v) for v in generator.integers(-400, 401, TURNING_ADC_WORDS)]
    turning_adc[0] = 300
    turning_dac = []
    for offset in TURNING_OFFSETS:
        turning_dac += turning_case(offset, turning_adc)
    write_words(os.path.join(args.out, "model_cancel_turning_adc.hex"), [model.to_unsigned(v, 12) for v in turning_adc], 3)
    write_words(os.path.join(args.out, "model_cancel_turning_dac.hex"), turning_dac, 4)

    print(f"reference {len(reference)} samples, interpolated {len(ref_words)}, tx {len(tx_words)}, "
          f"dac {len(dac_words)}")
    print(f"search j* {result.lag:+d} theta {result.theta} valid {result.valid}, "
          f"envelope j* {envelope.lag:+d} theta {envelope.theta} valid {envelope.valid}")
    print(f"search G {result.scaled_ref} K {estimate}")


if __name__ == "__main__":
    main()
