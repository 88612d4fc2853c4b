#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
CASES = Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "model"))
from duc_model import COMPOSITE_LATENCY, HALFBAND_COEFFICIENTS, DucModel  # noqa: E402

MAGIC = 0x4C445543
MASK32 = 0xFFFFFFFF
UNIT_TAP = 0x40000


# LANE COUNT
def set_lanes(lanes):
    global LANES, TAPS, CENTRE, ENTRIES, ID_VALUE, UPDATE_SPAN
    LANES = lanes
    TAPS = 8 * lanes
    CENTRE = 4 * lanes
    ENTRIES = 16 * lanes
    ID_VALUE = 0x4C440001 + (lanes << 8)
    # An update takes at most 1,024 T + 46 cycles. The runs leave room for the 16,430 of
    # LANES = 2 at every lane count, so only LANES = 3 needs more.
    UPDATE_SPAN = max(16430, 1024 * TAPS + 46)


set_lanes(1)

# REGISTER MAP
REG_ID = 0x000
REG_STATUS = 0x004
REG_REFUSED = 0x008
REG_COMMAND = 0x00C
REG_NCO_FREQ = (0x010, 0x014)
REG_STEP = 0x018
REG_CAPTURE_OFFSET = 0x01C
REG_COEF = (0x400, 0x600)

OKAY, SLVERR, DECERR = 0, 2, 3
CAPTURE, UPDATE, SAVE, RESTORE, ABORT = 1, 2, 3, 4, 7
OP_NAMES = {CAPTURE: "capture", UPDATE: "update", SAVE: "save", RESTORE: "restore", ABORT: "abort"}

# Response limits in clk cycles: 4 cycles of s_axi_aclk for registers, 24 for the coefficient file.
LIMIT_REG = 8
LIMIT_COEF = 24
LIMIT_UNMAPPED = 24

# A restore ends within this many cycles of its command.
RESTORE_SPAN = 400

# STATUS MASKS
BUSY_MASK = 0x00F
ALL_BITS = 0x77F
CLIPPED = 0x400

# CONTROL RECORDS
OP_HEADER = 0x01
OP_POWERUP = 0x02
OP_WRITE = 0x10
OP_READ = 0x11
OP_POLL = 0x12
OP_WRITE_READ = 0x13
OP_SPLIT_WRITE = 0x14
OP_HANG_WRITE = 0x15
OP_HANG_READ = 0x16
OP_HANG_AW = 0x17
OP_TAKE_READ = 0x18
OP_TAKE_WRITE = 0x19
OP_BUSY_SWEEP = 0x1A
OP_WAIT = 0x20
OP_RESET = 0x30
OP_FIRST_CYCLE = 0x31
OP_FIGURE = 0x40
OP_LABEL = 0x41
OP_END = 0x7F

EXACT = 0x40
MARK = 0x80
FIGURE = 0x80
FIRST_READ = 0x01
FIRST_WRITE = 0x02
GARBAGE = 0x04
AHEAD = 0x08
AT_ONCE = 0x01

# reads presented ahead of a core reset
AFTER_RESET = 0x01
OLD_OR_RESET = 0x04

# writes taken beside the script
NO_RESPONSE = 0x04

# samples of the first cycle after a core reset
FIRST_BAND0 = 0x01
FIRST_BAND1 = 0x02
FIRST_FB = 0x04
FIRST_FB_BAND1 = 0x08

# STIMULUS AND OUTPUT RECORDS
STIM_END, STIM_BAND0, STIM_BAND1, STIM_FB0, STIM_FB1, STIM_WAIT, STIM_SEGMENT = 0, 1, 2, 3, 4, 5, 6
STIM_IDLE0, STIM_IDLE1, STIM_IDLE_FB, STIM_HEADER = 7, 8, 9, 15
OUT_END, OUT_WORD, OUT_SKIP, OUT_ZEROS, OUT_SEGMENT, OUT_HEADER = 0, 1, 2, 3, 4, 15

# Event order within one edge. The model restarts from edge 0 when it is given an event at an edge it
# has already run, so requests that it answers at once come after the samples of their edge.
PRIORITY_SETTING, PRIORITY_SAMPLE, PRIORITY_REQUEST, PRIORITY_PROBE = range(4)

# The model counts edges from 0 and the bench from the first output edge, where a sample can already
# have entered at edge -1. Model edge 0 is therefore placed two edges before bench edge 0, which keeps
# the output edges even in both.
MODEL_OFFSET = 2
TIMED_EVENTS = ("band_sample", "feedback_sample", "command", "clear_status", "coef_write", "reset_write")


