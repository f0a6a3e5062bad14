#!/usr/bin/env python3
"""Testbench scripts for Bluethroat-IFE, written to tests/cases/<run>.hex.

Each file is read by $readmemh into 128-bit records, one per line as 32 hex
digits, and the testbench executes the records in order. The first line is a
comment that marks the file as generated. Running this script rewrites every
file identically.

Record fields (bit ranges of the 128-bit record):

    127:120  kind      119:112  flags     111:108  ctx
    107:96   a         95:80    b         79:64    c        63:0  value

The record after a LOAD, and the records after a PACKET, are bare 128-bit
data words.

    kind  name    fields
    0x01  HEADER  b: BANDS, value[63:32]: cycle limit, value[31:0]: records
    0x02  CMD     command beat with ctx and data value[47:0]
    0x03  LOAD    a op-2 staging beats of the next data word (word q in
                  bits 32q+31:32q), then the command beat value[47:0]
    0x04  FRAME   a well-formed frame of a beats by b lines, pixel seed
                  value[63:32]; input valid is dropped for c cycles after the
                  first beat; flags bit 0 starts the frame_cycles count,
                  bit 1 prints the cycles since the previous frame's start
    0x05  RUN     a pixel beats of line b from beat c on, seed value[63:32];
                  flags bit 0: sof on the first beat, bit 1: eol and bit 2:
                  eof on the last beat
    0x06  EXPECT  next output frame: ctx, a beats by b lines, checksum value;
                  flags bit 0: a self-test slot follows, bit 1: it raises
                  the alarm, bit 2: only tap 4's last band differs
    0x07  IDLE    input valid low for value[31:0] cycles
    0x08  MODE    percentages in value: [7:0] input bubbles, [15:8] output
                  stalls, [23:16] response stalls, [31:24] longest stall
    0x09  WAIT    every expected frame out and its compare ended, then
                  value[31:0] cycles more; flags bit 0: also every status
                  request answered
    0x0A  REQ     status request for ctx, value[31:0] clk cycles after the
                  record; the answer is packet b, or packet c as well if c is
                  not 0xFFFF; flags bit 0: wait for the answer, bit 1: a main
                  reset may cut the packet, bit 2: raise sfy_req_valid as soon
                  as srst_n is high, and fail unless the answer is complete
                  within 5,000 cycles, bit 3: raise it at the next sclk
                  falling edge
    0x0B  PACKET  packet b of a words, then ceil(a/4) data words (word 4i+k in
                  bits 32k+31:32k); packet 0xFFFE is the error word alone
    0x0C  RESET   flags bit 0: rst_n (else srst_n), bit 1: the alarm may rise,
                  bit 2: the alarm must rise again; trigger a, count
                  value[63:32], then c ps later a pulse of b ps
    0x0D  RESUME  wait until the armed reset has been released
    0x0E  CLEAR   sfy_alarm_clear high for value[31:0] sclk cycles, or held
                  at flags bit 1 from now on when flags bit 0 is set
    0x0F  SHIFT   one sclk low phase is stretched by value[31:0] ps
    0x10  STALL   pix_out_ready low for value[31:0] cycles, from c cycles
                  after the edge that accepts the next frame's last input beat
    0x11  LABEL   step value[31:0], printed with any failure
    0x12  SWEEP   sfy_alarm_clear high for one sclk cycle, sampled at the sclk
                  rising edge value[31:0] (signed) counted from the first one
                  after the next slot's alarm request rises; flags bit 0:
                  instead check the outcomes of the pulses so far
    0x13  END

Reset triggers: 0 at once, 1 after count input beats, 2 after count output
beats, 3 after count response words (of a request accepted after arming),
4 count clk cycles after the next last output beat of a frame, 5 count sclk
cycles after sfy_alarm rises, 6 after count sclk falling edges, 7 when the
next status request is raised (count unused).

Frame pixels. Pixel c (0 at the left) of sent line r of a frame with seed s:

    h = (s * 0x9E3779B1 + r * 0x85EBCA77 + c * 0xC2B2AE3D) mod 2^32
    h = h ^ (h >> 15)
    h = (h * 0x2C1B3C6D) mod 2^32
    h = h ^ (h >> 12)
    pixel = 4095 if ((h >> 16) & 63) == 0, 0 if it is 1, else h & 0xFFF

Output checksum. Over the output beats of a frame, from 0 at its first beat:

    chk = ((chk << 1) mod 2^64) ^ (chk[63] ? 0x1b : 0) ^ d
    d   = {5'b0, sof, eol, eof, data[55:0]}
"""

import dataclasses
import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ife_model as m  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
BANDS = 2

HEADER, CMD, LOAD, FRAME, RUN, EXPECT, IDLE, MODE, WAIT, REQ, PACKET, RESET, RESUME, CLEAR, SHIFT, STALL = range(1, 17)
LABEL, SWEEP, END = 0x11, 0x12, 0x13
NO_PACKET = 0xFFFF
ERROR_PACKET = 0xFFFE

AT_ONCE, INPUT_BEATS, OUTPUT_BEATS, RESPONSE_WORDS, AFTER_EOF, AFTER_ALARM, SCLK_EDGES, REQUEST_RAISED = range(8)


def record(kind, flags=0, ctx=0, a=0, b=0, c=0, value=0):
    assert a < 1 << 12 and b < 1 << 16 and c < 1 << 16 and ctx < 16 and value < 1 << 64
    return (kind << 120) | (flags << 112) | ((ctx & 0xF) << 108) | ((a & 0xFFF) << 96) \
        | ((b & 0xFFFF) << 80) | ((c & 0xFFFF) << 64) | (value & m.MASK64)


