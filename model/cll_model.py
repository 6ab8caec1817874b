#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

import numpy as np

import gen_tables

SINE = gen_tables.sine_table()
COEFFS = gen_tables.ref_coefficients()

LIMIT = 23170
INTEGRATOR_LIMIT = LIMIT * 256
PHASE_CIRCLE = 1 << 16
NCO_DEPTH = 4  # edges of the NCO clock from accumulator to sine and cosine
REFERENCE_DELAY = 3  # loop samples from the interpolator output to the loop's reference, reference export only
MODEL_LAG_MIN = 5  # the residual split's delay line reads L from 5 to 32 loop samples
MODEL_LAG_MAX = 32

MODE_IDLE = 0
MODE_OPEN = 1
MODE_CLOSED = 2
MODE_HOLD = 3

DEFAULT_GAIN = 256
DEFAULT_KP_SHIFT = 1
DEFAULT_KI_SHIFT = 2

LAG_FIRST = -32
LAG_COUNT = 64
TERM_FIRST = 32
TERM_LAST = 479
CAPTURE_WORDS = 512

CORDIC_ITERATIONS = 16
CORDIC_INPUT_SHIFT = 12
SCORE_SHIFT = 12
ENERGY_MIN_DEFAULT = 128  # TRAIN.energy_min, reference energy in units of 2^16
CORRELATION_SHIFT = 10  # rho_min^2 = 2^-10
CONTRAST_SHIFT = 2  # the best score must exceed four times the lowest
CORDIC_ANGLES = [int(round((1 << 20) * math.atan(2.0 ** -i) / (2 * math.pi)))
                 for i in range(CORDIC_ITERATIONS)]


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def clamp(value, limit):
    return -limit if value < -limit else limit if value > limit else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pack_iq(i_value, q_value):
    return (to_unsigned(i_value, 16) << 16) | to_unsigned(q_value, 16)


# NCO TABLE

def sine_cosine(phase):
    """Return (cos, sin) for a 16-bit phase through the quarter-wave table."""
    index = (phase >> 6) & 0x3FF
    quadrant = index >> 8
    r = index & 0xFF
    direct = SINE[r]
    mirror = SINE[255 - r]
    if quadrant == 0:
        return mirror, direct
    if quadrant == 1:
        return -direct, mirror
    if quadrant == 2:
        return -mirror, -direct
    return direct, -mirror


def decimate(line, component):
    """Half-band decimator output from the down-converter line, newest first."""
    taps = -line[0][component] + 9 * line[2][component] + 16 * line[3][component] + 9 * line[4][component] - line[6][component]
    return sat(rnd(taps, 5), 16)


def halfband_midpoint(older, first, second, newer):
    return rnd(9 * (first + second) - (older + newer), 4)


def interpolate_reference(stored, phase):
    row = COEFFS[phase]
    out_i = sum(row[k] * stored[k][0] for k in range(4))
    out_q = sum(row[k] * stored[k][1] for k in range(4))
    return sat(rnd(out_i, 17), 16), sat(rnd(out_q, 17), 16)


# CARRIER

class Carrier:
    """One carrier, register by register; edge() advances one clk_dsp edge."""

    def __init__(self, reference_delay=0):
        self.fcw_tx = 0
        self.fcw_fb = 0
        self.pending_tx = 0
        self.pending_fb = 0
        self.load_edge = None
        self.phase_offset = 0
        self.gain = DEFAULT_GAIN
        self.kp_shift = DEFAULT_KP_SHIFT
        self.ki_shift = DEFAULT_KI_SHIFT
        self.mode = MODE_IDLE
        self.last_mode = MODE_IDLE
        self.limited = False
        self.frozen = False

        # feedback path
        self.fb_port = 0
        self.acc_fb = 0
        self.cs_fb = (0, 0)
        self.cs_fb_line = [(0, 0)] * (NCO_DEPTH - 1)
        self.downconv = (0, 0)
        self.decim_line = [(0, 0)] * 7
        self.decim = (0, 0)

        # reference path
        self.ref_port = (False, (0, 0))
        self.stored = [(0, 0)] * 4
        self.ref_phase = 15
        self.interp = (0, 0)
        self.ref_delay = [(0, 0)] * max(reference_delay - 1, 0)
        self.ref = (0, 0)
        self.sum_clip_port = False

        # neighbour cancellation
        self.cancel_products = (0, 0)
        self.cancel_out = 0
        self.export_output = False  # candidate: export the loop output u, delayed and scaled, not the reference
        self.export_lag = 16  # loop samples from u to the feedback that carries it
        self.export_gain = 128  # forward gain K in units of 1/1024
        self.residual_weight = None  # residual split: share of the residual in units of 1/256
        self.residual_enable = True
        self.cancel_on = True  # CANCEL[2] of a carrier in the residual split; clear, it exports zero and takes the whole residual
        self.residual_filter = None  # shift of the one-pole low-pass on the residual, None for none
        self.residual_state = [0, 0]
        self.own_line = [(0, 0)] * 3
        self.trace_air = []
        self.neighbour = [0, 0]
        self.neighbour_term = [0, 0]
        self.neighbour_line = [(0, 0)]  # N of the loop sample before, for the residual split
        self.neighbour_held = False  # a carrier with the cancellation off beside the residual split takes N from the hold too
        self.decimated_line = (0, 0)  # D of the loop sample before, aligned with N
        self.export_on = False  # gate of both halves of the export, taken with its I words
        self.cs_hold = [(0, 0), (0, 0)]

        # loop filter and transmit path
        self.u = (0, 0)
        self.integ = [0, 0]
        self.u_line = [(0, 0)] * 4
        self.stage1 = (0, 0)
        self.stage1_line = [(0, 0)] * 4
        self.stage2 = (0, 0)
        self.acc_tx = 0
        self.cs_tx = (0, 0)
        self.cs_tx_line = [(0, 0)] * (NCO_DEPTH - 1)
        self.products = (0, 0, 0, 0)
        self.tx_result = (0, 0)
        self.tx_port = 0
        self.txq_port = 0

        # traces at clk_qtr edges
        self.trace_interp = []
        self.trace_ref = []
        self.trace_fb = []
        self.trace_neighbour = []
        self.trace_u = []
        self.projection_on = True  # False only in the self-test, for release 1.2's search

    def load(self, edge, fcw_tx, fcw_fb):
        self.pending_tx = fcw_tx & 0xFFFFFFFF
        self.pending_fb = fcw_fb & 0xFFFFFFFF
        self.load_edge = edge

    def loop_filter(self, component, ref, fb, closing):
        """Return (u, integrator, clamped) for one of I and Q."""
        error = ref - fb
        scaled = rnd(error * self.gain, 8)
        proportional = rnd(scaled, self.kp_shift)
        integ = self.integ[component]
        previous_u = self.u[component]

        if self.mode == MODE_IDLE:
            return 0, 0, False
        if self.mode == MODE_HOLD:
            return previous_u, integ, False
        if self.mode == MODE_OPEN:
            raw = rnd(ref * self.gain, 8)
            return clamp(raw, LIMIT), 0, abs(raw) > LIMIT
        if closing:
            preload = clamp((previous_u - proportional) * 256, INTEGRATOR_LIMIT)
            return previous_u, preload, False

        raw = proportional + rnd(integ, 8)
        if self.ki_shift <= 8:
            step = scaled << (8 - self.ki_shift)
        else:
            step = rnd(scaled, self.ki_shift - 8)
        if not self.sum_clip_port:
            integ = clamp(integ + step, INTEGRATOR_LIMIT)
        return clamp(raw, LIMIT), integ, abs(raw) > LIMIT

    def cancel_edge(self, t, cancel_in):
        """Shared rotation pair: forward I, forward Q, back I, back Q on beats 3, 0, 1, 2."""
        beat = t % 4
        first, second = self.cancel_products
        result = sat(rnd(first + second, 15), 16)
        if self.export_output:
            exporting = self.cancel_on and (self.residual_weight is None or self.mode != MODE_OPEN)
            lag = min(max(self.export_lag, MODEL_LAG_MIN), MODEL_LAG_MAX)
            lagged = self.trace_u[-(lag - 3)] if len(self.trace_u) >= lag - 3 else (0, 0)
            ref_i, ref_q = (rnd(lagged[0] * self.export_gain, 10), rnd(lagged[1] * self.export_gain, 10))
        else:
            exporting = self.mode == MODE_CLOSED
            ref_i, ref_q = self.interp
        other_i, other_q = self.neighbour
        if beat == 3:
            self.export_on = exporting
            self.neighbour_term[1] = result
            self.neighbour[1] = cancel_in
            cos_value, sin_value = self.cs_fb
            self.cancel_products = (ref_i * cos_value, -(ref_q * sin_value))
        elif beat == 0:
            self.cancel_out = result if self.export_on else 0
            cos_value, sin_value = self.cs_fb
            self.cancel_products = (ref_q * cos_value, ref_i * sin_value)
            self.cs_hold = [self.cs_fb, self.cs_hold[0]]
            self.own_line = [(ref_i, ref_q)] + self.own_line[:2]
        elif beat == 1:
            self.cancel_out = result if self.export_on else 0
            cos_value, sin_value = self.cs_hold[1]
            self.cancel_products = (other_i * cos_value, other_q * sin_value)
        else:
            self.neighbour_term[0] = result
            self.neighbour[0] = cancel_in
            cos_value, sin_value = self.cs_hold[1]
            self.cancel_products = (other_q * cos_value, -(other_i * sin_value))

    def residual_split(self, d, term):
        """Own model plus a share of the residual R = fb - sum of all exports, rotated back."""
        own = self.own_line[2]
        weight = self.residual_weight if self.residual_enable else 0
        fb = []
        air = []
        current = tuple(decimate(d, c) for c in range(2))
        previous, self.decimated_line = self.decimated_line, current
        for c in range(2):
            residual = previous[c] - term[c]
            air.append(sat(own[c] + residual, 16))
            shared = residual

            # The low-pass output is taken from its register, so the filter adds no adder to the feedback path.
            if self.residual_filter is not None:
                shared = rnd(self.residual_state[c], 8)
                if self.cancel_on:
                    self.residual_state[c] += ((residual << 8) - self.residual_state[c]) >> self.residual_filter

            # An open carrier exports nothing and has no trained model, so it takes the whole residual,
            # with the decimator's sample of the same loop sample as N.
            if self.mode == MODE_OPEN:
                fb.append(sat(residual, 16))
            elif not self.cancel_on:
                fb.append(sat(current[c] - term[c], 16))
            else:
                fb.append(sat(own[c] + rnd(shared * weight, 8), 16))
        self.trace_air.append(tuple(air))
        return tuple(fb)

    def edge(self, t, fb_in, ref_valid_in, ref_in, sum_clip_in, cancel_in=0):
        half = t % 2 == 0
        quarter = t % 4 == 0
        loading = quarter and t == self.load_edge

        self.cancel_edge(t, cancel_in)

        # UP-CONVERTER AND TRANSMIT NCO (clk_dsp)
        self.tx_port, self.txq_port = self.tx_result
        prod_ic, prod_qs, prod_is, prod_qc = self.products
        self.tx_result = (sat(rnd(prod_ic - prod_qs, 15), 16), sat(rnd(prod_is + prod_qc, 15), 16))
        cos_tx, sin_tx = self.cs_tx
        y_i, y_q = self.stage2
        self.products = (y_i * cos_tx, y_q * sin_tx, y_i * sin_tx, y_q * cos_tx)
        self.cs_tx = self.cs_tx_line[-1]
        self.cs_tx_line = [sine_cosine(self.acc_tx >> 16)] + self.cs_tx_line[:-1]
        if loading:
            self.fcw_tx = self.pending_tx
            self.acc_tx = 0
        else:
            self.acc_tx = (self.acc_tx + self.fcw_tx) & 0xFFFFFFFF

        # INTERPOLATOR STAGE 2 (clk_dsp)
        line = self.stage1_line
        if half:
            self.stage2 = line[1]
        else:
            self.stage2 = tuple(halfband_midpoint(line[3][c], line[2][c], line[1][c], line[0][c])
                                for c in range(2))

        # INTERPOLATOR STAGE 1 (clk_half)
        if half:
            line = self.u_line
            if quarter:
                self.stage1 = line[1]
            else:
                self.stage1 = tuple(halfband_midpoint(line[3][c], line[2][c], line[1][c], line[0][c])
                                    for c in range(2))
            self.stage1_line = [self.stage1] + self.stage1_line[:3]

        # LOOP FILTER, REFERENCE INTERPOLATOR, DECIMATOR (clk_qtr)
        if quarter:
            closing = self.mode == MODE_CLOSED and self.last_mode != MODE_CLOSED
            u_i, integ_i, limit_i = self.loop_filter(0, self.ref[0], self.decim[0], closing)
            u_q, integ_q, limit_q = self.loop_filter(1, self.ref[1], self.decim[1], closing)
            if self.mode == MODE_CLOSED and self.sum_clip_port:
                self.frozen = True
            self.limited = self.limited or limit_i or limit_q
            self.u = (u_i, u_q)
            self.integ = [integ_i, integ_q]
            self.last_mode = self.mode
            self.u_line = [self.u] + self.u_line[:3]
            self.trace_u.append(self.u)

            if self.ref_delay:
                self.ref = self.ref_delay[-1]
                self.ref_delay = [self.interp] + self.ref_delay[:-1]
            self.interp = interpolate_reference(self.stored, self.ref_phase)
            if not self.ref_delay:
                self.ref = self.interp
            valid, sample = self.ref_port
            if valid:
                self.stored = [sample] + self.stored[:3]
                self.ref_phase = 0
            else:
                self.ref_phase = min(self.ref_phase + 1, 15)
            self.ref_port = (ref_valid_in, ref_in)

            d = self.decim_line
            term = self.neighbour_term
            if self.residual_weight is not None or self.neighbour_held:
                # The back rotation's result reaches the residual through its clk_qtr hold,
                # one loop sample after its own.
                term, self.neighbour_line = self.neighbour_line[0], [tuple(term)]
            if self.residual_weight is None:
                current = tuple(decimate(d, c) for c in range(2))
                previous, self.decimated_line = self.decimated_line, current
                sample = previous if self.mode == MODE_OPEN else current
                self.decim = tuple(sat(sample[c] - term[c], 16) for c in range(2))
            else:
                self.decim = self.residual_split(d, term)
            self.trace_neighbour.append(tuple(term))
            self.sum_clip_port = sum_clip_in
            self.trace_interp.append(self.interp)
            self.trace_ref.append(self.ref)
            self.trace_fb.append(self.decim)

        # DOWN-CONVERTER AND FEEDBACK NCO (clk_half)
        if half:
            cos_fb, sin_fb = self.cs_fb
            self.downconv = (rnd(self.fb_port * cos_fb, 11), rnd(-(self.fb_port * sin_fb), 11))
            self.decim_line = [self.downconv] + self.decim_line[:6]
            self.cs_fb = self.cs_fb_line[-1]
            self.cs_fb_line = [sine_cosine(((self.acc_fb >> 16) + self.phase_offset) & 0xFFFF)] + self.cs_fb_line[:-1]
            if loading:
                self.fcw_fb = self.pending_fb
                self.acc_fb = 0
            else:
                self.acc_fb = (self.acc_fb + self.fcw_fb) & 0xFFFFFFFF
            self.fb_port = fb_in


