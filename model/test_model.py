#!/usr/bin/env python3
import math
import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from duc_model import (HALFBAND_COEFFICIENTS, QUARTER_WAVE, DucModel, HalfbandStage,  # noqa: E402
                       Interpolator, ModelError, combine, join_iq, mix, sat, sine, split_iq, update_gains,
                       updated_tap)

UNIT = 0x40000


def random_words(rng, count, amplitude=32767):
    return [join_iq(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
            for _ in range(count)]


def ceil_even(edge):
    return edge + (edge & 1)


def capture_stream(model, band, first_edge, count, feedback_delay=3, feedback=None):
    """Band samples every 16 edges and their feedback a few edges later."""
    rng = random.Random(band * 1000 + first_edge)
    words = random_words(rng, count, 8000)
    for n, word in enumerate(words):
        edge = first_edge + 16 * n
        model.band_sample(edge, band, word)
        model.feedback_sample(edge + feedback_delay, band, feedback(n, word) if feedback else word)
    return words


# EQUALIZER

def test_unit_tap_is_pure_delay():
    for lanes in (1, 2, 3):
        model = DucModel(lanes=lanes)
        centre = 4 * lanes
        words = random_words(random.Random(lanes), 60)
        for n, word in enumerate(words):
            model.band_sample(5 + 16 * n, 1, word)
        result = model.run(5 + 16 * 60 + 40)
        outputs = result.eq_outputs[1]
        assert len(outputs) == 60
        for n, (edge, word) in enumerate(outputs):
            assert edge == 5 + 16 * n + 21
            assert word == (words[n - centre] if n >= centre else 0)
        assert result.eq_outputs[0] == []


def equalizer_outputs(tap_i, tap_q, inputs):
    """Band 0 outputs for the inputs with only the centre tap set, by writes committed at edge 0."""
    model = DucModel()
    centre = model.taps // 2
    model.coef_write(0, centre, "I", tap_i)
    model.coef_write(0, centre, "Q", tap_q)
    for n, (i, q) in enumerate(list(inputs) + [(0, 0)] * centre):
        model.band_sample(16 + 16 * n, 0, join_iq(i, q))
    result = model.run(16 * (len(inputs) + centre) + 64)
    return [split_iq(word) for _, word in result.eq_outputs[0]][centre:]


def test_equalizer_rounding():
    # one LSB of the 12-bit tap is 1/1024, so x = 512 lands exactly on a half
    inputs = [(512, -512), (-512, 512), (1535, -1535), (1536, -1536), (513, -513)]
    outputs = equalizer_outputs(0x00100, 0, inputs)
    assert outputs == [(1, 0), (0, 1), (1, -1), (2, -1), (1, -1)]

    # the low 8 bits of a coefficient are not used
    assert equalizer_outputs(0x001FF, 0x000FF, inputs) == outputs


def test_equalizer_saturation():
    inputs = [(32767, -32768), (-32768, 32767), (1000, 0)]
    assert equalizer_outputs(0x7FF00, 0, inputs) == [(32767, -32768), (-32768, 32767), (1999, 0)]
    assert equalizer_outputs(0x80000, 0, inputs) == [(-32768, 32767), (32767, -32768), (-2000, 0)]

    # j times x
    assert equalizer_outputs(0, UNIT, [(100, 200), (-32768, 5)]) == [(-200, 100), (-5, -32768)]


def test_equalizer_sum_over_taps():
    rng = random.Random(11)
    model = DucModel()
    taps = [(rng.randint(-0x80000, 0x7FFFF), rng.randint(-0x80000, 0x7FFFF)) for _ in range(model.taps)]
    for k, (ci, cq) in enumerate(taps):
        model.coef_write(0, k, "I", ci)
        model.coef_write(0, k, "Q", cq)
    words = random_words(rng, 40)
    for n, word in enumerate(words):
        model.band_sample(16 + 16 * n, 0, word)
    result = model.run(16 * 41 + 64)

    samples = [split_iq(word) for word in words]
    for n, (_, word) in enumerate(result.eq_outputs[0]):
        acc_i = 0
        acc_q = 0
        for k in range(model.taps):
            if n - k < 0:
                continue
            xi, xq = samples[n - k]
            ci = taps[k][0] >> 8
            cq = taps[k][1] >> 8
            acc_i += xi * ci - xq * cq
            acc_q += xi * cq + xq * ci
        expected = (max(-32768, min(32767, (acc_i + 512) >> 10)), max(-32768, min(32767, (acc_q + 512) >> 10)))
        assert split_iq(word) == expected


# HALFBAND STAGES

class LinearStage(HalfbandStage):
    def finish(self, accumulator):
        return accumulator


def test_halfband_impulse_response():
    for coefficients in HALFBAND_COEFFICIENTS:
        m = len(coefficients)
        stage = LinearStage(coefficients)
        outputs = []
        for value in [1] + [0] * (2 * m):
            outputs.extend(stage.push(value))
        expected = []
        for q in reversed(coefficients):
            expected += [q, 0]
        expected[-1] = 1 << 17
        for q in coefficients:
            expected += [q, 0]
        expected.pop()
        assert outputs[:4 * m - 1] == expected
        assert not any(outputs[4 * m - 1:])


def test_halfband_dc_gain_is_one():
    for coefficients in HALFBAND_COEFFICIENTS:
        assert sum(coefficients) == 1 << 16
        for value in (32767, -32768, 12345, -1, 1):
            stage = HalfbandStage(coefficients)
            outputs = []
            for _ in range(4 * len(coefficients)):
                outputs.extend(stage.push(value))
            assert set(outputs[4 * len(coefficients):]) == {value}


def test_halfband_rounding_half_up():
    # -8822 * -32768 and 74358 * -32768 are both odd multiples of 2^16
    stage = HalfbandStage(HALFBAND_COEFFICIENTS[2])
    outputs = []
    for value in (-32768, 0, 0, 0):
        outputs.extend(stage.push(value))
    assert outputs[:7] == [2206, 0, -18589, -32768, -18589, 0, 2206]


def test_halfband_saturation():
    for coefficients in HALFBAND_COEFFICIENTS:
        signs = [1 if q > 0 else -1 for q in coefficients]
        pattern = list(reversed(signs)) + signs
        for scale, limit in ((32767, 32767), (-32768, -32768)):
            stage = HalfbandStage(coefficients)
            for sign in pattern:
                even, _ = stage.push(sign * scale)
            assert even == limit


def test_halfband_matches_formula():
    rng = random.Random(5)
    for coefficients in HALFBAND_COEFFICIENTS:
        m = len(coefficients)
        stage = HalfbandStage(coefficients)
        inputs = [rng.choice((-32768, 32767, rng.randint(-32768, 32767))) for _ in range(300)]

        def x(index):
            return inputs[index] if index >= 0 else 0

        for n, value in enumerate(inputs):
            even, odd = stage.push(value)
            total = sum(q * (x(n - m + 1 + i) + x(n - m - i)) for i, q in enumerate(coefficients))
            assert even == max(-32768, min(32767, (total + (1 << 16)) >> 17))
            assert odd == x(n - m + 1)


# NCO AND MIXER

def test_quarter_wave_table():
    assert len(QUARTER_WAVE) == 1025
    assert QUARTER_WAVE[0] == 0 and QUARTER_WAVE[1024] == 32767 and QUARTER_WAVE[512] == 23170
    assert all(a <= b for a, b in zip(QUARTER_WAVE, QUARTER_WAVE[1:]))
    for k in range(1025):
        assert QUARTER_WAVE[k] == math.floor(32767 * math.sin(math.pi * k / 2048) + 0.5)


def test_quarter_wave_table_matches_generator():
    import nco_table
    assert nco_table.quarter_wave_table() == QUARTER_WAVE


def test_sine_symmetries():
    for p in range(4096):
        assert sine(p) == -sine((p + 2048) & 0xFFF)
        assert sine(p) == sine((2048 - p) & 0xFFF)
        cosine = sine((p + 1024) & 0xFFF)
        assert cosine == sine((1024 - p) & 0xFFF)
        assert abs(sine(p) ** 2 + cosine ** 2 - 32767 ** 2) <= 2 * 32767


def test_mixer_zero_word_is_identity():
    for value in list(range(-32768, 32768, 97)) + [-32768, -16384, -16383, 16384, 16385, 32767]:
        i, q = mix(value, -value if value > -32768 else 5, 0)
        if -16384 < value <= 16384:
            assert i == value
        else:
            assert i == value - (1 if value > 0 else -1)
        assert abs(i - value) <= 1
    assert mix(0, 0, 0) == (0, 0)
    assert mix(1000, -1000, 0) == (1000, -1000)


def test_nco_advances_per_mixed_sample():
    model = DucModel()
    model.set_freq(0, 1 << 30)
    for n in range(40):
        model.band_sample(16 * n, 0, join_iq(10000, 0))
    result = model.run(16 * 40 + 60)
    words = dict(result.outputs)

    # settled after the centre delay and the halfband histories
    a = (10000 * 32767 + (1 << 14)) >> 15
    expected = [(a, 0), (0, a), (-a, 0), (0, -a)]
    for n in range(26, 40):
        for j in range(8):
            assert split_iq(words[16 * n + 44 + 2 * j]) == expected[(8 * n + j) % 4]


# COMPOSITE PAIRING

def band_alone(words, start, band, word_per_sample):
    """Mixed samples of one band keyed by output edge, with the unit tap."""
    interpolator = Interpolator()
    phase = 0
    slots = {}
    for n in range(len(words)):
        i, q = split_iq(words[n - 8]) if n >= 8 else (0, 0)
        for j, (hi, hq) in enumerate(interpolator.push(i, q)):
            slots[ceil_even(start + 16 * n + (44, 45)[band] + 2 * j)] = mix(hi, hq, phase)
            phase = (phase + word_per_sample) & 0xFFFFFFFF
    return slots


def test_composite_pairing_every_phase():
    rng = random.Random(3)
    freq = (0x12345678, 0x9ABCDEF1)
    for phase in range(16):
        model = DucModel()
        model.set_freq(0, freq[0])
        model.set_freq(1, freq[1])
        words0 = random_words(rng, 24, 30000)
        words1 = random_words(rng, 14, 30000)
        start0 = 101
        start1 = 101 + phase
        for n, word in enumerate(words0):
            model.band_sample(start0 + 16 * n, 0, word)
        for n, word in enumerate(words1):
            model.band_sample(start1 + 16 * n, 1, word)
        end = start0 + 16 * 24 + 80
        outputs = model.run(end).outputs

        slots0 = band_alone(words0, start0, 0, freq[0])
        slots1 = band_alone(words1, start1, 1, freq[1])
        assert [edge for edge, _ in outputs] == list(range(0, end + 1, 2))
        for edge, word in outputs:
            a = slots0.get(edge, (0, 0))
            b = slots1.get(edge, (0, 0))
            assert split_iq(word) == (sat(a[0] + b[0], 16), sat(a[1] + b[1], 16)), (phase, edge)

        # band 1 has stopped, and band 0 alone is left
        last1 = max(slots1)
        assert last1 == ceil_even(start1 + 16 * 13 + 45 + 14)
        for edge, word in outputs:
            if edge > last1:
                assert split_iq(word) == slots0.get(edge, (0, 0))
            if edge < ceil_even(start0 + 44):
                assert word == 0


# CLIP FLAG

CLIPPED = 1 << 10


def test_combine_range_edges():
    for a, b, clips in (((16384, 0), (16383, 0), False), ((16384, 0), (16384, 0), True),
                        ((-16384, 0), (-16384, 0), False), ((-16384, 0), (-16385, 0), True),
                        ((0, 32767), None, False), ((5, -20000), (-5, -12768), False),
                        ((5, -20000), (-5, -12769), True), ((-32768, 32767), (32767, -32768), False)):
        word, clipped = combine(a, b)
        assert clipped == clips, (a, b)
        assert combine(b, a) == (word, clipped)
    assert combine((20000, 20000), (20000, -20000)) == (join_iq(32767, 0), True)
    assert combine(None, None) == (0, False)


def held_levels(level0, level1, freq1):
    """A model whose bands each ran alone at one word until their histories held only it."""
    model = DucModel()
    model.set_freq(1, freq1)
    for n in range(32):
        model.band_sample(100 + 16 * n, 0, join_iq(*level0))
    for n in range(32):
        model.band_sample(1001 + 16 * n, 1, join_iq(*level1))
    return model


def single_clip(clear_offset=None, clipped=True):
    """Band 0 at 16384 with band 1 turning by an eighth of a cycle per mixed sample, so only the
    first word of the band 1 sample at 2001 clips, at edge 2046."""
    model = held_levels((16384, 0), (16384, 0), 1 << 29)
    for n in range(20):
        model.band_sample(1900 + 16 * n, 0, join_iq(16384, 0))
    model.band_sample(2001, 1, join_iq(16384, 0))
    if clear_offset is not None:
        model.clear_status(2046 + clear_offset, clipped=clipped)
    return model


def test_clip_flag_single_word():
    model = single_clip()
    result = model.run(2200)
    assert result.clip_edges == [2046]
    words = dict(result.outputs)
    assert split_iq(words[2046]) == (32767, 0)
    assert split_iq(words[2048]) == (16384 + 11585, 11585)
    assert result.status["clipped"] == 1 and result.status_value == CLIPPED
    assert model.read_status(2046) == 0 and model.read_status(2048) == CLIPPED
    assert model.run(2000).status["clipped"] == 0


def test_clip_flag_clear_at_handshake():
    # The word leaves two edges before, at, and two edges after the clear at h. A read at h
    # shows words up to h - 2, one at h + 2 the word at h.
    for offset, at_h, after_h, remains in ((2, CLIPPED, 0, 0), (0, 0, CLIPPED, CLIPPED), (-2, 0, 0, CLIPPED)):
        model = single_clip(offset)
        h = 2046 + offset
        assert model.read_status(h) == at_h, offset
        assert model.read_status(h + 2) == after_h, offset
        assert model.read_status(2200) == remains, offset

    # a write of 0 to bit 10 leaves the flag
    model = single_clip(40, clipped=False)
    assert model.read_status(2200) == CLIPPED

    # clearing rate_error1 alone leaves the flag, and both clear in one write
    model = single_clip()
    model.band_sample(2101, 1, join_iq(16384, 0))
    model.band_sample(2105, 1, join_iq(16384, 0))
    assert model.run(2200).clip_edges == [2046, 2146]
    assert model.read_status(2200) == CLIPPED | 0x200
    model.clear_status(2210, rate_error1=True)
    assert model.read_status(2230) == CLIPPED
    model.clear_status(2240, rate_error1=True, clipped=True)
    assert model.read_status(2260) == 0


def test_clip_flag_sums_that_just_fit():
    # At phase 0 the mixer passes 16384 and -16383 and moves -16386 to -16385.
    for level0, level1, expected in (((16384, -16383), (16383, -16386), (32767, -32768)),
                                     ((-16383, 16384), (-16386, 16383), (-32768, 32767))):
        model = held_levels(level0, level1, 0)
        for n in range(8):
            model.band_sample(2000 + 16 * n, 0, join_iq(*level0))
            model.band_sample(2001 + 16 * n, 1, join_iq(*level1))
        result = model.run(2300)
        words = [split_iq(word) for edge, word in result.outputs if 2046 <= edge < 2044 + 128]
        assert words == [expected] * 63
        assert result.clip_edges == [] and model.read_status(2300) == 0

        # one more in band 1 clips every word that both bands share
        model = held_levels(level0, (level1[0] + (1 if level1[0] > 0 else -1), level1[1]), 0)
        for n in range(8):
            model.band_sample(2000 + 16 * n, 0, join_iq(*level0))
            model.band_sample(2001 + 16 * n, 1, join_iq(level1[0] + (1 if level1[0] > 0 else -1), level1[1]))
        assert len(model.run(2300).clip_edges) == 63
        assert model.read_status(2300) == CLIPPED


# COEFFICIENT COMMIT RULE

def commit_edges(requests, samples):
    model = DucModel()
    for edge, band in samples:
        model.band_sample(edge, band, join_iq(100, 0))
    for request, entry in requests:
        model.coef_write(request, entry, "Q", 1)
    return {(request, entry): commit for request, commit, entry, _ in model.run(400).commits}


def test_commit_rule_examples():
    # band 0 window [101, 109], band 1 window [109, 117], band 0 window [117, 125]
    samples = [(100, 0), (100, 1), (116, 0)]
    requests = [(100, 0), (101, 1), (105, 2), (109, 3), (110, 4), (105, 16), (109, 17), (112, 18), (118, 5)]
    commits = commit_edges(requests, samples)
    assert commits == {(100, 0): 100, (101, 1): 110, (105, 2): 110, (109, 3): 110, (110, 4): 110,
                       (105, 16): 105, (109, 17): 118, (112, 18): 118, (118, 5): 126}

    # two band 0 windows back to back, [108, 116] and [117, 125]
    commits = commit_edges([(110, 3)], [(99, 1), (100, 0), (116, 0)])
    assert commits == {(110, 3): 126}


def test_commit_takes_effect_after_window_start():
    for request, new_for_first in ((100, True), (101, False), (109, False)):
        model = DucModel()
        model.band_sample(100, 0, join_iq(1000, 0))
        model.band_sample(116, 0, join_iq(1000, 0))
        model.coef_write(request, 0, "I", 0x20000)
        outputs = [split_iq(word) for _, word in model.run(200).eq_outputs[0]]
        assert outputs[0] == ((500, 0) if new_for_first else (0, 0))
        assert outputs[1] == (500, 0)


# RATE CHECK

def test_rate_check_drops_early_samples():
    model = DucModel()
    for edge in (0, 15, 16, 31, 40, 56):
        model.band_sample(edge, 0, join_iq(edge, 0))
    model.band_sample(3, 1, join_iq(1, 0))
    result = model.run(200)
    assert result.rate_drops == [[15, 31], []]
    assert result.status["rate_error0"] == 1 and result.status["rate_error1"] == 0
    assert [edge for edge, _ in result.eq_outputs[0]] == [21, 37, 61, 77]

    model.clear_status(100, rate_error0=True)
    assert model.run(101).status["rate_error0"] == 0


# CAPTURE

def run_capture(h, band=0, offset=0, first_edge=10, count=1040, feedback_delay=3, extra=()):
    model = DucModel()
    model.set_offset(offset)
    words = capture_stream(model, band, first_edge, count, feedback_delay,
                           feedback=lambda n, word: join_iq(n, -n))
    for kind, edge, value in extra:
        if kind == "feedback":
            model.feedback_sample(edge, value, join_iq(7, 7))
    answer = model.command(h, "capture", band=band)
    return model, words, answer


def test_capture_arming_and_offset():
    # samples at 10 + 16n, so the one at 106 is the first at h + 6 or later
    model, words, answer = run_capture(100, offset=2, feedback_delay=0)
    assert answer == "OKAY"
    assert model.run(101).status["busy"] == 1 and model.run(100).status["busy"] == 0
    result = model.run(20000)
    assert result.status["capture_valid"] == 1 and result.status["busy"] == 0
    assert result.captured_reference == words[6:6 + 1024]

    # feedback at 106 is counted, the first two counted are skipped
    assert result.captured_feedback[0] == join_iq(8, -8)
    assert result.captured_feedback[-1] == join_iq(8 + 1023, -(8 + 1023))
    assert result.capture_end_edge == 10 + 16 * (6 + 1023 + 2) + 1


def test_capture_feedback_gap_limit():
    for gap, fails in ((32, False), (33, True)):
        model = DucModel()
        words = random_words(random.Random(1), 1100, 5000)
        for n, word in enumerate(words):
            model.band_sample(16 * n, 1, word)

        # counted feedback every 16 edges from reference sample 0 at edge 16, one gap in it
        edge = 16
        for n in range(1100):
            model.feedback_sample(edge, 1, join_iq(n, 0))
            edge += gap if n == 100 else 16
        model.command(10, "capture", band=1)
        result = model.run(20000)
        assert result.status["capture_error"] == int(fails)
        assert result.status["capture_valid"] == int(not fails)
        if fails:
            assert result.capture_end_edge == 16 + 16 * 100 + 33 + 1


def test_capture_reference_gap_and_band_switch():
    # two band samples missing, so 48 edges between reference samples
    model = DucModel()
    for n in range(1100):
        if n not in (200, 201):
            model.band_sample(16 * n, 0, join_iq(n, 0))
        model.feedback_sample(16 * n + 1, 0, join_iq(n, 0))
    model.command(4, "capture", band=0)
    result = model.run(20000)
    assert result.status["capture_error"] == 1
    assert result.capture_end_edge == 16 * 199 + 33 + 1

    # a band 1 feedback sample while the band 0 capture runs
    model, _, _ = run_capture(100, extra=[("feedback", 3000, 1)])
    result = model.run(20000)
    assert result.status["capture_error"] == 1 and result.capture_end_edge == 3001
    assert model.command(3010, "update") == "SLVERR"


# UPDATE

def closed_form_gain(k, amplitude, feedback, centre=8, length=1024):
    fr, fi = feedback
    errors_r = (amplitude - fr) * (length - max(k, centre)) - fr * max(0, centre - k)
    errors_i = -fi * (length - k)
    return amplitude * errors_r, amplitude * errors_i


def test_update_hand_case():
    model = DucModel()
    model.set_step(0, 1)
    for n in range(1100):
        model.band_sample(16 * n, 0, join_iq(1000, 0))
        model.feedback_sample(16 * n + 3, 0, join_iq(900, 50))
    assert model.command(64, "capture", band=0) == "OKAY"
    capture_end = model.run(18000).capture_end_edge
    h = ceil_even(capture_end + 10)
    assert model.command(h, "update") == "OKAY"
    result = model.run(h + 16500)

    expected = []
    for k in range(16):
        gr, gi = closed_form_gain(k, 1000, (900, 50))
        start = UNIT if k == 8 else 0
        expected.append((start + ((gr + (1 << 20)) >> 21), (gi + (1 << 20)) >> 21))
    assert expected[0] == (45, -24) and expected[8] == (UNIT + 48, -24)
    assert result.coefficients[:16] == expected
    assert result.coefficients[16:] == [(UNIT if k == 8 else 0, 0) for k in range(16)]

    # request edges, and busy falls the edge after the last commit
    writes = [c for c in result.commits if c[3] == "W0"]
    assert [request for request, _, _, _ in writes] == [h + 24 + 1024 * (k + 1) for k in range(16)]
    assert result.update_end_edge == writes[-1][1] + 1
    assert result.update_end_edge - h <= 16430
    assert result.status["busy"] == 0 and result.status["capture_valid"] == 1


def test_update_conjugate_and_saturation():
    reference = [(0, 300)] * 1024
    feedback = [(0, 0)] * 1024
    gains = update_gains(reference, feedback, 16, 8)
    assert gains[0] == (300 * 300 * 1016, 0)
    assert gains[12] == (300 * 300 * 1012, 0)

    reference = [(300, 0)] * 1024
    feedback = [(0, -200)] * 1024
    gains = update_gains(reference, feedback, 16, 8)
    assert gains[8] == (300 * 300 * 1016, 200 * 300 * 1016)

    # e = (-B, A) against x = (0, A): e * conj(x) = A^2 + jAB
    reference = [(0, 300)] * 1024
    feedback = [(200, 0)] * 1024
    gains = update_gains(reference, feedback, 16, 8)
    assert gains[8] == (300 * 300 * 1016, 300 * 200 * 1016)

    # random data against complex arithmetic, exact in doubles at these sizes
    rng = random.Random(4)
    reference = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1024)]
    feedback = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(1024)]
    gains = update_gains(reference, feedback, 16, 8)
    x = [complex(*v) for v in reference]
    f = [complex(*v) for v in feedback]
    for k in (0, 5, 8, 15):
        total = sum(((x[n - 8] if n >= 8 else 0) - f[n]) * x[n - k].conjugate() for n in range(k, 1024))
        assert gains[k] == (int(total.real), int(total.imag))

    assert updated_tap((0x7FFF0, -0x7FFF0), (1 << 40, -(1 << 40)), 0) == (0x7FFFF, -0x80000)
    assert updated_tap((0, 0), ((1 << 19) - 1, 1 << 19), 0) == (0, 1)


