#!/usr/bin/env python3
# Testbench vector generator

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import llc_model as m  # noqa: E402

STEP_REQ, STEP_SYNC, STEP_RING, STEP_PHASE, STEP_FLIP, STEP_MEM = 1, 2, 3, 4, 5, 6
STEP_NOTE, STEP_RESET, STEP_BLOCK, STEP_LINK, STEP_COUNT, STEP_MARK, STEP_STREAM = 7, 8, 9, 10, 11, 12, 13
STEP_END = 15

LINK_MREQ, LINK_MDIN, LINK_MRSP, LINK_MDOUT, LINK_MEMREQ = 0, 1, 2, 3, 4

HOP_TOP, HOP_DATA = 0, 5
REG_PHASE_LEN, REG_N_DIRTY, REG_M_CLEAN = 0x01, 0x02, 0x03
REG_REQUESTS = 0x09
REG_INJECT = 0x01
SUBBANK_COUNTERS = [(0x08, "lookups"), (0x09, "hits"), (0x0A, "retries"), (0x0E, "parity_errors")]
PASS_COUNTERS = [(0x0B, "refreshes"), (0x0C, "writebacks"), (0x0D, "drops"), (0x0F, "passes")]
REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE = 0x08, 0x09

MARK_LOOKUP_START, MARK_LOOKUP_END = 1, 2
MARK_IN_START, MARK_IN_END = 3, 4
MARK_OUT_START, MARK_OUT_END = 5, 6

COMMAND = "python3 model/make_vectors.py"


def field(value, low, width):
    assert 0 <= value < (1 << width), (value, width)
    return value << low


class Vectors:
    """Runs the model on a request sequence and records the steps with their expected results."""

    def __init__(self, name, model=None):
        self.name = name
        self.model = model or m.Slice()
        self.steps = []
        self.next_id = 1
        self.phase_index = 0
        self.open_pass = None

    def new_id(self):
        data_id = self.next_id
        self.next_id += 1
        return data_id

    # Requests
    def req(self, op, line, way=0, state=0, dirty=0, data_id=0, early=False, late=False,
            no_gap=False, hold=False, probe=False, expect=None):
        if op in (m.WRITE, m.FILL) and data_id == 0:
            data_id = self.new_id()
        if probe:
            # A latency probe needs an idle slice
            self.sync(8)
        response = self.model.request(op, line, way, state, dirty, data_id)
        if expect is not None:
            assert response.code == expect, (self.name, len(self.steps), response, expect)
        expected_id = response.data_id if op == m.READ else data_id
        word = field(STEP_REQ, 124, 4) | field(op & 0xF, 120, 4)
        word |= field(int(late), 119, 1) | field(int(response.mask_dirty), 118, 1)
        word |= field(int(response.mask_state), 117, 1)
        word |= field(line, 71, 40) | field(way, 68, 3) | field(state, 66, 2) | field(int(bool(dirty)), 65, 1)
        word |= field(response.code, 61, 4) | field(response.way, 58, 3) | field(response.state, 56, 2)
        word |= field(int(bool(response.dirty)), 55, 1) | field(response.tag, 26, 29)
        word |= field(expected_id, 6, 20)
        word |= field(int(response.mask_tag), 5, 1) | field(int(response.mask_way), 4, 1)
        word |= field(int(early), 3, 1) | field(int(no_gap), 2, 1) | field(int(hold), 1, 1)
        word |= field(int(probe), 0, 1)
        self.steps.append(word)
        return response

    # Fill ways 0 to ways-1 of consecutive empty sets, a LOOKUP and a FILL for each line
    def block(self, first_set, sets, ways, tag_base, state=m.STATE_E, dirty=0, first_way=0):
        id_base = self.next_id
        for s in range(sets):
            for w in range(first_way, first_way + ways):
                line = m.make_line(tag_base + w, first_set + s)
                response = self.model.request(m.LOOKUP, line)
                assert response.code == m.MISS and response.way == w, (self.name, line, response)
                response = self.model.request(m.FILL, line, w, state, dirty, id_base + s * ways + w - first_way)
                assert response.code == m.FILL_ACK, (self.name, line, response)
        self.next_id += sets * ways
        word = field(STEP_BLOCK, 124, 4) | field(first_set, 113, 11) | field(sets, 101, 12)
        word |= field(ways - 1, 98, 3) | field(tag_base, 69, 29) | field(state, 67, 2)
        word |= field(dirty, 66, 1) | field(id_base, 46, 20) | field(first_way, 43, 3)
        self.steps.append(word)
        return id_base

    # READ or WRITE every line of a filled block, back to back
    def stream(self, op, first_set, sets, ways, tag_base, first_way=0, id_base=None):
        if id_base is None:
            id_base = self.next_id
        state = dirty = None
        for s in range(sets):
            for w in range(first_way, first_way + ways):
                line = m.make_line(tag_base + w, first_set + s)
                index = s * ways + w - first_way
                if op == m.WRITE:
                    response = self.model.request(m.WRITE, line, data_id=id_base + index)
                    assert response.code == m.WRITE_ACK and response.way == w, (line, response)
                else:
                    response = self.model.request(m.READ, line)
                    assert response.code == m.READ_DATA and response.way == w, (line, response)
                    assert response.data_id == id_base + index, (line, response.data_id, id_base + index)
                assert state in (None, response.state) and dirty in (None, response.dirty)
                state, dirty = response.state, response.dirty
        if op == m.WRITE:
            self.next_id += sets * ways
        word = field(STEP_STREAM, 124, 4) | field(op, 120, 4) | field(first_set, 109, 11)
        word |= field(sets, 97, 12) | field(ways - 1, 94, 3) | field(tag_base, 65, 29)
        word |= field(state, 63, 2) | field(dirty, 62, 1) | field(id_base, 42, 20) | field(first_way, 39, 3)
        self.steps.append(word)
        return id_base

    # Control steps
    def sync(self, idle=0):
        self.steps.append(field(STEP_SYNC, 124, 4) | field(idle, 0, 32))

    def note(self, text):
        raw = text.encode()[:15]
        word = field(STEP_NOTE, 124, 4)
        for i, ch in enumerate(reversed(raw)):
            word |= ch << (8 * i)
        self.steps.append(word)

    def ring(self, op, hop, addr, wdata=0, expect=None, error=0, settle=False):
        word = field(STEP_RING, 124, 4) | field(op, 122, 2) | field(hop, 119, 3) | field(addr, 111, 8)
        word |= field(wdata, 95, 16) | field(error, 78, 1) | field(int(settle), 76, 1)
        if expect is not None:
            word |= field(expect & 0xFFFF, 79, 16) | field(1, 77, 1)
        self.steps.append(word)

    def ring_write(self, hop, addr, value, error=0):
        self.ring(2, hop, addr, value, error=error)
        if error:
            return
        if hop == HOP_TOP and addr == REG_N_DIRTY:
            self.model.n_dirty = value
        elif hop == HOP_TOP and addr == REG_M_CLEAN:
            self.model.m_clean = value
        elif hop == HOP_DATA and addr == REG_INJECT:
            self.model.inject_data = value
        elif 1 <= hop <= 4 and addr == REG_INJECT and value == 1:
            self.model.banks[hop - 1].inject_parity = True

    def counters(self, passes=False):
        settle = True
        self.ring(1, HOP_TOP, REG_REQUESTS, expect=self.model.requests & 0xFFFF, settle=settle)
        for bank in range(4):
            names = SUBBANK_COUNTERS + (PASS_COUNTERS if passes else [])
            for addr, name in names:
                self.ring(1, bank + 1, addr, expect=self.model.counter(bank, name))
        self.ring(1, HOP_DATA, REG_ECC_CORRECTED, expect=self.model.ecc_corrected & 0xFFFF)
        self.ring(1, HOP_DATA, REG_ECC_UNCORRECTABLE, expect=self.model.ecc_uncorrectable & 0xFFFF)

    def wait_phase(self, k, offset, open_pass=False):
        if self.open_pass is not None:
            self.model.run_pass(self.open_pass)
            self.open_pass = None
        for j in range(self.phase_index + 1, k + 1):
            self.model.begin_pass(j % 4)
            if j < k or not open_pass:
                self.model.run_pass(j % 4)
            else:
                self.open_pass = j % 4
        self.phase_index = max(self.phase_index, k)
        self.steps.append(field(STEP_PHASE, 124, 4) | field(offset, 32, 32) | field(k, 0, 32))

    def flip(self, line, bit):
        _, set_index = m.split_line(line)
        way, entry = self.model.line_way(line)
        word = bit // 72
        entry.errors[word] = entry.errors.get(word, 0) + 1
        self.steps.append(field(STEP_FLIP, 124, 4) | field(m.bank_of_set(set_index), 122, 2)
                          | field(m.local_of_set(set_index), 113, 9) | field(way, 110, 3)
                          | field(bit, 100, 10))

    def mem(self, line):
        data_id = self.model.memory.get(line, 0)
        self.steps.append(field(STEP_MEM, 124, 4) | field(line, 71, 40) | field(data_id, 6, 20))

    def count(self, bank, what, value):
        self.steps.append(field(STEP_COUNT, 124, 4) | field(bank, 122, 2) | field(what, 118, 4)
                          | field(value, 0, 32))

    def reset(self, mid_traffic=False, exact_credits=False):
        self.model.core_reset()
        self.phase_index = 0
        self.open_pass = None
        self.steps.append(field(STEP_RESET, 124, 4) | field(int(exact_credits), 1, 1)
                          | field(int(mid_traffic), 0, 1))

    def link(self, link, credits=0, delay_min=0, delay_max=0, withhold=False, hold_cycles=0):
        self.steps.append(field(STEP_LINK, 124, 4) | field(link, 120, 4) | field(credits, 112, 8)
                          | field(delay_min, 104, 8) | field(delay_max, 96, 8) | field(int(withhold), 95, 1)
                          | field(hold_cycles, 32, 32))

    def mark(self, what):
        self.steps.append(field(STEP_MARK, 124, 4) | field(what, 112, 8))

    def write(self, folder, description):
        self.steps.append(field(STEP_END, 124, 4))
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as out:
            out.write("// Generated by %s; do not edit\n" % COMMAND)
            out.write("// %s\n" % description)
            for word in self.steps:
                out.write("%032x\n" % word)
        return path, len(self.steps)


