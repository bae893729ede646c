#!/usr/bin/env python3
"""Bit-exact transaction model of Hussar-FEQ."""

import argparse
import sys

WORD_LLRS = 24

REG_ID = 0x0000
REG_CTRL = 0x0004
REG_STEP = 0x0008
REG_PILOT = 0x000C
REG_FRAME = 0x0010
REG_INIT_VAR = 0x0014
REG_INIT_SCALE = 0x0018
REG_CMD = 0x001C
REG_STATUS = 0x0020
REG_VAR_FLOOR = 0x0028
REG_REVISION = 0x002C
TABLE_BASE = 0x2000
TABLE_END = 0x3FFF

RESET_VALUES = {
    REG_CTRL: 0x0000000F,
    REG_STEP: 0x00000404,
    REG_PILOT: 0x00000400,
    REG_FRAME: 0x00000100,
    REG_INIT_VAR: 0x00000100,
    REG_INIT_SCALE: 0x000009FF,
    REG_VAR_FLOOR: 0x00000001,
}

WRITE_MASKS = {
    REG_CTRL: 0x0000000F,
    REG_STEP: 0x00000F0F,
    REG_PILOT: 0x0FFF0FFF,
    REG_FRAME: 0x00000F03,
    REG_INIT_VAR: 0x0003FFFF,
    REG_INIT_SCALE: 0x0003FFFF,
    REG_VAR_FLOOR: 0x0003FFFF,
}

OKAY = 0
SLVERR = 2

# raised by each metal-only change
METAL_REV = 0

PLAN_4096 = 1 << 3