# TOP: SUMMER, ADC REGISTER, PLANT

class Plant:
    """DAC to ADC: integer delay in clk_dsp cycles, amplitude gain, rotation, 12-bit ADC."""

    def __init__(self, delay=7, gain=0.25, rotation=0.0):
        self.delay = delay
        self.gain = gain
        self.rotation = rotation

    def adc(self, dac_history, dacq_history, t):
        source = t - self.delay
        if source < 0:
            return 0
        analog = self.gain * (dac_history[source] * math.cos(self.rotation)
                              - dacq_history[source] * math.sin(self.rotation))
        return sat(int(math.floor(analog + 0.5)), 12)


class CompressingPlant(Plant):
    """Rapp model with p = 2 on the composite envelope ahead of the nominal plant."""

    def __init__(self, asat, delay=7, gain=0.25, rotation=0.0):
        super().__init__(delay, gain, rotation)
        self.asat = asat

    def adc(self, dac_history, dacq_history, t):
        source = t - self.delay
        if source < 0:
            return 0
        i_value = dac_history[source]
        q_value = dacq_history[source]
        factor = (1 + (math.hypot(i_value, q_value) / self.asat) ** 4) ** -0.25
        analog = factor * self.gain * (i_value * math.cos(self.rotation) - q_value * math.sin(self.rotation))
        return sat(int(math.floor(analog + 0.5)), 12)


class System:
    def __init__(self, carriers, plant=None):
        self.carriers = carriers
        self.plant = plant
        self.adc_reg = 0
        self.pair = (0, 0)
        self.pairq = (0, 0)
        self.dac = 0
        self.dacq = 0
        self.clip = False
        self.clip_seen = False
        self.sum_clip = False
        self.dac_history = []
        self.dacq_history = []
        self.adc_history = []
        self.adc_override = None
        self.t = 0
        self.references = [None] * len(carriers)
        self.cancel = False
        self.others = [0] * len(carriers)
        self.others_clipped = 0

    def set_reference(self, carrier, samples, first_edge, period=64):
        self.references[carrier] = (samples, first_edge, period)

    def reference_input(self, carrier, t):
        entry = self.references[carrier]
        if entry is None or t % 4:
            return False, (0, 0)
        samples, first_edge, period = entry
        offset = t - first_edge
        if offset < 0 or offset % period:
            return False, (0, 0)
        index = offset // period
        if index < len(samples):
            return True, samples[index]
        return True, (0, 0)

    def edge(self):
        t = self.t
        tx = [c.tx_port for c in self.carriers] + [0] * (4 - len(self.carriers))
        txq = [c.txq_port for c in self.carriers] + [0] * (4 - len(self.carriers))

        # DAC REGISTER AND PAIR SUMS
        total = rnd(self.pair[0] + self.pair[1], 4)
        self.dac = sat(total, 14)
        self.clip = self.dac != total
        self.dacq = sat(rnd(self.pairq[0] + self.pairq[1], 4), 14)
        self.pair = (tx[0] + tx[1], tx[2] + tx[3])
        self.pairq = (txq[0] + txq[1], txq[2] + txq[3])

        # CANCELLATION SUMS
        exports = [c.cancel_out for c in self.carriers]
        split = any(c.residual_weight is not None for c in self.carriers)
        others = []
        for index in range(len(self.carriers)):
            total = sum(exports) - (0 if split else exports[index])
            others.append(sat(total, 16) if self.cancel else 0)
            self.others_clipped += sat(total, 16) != total

        # RESIDUAL ENABLE
        if split and t % 4 == 0:
            enable = all(c.mode != MODE_OPEN for c in self.carriers)
            for carrier in self.carriers:
                carrier.residual_enable = enable
                carrier.neighbour_held = True

        # CARRIERS
        for index, carrier in enumerate(self.carriers):
            valid, sample = self.reference_input(index, t)
            carrier.edge(t, self.adc_reg, valid, sample, self.sum_clip, self.others[index])
        self.others = others

        # CLIP STRETCH
        self.clip_seen = self.clip_seen or self.clip
        if t % 4 == 0:
            self.sum_clip = self.clip_seen
            self.clip_seen = False

        self.dac_history.append(self.dac)
        self.dacq_history.append(self.dacq)

        # ADC REGISTER
        if t % 2 == 0:
            if self.adc_override is not None:
                self.adc_reg = self.adc_override(t)
            elif self.plant is not None:
                self.adc_reg = self.plant.adc(self.dac_history, self.dacq_history, t)
            else:
                self.adc_reg = 0
            self.adc_history.append(self.adc_reg)
        self.t += 1

    def run(self, edges):
        for _ in range(edges):
            self.edge()


# SEARCH AND CORDIC

def search_lag(ref_words, fb_words, lag, first=TERM_FIRST):
    """Return (re, im, feedback energy) of one lag over the 448-term window, or from term first on."""
    acc_re = 0
    acc_im = 0
    energy = 0
    for n in range(first, TERM_LAST + 1):
        r_i, r_q = ref_words[n]
        f_i, f_q = fb_words[n + lag]
        acc_re += r_i * f_i + r_q * f_q
        acc_im += r_q * f_i - r_i * f_q
        energy += f_i * f_i + f_q * f_q
    return acc_re, acc_im, energy


