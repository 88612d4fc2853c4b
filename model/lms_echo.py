#!/usr/bin/env python3
import cmath
import math
import random
import sys

from duc_model import DucModel, equalize, join_iq, split_iq

BAND = 0
BAND_PHASE = 3
STEP = 0
AMPLITUDE = 12000
UPDATES = 6
REQUIRED_DB = 10.0

# observation channel: y[n] + PRE * y[n+1] + POST * y[n-2]
PRE_ECHO = complex(0.12, 0.08)
POST_ECHO = complex(-0.10, 0.06)

# Feedback of band sample n enters 53 edges after it, so the three samples before reference
# sample 0 also land inside the capture and are skipped with the offset.
FEEDBACK_DELAY = 53
OFFSET = 3


def sample_edge(n):
    return 16 * n + BAND_PHASE


def first_sample_at(edge):
    return max(0, -(-(edge - BAND_PHASE) // 16))


def error_power_db(result, centre):
    reference = [split_iq(word) for word in result.captured_reference]
    feedback = [split_iq(word) for word in result.captured_feedback]
    error = 0
    power = 0
    for n in range(centre, len(reference)):
        xr, xi = reference[n - centre]
        fr, fi = feedback[n]
        error += (xr - fr) ** 2 + (xi - fi) ** 2
        power += xr * xr + xi * xi
    return 10 * math.log10(error / power)


def main():
    rng = random.Random(2718)
    model = DucModel(lanes=1)
    taps = model.taps
    centre = taps // 2
    model.set_step(BAND, STEP)
    model.set_offset(OFFSET)

    # band samples for the whole run
    count = (UPDATES + 1) * 2200
    samples = []
    for n in range(count):
        value = AMPLITUDE * cmath.exp(2j * math.pi * rng.random())
        samples.append((round(value.real), round(value.imag)))
        model.band_sample(sample_edge(n), BAND, join_iq(*samples[-1]))

    def equalized(coefficients, n):
        history = [samples[n - k] if n - k >= 0 else (0, 0) for k in range(taps)]
        return equalize(history, coefficients)

    def capture(edge):
        coefficients = model.run(edge - 2).coefficients[BAND * taps:(BAND + 1) * taps]
        if model.command(edge, "capture", band=BAND) != "OKAY":
            raise SystemExit(f"capture at edge {edge} refused")

        # feedback through the echo channel
        first = first_sample_at(edge + 6)
        outputs = {}
        for n in range(first - OFFSET - 2, first + 1024 + 2):
            y = complex(*equalized(coefficients, n))
            outputs[n] = y
        for n in range(first - OFFSET, first + 1024):
            f = outputs[n] + PRE_ECHO * outputs[n + 1] + POST_ECHO * outputs[n - 2]
            i = max(-32768, min(32767, round(f.real)))
            q = max(-32768, min(32767, round(f.imag)))
            model.feedback_sample(sample_edge(n) + FEEDBACK_DELAY, BAND, join_iq(i, q))

        result = model.run(sample_edge(first + 1024) + FEEDBACK_DELAY + 16)
        if not result.status["capture_valid"] or result.capture_end_edge is None:
            raise SystemExit(f"capture at edge {edge} did not complete: {result.status}")

        # the model's equalizer must agree with the outputs the channel was fed
        model_outputs = dict(result.eq_outputs[BAND])
        for n in range(first, first + 1024):
            expected = join_iq(int(outputs[n].real), int(outputs[n].imag))
            if model_outputs[sample_edge(n) + 21] != expected:
                raise SystemExit(f"equalizer output of sample {n} differs from the channel input")
        return result

    def update(edge):
        if model.command(edge, "update") != "OKAY":
            raise SystemExit(f"update at edge {edge} refused")
        result = model.run(edge + 16500)
        if result.update_end_edge is None or result.update_end_edge <= edge:
            raise SystemExit(f"update at edge {edge} did not end")
        return result

    edge = 128
    result = capture(edge)
    before = error_power_db(result, centre)
    start = before
    figures = []
    print("update   error before (dB)   error after (dB)")
    for k in range(1, UPDATES + 1):
        edge = result.capture_end_edge + 32
        edge += edge & 1
        result = update(edge)

        edge = result.update_end_edge + 128
        edge += edge & 1
        result = capture(edge)
        after = error_power_db(result, centre)
        figures.append(after)
        print(f"{k:6d}   {before:19.2f}   {after:16.2f}")
        before = after

    reduction = start - figures[3]
    print(f"reduction after 4 updates: {reduction:.2f} dB (required {REQUIRED_DB:.1f} dB)")
    if reduction < REQUIRED_DB:
        print("FAIL: the updates do not remove the echoes")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