CODE_MASKED = 0
CODE_PILOT = 13


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def clamp15(value):
    return max(-15, min(15, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bits_per_dimension(bits):
    return (bits + 1) // 2, bits // 2


# carrier arithmetic

def equalize(wr, wi, xr, xi):
    pr = wr * xr - wi * xi
    pi = wr * xi + wi * xr
    return saturate(round_shift(pr, 12), 12), saturate(round_shift(pi, 12), 12)


def decision(y, m):
    if m == 0:
        return 0
    level = (y + 2048) >> (12 - m)
    return (2 * level + 1) * (1 << (11 - m)) - 2048


def gray(level):
    return level ^ (level >> 1)


def label_bit(level, m, j):
    return (gray(level) >> (m - 1 - j)) & 1


_distance_cache = {}


def distance_difference(m, j, u):
    """Signed lam: (d1^2 - d0^2) / 64 in units of (D/64)^2.

    Every level of the dimension is searched for the nearest point with the
    bit at 0 and at 1. The result equals s * lam of the specification.
    """
    key = (m, j, u >> (6 - m))
    if key in _distance_cache:
        return _distance_cache[key]
    level = u >> (12 - m)
    rho = ((u >> (6 - m)) & 63) - 32
    nearest = [None, None]
    for other in range(1 << m):
        distance = (rho - 64 * (other - level)) ** 2
        bit = label_bit(other, m, j)
        if nearest[bit] is None or distance < nearest[bit]:
            nearest[bit] = distance
    difference = nearest[1] - nearest[0]
    assert difference % 64 == 0
    _distance_cache[key] = difference // 64
    return difference // 64


def llr_from_product(product, sh):
    if sh > 0:
        return clamp15(round_shift(product, sh))
    return clamp15(product << -sh)


def demap_dimension(y, m, scale):
    xs = (scale >> 8) & 0x1F
    f = scale & 0xFF
    sh = 2 * m + 6 - xs
    u = y + 2048
    return [llr_from_product(distance_difference(m, j, u) * f, sh) for j in range(m)]


def llr_scale(v, floor=1):
    z = max(v, floor, 1)
    n = z.bit_length() - 1
    xs = 17 - n
    f = ((1 << 25) - 1) // (z << xs)
    return (xs << 8) | f


def noise_update(v, er, ei, shift):
    energy = min(er * er + ei * ei, 262143)
    if shift == 0:
        return energy
    return v + round_shift(energy - v, shift)


def lms_update(wr, wi, er, ei, xr, xi, mu_shift):
    sa = mu_shift + 8
    gr = er * xr + ei * xi
    gi = ei * xr - er * xi
    return saturate(wr + round_shift(gr, sa), 14), saturate(wi + round_shift(gi, sa), 14)


class Product:
    """One top built from the RTL: its lanes, carrier store size and ID."""

    def __init__(self, name, lanes, carriers, ident):
        self.name = name
        self.lanes = lanes
        self.carriers = carriers
        self.ident = ident

    @property
    def table_words(self):
        return self.carriers // 8

    @property
    def index_mask(self):
        return self.carriers - 1

    def write_mask(self, addr):
        mask = WRITE_MASKS[addr]
        # without a 4,096-carrier store PLAN_4096 reads 0 and ignores writes
        if addr == REG_CTRL and self.carriers < 4096:
            mask &= ~PLAN_4096
        return mask

    def reset_values(self):
        return {addr: value & self.write_mask(addr) for addr, value in RESET_VALUES.items()}


HUSSAR_FEQ = Product("hussar_feq", 2, 4096, 0x46455101)
HUSSAR_FEQ_2K = Product("hussar_feq_2k", 1, 2048, 0x46455102)


class Settings:
    """Core view of the configuration registers."""

    def __init__(self, regs):
        ctrl = regs[REG_CTRL]
        step = regs[REG_STEP]
        pilot = regs[REG_PILOT]
        frame = regs[REG_FRAME]
        self.lms_en = ctrl & 1
        self.dd_en = (ctrl >> 1) & 1
        self.noise_en = (ctrl >> 2) & 1
        self.carriers = 4096 if ctrl & PLAN_4096 else 2048
        self.mu_shift = step & 0xF
        self.noise_shift = (step >> 8) & 0xF
        self.pilot_i = signed(pilot, 12)
        self.pilot_q = signed(pilot >> 16, 12)
        self.hdr_table = frame & 3
        self.hdr_symbols = max(1, (frame >> 8) & 0xF)
        self.init_var = regs[REG_INIT_VAR]
        self.init_scale = regs[REG_INIT_SCALE]
        self.var_floor = regs[REG_VAR_FLOOR]


def process_carrier(state, xr, xi, kind, bits, settings):
    """One carrier: returns its LLRs and the state word written back."""
    wr, wi, v, scale = state
    if kind == "masked":
        return [], state
    yr, yi = equalize(wr, wi, xr, xi)
    llrs = []
    if kind == "pilot":
        rr, ri = settings.pilot_i, settings.pilot_q
        update_w = settings.lms_en
    else:
        m_i, m_q = bits_per_dimension(bits)
        llrs = demap_dimension(yr, m_i, scale) + demap_dimension(yi, m_q, scale)
        rr, ri = decision(yr, m_i), decision(yi, m_q)
        update_w = settings.lms_en and settings.dd_en
    er, ei = rr - yr, ri - yi
    if update_w:
        wr, wi = lms_update(wr, wi, er, ei, xr, xi, settings.mu_shift)
    if settings.noise_en:
        v = noise_update(v, er, ei, settings.noise_shift)
        scale = llr_scale(v, settings.var_floor)
    return llrs, (wr, wi, v, scale)


class Word:
    __slots__ = ("last", "llrs", "tags")

    def __init__(self, llrs, last, tags):
        self.llrs = llrs
        self.last = last
        self.tags = tags

    @property
    def tag(self):
        """Number of the earliest beat whose last LLR is in the word."""
        return self.tags[0] if self.tags else None

    @property
    def data(self):
        value = 0
        for position, llr in enumerate(self.llrs):
            value |= (llr & 31) << (5 * position)
        return value


class Packer:
    def __init__(self, output):
        self.output = output
        self.slots = []

    @property
    def fill(self):
        return len(self.slots)

    def emit(self, slots, last):
        llrs = [llr for llr, _ in slots] + [0] * (WORD_LLRS - len(slots))
        tags = sorted(tag for _, tag in slots if tag is not None)
        self.output.append(Word(llrs, last, tags))

    def push(self, llrs, tag):
        for position, llr in enumerate(llrs):
            self.slots.append((llr, tag if position == len(llrs) - 1 else None))
        while len(self.slots) >= WORD_LLRS:
            self.emit(self.slots[:WORD_LLRS], False)
            self.slots = self.slots[WORD_LLRS:]

    def end(self, count):
        if self.slots:
            self.emit(self.slots, True)
            self.slots = []
        elif count:
            self.output[-1].last = True
        else:
            self.emit([], True)


class Segment:
    def __init__(self, kind, table, total):
        self.kind = kind
        self.table = table
        self.total = total
        self.done = 1


class Core:
    """Core clock domain: carrier states, tables, ingress and packer."""

    def __init__(self, regs, output, product):
        self.regs = regs
        self.output = output
        self.product = product
        self.reset()

    def settings(self):
        return Settings(self.regs)

    def reset(self):
        self.tables = [[CODE_MASKED] * self.product.carriers for _ in range(4)]
        self.sweep()
        self.started = False
        self.count = 0
        self.complete = False
        self.header_count = 0
        self.pending = None
        self.segment = None
        self.symbol_table = None
        self.symbol_is_last = False
        self.index_errors = 0
        self.beats = 0
        self.packer = Packer(self.output)

    def sweep(self):
        settings = self.settings()
        default = (4096, 0, settings.init_var, settings.init_scale)
        self.states = [default] * self.product.carriers

    def count_index_error(self):
        self.index_errors = min(255, self.index_errors + 1)

    def tables_in_use(self):
        used = set()
        if self.symbol_table is not None:
            used.add(self.symbol_table)
        if self.pending is not None:
            used.add(self.pending[0])
        return used

    def select(self, table, symbols):
        if symbols:
            self.pending = (table, symbols)

    def end_segment(self, count):
        self.packer.end(count)
        self.segment = None
        self.symbol_is_last = False

    def flush(self):
        if self.segment is None:
            self.symbol_table = None
            return
        self.end_segment(0)
        self.header_count = 0
        self.symbol_table = None

    def symbol_start(self, header, select):
        settings = self.settings()
        if self.segment is not None and self.symbol_is_last and not self.complete:
            self.end_segment(0)
        self.started = True
        self.complete = False
        self.count = 0
        if header:
            header_open = self.segment is not None and self.segment.kind == "header"
            if (self.header_count == 0 or self.header_count >= settings.hdr_symbols
                    or not header_open):
                if self.segment is not None:
                    self.end_segment(0)
                self.pending = None
                if select is not None:
                    self.select(*select)
                self.header_count = 1
                self.segment = Segment("header", settings.hdr_table, settings.hdr_symbols)
            else:
                if select is not None:
                    self.select(*select)
                self.header_count += 1
                self.segment.done += 1
            self.symbol_table = settings.hdr_table
            self.symbol_is_last = self.header_count == settings.hdr_symbols
            return
        self.header_count = 0
        if select is not None:
            self.select(*select)
        if self.segment is not None and self.segment.kind == "header":
            self.end_segment(0)
        if self.pending is not None:
            if self.segment is not None:
                self.end_segment(0)
            table, symbols = self.pending
            self.pending = None
            self.segment = Segment("payload", table, symbols)
        elif self.segment is not None:
            self.segment.done += 1
        if self.segment is None:
            self.symbol_table = None
            self.symbol_is_last = False
        else:
            self.symbol_table = self.segment.table
            self.symbol_is_last = self.segment.done == self.segment.total

    def beat(self, bins, index, sym_start, header, pilots, select=None):
        """One transferred beat; bins holds (i, q) of each lane."""
        settings = self.settings()
        self.beats += 1
        tag = self.beats - 1
        if sym_start:
            self.symbol_start(header, select)
            if index != 0:
                self.count_index_error()
        else:
            if select is not None:
                self.select(*select)
            if not self.started or self.complete:
                self.count_index_error()
                return
            if index != self.count:
                self.count_index_error()
        lanes = self.product.lanes
        llrs = []
        for lane in range(lanes):
            carrier = self.count + lane
            xr, xi = bins[lane]
            code = CODE_MASKED
            if self.symbol_table is not None:
                code = self.tables[self.symbol_table][carrier]
            if (pilots >> lane) & 1 or code == CODE_PILOT:
                kind = "pilot"
            elif 1 <= code <= 12:
                kind = "data"
            else:
                kind = "masked"
            carrier_llrs, self.states[carrier] = process_carrier(
                self.states[carrier], xr, xi, kind, code, settings)
            llrs += carrier_llrs
        self.count += lanes
        self.packer.push(llrs, tag)
        if self.count >= settings.carriers:
            self.complete = True
            if self.segment is not None and self.symbol_is_last:
                self.end_segment(len(llrs))

    def write_table(self, table, word, data):
        for nibble in range(8):
            self.tables[table][8 * word + nibble] = (data >> (4 * nibble)) & 0xF


class Model:
    """The whole block as seen at its ports."""

    def __init__(self, product=HUSSAR_FEQ):
        self.product = product
        self.output = []
        self.regs = product.reset_values()
        self.core = Core(self.regs, self.output, product)

    def copy(self):
        import copy
        return copy.deepcopy(self)

    def reset_core(self):
        self.core.reset()

    def reset_cfg(self):
        self.regs.update(self.product.reset_values())

    def take_words(self, start=0):
        return self.output[start:]

    def status(self):
        core = self.core
        value = 1
        if core.pending is not None:
            value |= 1 << 3
        if core.symbol_table is not None:
            value |= (core.symbol_table << 4) | (1 << 6)
        value |= core.index_errors << 8
        return value

    def axi_read(self, addr):
        if TABLE_BASE <= addr <= TABLE_END or addr & 3:
            return 0, SLVERR
        if addr == REG_ID:
            return self.product.ident, OKAY
        if addr in RESET_VALUES:
            return self.regs[addr], OKAY
        if addr == REG_CMD:
            return 0, OKAY
        if addr == REG_STATUS:
            return self.status(), OKAY
        if addr == REG_REVISION:
            return METAL_REV, OKAY
        return 0, SLVERR

    def axi_write(self, addr, data, strb):
        byte_mask = 0
        for lane in range(4):
            if (strb >> lane) & 1:
                byte_mask |= 0xFF << (8 * lane)
        if TABLE_BASE <= addr <= TABLE_END:
            table = (addr >> 11) & 3
            word = (addr >> 2) & 0x1FF
            if strb != 0xF or table in self.core.tables_in_use():
                return SLVERR
            if word >= self.product.table_words:
                return SLVERR
            self.core.write_table(table, word, data)
            return OKAY
        if addr & 3:
            return SLVERR
        if addr in RESET_VALUES:
            merged = (self.regs[addr] & ~byte_mask) | (data & byte_mask)
            self.regs[addr] = merged & self.product.write_mask(addr)
            return OKAY
        if addr == REG_CMD:
            command = data & byte_mask
            if command & 2:
                self.core.flush()
            if command & 1:
                self.core.sweep()
            return OKAY
        return SLVERR

    def beat(self, bins, index, sym_start=False, header=False, pilots=0, select=None):
        self.core.beat(bins, index, sym_start, header, pilots, select)

    def select(self, table, symbols):
        self.core.select(table, symbols)


# self-check against hand-worked values

def selftest():
    failures = []

    def check(name, got, want):
        if got != want:
            failures.append(f"{name}: got {got!r}, want {want!r}")

    check("scale of v = 256", llr_scale(256), 0x9FF)
    check("scale of v = 0", llr_scale(0), (17 << 8) | 255)
    check("scale of v = 1", llr_scale(1), (17 << 8) | 255)
    check("scale of v = 131072", llr_scale(131072), 0x0FF)
    check("scale of v = 262143", llr_scale(262143), 0x080)
    check("scale of v = 384", llr_scale(384), (9 << 8) | 170)
    check("reset INIT_SCALE matches INIT_VAR",
          llr_scale(RESET_VALUES[REG_INIT_VAR]), RESET_VALUES[REG_INIT_SCALE])
    for v in (1, 2, 3, 255, 256, 1000, 65535, 200000, 262143):
        scale = llr_scale(v)
        if not (0 <= scale >> 8 <= 17 and 128 <= scale & 0xFF <= 255):
            failures.append(f"scale of v = {v} out of format: {scale:#x}")

    labels = {
        1: ["0", "1"],
        2: ["00", "01", "11", "10"],
        3: ["000", "001", "011", "010", "110", "111", "101", "100"],
    }
    for m, want in labels.items():
        got = ["".join(str(label_bit(level, m, j)) for j in range(m)) for level in range(1 << m)]
        check(f"gray labels m = {m}", got, want)

    check("round half up of +0.5", round_shift(2048, 12), 1)
    check("round half up of -0.5", round_shift(-2048, 12), 0)
    check("round half up just below -0.5", round_shift(-2049, 12), -1)
    check("unit coefficient", equalize(4096, 0, -1234, 777), (-1234, 777))
    check("equalizer saturates high", equalize(8191, 0, 2047, 0), (2047, 0))
    check("equalizer saturates low", equalize(-8192, 0, 2047, 0), (-2048, 0))
    check("equalizer rotation by j", equalize(0, 4096, 100, 200), (-200, 100))

    check("decision m = 1 positive", decision(5, 1), 1024)
    check("decision m = 1 at zero", decision(0, 1), 1024)
    check("decision m = 1 negative", decision(-1, 1), -1024)
    check("decision m = 2 at zero", decision(0, 2), 512)
    check("decision m = 6 top", decision(2047, 6), 2016)
    check("decision m = 6 bottom", decision(-2048, 6), -2016)
    check("decision m = 0", decision(1500, 0), 0)

    check("lam at the boundary of a differing level", distance_difference(1, 0, 2048), 0)
    check("lam m = 1 just below zero", distance_difference(1, 0, 2047), 2)
    check("lam maximum", distance_difference(6, 0, 0), 67584)
    for m in range(1, 7):
        for j in range(m):
            for top in range(4096 >> (6 - m)):
                u = top << (6 - m)
                level = u >> (12 - m)
                rho = ((u >> (6 - m)) & 63) - 32
                others = [o for o in range(1 << m) if label_bit(o, m, j) != label_bit(level, m, j)]
                nearest = min(others, key=lambda o: abs(o - level))
                k = nearest - level
                s = 1 if label_bit(level, m, j) == 0 else -1
                if distance_difference(m, j, u) != s * k * (64 * k - 2 * rho):
                    failures.append(f"lam formula differs at m = {m}, j = {j}, u = {u}")
                    break

    scale = 0x9FF
    check("bpsk llr saturates at default scale", demap_dimension(-1, 1, scale), [15])
    check("bpsk llr zero at the boundary", demap_dimension(0, 1, scale), [0])
    check("m = 6 lsb llr, rho = 24", demap_dimension(2048 + 56 - 2048, 6, scale)[5], 8)
    check("m = 6 lsb llr, negative", demap_dimension(2112 + 8 - 2048, 6, scale)[5], -8)
    check("negative product rounds down", llr_from_product(-510, 9), -1)
    check("positive product rounds up", llr_from_product(510, 9), 1)
    check("minus one half rounds to zero", llr_from_product(-256, 9), 0)
    check("just below minus one half", llr_from_product(-257, 9), -1)
    check("sh = 0 passes the product", llr_from_product(-7, 0), -7)
    check("sh < 0 shifts left", llr_from_product(-3, -2), -12)
    check("sh < 0 saturates symmetric", llr_from_product(-5, -2), -15)
    check("llr saturates at +15", llr_from_product(1 << 20, 9), 15)

    check("noise toward a larger error", noise_update(256, 16, 16, 4), 272)
    check("noise toward zero error", noise_update(256, 0, 0, 4), 240)
    check("noise without averaging", noise_update(256, 3, 4, 0), 25)
    check("noise energy saturates", noise_update(0, 4095, 4095, 0), 262143)
    check("lms step", lms_update(4096, 0, 100, 0, 1000, 0, 4), (4120, 0))
    check("lms conjugate", lms_update(4096, 0, 0, 100, 1000, 0, 4), (4096, 24))
    check("lms saturates", lms_update(8100, 0, 4095, 0, 2047, 0, 0), (8191, 0))

    def segment(counts):
        output = []
        packer = Packer(output)
        for count in counts[:-1]:
            packer.push([1] * count, None)
        packer.push([1] * counts[-1], None)
        packer.end(counts[-1])
        return [(word.last, sum(1 for llr in word.llrs if llr)) for word in output]

    check("segment of 25 llrs", segment([12, 13]), [(False, 24), (True, 1)])
    check("segment of an exact word", segment([12, 12]), [(True, 24)])
    check("segment of two words", segment([24, 24]), [(False, 24), (True, 24)])
    check("segment ending in masked carriers", segment([24, 0]), [(False, 24), (True, 0)])
    check("segment with no llrs", segment([0]), [(True, 0)])

    model = Model()
    check("id", model.axi_read(REG_ID), (0x46455101, OKAY))
    check("write to status", model.axi_write(REG_STATUS, 1, 0xF), SLVERR)
    check("strobed write", model.axi_write(REG_PILOT, 0xFFFFFFFF, 0x4), OKAY)
    check("strobed value", model.axi_read(REG_PILOT), (0x00FF0400, OKAY))
    check("table write with partial strobe", model.axi_write(0x2004, 0x11111111, 0x7), SLVERR)
    check("table read", model.axi_read(0x2000), (0, SLVERR))
    check("unlisted address", model.axi_read(0x0024), (0, SLVERR))
    check("unaligned register read", model.axi_read(0x0005), (0, SLVERR))
    check("unaligned register write", model.axi_write(REG_CTRL | 2, 0, 0xF), SLVERR)
    check("unaligned table write", model.axi_write(0x2007, 0xCCCCCCCC, 0xF), OKAY)
    check("unaligned table word", model.core.tables[0][8:16], [12] * 8)

    check("floor above the variance", llr_scale(100, 384), (9 << 8) | 170)
    check("floor at the variance", llr_scale(384, 384), (9 << 8) | 170)
    check("floor below the variance", llr_scale(384, 383), (9 << 8) | 170)
    check("floor 0 keeps max(v, 1)", llr_scale(0, 0), (17 << 8) | 255)
    check("top floor", llr_scale(5, 262143), 0x080)

    model = Model()
    check("floor reset value", model.axi_read(REG_VAR_FLOOR), (1, OKAY))
    check("floor write", model.axi_write(REG_VAR_FLOOR, 0xFFFFFFFF, 0x5), OKAY)
    check("floor strobed value", model.axi_read(REG_VAR_FLOOR), (0x000300FF, OKAY))
    check("0x0024 stays unmapped", model.axi_read(0x0024), (0, SLVERR))
    settings = model.core.settings()
    state = (4096, 0, 256, 0x9FF)
    _, kept = process_carrier(state, 1000, 0, "data", 2, Settings({**model.regs, REG_CTRL: 0x3}))
    check("noise off keeps the scale under a floor", kept[2:], (256, 0x9FF))
    _, floored = process_carrier(state, 1000, 0, "data", 2, settings)
    check("floor bounds the scale, not the variance", floored[2:], (16624, 0x0AA))
    model.axi_write(REG_CMD, 1, 0xF)
    check("sweep writes INIT_SCALE under a floor", model.core.states[7][3], 0x9FF)

    # two-lane block keeps its plan bit and its upper table words
    model = Model()
    check("two-lane CTRL reset", model.axi_read(REG_CTRL), (0xF, OKAY))
    upper = 0x2000 | (3 << 11) | (256 << 2)
    check("two-lane table word 256", model.axi_write(upper, 0x21, 0xF), OKAY)
    check("two-lane table word 256 lands at carrier 2048", model.core.tables[3][2047:2050],
          [0, 1, 2])

    # one-lane product
    model = Model(HUSSAR_FEQ_2K)
    core = model.core
    check("one-lane id", model.axi_read(REG_ID), (0x46455102, OKAY))
    check("one-lane CTRL reset", model.axi_read(REG_CTRL), (0x7, OKAY))
    check("one-lane PLAN_4096 write", model.axi_write(REG_CTRL, 0xF, 0xF), OKAY)
    check("one-lane PLAN_4096 ignored", model.axi_read(REG_CTRL), (0x7, OKAY))
    check("one-lane plan", core.settings().carriers, 2048)
    check("one-lane store sizes", (len(core.states), [len(table) for table in core.tables]),
          (2048, [2048] * 4))
    last_word = 0x2000 | (2 << 11) | (255 << 2)
    check("one-lane last table word", model.axi_write(last_word, 0xC0000000, 0xF), OKAY)
    check("one-lane last table word lands", core.tables[2][2046:2048], [0, 12])
    for word in (256, 300, 511):
        address = 0x2000 | (2 << 11) | (word << 2)
        check(f"one-lane table word {word} refused", model.axi_write(address, 0x33333333, 0xF),
              SLVERR)
    check("one-lane refused words write nothing", core.tables[2][:2046], [0] * 2046)
    check("one-lane table read", model.axi_read(0x2000 | (256 << 2)), (0, SLVERR))
    model.axi_write(REG_CTRL, 0x0, 0xF)

    # one carrier per beat, carrier k reads code k and state k
    for word in range(256):
        model.axi_write(0x2000 | (1 << 11) | (word << 2), 0xCCCCCCCC, 0xF)
    model.axi_write(0x2000 | (1 << 11), 0xCCCCCC0C, 0xF)
    rotated = (0, 4096, 256, 0x9FF)
    core.states[2] = rotated
    model.select(1, 1)
    model.beat(((1024, 0), (-1024, 0)), 0, sym_start=True)
    check("one-lane beat takes one carrier", (core.count, core.packer.fill), (1, 12))
    model.beat(((1024, 0), (-1024, 0)), 1)
    check("one-lane carrier 1 masked", (core.count, core.packer.fill, len(model.output)),
          (2, 12, 0))
    model.beat(((-1024, 300), (0, 0)), 2)
    check("one-lane two carriers a word", [(word.tags, word.last) for word in model.output],
          [([0, 2], False)])
    settings = core.settings()
    first, _ = process_carrier((4096, 0, 256, 0x9FF), 1024, 0, "data", 12, settings)
    second, _ = process_carrier(rotated, -1024, 300, "data", 12, settings)
    check("one-lane word from carriers 0 and 2", [word.llrs for word in model.output],
          [first + second])
    check("one-lane state 2 rotates", second[:6] == first[:6], False)

    # a half word and its fill position stay through a sweep
    model.axi_write(REG_INIT_VAR, 0x10000, 0xF)
    model.axi_write(REG_INIT_SCALE, llr_scale(0x10000), 0xF)
    model.beat(((30, 0), (0, 0)), 3)
    half = list(core.packer.slots)
    model.axi_write(REG_CMD, 1, 0xF)
    check("one-lane sweep keeps the half word", (core.packer.fill, core.packer.slots), (12, half))
    check("one-lane sweep writes every state", core.states[2047][2:], (0x10000, 0x1FF))
    model.beat(((30, 0), (0, 0)), 4)
    across = [(word.llrs[:12] == [llr for llr, _ in half], word.llrs[0] != word.llrs[12])
              for word in model.output[1:]]
    check("one-lane word across the sweep", across, [(True, True)])
    for index in range(5, 2048):
        model.beat(((0, 0), (0, 0)), index)
    check("one-lane symbol ends at carrier 2047",
          (core.complete, model.output[-1].last, len(model.output)), (True, True, 1024))
    model.beat(((0, 0), (0, 0)), 0)
    check("one-lane beat after the last beat", core.index_errors, 1)

    # REVISION in both products, read-only
    for product in (HUSSAR_FEQ, HUSSAR_FEQ_2K):
        model = Model(product)
        for register, value in ((REG_PILOT, 0x05A30123), (REG_VAR_FLOOR, 0x2468A), (REG_CTRL, 0x5)):
            model.axi_write(register, value, 0xF)
        before = model.copy()
        check(f"{product.name} revision", model.axi_read(REG_REVISION), (0, OKAY))
        for value, strb in ((0xFFFFFFFF, 0xF), (0x00000000, 0xF), (0x000000A5, 0x1)):
            check(f"{product.name} revision write {value:#x}",
                  model.axi_write(REG_REVISION, value, strb), SLVERR)
        check(f"{product.name} revision after writes", model.axi_read(REG_REVISION), (0, OKAY))
        check(f"{product.name} revision writes keep the registers", model.regs, before.regs)
        check(f"{product.name} revision writes keep tables and states",
              (model.core.tables == before.core.tables, model.core.states == before.core.states),
              (True, True))
        for addr in (0x0024, 0x0030, 0x003C, REG_REVISION | 1, REG_REVISION | 2):
            check(f"{product.name} read {addr:#06x}", model.axi_read(addr), (0, SLVERR))
            check(f"{product.name} write {addr:#06x}", model.axi_write(addr, 0xFFFFFFFF, 0xF),
                  SLVERR)
        check(f"{product.name} id beside revision", model.axi_read(REG_ID), (product.ident, OKAY))

    # a flush with no segment open only frees the table of the last symbol
    for product in (HUSSAR_FEQ, HUSSAR_FEQ_2K):
        model = Model(product)
        model.axi_write(REG_CTRL, 0x7, 0xF)
        model.axi_write(REG_FRAME, 0x101, 0xF)
        model.axi_write(0x2800, 0x44444444, 0xF)
        lanes = product.lanes
        for index in range(0, 2048, lanes):
            model.beat(((100, -100), (-100, 100)), index, sym_start=index == 0, header=True)
        words = len(model.output)
        check(f"{product.name} header ended", (model.axi_read(REG_STATUS), model.output[-1].last),
              ((0x51, OKAY), True))
        check(f"{product.name} table of the ended header", model.axi_write(0x2800, 0, 0xF), SLVERR)
        check(f"{product.name} idle flush", model.axi_write(REG_CMD, 2, 0xF), OKAY)
        check(f"{product.name} idle flush clears CUR_VALID", model.axi_read(REG_STATUS),
              (0x01, OKAY))
        check(f"{product.name} idle flush sends no word", len(model.output), words)
        check(f"{product.name} table after the idle flush", model.axi_write(0x2800, 0, 0xF), OKAY)

    for failure in failures:
        print("FAIL", failure)
    print(f"selftest: {len(failures)} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--selftest", action="store_true", help="check the arithmetic")
    args = parser.parse_args()
    if args.selftest:
        sys.exit(selftest())
    parser.print_help()


if __name__ == "__main__":
    main()