# COMMANDS

def test_refusals():
    model = DucModel()
    assert model.command(10, "update") == "SLVERR"
    assert model.command(12, 5) == "SLVERR"
    assert model.command(14, "abort") == "OKAY"
    assert model.command(20, "save", set_index=1) == "OKAY"
    assert model.command(22, "capture") == "SLVERR"
    assert model.coef_write(30, 0, "I", 5) == "SLVERR"
    assert model.coef_write(30, 32, "I", 5) == "DECERR"
    result = model.run(40)
    assert result.status["busy"] == 1 and result.status["busy_op"] == 3
    assert result.refused == 4

    end = 20 + 6 + 8 * 32
    assert model.run(end).set_end_edge == end
    assert model.command(end, "capture") == "SLVERR"
    assert model.command(end + 2, "capture") == "OKAY"


def test_abort():
    model = DucModel()
    capture_stream(model, 0, 0, 600)
    assert model.command(40, "capture") == "OKAY"
    assert model.command(2000, "abort") == "OKAY"
    result = model.run(2010)
    assert result.status["busy"] == 0 and result.status["capture_valid"] == 0
    assert result.capture_end_edge == 2007
    assert model.command(2010, "update") == "SLVERR"


def test_save_and_restore():
    model = DucModel()
    model.coef_write(0, 3, "I", 0x12345)
    model.coef_write(2, 20, "Q", -77)
    assert model.command(10, "save", set_index=2) == "OKAY"
    saved = model.run(400).coefficients
    model.coef_write(400, 3, "I", 0)
    model.coef_write(402, 8, "I", 0)
    assert model.run(410).coefficients[8] == (0, 0)
    assert model.command(420, "restore", set_index=2) == "OKAY"
    result = model.run(800)
    assert result.coefficients == saved
    assert saved[3] == (0x12345, 0) and saved[20] == (0, -77)
    assert result.set_end_edge == 420 + 6 + 8 * 31 + 1

    try:
        model.command(810, "restore", set_index=0)
    except ModelError:
        pass
    else:
        raise AssertionError("restore of a set never saved must raise")


