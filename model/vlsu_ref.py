#!/usr/bin/env python3
"""Instruction-level reference model of the Rockslide-VLSU load-store unit."""

import argparse
import copy
import random
import sys
from dataclasses import dataclass, field

TCM_BASE = 0x2000_0000
TCM_SIZE = 0x8000
MASK32 = 0xFFFF_FFFF

UNIT, SEG2, SEG4, INDEX = 0, 1, 2, 3
CAUSE_WINDOW, CAUSE_MISALIGNED, CAUSE_UNSUPPORTED = 1, 2, 3

# Parity states of a stored halfword
GOOD, BAD, UNKNOWN = 0, 1, 2

# Completion error expectation: 0, 1, or either
ERROR_EITHER = 2

CASE_MAGIC = 0x564C_5355


@dataclass
class Instr:
    store: bool
    mode: int
    eew: int
    vd: int
    base: int
    be: list
    offset: list
    data: list
    gap: list = field(default_factory=list)
    first: int = 0
    restart: bool = False
    tag: int = 0

    @property
    def beats(self):
        return len(self.be)


@dataclass
class Fault:
    cause: int
    element: int
    address: int
    beat: int
    lane: int


@dataclass
class Response:
    seq: int
    beat: int
    vd: list
    be: int
    data: int
    known: int = 0xFFFF


@dataclass
class Completion:
    seq: int
    store: bool
    fault: bool
    cause: int
    element: int
    address: int
    error: int


def beats_for(mode):
    return {UNIT: 4, SEG2: 8, SEG4: 16, INDEX: 4}[mode]


def fields_for(mode):
    return {SEG2: 2, SEG4: 4}.get(mode, 1)


def in_window(address):
    return (address & MASK32) >> 15 == TCM_BASE >> 15


def lane_of(value, lane, width=32):
    return (value >> (width * lane)) & ((1 << width) - 1)


def nibble(be, lane):
    return (be >> (4 * lane)) & 0xF


def unsupported(ins):
    if ins.eew == 3:
        return True
    if ins.mode != UNIT and ins.eew != 2:
        return True
    return ins.store and ins.mode in (SEG2, SEG4)


def lane_address(ins, beat, lane):
    if ins.mode == UNIT:
        address = ins.base + 16 * beat + 4 * lane
    elif ins.mode == INDEX:
        address = ins.base + lane_of(ins.offset[beat], lane)
    else:
        fields = fields_for(ins.mode)
        q, r = divmod(beat, fields)
        address = ins.base + 4 * (fields * (4 * q + lane) + (lane + r) % fields)
    return address & MASK32


def lane_register(ins, beat, lane):
    if ins.mode in (SEG2, SEG4):
        fields = fields_for(ins.mode)
        return (ins.vd + (lane + beat % fields) % fields) & 31
    return ins.vd