def reference_energy(ref_words, first=TERM_FIRST):
    return sum(i * i + q * q for i, q in ref_words[first:TERM_LAST + 1])


def score_terms(acc_re, acc_im, energy):
    """Squared score S(j) on the CORDIC's scaled inputs and the truncated energy F(j)."""
    x = acc_re >> SCORE_SHIFT
    y = (-acc_im) >> SCORE_SHIFT
    return x * x + y * y, energy >> SCORE_SHIFT


def cordic(acc_re, acc_im):
    """Vectoring CORDIC on conj(acc): returns (theta, magnitude)."""
    x = acc_re >> CORDIC_INPUT_SHIFT
    y = (-acc_im) >> CORDIC_INPUT_SHIFT
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 19
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    theta = rnd(z, 4) & 0xFFFF
    return theta, x


# NEIGHBOUR PROJECTION
# One tone for each other carrier, at its offset from the trainee's FCW_TX, on 16 phases of
# amplitude 8192, centred on the window (datapath chapter, Neighbour projection).
PROJECTION_PHASES = 16
PROJECTION_TONES = {16: ((8192, 0), (7568, 3136), (5792, 5792), (3136, 7568)), 8: ((8192, 0), (5792, 5792))}
PROJECTION_DIAGONAL = 28672  # 448 * 1024 >> 4, each tone's energy over the window
PROJECTION_RECIPROCAL = 18725  # 2^29 / 28672
PROJECTION_PIVOT_MIN = 2049  # a smaller pivot drops its tone
PROJECTION_SCALE = 20  # R and F are the window sums >> 20
NARROWBAND_SHIFT = 6  # (P << 6) >= E_raw: the tones' single fits take 4/7 of the window's energy


def projection_increment(fcw_other, fcw_trainee):
    """Tone phase step per capture word in units of 2^-16 turn: the difference of the FCW_TX fields
    [29:14], which is (FCW_TX difference * 4) >> 16 but for the borrow of the bits below."""
    return (((fcw_other >> 14) - (fcw_trainee >> 14)) & 0xFFFF)


def projection_index(increment, n):
    """Phase index of window word n, increment * (n - 255.5) rounded to PROJECTION_PHASES phases."""
    phase = (increment * (2 * n - (TERM_FIRST + TERM_LAST))) & 0x1FFFF
    bits = PROJECTION_PHASES.bit_length() - 1
    return ((phase + (1 << (16 - bits))) >> (17 - bits)) & (PROJECTION_PHASES - 1)


def quarter_turns(c, s, quadrant):
    for _ in range(quadrant):
        c, s = -s, c
    return c, s


def projection_tone(increment, n):
    if increment is None:
        return 0, 0
    steps = PROJECTION_PHASES // 4
    quadrant, step = divmod(projection_index(increment, n), steps)
    return quarter_turns(*PROJECTION_TONES[PROJECTION_PHASES][step], quadrant)


def projection_sum(tone_increment, words, offset):
    """(re, im) of sum over the window of words[n + offset] * conj(tone[n])."""
    re = 0
    im = 0
    for n in range(TERM_FIRST, TERM_LAST + 1):
        t_i, t_q = projection_tone(tone_increment, n)
        w_i, w_q = words[n + offset]
        re += w_i * t_i + w_q * t_q
        im += w_q * t_i - w_i * t_q
    return re, im


def projection_pair(first, second):
    """Gram entry of two tones from their phase difference, in the units of the diagonal."""
    if first is None or second is None:
        return 0
    cosines = [int(round(1024 * math.cos(2 * math.pi * m / PROJECTION_PHASES))) for m in range(PROJECTION_PHASES)]
    total = sum(cosines[(projection_index(first, n) - projection_index(second, n)) % PROJECTION_PHASES]
                for n in range(TERM_FIRST, TERM_LAST + 1))
    return total >> 4


def projection_reciprocal(pivot):
    return 0 if pivot < PROJECTION_PIVOT_MIN else (1 << 26) // pivot


def projection_solve(r, g01, g02, g12):
    """Solves G b = R for the three tones by LDL with the diagonal PROJECTION_DIAGONAL, step for step
    as the correlation trees do it: 16-bit operands, every product floored on its own, a result
    saturated once. r holds three complex R words. Returns b."""
    diagonal = PROJECTION_DIAGONAL
    l1 = sat((g01 * PROJECTION_RECIPROCAL) >> 14, 16)
    l2 = sat((g02 * PROJECTION_RECIPROCAL) >> 14, 16)
    r2 = projection_reciprocal(diagonal - ((l1 * g01) >> 15))
    e = sat(g12 - ((l2 * g01) >> 15), 16)
    l3 = sat((e * r2) >> 13, 16)  # Q13, as it can pass 1
    r3 = projection_reciprocal(diagonal - ((l2 * g02) >> 15) - ((l3 * e) >> 13))
    w = [list(r[0]), [0, 0], [0, 0]]
    for c in range(2):
        w[1][c] = sat(r[1][c] - ((l1 * w[0][c]) >> 15), 16)
        w[2][c] = sat(r[2][c] - ((l2 * w[0][c]) >> 15) - ((l3 * w[1][c]) >> 13), 16)
    v = [[sat((w[0][c] * PROJECTION_RECIPROCAL) >> 14, 16) for c in range(2)],
         [sat((w[1][c] * r2) >> 11, 16) for c in range(2)],
         [sat((w[2][c] * r3) >> 11, 16) for c in range(2)]]
    b = [[0, 0], [0, 0], list(v[2])]
    for c in range(2):
        b[1][c] = sat(v[1][c] - ((l3 * b[2][c]) >> 13), 16)
        b[0][c] = sat(v[0][c] - ((l1 * b[1][c]) >> 15) - ((l2 * b[2][c]) >> 15), 16)
    return b


def narrowband_reference(ref_words, r):
    """A reference that the tones' single fits nearly span: each tone alone takes |R|^2 * 256 / 7
    of the window's energy. The search then drops every tone, as the projection would leave it
    little more than noise to correlate."""
    power = sum(re * re + im * im for re, im in r)
    return (power << NARROWBAND_SHIFT) >= reference_energy(ref_words)


def projected_reference(ref_words, increments, b, margin=0):
    """The window's reference words less the tones' share: T is the sum over the tones of b * tone
    >> 15, the real part floored as it is and the imaginary part as its negation (the trees return
    the negated imaginary sum), then saturated. margin extends the words taken on both sides of the
    window, as the write-back reads one word more at each end for its low-pass; word 31 takes the
    tones of word 32."""
    words = list(ref_words)
    for n in range(TERM_FIRST - margin, TERM_LAST + margin + 1):
        real = 0
        negated = 0
        for tone, weight in zip(increments, b):
            if tone is None:
                continue
            c, s = projection_tone(tone, max(n, TERM_FIRST))
            real += weight[0] * c - weight[1] * s
            negated -= weight[0] * s + weight[1] * c
        words[n] = (sat(ref_words[n][0] - (real >> 15), 16), sat(ref_words[n][1] + (negated >> 15), 16))
    return words


# SEARCH LOW-PASS
# On the lowest and highest channels the down-converter's mixing image reaches the capture near
# 12.8 MHz only 19.5 dB down, stronger than an open carrier's own feedback, and the window's edges
# leak it into every lag's sum. The search takes both streams through [1, 0, 1]/2, which has its
# zero at 10.8 MHz, is 11 dB down at 12.8 MHz and passes 1 MHz at -0.09 dB: the write-back filters
# the projected reference and the lag periods filter the feedback, so at the trained lag both meet
# the same filter and K keeps its scale.
def lowpass_word(words, n):
    """rnd(w[n - 1] + w[n + 1], 1), I and Q alike; it never needs saturating."""
    return tuple(rnd(words[n - 1][c] + words[n + 1][c], 1) for c in range(2))


def reference_lowpass(projected_words):
    """Window words 32 to 479 filtered from the projected words 31 to 480, as written back."""
    words = list(projected_words)
    for n in range(TERM_FIRST, TERM_LAST + 1):
        words[n] = lowpass_word(projected_words, n)
    return words


def feedback_lowpass(fb_words):
    """Feedback words 1 to 510 filtered. Word 0 lacks a neighbour and reads as zero, which drops the
    first term of lag -32; word 511 is only ever a neighbour."""
    words = [(0, 0)] * len(fb_words)
    for n in range(1, len(fb_words) - 1):
        words[n] = lowpass_word(fb_words, n)
    return words


class SearchResult:
    def __init__(self, lag, theta, valid, scaled_ref, lags, kept=False, best=None, projection=None):
        self.lag = lag
        self.theta = theta
        self.valid = valid
        self.scaled_ref = scaled_ref
        self.lags = lags  # per lag: (re, im, energy, theta, magnitude, S, F)
        self.kept = kept  # no distinct peak: j* = 0 and theta of lag 0
        self.best = lag if best is None else best
        self.projection = projection  # (R, pairs, b), or None


def projection_increments(carriers, trainee):
    """Tone steps of the other carriers, in carrier order, for the trainee's search. CANCEL[2] of the
    trainee at the search's start selects the projection, and each other carrier with CANCEL[2] set
    gets a tone; a carrier outside the residual split stands for CANCEL = 0."""
    def cancelling(carrier):
        return carrier.residual_weight is not None and carrier.cancel_on

    on = cancelling(trainee) and trainee.projection_on
    steps = [projection_increment(other.fcw_tx, trainee.fcw_tx) if on and cancelling(other) else None
             for other in carriers if other is not trainee]
    return (steps + [None] * 3)[:3]