class Script:
    """One run: the records for the testbench and the model state behind them."""

    def __init__(self, name, cycle_limit):
        self.name = name
        self.cycle_limit = cycle_limit
        self.records = []
        self.packets = {}
        self.device = m.Device(BANDS)
        self.alarm_high = False
        self.step = 0
        self.opened = None

    def add(self, word, note=None):
        self.records.append((word, note))

    def label(self, note):
        self.step += 1
        self.add(record(LABEL, value=self.step), f"step {self.step}: {note}")

    # Commands

    def command(self, ctx, data, note=None):
        self.add(record(CMD, ctx=ctx, value=data), note)
        self.device.accept(data, ctx, cfg=True)

    def write(self, ctx, index, value):
        self.command(ctx, m.command_word(m.OP_REGISTER, index, value))

    def configure(self, ctx, regs):
        for index, value in enumerate(regs):
            self.write(ctx, index, value)

    def load(self, ctx, op, addr, value, words=4):
        data = m.command_word(op, addr)
        self.add(record(LOAD, ctx=ctx, a=words, value=data))
        self.add(value)
        for stage in m.stage_commands(value, words):
            self.device.accept(stage, ctx, cfg=True)
        self.device.accept(data, ctx, cfg=True)

    def load_golden(self, ctx, words, commit=True):
        for addr, value in enumerate(words):
            self.load(ctx, m.OP_GOLDEN, addr, value)
        if commit:
            self.command(ctx, m.command_word(m.OP_COMMIT))

    def load_grid(self, words):
        for addr, value in enumerate(words):
            self.load(0, m.OP_GRID, addr, value, words=2)

    def load_stored(self, pixels):
        for word in range(256):
            value = 0
            for j in range(8):
                value |= pixels[8 * word + j] << (16 * j)
            self.load(0, m.OP_STORED, word, value)

    def golden_for(self, ctx, width, corrupt=None):
        params = self.device.params(ctx)
        sigs = m.signatures(params, self.device.grid_words(params), self.device.stored_row(params),
                            width, BANDS)
        if corrupt is not None:
            tap, band, bit = corrupt
            sigs[tap][band] ^= 1 << bit
        return m.golden_words(sigs, BANDS)

    # Frames

    def expect(self, frame, index=None):
        out = m.process_frame(frame.params, self.device.grid_words(frame.params), frame.image())
        checksum, _ = m.frame_checksum(out)
        slot = frame.slot
        flags = 0
        if slot is not None:
            flags |= 1
            if slot.alarm and not self.alarm_high:
                flags |= 2
                if slot.mismatch == 1 << (8 * 4 + BANDS - 1):
                    flags |= 4
            self.alarm_high |= slot.alarm
        word = record(EXPECT, flags, frame.ctx, frame.width, len(frame.lines), value=checksum)
        note = f"expect ctx {frame.ctx} {frame.width}x{len(frame.lines)}" + \
            (" slot" if slot else "") + (" alarm" if flags & 2 else "")
        if index is None:
            self.add(word, note)
        else:
            self.records.insert(index, (word, note))
        return slot

    def frame(self, ctx, width, lines, seed, pause=0, measure=False, period=False):
        assert self.device.frame is None
        image = m.frame_pixels(seed, lines, 4 * width)
        slot = None
        if ctx < m.CONTEXTS:
            frame = m.Frame(ctx, self.device.params(ctx), width, image.tolist())
            self.device.frame = frame
            self.device.finish()
            slot = self.expect(frame)
        self.add(record(FRAME, int(measure) | (int(period) << 1), ctx, width, lines, pause, seed << 32),
                 f"frame ctx {ctx} {width}x{lines} seed {seed:#x}")
        return slot

    def run(self, ctx, count, line, first, seed, sof=False, eol=False, eof=False):
        """Pixel beats as they are sent, for frames that break the rules."""
        flags = int(sof) | (int(eol) << 1) | (int(eof) << 2)
        pixels = m.frame_pixels(seed, 1, 4 * count, line, 4 * first)[0]
        for i in range(count):
            data = sum(int(pixels[4 * i + k]) << (12 * k) for k in range(4))
            last = i == count - 1
            if self.device.frame is None and sof and i == 0:
                self.opened = len(self.records)
            done = self.device.accept(data, ctx, sof and i == 0, eol and last, eof and last)
            if done is not None:
                self.expect(done, self.opened)
            if self.device.frame is None:
                self.opened = None
        self.add(record(RUN, flags, ctx, count, line, first, seed << 32),
                 f"run ctx {ctx} line {line} beats {first}..{first + count - 1}"
                 + (" sof" if sof else "") + (" eol" if eol else "") + (" eof" if eof else ""))

    # Pacing

    def idle(self, cycles):
        self.add(record(IDLE, value=cycles), f"idle {cycles}")

    def mode(self, bubbles=0, stalls=0, response_stalls=0, burst=1):
        self.add(record(MODE, value=bubbles | (stalls << 8) | (response_stalls << 16) | (burst << 24)),
                 f"mode bubbles {bubbles}% stalls {stalls}% response {response_stalls}% burst {burst}")

    def wait(self, extra=120, requests=True):
        self.add(record(WAIT, int(requests), value=extra), "wait")

    # Status

    def packet_id(self, words):
        if words == [m.ERROR_WORD]:
            return ERROR_PACKET
        key = tuple(words)
        if key not in self.packets:
            self.packets[key] = len(self.packets)
        return self.packets[key]

    def request(self, ctx, delay=0, wait=True, other=None, main_reset=False, at_once=False, on_edge=False):
        first = self.packet_id(self.device.packet(ctx))
        second = NO_PACKET if other is None else self.packet_id(other)
        flags = int(wait) | (int(main_reset) << 1) | (int(at_once) << 2) | (int(on_edge) << 3)
        self.add(record(REQ, flags, ctx, 0, first, second, delay),
                 f"request ctx {ctx} packet {first}" + (f" or {second}" if other is not None else ""))
        return len(self.records) - 1

    def also_allow(self, index, words):
        word, note = self.records[index]
        second = self.packet_id(words)
        word = (word & ~(0xFFFF << 64)) | (second << 64)
        self.records[index] = (word, f"{note} or {second}")

    # Resets and alarm

    def reset(self, main, trigger, count=0, delay_ps=0, width_ps=10_000, alarm=None):
        flags = int(main) | (int(alarm == "may") << 1) | (int(alarm == "must") << 2)
        self.add(record(RESET, flags, 0, trigger, width_ps, delay_ps, count << 32),
                 f"{'rst_n' if main else 'srst_n'} trigger {trigger} count {count} "
                 f"delay {delay_ps} ps width {width_ps} ps")

    def resume(self, main):
        self.add(record(RESUME), "resume")
        if main:
            self.device.reset()
            self.device.frame = None

    def clear(self, cycles=2):
        self.add(record(CLEAR, value=cycles), "clear alarm")
        self.alarm_high = False

    def hold_clear(self, level):
        self.add(record(CLEAR, 1 | (int(level) << 1)), f"hold clear {int(level)}")
        if not level:
            self.alarm_high = False

    def shift(self, ps):
        self.add(record(SHIFT, value=ps), f"shift sclk {ps} ps")

    def clear_at(self, edge):
        self.add(record(SWEEP, value=edge & 0xFFFF_FFFF), f"clear pulse at sclk edge {edge} of the next request")

    def check_clears(self):
        self.add(record(SWEEP, 1), "check the clear pulses")

    def stall(self, delay, cycles):
        self.add(record(STALL, c=delay, value=cycles), f"output stall of {cycles} cycles {delay} after the next eof")

    # Output

    def write_file(self):
        assert not self.alarm_high, "the run must clear the alarm before it ends"
        self.add(record(END), "end")
        lines = [f"// Generated by model/gen_cases.py for the run test={self.name}; do not edit by hand."]
        body = []
        for words, pid in sorted(self.packets.items(), key=lambda item: item[1]):
            body.append((record(PACKET, b=pid, a=len(words)), f"packet {pid}"))
            padded = list(words) + [0] * (-len(words) % 4)
            for i in range(0, len(padded), 4):
                body.append((sum(padded[i + k] << (32 * k) for k in range(4)), None))
        body += self.records
        header = record(HEADER, b=BANDS, value=(self.cycle_limit << 32) | (len(body) + 1))
        lines.append(f"{header:032x}  // header")
        for word, note in body:
            lines.append(f"{word:032x}" + (f"  // {note}" if note else ""))
        path = CASES / f"{self.name}.hex"
        path.write_text("\n".join(lines) + "\n")
        return path, len(body) + 1


