#!/usr/bin/env python3
# Model self-check

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bta_model as model
from gen_cases import delayed, extreme_bins, mask_of, qpsk, quantize, Preamble

TOLERANCE = 256 // 64
PAYLOAD_TOLERANCE = 2


class Checker:
    def __init__(self):
        self.misses = 0

    def report(self, name, ok, detail):
        print("%-10s %-36s %s" % ("ok" if ok else "MISS", name, detail))
        if not ok:
            self.misses += 1


def training_of(preamble, masks):
    return [[(int(value.real), int(-value.imag), masks[k][index])
             for index, value in enumerate(preamble.bins[k])] for k in range(2)]


def receive(preamble, tau, rng, **impairments):
    return [[quantize(value) for value in delayed(preamble.bins[k], tau, rng.uniform(0, 2 * math.pi),
                                                  rng=rng, **impairments)]
            for k in range(2)]


# Step functions

def cordic_error(radius, angles):
    worst_phase = 0.0
    worst_gain = 0.0
    for step in range(0, 4096, 3):
        angle = 2 * math.pi * (step + 0.37) / 4096
        pi = round(radius * math.cos(angle))
        pq = round(radius * math.sin(angle))
        theta, mag = model.cordic(pi, pq, angles)
        expected = math.atan2(pq, pi) / (2 * math.pi) * 4096
        worst_phase = max(worst_phase, abs((theta - expected + 2048) % 4096 - 2048))
        worst_gain = max(worst_gain, abs(mag * 16 / (1.6468 * math.hypot(pi, pq)) - 1))
    return worst_phase, worst_gain


def check_cordic(checker, angles):
    # Judge products from 4000 up, since smaller ones lose phase bits in the shifts
    phase, gain = max(cordic_error(radius, angles) for radius in (4000, 16000, 32000, 46000))
    weak, _ = cordic_error(1000, angles)
    checker.report("cordic phase and gain", phase <= 1.1 and gain < 0.005,
                   "worst %.2f LSB and gain error %.4f from radius 4000 up, %.2f LSB at 1000"
                   % (phase, gain, weak))


def check_commit(checker):
    dc = model.commit_constants(mask_of([0]), mask_of([0]))
    accepted = model.commit_constants(mask_of(range(-10, 21)), mask_of([]))
    wide = model.commit_constants(mask_of(range(-10, 22)), mask_of([]))
    single = model.commit_constants(mask_of([]), mask_of([f for f in range(-128, 128) if f != 3]))
    edges = model.commit_constants(mask_of(list(range(-128, -90)) + list(range(90, 128))), mask_of([]))

    exact = 16 * dc["P"] * 2 ** dc["E"] / dc["Dn"]
    ok = (not dc["refused"] and dc["gap"] == 1 and abs(dc["CR"] - exact) <= 0.5
          and 16 * dc["P"] * 2 ** (dc["E"] + 1) >= 2 ** 17 * dc["Dn"]
          and not accepted["refused"] and accepted["gap"] == 31
          and wide["refused"] and wide["info"] >> 18 == 32
          and single["refused"] and single["info"] == 256 | (1 << 9)
          and not edges["refused"] and edges["gap"] == 0)
    checker.report("commit constants and refusals", ok,
                   "E %d CR %d, gap 31 accepted, gap 32 and N 1 refused" % (dc["E"], dc["CR"]))


def check_coding(checker):
    pairs = {-32768: (-128, 0), -32513: (-128, 255), -77: (-1, 179), -1: (-1, 255), 0: (0, 0),
             255: (0, 255), 32691: (127, 179), 32767: (127, 255)}
    ok = all(model.delay_code(dc) == code for dc, code in pairs.items())
    ok = ok and model.applied_delay(-32768, 0x7FFF) == (-32767, True)
    ok = ok and model.applied_delay(-6000, 5120) == (-5120, True)
    ok = ok and model.applied_delay(5120, 5120) == (5120, False)
    checker.report("floor and fraction coding, clamp", ok, "%d codes" % len(pairs))


# Delay measurement

def sweep_masks():
    """Masks with the largest delay in samples that each supports."""
    gap_at_start = mask_of(range(-124, -118))
    return {
        "none": ([mask_of([]), mask_of([])], 127),
        "dc": ([mask_of([0]), mask_of([0])], 127),
        "notch 3": ([mask_of(range(45, 48)), mask_of(range(45, 48))], 127),
        "gap 8": ([mask_of(range(40, 48)), mask_of(range(40, 48))], 127),
        "gap 31": ([mask_of(range(-20, 11)), mask_of([0])], 127),
        "band edges": ([mask_of(list(range(-128, -100)) + list(range(100, 128))),
                        mask_of(list(range(-128, -110)) + list(range(96, 128)))], 127),
        "mixed": ([mask_of([-64, -63, 0, 1, 2, 77]), mask_of(range(-30, -21))], 127),
        "gap without step": ([gap_at_start, gap_at_start], 127 / 7),
    }


def check_delays(checker, angles, rng):
    preamble = Preamble(rng)
    total = 0
    worst = 0.0
    worst_case = ""
    for name, (masks, limit) in sweep_masks().items():
        constants = model.commit_constants(*masks)
        training = training_of(preamble, masks)
        span = min(limit - 0.5, 127.0)
        for step in range(41):
            tau = -span + 2 * span * step / 40 + rng.uniform(-0.2, 0.2)
            tau = max(-span, min(span, tau))
            measured = model.measure(receive(preamble, tau, rng), training, constants, angles)
            error = abs(measured["Dc"] - 256 * tau)
            total += 1
            if error > worst:
                worst = error
                worst_case = "%s at %.3f" % (name, tau)
        print("           sweep %-16s done, %d delays so far" % (name, total))
    checker.report("delay within 1/64 sample", worst <= TOLERANCE,
                   "%d bursts, worst %.2f/256 sample (%s)" % (total, worst, worst_case))


