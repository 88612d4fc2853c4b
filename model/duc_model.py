"""Bit-exact reference model of Libeccio-DUC.

Usage::

    from duc_model import DucModel

    model = DucModel(lanes=2)
    model.set_freq(0, 0x0400_0000)
    for n in range(2000):
        model.band_sample(16 * n, 0, words[n])
    answer = model.command(64, "capture", band=0)
    result = model.run(35000)

Edges are clk edges counted from the end of the core reset, and the output edges are the
even ones. Events can be given in any order. A command or a coefficient write answers at
once, so the model first runs up to its edge. An event added later at an edge that has
already been run makes the model start again from edge 0, and ModelError is raised if an
answer already given would change. A setting applies from the edge after the latest edge
the model has been given, so it should be changed while the bands it affects are idle.

Besides outputs, eq_outputs, coefficients, status, update_end_edge, capture_end_edge and
rate_drops, a result carries set_end_edge, refused (the REFUSED count), commits (request
edge, commit edge, entry and port of every coefficient write), the last completed capture
(captured_reference and captured_feedback), clip_edges (the output edges of the words that
clipped) and status_value (STATUS as a register).

A read of STATUS whose handshake falls on edge r returns the state after edge r - 1, which
read_status gives. The clip flag is exact there; a clear of it acts at its handshake edge,
before the word that leaves at that edge sets it again.

Some edges are not fixed by the specification. The model uses the ones below, and the
testbench should compare status and command answers only away from them:

- A capture ends, and busy falls, at the edge after the sample that completes it or after
  the edge at which it fails.
- An update or a restore ends at the edge after its last commit, and a save at
  h + 6 + 16T.
- Restore entry e is requested at h + 6 + 8e, or two edges after the previous commit if
  that is later. Outputs around a restore are compared only outside the transition.
- An abort stops the running operation at h + 6, and busy falls at h + 7, or at the edge
  after the commit of a write that the operation had already requested, if that is later.
- An AXI coefficient write is refused when busy is high before its request edge.
- A capture clears capture_valid when busy rises.

A write whose handshake falls on the edge at which a core reset takes effect goes to
reset_write, which refuses it and counts it in REFUSED.
"""

import bisect
from collections import defaultdict, deque

MASK16 = 0xFFFF
MASK20 = 0xFFFFF
MASK32 = 0xFFFFFFFF

RATE_INTERVAL = 16
WINDOW_CYCLES = 8
EQ_LATENCY = 21
HB3_LATENCY = 37
COMPOSITE_LATENCY = (44, 45)
CAPTURE_LENGTH = 1024
CAPTURE_GAP = 32
UNIT_TAP = 0x40000

# halfband coefficients, q_0 first, from halfband_design.py
HALFBAND_COEFFICIENTS = (
    (82128, -23839, 10759, -4864, 1907, -555),
    (78223, -15230, 2543),
    (74358, -8822),
)

OPERATION_CODES = {"capture": 1, "update": 2, "save": 3, "restore": 4, "abort": 7}
OPERATION_NAMES = {code: name for name, code in OPERATION_CODES.items()}

# STATUS bits of the one-bit fields, with busy_op in bits 3:1
STATUS_BITS = dict(busy=0, capture_valid=4, captured_band=5, capture_error=6, rate_error0=8, rate_error1=9,
                   clipped=10)


class ModelError(Exception):
    pass