# Configurations

def random_registers(rng, inject=True):
    control = int(inject) | (rng.getrandbits(3) << 1)
    return [
        control,
        rng.randrange(256) | (rng.randrange(256) << 16),
        rng.randrange(256) | (rng.randrange(256) << 16),
        rng.randrange(0xC0, 0x200) | (rng.randrange(0xC0, 0x200) << 16),
        rng.randrange(0xC0, 0x200) | (rng.randrange(0xC0, 0x200) << 16),
        rng.randrange(256),
        rng.randrange(50, 3000),
        rng.randrange(8),
        (rng.getrandbits(16) << 16) | rng.getrandbits(8),
        rng.choice([0, 1, 3, 5, 8, 16, 40, 64, 128, 200]),
    ]


def full_registers(test, band_width, threshold=400, strength=3, gains=(0x1C0, 0x100, 0x100, 0x1A0)):
    return [
        0xF,
        64 | (60 << 16),
        62 | (66 << 16),
        gains[0] | (gains[1] << 16),
        gains[2] | (gains[3] << 16),
        0x88,
        threshold,
        strength,
        test,
        band_width,
    ]


def threshold_bit0_decides(device, params, seed, width, lines):
    """True when setting bit 0 of an even DPC threshold changes the frame's output."""
    image = m.frame_pixels(seed, lines, 4 * width)
    odd = dataclasses.replace(params, threshold=params.threshold | 1)
    grid = device.grid_words(params)
    return not np.array_equal(m.process_frame(params, grid, image), m.process_frame(odd, grid, image))


def vignette_grid():
    words = []
    for gy in range(16):
        for gx in range(16):
            value = 0
            for ch in range(4):
                distance = (gx - 7.5) ** 2 + (gy - 7.5) ** 2
                value |= (0x1000 + int(distance * 24) + 0x40 * ch) << (16 * ch)
            words.append(value)
    return words


def random_grid(rng):
    return [sum(rng.randrange(0xC00, 0x1800) << (16 * ch) for ch in range(4)) for _ in range(256)]


def random_row(rng):
    return [rng.randrange(4096) for _ in range(2048)]


def setup_memories(s, rng):
    s.label("grid and stored row")
    s.load_grid(random_grid(rng))
    s.load_stored(random_row(rng))


# Runs

def workload():
    s = Script("workload", 1_200_000)
    rng = random.Random(11)
    s.label("configure context 0 with every stage on")
    s.load_grid(vignette_grid())
    s.load_stored(random_row(rng))
    s.configure(0, full_registers(test=(0x5A3C << 16) | 0b11100100, band_width=128))
    s.load_golden(0, s.golden_for(0, 512))
    s.label("2048x1536 frame between two short frames")
    s.frame(0, 512, 8, 1)
    s.frame(0, 512, 1536, 2, measure=True)
    s.frame(0, 512, 2, 3)
    s.wait()
    s.request(0)
    return s


def contexts():
    s = Script("contexts", 200_000)
    rng = random.Random(22)
    setup_memories(s, rng)
    widths = [4, 6, 8, 10, 12, 16, 20, 24, 32, 40, 48, 64]
    s.label("twelve contexts with their own registers and goldens")
    for ctx in range(m.CONTEXTS):
        s.configure(ctx, random_registers(rng, inject=ctx != 7))
        s.load_golden(ctx, s.golden_for(ctx, widths[ctx]))
    for ctx in range(m.CONTEXTS):
        s.frame(ctx, widths[ctx], 4 + ctx % 3, 100 + ctx)
    s.wait()
    for ctx in range(m.CONTEXTS):
        s.request(ctx)

    s.label("a register write changes only later frames")
    s.frame(2, widths[2], 5, 200)
    s.write(2, m.GAIN_A, 0x0E0 | (0x150 << 16))
    s.frame(2, widths[2], 5, 201)
    s.wait()
    s.request(2)
    s.clear()

    s.label("injection on and off before the same frame")
    s.frame(3, widths[3], 6, 300)
    s.frame(5, widths[5], 6, 301)
    regs = list(s.device.registers[3])
    s.write(3, m.CONTROL, regs[m.CONTROL] & ~1)
    s.frame(3, widths[3], 6, 300)
    s.frame(5, widths[5], 6, 301)
    s.write(3, m.CONTROL, regs[m.CONTROL])
    s.frame(3, widths[3], 6, 300)
    s.frame(5, widths[5], 6, 301)
    s.wait()
    s.request(3)

    s.label("a tall frame beyond the last grid row")
    tall = random_registers(rng)
    tall[m.CONTROL] = 0x9
    tall[m.SHADING] = 0x55
    s.configure(8, tall)
    s.load_golden(8, s.golden_for(8, 4))
    s.frame(8, 4, 530, 500)
    s.wait()
    s.request(8)

    s.label("contexts 12 to 15 are discarded")
    s.frame(13, 8, 3, 400)
    s.frame(6, widths[6], 3, 401)
    s.command(12, m.command_word(m.OP_REGISTER, m.CONTROL, 0xF))
    s.frame(12, 8, 2, 402)
    s.wait()
    s.request(14)
    s.request(6)

    # Pixel (2, 4) of this frame lies exactly 1041 below its s0, so T = 1040 replaces it and 1041 keeps it
    s.label("a pixel exactly at context 11's defect threshold")
    s.write(11, m.CONTROL, 0x2)
    s.write(11, m.DPC, 1040)
    assert threshold_bit0_decides(s.device, s.device.params(11), 1100, 4, 5)
    s.frame(11, 4, 5, 1100)
    s.wait()
    return s