# Line helpers
def set_in_bank(bank, local_set):
    return m.set_of_local(bank, local_set)


def set_of_local_bank(bank, local_set):
    return m.set_of_local(bank, local_set)


def line_in_bank(bank, local_set, tag):
    return m.make_line(tag, set_in_bank(bank, local_set))


def fill_line(vec, line, state=m.STATE_E, dirty=0, no_gap=False):
    response = vec.req(m.LOOKUP, line, no_gap=no_gap)
    assert response.code == m.MISS, (line, response)
    vec.req(m.FILL, line, response.way, state, dirty, no_gap=no_gap, expect=m.FILL_ACK)
    return response.way


# Directed cases
def directed():
    vec = Vectors("directed")
    tag = 0x100

    vec.note("latency")
    for bank in range(4):
        line = line_in_bank(bank, 3, tag)
        vec.req(m.LOOKUP, line, hold=True, probe=True, expect=m.MISS)
        vec.req(m.FILL, line, 0, m.STATE_S, 0, hold=True, expect=m.FILL_ACK)
        vec.req(m.LOOKUP, line, hold=True, probe=True, expect=m.HIT)
    vec.sync()

    vec.note("victims")
    for bank in range(4):
        set_index = set_in_bank(bank, 10)
        lines = [m.make_line(0x2000 + bank * 16 + w, set_index) for w in range(8)]
        for line in lines:
            vec.req(m.LOOKUP, line, no_gap=True, expect=m.MISS)
        vec.req(m.LOOKUP, m.make_line(0x2F00 + bank, set_index), no_gap=True, expect=m.RETRY)
        vec.req(m.LOOKUP, m.make_line(0x2F00 + bank, set_index), hold=True, probe=True, expect=m.RETRY)
        for way, line in enumerate(lines):
            vec.req(m.FILL, line, way, m.STATE_E, way & 1, no_gap=True, expect=m.FILL_ACK)
    vec.sync()

    vec.note("back to back")
    for bank in range(4):
        set_index = set_in_bank(bank, 10)
        for round_ in range(3):
            misses = [m.make_line(0x3000 + bank * 64 + round_ * 8 + i, set_index) for i in range(3)]
            victims = [vec.req(m.LOOKUP, line, no_gap=True, expect=m.MISS) for line in misses]
            assert len({v.way for v in victims}) == 3
            for line, victim in zip(misses, victims):
                if victim.dirty:
                    vec.req(m.FILL, line, victim.way, m.STATE_S, 0, no_gap=True, expect=m.FILL_REFUSED)
                    vec.req(m.CANCEL, line, victim.way, no_gap=True, expect=m.CANCEL_ACK)
                else:
                    vec.req(m.FILL, line, victim.way, m.STATE_S, 0, no_gap=True, expect=m.FILL_ACK)
    vec.sync()

    vec.note("victim address")
    for bank in range(4):
        set_index = set_in_bank(bank, 500)
        lines = [m.make_line(0x1ABC0000 + bank * 256 + w, set_index) for w in range(8)]
        for way, line in enumerate(lines):
            fill_line(vec, line, m.STATE_M, 1)
        for line in lines[2:]:
            vec.req(m.LOOKUP, line, expect=m.HIT)
        victim = vec.req(m.LOOKUP, m.make_line(0x0555000 + bank, set_index), expect=m.MISS)
        assert victim.tag in (0x1ABC0000 + bank * 256, 0x1ABC0000 + bank * 256 + 1)
        vec.req(m.CANCEL, m.make_line(0x0555000 + bank, set_index), victim.way, expect=m.CANCEL_ACK)
    vec.sync()

    # Steer the tree to every way in turn: hits on the sibling, on a way of the other pair of the half and on a way of
    # the other half, in that order, leave the victim on the target, so that each node is seen pointing both ways
    vec.note("pseudo-LRU")
    for bank in range(4):
        set_index = set_in_bank(bank, 450)
        lines = [m.make_line(0x7800 + bank * 16 + w, set_index) for w in range(8)]
        for line in lines:
            fill_line(vec, line, m.STATE_S, 0, no_gap=True)
        for target in range(8):
            for way in (target ^ 1, target ^ 2, target ^ 4):
                vec.req(m.LOOKUP, lines[way], no_gap=True, expect=m.HIT)
            newcomer = m.make_line(0x7880 + bank * 16 + target, set_index)
            victim = vec.req(m.LOOKUP, newcomer, no_gap=True, expect=m.MISS)
            assert victim.way == target, (bank, target, victim)
            # Steer the tree back to the reserved target, so that the next miss must take its sibling
            for way in (target ^ 1, target ^ 2, target ^ 4):
                vec.req(m.LOOKUP, lines[way], no_gap=True, expect=m.HIT)
            second = m.make_line(0x78C0 + bank * 16 + target, set_index)
            sibling = vec.req(m.LOOKUP, second, no_gap=True, expect=m.MISS)
            assert sibling.way == target ^ 1, (bank, target, sibling)
            vec.req(m.CANCEL, newcomer, target, no_gap=True, expect=m.CANCEL_ACK)
            vec.req(m.CANCEL, second, target ^ 1, no_gap=True, expect=m.CANCEL_ACK)
    vec.sync()

    vec.note("table full")
    bank = 2
    for i in range(16):
        vec.req(m.LOOKUP, line_in_bank(bank, 100 + i, 0x4000 + i), no_gap=True, expect=m.MISS)
    vec.req(m.LOOKUP, line_in_bank(bank, 200, 0x4100), no_gap=True, expect=m.RETRY)
    vec.req(m.LOOKUP, line_in_bank(bank ^ 1, 200, 0x4100), no_gap=True, expect=m.MISS)
    vec.req(m.LOOKUP, line_in_bank(bank, 100, 0x4010), no_gap=True, expect=m.RETRY)
    vec.req(m.CANCEL, line_in_bank(bank, 105, 0x4005), 0, expect=m.CANCEL_ACK)
    vec.req(m.CANCEL, line_in_bank(bank, 105, 0x4005), 0, expect=m.CANCEL_NORESV)
    vec.req(m.LOOKUP, line_in_bank(bank, 200, 0x4100), expect=m.MISS)
    vec.req(m.LOOKUP, line_in_bank(bank, 201, 0x4101), expect=m.RETRY)
    for i in range(16):
        if i != 5:
            vec.req(m.CANCEL, line_in_bank(bank, 100 + i, 0x4000 + i), 0, no_gap=True, expect=m.CANCEL_ACK)
    vec.req(m.CANCEL, line_in_bank(bank, 200, 0x4100), 0, expect=m.CANCEL_ACK)
    vec.req(m.CANCEL, line_in_bank(bank ^ 1, 200, 0x4100), 0, expect=m.CANCEL_ACK)
    vec.sync()

    vec.note("fill refused")
    for bank in range(4):
        set_index = set_in_bank(bank, 300)
        lines = [m.make_line(0x5000 + bank * 16 + w, set_index) for w in range(8)]
        for line in lines:
            fill_line(vec, line, m.STATE_E, 0)
        newcomer = m.make_line(0x5800 + bank, set_index)
        victim = vec.req(m.LOOKUP, newcomer, expect=m.MISS)
        old = m.make_line(victim.tag, set_index)
        vec.req(m.LOOKUP, old, expect=m.HIT)
        vec.req(m.WRITE, old, expect=m.WRITE_ACK, late=bank == 1, early=bank == 2)
        vec.req(m.FILL, newcomer, victim.way, m.STATE_S, 0, expect=m.FILL_REFUSED)
        other = vec.req(m.LOOKUP, m.make_line(0x5900 + bank, set_index), expect=m.MISS)
        assert other.way != victim.way
        vec.req(m.CANCEL, m.make_line(0x5900 + bank, set_index), other.way, expect=m.CANCEL_ACK)
        vec.req(m.READ, old, expect=m.READ_DATA)
        vec.req(m.SETSTATE, old, 0, m.STATE_I, expect=m.STATE_ACK)
        vec.req(m.READ, old, expect=m.READ_MISS)
        vec.req(m.FILL, newcomer, victim.way, m.STATE_S, 0, expect=m.FILL_ACK)
        vec.req(m.READ, newcomer, expect=m.READ_DATA)
        vec.req(m.FILL, newcomer, victim.way, m.STATE_S, 0, expect=m.FILL_NORESV)
    vec.sync()

    vec.note("fill clean")
    set_index = set_in_bank(1, 301)
    lines = [m.make_line(0x6000 + w, set_index) for w in range(8)]
    for line in lines:
        fill_line(vec, line, m.STATE_S, 0)
    newcomer = m.make_line(0x6100, set_index)
    victim = vec.req(m.LOOKUP, newcomer, expect=m.MISS)
    old = m.make_line(victim.tag, set_index)
    vec.req(m.READ, old, expect=m.READ_DATA)
    vec.req(m.FILL, newcomer, victim.way, m.STATE_M, 1, expect=m.FILL_ACK)
    vec.req(m.READ, old, expect=m.READ_MISS)
    vec.req(m.READ, newcomer, expect=m.READ_DATA)
    vec.sync()

    vec.note("cancel setstate")
    set_index = set_in_bank(3, 302)
    line = m.make_line(0x7000, set_index)
    miss = vec.req(m.LOOKUP, line, expect=m.MISS)
    vec.req(m.CANCEL, line, (miss.way + 1) % 8, expect=m.CANCEL_NORESV)
    vec.req(m.CANCEL, line, miss.way, expect=m.CANCEL_ACK)
    vec.req(m.FILL, line, miss.way, m.STATE_S, 0, expect=m.FILL_NORESV)
    fill_line(vec, line, m.STATE_S, 0)
    for state in (m.STATE_E, m.STATE_M, m.STATE_S):
        vec.req(m.SETSTATE, line, 0, state, expect=m.STATE_ACK)
        vec.req(m.LOOKUP, line, expect=m.HIT)
    vec.req(m.WRITE, line, expect=m.WRITE_ACK)
    vec.req(m.READ, line, expect=m.READ_DATA)
    vec.req(m.SETSTATE, line, 0, m.STATE_I, expect=m.STATE_ACK)
    vec.req(m.SETSTATE, line, 0, m.STATE_M, expect=m.STATE_MISS)
    vec.req(m.LOOKUP, line, expect=m.MISS)
    vec.req(m.CANCEL, line, 0, expect=m.CANCEL_ACK)
    vec.sync()

    vec.note("write read")
    set_index = set_in_bank(0, 303)
    line = m.make_line(0x7100, set_index)
    fill_line(vec, line, m.STATE_E, 0)
    for i in range(6):
        vec.req(m.WRITE, line, early=i == 1, late=i == 2, no_gap=True, expect=m.WRITE_ACK)
        vec.req(m.READ, line, no_gap=True, expect=m.READ_DATA)
    vec.req(m.WRITE, m.make_line(0x7101, set_index), expect=m.WRITE_MISS)
    vec.req(m.READ, line, expect=m.READ_DATA)
    vec.req(m.READ, m.make_line(0x7101, set_index), expect=m.READ_MISS)
    vec.sync()

    vec.note("errors")
    for op in (0, 7, 9, 15):
        vec.req(op, line_in_bank(op % 4, 400, 0x7200), expect=m.ERROR)
    vec.sync()

    vec.note("counters")
    vec.counters()

    vec.note("ecc")
    set_index = set_in_bank(2, 304)
    lines = [m.make_line(0x7300 + w, set_index) for w in range(4)]
    for line in lines:
        fill_line(vec, line, m.STATE_E, 0)
    vec.sync()
    vec.flip(lines[0], 5)
    vec.flip(lines[1], 72 * 3 + 66)
    vec.flip(lines[2], 72 * 7 + 10)
    vec.flip(lines[2], 72 * 7 + 40)
    vec.flip(lines[3], 72 * 1 + 2)
    vec.flip(lines[3], 72 * 6 + 63)
    for line in lines:
        vec.req(m.READ, line, hold=True, expect=m.READ_DATA)
    vec.ring_write(HOP_DATA, REG_INJECT, 1)
    vec.sync(400)
    vec.req(m.WRITE, lines[0], hold=True, expect=m.WRITE_ACK)
    vec.req(m.READ, lines[0], hold=True, expect=m.READ_DATA)
    vec.ring_write(HOP_DATA, REG_INJECT, 2)
    vec.sync(400)
    vec.req(m.WRITE, lines[1], hold=True, expect=m.WRITE_ACK)
    vec.req(m.READ, lines[1], hold=True, expect=m.READ_DATA)
    vec.ring(1, HOP_DATA, REG_INJECT, expect=2)
    vec.req(m.WRITE, lines[1], hold=True, expect=m.WRITE_ACK)
    vec.req(m.READ, lines[1], hold=True, expect=m.READ_DATA)
    for line in lines:
        vec.req(m.SETSTATE, line, 0, m.STATE_I, expect=m.STATE_ACK)
    vec.sync()
    vec.count(0, 2, vec.model.ecc_corrected)
    vec.count(0, 3, vec.model.ecc_uncorrectable)
    vec.counters()

    vec.note("ecc check bits")
    set_index = set_in_bank(1, 306)
    lines = [m.make_line(0x7380 + w, set_index) for w in range(8)]
    for line in lines:
        fill_line(vec, line, m.STATE_E, 0)
    vec.sync()
    # Flip one check bit in every word, so that over the eight lines each check bit of each word is flipped once
    for k, line in enumerate(lines):
        for word in range(8):
            vec.flip(line, 72 * word + 64 + (k + word) % 8)
    for line in lines:
        vec.req(m.READ, line, hold=True, expect=m.READ_DATA)
    for line in lines:
        vec.req(m.SETSTATE, line, 0, m.STATE_I, expect=m.STATE_ACK)
    vec.sync()
    vec.count(0, 2, vec.model.ecc_corrected)
    vec.count(0, 3, vec.model.ecc_uncorrectable)
    vec.counters()

    vec.note("ecc check pairs")
    pairs = [(a, b) for a in range(8) for b in range(a + 1, 8)]
    lines = [m.make_line(0x73C0 + i, set_in_bank(1, 307 + i // 7)) for i in range(len(pairs))]
    for line in lines:
        fill_line(vec, line, m.STATE_E, 0)
    vec.sync()
    # Flip two check bits in every word, so that over the 28 lines each pair of check bits of a word is flipped once
    for k, line in enumerate(lines):
        for word in range(8):
            for bit in pairs[(k + word) % len(pairs)]:
                vec.flip(line, 72 * word + 64 + bit)
    for line in lines:
        vec.req(m.READ, line, hold=True, expect=m.READ_DATA)
    for line in lines:
        vec.req(m.SETSTATE, line, 0, m.STATE_I, expect=m.STATE_ACK)
    vec.sync()
    vec.count(0, 2, vec.model.ecc_corrected)
    vec.count(0, 3, vec.model.ecc_uncorrectable)
    vec.counters()

    vec.note("parity")
    vec.wait_phase(1, 2500)
    for bank in (0, 3):
        set_index = set_in_bank(bank, 305)
        lines = [m.make_line(0x7400 + bank * 16 + w, set_index) for w in range(4)]
        for line in lines:
            fill_line(vec, line, m.STATE_E, 0)
        for line in lines[:3]:
            vec.req(m.SETSTATE, line, 0, m.STATE_I, expect=m.STATE_ACK)
        # Reserve every way but 3, so that the one check after the injection must choose way 3
        others = [m.make_line(0x7480 + bank * 16 + i, set_index) for i in range(7)]
        for line in others:
            victim = vec.req(m.LOOKUP, line, expect=m.MISS)
            assert victim.way != 3
        vec.sync()
        vec.ring_write(bank + 1, REG_INJECT, 1)
        vec.sync(400)
        vec.req(m.SETSTATE, lines[3], 0, m.STATE_S, hold=True, expect=m.STATE_ACK)
        victim = vec.req(m.LOOKUP, lines[3], hold=True, expect=m.MISS)
        assert victim.way == 3
        # A way with a wrong parity may be taken as valid or invalid, so its fields are not checked
        vec.steps[-1] |= field(1, 117, 1) | field(1, 5, 1)
        vec.req(m.FILL, lines[3], 3, m.STATE_S, 0, hold=True, expect=m.FILL_ACK)
        vec.req(m.LOOKUP, lines[3], expect=m.HIT)
        vec.ring(1, bank + 1, REG_INJECT, expect=1)
        for line in others:
            way, _ = vec.model.line_way(line)
            assert way is None
        for (s_, w_) in list(vec.model.banks[bank].reservations):
            vec.req(m.CANCEL, m.make_line(0x7480, set_of_local_bank(bank, s_)), w_, expect=m.CANCEL_ACK)
        vec.req(m.SETSTATE, lines[3], 0, m.STATE_I, expect=m.STATE_ACK)
        vec.sync()
    vec.counters()
    return vec


# Sustained workload: preload, then a mix at one request per cycle
def workload(seed=11):
    rng = random.Random(seed)
    vec = Vectors("workload")
    vec.note("latency")
    for bank in range(4):
        line = line_in_bank(bank, 511, 0x12345)
        vec.req(m.LOOKUP, line, hold=True, probe=True, expect=m.MISS)
        vec.req(m.CANCEL, line, 0, hold=True, expect=m.CANCEL_ACK)
    vec.sync()

    vec.note("preload")
    vec.block(0, 256, 4, 0x800, m.STATE_E, 0)
    lines = [m.make_line(0x800 + w, s) for s in range(256) for w in range(4)]
    vec.sync()

    vec.note("mix")
    vec.mark(MARK_LOOKUP_START)
    open_misses = []
    next_tag = 0x9000
    for i in range(3000):
        window = i // 250
        roll = rng.random()
        if window % 3 == 2:
            # Burst that hashes to one sub-bank
            bank = (window // 3) % 4
            candidates = [ln for ln in lines[:1024] if m.bank_of_set(ln & 0x7FF) == bank]
            vec.req(m.LOOKUP, rng.choice(candidates), no_gap=True, expect=m.HIT)
        elif open_misses and (roll < 0.08 or len(open_misses) > 24):
            line, way = open_misses.pop(0)
            if rng.random() < 0.5:
                vec.req(m.CANCEL, line, way, no_gap=True, expect=m.CANCEL_ACK)
            else:
                response = vec.req(m.FILL, line, way, m.STATE_S, 0, no_gap=True)
                if response.code == m.FILL_ACK:
                    lines.append(line)
                else:
                    vec.req(m.CANCEL, line, way, no_gap=True, expect=m.CANCEL_ACK)
        elif roll < 0.70:
            vec.req(m.LOOKUP, rng.choice(lines), no_gap=True)
        elif roll < 0.78:
            set_index = rng.randrange(256, 2048)
            line = m.make_line(next_tag, set_index)
            next_tag += 1
            response = vec.req(m.LOOKUP, line, no_gap=True)
            if response.code == m.MISS:
                open_misses.append((line, response.way))
        elif roll < 0.89:
            vec.req(m.READ, rng.choice(lines), no_gap=True)
        else:
            vec.req(m.WRITE, rng.choice(lines), no_gap=True)
    vec.mark(MARK_LOOKUP_END)
    for line, way in open_misses:
        vec.req(m.CANCEL, line, way, expect=m.CANCEL_ACK)
    vec.sync()
    vec.counters()
    return vec


def line_has_miss(vec, line):
    return line in vec.model.banks[m.bank_of_set(line & 0x7FF)].miss_lines.values()


# Random mixes over a few sets, with every opcode
def random_mix(name, seed, count, set_count=10, tag_count=14):
    rng = random.Random(seed)
    vec = Vectors(name)
    vec.note("random %d" % seed)
    sets = [rng.randrange(2048) for _ in range(set_count)]
    tags = list(range(0x40, 0x40 + tag_count))
    open_misses = []
    for i in range(count):
        set_index = rng.choice(sets)
        line = m.make_line(rng.choice(tags), set_index)
        roll = rng.random()
        flags = dict(no_gap=rng.random() < 0.5, early=rng.random() < 0.1)
        if not flags["early"]:
            flags["late"] = rng.random() < 0.05
        if roll < 0.30 and line_has_miss(vec, line):
            # The mesh sends no LOOKUP of a line whose miss holds a way
            vec.req(m.READ, line, no_gap=flags["no_gap"])
        elif roll < 0.30:
            response = vec.req(m.LOOKUP, line, no_gap=flags["no_gap"])
            if response.code == m.MISS:
                open_misses.append((line, response.way))
        elif roll < 0.48 and open_misses:
            index = rng.randrange(len(open_misses))
            fill_line_, way = open_misses[index]
            response = vec.req(m.FILL, fill_line_, way, rng.choice([1, 2, 3]), rng.random() < 0.3, **flags)
            if response.code != m.FILL_REFUSED:
                open_misses.pop(index)
        elif roll < 0.55 and open_misses:
            fill_line_, way = open_misses.pop(rng.randrange(len(open_misses)))
            vec.req(m.CANCEL, fill_line_, way, no_gap=flags["no_gap"])
        elif roll < 0.57:
            vec.req(m.CANCEL, line, rng.randrange(8))
        elif roll < 0.60:
            vec.req(m.FILL, line, rng.randrange(8), 1, 0, **flags)
        elif roll < 0.73:
            vec.req(m.READ, line, no_gap=flags["no_gap"])
        elif roll < 0.86:
            vec.req(m.WRITE, line, **flags)
        elif roll < 0.97:
            vec.req(m.SETSTATE, line, 0, rng.choice([0, 1, 2, 3]), no_gap=flags["no_gap"])
        else:
            vec.req(rng.choice([0, 7, 8, 12]), line)
        # Reserved ways whose old line is dirty must be written back before their fill
        if len(open_misses) > 12:
            fill_line_, way = open_misses.pop(0)
            vec.req(m.CANCEL, fill_line_, way)
        if i % 400 == 399:
            vec.sync()
            vec.counters()
    for fill_line_, way in open_misses:
        vec.req(m.CANCEL, fill_line_, way)
    vec.sync()
    vec.counters()
    return vec


# Write and read streams over 2,048 preloaded lines
def stream():
    vec = Vectors("stream")
    vec.note("preload")
    vec.block(0, 1024, 2, 0xA00, m.STATE_E, 0)
    vec.sync()
    vec.note("write stream")
    vec.mark(MARK_IN_START)
    written = vec.stream(m.WRITE, 0, 1024, 2, 0xA00)
    vec.mark(MARK_IN_END)
    vec.sync()
    vec.note("read stream")
    vec.mark(MARK_OUT_START)
    vec.stream(m.READ, 0, 1024, 2, 0xA00, id_base=written)
    vec.mark(MARK_OUT_END)
    vec.sync()
    vec.counters()
    return vec


# Passes: refresh burst, drops, writebacks, one writeback per visit, lines restored before their visit
def refresh():
    vec = Vectors("refresh")
    vec.note("refresh fill")
    vec.block(0, 2048, 1, 0x100, m.STATE_E, 0)
    vec.sync()

    vec.note("pass rules")
    vec.wait_phase(1, 1500)
    vec.ring_write(HOP_TOP, REG_N_DIRTY, 0)
    vec.ring_write(HOP_TOP, REG_M_CLEAN, 0)
    vec.sync(300)
    rule_lines = []
    for bank in range(4):
        clean = line_in_bank(bank, 100, 0x200 + bank)
        dirty = line_in_bank(bank, 200, 0x210 + bank)
        pair = [line_in_bank(bank, 300, 0x220 + bank), line_in_bank(bank, 300, 0x230 + bank)]
        written = line_in_bank(bank, 400, 0x240 + bank)
        fill_line(vec, clean, m.STATE_S, 0)
        fill_line(vec, dirty, m.STATE_M, 1)
        fill_line(vec, pair[0], m.STATE_M, 1)
        fill_line(vec, pair[1], m.STATE_M, 1)
        fill_line(vec, written, m.STATE_E, 0)
        vec.req(m.WRITE, written, expect=m.WRITE_ACK)
        rule_lines += [clean, dirty] + pair + [written]
        # Fill ways 1 to 7 of two sets, so that the pass drops a clean line in every way and writes back way 1
        # of the dirty set while the others stay dirty with count 0
        for way in range(1, 8):
            line = line_in_bank(bank, 250, 0x260 + 8 * bank + way)
            assert fill_line(vec, line, m.STATE_S, 0) == way
            rule_lines.append(line)
        for way in range(1, 8):
            line = line_in_bank(bank, 260, 0x2A0 + 8 * bank + way)
            assert fill_line(vec, line, m.STATE_M, 1) == way
            rule_lines.append(line)
    vec.ring_write(HOP_TOP, REG_N_DIRTY, 1)
    vec.ring_write(HOP_TOP, REG_M_CLEAN, 1)
    vec.sync(300)
    for bank in range(4):
        line = line_in_bank(bank, 150, 0x250 + bank)
        fill_line(vec, line, m.STATE_S, 0)
        rule_lines.append(line)
    vec.sync()

    vec.note("before visit")
    vec.wait_phase(2, 30, open_pass=True)
    moved = []
    for bank in range(4):
        for local_set in (460, 470, 480, 490):
            line = line_in_bank(bank, local_set, 0x100)
            if local_set == 480:
                vec.req(m.WRITE, line, no_gap=True, expect=m.WRITE_ACK)
            else:
                vec.req(m.READ, line, no_gap=True, expect=m.READ_DATA)
            moved.append(line)
    vec.sync()

    # Lines for the pending cases: clean lines of count 0 one bit away from set 511, of phase 2, and from set 0,
    # of phase 3, in way 1 of every sub-bank
    vec.note("pending lines")
    vec.wait_phase(2, 1500)
    drop_lines = fill_neighbours(vec, 511)
    pending_lines = {}
    for bank in range(4):
        for centre in (0, 511):
            line = line_in_bank(bank, centre, 0x300 + 2 * bank + (centre & 1))
            assert fill_line(vec, line, m.STATE_E, 0, no_gap=True) == 1
            pending_lines[bank, centre] = line
    vec.sync()
    vec.wait_phase(3, 1000)
    drop_lines += fill_neighbours(vec, 0)

    vec.note("refresh burst")
    vec.wait_phase(3, 3000)
    vec.mark(7)
    vec.wait_phase(4, 5000)
    vec.mark(8)
    vec.counters(passes=True)
    for bank in range(4):
        vec.count(bank, 1, vec.model.counter(bank, "refreshes"))

    vec.note("drop writeback")
    vec.wait_phase(5, 2500)
    vec.counters(passes=True)
    for bank in range(4):
        vec.count(bank, 0, vec.model.counter(bank, "writebacks"))
        vec.count(bank, 1, vec.model.counter(bank, "refreshes"))
    for line in rule_lines:
        vec.mem(line)

    vec.note("pending 511")
    pending_visit(vec, 5, pending_lines, 511)
    vec.counters(passes=True)
    vec.note("pending 0")
    pending_visit(vec, 6, pending_lines, 0)
    vec.counters(passes=True)
    for line in rule_lines + moved + drop_lines + list(pending_lines.values()):
        vec.req(m.READ, line)
    vec.sync()
    return vec


# Fill way 1 of the nine sets one bit away from a centre set in every sub-bank, clean with count 0
def fill_neighbours(vec, centre):
    lines = []
    vec.ring_write(HOP_TOP, REG_M_CLEAN, 0)
    vec.sync(300)
    for bank in range(4):
        for bit in range(9):
            line = line_in_bank(bank, centre ^ (1 << bit), 0x280 + 32 * bank + 16 * (centre & 1) + bit)
            assert fill_line(vec, line, m.STATE_E, 0, no_gap=True) == 1
            lines.append(line)
    vec.ring_write(HOP_TOP, REG_M_CLEAN, 1)
    vec.sync(300)
    return lines


# Keep eight commands of every sub-bank waiting, all on the line in way 1 of the centre set, across the next pass.
# Holding mdout lets reads fill the outgoing buffers. Beside the four tickets 28 buffers and 8 mdout credits are
# free, so at most 32 of the 34 reads issue and each sub-bank's first read after them waits.
def pending_visit(vec, phase_index, pending_lines, centre):
    vec.wait_phase(phase_index, 5000)
    vec.link(LINK_MDOUT, 16, 1, 3, withhold=True, hold_cycles=2500)
    for i in range(34):
        vec.req(m.READ, pending_lines[0, centre], no_gap=True, expect=m.READ_DATA)
    for i in range(7):
        vec.req(m.WRITE, pending_lines[0, centre], no_gap=True, expect=m.WRITE_ACK)
    # Let the lines that have credits leave, so that no buffer frees after this
    vec.wait_phase(phase_index, 5400)
    for bank in range(1, 4):
        vec.req(m.READ, pending_lines[bank, centre], no_gap=True, expect=m.READ_DATA)
        for i in range(7):
            vec.req(m.WRITE, pending_lines[bank, centre], no_gap=True, expect=m.WRITE_ACK)
    vec.model.pending = {(bank, centre, 1) for bank in range(4)}
    vec.wait_phase(phase_index + 1, 2500)
    vec.model.pending = set()


# Preload of the retention run: one clean line in every set and two dirty lines of count 0 in each bank
def decay():
    vec = Vectors("decay")
    vec.note("preload")
    vec.ring_write(HOP_TOP, REG_PHASE_LEN, 7472)
    vec.block(0, 2048, 1, 0xD00, m.STATE_E, 0)
    vec.sync()
    vec.ring_write(HOP_TOP, REG_N_DIRTY, 0)
    vec.sync(300)
    for set_index in range(100, 108):
        fill_line(vec, m.make_line(0xD10 + set_index, set_index), m.STATE_M, 1)
    vec.ring_write(HOP_TOP, REG_N_DIRTY, 2)
    vec.sync(300)
    return vec


# Preload of the deadline run: two phases holding half of the valid lines each
def deadline():
    vec = Vectors("deadline")
    vec.note("preload")
    vec.ring_write(HOP_TOP, REG_PHASE_LEN, 7472)
    vec.ring_write(HOP_TOP, REG_N_DIRTY, 0)
    vec.block(0, 1400, 2, 0xC00, m.STATE_E, 0)
    vec.block(1400, 64, 1, 0xC00, m.STATE_M, 1)
    vec.sync()
    vec.wait_phase(1, 100)
    vec.block(0, 1400, 2, 0xC00, m.STATE_E, 0, first_way=2)
    vec.block(1400, 64, 1, 0xC00, m.STATE_M, 1, first_way=1)
    vec.block(1464, 64, 4, 0xB00, m.STATE_E, 0)
    vec.ring_write(HOP_TOP, REG_N_DIRTY, 2)
    vec.sync()
    return vec


# Preload of the full-cache run: every way of every set
def fullcache():
    vec = Vectors("fullcache")
    vec.note("preload")
    vec.ring_write(HOP_TOP, REG_PHASE_LEN, 4480)
    vec.ring_write(HOP_TOP, REG_M_CLEAN, 6)
    vec.block(0, 2048, 8, 0x700, m.STATE_E, 0)
    vec.sync()
    return vec


# Core resets in mid-traffic, with accesses in the first cycle that the slice allows
def reset():
    rng = random.Random(21)
    vec = Vectors("reset")
    vec.note("traffic")
    vec.block(0, 64, 2, 0x300, m.STATE_E, 0)
    old = [m.make_line(0x300 + w, s) for s in range(64) for w in range(2)]
    for i in range(120):
        line = rng.choice(old)
        op = rng.choice([m.LOOKUP, m.READ, m.WRITE])
        vec.req(op, line, no_gap=True)
    vec.note("core reset")
    vec.reset(mid_traffic=True, exact_credits=True)
    vec.req(m.WRITE, old[0], no_gap=True, expect=m.WRITE_MISS)
    vec.req(m.LOOKUP, old[1], no_gap=True, expect=m.MISS)
    vec.req(m.READ, old[2], no_gap=True, expect=m.READ_MISS)
    vec.req(m.FILL, old[1], 0, m.STATE_S, 0, no_gap=True, expect=m.FILL_ACK)
    vec.note("old lines miss")
    for line in old[3:40]:
        vec.req(rng.choice([m.LOOKUP, m.READ, m.SETSTATE]), line, 0, m.STATE_I)
    for line in old[3:40]:
        vec.req(m.CANCEL, line, 0)
    vec.req(m.READ, old[1], expect=m.READ_DATA)
    vec.sync()
    vec.counters()
    vec.note("second reset")
    vec.block(100, 32, 3, 0x380, m.STATE_M, 1)
    for i in range(60):
        vec.req(m.WRITE, m.make_line(0x380 + rng.randrange(3), 100 + rng.randrange(32)), no_gap=True)
    vec.reset(mid_traffic=True, exact_credits=False)
    vec.req(m.LOOKUP, m.make_line(0x380, 100), no_gap=True, expect=m.MISS)
    vec.req(m.CANCEL, m.make_line(0x380, 100), 0, no_gap=True, expect=m.CANCEL_ACK)
    vec.sync()
    vec.counters()
    return vec


# Credits held back by the far ends under load, and the smallest credit counts
def credits():
    rng = random.Random(31)
    vec = Vectors("credits")
    vec.note("preload")
    vec.block(0, 256, 2, 0x400, m.STATE_E, 0)
    lines = [m.make_line(0x400 + w, s) for s in range(256) for w in range(2)]
    vec.sync()
    vec.note("mrsp held")
    vec.link(LINK_MRSP, 12, 1, 3, withhold=True, hold_cycles=3000)
    for i in range(600):
        roll = rng.random()
        line = rng.choice(lines)
        if roll < 0.6:
            vec.req(m.LOOKUP, line, no_gap=True, expect=m.HIT)
        elif roll < 0.8:
            vec.req(m.READ, line, no_gap=True, expect=m.READ_DATA)
        else:
            vec.req(m.WRITE, line, no_gap=True, expect=m.WRITE_ACK)
    vec.sync()
    vec.note("mdout held")
    vec.link(LINK_MDOUT, 8, 1, 3, withhold=True, hold_cycles=2000)
    for i in range(200):
        vec.req(m.READ, rng.choice(lines), no_gap=True, expect=m.READ_DATA)
    vec.sync()
    vec.note("slow links")
    vec.link(LINK_MREQ, delay_max=70)
    vec.link(LINK_MDIN, delay_max=70)
    for i in range(200):
        line = rng.choice(lines)
        op = rng.choice([m.READ, m.WRITE, m.WRITE])
        vec.req(op, line, early=rng.random() < 0.2, late=rng.random() < 0.2)
    vec.link(LINK_MREQ, delay_max=0)
    vec.link(LINK_MDIN, delay_max=0)
    vec.sync()
    vec.counters()
    vec.note("fewest credits")
    vec.link(LINK_MRSP, 1, 0, 20)
    vec.link(LINK_MDOUT, 2, 0, 20)
    vec.link(LINK_MEMREQ, 1, 0, 20)
    vec.reset()
    vec.model.mdout_credits = 2
    vec.ring_write(HOP_TOP, REG_PHASE_LEN, 4480)
    vec.ring_write(HOP_TOP, REG_N_DIRTY, 0)
    vec.sync(300)
    # Dirty lines of count 0, which the pass of phase 0 would write back if it had a ticket
    held = [line_in_bank(bank, 100 + i, 0x490 + i) for bank in range(4) for i in range(4)]
    for line in held:
        fill_line(vec, line, m.STATE_M, 1, no_gap=True)
    vec.ring_write(HOP_TOP, REG_N_DIRTY, 2)
    vec.sync(300)
    vec.block(0, 64, 2, 0x480, m.STATE_E, 0)
    lines = [m.make_line(0x480 + w, s) for s in range(64) for w in range(2)]
    for i in range(300):
        line = rng.choice(lines)
        vec.req(rng.choice([m.LOOKUP, m.READ, m.WRITE]), line, no_gap=True)
    vec.sync()
    vec.counters()

    # With two mdout credits no ticket is set aside, so the pass refreshes the dirty lines and they stay dirty
    vec.note("mdout minimum")
    vec.wait_phase(4, 2500)
    for bank in range(4):
        assert vec.model.counter(bank, "writebacks") == 0
        vec.count(bank, 0, vec.model.counter(bank, "writebacks"))
    for line in held:
        response = vec.req(m.READ, line, no_gap=True, expect=m.READ_DATA)
        assert response.dirty == 1
        vec.mem(line)
    vec.ring_write(HOP_TOP, REG_PHASE_LEN, 6000)
    vec.sync()
    vec.counters()
    return vec


GENERATORS = {
    "directed": (directed, "directed cases of the slice's requests, ring registers and SEC-DED"),
    "workload": (workload, "preload of 1,024 lines, then 3,000 mixed requests at one per cycle"),
    "random1": (lambda: random_mix("random1", 5, 1800), "random requests over ten sets, seed 5"),
    "random2": (lambda: random_mix("random2", 6, 1800), "random requests over ten sets, seed 6"),
    "refresh": (refresh, "2,048 lines refreshed by one pass, lines that passes drop, write back or skip, and commands pending across visits"),
    "decay": (decay, "preload of the retention run: 2,048 clean lines and 8 dirty lines of count 0"),
    "deadline": (deadline, "preload of the deadline run: 2,864 lines in phase 0 and 2,864 in phase 1"),
    "fullcache": (fullcache, "preload of the full-cache run: 16,384 clean lines"),
    "reset": (reset, "core resets in mid-traffic and the accesses that follow them"),
    "credits": (credits, "mrsp and mdout credits held back under load, slow links, the smallest credit counts, a pass with two mdout credits"),
    "random3": (lambda: random_mix("random3", 7, 1800, 40, 12), "random requests over forty sets, seed 7"),
    "stream": (stream, "2,048 lines preloaded clean, then a write stream and a read stream over them"),
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "vectors"))
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.names or GENERATORS:
        make, description = GENERATORS[name]
        vec = make()
        path, count = vec.write(args.out, description)
        print("wrote %s: %d steps" % (os.path.normpath(path), count))


if __name__ == "__main__":
    main()