def search(ref_words, fb_words, energy_min=ENERGY_MIN_DEFAULT, increments=None, narrowband_drop=True, lowpass=True):
    """Lag choice by S(j)/F(j) through cross-multiplication, and the validity test. increments holds
    the tone step of the three other carriers (None for a carrier whose CANCEL[2] is clear). With any
    tone the window's reference words are taken less their share of the tones (the neighbour
    projection), as the search writes them back before its lag periods. A narrowband reference
    within the tones' reach keeps its words (b = 0) unless narrowband_drop is cleared. Both streams
    pass the search's low-pass unless lowpass is cleared, which gives release 1.4's search."""
    tones = list(increments) if increments is not None else [None, None, None]
    projection = None
    correlated_ref = ref_words
    if any(tone is not None for tone in tones):
        r = [tuple(sat(v >> PROJECTION_SCALE, 16) for v in projection_sum(t, ref_words, 0)) for t in tones]
        g01 = projection_pair(tones[0], tones[1])
        g12 = projection_pair(tones[1], tones[2])
        g02 = projection_pair(tones[2], tones[0])
        b = projection_solve(r, g01, g02, g12)
        if narrowband_drop and narrowband_reference(ref_words, r):
            b = [[0, 0], [0, 0], [0, 0]]
        correlated_ref = projected_reference(ref_words, tones, b, margin=1 if lowpass else 0)
        projection = (r, (g01, g02, g12), b)
    correlated_fb = fb_words
    if lowpass:
        correlated_ref = reference_lowpass(correlated_ref)
        correlated_fb = feedback_lowpass(fb_words)
    lags = []
    best = None
    low = None
    for lag in range(LAG_FIRST, LAG_FIRST + LAG_COUNT):
        acc_re, acc_im, energy = search_lag(correlated_ref, correlated_fb, lag)
        theta, magnitude = cordic(acc_re, acc_im)
        square, scaled = score_terms(acc_re, acc_im, energy)
        lags.append((acc_re, acc_im, energy, theta, magnitude, square, scaled))
        if scaled == 0:
            continue
        if best is None:
            best = lag
            low = lag
            continue
        best_square, best_scaled = lags[best - LAG_FIRST][5:7]
        low_square, low_scaled = lags[low - LAG_FIRST][5:7]
        if square * best_scaled > best_square * scaled:
            best = lag
        elif square * low_scaled < low_square * scaled:
            low = lag
    energy_ref = reference_energy(correlated_ref)
    scaled_ref = energy_ref >> SCORE_SHIFT
    if best is None:
        return SearchResult(LAG_FIRST, 0, False, scaled_ref, lags, projection=projection)
    best_square, best_scaled = lags[best - LAG_FIRST][5:7]
    low_square, low_scaled = lags[low - LAG_FIRST][5:7]
    valid = (energy_ref >> 16) >= energy_min and (best_square << CORRELATION_SHIFT) >= scaled_ref * best_scaled
    if (best_square >> CONTRAST_SHIFT) * low_scaled > low_square * best_scaled:
        return SearchResult(best, lags[best - LAG_FIRST][3], valid, scaled_ref, lags, projection=projection)
    return SearchResult(0, lags[-LAG_FIRST][3], valid, scaled_ref, lags, kept=True, best=best, projection=projection)


INVERSE_CORDIC_GAIN = 39797  # 2^16 / 1.64676
MODEL_GAIN_MAX = 1023