def stalls():
    s = Script("stalls", 300_000)
    rng = random.Random(33)
    setup_memories(s, rng)
    plan = [(0, 24, 6), (1, 64, 5), (2, 16, 8), (3, 128, 3), (4, 40, 4)]
    s.label("configure five contexts with bubbles and stalls")
    s.mode(bubbles=40, stalls=60, burst=9)
    for ctx, width, _ in plan:
        s.configure(ctx, random_registers(rng))
        s.load_golden(ctx, s.golden_for(ctx, width))

    s.label("input bubbles and output stalls")
    s.mode(bubbles=25, stalls=30, response_stalls=40, burst=6)
    for round_ in range(3):
        for ctx, width, lines in plan:
            s.frame(ctx, width, lines, 1000 * round_ + ctx)
    s.wait()
    for ctx, _, _ in plan:
        s.request(ctx)

    s.label("long output stalls")
    s.mode(bubbles=5, stalls=85, response_stalls=70, burst=40)
    for ctx, width, lines in plan:
        s.frame(ctx, width, lines, 5000 + ctx)
        s.write(ctx, m.NOISE, ctx)
        s.load_golden(ctx, s.golden_for(ctx, width))
    s.wait()
    s.request(3)

    s.label("source stalls only")
    s.mode(bubbles=70, stalls=0, burst=20)
    for ctx, width, lines in plan[:3]:
        s.frame(ctx, width, lines, 6000 + ctx)

    s.label("ready held high")
    s.mode()
    for ctx, width, lines in plan:
        s.frame(ctx, width, lines, 7000 + ctx)
    s.wait()
    s.request(1)
    return s


def widths():
    s = Script("widths", 400_000)
    rng = random.Random(44)
    setup_memories(s, rng)
    plan = [(0, 5, 6), (1, 321, 3), (2, 481, 3), (3, 511, 3)]
    s.label("odd widths with golden signatures")
    for ctx, width, _ in plan:
        regs = random_registers(rng)
        regs[m.BANDWIDTH] = [2, 100, 128, 128][ctx]
        s.configure(ctx, regs)
        s.load_golden(ctx, s.golden_for(ctx, width))
    for ctx, width, lines in plan:
        s.frame(ctx, width, lines, 10 + ctx)
    s.wait()
    for ctx, _, _ in plan:
        s.request(ctx)

    s.label("odd widths with input bubbles")
    s.mode(bubbles=30, burst=4)
    for ctx, width, lines in plan:
        s.frame(ctx, width, lines, 20 + ctx)
    s.wait()

    s.label("odd and even widths back to back")
    s.mode()
    s.configure(4, random_registers(rng))
    s.load_golden(4, s.golden_for(4, 512))
    for ctx, width, lines in [(2, 481, 2), (4, 512, 2), (0, 5, 5), (3, 511, 2), (1, 321, 2), (0, 5, 3)]:
        s.frame(ctx, width, lines, 30 + ctx)
    s.wait()
    for ctx in range(5):
        s.request(ctx)
    return s


def malformed():
    s = Script("malformed", 200_000)
    rng = random.Random(55)
    setup_memories(s, rng)
    s.label("configure the contexts")
    for ctx in range(m.CONTEXTS):
        regs = random_registers(rng, inject=ctx in (1, 4, 5, 7))
        regs[m.BANDWIDTH] = 2
        s.configure(ctx, regs)
    s.load_golden(4, s.golden_for(4, 4))
    s.load_golden(5, s.golden_for(5, 512))
    s.load_golden(1, s.golden_for(1, 8))
    s.load_golden(7, s.golden_for(7, 8))

    s.label("a later line ends early")
    s.run(1, 8, 0, 0, 1, sof=True, eol=True)
    s.run(1, 5, 1, 0, 1, eol=True)
    s.run(1, 8, 2, 0, 1, eol=True)
    s.run(1, 8, 3, 0, 1, eol=True, eof=True)

    s.label("a later line runs long")
    s.run(2, 8, 0, 0, 2, sof=True, eol=True)
    s.run(2, 11, 1, 0, 2, eol=True)
    s.run(2, 8, 2, 0, 2)
    s.run(2, 3, 2, 8, 2)
    s.run(2, 2, 2, 11, 2, eol=True)
    s.run(2, 8, 3, 0, 2, eol=True, eof=True)

    s.label("end of frame on a short line")
    s.run(3, 6, 0, 0, 3, sof=True, eol=True)
    s.run(3, 6, 1, 0, 3, eol=True)
    s.run(3, 2, 2, 0, 3, eol=True, eof=True)

    s.label("first line shorter than four beats")
    s.run(4, 2, 0, 0, 4, sof=True, eol=True)
    s.run(4, 4, 1, 0, 4, eol=True)
    s.run(4, 6, 2, 0, 4, eol=True)
    s.run(4, 4, 3, 0, 4, eol=True, eof=True)

    s.label("first line without an end past 512 beats")
    s.run(5, 515, 0, 0, 5, sof=True, eol=True)
    s.run(5, 512, 1, 0, 5, eol=True)
    s.run(5, 512, 2, 0, 5, eol=True, eof=True)

    s.label("commands inside a frame")
    s.run(6, 8, 0, 0, 6, sof=True, eol=True)
    s.run(6, 3, 1, 0, 6)
    s.command(6, m.command_word(m.OP_REGISTER, m.CONTROL, 0xF))
    s.run(6, 5, 1, 3, 6, eol=True)
    s.command(9, m.command_word(m.OP_REGISTER, m.GAIN_A, 0x200))
    s.run(6, 8, 2, 0, 6, eol=True, eof=True)

    s.label("start of frame inside a frame")
    s.run(7, 8, 0, 0, 7, sof=True, eol=True)
    s.run(7, 4, 1, 0, 7)
    s.run(7, 4, 1, 4, 7, sof=True, eol=True)
    s.run(7, 8, 2, 0, 7, eol=True, eof=True)

    s.label("stray pixel beats")
    s.run(8, 1, 0, 0, 8)
    s.run(13, 2, 0, 0, 8, eol=True, eof=True)
    s.run(10, 3, 0, 0, 8, eol=True)

    s.label("end of frame without end of line")
    s.run(11, 6, 0, 0, 9, sof=True, eol=True)
    s.run(11, 6, 1, 0, 9, eof=True)

    s.label("end of frame among the dropped beats")
    s.run(2, 6, 0, 0, 10, sof=True, eol=True)
    s.run(2, 9, 1, 0, 10, eof=True)

    s.label("bad commands")
    s.command(9, m.command_word(7, 0, 0))
    s.command(10, m.command_word(15, 3, 1))
    s.command(9, m.command_word(m.OP_REGISTER, 10, 5))
    s.command(0, m.command_word(m.OP_GOLDEN, 20, 0))
    for ctx in (12, 13, 14, 15):
        s.command(ctx, m.command_word(m.OP_REGISTER, 12, 1))
        s.command(ctx, m.command_word(m.OP_GOLDEN, 25, 0))
        s.command(ctx, m.command_word(m.OP_COMMIT))
        s.command(ctx, m.command_word(9, 0, 0))
    s.command(3, m.command_word(m.OP_NOP, 0xABC, 0x1234))

    s.label("a discarded frame that breaks the rules")
    s.run(14, 3, 0, 0, 11, sof=True, eol=True)
    s.run(14, 7, 1, 0, 11, eol=True, eof=True)

    s.label("protocol errors in the status")
    s.wait()
    for ctx in range(m.CONTEXTS):
        s.request(ctx)

    s.label("a well-formed frame after the errors, with bubbles")
    s.mode(bubbles=30, stalls=20, burst=3)
    s.run(1, 8, 0, 0, 12, sof=True, eol=True)
    s.run(1, 3, 1, 0, 12, eol=True)
    s.run(1, 8, 2, 0, 12, eol=True, eof=True)
    s.frame(4, 4, 3, 13)
    s.mode()

    s.label("clearing the protocol errors")
    for ctx in range(m.CONTEXTS):
        s.write(ctx, m.CONTROL, (s.device.registers[ctx][m.CONTROL] & 0xF) | (1 << 31))
    s.wait()
    for ctx in range(m.CONTEXTS):
        s.request(ctx)

    # The start flag of context 5 continues context 2's frame, with its width and registers
    s.label("a frame that stops after 700 lines, then a start flag of another context")
    for line in range(700):
        s.run(2, 8, line, 0, 14, sof=line == 0, eol=True)
    s.run(5, 6, 0, 0, 15, sof=True, eol=True)
    s.run(5, 6, 1, 0, 15, eol=True)
    s.run(5, 8, 2, 0, 15, eol=True, eof=True)
    s.wait()
    s.request(2)
    s.request(5)
    return s