def response_beat(ins, beat):
    if ins.mode in (SEG2, SEG4):
        return (beat // fields_for(ins.mode)) & 3
    return beat & 3


# Element checks

def unit_elements(ins, beat):
    """Active elements of a unit-stride beat: {element: [byte offsets in beat]}."""
    elements = {}
    for k in range(16):
        if ins.be[beat] >> k & 1:
            elements.setdefault((16 * beat + k) >> ins.eew, []).append(k)
    return elements


def unit_element_cause(ins, beat, bytes_in_beat):
    if unsupported(ins):
        return CAUSE_UNSUPPORTED
    if ins.base & 3:
        return CAUSE_MISALIGNED
    for k in bytes_in_beat:
        if not in_window(ins.base + 16 * beat + k):
            return CAUSE_WINDOW
    return 0


def index_lane_cause(ins, beat, lane):
    if unsupported(ins):
        return CAUSE_UNSUPPORTED
    address = lane_address(ins, beat, lane)
    if address & 3:
        return CAUSE_MISALIGNED
    for k in range(4):
        if nibble(ins.be[beat], lane) >> k & 1 and not in_window(address + k):
            return CAUSE_WINDOW
    return 0


def segment_cause(ins, segment, lane_enables):
    if unsupported(ins):
        return CAUSE_UNSUPPORTED
    if ins.base & 3:
        return CAUSE_MISALIGNED
    fields = fields_for(ins.mode)
    for f in range(fields):
        word = ins.base + 4 * (fields * segment + f)
        for k in range(4):
            if lane_enables >> k & 1 and not in_window(word + k):
                return CAUSE_WINDOW
    return 0


def segment_address(ins, segment):
    return (ins.base + 4 * fields_for(ins.mode) * segment) & MASK32


def check(ins):
    """First faulting element of the beats sent, in the order the unit checks them."""
    if ins.mode == UNIT:
        for j in range(ins.first, ins.beats):
            elements = unit_elements(ins, j)
            for element in sorted(elements):
                cause = unit_element_cause(ins, j, elements[element])
                if cause:
                    address = (ins.base + (element << ins.eew)) & MASK32
                    return Fault(cause, element, address, j, elements[element][0] // 4)
        return None
    if ins.mode == INDEX:
        for j in range(ins.first, ins.beats):
            for lane in range(4):
                if nibble(ins.be[j], lane):
                    cause = index_lane_cause(ins, j, lane)
                    if cause:
                        return Fault(cause, 4 * j + lane, lane_address(ins, j, lane), j, lane)
        return None
    fields = fields_for(ins.mode)
    for q in range(ins.first // fields, ins.beats // fields):
        group_beat = fields * q
        for lane in range(4):
            enables = nibble(ins.be[group_beat], lane)
            if enables:
                segment = 4 * q + lane
                cause = segment_cause(ins, segment, enables)
                if cause:
                    return Fault(cause, segment, segment_address(ins, segment), group_beat, lane)
    return None


def executed_beats(ins, fault):
    """Beats that take effect, and the byte enables each one keeps."""
    kept = []
    if fault is None:
        return [(j, ins.be[j]) for j in range(ins.first, ins.beats)]
    if ins.mode == UNIT:
        for j in range(ins.first, fault.beat + 1):
            be = ins.be[j]
            if j == fault.beat:
                be = sum(1 << k for k in range(16)
                         if be >> k & 1 and (16 * j + k) >> ins.eew < fault.element)
            kept.append((j, be))
        return kept
    if ins.mode == INDEX:
        for j in range(ins.first, fault.beat + 1):
            be = ins.be[j]
            if j == fault.beat:
                be &= (1 << (4 * fault.lane)) - 1
            kept.append((j, be))
        return kept
    fields = fields_for(ins.mode)
    last_group_beat = fault.beat + fields - 1
    for j in range(ins.first, last_group_beat + 1):
        be = ins.be[j]
        if j >= fault.beat:
            be &= (1 << (4 * fault.lane)) - 1
        kept.append((j, be))
    return kept


class Memory:
    def __init__(self):
        self.data = bytearray(TCM_SIZE)
        self.known = bytearray(TCM_SIZE)
        self.parity = bytearray([UNKNOWN]) * (TCM_SIZE // 2)
        self.inject = False

    def forget(self):
        self.known = bytearray(TCM_SIZE)
        self.parity = bytearray([UNKNOWN]) * (TCM_SIZE // 2)

    def read_word(self, address, enables):
        """Returns (data, known enables, error expectation) of one lane."""
        offset = (address - TCM_BASE) & (TCM_SIZE - 1)
        value = 0
        known = 0
        for k in range(4):
            if enables >> k & 1:
                value |= self.data[offset + k] << (8 * k)
                known |= self.known[offset + k] << k
        error = 0
        for half in range(2):
            state = self.parity[offset // 2 + half]
            touched = enables >> (2 * half) & 3
            if state == BAD and touched:
                return value, known, 1
            if state != GOOD:
                error = ERROR_EITHER
        return value, known, error

    def write_word(self, address, enables, value):
        offset = (address - TCM_BASE) & (TCM_SIZE - 1)
        for k in range(4):
            if enables >> k & 1:
                self.data[offset + k] = value >> (8 * k) & 0xFF
                self.known[offset + k] = 1
        for half in range(2):
            index = offset // 2 + half
            covered = (enables >> (2 * half) & 3) == 3
            if self.inject:
                self.parity[index] = BAD
            elif enables == 0xF:
                self.parity[index] = GOOD
            elif covered and self.parity[index] != GOOD:
                # A fully rewritten bad halfword may keep or lose its inverted parity.
                self.parity[index] = UNKNOWN


def execute(ins, memory):
    """Executes one instruction atomically. Returns (responses, completion, fault)."""
    fault = check(ins)
    responses = []
    error = 0
    for j, be in executed_beats(ins, fault):
        if ins.store:
            for lane in range(4):
                enables = nibble(be, lane)
                if enables:
                    memory.write_word(lane_address(ins, j, lane), enables,
                                      lane_of(ins.data[j], lane))
            continue
        data = 0
        known = 0
        for lane in range(4):
            enables = nibble(be, lane)
            if not enables:
                continue
            value, lane_known, lane_error = memory.read_word(lane_address(ins, j, lane), enables)
            data |= value << (32 * lane)
            known |= lane_known << (4 * lane)
            if lane_error == 1 or error == 1:
                error = 1
            elif lane_error == ERROR_EITHER:
                error = ERROR_EITHER
        vd = [lane_register(ins, j, lane) for lane in range(4)]
        responses.append(Response(ins.tag, response_beat(ins, j), vd, be, data, known))
    if fault is None:
        completion = Completion(ins.tag, ins.store, False, 0, 0, 0, 0 if ins.store else error)
    else:
        completion = Completion(ins.tag, ins.store, True, fault.cause, fault.element,
                                fault.address, 0 if ins.store else error)
    return responses, completion, fault


def restart_of(ins, fault):
    """The core's restart: same tag from the restart beat, with done and faulting elements off."""
    again = copy.deepcopy(ins)
    again.restart = True
    again.first = fault.beat
    if ins.mode == UNIT:
        for j in range(again.first, ins.beats):
            elements = unit_elements(ins, j)
            for element, offsets in elements.items():
                if element < fault.element or unit_element_cause(ins, j, offsets):
                    for k in offsets:
                        again.be[j] &= ~(1 << k)
        return again
    if ins.mode == INDEX:
        for j in range(again.first, ins.beats):
            for lane in range(4):
                if nibble(ins.be[j], lane):
                    if 4 * j + lane < fault.element or index_lane_cause(ins, j, lane):
                        again.be[j] &= ~(0xF << (4 * lane))
        return again
    fields = fields_for(ins.mode)
    for q in range(again.first // fields, ins.beats // fields):
        group_beat = fields * q
        for lane in range(4):
            enables = nibble(ins.be[group_beat], lane)
            segment = 4 * q + lane
            if enables and (segment < fault.element or segment_cause(ins, segment, enables)):
                for j in range(group_beat, group_beat + fields):
                    again.be[j] &= ~(0xF << (4 * lane))
    return again


def run(program, memory, first_tag=0):
    """Executes a program in tag order with the core's restart after every fault."""
    tag = first_tag
    items = []
    responses = []
    completions = []
    for ins in program:
        ins.tag = tag
        tag = (tag + 1) & 15
        pending = ins
        while pending is not None:
            got, completion, fault = execute(pending, memory)
            items.append(pending)
            responses += got
            completions.append(completion)
            pending = restart_of(pending, fault) if fault else None
    return items, responses, completions


# Case files

def make_instr(store, mode, eew, vd, base, be, offset=None, data=None, gap=None):
    beats = len(be)
    return Instr(store, mode, eew, vd, base & MASK32, list(be),
                 list(offset or [0] * beats), list(data or [0] * beats),
                 list(gap or [0] * beats))


def random_program(rng, region, size, count):
    program = []
    end = region + size

    def data128():
        return rng.getrandbits(128)

    # Initial contents of the region
    for address in range(region, end, 64):
        program.append(make_instr(True, UNIT, 2, 0, address, [0xFFFF] * 4,
                                  data=[data128() for _ in range(4)]))

    def gaps(beats):
        out = []
        for _ in range(beats):
            roll = rng.random()
            out.append(0 if roll < 0.7 else rng.randint(1, 4) if roll < 0.95 else rng.randint(5, 24))
        return out

    def element_mask(eew):
        roll = rng.random()
        if roll < 0.5:
            return 0xFFFF
        if roll < 0.6:
            return 0
        step = 1 << eew
        mask = 0
        for element in range(0, 16, step):
            if rng.random() < 0.7:
                mask |= ((1 << step) - 1) << element
        return mask

    def lane_mask():
        return sum(0xF << (4 * lane) for lane in range(4) if rng.random() < 0.8)

    for _ in range(count):
        roll = rng.random()
        store = rng.random() < 0.45
        vd = rng.randrange(0, 28)
        if roll < 0.4:
            eew = rng.choice((0, 1, 2))
            base = rng.randrange(region, end - 32, 4)
            if rng.random() < 0.06:
                base = end - 4 * rng.randrange(1, 16)
            if rng.random() < 0.03:
                base = TCM_BASE + TCM_SIZE - 4 * rng.randrange(1, 16)
            if rng.random() < 0.03:
                base = rng.randrange(region, end - 64) | rng.choice((1, 2, 3))
            be = [element_mask(eew) for _ in range(4)]
            ins = make_instr(store, UNIT, eew, vd, base, be,
                             data=[data128() for _ in range(4)])
        elif roll < 0.75:
            eew = 2
            if rng.random() < 0.03:
                eew = rng.choice((0, 1, 3))
            offsets = []
            used = set()
            for _ in range(4):
                lanes = 0
                for lane in range(4):
                    while True:
                        offset = rng.randrange(0, size, 4)
                        if rng.random() < 0.25:
                            offset = rng.randrange(0, 64, 4)
                        if not store or offset not in used:
                            break
                    lanes |= offset << (32 * lane)
                beat_words = {lane_of(lanes, lane) & ~3 for lane in range(4)}
                used |= beat_words
                offsets.append(lanes)
            if eew == 2 and rng.random() < 0.06:
                beat, lane = rng.randrange(4), rng.randrange(4)
                if rng.random() < 0.5:
                    bad = TCM_SIZE + rng.randrange(0, 64, 4)
                else:
                    bad = lane_of(offsets[beat], lane) | rng.choice((1, 2, 3))
                offsets[beat] &= ~(MASK32 << (32 * lane))
                offsets[beat] |= bad << (32 * lane)
            be = [lane_mask() if rng.random() < 0.5 else 0xFFFF for _ in range(4)]
            ins = make_instr(store, INDEX, eew, vd, region, be, offset=offsets,
                             data=[data128() for _ in range(4)])
        else:
            mode = rng.choice((SEG2, SEG4))
            fields = fields_for(mode)
            span = 64 * fields
            base = rng.randrange(region, end - span + 4, 4)
            if rng.random() < 0.1:
                base = end - span + 4 * rng.randrange(1, span // 4)
            if rng.random() < 0.04:
                base = TCM_BASE + TCM_SIZE - span + 4 * rng.randrange(1, span // 4)
            eew = 2 if rng.random() > 0.02 else 1
            be = []
            for _ in range(beats_for(mode) // fields):
                mask = lane_mask() if rng.random() < 0.4 else 0xFFFF
                be += [mask] * fields
            seg_store = rng.random() < 0.03
            ins = make_instr(seg_store, mode, eew, vd, base, be,
                             data=[data128() for _ in range(len(be))])
        ins.gap = gaps(ins.beats)
        program.append(ins)
    return program


def write_case(path, program, responses, completions, command):
    words = [CASE_MAGIC, len(program), len(responses), len(completions)]
    for ins in program:
        words.append((ins.store << 31) | (ins.mode << 28) | (ins.eew << 24)
                     | (ins.vd << 16) | ins.beats)
        words.append(ins.base)
        for j in range(ins.beats):
            words.append((min(ins.gap[j], 0xFFFF) << 16) | ins.be[j])
            words += [lane_of(ins.offset[j], lane) for lane in range(4)]
            words += [lane_of(ins.data[j], lane) for lane in range(4)]
    for rsp in responses:
        words.append((rsp.seq << 28) | (rsp.beat << 24) | rsp.be)
        words.append(sum(v << (5 * lane) for lane, v in enumerate(rsp.vd)))
        words.append(rsp.known)
        words += [lane_of(rsp.data, lane) for lane in range(4)]
    for cpl in completions:
        words.append((cpl.seq << 28) | (cpl.store << 24) | (cpl.fault << 20)
                     | (cpl.cause << 16) | (cpl.error << 12) | cpl.element)
        words.append(cpl.address)
    with open(path, "w") as out:
        out.write(f"// generated by {command}\n")
        for word in words:
            out.write(f"{word:08x}\n")


def generate(seed, path):
    rng = random.Random(seed)
    region = TCM_BASE + TCM_SIZE - 0x400
    program = random_program(rng, region, 0x400, 220)
    memory = Memory()
    _, responses, completions = run(program, memory)
    write_case(path, program, responses, completions,
               f"model/vlsu_ref.py --generate random --seed {seed} --out {path}")
    faults = sum(c.fault for c in completions)
    print(f"{path}: {len(program)} instructions, {len(responses)} response beats, "
          f"{len(completions)} completions, {faults} faults")


# Self-check

def selftest():
    failures = []

    def shown(value):
        if isinstance(value, bool) or value is None:
            return repr(value)
        if isinstance(value, int):
            return hex(value)
        if isinstance(value, (list, tuple)):
            return "(" + ", ".join(shown(v) for v in value) + ")"
        return repr(value)

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: expected {shown(wanted)}, got {shown(seen)}")

    # Diagonal order of the seg4 example in the interface description
    ins = make_instr(False, SEG4, 2, 8, 0x2000_0100, [0xFFFF] * 16)
    expect("seg4 beat 1 addresses", [lane_address(ins, 1, lane) for lane in range(4)],
           [0x2000_0104, 0x2000_0118, 0x2000_012C, 0x2000_0130])
    expect("seg4 beat 1 registers", [lane_register(ins, 1, lane) for lane in range(4)],
           [9, 10, 11, 8])
    expect("seg4 beat 1 banks", [(lane_address(ins, 1, lane) >> 2) & 7 for lane in range(4)],
           [1, 6, 3, 4])
    for j in range(16):
        banks = {(lane_address(ins, j, lane) >> 2) & 7 for lane in range(4)}
        expect(f"seg4 beat {j} distinct banks", len(banks), 4)

    # Loaded data of the seg4 example: words hold their own address
    memory = Memory()
    for word in range(0x2000_0100, 0x2000_0200, 4):
        memory.write_word(word, 0xF, word)
    ins.tag = 3
    responses, completion, _ = execute(ins, memory)
    expect("seg4 response count", len(responses), 16)
    expect("seg4 beat 1 data", [lane_of(responses[1].data, lane) for lane in range(4)],
           [0x2000_0104, 0x2000_0118, 0x2000_012C, 0x2000_0130])
    expect("seg4 beat 6 register beat", responses[6].beat, 1)
    expect("seg4 completion", (completion.seq, completion.fault, completion.error), (3, False, 0))

    # Four-way load at the window end (0x7FB0): segment 5 is the first outside
    ins = make_instr(False, SEG4, 2, 4, TCM_BASE + 0x7FB0, [0xFFFF] * 16)
    fault = check(ins)
    expect("seg4 window fault", (fault.cause, fault.element, fault.address, fault.beat, fault.lane),
           (CAUSE_WINDOW, 5, 0x2000_8000, 4, 1))
    memory = Memory()
    for word in range(TCM_BASE + 0x7F00, TCM_BASE + 0x8000, 4):
        memory.write_word(word, 0xF, 0x1111_1111)
    responses, completion, _ = execute(ins, memory)
    expect("seg4 fault responses", [r.be for r in responses], [0xFFFF] * 4 + [0x000F] * 4)
    expect("seg4 fault completion", (completion.fault, completion.cause, completion.element),
           (True, CAUSE_WINDOW, 5))
    again = restart_of(ins, fault)
    expect("seg4 restart beat", again.first, 4)
    expect("seg4 restart enables", again.be[4:8], [0] * 4)
    expect("seg4 restart check", check(again), None)

    # Unit-stride word load crossing the window end at element 13
    ins = make_instr(False, UNIT, 2, 1, TCM_BASE + TCM_SIZE - 52, [0xFFFF] * 4)
    fault = check(ins)
    expect("unit window fault", (fault.cause, fault.element, fault.address, fault.beat),
           (CAUSE_WINDOW, 13, TCM_BASE + TCM_SIZE, 3))
    kept = executed_beats(ins, fault)
    expect("unit executed beats", kept, [(0, 0xFFFF), (1, 0xFFFF), (2, 0xFFFF), (3, 0x000F)])
    ins.be[3] = 0x000F
    expect("masked elements past the end", check(ins), None)

    # Byte elements: misaligned base faults at the first active byte
    ins = make_instr(False, UNIT, 0, 1, TCM_BASE + 0x102, [0, 0x0F00, 0xFFFF, 0xFFFF])
    fault = check(ins)
    expect("unit misaligned", (fault.cause, fault.element, fault.address, fault.beat),
           (CAUSE_MISALIGNED, 24, TCM_BASE + 0x102 + 24, 1))

    # Gather: lowest faulting lane of the first faulting beat
    offsets = [0x0000_000C_0000_0008_0000_0004_0000_0000,
               (0x8000 << 96) | (0x7 << 64) | (0x14 << 32) | 0x10,
               0, 0]
    ins = make_instr(False, INDEX, 2, 2, TCM_BASE, [0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF], offset=offsets)
    fault = check(ins)
    expect("gather fault", (fault.cause, fault.element, fault.address),
           (CAUSE_MISALIGNED, 6, TCM_BASE + 7))
    ins.be[1] = 0xF0FF
    fault = check(ins)
    expect("gather window fault", (fault.cause, fault.element, fault.address),
           (CAUSE_WINDOW, 7, TCM_BASE + 0x8000))

    # Unsupported pair: gather of bytes faults at its first active element
    ins = make_instr(False, INDEX, 0, 2, TCM_BASE, [0, 0xFF00, 0xFFFF, 0xFFFF])
    fault = check(ins)
    expect("unsupported", (fault.cause, fault.element), (CAUSE_UNSUPPORTED, 6))

    # Scatter with two lanes in one word: the higher lane's bytes remain
    memory = Memory()
    ins = make_instr(True, INDEX, 2, 0, TCM_BASE + 0x40, [0x0FF0, 0, 0, 0],
                     offset=[0x10 << 64 | 0x10 << 32],
                     data=[0x4444_4444_3333_3333_2222_2222_1111_1111])
    execute(ins, memory)
    expect("scatter same word", memory.read_word(TCM_BASE + 0x50, 0xF)[0], 0x3333_3333)

    # Program order: load after store sees it, restart follows a fault
    memory = Memory()
    program = [
        make_instr(True, UNIT, 2, 0, TCM_BASE, [0xFFFF] * 4, data=[0xA0, 0xA1, 0xA2, 0xA3]),
        make_instr(False, UNIT, 2, 4, TCM_BASE, [0xFFFF] * 4),
        make_instr(True, UNIT, 0, 0, TCM_BASE, [0x0001, 0, 0, 0], data=[0x55, 0, 0, 0]),
        make_instr(False, UNIT, 2, 4, TCM_BASE + TCM_SIZE - 20, [0xFFFF] * 4),
    ]
    items, responses, completions = run(program, memory, first_tag=14)
    expect("tags", [i.tag for i in items], [14, 15, 0, 1, 1])
    expect("load sees store", lane_of(responses[0].data, 0), 0xA0)
    expect("fault then restart", [(c.seq, c.fault, c.element) for c in completions],
           [(14, False, 0), (15, False, 0), (0, False, 0), (1, True, 5), (1, False, 0)])
    expect("restart responses", [(r.beat, r.be) for r in responses[4:]],
           [(0, 0xFFFF), (1, 0x000F), (1, 0x0000), (2, 0x0000), (3, 0x0000)])
    expect("byte store", memory.read_word(TCM_BASE, 0xF)[0], 0x55)

    # Parity: inject, partial rewrite keeps it, full rewrite clears it
    memory = Memory()
    memory.inject = True
    memory.write_word(TCM_BASE + 0x200, 0xF, 0x1234_5678)
    memory.inject = False
    expect("parity injected", memory.read_word(TCM_BASE + 0x200, 0xF)[2], 1)
    memory.write_word(TCM_BASE + 0x200, 0x1, 0x99)
    expect("partial keeps error", memory.read_word(TCM_BASE + 0x200, 0xF)[2], 1)
    memory.write_word(TCM_BASE + 0x200, 0xF, 0x0)
    expect("full clears error", memory.read_word(TCM_BASE + 0x200, 0xF)[2], 0)

    for line in failures:
        print("SELFTEST FAIL", line)
    print("SELFTEST", "FAIL" if failures else "PASS", f"({len(failures)} failures)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--generate", choices=["random"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    if args.generate:
        generate(args.seed, args.out or f"tests/cases/random_{args.seed}.hex")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