def check_edges(checker, angles, rng):
    preamble = Preamble(rng)
    masks = [mask_of([]), mask_of([])]
    constants = model.commit_constants(*masks)
    training = training_of(preamble, masks)
    codes = []
    ok = True
    for tau, code in ((127.7, (127, 179)), (-127.5, (-128, 128)), (-0.3, (-1, 179))):
        for _ in range(10):
            dc = model.measure(receive(preamble, tau, rng), training, constants, angles)["Dc"]
            ok = ok and abs(dc - 256 * tau) <= TOLERANCE and model.delay_code(dc) == code
        codes.append(model.delay_code(dc))
    checker.report("delays 127.7, -127.5, -0.3", ok, "codes %s" % codes)


def check_noisy_gap(checker, angles, rng):
    preamble = Preamble(rng)
    masks = [mask_of(range(40, 48)), mask_of(range(40, 48))]
    constants = model.commit_constants(*masks)
    training = training_of(preamble, masks)
    worst = 0.0
    for _ in range(20):
        received = []
        for k in range(2):
            block = delayed(preamble.bins[k], 0.0, rng.uniform(0, 2 * math.pi),
                            phase_noise=math.radians(5), rng=rng)
            block[39 + 128] *= cmath.exp(1j * math.radians(25))
            received.append([quantize(value) for value in block])
        dc = model.measure(received, training, constants, angles)["Dc"]
        worst = max(worst, abs(dc))
    checker.report("noisy 8-bin gap within 0.25 sample", worst <= 64,
                   "20 bursts, worst %.3f sample" % (worst / 256))


# Rotator

def check_payload(checker, angles, rng):
    preamble = Preamble(rng)
    masks = [mask_of([0]), mask_of([0])]
    constants = model.commit_constants(*masks)
    training = training_of(preamble, masks)
    tables = [model.expected_table()] * model.LANES
    worst = {8: 0, 10: 0, 12: 0}
    for step in range(25):
        tau = -120 + 10 * step + rng.uniform(-1, 1)
        dc = model.measure(receive(preamble, tau, rng), training, constants, angles)["Dc"]
        da, _ = model.applied_delay(dc, 0x7FFF)
        clean = qpsk(rng)
        sent = [quantize(value) for value in delayed(clean, tau)]
        for width in worst:
            for beat in range(model.BEATS):
                data = model.pack_beat(sent[8 * beat:8 * beat + 8])
                out = model.unpack_beat(model.rotate_beat(data, beat, da, tables, width))
                for lane, (oi, oq) in enumerate(out):
                    value = clean[8 * beat + lane]
                    worst[width] = max(worst[width], abs(oi - value.real), abs(oq - value.imag))
    checker.report("rotated payload within 2 LSB", max(worst.values()) <= PAYLOAD_TOLERANCE,
                   "25 bursts, worst %d LSB at COEF_WIDTH 8, %d at 10, %d at 12"
                   % (worst[8], worst[10], worst[12]))


def check_bypass(checker, rng):
    ok = True
    for width in (8, 10, 12):
        bta = model.Bta(width)
        bta.write(model.REG_CTRL, 1)
        sent = []
        for _ in range(2):
            beats = [model.pack_beat(extreme_bins(rng)[:8]) for _ in range(model.BEATS)]
            for beat, data in enumerate(beats):
                bta.beat(beat == 0, 0, 0, data)
            sent += beats
        ok = ok and [word[3] for word in bta.south] == sent
    checker.report("idle beats bit-exact", ok, "COEF_WIDTH 8, 10 and 12")


# Quality

def check_quality(checker, angles, rng):
    preamble = Preamble(rng)
    masks = [mask_of([]), mask_of([])]
    constants = model.commit_constants(*masks)
    training = training_of(preamble, masks)
    ok = True
    samples = []
    for _ in range(10):
        clean = receive(preamble, rng.uniform(-100, 100), rng)
        collision = [[quantize(abs(value) * cmath.exp(2j * math.pi * rng.random())) for value in preamble.bins[k]]
                     for k in range(2)]
        noise = [[quantize(complex(rng.gauss(0, 12), rng.gauss(0, 12))) for _ in range(model.BINS)]
                 for _ in range(2)]
        values = [model.measure(blocks, training, constants, angles)["quality"]
                  for blocks in (clean, collision, noise)]
        ok = ok and values[0] > values[1] > values[2]
        samples.append(values)
    checker.report("quality clean > collision > noise", ok, "e.g. %s" % samples[0])


def main(angles=model.CORDIC_ANGLES):
    checker = Checker()
    check_cordic(checker, angles)
    check_commit(checker)
    check_coding(checker)
    check_bypass(checker, random.Random(5))
    check_delays(checker, angles, random.Random(1))
    check_edges(checker, angles, random.Random(2))
    check_noisy_gap(checker, angles, random.Random(3))
    check_payload(checker, angles, random.Random(4))
    check_quality(checker, angles, random.Random(6))
    if checker.misses:
        print("MODEL CHECK FAIL: %d misses" % checker.misses)
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