def status():
    s = Script("status", 300_000)
    rng = random.Random(66)
    setup_memories(s, rng)
    ctx = 2
    regs = random_registers(rng)
    regs[m.BANDWIDTH] = 4

    # The run starts from random memory and flop contents, so the captured words are random
    s.label("status of every context before the first frame")
    for other in range(m.CONTEXTS):
        s.request(other)
    s.request(12)

    s.label("what clears the protocol error")
    s.command(9, m.command_word(11, 0, 0))
    s.request(9)
    s.write(9, m.CONTROL, 0x5)
    s.request(9)
    s.write(9, m.CONTROL, 0x8000_0005)
    s.request(9)
    s.command(9, m.command_word(m.OP_REGISTER, 12, 0))
    s.command(7, m.command_word(m.OP_GOLDEN, 31, 0))
    s.request(9)
    s.request(7)

    s.label("configure context 2")
    s.configure(ctx, regs)

    for k in range(24):
        s.label(f"request {100 * k - 1900} cycles from the frame's start")
        seed = 0x1000 + 77 * k
        s.write(ctx, m.TEST, (seed << 16) | rng.getrandbits(8))
        if k % 3 == 0:
            s.load_golden(ctx, s.golden_for(ctx, 16))
        elif k % 3 == 1:
            s.load_golden(ctx, s.golden_for(ctx, 16, corrupt=(rng.randrange(5), rng.randrange(BANDS), 7)), commit=False)
        index = s.request(ctx, delay=100 * k, wait=False)
        s.idle(1900)
        s.frame(ctx, 16, 4, k)
        s.also_allow(index, s.device.packet(ctx))
        s.wait()

    s.label("a second request while a packet is sent")
    s.request(ctx, wait=False)
    s.request(5, delay=40, wait=False)
    s.request(13, delay=80, wait=False)
    s.wait()

    for k, offset in enumerate((-12, -6, -2, 0, 1, 3, 6, 10, 16, 24, 8, 12, 14, 19, 30)):
        s.label(f"rst_n at {offset} cycles from the compare, with a packet open")
        s.configure(ctx, regs)
        s.write(ctx, m.TEST, 0x4321 << 16)
        if k == 0:
            s.load_golden(ctx, s.golden_for(ctx, 16), commit=False)
        if k >= 10:
            s.command(ctx, m.command_word(m.OP_COMMIT))
            s.command(ctx, m.command_word(8, 0, 0))
        index = s.request(ctx, delay=0, wait=False, main_reset=True)
        s.idle(300)
        s.reset(True, AFTER_EOF, 4 * 16 + 1 + offset, width_ps=3000 + 937 * k)
        s.frame(ctx, 16, 4, 50 + k)
        s.resume(True)
        s.also_allow(index, s.device.packet(ctx))
        s.request(ctx, wait=False)
        s.write(ctx, m.NOISE, 3)
        s.wait()
    return s


def alarm():
    s = Script("alarm", 300_000)
    rng = random.Random(77)
    setup_memories(s, rng)
    s.label("golden with tap 4's last band wrong")
    regs = random_registers(rng)
    regs[m.BANDWIDTH] = 4
    s.configure(1, regs)
    s.load_golden(1, s.golden_for(1, 16, corrupt=(4, BANDS - 1, 0)))

    for k in range(9):
        s.label(f"alarm with sclk shifted by {k * 613} ps")
        if k:
            s.shift(613)
        s.frame(1, 16, 4, k)
        s.wait()
        s.request(1)
        s.clear()

    s.label("alarm at full width")
    wide = random_registers(rng)
    wide[m.BANDWIDTH] = 128
    s.configure(2, wide)
    s.load_golden(2, s.golden_for(2, 512, corrupt=(4, BANDS - 1, 63)))
    for k in range(3):
        s.shift(1709)
        s.frame(2, 512, 2, 40 + k)
        s.wait()
        s.clear()

    s.label("an idle input after the slot does not hold the compare")
    s.frame(1, 16, 4, 60)
    s.idle(20_000)
    s.clear()
    s.frame(1, 16, 4, 61)
    s.frame(1, 16, 4, 62, pause=10_000)
    s.wait()
    s.clear()

    s.label("other taps and bands")
    for tap, band in ((0, 0), (2, 1), (3, BANDS - 1), (4, 0)):
        s.load_golden(1, s.golden_for(1, 16, corrupt=(tap, band, 40)))
        s.frame(1, 16, 4, 70 + tap)
        s.wait()
        s.request(1)
        s.clear()

    s.label("a mismatch without golden-valid raises no alarm")
    s.load_golden(1, s.golden_for(1, 16, corrupt=(4, BANDS - 1, 5)), commit=False)
    s.frame(1, 16, 4, 80)
    s.wait()
    s.request(1)

    s.label("a matching golden raises no alarm")
    s.load_golden(1, s.golden_for(1, 16))
    s.frame(1, 16, 4, 81)
    s.wait()
    s.request(1)

    s.label("alarm while the clear is held high")
    s.load_golden(1, s.golden_for(1, 16, corrupt=(4, BANDS - 1, 9)))
    s.hold_clear(True)
    s.frame(1, 16, 4, 82)
    s.wait()
    s.hold_clear(False)
    s.frame(1, 16, 4, 83)
    s.wait()
    s.clear()

    # Context 3 raises the alarm, and context 4's request then meets a one-cycle clear
    s.label("a clear pulse swept across the arrival of a new alarm request")
    sweep = random.Random(78)
    for ctx, corrupt in ((3, (0, 0, 21)), (4, (4, BANDS - 1, 11))):
        regs = random_registers(sweep)
        regs[m.BANDWIDTH] = 4
        s.configure(ctx, regs)
        s.load_golden(ctx, s.golden_for(ctx, 16, corrupt=corrupt))
    for edge in range(-3, 7):
        s.frame(3, 16, 4, 90 + edge)
        s.wait()
        s.clear_at(edge)
        s.frame(4, 16, 4, 100 + edge)
        s.wait()
        s.clear()
    s.check_clears()
    return s