def test_reset_values():
    result = DucModel(lanes=3).run(0)
    assert result.coefficients == [(UNIT if k == 12 else 0, 0) for _ in range(2) for k in range(24)]
    assert result.outputs == [(0, 0)]
    assert set(result.status.values()) == {0}
    assert result.status_value == 0 and result.clip_edges == []


# EVENT ORDER

def test_events_in_any_order():
    rng = random.Random(9)
    events = [(16 * n + 2 + 5 * band, band, word)
              for band in (0, 1) for n, word in enumerate(random_words(rng, 50))]
    ordered = DucModel()
    shuffled = DucModel()
    for edge, band, word in sorted(events):
        ordered.band_sample(edge, band, word)
    for edge, band, word in reversed(events):
        shuffled.band_sample(edge, band, word)
    assert ordered.run(900).outputs == shuffled.run(900).outputs

    # a save added before an answered one makes it busy, so the answer would change
    model = DucModel()
    assert model.command(300, "save") == "OKAY"
    assert model.command(290, "save") == "OKAY"
    try:
        model.run(310)
    except ModelError:
        pass
    else:
        raise AssertionError("a changed answer must raise")


# WORKLOAD

def test_workload_speed():
    start = time.perf_counter()
    rng = random.Random(21)
    model = DucModel()
    model.set_freq(0, 0x0800_0000)
    model.set_freq(1, 0xF000_0000)
    for n in range(35000 // 16):
        model.band_sample(16 * n, 0, join_iq(rng.randint(-8000, 8000), rng.randint(-8000, 8000)))
        model.band_sample(16 * n + 7, 1, join_iq(rng.randint(-8000, 8000), rng.randint(-8000, 8000)))
        model.feedback_sample(16 * n + 13, 0, join_iq(rng.randint(-8000, 8000), rng.randint(-8000, 8000)))
    assert model.command(64, "capture", band=0) == "OKAY"
    capture_end = model.run(17000).capture_end_edge
    assert model.command(ceil_even(capture_end + 10), "update") == "OKAY"
    result = model.run(35000)
    elapsed = time.perf_counter() - start
    assert result.update_end_edge is not None and len(result.outputs) == 17501
    assert elapsed < 20.0, f"35,000 edges took {elapsed:.1f} s"


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            traceback.print_exc()
            print(f"FAIL {name}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