def gain_estimate(result, gain):
    """K in units of 1/1024 from the best lag's CORDIC magnitude, G and GAIN, as the sequencer writes it."""
    # Without a lag that has energy no best lag is taken, and the magnitude stays 0.
    found = any(lag[6] > 0 for lag in result.lags)
    magnitude = result.lags[result.best - LAG_FIRST][4] if found else 0
    divisor = result.scaled_ref * gain
    if divisor == 0:
        return MODEL_GAIN_MAX
    return min((4 * INVERSE_CORDIC_GAIN * magnitude) // divisor, MODEL_GAIN_MAX)


def normalized_correlation(result):
    square, scaled = result.lags[result.best - LAG_FIRST][5:7]
    return math.sqrt(square / max(result.scaled_ref * scaled, 1))


def score_contrast(result):
    """Best normalized score over the lowest, for the printout only."""
    scores = [lag[5] / lag[6] for lag in result.lags if lag[6] > 0]
    return max(scores) / max(min(scores), 1e-30) if scores else 0.0


def search_by_magnitude(ref_words, fb_words):
    """The unnormalized choice that the normalized score replaces, for comparison only."""
    magnitudes = [abs(complex(*search_lag(ref_words, fb_words, lag)[:2]))
                  for lag in range(LAG_FIRST, LAG_FIRST + LAG_COUNT)]
    return LAG_FIRST + magnitudes.index(max(magnitudes))


# STIMULUS

def training_reference(count, amplitude, seed):
    """Pseudo-random complex samples over the whole 2.7 MS/s band."""
    generator = np.random.default_rng(seed)
    values = generator.integers(-amplitude, amplitude + 1, size=(count, 2))
    return [(int(i), int(q)) for i, q in values]


def tone_reference(count, amplitude, frequency, phase=0.0):
    samples = []
    for m in range(count):
        angle = 2 * math.pi * frequency * m / 2.7e6 + phase
        samples.append((int(round(amplitude * math.cos(angle))), int(round(amplitude * math.sin(angle)))))
    return samples


def channel_fcw(offset_hz):
    """Transmit word for an IF of 21.6 MHz plus an offset, at 172.8 MHz."""
    return int(round((21.6e6 + offset_hz) / 172.8e6 * 2 ** 32)) & 0xFFFFFFFF


# SCENARIOS

FIRST_REFERENCE_EDGE = 64
LOAD_EDGE = 32


def new_system(plant, fcw_tx, gain=DEFAULT_GAIN):
    carrier = Carrier()
    carrier.load(LOAD_EDGE, fcw_tx, 2 * fcw_tx)
    carrier.gain = gain
    system = System([carrier], plant)
    return system, carrier


def expected_rotation(plant, fcw_tx, phase_offset):
    """Residual baseband rotation of the open loop in PHASE units."""
    plant_units = plant.rotation / (2 * math.pi) * PHASE_CIRCLE
    nco_units = fcw_tx * (plant.delay + 2 * NCO_DEPTH - 5) / 2 ** 16
    return (plant_units - nco_units - phase_offset) % PHASE_CIRCLE


def phase_error(measured, expected):
    difference = (measured - expected) % PHASE_CIRCLE
    return difference - PHASE_CIRCLE if difference >= PHASE_CIRCLE / 2 else difference


def capture(carrier, start, lag):
    # The open carrier's feedback runs one loop sample behind the decimator output, which the
    # capture's lag counts.
    ref_words = carrier.trace_ref[start:start + CAPTURE_WORDS]
    fb_words = carrier.trace_fb[start + lag + 1:start + lag + 1 + CAPTURE_WORDS]
    return ref_words, fb_words


def open_loop_training(plant, fcw_tx, phase0, lag0, reference, gain=1023, settle=64):
    """Open the loop, capture, search; returns (system, carrier, search result, capture words)."""
    system, carrier = new_system(plant, fcw_tx, gain)
    carrier.phase_offset = phase0
    carrier.mode = MODE_OPEN
    system.set_reference(0, reference, FIRST_REFERENCE_EDGE)
    start = (FIRST_REFERENCE_EDGE + 64 * 8) // 4 + settle
    edges = 4 * (start + lag0 + CAPTURE_WORDS + 2)
    system.run(edges)
    ref_words, fb_words = capture(carrier, start, lag0)
    result = search(ref_words, fb_words)
    return system, carrier, result, ref_words, fb_words


def closed_loop(plant, fcw_tx, reference, samples, phase_offset, gain=DEFAULT_GAIN,
                kp_shift=DEFAULT_KP_SHIFT, ki_shift=DEFAULT_KI_SHIFT, open_samples=200):
    """Open loop for a while, then close it; returns the carrier's traces from the close."""
    system, carrier = new_system(plant, fcw_tx, gain)
    carrier.phase_offset = phase_offset
    carrier.kp_shift = kp_shift
    carrier.ki_shift = ki_shift
    carrier.mode = MODE_OPEN
    system.set_reference(0, reference, FIRST_REFERENCE_EDGE)
    system.run(4 * open_samples)
    carrier.mode = MODE_CLOSED
    close_index = len(carrier.trace_u)
    system.run(4 * samples)
    return carrier, close_index


def settle_metrics(carrier, close_index, window=256):
    """Error power over the last window relative to the reference, and the output step at closing."""
    ref = np.array(carrier.trace_ref[-window:], dtype=float)
    fb = np.array(carrier.trace_fb[-window:], dtype=float)
    u = np.array(carrier.trace_u, dtype=float)
    error = ref - fb
    relative = math.sqrt(np.mean(np.sum(error ** 2, axis=1)) / max(np.mean(np.sum(ref ** 2, axis=1)), 1.0))
    step = np.max(np.abs(u[close_index] - u[close_index - 1]))
    following = np.max(np.abs(np.diff(u[close_index:close_index + 16], axis=0)))
    return relative, step, following


def latency(phase_offset):
    """ADC impulse to DAC peak in clk_dsp cycles, for an ADC edge at 4k + phase_offset."""
    carrier = Carrier()
    carrier.load(LOAD_EDGE, 0, 0)
    carrier.mode = MODE_CLOSED
    carrier.kp_shift = 0
    carrier.ki_shift = 15
    system = System([carrier])
    impulse_edge = 400 + phase_offset
    system.adc_override = lambda t: 1024 if t == impulse_edge else 0
    system.run(impulse_edge + 120)
    response = [abs(v) for v in system.dac_history[impulse_edge:]]
    return response.index(max(response))


# CHECKS

class Checker:
    def __init__(self):
        self.failures = 0
        self.misses = 0

    def report(self, condition, text):
        print(("MEETS " if condition else "MISSES ") + text)
        self.misses += not condition

    def expect(self, condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            self.failures += 1


def parse_case_table(path, value_pattern):
    text = open(path).read()
    return [int(v) for v in re.findall(value_pattern, text)]


def check_tables(checker, root):
    sine_rtl = parse_case_table(os.path.join(root, "rtl", "cll_sine_rom.sv"), r"magnitude = 15'd(\d+);")
    checker.expect(sine_rtl == SINE, "cll_sine_rom.sv holds the 256 table entries of the model")

    coeff_rtl = [int(v.replace("'sd", "").replace("18", "", 1)) for v in
                 re.findall(r"coeff\d = (-?18'sd\d+);", open(os.path.join(root, "rtl", "cll_ref_coeffs.sv")).read())]
    flat = [c for row in COEFFS for c in row]
    checker.expect(coeff_rtl == flat, "cll_ref_coeffs.sv holds the 64 coefficients of the model")
    checker.expect(all(sum(row) == 1 << 17 for row in COEFFS), "every reference phase sums to exactly 2^17")
    checker.expect(max(max(row) for row in COEFFS) < 1 << 17 and min(min(row) for row in COEFFS) >= -(1 << 17),
                   "every coefficient fits 18 bits signed")

    worst = 0.0
    for index in range(1024):
        cos_value, sin_value = sine_cosine(index << 6)
        angle = 2 * math.pi * (index + 0.5) / 1024
        worst = max(worst, abs(cos_value - 32767 * math.cos(angle)), abs(sin_value - 32767 * math.sin(angle)))
    checker.expect(worst <= 0.5, f"NCO quadrant decoding within {worst:.3f} LSB of 32767*cos/sin at all 1024 indices")


def check_reference_interpolator(checker):
    carrier = Carrier()
    system = System([carrier])
    constant = [(12345, -23456)] * 8
    system.set_reference(0, constant, FIRST_REFERENCE_EDGE)
    system.run(FIRST_REFERENCE_EDGE + 64 * 8)
    steady = carrier.trace_interp[(FIRST_REFERENCE_EDGE + 64 * 4) // 4:(FIRST_REFERENCE_EDGE + 64 * 7) // 4]
    checker.expect(all(v == (12345, -23456) for v in steady), "constant reference passes the interpolator unchanged")

    edge_first = FIRST_REFERENCE_EDGE + 8
    carrier = Carrier()
    system = System([carrier])
    system.set_reference(0, [(0, 0)] * 3 + [(32767, -32768)] + [(0, 0)] * 4, FIRST_REFERENCE_EDGE)
    system.run(FIRST_REFERENCE_EDGE + 64 * 9)
    response = [v[0] for v in carrier.trace_interp]
    peak = response.index(max(response))
    checker.expect(peak * 4 == edge_first + 3 * 64 + 4 * 31 or peak * 4 == edge_first + 3 * 64 + 4 * 32,
                   f"reference impulse peaks {peak * 4 - edge_first - 3 * 64} clk_dsp after the sample's phase 0 edge "
                   "(group delay 31.5 loop samples)")


def check_latency(checker, bad):
    limit = 32 if bad else 33
    values = [latency(offset) for offset in (0, 2)]
    checker.expect(max(values) == limit and max(values) <= 40,
                   f"loop latency ADC register to DAC register: {values[0]} and {values[1]} cycles on the two "
                   f"clk_half phases, worst {max(values)} (plan 33, bound 40)")
    return max(values)


def check_cordic(checker):
    generator = np.random.default_rng(7)
    worst = 0.0
    for _ in range(2000):
        magnitude = 2.0 ** generator.uniform(26, 40)
        angle = generator.uniform(0, 2 * math.pi)
        re_value = int(magnitude * math.cos(angle))
        im_value = int(magnitude * math.sin(angle))
        theta, _ = cordic(re_value, im_value)
        expected = (-math.atan2(im_value, re_value)) / (2 * math.pi) * PHASE_CIRCLE
        worst = max(worst, abs(phase_error(theta, expected % PHASE_CIRCLE)))
    checker.expect(worst <= 2.0, f"CORDIC angle of conj(acc) within {worst:.2f} LSB over 2000 random vectors, |acc| 2^26 to 2^40")


def envelope_reference(count, amplitude, frequency, rise_first, rise_last):
    """A tone whose amplitude rises linearly from a tenth to full between two samples."""
    samples = []
    for m in range(count):
        share = min(max((m - rise_first) / (rise_last - rise_first), 0.0), 1.0)
        scale = amplitude * (0.1 + 0.9 * share)
        angle = 2 * math.pi * frequency * m / 2.7e6
        samples.append((int(round(scale * math.cos(angle))), int(round(scale * math.sin(angle)))))
    return samples


ENVELOPE_PLANT = (7, -0.6)  # delay, rotation
ENVELOPE_LAG0 = 10


def envelope_case():
    """Training on a rising 3.1 kHz tone; returns the result, the unnormalized choice and the captures."""
    plant = Plant(delay=ENVELOPE_PLANT[0], gain=0.25, rotation=ENVELOPE_PLANT[1])
    reference = envelope_reference(200, 4000, 3.1e3, 11, 45)
    _, _, result, ref_words, fb_words = open_loop_training(plant, channel_fcw(-1.0125e6), 0, ENVELOPE_LAG0, reference)
    return result, search_by_magnitude(ref_words, fb_words), ref_words, fb_words


def check_search(checker, bad):
    reference = training_reference(200, 4000, 11)
    fcw_tx = channel_fcw(-1.0125e6)
    cases = [(3, 1.0, 0, 9), (7, -2.3, 12000, 10), (19, 2.9, 40000, 13), (11, 0.4, 5000, 4)]
    for delay, rotation, phase0, lag0 in cases:
        plant = Plant(delay=delay, gain=0.25, rotation=rotation)
        _, _, result, _, _ = open_loop_training(plant, fcw_tx, phase0, lag0, reference)
        best, theta = result.lag, result.theta
        true_lag = (33 + delay) / 4
        expected = expected_rotation(plant, fcw_tx, phase0)
        error = phase_error(theta, expected)
        lag_ok = abs(lag0 + best - true_lag) <= 0.5
        estimate = gain_estimate(result, 1023)
        checker.expect(lag_ok and abs(error) <= 64 and result.valid and not result.kept and abs(estimate - 128) <= 4,
                       f"search, plant delay {delay} rotation {rotation:+.1f} rad, phi0 {phase0}, L0 {lag0}: "
                       f"j* {best:+d} (L0 + j* = {lag0 + best}, true {true_lag:g}), theta {theta} "
                       f"(expected {expected:.0f}, error {error:+.1f} LSB), valid {result.valid}, "
                       f"lag kept {result.kept}, contrast {score_contrast(result):.0f}, K {estimate}/1024 (plant 128)")

    # narrowband channel signal: no distinct peak, so the lag is kept and theta is taken there
    plant = Plant(delay=7, gain=0.25, rotation=-1.1)
    tone = tone_reference(200, 4000, 3.1e3)
    _, _, result, _, _ = open_loop_training(plant, fcw_tx, 0, 10, tone)
    best, theta = result.lag, result.theta
    error = phase_error(theta, expected_rotation(plant, fcw_tx, 0))
    lag_miss = abs(10 + best - (33 + 7) / 4)
    bound = 64 + 3.1e3 * (lag_miss + 1) / 43.2e6 * PHASE_CIRCLE
    checker.expect(abs(error) <= bound and result.valid and result.kept and best == 0,
                   f"search on a 3.1 kHz tone: lag kept {result.kept}, j* {best:+d} (best score at "
                   f"{result.best:+d}, contrast {score_contrast(result):.5f}), theta error {error:+.1f} LSB, "
                   f"bound {bound:.0f}")

    # rising envelope: the unnormalized magnitude runs to the last lag, the normalized score does not
    result, unnormalized, _, _ = envelope_case()
    true_lag = (33 + ENVELOPE_PLANT[0]) / 4
    miss = abs(ENVELOPE_LAG0 + result.lag - true_lag)
    checker.expect(unnormalized == LAG_FIRST + LAG_COUNT - 1 and miss <= 2 and result.valid,
                   f"search on a 3.1 kHz tone rising from 0.1 to 1 over the capture: j* {result.lag:+d} "
                   f"({miss:g} from the true lag, lag kept {result.kept}), unnormalized magnitude picks "
                   f"{unnormalized:+d}")

    # A constant-phase reference whose envelope changes by 10% carries no lag: its best score
    # scatters, and the lag must be kept.
    for change in (0.1, -0.1):
        for angle in (0.6, 1.3):
            ramp = [min(max(m - 11, 0), 34) / 32.0 for m in range(200)]
            flat = [(int(round(2000 * (1 + change * r) * math.cos(angle))),
                     int(round(2000 * (1 + change * r) * math.sin(angle)))) for r in ramp]
            plant = Plant(delay=31, gain=0.25, rotation=0.7)
            _, _, result, ref_words, fb_words = open_loop_training(plant, fcw_tx, 0, 16, flat, gain=256)
            scores = [lag[5] / max(lag[6], 1) for lag in result.lags]
            error = phase_error(result.theta, expected_rotation(plant, fcw_tx, 0))
            checker.expect(result.kept and result.lag == 0 and result.valid and abs(error) <= 64,
                           f"constant phase {angle} rad, envelope {change:+.0%} over the capture: lag kept "
                           f"{result.kept}, j* {result.lag:+d} (best score at {result.best:+d}, unnormalized "
                           f"{search_by_magnitude(ref_words, fb_words):+d}, score spread over the lags "
                           f"{(max(scores) - min(scores)) / max(scores):.1e}), theta error {error:+.1f} LSB")

    # silent or weak reference, and a transmitter that is off: invalid
    _, _, ref_words, fb_words = envelope_case()
    silent = search([(0, 0)] * CAPTURE_WORDS, fb_words)
    quiet = search([(i // 64, q // 64) for i, q in ref_words], fb_words)
    _, _, dark, _, _ = open_loop_training(Plant(delay=7, gain=0.0), fcw_tx, 0, 10, reference)
    checker.expect(not silent.valid and not quiet.valid and not dark.valid,
                   f"validity: silent reference valid {silent.valid}, reference at 1/64 scale (E_ref >> 16 = "
                   f"{quiet.scaled_ref >> 4}, minimum {ENERGY_MIN_DEFAULT}) valid {quiet.valid}, plant gain 0 "
                   f"valid {dark.valid}")

    # A feedback at the reference's frequency that does not contain it passes the correlation
    # limit, because the window holds only about 28 independent reference samples.
    unrelated_reference = training_reference(200, 4000, 29)
    _, _, _, other_ref, _ = open_loop_training(Plant(delay=7, gain=0.25), fcw_tx, 0, 10, unrelated_reference)
    _, _, _, _, own_fb = open_loop_training(Plant(delay=7, gain=0.25), fcw_tx, 0, 10, reference)
    unrelated = search(other_ref, own_fb)
    print(f"INFO unrelated reference at the same frequency: normalized correlation "
          f"{normalized_correlation(unrelated):.3f}, valid {unrelated.valid} (not rejected)")

    # Carrier 0 trains at GAIN 256 beside three carriers at GAIN 1023, 3.2 MHz apart, whose
    # feedback is 16 times stronger each, as closed carriers beside a training one are. With its
    # own transmitter off, only the others reach the feedback.
    for own_gain in (256, 0):
        carriers = []
        for index, offset in enumerate((-4.8e6, -1.6e6, 1.6e6, 4.8e6)):
            carrier = Carrier()
            carrier.load(LOAD_EDGE, channel_fcw(offset), 2 * channel_fcw(offset))
            carrier.mode = MODE_OPEN
            carrier.gain = own_gain if index == 0 else 1023
            carriers.append(carrier)
        system = System(carriers, Plant(delay=7, gain=0.25, rotation=0.3))
        for index in range(4):
            system.set_reference(index, training_reference(200, 1500, 40 + index), FIRST_REFERENCE_EDGE)
        start = (FIRST_REFERENCE_EDGE + 64 * 8) // 4 + 64
        system.run(4 * (start + 10 + CAPTURE_WORDS + 2))
        shared = search(*capture(carriers[0], start, 10))
        if own_gain:
            checker.expect(shared.valid and abs(shared.lag) <= 1 and not shared.kept,
                           f"carrier 0 at GAIN 256 beside three carriers at GAIN 1023: j* {shared.lag:+d} (true 0), "
                           f"normalized correlation {normalized_correlation(shared):.4f} "
                           f"(limit {2 ** (-CORRELATION_SHIFT / 2):.4f}), valid {shared.valid}")
        else:
            checker.expect(not shared.valid,
                           f"carrier 0 off beside three carriers at GAIN 1023: normalized correlation "
                           f"{normalized_correlation(shared):.4f}, valid {shared.valid}")

    # closing after the search cancels the rotation
    plant = Plant(delay=7, gain=0.25, rotation=2.0)
    _, _, result, _, _ = open_loop_training(plant, fcw_tx, 0, 10, reference)
    applied = (-result.theta if bad else result.theta) % PHASE_CIRCLE
    residual = phase_error(0, expected_rotation(plant, fcw_tx, applied))
    checker.expect(abs(residual) <= 64, f"PHASE += theta leaves a residual rotation of {residual:+.1f} LSB")
    return applied


def check_closed_loop(checker, bad):
    fcw_tx = channel_fcw(-1.0125e6)
    tone = tone_reference(400, 2000, 2.0e3, 0.3)
    for delay in (1, 3, 7, 11, 15, 23):
        plant = Plant(delay=delay, gain=0.25, rotation=0.7)
        phase = round(expected_rotation(plant, fcw_tx, 0)) % PHASE_CIRCLE
        if bad:
            phase = (-phase) % PHASE_CIRCLE
        carrier, close_index = closed_loop(plant, fcw_tx, tone, 1500, phase)
        relative, step, following = settle_metrics(carrier, close_index)
        checker.expect(relative < 0.02 and step <= following,
                       f"closed loop, plant delay {delay} (loop {33 + delay} cycles), plant gain 0.25, 2 kHz tone: "
                       f"error {20 * math.log10(max(relative, 1e-9)):.1f} dB of the reference after 1500 samples, "
                       f"output step at closing {step:.0f}, largest step of the next 16 samples {following:.0f}")

    constant = [(250, -150)] * 400
    for delay, highest in ((7, 1.0), (23, 0.5)):
        settled = []
        for gain in (0.015625, 0.03125, 0.0625, 0.125, 0.25, 0.5, 1.0, 1.25, 1.5, 2.0):
            plant = Plant(delay=delay, gain=gain, rotation=0.7)
            phase = round(expected_rotation(plant, fcw_tx, 0)) % PHASE_CIRCLE
            carrier, close_index = closed_loop(plant, fcw_tx, constant, 1500, phase)
            relative, _, _ = settle_metrics(carrier, close_index)
            if relative < 0.03:
                settled.append(gain)
            print(f"INFO plant delay {delay}, plant gain {gain:g}: error "
                  f"{20 * math.log10(max(relative, 1e-9)):.1f} dB, {'settled' if relative < 0.03 else 'not settled'}")
        checker.expect(0.03125 in settled and highest in settled,
                       f"closed loop with a constant reference, plant delay {delay}: settles within 1500 samples "
                       f"at plant gains {settled[0] if settled else '-'} to {settled[-1] if settled else '-'} "
                       "(nominal 0.25)")


# ADJACENT CARRIERS

WORKLOAD_BASE = 377795034  # 15.2 MHz, channel 256 at 21.6 MHz
CHANNEL_STEP = 621378  # 25 kHz
WORKLOAD_PLANT = (31, 0.25, 0.7)  # delay, gain, rotation
ADJACENT_WINDOW = 27648  # clk_dsp edges, four periods of 25 kHz
SYMBOL_WORDS = 108  # 2.7 MS/s words per 25 kHz symbol
TRAINING_TOLERANCE = 546  # 3 degrees
ADJACENT_GAIN = 64  # a quarter of the default, for four loops that act on one composite error
RESIDUAL_FILTER = 7  # one-pole low-pass on the residual of a carrier alone, pole near 54 kHz


def channel_word(channel):
    return (WORKLOAD_BASE + CHANNEL_STEP * channel) & 0xFFFFFFFF


def phasor(magnitude, degrees):
    angle = math.radians(degrees)
    return int(round(magnitude * math.cos(angle))), int(round(magnitude * math.sin(angle)))


def channel_reference(count, level, seed):
    """Random points at the 25 kHz symbol rate joined by straight lines."""
    generator = np.random.default_rng(seed)
    points = generator.uniform(-level / math.sqrt(2), level / math.sqrt(2), size=(count // SYMBOL_WORDS + 2, 2))
    samples = []
    for m in range(count):
        k, share = divmod(m, SYMBOL_WORDS)
        fraction = share / SYMBOL_WORDS
        samples.append(tuple(int(points[k][c] + fraction * (points[k + 1][c] - points[k][c])) for c in range(2)))
    return samples


def tone_amplitude(history, fcw_tx, first, count, step):
    """Amplitude of the real tone at the transmit word's IF over a window of history samples."""
    cycles = fcw_tx / 2 ** 32 * step
    window = np.array(history[first:first + count], dtype=float)
    phases = np.exp(-2j * math.pi * cycles * np.arange(first, first + count))
    return 2 * abs(np.mean(window * phases))


def adjacent_system(channels, plant, cancel=True, gain=DEFAULT_GAIN, export=None, weights=None):
    carriers = []
    for channel in channels:
        carrier = Carrier(0 if weights is not None else REFERENCE_DELAY)
        fcw = channel_word(channel)
        carrier.load(LOAD_EDGE, fcw, 2 * fcw)
        carrier.phase_offset = round(expected_rotation(plant, fcw, 0)) % PHASE_CIRCLE
        carrier.mode = MODE_OPEN
        carrier.gain = gain
        if export is not None:
            carrier.export_output = True
            carrier.export_lag = (33 + plant.delay) // 4
            carrier.export_gain = export
        if weights is not None:
            carrier.residual_weight = weights[len(carriers)]
            if carrier.residual_weight == 256:
                carrier.residual_filter = RESIDUAL_FILTER
        carriers.append(carrier)
    system = System(carriers, plant)
    system.cancel = cancel
    return system, carriers


def settling_samples(carrier, close_index, share=0.01, block=27):
    """Loop samples from the close until the error, averaged over blocks that span whole periods of the
    12.8 MHz mixing image, stays within a share of the reference."""
    last_miss = close_index
    for n in range(close_index, len(carrier.trace_ref) - block, block):
        ref = sum(complex(*v) for v in carrier.trace_ref[n:n + block]) / block
        fb = sum(complex(*v) for v in carrier.trace_fb[n:n + block]) / block
        if abs(ref - fb) > share * max(abs(ref), 1.0):
            last_miss = n + block
    return last_miss - close_index


def adjacent_closed(channels, magnitudes, cancel=True, gain=DEFAULT_GAIN, export=None, open_samples=200,
                    settle_samples=1500, plant=None, weights=None):
    """Four carriers closed together on constant references; feedback and DAC amplitude per carrier."""
    plant = plant or Plant(*WORKLOAD_PLANT)
    system, carriers = adjacent_system(channels, plant, cancel, gain, export, weights)
    total = open_samples + settle_samples + 2 * ADJACENT_WINDOW // 4 + 64
    references = [phasor(m, 20 + 110 * i) for i, m in enumerate(magnitudes)]
    for index, reference in enumerate(references):
        system.set_reference(index, [reference] * (total // 16 + 16), FIRST_REFERENCE_EDGE)
    system.run(4 * open_samples)
    for carrier in carriers:
        carrier.mode = MODE_CLOSED
    close_index = len(carriers[0].trace_u)
    system.run(4 * settle_samples)
    for carrier in carriers:
        carrier.limited = False
    first = system.t
    system.run(2 * ADJACENT_WINDOW)
    rows = []
    for carrier, reference in zip(carriers, references):
        amplitudes = []
        for start in (first, first + ADJACENT_WINDOW):
            amplitudes.append((tone_amplitude(system.adc_history, carrier.fcw_tx * 2, start // 2, ADJACENT_WINDOW // 2, 1),
                               tone_amplitude(system.dac_history, carrier.fcw_tx, start, ADJACENT_WINDOW, 1)))
        settle = (settling_samples(carrier, close_index, 0.05), settling_samples(carrier, close_index, 0.01))
        rows.append((abs(complex(*reference)), amplitudes, settle, carrier.limited))
    return rows, system.others_clipped, cross_components(carriers, ADJACENT_WINDOW // 4)


def cross_components(carriers, window, block=27):
    """Per carrier, the rms of its loop output u about its mean (after 27-sample averages, which take out the
    12.8 MHz mixing image) and its own level."""
    result = []
    for carrier in carriers:
        u = np.array([complex(*v) for v in carrier.trace_u[-window:]])
        blocks = u[:len(u) // block * block].reshape(-1, block).mean(axis=1)
        result.append((math.sqrt(np.mean(abs(blocks - u.mean()) ** 2)), abs(u.mean())))
    return result


def adjacent_training(train_channel, neighbour_channels, cancel=True, gain=DEFAULT_GAIN, export=None,
                      start_offset=12000, settle_samples=1000, plant=None, weights=None):
    """One carrier trains in open loop at GAIN 256 beside closed neighbours; returns the written-back phase error."""
    plant = plant or Plant(*WORKLOAD_PLANT)
    channels = [train_channel] + list(neighbour_channels)
    system, carriers = adjacent_system(channels, plant, cancel, gain, export, weights)
    carriers[0].gain = DEFAULT_GAIN
    length = 4096
    system.set_reference(0, training_reference(length, 2000, 11), FIRST_REFERENCE_EDGE)
    for index in range(1, len(channels)):
        system.set_reference(index, channel_reference(length, 2400, 50 + index), FIRST_REFERENCE_EDGE)
    trainee = carriers[0]
    wanted = trainee.phase_offset
    trainee.phase_offset = (wanted + start_offset) % PHASE_CIRCLE
    system.run(4 * 200)
    for carrier in carriers[1:]:
        carrier.mode = MODE_CLOSED
    system.run(4 * settle_samples)
    start = len(trainee.trace_ref)
    lag = (33 + WORKLOAD_PLANT[0]) // 4
    system.run(4 * (lag + CAPTURE_WORDS + 2))
    result = search(*capture(trainee, start, lag), increments=projection_increments(carriers, trainee))
    written = (trainee.phase_offset + result.theta) % PHASE_CIRCLE
    return phase_error(written, wanted), result


RESIDUAL_TOLERANCE = 180  # written-back phase beside closed neighbours, about 1 degree


def residual_weights(channels):
    """1, 1/2 or 1/4 in units of 1/256 for one, two, or three and four carriers within 4 channels (100 kHz)."""
    shares = {1: 256, 2: 128, 3: 64, 4: 64}
    return [shares[sum(abs(other - own) <= 4 for other in channels)] for own in channels]


def check_residual_split(checker, bad):
    magnitudes = (2400, 2000, 2800, 1600)
    for channels, asat in (((0, 1, 2, 3), None), ((0, 1, 2, 3), 6000), ((0, 4, 8, 12), 6000), ((0, 6, 12, 18), 6000),
                            ((0, 8, 16, 24), 6000), ((0, 1, 128, 129), 6000), ((60, 188, 316, 444), 6000)):
        plant = Plant(*WORKLOAD_PLANT) if asat is None else CompressingPlant(asat, *WORKLOAD_PLANT)
        weights = residual_weights(channels)

        # The transmit-export weights: over-correction by four under compression.
        if bad:
            weights = [256] * len(channels)
        rows, clipped, _ = adjacent_closed(channels, magnitudes, True, DEFAULT_GAIN, 128, plant=plant, weights=weights)
        good = clipped == 0
        text = []
        for magnitude, amplitudes, settle, limited in rows:
            feedback = amplitudes[1][0]
            drift = abs(amplitudes[1][0] - amplitudes[0][0])
            good = (good and abs(feedback - magnitude / 8) <= 0.03 * magnitude / 8 and drift <= 0.01 * magnitude / 8
                    and not limited)
            text.append(f"{feedback:.1f}/{magnitude / 8:.0f} drift {drift:.1f}{' limited' if limited else ''}")
        checker.expect(good, f"residual split, weights {', '.join(str(w) for w in weights)} of 256"
                             f"{', alone ones low-passed' if 256 in weights else ''}, channels "
                             f"{', '.join(str(c) for c in channels)}, {'linear plant' if asat is None else f'Rapp PA Asat {asat}'}: "
                             f"ADC tone amplitude/expected " + "; ".join(text) + f"; others sum clipped {clipped}")

    for channel, neighbours in ((1, ()), (240, (241,)), (1, (0, 2, 3))):
        channels = (channel,) + neighbours
        error, result = adjacent_training(channel, neighbours, True, DEFAULT_GAIN, 128, weights=residual_weights(channels))
        estimate = gain_estimate(result, DEFAULT_GAIN)
        nominal = WORKLOAD_PLANT[1] * 512
        checker.expect(abs(error) <= RESIDUAL_TOLERANCE and result.valid and abs(estimate - nominal) <= 0.03 * nominal,
                       f"residual split: carrier on channel {channel} trains "
                       f"{'beside closed carriers on channels ' + ', '.join(str(c) for c in neighbours) if neighbours else 'alone'}: written-back phase {error:+.0f} LSB from the plant's "
                       f"(bound {RESIDUAL_TOLERANCE}), valid {result.valid}, K {estimate}/1024 (plant {nominal:.0f}, 3% allowed)")


RETRAINING_TOLERANCE = 546  # the plan's bound for trainings beside closed carriers, 3 degrees
RETRAINING_COUNT = 8
RETRAINING_CHANNEL = 240


def adjacent_retrainings(count, seed, projected=True, settle_samples=1500, channel=RETRAINING_CHANNEL,
                         searcher=None, neighbours_off=None, spacing=1, narrow=False, trainee=1):
    """Four carriers spacing channels apart closed on constant references with the plant's values,
    then retrained in turn in shuffled order on training words within 900, each keeping what its own
    training wrote. Returns one row per training (carrier, phase error, L, K, valid, limit) and, per
    carrier, the feedback amplitude and drift on constant references afterwards and the limit flag.
    searcher replaces the search on the capture words (for studies), neighbours_off = (K steps,
    PHASE LSB) trains the trainee only, beside neighbours set that far off the plant's values with
    random signs, and narrow trains the trainee only on a 1,500 phasor turning at 3.1 kHz."""
    generator = np.random.default_rng(seed)
    plant = Plant(*WORKLOAD_PLANT)
    channels = tuple(channel + spacing * c for c in range(4))
    system, carriers = adjacent_system(channels, plant, True, DEFAULT_GAIN, 128, residual_weights(channels))
    for carrier in carriers:
        carrier.projection_on = projected
    wanted = [carrier.phase_offset for carrier in carriers]
    if neighbours_off is not None:
        for index, carrier in enumerate(carriers):
            if index != trainee:
                carrier.export_gain = 128 + int(generator.choice((-1, 1))) * neighbours_off[0]
                carrier.phase_offset = (carrier.phase_offset
                                        + int(generator.choice((-1, 1))) * neighbours_off[1]) % PHASE_CIRCLE
    magnitudes = (2400, 2000, 2800, 1600)
    references = [phasor(m, 20 + 110 * i) for i, m in enumerate(magnitudes)]
    lag_plant = (33 + WORKLOAD_PLANT[0]) // 4
    open_samples = 200
    training_words = 60  # 960 loop samples of training words from the switch
    period = 4 * (100 + lag_plant + CAPTURE_WORDS + 4 + settle_samples)
    order = []
    while len(order) < count:
        order += [int(c) for c in generator.permutation(4)]
    order = order[:count] if neighbours_off is None and not narrow else [trainee] * count
    switches = []
    for k in range(count):
        edge = 4 * (open_samples + settle_samples) + period * k
        switches.append(((edge - FIRST_REFERENCE_EDGE) // 64 + 1) * 64 + FIRST_REFERENCE_EDGE)
    words = (switches[-1] + period + 4 * settle_samples + 2 * ADJACENT_WINDOW) // 64 + 16
    streams = [[reference] * words for reference in references]
    for k, carrier in enumerate(order):
        first = (switches[k] - FIRST_REFERENCE_EDGE) // 64
        if narrow:
            streams[carrier][first:first + 2 * training_words] = tone_reference(2 * training_words, 1500, 3.1e3, seed + k)
        else:
            streams[carrier][first:first + training_words] = training_reference(training_words, 900, seed * 100 + k)
    for index, stream in enumerate(streams):
        system.set_reference(index, stream, FIRST_REFERENCE_EDGE)
    system.run(4 * open_samples)
    for carrier in carriers:
        carrier.mode = MODE_CLOSED
    rows = []
    for k, index in enumerate(order):
        system.run(switches[k] - system.t)
        trainee = carriers[index]
        phase0 = (wanted[index] + int(generator.integers(-3000, 3001))) % PHASE_CIRCLE
        lag0 = lag_plant + int(generator.integers(-2, 3))
        for other in carriers:
            other.limited = False
        trainee.phase_offset = phase0
        trainee.mode = MODE_OPEN
        system.run(4 * 100)
        start = len(trainee.trace_ref)
        system.run(4 * (lag0 + CAPTURE_WORDS + 4))
        if searcher is None:
            result = search(*capture(trainee, start, lag0), increments=projection_increments(carriers, trainee))
        else:
            result = searcher(*capture(trainee, start, lag0), projection_increments(carriers, trainee))
        estimate = gain_estimate(result, DEFAULT_GAIN)
        written = (phase0 + result.theta) % PHASE_CIRCLE
        lag = min(max(lag0 + result.lag, 4), 63)
        if result.valid:
            trainee.phase_offset = written
            trainee.export_gain = estimate
            trainee.export_lag = lag
        trainee.mode = MODE_CLOSED
        limited = [other.limited for j, other in enumerate(carriers) if j != index]
        rows.append((index, phase_error(written, wanted[index]), lag, estimate, result.valid, any(limited), result.kept,
                     lag0))
    system.run(4 * settle_samples)
    for carrier in carriers:
        carrier.limited = False
    first = system.t
    system.run(2 * ADJACENT_WINDOW)
    closed = []
    for carrier, magnitude in zip(carriers, magnitudes):
        amplitudes = [tone_amplitude(system.adc_history, carrier.fcw_tx * 2, start // 2, ADJACENT_WINDOW // 2, 1)
                      for start in (first, first + ADJACENT_WINDOW)]
        closed.append((magnitude, amplitudes[1], abs(amplitudes[1] - amplitudes[0]), carrier.limited))
    return rows, closed, lag_plant


def retraining_text(rows, closed):
    text = "; ".join(f"{index}: {error:+d} L{lag} K{estimate}{'' if valid else ' invalid'}{' kept' if kept else ''}"
                     f"{' limited' if limited else ''}"
                     for index, error, lag, estimate, valid, limited, kept, lag0 in rows)
    return text + "; afterwards ADC tone amplitude/expected " + "; ".join(
        f"{f:.1f}/{m / 8:.0f} drift {d:.1f}{' limited' if l else ''}" for m, f, d, l in closed)


def retrainings_good(rows, closed, lag_plant, narrow=False):
    """Each training within the plan's 546 LSB, lag within 1 and K within 3%, no closed carrier
    limited, and the loops within 3% afterwards. A narrowband training must keep its L0."""
    nominal = WORKLOAD_PLANT[1] * 512
    good = True
    for index, error, lag, estimate, valid, limited, kept, lag0 in rows:
        lag_good = (kept and lag == lag0) if narrow else abs(lag - lag_plant) <= 1
        good = (good and valid and abs(error) <= RETRAINING_TOLERANCE and lag_good
                and abs(estimate - nominal) <= 0.03 * nominal and not limited)
    for magnitude, feedback, drift, limited in closed:
        good = (good and abs(feedback - magnitude / 8) <= 0.03 * magnitude / 8
                and drift <= 0.01 * magnitude / 8 and not limited)
    return good


IMAGE_TRAININGS = 10
IMAGE_SEED = 11

RETRAINING_PLANS = (  # (first channel, spacing, seed, what)
    (RETRAINING_CHANNEL, 1, 1, "one channel"), (RETRAINING_CHANNEL, 1, 2, "one channel"),
    (274, 40, 1, "1 MHz"), (204, 8, 1, "200 kHz"))


def check_retrainings(checker, bad):
    """Retrainings in turn that keep every trained value, one channel, 200 kHz and 1 MHz apart; a
    narrowband training beside carriers 200 kHz apart; trainings of carrier 1 on channels 0 to 3. The
    self-test turns the projection off, which is release 1.2's search, and for the ten trainings on
    channels 0 to 3 the search's low-pass instead."""
    lag_plant = (33 + WORKLOAD_PLANT[0]) // 4
    for first, spacing, seed, what in RETRAINING_PLANS:
        rows, closed, lag_plant = adjacent_retrainings(RETRAINING_COUNT, seed, projected=not bad, channel=first,
                                                       spacing=spacing)
        checker.expect(retrainings_good(rows, closed, lag_plant),
                       f"residual split: carriers {what} apart from channel {first} retrain in turn "
                       f"{RETRAINING_COUNT} times keeping their trained values (seed {seed}), carrier: phase from "
                       f"the plant's (bound {RETRAINING_TOLERANCE}), L (plant {lag_plant}), K (plant 128, 3%): "
                       + retraining_text(rows, closed))
    rows, closed, lag_plant = adjacent_retrainings(1, 1, projected=not bad, channel=204, spacing=8, narrow=True)
    checker.expect(retrainings_good(rows, closed, lag_plant, narrow=True),
                   "residual split: carrier 1 trains on a 3.1 kHz phasor beside carriers 200 kHz apart, valid with "
                   "L0 kept: " + retraining_text(rows, closed))
    rows, closed, lag_plant = adjacent_retrainings(RETRAINING_COUNT, 3, projected=not bad, channel=0,
                                                   neighbours_off=(0, 0))
    checker.expect(retrainings_good(rows, closed, lag_plant),
                   f"residual split: carrier 1 on channels 0 to 3 trains {RETRAINING_COUNT} times beside the "
                   "plant's values: " + retraining_text(rows, closed))

    # Without the low-pass the second training of this seed takes lag 18 from L0 17.
    unfiltered = None
    if bad:
        def unfiltered(ref_words, fb_words, increments):
            return search(ref_words, fb_words, increments=increments, lowpass=False)
    rows, closed, lag_plant = adjacent_retrainings(IMAGE_TRAININGS, IMAGE_SEED, channel=0, neighbours_off=(0, 0),
                                                   searcher=unfiltered)
    checker.expect(retrainings_good(rows, closed, lag_plant),
                   f"residual split: carrier 1 on channels 0 to 3 trains {IMAGE_TRAININGS} times beside the plant's "
                   f"values (seed {IMAGE_SEED}) with the mixing image in its capture, search low-pass "
                   f"{'off' if bad else 'on'}: " + retraining_text(rows, closed))


NARROWBAND_PLANS = ((0, 254, 1), (1, 240, 1), (2, 217, 1), (3, 263, 1),  # (trainee, first channel, seed)
                    (0, 212, 2), (1, 289, 2), (2, 271, 2), (3, 230, 2))


def check_narrowband_trainings(checker, drop):
    """A narrowband training of each carrier between closed carriers one channel apart, beside the
    plant's values. Without the narrowband drop the middle carriers' K runs high."""
    def searcher(ref_words, fb_words, increments):
        return search(ref_words, fb_words, increments=increments, narrowband_drop=drop)

    for trainee, first, seed in NARROWBAND_PLANS:
        rows, closed, lag_plant = adjacent_retrainings(1, seed, channel=first, narrow=True, trainee=trainee,
                                                       searcher=searcher)
        checker.expect(retrainings_good(rows, closed, lag_plant, narrow=True),
                       f"residual split: carrier {trainee} trains on a 3.1 kHz phasor beside carriers one channel "
                       f"apart from channel {first} (seed {seed}), valid with L0 kept, phase (bound "
                       f"{RETRAINING_TOLERANCE}) and K (plant 128, 3%), narrowband drop {'on' if drop else 'off'}: "
                       + retraining_text(rows, closed))


def study_adjacent(checker):
    magnitudes = (2400, 2000, 2800, 1600)
    cases = (((60, 188, 316, 444), True, DEFAULT_GAIN), ((240, 241), True, DEFAULT_GAIN),
             ((0, 1, 2, 3), True, DEFAULT_GAIN),
             ((0, 1, 2, 3), True, 128), ((0, 1, 2, 3), True, ADJACENT_GAIN), ((0, 1, 2, 3), False, DEFAULT_GAIN))
    for channels, cancel, gain in cases:
        rows, clipped, cross = adjacent_closed(channels, magnitudes[:len(channels)], cancel, gain)
        text = []
        good = clipped == 0
        for index, (magnitude, amplitudes, settle, limited) in enumerate(rows):
            feedback = amplitudes[1][0]
            dac = amplitudes[1][1]
            drift = abs(amplitudes[1][0] - amplitudes[0][0])
            within = (abs(feedback - magnitude / 8) <= 0.03 * magnitude / 8
                      and abs(dac - magnitude / 2) <= 0.05 * magnitude / 2 and drift <= 0.01 * magnitude / 8
                      and not limited)
            good = good and within
            text.append(f"{feedback:.1f}/{magnitude / 8:.0f} DAC {dac:.0f}/{magnitude / 2:.0f} drift {drift:.1f} "
                        f"settled {settle[0]}/{settle[1]}{' limited' if limited else ''}")
        line = (f"{len(channels)} carriers closed on channels {', '.join(str(c) for c in channels)} at GAIN {gain}"
                f"{'' if cancel else ' without cancellation'}: feedback amplitude/expected, DAC amplitude/expected "
                f"between two windows, loop samples to settle within 5%/1% (of 1500): " + "; ".join(text)
                + f"; others sum clipped {clipped}; loop output rms about its mean/own level "
                + ", ".join(f"{c[0]:.0f}/{c[1]:.0f}" for c in cross))
        if cancel:
            checker.report(good, line)
        else:
            print("INFO " + line)

    # Candidate fix: every carrier exports its loop output u, delayed by the loop's lag and scaled by the
    # forward gain K (128/1024 at the nominal plant), so that the export is what it transmits.
    for export in (128, 115, 141):
        rows, clipped, cross = adjacent_closed((0, 1, 2, 3), magnitudes, True, DEFAULT_GAIN, export)
        good = clipped == 0
        text = []
        for magnitude, amplitudes, settle, limited in rows:
            feedback, dac = amplitudes[1]
            drift = abs(amplitudes[1][0] - amplitudes[0][0])
            good = good and (abs(feedback - magnitude / 8) <= 0.03 * magnitude / 8
                             and abs(dac - magnitude / 2) <= 0.05 * magnitude / 2
                             and drift <= 0.01 * magnitude / 8 and not limited)
            text.append(f"{feedback:.1f}/{magnitude / 8:.0f} drift {drift:.1f} settled {settle[0]}/{settle[1]}"
                        f"{' limited' if limited else ''}")
        line = (f"candidate, export u x {export}/1024 (K is 128/1024), four carriers on channels 0 to 3 at GAIN 256: "
                + "; ".join(text) + "; loop output rms about its mean/own level "
                + ", ".join(f"{c[0]:.0f}/{c[1]:.0f}" for c in cross))
        checker.report(good, line)
    for channel, neighbours in ((240, (241,)), (1, (0, 2, 3))):
        error, result = adjacent_training(channel, neighbours, True, DEFAULT_GAIN, 128)
        checker.report(abs(error) <= TRAINING_TOLERANCE and result.valid,
                       f"candidate, export u x 128/1024: carrier on channel {channel} trains beside closed carriers on "
                       f"channels {', '.join(str(c) for c in neighbours)} at GAIN 256: written-back phase "
                       f"{error:+.0f} LSB from the plant's (bound {TRAINING_TOLERANCE}), valid {result.valid}")

    for channel, neighbours, cancel, gain in ((1, (), True, DEFAULT_GAIN), (240, (241,), True, DEFAULT_GAIN),
                                              (1, (0, 2, 3), True, ADJACENT_GAIN), (1, (0, 2, 3), False, ADJACENT_GAIN)):
        error, result = adjacent_training(channel, neighbours, cancel, gain)
        beside = ', '.join(str(c) for c in neighbours)
        line = (f"carrier on channel {channel} trains at GAIN 256 "
                f"{'alone' if not neighbours else f'beside closed carriers on channels {beside} at GAIN {gain}'}"
                f"{'' if cancel else ' without cancellation'}: written-back phase {error:+.0f} LSB from the plant's "
                f"(bound {TRAINING_TOLERANCE}), valid {result.valid}, normalized correlation "
                f"{normalized_correlation(result):.3f}")
        if cancel:
            checker.report(abs(error) <= TRAINING_TOLERANCE and result.valid, line)
        else:
            print("INFO " + line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--study", action="store_true",
                        help="earlier cancellation schemes against the adjacent-carrier bounds; reports, checks nothing")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="apply theta with the wrong sign and expect a latency of 32; the check must fail")
    parser.add_argument("--no-narrowband-drop", action="store_true",
                        help="search narrowband trainings with every tone; the narrowband check must fail")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

    if not (args.check or args.study or args.selftest_bad or args.no_narrowband_drop):
        parser.print_help()
        return 2

    checker = Checker()
    if args.study:
        study_adjacent(checker)
        print(f"STUDY DONE: {checker.misses} cases miss the bounds")
        return 0

    check_tables(checker, root)
    check_reference_interpolator(checker)
    check_latency(checker, args.selftest_bad)
    check_cordic(checker)
    check_search(checker, args.selftest_bad)
    check_closed_loop(checker, args.selftest_bad)
    check_residual_split(checker, args.selftest_bad)
    check_retrainings(checker, args.selftest_bad)
    check_narrowband_trainings(checker, not (args.selftest_bad or args.no_narrowband_drop))

    if checker.failures:
        print(f"MODEL CHECK FAILED: {checker.failures} failures")
        return 1
    print("MODEL CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