def main_reset():
    s = Script("main_reset", 400_000)
    rng = random.Random(88)
    setup_memories(s, rng)
    regs = random_registers(rng)
    regs[m.BANDWIDTH] = 8

    def setup(golden="load"):
        s.configure(0, regs)
        s.configure(1, regs)
        if golden == "load":
            s.load_golden(0, s.golden_for(0, 32))
        elif golden == "commit":
            s.command(0, m.command_word(m.OP_COMMIT))
        elif golden == "corrupt":
            s.load_golden(0, s.golden_for(0, 32, corrupt=(4, BANDS - 1, 17)))

    def check_after(first="frame"):
        s.request(0, wait=False)
        if first == "frame":
            s.frame(5, 8, 3, 0x55)
        elif first == "request":
            s.request(6, delay=30, wait=False)
            s.write(5, m.CONTROL, 0)
        else:
            s.write(5, m.GAIN_A, 0x180)
            s.frame(5, 8, 3, 0x56)
        s.wait()

    s.label("configure")
    setup()
    s.frame(0, 32, 6, 1)
    s.wait()
    s.request(0)

    s.label("rst_n in a frame")
    for k, count in enumerate((1, 37, 150)):
        s.reset(True, INPUT_BEATS, count, delay_ps=211 * k, width_ps=5 * 943 + 100)
        s.frame(0, 32, 6, 2 + k)
        s.resume(True)
        check_after(("frame", "request", "command")[k])
        setup("commit")
        s.frame(0, 32, 6, 5 + k)
        s.wait()
        s.request(0)

    s.label("rst_n in a slot")
    for k, count in enumerate((3, 40, 90, 130, 200)):
        s.reset(True, AFTER_EOF, count, delay_ps=97 * k, width_ps=2 * 943 + 300)
        s.frame(0, 32, 6, 10 + k)
        s.resume(True)
        check_after(("frame", "request", "command")[k % 3])
        setup("load" if k == 2 else "commit")
        s.frame(0, 32, 6, 20 + k)
        s.wait()
        s.request(0)

    s.label("rst_n in a golden load")
    s.reset(True, INPUT_BEATS, 12, width_ps=20 * 943)
    s.load_golden(0, s.golden_for(0, 32))
    s.resume(True)
    check_after("command")
    setup()
    s.frame(0, 32, 6, 30)
    s.wait()
    s.request(0)

    s.label("rst_n pulses in a status packet, stepped across the sclk phase")
    for width_ps in (1000, 2 * 943, 5 * 943, 20 * 943):
        s.mode(response_stalls=50 if width_ps < 5 * 943 else 0, burst=3)
        for k in range(4):
            s.request(0, wait=False, main_reset=True)
            s.reset(True, RESPONSE_WORDS, 3 + k * (4 + 10 * BANDS - 6) // 3, delay_ps=1250 * k + 170, width_ps=width_ps)
            s.resume(True)
            check_after(("request", "frame")[k % 2])
            setup("commit")
            s.frame(0, 32, 6, 40 + k)
            s.wait()
            s.request(0)
    s.mode()

    s.label("rst_n pulses in the alarm handshake")
    for width_ps in (1000, 2 * 943, 5 * 943, 20 * 943):
        for k in range(3):
            setup("corrupt")
            s.reset(True, AFTER_EOF, 4 * 32 + 3 + 4 * k, delay_ps=1700 * k + 90, width_ps=width_ps, alarm="may")
            s.frame(0, 32, 6, 60 + k)
            s.resume(True)
            # A request that the safety synchronizer had already taken in still sets the alarm a few sclk edges
            # after the reset. We clear it after that, because a clear in the same cycle would leave it set.
            s.idle(24)
            s.alarm_high = True
            s.clear()
            check_after(("frame", "request", "command")[k])
    s.label("rst_n after the alarm has risen leaves it set")
    setup("corrupt")
    s.reset(True, AFTER_ALARM, 2, delay_ps=500, width_ps=5 * 943)
    s.frame(0, 32, 6, 65)
    s.resume(True)
    s.alarm_high = True
    check_after("request")
    s.clear()

    s.label("rst_n in a frame, then the rest of its beats without a start flag")
    setup()
    s.reset(True, INPUT_BEATS, 70, delay_ps=300, width_ps=3 * 943 + 200)
    s.frame(0, 32, 6, 80)
    s.resume(True)
    s.run(0, 26, 2, 6, 80, eol=True)
    s.run(0, 32, 3, 0, 80, eol=True)
    s.run(13, 32, 4, 0, 80, eol=True)
    s.run(0, 32, 5, 0, 80, eol=True, eof=True)
    s.wait()
    s.request(0)
    s.request(1)
    s.request(13)
    setup()
    s.frame(0, 32, 6, 81)
    s.wait()
    s.request(0)

    s.label("rst_n pulses of 1 ns stepped by 0.5 ns, then a request at once")
    for k in range(10):
        for case in ("idle", "raised", "taken", "in a packet"):
            s.label(f"pulse at {250 + 500 * k} ps, port {case}")
            s.idle(40)
            if case == "idle":
                s.reset(True, SCLK_EDGES, 1, delay_ps=250 + 500 * k, width_ps=1000)
            elif case == "raised":
                s.reset(True, REQUEST_RAISED, delay_ps=250 + 500 * k, width_ps=1000)
                s.request(0, wait=False, main_reset=True, on_edge=True)
            else:
                s.request(0, wait=False, main_reset=True)
                if case == "in a packet":
                    s.request(1, wait=False, main_reset=True)
                s.reset(True, RESPONSE_WORDS, 9 if case == "in a packet" else 0, delay_ps=250 + 500 * k,
                        width_ps=1000)
            s.resume(True)
            s.request(1, at_once=True, main_reset=True)
            s.request(0)
        setup("commit")
        s.frame(0, 32, 3, 90 + k)
        s.wait()
        s.request(0)

    # The error word answers a request taken at the first sclk edge while rst_n is still low
    s.label("rst_n of 20 cycles just after a request is raised")
    for k in range(4):
        s.idle(40)
        s.reset(True, REQUEST_RAISED, delay_ps=250 + 1000 * k, width_ps=20 * 943)
        s.request(0, wait=False, main_reset=True, on_edge=True)
        s.resume(True)
        s.request(1, at_once=True, main_reset=True)
        s.request(0)

    s.label("alarm stays low after the resets")
    setup()
    s.frame(0, 32, 6, 70)
    s.wait()
    s.request(0)

    # pix_out_valid must fall with rst_n, also while a beat waits for ready
    s.label("rst_n while pix_out presents a beat")
    for k, (count, stalls) in enumerate(((20, 0), (75, 0), (40, 60), (130, 60))):
        setup("commit")
        s.mode(stalls=stalls, burst=4)
        s.reset(True, OUTPUT_BEATS, count, delay_ps=300 + 211 * k, width_ps=1000 + 1500 * k)
        s.frame(0, 32, 6, 110 + k)
        s.resume(True)
        s.mode()
        check_after("frame")

    # The trigger fires at the falling clk edge after edge E - 1, 471 ps ahead of E at the 943 ps period, where E
    # is the edge that ends the compare, 4W + 1 after the frame's last beat on pix_out. The alarm must rise for
    # every reset from E on, also one that comes before the safety domain has sampled the request.
    s.label("rst_n right after the compare of a mismatching one-line frame")
    width = 8
    s.write(3, m.CONTROL, 0x1)
    s.load_golden(3, s.golden_for(3, width, corrupt=(4, 0, 29)))
    sweeps = [(shift_ps, 100, 20_000, range(21)) for shift_ps in (0, 1250, 1250, 1250)]
    sweeps.append((1300, 600, 1000, range(0, 21, 3)))
    for shift_ps, after_ps, width_ps, offsets in sweeps:
        if shift_ps:
            s.shift(shift_ps)
        for offset in offsets:
            s.label(f"rst_n for {width_ps} ps from {after_ps} ps after edge E + {offset}, sclk shifted by {shift_ps} ps")
            s.write(3, m.CONTROL, 0x1)
            s.command(3, m.command_word(m.OP_COMMIT))
            s.reset(True, AFTER_EOF, 4 * width + offset, delay_ps=471 + after_ps, width_ps=width_ps)
            s.frame(3, width, 1, 0x300 + offset)
            s.resume(True)
            s.wait()
            s.clear()
    return s


def safety_reset():
    s = Script("safety_reset", 400_000)
    rng = random.Random(99)
    setup_memories(s, rng)
    s.label("two contexts with slots")
    for ctx in (0, 1):
        regs = random_registers(rng)
        regs[m.BANDWIDTH] = 5
        s.configure(ctx, regs)
        s.load_golden(ctx, s.golden_for(ctx, 16 + 8 * ctx))
        s.frame(ctx, 16 + 8 * ctx, 3, ctx)
    s.wait()
    words = len(s.device.packet(0))

    for k in range(words):
        s.label(f"srst_n at word {k} of a packet")
        if k % 11 == 0:
            s.mode(response_stalls=(0, 40, 70, 20)[k // 11], burst=4)
        s.request(0, wait=False)
        s.reset(False, RESPONSE_WORDS, k, delay_ps=(431 * k) % 5000 + 100, width_ps=12_000 + 997 * (k % 3))
        s.resume(False)
        s.request(1)
        s.idle(20)

    s.mode()
    s.label("srst_n during pixel traffic")
    s.mode(stalls=20, response_stalls=30, burst=3)
    s.request(1, wait=False)
    s.reset(False, INPUT_BEATS, 40, delay_ps=333, width_ps=25_000)
    s.frame(0, 16, 3, 10)
    s.frame(1, 24, 3, 11)
    s.resume(False)
    s.request(0)
    s.mode()
    s.wait()

    s.label("srst_n before the alarm reaches the safety domain")
    s.load_golden(0, s.golden_for(0, 16, corrupt=(4, BANDS - 1, 33)))
    s.reset(False, AFTER_EOF, 4 * 16 + 1, delay_ps=400, width_ps=15_000, alarm="must")
    s.frame(0, 16, 3, 20)
    s.resume(False)
    s.wait()
    s.request(0)
    s.clear()

    s.label("srst_n as the alarm rises")
    for k in range(3):
        s.reset(False, AFTER_ALARM, k, delay_ps=1100 * k, width_ps=11_000, alarm="may")
        s.frame(0, 16, 3, 21 + k)
        s.resume(False)
        s.wait()
        s.alarm_high = True
        s.clear()

    s.label("srst_n well after the alarm")
    s.reset(False, AFTER_ALARM, 30, width_ps=11_000)
    s.frame(0, 16, 3, 30)
    s.resume(False)
    s.alarm_high = False
    s.wait()
    s.request(1)
    s.frame(1, 24, 3, 31)
    s.wait()
    s.request(1)

    # A pulse that ends before the next sclk edge leaves the requester out of reset at that edge
    for width_ps in (1000, 3000):
        s.label(f"srst_n pulses of {width_ps} ps stepped by 0.5 ns, then a request at once")
        for k in range(10):
            for case in ("idle", "raised", "taken", "in a packet"):
                s.label(f"pulse at {250 + 500 * k} ps, port {case}")
                s.idle(40)
                if case == "idle":
                    s.reset(False, SCLK_EDGES, 1, delay_ps=250 + 500 * k, width_ps=width_ps)
                elif case == "raised":
                    s.reset(False, REQUEST_RAISED, delay_ps=250 + 500 * k, width_ps=width_ps)
                    s.request(0, wait=False, on_edge=True)
                else:
                    s.request(0, wait=False)
                    if case == "in a packet":
                        s.request(1, wait=False)
                    s.reset(False, RESPONSE_WORDS, 9 if case == "in a packet" else 0, delay_ps=250 + 500 * k,
                            width_ps=width_ps)
                s.resume(False)
                s.request(1, at_once=True)

    # sfy_rsp_valid must fall with srst_n while a word waits for ready. The first word is presented about 35 ns
    # after the request is taken, and the response ready is held low meanwhile.
    s.label("srst_n while a response word waits for ready")
    for k in range(4):
        s.mode(response_stalls=100)
        s.request(0, wait=False)
        s.reset(False, RESPONSE_WORDS, 0, delay_ps=45_000 + 1300 * k, width_ps=1000 + 4000 * k)
        s.resume(False)
        s.mode()
        s.request(1, at_once=True)
    return s


def golden():
    s = Script("golden", 300_000)
    rng = random.Random(111)
    setup_memories(s, rng)
    # Context 3 has had no commit since the reset, so its first slot runs with the flag clear
    s.label("the first golden load of a context while its first slot is compared")
    first = random_registers(random.Random(112))
    first[m.BANDWIDTH] = 128
    s.configure(3, first)
    s.frame(3, 512, 2, 40)
    s.load_golden(3, s.golden_for(3, 512))
    s.wait()
    s.request(3)
    s.frame(3, 512, 2, 41)
    s.wait()
    s.request(3)
    s.load_golden(3, s.golden_for(3, 512, corrupt=(3, BANDS - 1, 50)))
    s.frame(3, 512, 2, 42)
    s.wait()
    s.request(3)
    s.clear()

    ctx = 4
    regs = random_registers(rng)
    regs[m.BANDWIDTH] = 16
    s.label("a gain write and a golden load before every frame")
    s.configure(ctx, regs)
    for k in range(6):
        s.write(ctx, m.GAIN_A, rng.randrange(0xC0, 0x200) | (rng.randrange(0xC0, 0x200) << 16))
        s.write(ctx, m.TEST, (rng.getrandbits(16) << 16) | rng.getrandbits(8))
        s.load_golden(ctx, s.golden_for(ctx, 64))
        s.frame(ctx, 64, 8, k, period=True)
    s.wait()
    s.request(ctx)

    s.label("the same frames without the loads")
    for k in range(3):
        s.frame(ctx, 64, 8, 10 + k, period=True)
    s.wait()
    s.request(ctx)

    s.label("a golden load without its commit right after a frame")
    s.frame(ctx, 64, 8, 20)
    s.load_golden(ctx, s.golden_for(ctx, 64, corrupt=(1, BANDS - 1, 3)), commit=False)
    s.frame(ctx, 64, 8, 21)
    s.wait()
    s.request(ctx)
    s.command(ctx, m.command_word(m.OP_COMMIT))
    s.frame(ctx, 64, 8, 22)
    s.wait()
    s.request(ctx)
    s.clear()
    return s


def order():
    s = Script("order", 300_000)
    rng = random.Random(122)
    setup_memories(s, rng)
    s.label("a 2048-pixel and a 1280-pixel context")
    wide = random_registers(rng)
    wide[m.BANDWIDTH] = 128
    wide[m.DPC] = 200
    narrow = random_registers(rng)
    narrow[m.BANDWIDTH] = 40
    narrow[m.DPC] = 2500
    narrow[m.CONTROL] |= 0xE
    s.configure(0, wide)
    s.configure(1, narrow)
    s.load_golden(0, s.golden_for(0, 512))
    s.load_golden(1, s.golden_for(1, 320))

    s.label("the narrow frame at once after the wide one")
    s.frame(0, 512, 4, 1)
    s.frame(1, 320, 4, 2)
    s.frame(0, 512, 3, 3)
    s.wait()
    s.request(0)
    s.request(1)

    s.label("a 20000-cycle gap after the test rows")
    s.frame(0, 512, 4, 4)
    s.idle(20_000)
    s.frame(1, 320, 4, 5)
    s.wait()

    s.label("the next frame's valid low for 10000 cycles after its first beat")
    s.frame(0, 512, 4, 6)
    s.frame(1, 320, 4, 7, pause=10_000)
    s.frame(0, 512, 2, 8)
    s.wait()
    s.request(0)
    s.request(1)

    # A one-line frame ends long before the previous frame's slot, and its own slot must still end in time
    s.label("2048-pixel frames of 1, 2, 1 and 2 lines back to back")
    for k, lines in enumerate((1, 2, 1, 2)):
        s.frame(0, 512, lines, 10 + k)
    s.wait()
    s.request(0)

    s.label("short frames right behind a one-line 2048-pixel frame")
    short = [0x1, 0, 0, 0x01000100, 0x01000100, 0x88, 0x3FFF, 0, 0x6E25 << 16 | 0b00_11_01_10, 1]
    s.configure(2, short)
    s.load_golden(2, s.golden_for(2, 4))
    s.frame(0, 512, 1, 20)
    s.run(2, 1, 0, 0, 21, sof=True, eol=True, eof=True)
    s.frame(0, 512, 1, 22)
    s.frame(2, 4, 1, 23)
    s.wait()
    s.request(2)

    s.label("one-line 2048-pixel frames back to back")
    for k in range(4):
        s.frame(0, 512, 1, 30 + k)
    s.frame(2, 4, 1, 34)
    s.wait()
    s.request(0)
    s.request(2)
    return s


def loads():
    s = Script("loads", 300_000)
    rng = random.Random(133)

    # The run starts with every flop and memory bit at 1
    s.label("status of every context before the first frame")
    for ctx in range(m.CONTEXTS):
        s.request(ctx)
    s.request(15)

    setup_memories(s, rng)
    s.label("context 0 with lens shading and the stored row in its test rows")
    regs = full_registers(test=(0x2B71 << 16) | 0b11_10_01_11, band_width=8)
    regs[m.SHADING] = 0x55
    s.configure(0, regs)

    # Test rows 0 to 3 with 2^5-pixel cells read grid words 0 to 2 and 16 to 18, and stored-row words 0 to 7.
    # A stall of 0 cycles leaves the output ready, for the tightest case of a four-beat line.
    plan = [(16, delay, 600) for delay in (0, 24, 48, 60, 66, 70, 73, 75, 77, 79)]
    plan += [(4, delay, 600) for delay in (0, 8, 12, 16, 20)] + [(4, 0, 0)]
    for k, (width, delay, cycles) in enumerate(plan):
        for kind in ("grid", "stored-row"):
            s.label(f"{kind} load after a {width}-beat frame, output stalled for {cycles} cycles "
                    f"from {delay} cycles after its end")
            s.load_golden(0, s.golden_for(0, width))
            s.stall(delay, cycles)
            s.frame(0, width, 4, 1000 + k)
            if kind == "grid":
                for address in (0, 1, 2, 16, 17, 18):
                    value = sum(rng.randrange(0xA00, 0x1C00) << (16 * ch) for ch in range(4))
                    s.load(0, m.OP_GRID, address, value, words=2)
            else:
                for word in range(8):
                    s.load(0, m.OP_STORED, word, sum(rng.randrange(4096) << (16 * j) for j in range(8)))
            if k % 2 == 0:
                s.wait()
                s.request(0)
            s.load_golden(0, s.golden_for(0, width))
            s.frame(0, width, 4, 2000 + k)
            s.wait()
            s.request(0)
    return s


RUNS = [workload, contexts, stalls, widths, malformed, status, alarm, main_reset, safety_reset, golden, order, loads]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for build in RUNS:
        script = build()
        path, count = script.write_file()
        print(f"{path.relative_to(ROOT)}: {count} records")


if __name__ == "__main__":
    main()