def pack(i, q):
    return ((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF)


def unpack(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i), (q - 0x10000 if q & 0x8000 else q)


def sext20(value):
    value &= 0xFFFFF
    return (value | 0xFFF00000) if value & 0x80000 else value


def status(busy_op=0, valid=0, band=0, error=0, rate0=0, rate1=0, clipped=0):
    return ((1 if busy_op else 0) | (busy_op << 1) | (valid << 4) | (band << 5) | (error << 6)
            | (rate0 << 8) | (rate1 << 9) | (clipped << 10))


def clear_bits(value):
    """Arguments of the model's clear_status for a STATUS write of value."""
    return bool(value & 0x40), bool(value & 0x100), bool(value & 0x200), bool(value & CLIPPED)


def baseband(rng, count, rms=0.1, bandwidth=0.33):
    """Band-limited complex noise, rms per component as a fraction of full scale."""
    size = 1 << int(np.ceil(np.log2(count + 64)))
    spectrum = rng.standard_normal(size) + 1j * rng.standard_normal(size)
    spectrum[np.abs(np.fft.fftfreq(size)) > bandwidth] = 0
    signal = np.fft.ifft(spectrum)[:count]
    signal *= rms * 32767 / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    i = np.clip(np.round(signal.real), -32768, 32767).astype(int)
    q = np.clip(np.round(signal.imag), -32768, 32767).astype(int)
    return [pack(a, b) for a, b in zip(i, q)]


def echo(values, pre, post, gain=1.0):
    """Observation channel with one pre-echo and one post-echo, on a list of packed samples."""
    z = np.array([complex(*unpack(v)) for v in values] + [0j])
    out = []
    for m in range(len(values)):
        r = gain * z[m] + pre * z[m + 1] + post * (z[m - 1] if m > 0 else 0)
        out.append(pack(np.clip(round(r.real), -32768, 32767), np.clip(round(r.imag), -32768, 32767)))
    return out


def even(edge):
    return edge + (edge & 1)


def freq_word(mhz):
    return int(round(mhz / 531.25 * 2 ** 32)) & 0xFFFFFFFF


class Segment:
    """Events between two core resets, played into one model."""

    def __init__(self):
        self.events = []
        self.stim = []
        self.masks = []
        self.windows = []
        self.end = None
        self.result = None
        self.probes = {}
        self.order = 0
        self.plans = []

    def add(self, edge, priority, name, args, sink=None):
        self.order += 1
        self.events.append((edge, priority, self.order, name, args, sink))

    def stimulus(self, edge, kind, data):
        self.order += 1
        self.stim.append((edge, self.order, kind, data & 0xFFFFFFFF))

    def evaluate(self):
        model = DucModel(lanes=LANES)
        for edge, priority, _, name, args, sink in sorted(self.events, key=lambda e: e[:3]):
            edge += MODEL_OFFSET
            if name == "probe":
                self.probes[args[0]] = model.run(edge)
                continue
            if priority == PRIORITY_SETTING:
                # A setting applies from the edge after the last one the model has run.
                model.run(edge - 1)
            if name in TIMED_EVENTS:
                args = (args[0] + MODEL_OFFSET,) + tuple(args[1:])
            answer = getattr(model, name)(*args)
            if sink is not None:
                sink(answer)
        self.result = model.run(self.end + 2 + MODEL_OFFSET)

    def outputs(self):
        """Composite words by bench edge."""
        return {edge - MODEL_OFFSET: word for edge, word in self.result.outputs}


class Case:
    def __init__(self, name):
        self.name = name
        self.ops = []
        self.segments = [Segment()]
        self.free = 0
        self.figure = False
        self.checks = []
        self.quiet = []
        self.captures = []
        self.refusals = []
        self.sweeps = []
        self.held_writes = []
        self.beside_edge = 0
        self.reset_seen = False

    @property
    def seg(self):
        return self.segments[-1]

    # AXI SCHEDULE
    def slot(self, edge=None):
        earliest = self.free + 4
        if edge is None:
            edge = earliest + (earliest & 1)
        if edge & 1:
            raise ValueError(f"{self.name}: handshake edge {edge} is odd")
        if edge < earliest:
            raise ValueError(f"{self.name}: handshake edge {edge} before the slave is free ({earliest})")
        return edge

    def op(self, code, comment, flags=0, edge=0, addr=0, limit=0, value=0, mask=0, addr2=0, value2=0,
           core_offset=0, core_length=0, axi_offset=0, axi_length=0):
        self.ops.append(dict(code=code, comment=comment, flags=flags, edge=edge, addr=addr, limit=limit,
                             value=value, mask=mask, addr2=addr2, value2=value2, core_offset=core_offset,
                             core_length=core_length, axi_offset=axi_offset, axi_length=axi_length))
        return self.ops[-1]

    def asap(self, not_before, limit):
        start = max(not_before, self.free + 2)
        self.free = start + limit + 8
        return start

    def write(self, addr, value, edge=None, strb=0xF, resp=OKAY, limit=LIMIT_REG, mark=False, note=""):
        edge = self.slot(edge)
        self.free = edge + limit + 8
        flags = EXACT | strb | (resp << 4) | (MARK if mark else 0)
        if addr == REG_STATUS and strb == 0xF and resp == OKAY:
            self.seg.add(edge, PRIORITY_REQUEST, "clear_status", (edge,) + clear_bits(value))
        self.op(OP_WRITE, f"write {addr:03x} {value & 0xFFFFFFFF:08x} strb {strb:x} at {edge} {note}".strip(),
                flags=flags, edge=edge, addr=addr, limit=limit, value=value & 0xFFFFFFFF)
        return edge

    def read(self, addr, expected, mask=0xFFFFFFFF, not_before=0, resp=OKAY, limit=LIMIT_REG, edge=None, note=""):
        if edge is not None:
            edge = self.slot(edge)
            self.free = edge + limit + 8
            flags = EXACT
        else:
            edge = self.asap(not_before, limit)
            flags = 0
        flags |= resp << 4
        record = self.op(OP_READ, f"read {addr:03x} {note}".strip(), flags=flags, edge=edge, addr=addr,
                         limit=limit, value=expected, mask=mask)
        # REFUSED is cleared by the AXI reset alone, which the model does not see.
        if addr == REG_STATUS or addr == REG_REFUSED and not self.reset_seen:
            self.check_read(addr, expected, mask, edge, exact=bool(flags & EXACT))
        return record

    def check_read(self, addr, expected, mask, edge, exact, later=4):
        """Compare a read with the model: the clip flag as it stands before the handshake, and the
        other bits as they stand a given number of edges after it."""
        key = ("read", len(self.ops))
        before = ("flag", len(self.ops))
        self.probe(key, edge + later)
        self.probe(before, edge - 1)
        self.checks.append((self.seg, key, before, addr, expected, mask, edge, exact))

    def poll(self, addr, value, mask, not_before, max_cycles, expected_end, figure=False, note=""):
        start = max(not_before, self.free + 2)
        self.free = max(start, expected_end) + 48
        self.op(OP_POLL, f"poll {addr:03x} for {value:x}/{mask:x} {note}".strip(), flags=FIGURE if figure else 0,
                edge=start, addr=addr, limit=max_cycles, value=value, mask=mask)

    def wait(self, edge):
        self.free = max(self.free, edge)
        self.op(OP_WAIT, f"wait for edge {edge}", edge=edge)

    def write_read(self, addr, value, old, edge=None):
        edge = self.slot(edge)
        self.free = edge + LIMIT_REG + 8
        self.op(OP_WRITE_READ, f"write {addr:03x} {value:08x} and read it at {edge}", edge=edge, addr=addr,
                limit=LIMIT_REG, value=value, mask=0xFFFFFFFF, value2=old)
        if addr == REG_STATUS:
            self.seg.add(edge, PRIORITY_REQUEST, "clear_status", (edge,) + clear_bits(value))
            self.check_read(addr, old, 0xFFFFFFFF, edge, exact=True, later=-1)
        return edge

    def label(self, text):
        """Name of the part of the run that the bench gives in its failure messages."""
        raw = text.encode("ascii")
        if len(raw) > 28:
            raise ValueError(f"{self.name}: label {text!r} is longer than 28 characters")
        self.op(OP_LABEL, f"case {text}", value=0, flags=0)
        self.ops[-1]["text"] = int.from_bytes(raw.ljust(28, b"\0"), "big")

    def split_write(self, addr, value, data_first, gap, edge=None):
        """A write whose first channel is taken at edge and the other gap edges later, at the handshake."""
        edge = self.slot(edge)
        handshake = edge + gap
        limit = LIMIT_COEF if addr >= REG_COEF[0] else LIMIT_REG
        self.free = handshake + limit + 8
        first = "data" if data_first else "address"
        self.op(OP_SPLIT_WRITE, f"write {addr:03x} {value:08x}, {first} first at {edge}, handshake at {handshake}",
                flags=EXACT | 0xF, edge=edge, addr=addr, limit=limit, value=value, mask=gap, value2=int(data_first))
        if addr in REG_NCO_FREQ:
            band = REG_NCO_FREQ.index(addr)
            self.quiet.append((self.seg, "frequency", band, handshake, 0))
            self.seg.add(handshake, PRIORITY_SETTING, "set_freq", (band, value))
        elif addr >= REG_COEF[0]:
            half, entry = divmod((addr - REG_COEF[0]) // 4, 0x80)
            self.quiet.append((self.seg, "coefficient", entry // TAPS, handshake, 0))
            self.seg.add(handshake + 2, PRIORITY_REQUEST, "coef_write", (handshake + 2, entry, half, value & 0xFFFFF),
                         self.answer_check(handshake, f"coefficient write {entry}", OKAY))
        else:
            raise ValueError(f"{self.name}: no split write of {addr:03x}")
        return handshake

    def hang_aw(self, addr, edge=None):
        edge = self.slot(edge)
        self.free = edge + 4
        self.op(OP_HANG_AW, f"address {addr:03x} alone at {edge}", edge=edge, addr=addr)
        return edge

    def hang_write(self, addr, value, edge=None):
        edge = self.slot(edge)
        self.free = edge + 4
        self.op(OP_HANG_WRITE, f"write {addr:03x} {value:08x} at {edge}, response left waiting", flags=EXACT,
                edge=edge, addr=addr, value=value)
        return edge

    def hang_read(self, addr, edge=None):
        edge = self.slot(edge)
        self.free = edge + 4 + LIMIT_REG
        self.op(OP_HANG_READ, f"read {addr:03x} at {edge}, response left waiting", flags=EXACT, edge=edge,
                addr=addr)
        return edge

    def hang_coef_read(self, entry, half, edge=None):
        """A coefficient read that a core reset starting at the next edge catches inside the core."""
        addr = REG_COEF[half] + 4 * entry
        edge = self.slot(edge)
        self.free = edge + 1
        self.op(OP_HANG_READ, f"read {addr:03x} at {edge}, caught by the core reset", flags=EXACT, edge=edge,
                addr=addr)
        return edge

    def take_read(self, addr, expected, limit=0, flags=0, old=0, mask=0xFFFFFFFF):
        self.free += 4 + limit
        self.op(OP_TAKE_READ, f"take the waiting read of {addr:03x}", flags=flags, addr=addr, limit=limit,
                value=expected, mask=mask, value2=old)

    def take_write(self, addr, resp, limit=LIMIT_REG):
        self.free += 4 + limit
        self.op(OP_TAKE_WRITE, f"take the waiting response of the write to {addr:03x}", flags=resp << 4, addr=addr,
                limit=limit)

    def write_beside(self, addr, value, edge, resp=OKAY, model=True, mark=False, note=""):
        """A write at an exact edge that runs beside the script. The bridge takes its response at
        once, up to the edge at which its own reset starts, and take_beside checks it. With model
        unset the write is not carried out, so the model does not see it."""
        if edge & 1:
            raise ValueError(f"{self.name}: handshake edge {edge} is odd")
        self.beside_edge = edge
        if model and addr == REG_COMMAND:
            code = value & 7
            name = OP_NAMES.get(code, code)
            self.seg.add(edge, PRIORITY_REQUEST, "command", (edge, name, (value >> 4) & 1, (value >> 8) & 3),
                         self.answer_check(edge, name, resp))
        elif model and addr == REG_STATUS and resp == OKAY:
            self.seg.add(edge, PRIORITY_REQUEST, "clear_status", (edge,) + clear_bits(value))
        elif model and addr in REG_NCO_FREQ and resp == OKAY:
            band = REG_NCO_FREQ.index(addr)
            self.quiet.append((self.seg, "frequency", band, edge, 0))
            self.seg.add(edge, PRIORITY_SETTING, "set_freq", (band, value))
        elif model and addr >= REG_COEF[0]:
            half, entry = divmod((addr - REG_COEF[0]) // 4, 0x80)
            if resp == OKAY:
                self.quiet.append((self.seg, "coefficient", entry // TAPS, edge, 0))
            self.seg.add(edge + 2, PRIORITY_REQUEST, "coef_write", (edge + 2, entry, half, value & 0xFFFFF),
                         self.answer_check(edge, f"coefficient write {entry}", resp))
        elif model:
            raise ValueError(f"{self.name}: no write of {addr:03x} beside the script")
        self.op(OP_HANG_WRITE, f"write {addr:03x} {value & MASK32:08x} at {edge} beside the script {note}".strip(),
                flags=EXACT | AHEAD | AT_ONCE | (MARK if mark else 0), edge=edge, addr=addr, value=value & MASK32)
        return edge

    def take_beside(self, addr, resp=OKAY, answered=True):
        """Check the response to the last write beside the script, which the bridge has taken
        two edges after the handshake."""
        self.free = max(self.free, self.beside_edge + 2)
        flags = AHEAD | (resp << 4) | (0 if answered else NO_RESPONSE)
        self.op(OP_TAKE_WRITE, f"response to the write of {addr:03x} beside the script", flags=flags, addr=addr)

    def busy_sweep(self, start, held, deadline, mark=True, limit=64, note=""):
        """STATUS reads every 4 edges from start until one returns busy 0. Reads up to edge held
        must return busy 1 and reads from edge deadline busy 0."""
        if start & 1:
            raise ValueError(f"{self.name}: read edge {start} is odd")
        self.free = max(self.free, deadline + 12)
        number = len(self.ops)
        self.probe(("sweep held", number), held - 1)
        self.probe(("sweep idle", number), deadline - 1)
        self.sweeps.append((self.seg, number, held, deadline))
        comment = f"STATUS every 4 edges from {start}, busy to {held}, idle from {deadline} {note}"
        self.op(OP_BUSY_SWEEP, comment.strip(),
                flags=EXACT | (MARK if mark else 0), edge=start, addr=REG_STATUS, limit=limit, value=held,
                mask=deadline)

    def meet_reset(self, addr, value, after_fall, length=6, read=None, note=""):
        """A write whose handshake is the after_fall-th clk edge after rst_n falls, or an edge before the
        fall for after_fall <= 0. The core reset takes effect at the third edge, which refuses the write.

        The write runs beside the script, so the reset record can start before its handshake.
        """
        handshake = self.slot()
        resp = SLVERR if after_fall == 3 else OKAY
        what = f"write {addr:03x} at edge {after_fall} of the core reset"
        if after_fall == 3:
            self.seg.add(handshake, PRIORITY_REQUEST, "reset_write", (handshake,),
                         self.answer_check(handshake, what, SLVERR))
        elif addr == REG_COMMAND:
            code = value & 7
            self.seg.add(handshake, PRIORITY_REQUEST, "command",
                         (handshake, OP_NAMES.get(code, code), (value >> 4) & 1, (value >> 8) & 3),
                         self.answer_check(handshake, what, OKAY))
        elif addr == REG_STATUS:
            self.seg.add(handshake, PRIORITY_REQUEST, "clear_status", (handshake,) + clear_bits(value))
        before = ("before reset write", len(self.ops))
        after = ("after reset write", len(self.ops))
        self.probe(before, handshake - 1)
        self.probe(after, handshake + 1)
        self.refusals.append((self.seg, before, after, int(after_fall == 3), handshake))

        self.op(OP_HANG_WRITE, f"write {addr:03x} {value & MASK32:08x} at {handshake}, edge {after_fall} of the "
                f"core reset, response left waiting", flags=EXACT | AHEAD, edge=handshake, addr=addr,
                value=value & MASK32)
        # rst_n falls half a cycle after edge handshake - after_fall.
        self.reset(handshake - 4, core=(4 - after_fall, length), read=read, note=note)
        self.take_write(addr, resp)
        return resp

    def read_meets_reset(self, addr, after_fall, reset_value, old_value, note=""):
        """A read whose handshake is the after_fall-th clk edge after rst_n falls, or an edge before the
        fall for after_fall <= 0. At 4 and 5 the read is presented after the last s_axi_aclk edge before
        the core reset stops the clock, so its handshake is the first output edge after the reset."""
        held = after_fall > 3
        lead = max(after_fall, 4)
        handshake = self.slot(even(self.free + lead))
        self.op(OP_HANG_READ, f"read {addr:03x} at {handshake}, edge {after_fall} of the core reset, response "
                f"left waiting", flags=EXACT | AHEAD | (AFTER_RESET if held else 0), edge=handshake, addr=addr)
        # rst_n falls half a cycle after edge handshake - after_fall.
        self.reset(handshake - lead, core=(lead - after_fall, 4 + 2 * (after_fall & 1)), note=note)

        if held:
            flags, mask = AFTER_RESET | (OKAY << 4), MASK32
        elif after_fall < 3:
            flags, mask = OLD_OR_RESET | (OKAY << 4), MASK32
        else:
            flags, mask = SLVERR << 4, 0
        limit = LIMIT_COEF if addr >= REG_COEF[0] else LIMIT_REG
        self.take_read(addr, reset_value, limit=limit, flags=flags | AHEAD, old=old_value, mask=mask)

    # SETTINGS AND COMMANDS
    def set_freq(self, band, word, edge=None):
        edge = self.write(REG_NCO_FREQ[band], word, edge, note=f"NCO_FREQ{band}")
        self.quiet.append((self.seg, "frequency", band, edge, 0))
        self.seg.add(edge, PRIORITY_SETTING, "set_freq", (band, word))
        return edge

    def set_step(self, step0, step1, edge=None):
        edge = self.write(REG_STEP, step0 | (step1 << 4), edge, note="STEP")
        self.seg.add(edge, PRIORITY_SETTING, "set_step", (0, step0))
        self.seg.add(edge, PRIORITY_SETTING, "set_step", (1, step1))
        return edge

    def set_offset(self, offset, edge=None):
        edge = self.write(REG_CAPTURE_OFFSET, offset, edge, note="CAPTURE_OFFSET")
        self.seg.add(edge, PRIORITY_SETTING, "set_offset", (offset,))
        return edge

    def command(self, code, band=0, set_index=0, edge=None, resp=OKAY, mark=False, taps=None):
        taps = TAPS if taps is None else taps
        word = code | (band << 4) | (set_index << 8)
        name = OP_NAMES.get(code, f"op {code}")
        edge = self.write(REG_COMMAND, word, edge, resp=resp, mark=mark, note=f"{name} band {band} set {set_index}")
        self.seg.add(edge, PRIORITY_REQUEST, "command", (edge, OP_NAMES.get(code, code), band, set_index),
                     self.answer_check(edge, name, resp))
        if code == UPDATE and resp == OKAY:
            self.quiet.append((self.seg, "update", band, edge, taps))
        if code == CAPTURE and resp == OKAY:
            key = ("capture", len(self.ops))
            self.probe(key, edge + 2)
            self.captures.append((self.seg, key, edge))
        return edge

    def coef_write(self, entry, half, value, edge=None, resp=OKAY, strb=0xF):
        addr = REG_COEF[half] + 4 * entry
        edge = self.write(addr, value, edge, resp=resp, strb=strb, limit=LIMIT_COEF,
                          note=f"{'IQ'[half]} of entry {entry}")
        if resp == OKAY:
            self.quiet.append((self.seg, "coefficient", entry // TAPS, edge, 0))
        if strb == 0xF:
            # The request edge at the file is not fixed, so accepted writes are made with the bands idle.
            self.seg.add(edge + 2, PRIORITY_REQUEST, "coef_write", (edge + 2, entry, half, value & 0xFFFFF),
                         self.answer_check(edge, f"coefficient write {entry}", resp))
        return edge

    def answer_check(self, edge, what, resp):
        expected = {OKAY: "OKAY", SLVERR: "SLVERR", DECERR: "DECERR"}[resp]

        def check(answer):
            if answer != expected:
                raise RuntimeError(f"{self.name}: model answers {answer} to {what} at {edge}, expected {expected}")

        return check

    def coef_read(self, entry, half, probe=None, value=None, not_before=0, limit=LIMIT_COEF):
        record = self.read(REG_COEF[half] + 4 * entry, 0, not_before=not_before, limit=limit,
                           note=f"{'IQ'[half]} of entry {entry}")
        if value is not None:
            record["value"] = sext20(value)
        else:
            segment = self.seg

            def resolve(segment=segment, probe=probe):
                coefficients = segment.probes[probe].coefficients
                return sext20(coefficients[entry][half])

            record["value"] = resolve
        return record

    def accepted_samples(self, segment=None):
        """Entry edges and bands of the accepted band samples, in entry order."""
        accepted = []
        last = [None, None]
        for edge, _, kind, _ in sorted((segment or self.seg).stim):
            if kind in (STIM_BAND0, STIM_BAND1):
                band = kind - STIM_BAND0
                if last[band] is None or edge - last[band] >= 16:
                    last[band] = edge
                    accepted.append((edge, band))
        return accepted

    def window_starts(self, segment=None, entries=False):
        """Window start edges of each band, by the scheduling rule of the equalizer."""
        starts = ([], [])
        free = 0
        for edge, band in sorted(self.accepted_samples(segment)):
            start = max(edge + 1, free)
            free = start + 8
            starts[band].append((start, edge) if entries else start)
        return starts

    def restore_settled(self, edge):
        """Output edge from which a restore commanded at edge no longer shows.

        Restore requests are not fixed in time, so a window that starts within the restore's
        400 cycles can use another mix of old and new taps in the design than in the model. The
        halfband delay lines then carry that sample up to mixed sample 2 of the 14th band sample
        after it.
        """
        last = 0
        for coefficients in HALFBAND_COEFFICIENTS:
            last = 2 * (last + 2 * len(coefficients) - 1)
        later, mixed = divmod(last, 8)

        settled = edge
        for band, windows in enumerate(self.window_starts(entries=True)):
            touched = [n for n, (start, _) in enumerate(windows) if start <= edge + RESTORE_SPAN]
            if not touched:
                continue
            if touched[-1] + later >= len(windows):
                raise ValueError(f"{self.name}: band {band} stops before the restore at {edge} has settled")
            entry = windows[touched[-1] + later][1]
            reached = entry + COMPOSITE_LATENCY[band] + 2 * mixed
            settled = max(settled, reached + (reached & 1) + 1)
        return settled

    def update_edge(self, earliest, band, taps=None):
        """First handshake edge from earliest whose tap requests keep clear of the band's windows.

        The model and the design disagree on whether a window blocks a commit requested at the edge
        just before it starts, so no request may fall within two edges of a window.
        """
        taps = TAPS if taps is None else taps
        starts = self.window_starts()[band]
        edge = even(max(earliest, self.free + 4))
        while True:
            requests = [edge + 24 + 1024 * (k + 1) for k in range(taps)]
            if not any(s - 2 <= r <= s + 9 for r in requests for s in starts):
                return edge
            edge += 2

    def probe(self, key, edge):
        self.seg.add(edge, PRIORITY_PROBE, "probe", (key,))

    # STIMULUS
    def band(self, edge, band, iq):
        self.seg.stimulus(edge, STIM_BAND0 + band, iq)
        self.seg.add(edge, PRIORITY_SAMPLE, "band_sample", (edge, band, iq))

    def band_stream(self, band, start, values, period=16):
        for n, iq in enumerate(values):
            self.band(start + n * period, band, iq)
        return start + (len(values) - 1) * period

    def feedback(self, edge, band, iq):
        self.seg.stimulus(edge, STIM_FB0 + band, iq)
        self.seg.add(edge, PRIORITY_SAMPLE, "feedback_sample", (edge, band, iq))

    def idle_data(self, edge, which, iq):
        self.seg.stimulus(edge, STIM_IDLE0 + which, iq)

    # RESETS
    def power_up(self, length=10, first=None):
        self.first_cycle(first)
        self.op(OP_POWERUP, "power-up, both resets released together, then ID in the first cycle",
                flags=FIRST_READ, addr=REG_ID, limit=LIMIT_REG, value=ID_VALUE, mask=0xFFFFFFFF,
                core_length=length, axi_length=length)
        self.first_samples(first)
        self.free = 40

    def first_cycle(self, first):
        """Record of the samples that enter at edge -1, the first edge after the core reset ends.

        first holds band0 and band1 words and a feedback pair (band, word), each optional.
        """
        if not first:
            return
        flags = 0
        words = [0, 0, 0]
        for key, flag, position in (("band0", FIRST_BAND0, 0), ("band1", FIRST_BAND1, 1)):
            if key in first:
                flags |= flag
                words[position] = first[key]
        if "feedback" in first:
            band, words[2] = first["feedback"]
            flags |= FIRST_FB | (FIRST_FB_BAND1 if band else 0)
        self.op(OP_FIRST_CYCLE, f"samples at edge -1: {sorted(first)}", flags=flags, value=words[0] & MASK32,
                mask=words[1] & MASK32, value2=words[2] & MASK32)

    def first_samples(self, first):
        """The first-cycle samples, each band followed by enough samples to bring it through the
        centre tap to the outputs."""
        for band, key in enumerate(("band0", "band1")):
            if first and key in first:
                self.band_stream(band, -1, [first[key]] + first[f"{key}_after"])
        if first and "feedback" in first:
            self.feedback(-1, *first["feedback"])

    def rate_error(self, rng):
        """Two band 0 samples 4 cycles apart, which set the rate error in STATUS."""
        edge = self.free + 24
        self.band(edge, 0, pack(*rng.integers(-20000, 20000, 2)))
        self.band(edge + 4, 0, pack(*rng.integers(-20000, 20000, 2)))
        self.read(REG_STATUS, status(rate0=1), not_before=edge + 20)
        self.drain()
        return status(rate0=1)

    def drain(self):
        """Wait until the samples of the segment are through and no setting can meet their mixing."""
        last = max((stim[0] for stim in self.seg.stim), default=0)
        self.wait(max(self.free, last + 100))

    def reset(self, edge, core=None, axi=None, read=None, write=None, garbage=True, first=None, note=""):
        """core and axi are (offset, length) in clk cycles from half a cycle after edge."""
        flags = 0
        fields = dict(edge=edge, limit=LIMIT_REG)
        if read is not None:
            flags |= FIRST_READ
            fields.update(addr=read[0], value=read[1], mask=read[2] if len(read) > 2 else 0xFFFFFFFF)
            if read[0] >= REG_COEF[0]:
                fields.update(limit=LIMIT_COEF)
        if write is not None:
            flags |= FIRST_WRITE
            fields.update(addr2=write[0], value2=write[1])
        if garbage and core is not None:
            flags |= GARBAGE
        if core is not None:
            fields.update(core_offset=core[0], core_length=core[1])
        if axi is not None:
            fields.update(axi_offset=axi[0], axi_length=axi[1])
        if edge < self.free:
            raise ValueError(f"{self.name}: reset at {edge} while the slave is busy until {self.free}")
        if first and core is None:
            raise ValueError(f"{self.name}: first-cycle samples need a core reset")
        self.reset_seen = True
        self.first_cycle(first)
        self.op(OP_RESET, f"reset at {edge}: core {core} axi {axi} {note}".strip(), flags=flags, **fields)
        if core is not None:
            self.seg.end = edge - 4
            self.segments.append(Segment())
            self.first_samples(first)
            self.free = 40
        else:
            self.free = edge + axi[0] + axi[1] + 60

    # OUTPUT
    def plan_clips(self, start, end, edges=None):
        """The words of output edges start to end - 1 that clip: exactly edges, or with None at least one."""
        key = ("plan", self.seg.order)
        self.probe(key, end)
        self.seg.plans.append((key, start, end, "clips", edges))

    def plan_words(self, start, end, word):
        """Every output word from edge start to end - 1 is word."""
        key = ("plan", self.seg.order)
        self.probe(key, end)
        self.seg.plans.append((key, start, end, "words", word & MASK32))

    def mask(self, start, end):
        self.seg.masks.append((start, end))

    def compare_window(self, start, end):
        self.seg.windows.append((start, end))

    def finish(self, edge=0):
        edge = max(edge, self.free + 40, max((s[0] for s in self.seg.stim), default=0) + 120)
        edge += edge & 1
        self.wait(edge)
        self.seg.end = edge - 4
        if self.figure:
            self.op(OP_FIGURE, "composite interval figure")
        self.op(OP_END, "end")

    def evaluate(self):
        for segment in self.segments:
            if segment.stim and max(s[0] for s in segment.stim) > segment.end + 2:
                raise ValueError(f"{self.name}: stimulus after the end of its segment")
            segment.evaluate()

        # Nothing may sit on an edge that the specification leaves open.
        for segment, what, band, edge, taps in self.quiet:
            starts = self.window_starts(segment)[band]
            if what == "update":
                clash = [r for k in range(taps) for r in [edge + 24 + 1024 * (k + 1)]
                         if any(s - 2 <= r <= s + 9 for s in starts)]
            elif what == "coefficient":
                clash = [s for s in starts if edge - 8 <= s <= edge + 40]
            else:
                clash = [s for s in starts if edge - 80 <= s <= edge + 40]
            if clash:
                raise ValueError(f"{self.name}: {what} write at {edge} meets band {band} windows at {clash[:3]}")

        # An accepted capture command clears capture_valid, whatever the last capture left.
        for segment, key, edge in self.captures:
            if segment.probes[key].status["capture_valid"]:
                raise RuntimeError(f"{self.name}: capture_valid still set after the capture command at {edge}")

        # Writes held over an abort commit where the commit rule puts them.
        for segment, entry, request, commit in self.held_writes:
            found = [(r - MODEL_OFFSET, c - MODEL_OFFSET) for r, c, e, _ in segment.result.commits if e == entry]
            if (request, commit) not in found:
                raise RuntimeError(f"{self.name}: model commits entry {entry} at {found}, planned request {request} "
                                   f"and commit {commit}")

        # Busy as the sweeps expect it.
        for segment, number, held, deadline in self.sweeps:
            if not segment.probes[("sweep held", number)].status["busy"]:
                raise RuntimeError(f"{self.name}: model has busy 0 before edge {held}")
            if segment.probes[("sweep idle", number)].status["busy"]:
                raise RuntimeError(f"{self.name}: model has busy 1 before edge {deadline}")

        # A write on the edge at which a core reset takes effect is the only one refused.
        for segment, before, after, count, edge in self.refusals:
            added = segment.probes[after].refused - segment.probes[before].refused
            if added != count:
                raise RuntimeError(f"{self.name}: model counts {added} refusals for the write at {edge}, "
                                   f"expected {count}")

        # The words are what the run's construction makes of them.
        for segment in self.segments:
            for key, start, end, what, planned in segment.plans:
                result = segment.probes[key]
                if what == "clips":
                    found = [edge - MODEL_OFFSET for edge in result.clip_edges
                             if start <= edge - MODEL_OFFSET < end]
                    if found != sorted(planned) if planned is not None else not found:
                        raise RuntimeError(f"{self.name}: words clip at {found[:8]} between edges {start} and {end}, "
                                           f"planned {'some' if planned is None else sorted(planned)}")
                else:
                    other = [(edge - MODEL_OFFSET, word) for edge, word in result.outputs
                             if start <= edge - MODEL_OFFSET < end and word != planned]
                    if other:
                        edge, word = other[0]
                        raise RuntimeError(f"{self.name}: word {word:08x} at edge {edge}, planned {planned:08x} "
                                           f"from {start} to {end}")

        # The expected STATUS and REFUSED values come from the specification and must agree with the model.
        for segment, key, before, addr, expected, mask, edge, exact in self.checks:
            result = segment.probes[key]
            if addr == REG_REFUSED:
                value = result.refused
            else:
                bits = result.status
                flag = segment.probes[before].status["clipped"]
                if not exact and flag != bits["clipped"]:
                    raise RuntimeError(f"{self.name}: the clip flag changes around the STATUS read near edge {edge}, "
                                       f"which needs an exact handshake edge")
                value = status(bits["busy_op"] if bits["busy"] else 0, bits["capture_valid"], bits["captured_band"],
                               bits["capture_error"], bits["rate_error0"], bits["rate_error1"], flag)
            if (value ^ expected) & mask:
                raise RuntimeError(f"{self.name}: model has {value:x} in {addr:03x} near edge {edge}, "
                                   f"expected {expected:x} under mask {mask:x}")

    # FILES
    def ctrl_lines(self):
        words = [(OP_HEADER << 248) | (MAGIC << 144) | (self.watchdog() << 112)]
        comments = [f"header, watchdog {self.watchdog()} cycles"]
        for number, record in enumerate(self.ops, start=1):
            value = record["value"]
            if callable(value):
                value = value()
            value2 = record["value2"]
            if callable(value2):
                value2 = value2()
            if record["code"] == OP_END:
                value = number
            if record["code"] == OP_LABEL:
                # The text fills the fields from bit 16 up, first character highest.
                words.append((OP_LABEL << 248) | (record["text"] << 16) | number)
                comments.append(record["comment"])
                continue
            word = ((record["code"] << 248) | (record["flags"] << 240) | ((record["edge"] & 0xFFFFFFFF) << 208)
                    | (record["addr"] << 192) | (record["limit"] << 176) | ((value & 0xFFFFFFFF) << 144)
                    | ((record["mask"] & 0xFFFFFFFF) << 112) | (record["addr2"] << 96)
                    | ((value2 & 0xFFFFFFFF) << 64) | (record["core_offset"] << 52)
                    | (record["core_length"] << 40) | (record["axi_offset"] << 28)
                    | (record["axi_length"] << 16) | number)
            words.append(word)
            comments.append(record["comment"])
        return [f"{word:064x} // {comment}" for word, comment in zip(words, comments)]

    def stim_lines(self):
        lines = [f"{(STIM_HEADER << 44) | MAGIC:012x}"]
        for number, segment in enumerate(self.segments):
            if number > 0:
                lines.append(f"{STIM_SEGMENT << 44:012x}")
            last = 0
            for edge, _, kind, data in sorted(segment.stim):
                if edge == -1:
                    continue
                delta = edge - last
                if delta < 0 or (edge < 1):
                    raise ValueError(f"{self.name}: stimulus at edge {edge}")
                while delta > 0xFFF:
                    lines.append(f"{(STIM_WAIT << 44) | (0xFFF << 32):012x}")
                    delta -= 0xFFF
                lines.append(f"{(kind << 44) | (delta << 32) | data:012x}")
                last = edge
        lines.append(f"{(STIM_END << 44) | len(lines):012x}")
        return lines

    def out_lines(self):
        lines = [f"{(OUT_HEADER << 32) | MAGIC:09x}"]
        for number, segment in enumerate(self.segments):
            if number > 0:
                lines.append(f"{OUT_SEGMENT << 32:09x}")
            words = segment.outputs()
            runs = []
            for edge in range(0, segment.end + 1, 2):
                masked = any(start <= edge < end for start, end in segment.masks)
                if segment.windows and not any(start <= edge < end for start, end in segment.windows):
                    masked = True
                if masked:
                    kind, word = OUT_SKIP, 0
                else:
                    if edge not in words:
                        raise ValueError(f"{self.name}: model gives no word for edge {edge}")
                    word = words[edge] & 0xFFFFFFFF
                    kind = OUT_ZEROS if word == 0 else OUT_WORD
                if kind != OUT_WORD and runs and runs[-1][0] == kind:
                    runs[-1][1] += 1
                else:
                    runs.append([kind, 1 if kind != OUT_WORD else word])
            for kind, data in runs:
                lines.append(f"{(kind << 32) | data:09x}")
        lines.append(f"{(OUT_END << 32) | len(lines):09x}")
        return lines

    def watchdog(self):
        total = sum(max(segment.end or 0, 0) + 200 for segment in self.segments)
        return int(total * 1.25) + 5000

    def write_files(self, folder=CASES):
        option = "" if LANES == 1 else f" --lanes {LANES}"
        header = f"// generated by tests/cases/make_cases.py{option}, do not edit"
        for suffix, lines in (("ctrl", self.ctrl_lines()), ("stim", self.stim_lines()), ("out", self.out_lines())):
            path = folder / f"{self.name}_{suffix}.hex"
            path.write_text(header + "\n" + "\n".join(lines) + "\n")


# STEPS SHARED BY THE RUNS
def common_setup(case, freq0, freq1, step0=0, step1=0, offset=0):
    case.set_freq(0, freq0)
    case.set_freq(1, freq1)
    case.set_step(step0, step1)
    case.set_offset(offset)


def first_reference(band_start, handshake):
    """Entry edge of reference sample 0 for a stream starting at band_start with period 16."""
    edge = band_start
    while edge < handshake + 6:
        edge += 16
    return edge


def capture_feedback(case, band, values, starts, latency, first, last):
    """Feedback of band samples first..last (indices into values) entering latency edges after them."""
    for m in range(first, last + 1):
        case.feedback(starts[m] + latency, band, values[m])


def first_cycle(rng, bands=(0, 1), feedback=0):
    """Words for the first cycle after a core reset, on the given bands and one feedback band."""
    first = {}
    for band in bands:
        first[f"band{band}"] = pack(*rng.integers(-24000, 24000, 2))
        first[f"band{band}_after"] = baseband(rng, CENTRE + 1, rms=0.2)
    if feedback is not None:
        first["feedback"] = (feedback, pack(*rng.integers(-24000, 24000, 2)))
    return first


# RUN: WORKLOAD
def make_workload():
    rng = np.random.default_rng(1)
    case = Case("workload")
    case.figure = True
    case.power_up()

    latency = 101
    offset = latency // 16
    common_setup(case, freq_word(-92.5), freq_word(118.75), step0=1, step1=3, offset=offset)

    final = 36600 + UPDATE_SPAN - 16430
    start0, start1 = 96, 103
    count0 = (final - 300 - start0) // 16
    count1 = (final - 300 - start1) // 16
    x0 = baseband(rng, count0, rms=0.1)
    x1 = baseband(rng, count1, rms=0.08, bandwidth=0.3)
    starts0 = [start0 + 16 * m for m in range(count0)]

    # Ask a model without feedback for the equalized band 0, then pass it through the channel.
    trial = Segment()
    for m, iq in enumerate(x0):
        trial.add(starts0[m], PRIORITY_SAMPLE, "band_sample", (starts0[m], 0, iq))
    trial.end = final
    trial.evaluate()
    equalized = [iq for _, iq in trial.result.eq_outputs[0]]
    received = echo(equalized, pre=0.11 - 0.06j, post=-0.19 + 0.09j, gain=0.97)

    case.band_stream(0, start0, x0)
    case.band_stream(1, start1, x1)
    fb_count = min(len(received), (final - 300 - start0 - latency) // 16)
    capture_feedback(case, 0, received, starts0, latency, 0, fb_count - 1)

    # Reference sample 0 enters 8 edges after h+6, so no boundary is involved.
    capture_edge = case.slot(start0 + 16 * 48 + 2)
    case.command(CAPTURE, band=0, edge=capture_edge)
    ref0 = first_reference(start0, capture_edge)
    capture_end = ref0 + 16 * 1023 + latency + 16
    case.poll(REG_STATUS, 0, 1, capture_end - 400, 20000, capture_end, note="capture done")
    case.read(REG_STATUS, status(valid=1, band=0), note="capture valid")

    update_edge = case.update_edge(capture_end + 160, 0)
    case.command(UPDATE, band=0, edge=update_edge, mark=True)
    update_end = update_edge + UPDATE_SPAN
    case.poll(REG_STATUS, 0, 1, update_edge + 2, max(16500, UPDATE_SPAN), update_end, figure=True,
              note="update done")
    case.probe("end", update_end + 40)
    for entry in range(ENTRIES):
        for half in (0, 1):
            case.coef_read(entry, half, probe="end", not_before=update_end + 40)
    case.read(REG_STATUS, status(valid=1, band=0), note="after update")
    case.read(REG_REFUSED, 0)
    case.finish(final)
    return case


# RUN: RESETS RELEASED TOGETHER
def make_resets_together():
    case = Case("resets_together")
    first_rng = np.random.default_rng(12)

    # Band 0 has no first-cycle sample here, because NCO_FREQ0 is written while it would be mixed.
    case.power_up(first=first_cycle(first_rng, bands=(1,), feedback=1))
    case.set_freq(0, 0x12345678)
    case.command(UPDATE, resp=SLVERR)
    case.read(REG_REFUSED, 1)
    case.drain()

    # A write address left without its data must not survive the reset.
    edge = case.hang_aw(REG_NCO_FREQ[1])
    case.reset(edge + 20, core=(0, 12), axi=(0, 12), read=(REG_ID, ID_VALUE),
               write=(REG_CAPTURE_OFFSET, 0x155), first=first_cycle(first_rng),
               note="asserted and released together")
    case.seg.add(4, PRIORITY_SETTING, "set_offset", (0x155,))
    case.read(REG_NCO_FREQ[1], 0, note="no stale address")
    case.read(REG_CAPTURE_OFFSET, 0x155)
    case.read(REG_NCO_FREQ[0], 0)
    case.read(REG_REFUSED, 0)
    case.read(REG_STATUS, 0)

    # Responses left pending must be dropped.
    case.drain()
    case.command(UPDATE, resp=SLVERR)
    case.read(REG_REFUSED, 1)
    case.hang_write(REG_NCO_FREQ[0], 0xCAFEF00D)
    edge = case.hang_read(REG_ID)
    case.reset(edge + 24, core=(8, 12), axi=(0, 20), read=(REG_REFUSED, 0),
               write=(REG_NCO_FREQ[1], 0x600D), first=first_cycle(first_rng, feedback=1),
               note="AXI first, released together")
    case.seg.add(4, PRIORITY_SETTING, "set_freq", (1, 0x600D))
    case.read(REG_NCO_FREQ[0], 0)
    case.read(REG_NCO_FREQ[1], 0x600D)
    case.drain()

    case.command(UPDATE, resp=SLVERR)
    edge = case.read(REG_REFUSED, 1)["edge"]
    case.reset(edge + 40, core=(0, 20), axi=(10, 10), read=(REG_REFUSED, 0),
               write=(REG_STEP, 0x21), first=first_cycle(first_rng, bands=(1,)),
               note="core first, released together")
    case.seg.add(4, PRIORITY_SETTING, "set_step", (0, 1))
    case.seg.add(4, PRIORITY_SETTING, "set_step", (1, 2))
    case.read(REG_STEP, 0x21)
    case.read(REG_STATUS, 0)

    # the datapath after the resets
    case.set_freq(0, freq_word(40.0))
    rng = np.random.default_rng(2)
    last = case.band_stream(0, case.free + 40, baseband(rng, 24, rms=0.2))
    case.finish(last + 120)
    return case


# RUN: AXI RESET INSIDE A CORE RESET
def make_axi_reset_in_core_reset():
    case = Case("axi_reset_in_core_reset")
    first_rng = np.random.default_rng(13)
    case.power_up(first=first_cycle(first_rng, bands=(1,)))
    case.set_freq(0, 0x0F1E2D3C)
    case.drain()
    case.command(UPDATE, resp=SLVERR)
    edge = case.read(REG_REFUSED, 1)["edge"]
    case.reset(edge + 40, core=(0, 20), axi=(6, 4), read=(REG_REFUSED, 0),
               write=(REG_NCO_FREQ[1], 0x11), first=first_cycle(first_rng), note="shortest AXI pulse inside")
    case.seg.add(4, PRIORITY_SETTING, "set_freq", (1, 0x11))
    case.read(REG_NCO_FREQ[0], 0)
    case.read(REG_NCO_FREQ[1], 0x11)

    # The first access after the first of these resets is a coefficient read.
    for axi, read, feedback, note in (
            ((0, 4), (REG_COEF[0] + 4 * CENTRE, UNIT_TAP), 0, "AXI pulse at the start"),
            ((11, 4), (REG_REFUSED, 0), 1, "AXI pulse ending a cycle before the core")):
        case.drain()
        case.command(UPDATE, resp=SLVERR)
        edge = case.read(REG_REFUSED, 1)["edge"]
        case.reset(edge + 40, core=(0, 16), axi=axi, read=read, first=first_cycle(first_rng, feedback=feedback),
                   note=note)
        case.read(REG_REFUSED, 0)
        case.read(REG_STATUS, 0)

    case.drain()

    # The shortest pulse alone, at both phases of axi_clk, while the bands run.
    rng = np.random.default_rng(3)
    common_setup(case, freq_word(-30.0), freq_word(75.0))
    start = case.free + 32
    case.band_stream(0, start, baseband(rng, 60, rms=0.15))
    last = case.band_stream(1, start + 3, baseband(rng, 60, rms=0.15))
    for phase in (0, 1):
        case.command(UPDATE, resp=SLVERR)
        edge = case.read(REG_REFUSED, 1)["edge"]
        case.reset(edge + 30 + phase, axi=(0, 4), read=(REG_REFUSED, 0), write=(REG_CAPTURE_OFFSET, 9 + phase),
                   note=f"shortest AXI pulse alone, phase {phase}")
        case.read(REG_NCO_FREQ[0], freq_word(-30.0))
        case.read(REG_CAPTURE_OFFSET, 9 + phase)
    # One word of the two bands goes beyond full scale between the pulses, and the second leaves the clip flag set.
    case.read(REG_STATUS, status(clipped=1))
    case.finish(max(case.free, last) + 120)
    return case


def delayed(values, samples):
    return [0] * samples + values[:len(values) - samples]


# RUN: EACH RESET ALONE
def make_reset_alone():
    rng = np.random.default_rng(4)
    case = Case("reset_alone")
    case.power_up()
    latency = 77
    offset = latency // 16
    freq0, freq1 = freq_word(-120.0), freq_word(64.0)
    common_setup(case, freq0, freq1, step0=0, step1=2, offset=offset)

    start0, start1 = 192, 197
    capture_edge = 1000
    ref0 = first_reference(start1, capture_edge)
    capture_end = ref0 + 16 * 1023 + latency + 16
    stop = capture_end + 160 + 64 + 24 + 3 * 1024 + 512 + 400
    x0 = baseband(rng, (stop - start0) // 16, rms=0.1)
    x1 = baseband(rng, (stop - start1) // 16, rms=0.1)
    case.band_stream(0, start0, x0)
    case.band_stream(1, start1, x1)
    starts1 = [start1 + 16 * m for m in range(len(x1))]
    received = echo(delayed(x1, CENTRE), pre=-0.08 + 0.1j, post=0.15 + 0.05j)

    # AXI reset during traffic
    case.command(UPDATE, resp=SLVERR)
    case.read(REG_REFUSED, 1)
    case.reset(601, axi=(0, 6), read=(REG_NCO_FREQ[0], freq0), write=(REG_CAPTURE_OFFSET, offset),
               note="AXI alone during traffic")
    case.read(REG_REFUSED, 0)
    case.read(REG_NCO_FREQ[1], freq1)
    case.read(REG_STATUS, 0)

    # AXI reset during an update of band 1
    first = (ref0 - start1) // 16
    capture_feedback(case, 1, received, starts1, latency, first - 8, first + 1023 + 8)
    case.command(CAPTURE, band=1, edge=capture_edge)
    case.poll(REG_STATUS, 0, 1, capture_end - 200, 20000, capture_end)
    case.read(REG_STATUS, status(valid=1, band=1))
    update_edge = case.update_edge(capture_end + 160, 1, taps=3)
    # The abort falls midway between the requests of taps 2 and 3.
    abort_edge = update_edge + 24 + 3 * 1024 + 512
    case.command(UPDATE, band=1, edge=update_edge, taps=3)
    case.reset(update_edge + 1536, axi=(0, 5), read=(REG_STATUS, status(UPDATE, valid=1, band=1)),
               note="AXI alone during the update")
    case.command(CAPTURE, band=0, edge=update_edge + 1700, resp=SLVERR)
    case.read(REG_REFUSED, 1)
    case.command(ABORT, edge=abort_edge)
    case.read(REG_STATUS, 0, mask=BUSY_MASK, edge=abort_edge + 20)
    case.probe("abort", abort_edge + 40)
    for tap in range(4):
        for half in (0, 1):
            case.coef_read(TAPS + tap, half, probe="abort")

    # Core reset with a read response left waiting on the frozen slave.
    first_rng = np.random.default_rng(14)
    edge = case.hang_read(REG_NCO_FREQ[1], edge=case.slot(stop + 100))
    case.reset(edge + 40, core=(0, 10), write=(REG_NCO_FREQ[0], 0x7777), first=first_cycle(first_rng, feedback=1),
               note="core alone")
    case.seg.add(4, PRIORITY_SETTING, "set_freq", (0, 0x7777))
    case.take_read(REG_NCO_FREQ[1], freq1)
    case.read(REG_NCO_FREQ[0], 0x7777)
    case.read(REG_NCO_FREQ[1], 0)
    case.read(REG_STEP, 0)
    case.read(REG_CAPTURE_OFFSET, 0)
    case.read(REG_REFUSED, 1)
    case.read(REG_STATUS, 0)
    case.coef_read(CENTRE, 0, value=UNIT_TAP)
    case.coef_read(TAPS, 0, value=0)
    case.coef_read(TAPS, 1, value=0)
    case.coef_read(TAPS + CENTRE, 0, value=UNIT_TAP)
    # The first-cycle streams run on to the centre tap, and at LANES = 3 they are still being
    # mixed when the reads end.
    settled = max(stim[0] for stim in case.seg.stim) + 100
    case.set_freq(1, freq_word(10.0), edge=even(max(case.free + 4, settled)))
    start = case.free + 40
    case.band_stream(0, start, baseband(rng, 30, rms=0.12))
    last = case.band_stream(1, start + 8, baseband(rng, 30, rms=0.12))

    # A coefficient read that the core reset catches is served in the first cycle after it, so it
    # returns the reset value.
    case.wait(last + 120)
    case.coef_write(TAPS + 3, 0, 0x1234)
    case.coef_read(TAPS + 3, 0, value=0x1234)
    edge = case.hang_coef_read(TAPS + 3, 0)
    case.reset(edge + 1, core=(0, 10), write=(REG_STEP, 0x13), first=first_cycle(first_rng),
               note="core alone, coefficient read inside")
    case.seg.add(4, PRIORITY_SETTING, "set_step", (0, 3))
    case.seg.add(4, PRIORITY_SETTING, "set_step", (1, 1))
    case.take_read(REG_COEF[0] + 4 * (TAPS + 3), 0, limit=LIMIT_COEF)
    case.read(REG_STEP, 0x13)
    case.coef_read(TAPS + 3, 0, value=0)
    case.read(REG_STATUS, 0)

    restart(case, case.free + 40)
    add_axi_reset_write(case)
    case.finish(case.free + 120)
    return case


# RUN: RELATIVE PHASES OF THE BANDS
def make_phases():
    rng = np.random.default_rng(5)
    case = Case("phases")
    case.power_up()
    common_setup(case, freq_word(-70.0), freq_word(55.0))
    burst = 12

    # band 1 in bursts at every phase against a continuous band 0
    start0 = 160
    edge = start0 + 32
    new_words = {5: freq_word(-150.0), 11: freq_word(95.0)}
    for phase in range(16):
        last = case.band_stream(1, edge + phase, baseband(rng, burst, rms=0.12))
        gap = 112
        if phase in new_words:
            # The word changes only while band 1 has no mixed sample in flight.
            case.set_freq(1, new_words[phase], edge=case.slot(last + 96 + ((last + 96) & 1)))
            gap = 256
        edge = (last + gap) // 16 * 16 + start0 % 16
    stop0 = edge
    case.band_stream(0, start0, baseband(rng, (stop0 - start0) // 16, rms=0.12))

    # band 0 in bursts against a continuous band 1
    start1 = stop0 + 5
    edge = start1 + 64
    for phase in (0, 1, 7, 8, 9, 15):
        last = case.band_stream(0, edge + phase + 16, baseband(rng, burst, rms=0.12))
        edge = (last + 112) // 16 * 16 + start1 % 16
    stop1 = edge + 64
    case.band_stream(1, start1, baseband(rng, (stop1 - start1) // 16, rms=0.12))
    case.read(REG_STATUS, 0, not_before=stop1)
    case.finish(stop1 + 160)
    return case


# RUN: FAILED AND ABORTED CAPTURES
def restart(case, edge):
    """Both resets together, as at power-up, so that the next part of a run starts afresh."""
    edge = max(edge, max((stim[0] for stim in case.seg.stim), default=0) + 120)
    case.reset(even(edge), core=(0, 10), axi=(0, 10), read=(REG_ID, ID_VALUE), note="both resets")


def make_capture_abort():
    rng = np.random.default_rng(6)
    case = Case("capture_abort")
    case.power_up()
    latency = 90
    offset = latency // 16
    common_setup(case, freq_word(-100.0), freq_word(100.0), step0=1, step1=1, offset=offset)

    stop = 62000
    start0, start1 = 160, 169
    x0 = baseband(rng, (stop - start0) // 16, rms=0.1)
    x1 = baseband(rng, (stop - start1) // 16, rms=0.1)
    case.band_stream(0, start0, x0)
    case.band_stream(1, start1, x1)
    starts = ([start0 + 16 * m for m in range(len(x0))], [start1 + 16 * m for m in range(len(x1))])
    received = (echo(delayed(x0, CENTRE), pre=0.1j, post=-0.2), echo(delayed(x1, CENTRE), pre=-0.1, post=0.12j))

    def begin(band, edge):
        edge = case.slot(edge)
        ref0 = first_reference((start0, start1)[band], edge)
        return edge, ref0, (ref0 - (start0, start1)[band]) // 16

    # feedback stops after 40 samples
    edge, ref0, first = begin(0, 400)
    capture_feedback(case, 0, received[0], starts[0], latency, first - 8, first + 40)
    case.command(CAPTURE, band=0, edge=edge)
    fail_edge = starts[0][first + 40] + latency + 33
    case.poll(REG_STATUS, 0, 1, fail_edge - 100, 2000, fail_edge, note="capture failed")
    case.read(REG_STATUS, status(error=1))
    case.command(UPDATE, band=0, resp=SLVERR)
    case.read(REG_REFUSED, 1)
    case.write(REG_STATUS, 0x40, note="clear capture_error")
    case.read(REG_STATUS, 0)

    # feedback switches to the other band after 60 samples
    edge, ref0, first = begin(1, case.free + 200)
    capture_feedback(case, 1, received[1], starts[1], latency, first - 8, first + 60)
    for m in range(first + 61, first + 70):
        case.feedback(starts[1][m] + latency, 0, received[1][m])
    case.command(CAPTURE, band=1, edge=edge)
    fail_edge = starts[1][first + 61] + latency
    case.poll(REG_STATUS, 0, 1, fail_edge - 100, 2000, fail_edge, note="capture failed")
    case.read(REG_STATUS, status(error=1))
    case.write(REG_STATUS, 0x40, note="clear capture_error")

    # abort of a running capture
    edge, ref0, first = begin(0, case.free + 400)
    capture_feedback(case, 0, received[0], starts[0], latency, first - 8, first + 140)
    case.command(CAPTURE, band=0, edge=edge)
    abort_edge = case.command(ABORT, edge=edge + 2000)
    # Whether an abort sets capture_error is not specified, so bit 6 is not checked.
    case.read(REG_STATUS, 0, mask=ALL_BITS & ~0x40, edge=abort_edge + 20)
    case.write(REG_STATUS, 0x40, note="clear capture_error")
    case.read(REG_STATUS, 0)

    # a good capture, then an update aborted between taps
    edge, ref0, first = begin(0, starts[0][first + 140] + latency + 200)
    capture_feedback(case, 0, received[0], starts[0], latency, first - 8, first + 1023 + 8)
    case.command(CAPTURE, band=0, edge=edge)
    capture_end = ref0 + 16 * 1023 + latency + 16
    case.poll(REG_STATUS, 0, 1, capture_end - 200, 20000, capture_end)
    case.read(REG_STATUS, status(valid=1, band=0))
    update_edge = case.update_edge(capture_end + 160, 0, taps=3)
    case.command(UPDATE, band=0, edge=update_edge, taps=3)
    case.read(REG_STATUS, status(UPDATE, valid=1, band=0), edge=update_edge + 200)
    abort_edge = case.command(ABORT, edge=update_edge + 24 + 3 * 1024 + 512)
    # An abort clears capture_valid only when it stops a capture.
    case.read(REG_STATUS, status(valid=1, band=0), edge=abort_edge + 20)
    case.probe("abort", abort_edge + 40)
    for tap in range(4):
        for half in (0, 1):
            case.coef_read(tap, half, probe="abort")

    # a good capture and a full update on band 1
    edge, ref0, first = begin(1, case.free + 200)
    capture_feedback(case, 1, received[1], starts[1], latency, first - 8, first + 1023 + 8)
    case.command(CAPTURE, band=1, edge=edge)
    capture_end = ref0 + 16 * 1023 + latency + 16
    case.poll(REG_STATUS, 0, 1, capture_end - 200, 20000, capture_end)
    case.read(REG_STATUS, status(valid=1, band=1))
    update_edge = case.update_edge(capture_end + 160, 1)
    case.command(UPDATE, band=1, edge=update_edge)
    update_end = update_edge + UPDATE_SPAN
    case.poll(REG_STATUS, 0, 1, update_end - 400, 17000, update_end)
    case.probe("end", update_end + 40)
    for entry in range(ENTRIES):
        for half in (0, 1):
            case.coef_read(entry, half, probe="end", not_before=update_end + 40)
    case.read(REG_STATUS, status(valid=1, band=1))
    case.read(REG_REFUSED, 1)

    edge = case.command(SAVE, set_index=2)
    abort_edge = case.command(ABORT, edge=edge + 60)
    case.read(REG_STATUS, status(valid=1, band=1), edge=abort_edge + 20, note="an aborted save keeps capture_valid")

    # A new capture clears capture_valid as soon as it is accepted.
    edge = case.command(CAPTURE, band=0)
    case.read(REG_STATUS, status(CAPTURE, band=1), edge=edge + 20, note="capture_valid cleared")
    abort_edge = case.command(ABORT)
    case.read(REG_STATUS, status(band=1), mask=ALL_BITS & ~0x40, edge=abort_edge + 20)
    restart(case, case.free + 40)
    add_abort_bound(case)
    restart(case, case.free + 40)
    add_abort_held_write(case)
    case.finish(case.free + 120)
    return case


# RUN: CAPTURE COMMAND AT EVERY PHASE
def make_capture_phase():
    rng = np.random.default_rng(7)
    case = Case("capture_phase")
    case.power_up()
    common_setup(case, freq_word(-60.0), freq_word(140.0), step0=0, step1=2)

    edge = case.free + 64
    for phase in range(16):
        band = phase % 2
        other = 1 - band
        latency = 16 * (2 + phase % 3) + (5 * phase + 3) % 16
        offset = latency // 16 + (0, 1, -1, 0)[phase % 4]
        case.set_offset(offset, edge=case.slot(edge))

        # Reference sample 0 is the band sample that enters (phase - 6) mod 16 edges after h+6, so the
        # phases 5 and 6 sit on either side of that rule. The feedback latency modulo 16 runs through
        # every value, and at the phases 9 and 12 a feedback sample enters exactly at, and one edge
        # before, reference sample 0. Both rules are exact in the specification.
        capture_edge = case.slot(case.free + 96 + (case.free & 1))
        start = capture_edge + phase - 64
        ref0 = first_reference(start, capture_edge)
        first = (ref0 - start) // 16
        earliest = ref0 + 16 * 1023 + latency + 200
        count = (earliest + 64 + 24 + 2 * 1024 + 512 + 64 - start) // 16
        x = baseband(rng, count, rms=0.12)
        starts = [start + 16 * m for m in range(count)]
        case.band_stream(band, start, x)
        case.band_stream(other, start + 5 + 2 * phase, baseband(rng, 40, rms=0.12))
        received = echo(delayed(x, CENTRE), pre=0.05 + 0.09j, post=-0.12 + 0.2j, gain=0.95)
        capture_feedback(case, band, received, starts, latency, 0, first + 1023 + 6)

        case.command(CAPTURE, band=band, edge=capture_edge)
        if phase > 0:
            # The capture before this one completed on the other band.
            case.read(REG_STATUS, status(CAPTURE, band=other), edge=capture_edge + 20, note="capture_valid cleared")
        capture_end = ref0 + 16 * 1023 + latency + 16
        case.poll(REG_STATUS, 0, 1, capture_end - 100, 20000, capture_end)
        case.read(REG_STATUS, status(valid=1, band=band))
        update_edge = case.update_edge(earliest, band, taps=2)
        abort_edge = update_edge + 24 + 2 * 1024 + 512
        case.command(UPDATE, band=band, edge=update_edge, taps=2)
        case.command(ABORT, edge=abort_edge)
        case.read(REG_STATUS, 0, mask=BUSY_MASK, edge=abort_edge + 20)
        case.probe(phase, abort_edge + 40)
        for tap in range(3):
            for half in (0, 1):
                case.coef_read(band * TAPS + tap, half, probe=phase)
        case.compare_window(update_edge, abort_edge + 200)
        edge = max(case.free, starts[-1]) + 64
    case.finish(edge + 200)
    return case


# RUN: COEFFICIENT SETS
def make_sets():
    rng = np.random.default_rng(8)
    case = Case("sets")
    case.power_up()

    def random_set(changes):
        values = {}
        for entry in changes:
            for half in (0, 1):
                if entry % TAPS == CENTRE and half == 0:
                    values[(entry, half)] = int(rng.integers(0x30000, 0x48000))
                else:
                    values[(entry, half)] = int(rng.integers(-0x3000, 0x3000)) & 0xFFFFF
        return values

    current = {(entry, half): (UNIT_TAP if entry % TAPS == CENTRE and half == 0 else 0)
               for entry in range(ENTRIES) for half in (0, 1)}

    def load(values):
        for (entry, half), value in sorted(values.items()):
            case.coef_write(entry, half, value)
            current[(entry, half)] = value

    def check(not_before=0):
        for (entry, half), value in sorted(current.items()):
            case.coef_read(entry, half, value=value, not_before=not_before)

    load(random_set(range(ENTRIES)))
    set_a = dict(current)
    save_edge = case.command(SAVE, set_index=1)
    case.poll(REG_STATUS, 0, 1, save_edge + 8, 420, save_edge + 400)

    load(random_set(range(0, ENTRIES, 3)))
    set_b = dict(current)
    save_edge = case.command(SAVE, set_index=2)
    # Coefficient reads that meet the save wait for its reads, up to the whole save.
    for entry in (0, 5, CENTRE, TAPS + 1):
        for half in (0, 1):
            case.coef_read(entry, half, value=current[(entry, half)], limit=440)
    case.poll(REG_STATUS, 0, 1, case.free, 420, save_edge + 400)

    load(random_set(range(1, ENTRIES, 2)))
    check()

    # restores with the bands running
    common_setup(case, freq_word(-45.0), freq_word(160.0))
    start = case.free + 64
    stop = start + 6000
    case.band_stream(0, start, baseband(rng, (stop - start) // 16, rms=0.1))
    case.band_stream(1, start + 11, baseband(rng, (stop - start - 11) // 16, rms=0.1))
    for set_index, values in ((1, set_a), (2, set_b)):
        edge = case.slot(max(case.free + 400, start + 600))
        case.command(RESTORE, set_index=set_index, edge=edge)
        case.mask(edge, case.restore_settled(edge))
        case.coef_write(3, 0, 0x1234, edge=edge + 40, resp=SLVERR)
        case.command(SAVE, set_index=3, edge=edge + 80, resp=SLVERR)
        case.poll(REG_STATUS, 0, 1, edge + 100, 420, edge + 400)
        current.update(values)
        check(not_before=edge + 420)
    case.read(REG_REFUSED, 4)

    # The shared read port serves a client read every three cycles, so these saves start at every
    # phase of that pattern. Each set is restored and read back. Entry 0 is the first entry a save
    # reads and is made non-zero.
    case.wait(stop + 200)
    load({(0, 0): 0x2A5A5, (0, 1): 0xD5A5B})
    edge = case.free
    for set_index, spacing in enumerate((0, 600, 602, 604)):
        edge = case.slot(even(max(edge + spacing, case.free + 4)))
        case.command(SAVE, set_index=set_index, edge=edge)
        case.poll(REG_STATUS, 0, 1, edge + 8, 420, edge + 400)
    for set_index in range(4):
        case.coef_write(0, 0, 0)
        case.coef_write(0, 1, 0)
        edge = case.command(RESTORE, set_index=set_index)
        case.poll(REG_STATUS, 0, 1, edge + 8, 420, edge + 400)
        for half in (0, 1):
            case.coef_read(0, half, value=current[(0, half)])
    case.finish(case.free + 200)
    return case


# RUN: ERROR RESPONSES, RATE ERRORS AND SATURATION
def make_errors():
    rng = np.random.default_rng(9)
    case = Case("errors")
    case.power_up()
    case.read(REG_ID, ID_VALUE, note="ID with LANES")

    # register fields
    case.write(REG_NCO_FREQ[0], 0xFFFFFFFF)
    case.read(REG_NCO_FREQ[0], 0xFFFFFFFF)
    case.write(REG_NCO_FREQ[1], 0xA5A55A5A)
    case.read(REG_NCO_FREQ[1], 0xA5A55A5A)
    case.write(REG_STEP, 0xFFFFFFFF)
    case.read(REG_STEP, 0x77)
    case.write(REG_CAPTURE_OFFSET, 0xFFFFFFFF)
    case.read(REG_CAPTURE_OFFSET, 0x3FF)
    case.read(REG_COMMAND, 0)
    case.write(REG_STATUS, 0)
    case.read(REG_STATUS, 0)

    # addresses outside the map
    for addr in (0x020, 0x024, 0x3FC, REG_COEF[0] + 4 * ENTRIES, 0x5FC, REG_COEF[1] + 4 * ENTRIES, 0x7FC, 0x800,
                 0xFFC):
        case.read(addr, 0, mask=0, resp=DECERR, limit=LIMIT_UNMAPPED)
    for addr in (0x020, REG_COEF[0] + 4 * ENTRIES, REG_COEF[1] + 4 * ENTRIES, 0xFFC):
        case.write(addr, 0xFFFFFFFF, resp=DECERR, limit=LIMIT_UNMAPPED)

    # byte strobes and read-only registers
    for strb in (0x7, 0x0, 0x8, 0xE):
        case.write(REG_NCO_FREQ[0], 0x11111111, strb=strb, resp=SLVERR)
    case.read(REG_NCO_FREQ[0], 0xFFFFFFFF)
    case.coef_write(CENTRE, 0, 0x12345, strb=0xE, resp=SLVERR)
    case.coef_read(CENTRE, 0, value=UNIT_TAP)
    case.write(REG_ID, 0, resp=SLVERR)
    case.write(REG_REFUSED, 0, resp=SLVERR)
    case.read(REG_ID, ID_VALUE)
    case.read(REG_REFUSED, 0, note="errors other than refusals are not counted")

    # refusals while idle
    for code in (0, 5, 6):
        case.command(code, resp=SLVERR)
    case.read(REG_REFUSED, 3)
    case.command(UPDATE, resp=SLVERR)
    case.read(REG_REFUSED, 4)
    case.command(ABORT)
    case.read(REG_STATUS, 0)
    case.read(REG_REFUSED, 4)

    # Band 1 stays idle, so this capture waits for its first sample and stays busy.
    case.set_offset(0)
    capture_edge = case.command(CAPTURE, band=1)
    case.read(REG_STATUS, status(CAPTURE), edge=capture_edge + 20)
    for code in (CAPTURE, UPDATE, SAVE, RESTORE, 5):
        case.command(code, band=0, resp=SLVERR)
    case.coef_write(0, 0, 0x100, resp=SLVERR)
    case.coef_write(0, 1, 0x100, resp=SLVERR)
    case.coef_read(CENTRE, 0, value=UNIT_TAP)
    case.write(REG_NCO_FREQ[1], 0xA5A55A5A)
    case.read(REG_REFUSED, 11)
    case.read(REG_STATUS, status(CAPTURE))
    abort_edge = case.command(ABORT)
    case.read(REG_STATUS, 0, edge=abort_edge + 20)
    case.coef_read(0, 0, value=0)

    # A read and a write of one register in one cycle: the read sees the old value.
    case.write_read(REG_NCO_FREQ[1], 0x0F0F0F0F, 0xA5A55A5A)
    case.read(REG_NCO_FREQ[1], 0x0F0F0F0F)

    # A channel that arrives alone is held until the other one comes.
    case.split_write(REG_NCO_FREQ[1], 0x3C3C3C3C, data_first=False, gap=6)
    case.read(REG_NCO_FREQ[1], 0x3C3C3C3C)
    case.split_write(REG_NCO_FREQ[1], 0x0F0F0F0F, data_first=True, gap=2)
    case.read(REG_NCO_FREQ[1], 0x0F0F0F0F)
    case.split_write(REG_COEF[1] + 4 * 5, 0x54321, data_first=True, gap=4)
    case.split_write(REG_COEF[0] + 4 * 5, 0xABCDE, data_first=False, gap=2)
    case.coef_read(5, 1, value=0x54321)
    case.coef_read(5, 0, value=0xABCDE)
    case.coef_write(5, 0, 0)
    case.coef_write(5, 1, 0)

    # coefficient fields, sign extension
    case.coef_write(3, 0, 0x000C0000)
    case.coef_write(3, 1, 0xFFF12345)
    case.coef_read(3, 0, value=0xC0000)
    case.coef_read(3, 1, value=0x12345)
    case.coef_write(3, 0, 0)
    case.coef_write(3, 1, 0)

    # rate errors
    case.set_freq(0, freq_word(20.0))
    case.set_freq(1, freq_word(-20.0))
    start = case.free + 40
    x = baseband(rng, 64, rms=0.15)
    early = {3: 15, 4: 1, 9: 8}
    edge = start
    for n in range(20):
        case.band(edge, 0, x[n])
        if n in early:
            case.band(edge + early[n], 0, x[40 + n])
        edge += 16 if n != 12 else 17
    case.idle_data(edge + 3, 0, 0x7FFF8000)
    edge1 = start + 7
    for n in range(20):
        case.band(edge1, 1, x[20 + n])
        if n == 6:
            case.band(edge1 + 4, 1, x[60])
        edge1 += 16
    last = max(edge, edge1)
    case.read(REG_STATUS, status(rate0=1, rate1=1), not_before=last + 20)
    case.write(REG_STATUS, 0x100, note="clear rate_error0")
    case.read(REG_STATUS, status(rate1=1))
    case.write(REG_STATUS, 0x3BF, note="clear rate_error1, ignored bits")
    case.read(REG_STATUS, 0)
    edge = case.free + 40
    case.band(edge, 1, x[0])
    case.band(edge + 15, 1, x[1])
    case.band(edge + 16, 1, x[2])
    case.read(REG_STATUS, status(rate1=1), not_before=edge + 40)
    case.write(REG_STATUS, 0x200)
    case.read(REG_STATUS, 0)

    # full scale through the whole chain
    case.coef_write(CENTRE, 0, 0x7FFFF)
    case.coef_write(CENTRE, 1, 0x20000)
    case.coef_write(TAPS + CENTRE, 0, 0x80000)
    case.coef_write(TAPS + CENTRE - 1, 0, 0x7FFFF)
    case.coef_write(TAPS + CENTRE + 1, 1, 0x80000)
    case.set_freq(0, freq_word(132.8125))
    case.set_freq(1, freq_word(-66.40625))
    start = case.free + 40
    full = [pack(0x7FFF, -0x8000), pack(-0x8000, 0x7FFF), pack(0x7FFF, 0x7FFF), pack(-0x8000, -0x8000)]
    values0 = [full[(n // 3) % 4] for n in range(48)] + baseband(rng, 24, rms=0.5)
    values1 = [full[(n // 2 + 1) % 4] for n in range(48)] + baseband(rng, 24, rms=0.5)
    case.band_stream(0, start, values0)
    last = case.band_stream(1, start + 2, values1)
    # The full-scale words of the two bands add beyond the range and set the clip flag.
    case.read(REG_STATUS, status(clipped=1), not_before=last + 40)
    case.read(REG_REFUSED, 11)
    case.finish(last + 200)
    return case


# RUN: WRITES THAT MEET THE START OF A CORE RESET
def make_core_reset_edge():
    rng = np.random.default_rng(10)
    case = Case("core_reset_edge")
    case.power_up()
    case.read(REG_REFUSED, 0)
    refused = 0

    def rate_error():
        case.rate_error(rng)

    def completed_capture():
        capture_edge = case.slot(case.free + 80)
        start = capture_edge - 58
        ref0 = first_reference(start, capture_edge)
        first = (ref0 - start) // 16
        count = first + 1024 + 2
        case.band_stream(0, start, baseband(rng, count, rms=0.12))
        feedback = baseband(rng, count, rms=0.12)
        for m in range(first, count):
            case.feedback(start + 16 * m + 5, 0, feedback[m])
        case.command(CAPTURE, band=0, edge=capture_edge)
        capture_end = ref0 + 16 * 1023 + 5 + 16
        # Only the start of the stream is compared, to keep the output file within the testbench's memory.
        case.mask(start + 16 * 24, start + 16 * count + 100)
        case.poll(REG_STATUS, 0, 1, capture_end - 200, 20000, capture_end, note="capture done")
        case.read(REG_STATUS, status(valid=1, band=0))
        case.drain()

    def prepare_update():
        case.set_step(1, 2)
        completed_capture()

    def burst():
        start = case.free + 24
        case.band_stream(0, start, baseband(rng, 8, rms=0.15))
        case.band_stream(1, start + 7, baseband(rng, 8, rms=0.15))
        case.drain()

    kinds = (
        ("NCO_FREQ0", REG_NCO_FREQ[0], 0x2468ACE1, None, REG_NCO_FREQ[0]),
        ("STEP", REG_STEP, 0x35, None, REG_STEP),
        ("STATUS clear", REG_STATUS, 0x100, rate_error, REG_STATUS),
        ("capture", REG_COMMAND, CAPTURE, lambda: case.set_offset(5), REG_CAPTURE_OFFSET),
        ("update", REG_COMMAND, UPDATE, prepare_update, REG_STEP),
    )
    for name, addr, value, prepare, setting in kinds:
        for after_fall in range(-4, 4):
            if prepare is not None:
                prepare()
            first_read = (setting, 0) if addr != REG_COMMAND else (REG_STATUS, 0)
            resp = case.meet_reset(addr, value, after_fall, length=4 + 2 * (after_fall & 1), read=first_read,
                                   note=f"{name} at edge {after_fall}")
            refused += resp == SLVERR

            case.read(REG_STATUS, 0)
            if setting != REG_STATUS:
                case.read(setting, 0)
            case.read(REG_REFUSED, refused)
            if name == "update":
                # An update left over from before the reset would commit tap 0 near edge 1048.
                case.wait(1200)
            case.coef_read(0, 0, value=0)
            case.coef_read(0, 1, value=0)
            case.coef_read(CENTRE, 0, value=UNIT_TAP)
            burst()
    case.finish(case.free + 120)
    return case


# RUN: READS AROUND A CORE RESET
def make_core_reset_read():
    rng = np.random.default_rng(16)
    case = Case("core_reset_read")
    case.power_up()
    case.command(0, resp=SLVERR)
    refused = 1
    case.read(REG_REFUSED, refused)

    def rate_error():
        return case.rate_error(rng)

    def frequency():
        word = int(rng.integers(1, 1 << 32))
        case.set_freq(0, word)
        case.read(REG_NCO_FREQ[0], word)
        return word

    def refusal():
        nonlocal refused
        case.command(5, resp=SLVERR)
        refused += 1
        case.read(REG_REFUSED, refused)
        return refused

    def coefficient():
        value = int(rng.integers(-0x80000, 0x80000))
        case.coef_write(CENTRE, 0, value)
        case.coef_read(CENTRE, 0, value=value)
        return sext20(value)

    def after_reset():
        case.read(REG_STATUS, 0)
        case.read(REG_NCO_FREQ[0], 0)
        case.read(REG_REFUSED, refused)
        case.read(REG_ID, ID_VALUE)
        case.coef_read(CENTRE, 0, value=UNIT_TAP)

    def reset_value(addr):
        return {REG_REFUSED: refused, REG_COEF[0] + 4 * CENTRE: UNIT_TAP}.get(addr, 0)

    # A coefficient read takes several cycles in the core, so its edges start earlier to reach
    # reads that are served before the reset.
    kinds = (
        ("STATUS", REG_STATUS, rate_error, -4),
        ("NCO_FREQ0", REG_NCO_FREQ[0], frequency, -4),
        ("COEF_I", REG_COEF[0] + 4 * CENTRE, coefficient, -12),
        ("REFUSED", REG_REFUSED, refusal, -4),
    )
    for name, addr, prepare, earliest in kinds:
        for after_fall in range(earliest, 6):
            old = prepare()
            case.read_meets_reset(addr, after_fall, reset_value(addr), old,
                                  note=f"{name} read at edge {after_fall}")
            after_reset()

        # read presented after the reset, handshake at edge 2
        prepare()
        case.reset(case.slot(), core=(0, 4), read=(addr, reset_value(addr)),
                   note=f"{name} read first after the reset")
        after_reset()
    case.finish(case.free + 120)
    return case


# RUN: CLIP FLAG
def make_clip():
    rng = np.random.default_rng(17)
    case = Case("clip")
    case.power_up()
    settle = TAPS + 24
    latency = COMPOSITE_LATENCY[1]

    def after(edge):
        return even(max(edge, case.free + 4))

    def read_flag(flag, edge=None):
        case.read(REG_STATUS, status(clipped=flag), edge=after(edge or 0))

    def level(band, i, q, start):
        """One band alone at a constant word until its histories hold nothing else, so that the
        band's next samples of that word come out exactly."""
        last = case.band_stream(band, start, [pack(i, q)] * settle)
        return last + 96

    # JUST FITS
    # At frequency word 0 the phase stays 0, where the mixer passes a component of at most 16384
    # in magnitude unchanged and moves a larger one 1 towards 0.
    edge = 64
    for i0, q0, i1, q1, word, text in (
            (16384, -16383, 16383, -16386, pack(32767, -32768), "just-fits I +32767 Q -32768"),
            (-16383, 16384, -16386, 16383, pack(-32768, 32767), "just-fits I -32768 Q +32767")):
        case.label(text)
        begin = edge
        edge = level(0, i0, q0, edge)
        edge = level(1, i1, q1, edge)
        case.band_stream(0, edge, [pack(i0, q0)] * 8)
        last = case.band_stream(1, edge + 1, [pack(i1, q1)] * 8)
        case.plan_words(edge + 46, edge + 44 + 16 * 8, word)
        case.plan_clips(begin, last + 80, [])
        read_flag(0, last + 80)
        edge = last + 96

    # ONE CLIPPING WORD
    # Band 1 turns by an eighth of a cycle per mixed sample and is back at phase 0 for each band
    # sample. Only its first word, at phase 0, then adds its whole value to band 0.
    case.label("one clipping word")
    edge = case.set_freq(1, 1 << 29, edge=after(edge)) + 48

    # Band 1 alone at full scale: its halfbands overshoot and its mixer saturates at 45 degrees,
    # and neither is a clip.
    case.label("just-fits one band saturated")
    begin = edge
    edge = level(1, 32767, 32767, edge)
    case.plan_clips(begin, edge, [])
    read_flag(0, edge)

    case.label("one clipping word")
    edge = level(0, 16384, 0, edge)
    edge = level(1, 16384, 0, edge)
    run0 = edge
    clips = []

    def single(word_edge, iq):
        case.band(word_edge - latency, 1, iq)
        clips.append(word_edge)

    plus = pack(16384, 0)
    case.label("h-2")
    h = after(run0 + 100)
    single(h - 2, plus)
    case.write_read(REG_STATUS, CLIPPED, status(clipped=1), edge=h)
    read_flag(0)

    case.label("h")
    h = after(h + 40)
    single(h, plus)
    case.write_read(REG_STATUS, CLIPPED, 0, edge=h)
    read_flag(1)

    case.label("clear")
    case.write(REG_STATUS, CLIPPED)
    read_flag(0)

    case.label("h+2")
    h = after(h + 40)
    single(h + 2, plus)
    case.write_read(REG_STATUS, CLIPPED, 0, edge=h)
    read_flag(1)

    case.label("write 0")
    case.write(REG_STATUS, 0)
    read_flag(1)
    case.write(REG_STATUS, 0x340, note="other W1C bits")
    read_flag(1)

    case.label("refused write")
    case.write(REG_STATUS, CLIPPED, strb=0x7, resp=SLVERR)
    read_flag(1)

    case.label("holds")
    read_flag(1, case.free + 400)

    case.label("axi reset")
    case.reset(after(0), axi=(0, 6), note="AXI alone with the clip flag set")
    read_flag(1)

    # The second band 1 sample comes 4 edges after the first and is dropped.
    case.label("shared clear")
    t = case.free + 40
    t += 1 - (t & 1)
    single(t + latency, plus)
    case.band(t + 4, 1, plus)
    case.read(REG_STATUS, status(rate1=1, clipped=1), edge=after(t + 64))
    case.write(REG_STATUS, CLIPPED | 0x200)
    read_flag(0)

    stop = max(clips) + 40
    case.band_stream(0, run0, [plus] * ((stop - run0) // 16 + 1))
    case.plan_clips(run0, stop + 80, clips)
    edge = max(stop, case.free) + 96

    # Q, AND BELOW THE RANGE
    # The last flag stays set for the core reset.
    for i0, q0, i1, q1, clear, text in ((0, 16384, 0, 16384, True, "Q above +32767"),
                                        (-16383, 0, -16387, 0, True, "I below -32768"),
                                        (0, -16383, 0, -16387, False, "Q below -32768")):
        case.label(text)
        edge = level(0, i0, q0, edge)
        edge = level(1, i1, q1, edge)
        word_edge = after(edge + 44 + 64)
        last = case.band_stream(0, edge, [pack(i0, q0)] * ((word_edge + 40 - edge) // 16 + 1))
        case.band(word_edge - latency, 1, pack(i1, q1))
        case.plan_clips(edge, last + 80, [word_edge])
        read_flag(0, word_edge)
        read_flag(1)
        if clear:
            case.write(REG_STATUS, CLIPPED)
            read_flag(0)
        edge = last + 96

    # A clipping word would leave at the edge at which the core reset takes effect, four edges
    # after the record's edge because the pin falls a cycle late. The flag is already set.
    case.label("reset")
    read_flag(1)
    reset_edge = after(edge + 100)
    effect = reset_edge + 4
    case.band_stream(0, edge, [pack(0, -16383)] * ((reset_edge - 2 - edge) // 16 + 1))
    case.band(effect - latency, 1, pack(0, -16387))
    case.plan_clips(edge, effect + 2, [effect])
    case.reset(reset_edge, core=(1, 4), read=(REG_STATUS, 0), note="a clipping word at the edge it takes effect")
    read_flag(0)

    # FULL SCALE THROUGH BOTH MIXERS
    case.label("saturation")
    case.set_freq(0, freq_word(-62.5))
    case.set_freq(1, freq_word(93.75))
    start = case.free + 40
    case.band_stream(0, start, baseband(rng, 24, rms=0.45))
    last = case.band_stream(1, start + 5, baseband(rng, 24, rms=0.45))
    case.plan_clips(start, last + 80, None)
    read_flag(1, last + 80)
    case.label("write 0")
    case.write(REG_STATUS, 0)
    read_flag(1)
    case.label("holds")
    read_flag(1, case.free + 200)
    case.label("clear")
    case.write(REG_STATUS, CLIPPED)
    read_flag(0)
    case.finish()
    return case


# CAPTURE ABORT RUN: A WRITE HELD OVER AN ABORT
def add_abort_held_write(case):
    rng = np.random.default_rng(18)
    latency = 83
    offset = latency // 16
    common_setup(case, freq_word(-85.0), freq_word(105.0), step0=2, step1=1, offset=offset)

    for entry in range(ENTRIES):
        for half in (0, 1):
            if entry % TAPS == CENTRE and half == 0:
                value = int(rng.integers(0x30000, 0x48000))
            else:
                value = int(rng.integers(-0x3000, 0x3000)) & 0xFFFFF
            case.coef_write(entry, half, value)

    def hold(entry, request):
        """Band samples whose windows hold a write to entry, requested at edge request, until
        request + 18. The other band's window runs first and delays the held band's first window
        to request, and the held band's next sample starts its second window at request + 9."""
        band = entry // TAPS
        for edge, which in ((request - 9, 1 - band), (request - 8, band), (request + 8, band)):
            case.band(edge, which, pack(*rng.integers(-12000, 12000, 2)))
        case.held_writes.append((case.seg, entry, request, request + 18))
        return request + 18

    def refused_during_wait(abort_edge, commit, refused_write, start):
        """A write refused while busy waits for the held commit, beside STATUS reads every 4 edges
        from abort_edge + start. Busy must read 0 from 4 edges after the commit, as at the end of
        an update."""
        case.write_beside(*refused_write, edge=abort_edge + 10, resp=SLVERR)
        case.busy_sweep(abort_edge + start, commit, commit + 4)
        case.take_beside(refused_write[0], SLVERR)

    # RESTORE ABORTED WITH ENTRY 1 HELD
    # Entry 1 is requested at h + 14 in the model and, at the set store's pace, at h + 16 in the
    # design. The windows hold both requests until h + 32, and the abort at h + 18 comes before
    # entry 2 is requested in either. The restore command goes beside the script so that the
    # abort can follow it this closely.
    edge = case.command(SAVE, set_index=1)
    case.poll(REG_STATUS, 0, 1, edge + 8, 420, edge + 400)
    changed = list(range(4)) + list(range(TAPS, TAPS + 4))
    for entry in changed:
        for half in (0, 1):
            case.coef_write(entry, half, int(rng.integers(-0x3000, 0x3000)) & 0xFFFFF)
    restore_edge = case.slot()
    case.write_beside(REG_COMMAND, RESTORE | (1 << 8), edge=restore_edge)
    case.take_beside(REG_COMMAND)
    commit = hold(1, restore_edge + 14)
    abort_edge = case.command(ABORT, edge=restore_edge + 18, mark=True)
    refused_during_wait(abort_edge, commit, (REG_COMMAND, RESTORE | (1 << 8)), 10)
    case.read(REG_REFUSED, 1)
    case.probe("restore abort", case.free)
    for entry in changed:
        for half in (0, 1):
            case.coef_read(entry, half, probe="restore abort")

    # the same set restored in full
    edge = case.command(RESTORE, set_index=1)
    case.poll(REG_STATUS, 0, 1, edge + 8, 420, edge + 400)
    case.probe("restore", case.free)
    for entry in range(ENTRIES):
        for half in (0, 1):
            case.coef_read(entry, half, probe="restore")
    case.read(REG_STATUS, 0)

    # capture of band 1
    start0 = case.free + 64
    start1 = start0 + 5
    capture_edge = case.slot(even(start1 + 16 * 12))
    ref0 = first_reference(start1, capture_edge)
    capture_end = ref0 + 16 * 1023 + latency + 16
    stop = capture_end + 64
    x0 = baseband(rng, (stop - start0) // 16, rms=0.1)
    x1 = baseband(rng, (stop - start1) // 16, rms=0.1)
    case.band_stream(0, start0, x0)
    case.band_stream(1, start1, x1)
    starts1 = [start1 + 16 * m for m in range(len(x1))]
    received = echo(delayed(x1, CENTRE), pre=0.07 - 0.1j, post=-0.16 + 0.04j)
    first = (ref0 - start1) // 16
    capture_feedback(case, 1, received, starts1, latency, first - 8, first + 1023 + 2)
    case.command(CAPTURE, band=1, edge=capture_edge)
    case.poll(REG_STATUS, 0, 1, capture_end - 200, 20000, capture_end)
    case.read(REG_STATUS, status(valid=1, band=1))

    # UPDATE ABORTED WITH TAP 4 HELD
    # Taps 0 to 3 commit as requested. The abort comes two edges before tap 4's request, the
    # latest edge at which the update still raises it, and band 1's windows then hold that
    # write (entry T + 4) for as long as the commit rule allows.
    update_edge = case.update_edge(stop + 160, 1, taps=4)
    case.command(UPDATE, band=1, edge=update_edge, taps=4)
    request = update_edge + 24 + 1024 * 5
    commit = hold(TAPS + 4, request)
    abort_edge = case.command(ABORT, edge=request - 2, mark=True)
    refused_during_wait(abort_edge, commit, (REG_COMMAND, UPDATE), 12)
    case.read(REG_STATUS, status(valid=1, band=1))
    case.read(REG_REFUSED, 2)
    case.probe("first abort", case.free)
    for entry in range(TAPS, ENTRIES):
        for half in (0, 1):
            case.coef_read(entry, half, probe="first abort")

    # the next update in full
    update_edge = case.update_edge(case.free + 40, 1)
    case.command(UPDATE, band=1, edge=update_edge)
    update_end = update_edge + UPDATE_SPAN
    case.poll(REG_STATUS, 0, 1, update_end - 400, 17000, update_end)
    case.probe("update", update_end + 40)
    for entry in range(ENTRIES):
        for half in (0, 1):
            case.coef_read(entry, half, probe="update", not_before=update_end + 40)

    # UPDATE ABORTED WITH TAP 0 HELD
    # The reads run two edges later than after the first abort, so the two give busy's fall to
    # the edge. The refused write is a coefficient write.
    update_edge = case.update_edge(case.free + 40, 1, taps=0)
    case.command(UPDATE, band=1, edge=update_edge, taps=0)
    request = update_edge + 24 + 1024
    commit = hold(TAPS, request)
    abort_edge = case.command(ABORT, edge=request - 2, mark=True)
    refused_during_wait(abort_edge, commit, (REG_COEF[0] + 4 * 3, 0x2345), 10)
    case.read(REG_REFUSED, 3)
    case.probe("second abort", case.free)
    for half in (0, 1):
        case.coef_read(TAPS, half, probe="second abort")
        case.coef_read(3, half, probe="second abort")
    case.read(REG_STATUS, status(valid=1, band=1))


# CAPTURE ABORT RUN: THE BOUND OF AN ABORT
def add_abort_bound(case):
    rng = np.random.default_rng(19)
    latency = 70
    offset = latency // 16
    common_setup(case, freq_word(50.0), freq_word(-125.0), step0=1, step1=0, offset=offset)

    # A SECOND ABORT
    # Band 1 stays idle, so each capture waits. The first abort goes beside the script, so that
    # the second can follow 4 or 6 edges later. STATUS must read idle from h + 10.
    for gap, first_read in ((4, 8), (6, 10)):
        case.command(CAPTURE, band=1)
        edge = case.slot(case.free + 40)
        case.write_beside(REG_COMMAND, ABORT, edge=edge, mark=True)
        case.take_beside(REG_COMMAND)
        case.write_beside(REG_COMMAND, ABORT, edge=edge + gap)
        case.busy_sweep(edge + first_read, edge, edge + 9, note=f"second abort at h+{gap}")
        case.take_beside(REG_COMMAND)
        case.read(REG_STATUS, 0)
        case.read(REG_REFUSED, 0)

    # capture of band 0
    start0 = case.free + 64
    start1 = start0 + 9
    capture_edge = case.slot(even(start0 + 16 * 10))
    ref0 = first_reference(start0, capture_edge)
    capture_end = ref0 + 16 * 1023 + latency + 16
    stop = capture_end + 64
    x0 = baseband(rng, (stop - start0) // 16, rms=0.1)
    x1 = baseband(rng, (stop - start1) // 16, rms=0.1)
    case.band_stream(0, start0, x0)
    case.band_stream(1, start1, x1)
    starts0 = [start0 + 16 * m for m in range(len(x0))]
    received = echo(delayed(x0, CENTRE), pre=-0.06 + 0.12j, post=0.18 - 0.05j)
    first = (ref0 - start0) // 16
    capture_feedback(case, 0, received, starts0, latency, first - 8, first + 1023 + 2)
    case.command(CAPTURE, band=0, edge=capture_edge)
    case.poll(REG_STATUS, 0, 1, capture_end - 200, 20000, capture_end)
    case.read(REG_STATUS, status(valid=1, band=0))

    # AN ABORT AT THE LAST COMMIT
    # With the bands idle the last tap commits at its request edge c. The update ends then, and
    # busy must read 0 from c + 5, within 4 cycles of that commit.
    update_edge = case.update_edge(stop + 160, 0)
    case.command(UPDATE, band=0, edge=update_edge)
    last_commit = update_edge + 24 + 1024 * TAPS
    case.write_beside(REG_COMMAND, ABORT, edge=last_commit, mark=True)
    case.busy_sweep(last_commit + 2, last_commit, last_commit + 5, note="abort at the last commit")
    case.take_beside(REG_COMMAND)
    case.read(REG_STATUS, status(valid=1, band=0))
    case.probe("update", case.free)
    for entry in range(TAPS):
        for half in (0, 1):
            case.coef_read(entry, half, probe="update")

    # The next command is taken.
    edge = case.command(SAVE, set_index=2)
    case.poll(REG_STATUS, 0, 1, edge + 8, 420, edge + 400)
    case.read(REG_REFUSED, 0)


# RESET ALONE RUN: WRITES THAT MEET AN AXI RESET
def add_axi_reset_write(case):
    rng = np.random.default_rng(20)
    word_a, word_b = freq_word(-37.5), freq_word(81.25)
    common_setup(case, word_a, freq_word(-140.0), step0=0, step1=0)

    def traffic(count):
        start = case.free + 40
        case.band_stream(0, start, baseband(rng, count, rms=0.15))
        last = case.band_stream(1, start + 6, baseband(rng, count, rms=0.15))
        case.wait(last + 100)

    def meet_axi_reset(addr, value, after_fall, note):
        """A write handshaken after_fall clk edges after the edge p at which s_axi_aresetn is first
        sampled low. The slave enters reset at p + 4, so a write handshaken at p + 2 is answered
        OKAY and carried out, and one handshaken at p + 4 gets no response and is dropped."""
        handshake = case.slot(even(case.free + after_fall + 2))
        carried_out = after_fall < 4
        case.write_beside(addr, value, edge=handshake, model=carried_out, note=note)
        # The pin falls half a cycle after the record's edge and is sampled low at the next edge.
        case.reset(handshake - after_fall - 1, axi=(0, 6), note=note)
        case.take_beside(addr, OKAY, answered=carried_out)

    traffic(40)

    # A COMMAND AND A STATUS CLEAR
    for after_fall in (2, 4):
        meet_axi_reset(REG_COMMAND, CAPTURE | (1 << 4), after_fall, f"capture at p+{after_fall}")
        if after_fall == 2:
            case.read(REG_STATUS, status(CAPTURE))
            case.command(ABORT)
        case.read(REG_STATUS, 0)

        case.rate_error(rng)
        meet_axi_reset(REG_STATUS, 0x100, after_fall, f"STATUS clear at p+{after_fall}")
        if after_fall == 4:
            case.read(REG_STATUS, status(rate0=1))
            case.write(REG_STATUS, 0x100)
        case.read(REG_STATUS, 0)
    case.read(REG_REFUSED, 0)

    # NCO_FREQ0
    # The composite follows the word that the register reads back.
    meet_axi_reset(REG_NCO_FREQ[0], word_b, 2, "NCO_FREQ0 at p+2")
    case.read(REG_NCO_FREQ[0], word_b)
    traffic(40)
    meet_axi_reset(REG_NCO_FREQ[0], word_a, 4, "NCO_FREQ0 at p+4")
    case.read(REG_NCO_FREQ[0], word_b)
    traffic(40)


RUNS = {
    "workload": make_workload,
    "resets_together": make_resets_together,
    "axi_reset_in_core_reset": make_axi_reset_in_core_reset,
    "reset_alone": make_reset_alone,
    "phases": make_phases,
    "capture_abort": make_capture_abort,
    "capture_phase": make_capture_phase,
    "sets": make_sets,
    "errors": make_errors,
    "core_reset_edge": make_core_reset_edge,
    "core_reset_read": make_core_reset_read,
    "clip": make_clip,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--lanes", type=int, choices=(1, 2, 3), default=1)
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args()
    set_lanes(args.lanes)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.runs:
        case = RUNS[name]()
        case.evaluate()
        case.write_files(args.out)
        print(f"{name}: {sum(max(s.end, 0) for s in case.segments)} cycles, {len(case.ops)} control records")


if __name__ == "__main__":
    main()