# ARITHMETIC

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_iq(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_iq(i, q):
    return ((i & MASK16) << 16) | (q & MASK16)


def status_value(status):
    """STATUS register value of a status dictionary."""
    value = status["busy_op"] << 1
    for name, bit in STATUS_BITS.items():
        value |= status[name] << bit
    return value


def combine(a, b):
    """Output word of two mixed samples, either of them None, and whether it clipped."""
    ai, aq = a if a is not None else (0, 0)
    bi, bq = b if b is not None else (0, 0)
    i = sat(ai + bi, 16)
    q = sat(aq + bq, 16)
    return join_iq(i, q), i != ai + bi or q != aq + bq


def tap_value(coefficient):
    """Upper 12 bits of a 20-bit coefficient, as the equalizer multiplies it."""
    return coefficient >> 8


def equalize(samples, taps):
    """One equalizer output. samples[k] is x[n-k]; taps[k] is the (I, Q) 20-bit pair of tap k."""
    acc_i = 0
    acc_q = 0
    for (xi, xq), (ci, cq) in zip(samples, taps):
        ci = tap_value(ci)
        cq = tap_value(cq)
        acc_i += xi * ci - xq * cq
        acc_q += xi * cq + xq * ci
    return sat(rnd(acc_i, 10), 16), sat(rnd(acc_q, 10), 16)


# QUARTER-WAVE TABLE

def _arctan_inverse(x, one):
    power = one // x
    total = power
    square = x * x
    divisor = 3
    sign = -1
    while power:
        power //= square
        total += sign * (power // divisor)
        sign = -sign
        divisor += 2
    return total


def quarter_wave_table():
    """Q[k] = floor(32767 * sin(pi * k / 2048) + 0.5) for k = 0 .. 1024, in integers."""
    bits = 160
    one = 1 << bits
    pi = 4 * (4 * _arctan_inverse(5, one) - _arctan_inverse(239, one))
    table = []
    for k in range(1025):
        angle = pi * k // 2048
        term = angle
        total = angle
        n = 1
        while term:
            term = -term * angle // one * angle // one // ((2 * n) * (2 * n + 1))
            total += term
            n += 1
        scaled = 32767 * total + (one >> 1)

        # The fixed-point sine is good to far better than 2^-100, so only a value within
        # that distance of a rounding boundary could come out wrong.
        fraction = scaled & (one - 1)
        assert min(fraction, one - fraction) > (1 << (bits - 100))
        table.append(scaled >> bits)
    return table


QUARTER_WAVE = quarter_wave_table()


def sine(phase):
    """Table sine of a 12-bit phase."""
    quadrant = phase >> 10
    r = phase & 0x3FF
    if quadrant == 0:
        return QUARTER_WAVE[r]
    if quadrant == 1:
        return QUARTER_WAVE[1024 - r]
    if quadrant == 2:
        return -QUARTER_WAVE[r]
    return -QUARTER_WAVE[1024 - r]


def mix(i, q, phase):
    """Mixer output for a 32-bit accumulator phase."""
    p = (phase >> 20) & 0xFFF
    s = sine(p)
    c = sine((p + 1024) & 0xFFF)
    return sat(rnd(i * c - q * s, 15), 16), sat(rnd(i * s + q * c, 15), 16)


# HALFBAND STAGE

class HalfbandStage:
    """One interpolate-by-2 halfband stage for one component."""

    def __init__(self, coefficients):
        self.coefficients = tuple(coefficients)
        self.half = len(self.coefficients)
        self.window = [0] * (2 * self.half)

    def finish(self, accumulator):
        return sat(rnd(accumulator, 17), 16)

    def push(self, value):
        window = self.window
        window.pop(0)
        window.append(value)
        m = self.half
        accumulator = 0
        for i, coefficient in enumerate(self.coefficients):
            accumulator += coefficient * (window[m + i] + window[m - 1 - i])
        return self.finish(accumulator), self.finish(window[m] << 17)


class Interpolator:
    """HB1, HB2 and HB3 of one band, I and Q."""

    def __init__(self):
        self.stages = [(HalfbandStage(c), HalfbandStage(c)) for c in HALFBAND_COEFFICIENTS]

    def push(self, i, q):
        samples = [(i, q)]
        for stage_i, stage_q in self.stages:
            upsampled = []
            for si, sq in samples:
                even_i, odd_i = stage_i.push(si)
                even_q, odd_q = stage_q.push(sq)
                upsampled.append((even_i, even_q))
                upsampled.append((odd_i, odd_q))
            samples = upsampled
        return samples


# UPDATE ARITHMETIC

def update_gains(reference, feedback, taps, centre):
    """g_k for k = 0 .. taps-1 from the captured (I, Q) lists."""
    length = len(reference)
    error = []
    for n in range(length):
        fr, fi = feedback[n]
        if n >= centre:
            xr, xi = reference[n - centre]
            error.append((xr - fr, xi - fi))
        else:
            error.append((-fr, -fi))

    gains = []
    for k in range(taps):
        real = 0
        imag = 0
        for (er, ei), (xr, xi) in zip(error[k:], reference[:length - k]):
            real += er * xr + ei * xi
            imag += ei * xr - er * xi
        gains.append((real, imag))
    return gains


def updated_tap(tap, gain, step):
    shift = 20 + step
    return (sat(tap[0] + rnd(gain[0], shift), 20), sat(tap[1] + rnd(gain[1], shift), 20))


# EVENTS AND RESULTS

class _Event:
    __slots__ = ("kind", "edge", "seq", "args")

    def __init__(self, kind, edge, args):
        self.kind = kind
        self.edge = edge
        self.seq = None
        self.args = args


class Result:
    """State of the model after one edge."""

    def __init__(self, simulation, until_edge):
        band_out = simulation.band_out
        outputs = []
        for edge in range(0, until_edge + 1, 2):
            word, _ = combine(band_out[0].get(edge), band_out[1].get(edge))
            outputs.append((edge, word))
        self.outputs = outputs
        self.clip_edges = [edge for edge in simulation.clip_edges if edge <= until_edge]
        self.eq_outputs = [[(edge, word) for edge, word in simulation.eq_outputs[band] if edge <= until_edge]
                           for band in (0, 1)]
        self.coefficients = [tuple(pair) for band in (0, 1) for pair in simulation.coefficients[band]]
        self.status = simulation.status()
        self.status_value = status_value(self.status)
        self.update_end_edge = simulation.update_end_edge
        self.capture_end_edge = simulation.capture_end_edge
        self.set_end_edge = simulation.set_end_edge
        self.rate_drops = [list(drops) for drops in simulation.rate_drops]
        self.refused = simulation.refused
        self.commits = list(simulation.commits)
        memory = simulation.capture_memory
        self.captured_reference = [join_iq(i, q) for i, q in memory[0]] if memory else None
        self.captured_feedback = [join_iq(i, q) for i, q in memory[1]] if memory else None


# SIMULATION

class _Operation:
    def __init__(self, kind, command_edge):
        self.kind = kind
        self.command_edge = command_edge
        self.killed = False
        self.done = False


class _Capture:
    def __init__(self, operation, band, offset, arm_edge):
        self.operation = operation
        self.band = band
        self.offset = offset
        self.arm_edge = arm_edge
        self.reference = []
        self.feedback = []
        self.counted = 0
        self.first_edge = None
        self.last_reference = None
        self.last_feedback = None


class _Write:
    __slots__ = ("port", "entry", "band", "value_i", "value_q", "request", "on_commit", "operation")

    def __init__(self, port, entry, band, value_i, value_q, request, on_commit=None, operation=None):
        self.port = port
        self.entry = entry
        self.band = band
        self.value_i = value_i
        self.value_q = value_q
        self.request = request
        self.on_commit = on_commit
        self.operation = operation


class _Simulation:
    def __init__(self, lanes, events):
        self.taps = 8 * lanes
        self.centre = 4 * lanes
        self.entries = 2 * self.taps
        self.edge = -1
        self.responses = {}

        # events by edge
        self.band_events = ({}, {})
        self.feedback_events = {}
        self.requests = defaultdict(list)
        self.actions = defaultdict(list)
        self.settings = {}

        # datapath state
        self.last_accepted = [None, None]
        self.history = ([], [])
        self.window_free = 0
        self.window_starts = {}
        self.windows = (deque(maxlen=4), deque(maxlen=4))
        self.interpolators = (Interpolator(), Interpolator())
        self.phase = [0, 0]
        self.eq_outputs = ([], [])
        self.band_out = ({}, {})
        self.mixing = defaultdict(list)

        # coefficient file
        self.coefficients = tuple([[0, 0] for _ in range(self.taps)] for _ in (0, 1))
        for band in (0, 1):
            self.coefficients[band][self.centre] = [UNIT_TAP, 0]
        self.pending_writes = []
        self.commits = []

        # control state
        self.busy = False
        self.busy_op = 0
        self.capture_valid = False
        self.captured_band = 0
        self.capture_error = False
        self.rate_error = [False, False]
        self.rate_drops = ([], [])
        self.clipped = False
        self.clip_edges = []
        self.refused = 0
        self.operation = None
        self.capture = None
        self.capture_memory = None
        self.sets = [None] * 4
        self.update_end_edge = None
        self.capture_end_edge = None
        self.set_end_edge = None

        for event in events:
            self.add(event)

    # EVENT INTAKE
    def add(self, event):
        kind = event.kind
        if kind == "band":
            band, word = event.args
            if event.edge in self.band_events[band]:
                raise ModelError(f"two band {band} samples at edge {event.edge}")
            self.band_events[band][event.edge] = word
        elif kind == "feedback":
            if event.edge in self.feedback_events:
                raise ModelError(f"two feedback samples at edge {event.edge}")
            self.feedback_events[event.edge] = event.args
        elif kind == "setting":
            name, band, value = event.args
            timeline = self.settings.setdefault((name, band), ([], []))
            position = bisect.bisect_right(timeline[0], event.edge)
            timeline[0].insert(position, event.edge)
            timeline[1].insert(position, value)
        else:
            self.requests[event.edge].append(event)

    def setting(self, name, band, edge):
        timeline = self.settings.get((name, band))
        if timeline is None:
            return 0
        position = bisect.bisect_right(timeline[0], edge)
        return timeline[1][position - 1] if position else 0

    def status(self):
        return dict(busy=int(self.busy), busy_op=self.busy_op, capture_valid=int(self.capture_valid),
                    captured_band=self.captured_band, capture_error=int(self.capture_error),
                    rate_error0=int(self.rate_error[0]), rate_error1=int(self.rate_error[1]),
                    clipped=int(self.clipped))

    # EDGE LOOP
    def advance(self, target):
        for edge in range(self.edge + 1, target + 1):
            self.edge = edge

            requests = self.requests.pop(edge, None)
            if requests:
                for event in sorted(requests, key=lambda e: e.seq):
                    self.responses[event.seq] = self.request(event, edge)

            actions = self.actions.pop(edge, None)
            if actions:
                for action in actions:
                    action(edge)

            if not edge & 1:
                self.output_word(edge)

            capture = self.capture
            if capture is not None and capture.first_edge is not None:
                self.capture_deadline(capture, edge)

            for band in (0, 1):
                word = self.band_events[band].get(edge)
                if word is not None:
                    self.band_sample(edge, band, word)
            feedback = self.feedback_events.get(edge)
            if feedback is not None:
                self.feedback_sample(edge, *feedback)

            capture = self.capture
            if capture is not None and len(capture.reference) == CAPTURE_LENGTH \
                    and len(capture.feedback) == CAPTURE_LENGTH:
                self.capture_complete(capture, edge)

            start = self.window_starts.pop(edge, None)
            if start is not None:
                self.compute_window(*start)

            mixing = self.mixing.pop(edge, None)
            if mixing:
                for item in mixing:
                    self.mix_sample(edge, *item)

            if self.pending_writes:
                self.commit(edge)

    # BAND INPUTS AND EQUALIZER
    def band_sample(self, edge, band, word):
        last = self.last_accepted[band]
        if last is not None and edge - last < RATE_INTERVAL:
            self.rate_error[band] = True
            self.rate_drops[band].append(edge)
            return
        self.last_accepted[band] = edge
        sample = split_iq(word)
        history = self.history[band]
        history.append(sample)

        start = max(edge + 1, self.window_free)
        self.window_free = start + WINDOW_CYCLES
        self.window_starts[start] = (band, len(history) - 1, edge)
        self.windows[band].append(start)

        capture = self.capture
        if capture is not None and band == capture.band and edge >= capture.arm_edge \
                and len(capture.reference) < CAPTURE_LENGTH:
            if capture.first_edge is None:
                capture.first_edge = edge
                capture.last_feedback = edge
            capture.reference.append(sample)
            capture.last_reference = edge

    def compute_window(self, band, index, entry_edge):
        history = self.history[band]
        first = max(0, index - self.taps + 1)
        samples = history[index:first - 1:-1] if first > 0 else history[index::-1]
        i, q = equalize(samples, self.coefficients[band])
        self.eq_outputs[band].append((entry_edge + EQ_LATENCY, join_iq(i, q)))

        for j, (hi, hq) in enumerate(self.interpolators[band].push(i, q)):
            self.mixing[entry_edge + HB3_LATENCY + 2 * j].append((band, entry_edge, j, hi, hq))

    # MIXER AND COMPOSITE SLOTS
    def output_word(self, edge):
        a = self.band_out[0].get(edge)
        b = self.band_out[1].get(edge)
        if a is None and b is None:
            return
        _, clips = combine(a, b)
        if clips:
            self.clipped = True
            self.clip_edges.append(edge)

    def mix_sample(self, edge, band, entry_edge, j, i, q):
        phase = self.phase[band]
        mixed = mix(i, q, phase)
        self.phase[band] = (phase + self.setting("freq", band, edge)) & MASK32

        slot = entry_edge + COMPOSITE_LATENCY[band] + 2 * j
        slot += slot & 1
        if slot in self.band_out[band]:
            raise ModelError(f"band {band} mixed samples meet at output edge {slot}")
        self.band_out[band][slot] = mixed

    # COEFFICIENT FILE
    def commit(self, edge):
        remaining = []
        for write in self.pending_writes:
            if write.request > edge or any(s <= edge <= s + WINDOW_CYCLES for s in self.windows[write.band]):
                remaining.append(write)
                continue
            tap = self.coefficients[write.band][write.entry - write.band * self.taps]
            if write.value_i is not None:
                tap[0] = write.value_i
            if write.value_q is not None:
                tap[1] = write.value_q
            self.commits.append((write.request, edge, write.entry, write.port))
            if write.on_commit is not None:
                write.on_commit(edge)
        self.pending_writes = remaining

    def write_request(self, port, entry, value_i, value_q, edge, on_commit=None, operation=None):
        band = entry // self.taps
        self.pending_writes.append(_Write(port, entry, band, value_i, value_q, edge, on_commit, operation))

    # AXI REQUESTS
    def request(self, event, edge):
        if event.kind == "coef_write":
            entry, half, value = event.args
            if entry >= self.entries:
                return "DECERR"
            if self.busy:
                self.refused = min(self.refused + 1, 0xFFFF)
                return "SLVERR"
            value = signed(value, 20)
            if half == 0:
                self.write_request("W1", entry, value, None, edge)
            else:
                self.write_request("W1", entry, None, value, edge)
            return "OKAY"

        if event.kind == "reset_write":
            self.refused = min(self.refused + 1, 0xFFFF)
            return "SLVERR"

        if event.kind == "clear":
            bits = event.args
            if bits.get("clipped"):
                self.clipped = False
            self.actions[edge + 1].append(lambda _edge: self.clear_status(bits))
            return "OKAY"

        code, band, set_index = event.args
        if code == 7:
            self.actions[edge + 6].append(lambda stop_edge: self.abort(stop_edge, edge))
            return "OKAY"
        refused = code not in (1, 2, 3, 4) or self.busy or (code == 2 and not self.capture_valid)
        if refused:
            self.refused = min(self.refused + 1, 0xFFFF)
            return "SLVERR"

        operation = _Operation(OPERATION_NAMES[code], edge)
        self.operation = operation
        self.actions[edge + 1].append(lambda _edge: self.set_busy(code))
        if code == 1:
            self.start_capture(operation, edge, band)
        elif code == 2:
            self.start_update(operation, edge)
        elif code == 3:
            self.start_save(operation, edge, set_index)
        else:
            self.start_restore(operation, edge, set_index)
        return "OKAY"

    def set_busy(self, code):
        self.busy = True
        self.busy_op = code
        if code == 1:
            self.capture_valid = False

    def end_operation(self, operation, edge):
        if self.operation is operation:
            self.operation = None
            self.busy = False
            self.busy_op = 0

    def clear_status(self, bits):
        if bits.get("capture_error"):
            self.capture_error = False
        for band in (0, 1):
            if bits.get(f"rate_error{band}"):
                self.rate_error[band] = False

    def abort(self, stop_edge, abort_edge):
        operation = self.operation
        if operation is None or operation.command_edge >= abort_edge or operation.done or operation.killed:
            return
        operation.killed = True
        if operation.kind == "capture":
            self.capture = None
        elif operation.kind == "save":
            self.sets[operation.set_index] = None

        # A write that the operation has requested still commits, and busy stays until it has.
        def finish(edge):
            if any(write.operation is operation for write in self.pending_writes):
                self.actions[edge + 1].append(finish)
                return
            self.end_operation(operation, edge)
            if operation.kind == "capture":
                self.capture_end_edge = edge
            elif operation.kind == "update":
                self.update_end_edge = edge
            else:
                self.set_end_edge = edge

        self.actions[stop_edge + 1].append(finish)

    # CAPTURE
    def start_capture(self, operation, edge, band):
        offset = self.setting("offset", 0, edge)
        self.capture = _Capture(operation, band, offset, edge + 6)

    def feedback_sample(self, edge, band, word):
        capture = self.capture
        if capture is None or edge < capture.arm_edge:
            return
        if band != capture.band:
            self.capture_failed(capture, edge)
            return
        if capture.first_edge is None or len(capture.feedback) == CAPTURE_LENGTH:
            return
        capture.counted += 1
        capture.last_feedback = edge
        if capture.counted > capture.offset:
            capture.feedback.append(split_iq(word))

    def capture_deadline(self, capture, edge):
        if len(capture.reference) < CAPTURE_LENGTH and edge - capture.last_reference > CAPTURE_GAP:
            self.capture_failed(capture, edge)
        elif len(capture.feedback) < CAPTURE_LENGTH and edge - capture.last_feedback > CAPTURE_GAP:
            self.capture_failed(capture, edge)

    def capture_failed(self, capture, edge):
        operation = capture.operation
        operation.done = True
        self.capture = None

        def finish(end_edge):
            self.capture_error = True
            self.capture_valid = False
            self.capture_end_edge = end_edge
            self.end_operation(operation, end_edge)

        self.actions[edge + 1].append(finish)

    def capture_complete(self, capture, edge):
        operation = capture.operation
        operation.done = True
        self.capture = None

        def finish(end_edge):
            self.capture_valid = True
            self.captured_band = capture.band
            self.capture_memory = (capture.reference, capture.feedback)
            self.capture_end_edge = end_edge
            self.end_operation(operation, end_edge)

        self.actions[edge + 1].append(finish)

    # UPDATE
    def start_update(self, operation, edge):
        band = self.captured_band
        step = self.setting("step", band, edge)
        reference, feedback = self.capture_memory
        gains = update_gains(reference, feedback, self.taps, self.centre)

        def request(request_edge, k):
            if operation.killed:
                return
            tap = self.coefficients[band][k]
            value_i, value_q = updated_tap(tap, gains[k], step)
            on_commit = None
            if k == self.taps - 1:
                on_commit = lambda commit_edge: self.update_committed(operation, commit_edge)
            self.write_request("W0", band * self.taps + k, value_i, value_q, request_edge, on_commit, operation)

        for k in range(self.taps):
            self.actions[edge + 24 + 1024 * (k + 1)].append(lambda request_edge, k=k: request(request_edge, k))

    def update_committed(self, operation, commit_edge):
        operation.done = True

        def finish(end_edge):
            if not operation.killed:
                self.update_end_edge = end_edge
                self.end_operation(operation, end_edge)

        self.actions[commit_edge + 1].append(finish)

    # SAVE AND RESTORE
    def start_save(self, operation, edge, set_index):
        operation.set_index = set_index

        def finish(end_edge):
            if operation.killed:
                return
            operation.done = True
            self.sets[set_index] = [tuple(pair) for band in (0, 1) for pair in self.coefficients[band]]
            self.set_end_edge = end_edge
            self.end_operation(operation, end_edge)

        self.actions[edge + 6 + 8 * self.entries].append(finish)

    def start_restore(self, operation, edge, set_index):
        operation.set_index = set_index
        values = self.sets[set_index]
        if values is None:
            raise ModelError(f"restore at edge {edge} of set {set_index}, which holds unknown values")

        def request(request_edge, entry):
            if operation.killed:
                return
            value_i, value_q = values[entry]
            self.write_request("W1", entry, value_i, value_q, request_edge,
                               lambda commit_edge: committed(commit_edge, entry), operation)

        def committed(commit_edge, entry):
            if entry + 1 < self.entries:
                next_edge = max(edge + 6 + 8 * (entry + 1), commit_edge + 2)
                self.actions[next_edge].append(lambda request_edge: request(request_edge, entry + 1))
                return
            operation.done = True

            def finish(end_edge):
                if not operation.killed:
                    self.set_end_edge = end_edge
                    self.end_operation(operation, end_edge)

            self.actions[commit_edge + 1].append(finish)

        self.actions[edge + 6].append(lambda request_edge: request(request_edge, 0))


# MODEL

class DucModel:
    def __init__(self, lanes=2):
        if lanes not in (1, 2, 3):
            raise ValueError("lanes must be 1, 2 or 3")
        self.lanes = lanes
        self.taps = 8 * lanes
        self.entries = 16 * lanes
        self._events = []
        self._cursor = -1
        self._simulation = None
        self._answers = {}
        self._unverified = {}

    # SETTINGS
    def set_freq(self, band, word):
        self._setting("freq", self._band(band), word & MASK32)

    def set_step(self, band, s):
        if not 0 <= s <= 7:
            raise ValueError("step field is 0 .. 7")
        self._setting("step", self._band(band), s)

    def set_offset(self, offset):
        if not 0 <= offset <= 1023:
            raise ValueError("offset is 0 .. 1023")
        self._setting("offset", 0, offset)

    # EVENTS
    def band_sample(self, edge, band, iq):
        self._add(_Event("band", self._edge(edge), (self._band(band), iq & MASK32)))

    def feedback_sample(self, edge, band, iq):
        self._add(_Event("feedback", self._edge(edge), (self._band(band), iq & MASK32)))

    def command(self, edge, op, band=0, set_index=0):
        edge = self._edge(edge)
        if edge & 1:
            raise ValueError(f"handshake edge {edge} is not an axi_clk edge")
        code = OPERATION_CODES[op] if isinstance(op, str) else int(op)
        if not 0 <= code <= 7 or not 0 <= set_index <= 3:
            raise ValueError("operation code or set index out of range")
        return self._ask(_Event("command", edge, (code, self._band(band), set_index)))

    def coef_write(self, edge, entry, half, value):
        half = {"I": 0, "Q": 1, 0: 0, 1: 1}[half]
        return self._ask(_Event("coef_write", self._edge(edge), (entry, half, value & MASK20)))

    def clear_status(self, edge, capture_error=False, rate_error0=False, rate_error1=False, clipped=False):
        """STATUS write at handshake edge h. Bits 6, 8 and 9 clear at h + 1; the clip flag keeps the
        words that leave from h on."""
        bits = dict(capture_error=capture_error, rate_error0=rate_error0, rate_error1=rate_error1,
                    clipped=clipped)
        return self._ask(_Event("clear", self._edge(edge), bits))

    def read_status(self, edge):
        """STATUS value returned by a read whose handshake falls on edge."""
        edge = self._edge(edge)
        if edge & 1 or edge == 0:
            raise ValueError(f"read handshake edge {edge} is not an axi_clk edge after edge 0")
        return self.run(edge - 1).status_value

    def reset_write(self, edge):
        """Any write whose handshake edge is the one at which a core reset takes effect."""
        edge = self._edge(edge)
        if edge & 1:
            raise ValueError(f"handshake edge {edge} is not an axi_clk edge")
        return self._ask(_Event("reset_write", edge, ()))

    def run(self, until_edge):
        until_edge = self._edge(until_edge)
        self._cursor = max(self._cursor, until_edge)
        simulation = self._simulation
        if simulation is not None and simulation.edge > until_edge:
            earlier = _Simulation(self.lanes, self._events)
            earlier.advance(until_edge)
            return Result(earlier, until_edge)
        self._simulate(until_edge)
        return Result(self._simulation, until_edge)

    # INTERNALS
    @staticmethod
    def _band(band):
        if band not in (0, 1):
            raise ValueError("band is 0 or 1")
        return band

    @staticmethod
    def _edge(edge):
        edge = int(edge)
        if edge < 0:
            raise ValueError("edges start at 0")
        return edge

    def _setting(self, name, band, value):
        self._add(_Event("setting", self._cursor + 1, (name, band, value)), move_cursor=False)

    def _add(self, event, move_cursor=True):
        event.seq = len(self._events)
        self._events.append(event)
        if move_cursor:
            self._cursor = max(self._cursor, event.edge)
        simulation = self._simulation
        if simulation is None:
            return
        if event.edge <= simulation.edge:
            self._simulation = None
            self._unverified = dict(self._answers)
        else:
            simulation.add(event)

    def _ask(self, event):
        self._add(event)
        self._simulate(event.edge)
        answer = self._simulation.responses[event.seq]
        self._answers[event.seq] = answer
        return answer

    def _simulate(self, edge):
        if self._simulation is None:
            self._simulation = _Simulation(self.lanes, self._events)
        simulation = self._simulation
        try:
            simulation.advance(edge)
        except ModelError:
            self._simulation = None
            raise
        for seq in [seq for seq in self._unverified if seq in simulation.responses]:
            answer = self._unverified.pop(seq)
            again = simulation.responses[seq]
            if again != answer:
                event = self._events[seq]
                raise ModelError(f"the answer to the {event.kind} at edge {event.edge} changes from "
                                 f"{answer} to {again} because of an event added after it")
