#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

KINV = 39797
KTOF = 2456
CORDIC_STEPS = 12
IMAGE = 32
CUBE = 8

KER_A_RESET = 0x1000
KER_B_RESET = 0x0100
THRESHOLD_RESET = 3

KEPT = 0
DROP_ZERO_LENGTH = 1
DROP_OUTSIDE = 2
CODE_NAMES = {KEPT: "kept", DROP_ZERO_LENGTH: "zero_length", DROP_OUTSIDE: "outside"}


# BIT FIELDS

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError("%d does not fit in %d bits" % (value, bits))
    return value & ((1 << bits) - 1)


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def check(condition, what):
    if not condition:
        raise AssertionError(what)


# EVENT AND TABLE FORMATS

def make_event(crystal_a, crystal_b, tof):
    return (crystal_a & 0x1FF) | (crystal_b & 0x1FF) << 16 | to_field(tof, 16) << 32


def decode_event(word):
    return word & 0x1FF, (word >> 16) & 0x1FF, to_signed(word >> 32, 16)


def make_entry(x, y, z):
    """Coordinates in Q7.3 voxel units."""
    return to_field(x, 10) | to_field(y, 10) << 10 | to_field(z, 10) << 20


def decode_entry(word):
    return tuple(to_signed(word >> (10 * c), 10) for c in range(3))


def entry_from_voxels(x, y, z):
    return make_entry(*(int(round(v * 8)) for v in (x, y, z)))


# LINE OF RESPONSE

def cordic_pass(x, y):
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
        check(0 <= x < (1 << 19) and abs(y) < (1 << 19), "CORDIC state exceeds 19 bits")
    return x


def line_length(d):
    dx, dy, dz = (abs(c) * 64 for c in d)
    r1 = (cordic_pass(dx, dy) * KINV) >> 16
    length = (cordic_pass(r1, dz) * KINV) >> 16
    check(length < (1 << 17), "L exceeds UQ8.9")
    return length


def normalise(length):
    n = 0
    while (length << n) < (1 << 16):
        n += 1
    check(length << n < (1 << 17), "normalisation")
    return n, length << n


def unit_vector(d, length):
    n, ln = normalise(length)
    recip = (1 << 33) // ln
    check((1 << 16) < recip <= (1 << 17), "reciprocal range")
    shift = 13 - n
    check(shift >= 0, "normalisation shift below zero")
    u = tuple((c * recip) >> shift for c in d)
    for c in u:
        check(fits_signed(c, 16), "u exceeds Q1.14")
    return u, n, recip


class Config:
    def __init__(self, ker_a=KER_A_RESET, ker_b=KER_B_RESET, threshold=THRESHOLD_RESET):
        self.ker_a = ker_a
        self.ker_b = ker_b
        self.threshold = threshold

    def words(self):
        return [self.ker_a, self.ker_b, self.threshold]


class Descriptor:
    """The ten coefficients, the cube origin and the threshold."""

    FIELDS = ("C", "Bx", "By", "Bz", "Axx", "Ayy", "Azz", "Axy", "Axz", "Ayz")

    def __init__(self, **values):
        self.__dict__.update(values)

    def coefficients(self):
        return [getattr(self, name) for name in self.FIELDS]

    def beats(self):
        beat0 = (to_field(self.C, 24) | to_field(self.Bx, 24) << 24 | to_field(self.By, 24) << 48
                 | to_field(self.Bz, 24) << 72 | to_field(self.Axx, 24) << 96
                 | to_field(self.x0, 7) << 120 | to_field(self.y0, 7) << 127)
        beat1 = (to_field(self.Ayy, 24) | to_field(self.Azz, 24) << 24 | to_field(self.Axy, 24) << 48
                 | to_field(self.Axz, 24) << 72 | to_field(self.Ayz, 24) << 96
                 | to_field(self.z0, 7) << 120 | (self.threshold & 0xFF) << 127)
        return beat0, beat1

    @classmethod
    def from_beats(cls, beat0, beat1):
        def f(word, lo, bits=24):
            return to_signed(word >> lo, bits)
        return cls(C=f(beat0, 0), Bx=f(beat0, 24), By=f(beat0, 48), Bz=f(beat0, 72), Axx=f(beat0, 96),
                   x0=f(beat0, 120, 7), y0=f(beat0, 127, 7),
                   Ayy=f(beat1, 0), Azz=f(beat1, 24), Axy=f(beat1, 48), Axz=f(beat1, 72), Ayz=f(beat1, 96),
                   z0=f(beat1, 120, 7), threshold=(beat1 >> 127) & 0xFF)

    def quadratic(self, i, j, k):
        return (self.Axx * i * i + self.Ayy * j * j + self.Azz * k * k + self.Axy * i * j
                + self.Axz * i * k + self.Ayz * j * k + self.Bx * i + self.By * j + self.Bz * k + self.C)


def front_end(event, table, config, trace=None):
    """One event through the top: returns (code, descriptor or None)."""
    crystal_a, crystal_b, tof = decode_event(event)
    a = decode_entry(table[crystal_a])
    b = decode_entry(table[crystal_b])
    d = tuple(b[c] - a[c] for c in range(3))
    m = tuple(b[c] + a[c] for c in range(3))
    if trace is not None:
        trace.update(a=a, b=b, d=d, m=m, tof=tof)
    if d == (0, 0, 0):
        return DROP_ZERO_LENGTH, None

    # length and direction
    length = line_length(d)
    u, n, recip = unit_vector(d, length)

    # most-likely point
    s = (tof * KTOF) >> 8
    check(fits_signed(s, 20), "s exceeds Q12.8")
    p = tuple((m[c] << 4) - ((s * u[c]) >> 14) for c in range(3))
    for c in p:
        check(fits_signed(c, 22), "p exceeds Q14.8")

    # cube origin
    centre = tuple((c + 128) >> 8 for c in p)
    origin = ((centre[0] - 4) & ~1, centre[1] - 4, centre[2] - 4)
    if trace is not None:
        trace.update(length=length, n=n, recip=recip, u=u, s=s, p=p, centre=centre, origin=origin)
    if any(o < -7 or o > 31 for o in origin):
        return DROP_OUTSIDE, None
    q = tuple(p[c] - (origin[c] << 8) for c in range(3))
    check(896 <= q[0] < 1408 and all(896 <= c < 1152 for c in q[1:]), "q outside its range")

    # precision matrix
    b_coef = config.ker_b - config.ker_a
    ux, uy, uz = u
    uu = {"xx": (ux * ux) >> 14, "yy": (uy * uy) >> 14, "zz": (uz * uz) >> 14,
          "xy": (ux * uy) >> 14, "xz": (ux * uz) >> 14, "yz": (uy * uz) >> 14}
    pm = {rs: (b_coef * v) >> 14 for rs, v in uu.items()}
    for rr in ("xx", "yy", "zz"):
        pm[rr] += config.ker_a

    # coefficients
    qx, qy, qz = q
    axx, ayy, azz = pm["xx"], pm["yy"], pm["zz"]
    axy, axz, ayz = 2 * pm["xy"], 2 * pm["xz"], 2 * pm["yz"]
    bx = -((2 * axx * qx + axy * qy + axz * qz) >> 8)
    by = -((axy * qx + 2 * ayy * qy + ayz * qz) >> 8)
    bz = -((axz * qx + ayz * qy + 2 * azz * qz) >> 8)
    c_sum = (axx * qx * qx + ayy * qy * qy + azz * qz * qz + axy * qx * qy + axz * qx * qz + ayz * qy * qz)
    check(fits_signed(c_sum, 44), "C sum exceeds 44 bits")
    c0 = c_sum >> 16
    desc = Descriptor(C=c0, Bx=bx, By=by, Bz=bz, Axx=axx, Ayy=ayy, Azz=azz, Axy=axy, Axz=axz, Ayz=ayz,
                      x0=origin[0], y0=origin[1], z0=origin[2], threshold=config.threshold)
    for v in desc.coefficients():
        check(fits_signed(v, 24), "coefficient exceeds Q12.12")
    if trace is not None:
        trace.update(q=q, P=pm, desc=desc)
    return KEPT, desc


# PARTITION

WEIGHTS = [int(math.floor(255 * math.exp(-n / 8) + 0.5)) for n in range(64)]


def weight(quadratic_value):
    n = max(quadratic_value, 0) >> 10
    return WEIGHTS[n] if n < 64 else 0


def row_offsets(desc, part, row):
    j = 2 * (row & 3) + ((part & 1) ^ (desc.y0 & 1))
    k = 2 * (row >> 2) + ((part >> 1) ^ (desc.z0 & 1))
    return j, k


def partition_slots(desc, part):
    """Slots of one partition in order: (row, word, bank, address, inc_lo, inc_hi)."""
    slots = []
    for row in range(16):
        j, k = row_offsets(desc, part, row)
        y, z = desc.y0 + j, desc.z0 + k
        for word in range(4):
            xpair = (desc.x0 >> 1) + word
            incs = []
            for half in range(2):
                i = 2 * word + half
                w = weight(desc.quadratic(i, j, k))
                inside = 0 <= y < IMAGE and 0 <= z < IMAGE and 0 <= xpair < IMAGE // 2
                incs.append(w if inside and w > 0 and w >= desc.threshold else 0)
            if 0 <= y < IMAGE and 0 <= z < IMAGE and 0 <= xpair < IMAGE // 2:
                address = (z >> 1) << 6 | (y >> 1) << 2 | (xpair >> 2)
            else:
                address = None
            slots.append((row, word, xpair & 3, address, incs[0], incs[1]))
    return slots


class Image:
    def __init__(self):
        self.counts = [0] * (IMAGE ** 3)

    @staticmethod
    def index(x, y, z):
        return (z * IMAGE + y) * IMAGE + x

    def add_voxel(self, x, y, z, inc):
        k = self.index(x, y, z)
        self.counts[k] = min(self.counts[k] + inc, 0xFFFF)

    def add(self, desc):
        for part in range(4):
            for row, word, bank, address, inc_lo, inc_hi in partition_slots(desc, part):
                if address is None:
                    continue
                j, k = row_offsets(desc, part, row)
                x = desc.x0 + 2 * word
                self.add_voxel(x, desc.y0 + j, desc.z0 + k, inc_lo)
                self.add_voxel(x + 1, desc.y0 + j, desc.z0 + k, inc_hi)

    def drain(self):
        """The 8192 beats of a drain in raster order."""
        beats = []
        for z in range(IMAGE):
            for y in range(IMAGE):
                for b in range(IMAGE // 4):
                    beat = 0
                    for v in range(4):
                        beat |= self.counts[self.index(4 * b + v, y, z)] << (16 * v)
                    beats.append(beat)
        return beats

    def part_drain(self, part):
        """One partition's 2048 beats, in the order it sends them."""
        full = self.drain()
        return [full[(z * IMAGE + y) * 8 + b] for z in range(part >> 1, IMAGE, 2)
                for y in range(part & 1, IMAGE, 2) for b in range(8)]


# STIMULUS

def ring_of_crystals(rng, count, radius=22.0, centre=15.5):
    entries = []
    for _ in range(count):
        phi = rng.uniform(0, 2 * math.pi)
        entries.append(entry_from_voxels(centre + radius * math.cos(phi), centre + radius * math.sin(phi),
                                         rng.uniform(-1.0, 32.0)))
    return entries


def tof_for_shift(shift_voxels):
    return max(-32768, min(32767, int(round(shift_voxels / 0.0374741))))


def random_events(rng, crystals, count, spread=10.0, keep_only=None, table=None, config=None):
    events = []
    while len(events) < count:
        a, b = rng.sample(crystals, 2)
        event = make_event(a, b, tof_for_shift(rng.uniform(-spread, spread)))
        if keep_only is not None and front_end(event, table, config)[0] != keep_only:
            continue
        events.append(event)
    return events


def hex_digits(bits):
    return (bits + 3) // 4


def write_lines(path, header, lines):
    with open(path, "w") as f:
        for h in header:
            f.write("// %s\n" % h)
        for line in lines:
            f.write(line + "\n")


def write_vectors(out, table, config, events):
    """Plain vector files for comparing a datapath descriptor by descriptor."""
    os.makedirs(out, exist_ok=True)
    note = "generated by model/lmr_model.py, do not edit"
    image = Image()
    expect = []
    beats = []
    for event in events:
        code, desc = front_end(event, table, config)
        if desc is None:
            expect.append("drop %s" % CODE_NAMES[code])
            continue
        beat0, beat1 = desc.beats()
        expect.append("%034x %034x" % (beat0, beat1))
        beats.append("%034x" % beat0)
        beats.append("%034x" % beat1)
        image.add(desc)
    write_lines(os.path.join(out, "config.hex"), [note, "KER_A KER_B THRESHOLD"],
                ["%04x" % w for w in config.words()])
    write_lines(os.path.join(out, "table.hex"), [note, "crystal table from entry 0"],
                ["%08x" % w for w in table])
    write_lines(os.path.join(out, "events.hex"), [note, "one event per line"],
                ["%016x" % e for e in events])
    write_lines(os.path.join(out, "expect.txt"), [note, "per event: beat 0 and beat 1 of the descriptor, or the drop"],
                expect)
    write_lines(os.path.join(out, "descriptors.hex"), [note, "beat 0 then beat 1 of each kept event"], beats)
    write_lines(os.path.join(out, "image.hex"), [note, "the 8192 drain beats after all events"],
                ["%016x" % b for b in image.drain()])


# BENCH CASES
#
# Each case directory holds setup.hex, table.hex and events.hex for the testbench.
# An events.hex record is {set[3:0], code[3:0], beat1[135:0], beat0[135:0], event[63:0]}.
# setup.hex: events, crystals, sets, rewrite index, rewrite entry, then KER_A, KER_B, THRESHOLD per set
# from word 8 on.

class Case:
    def __init__(self, name, table):
        self.name = name
        self.table = list(table)
        self.sets = []
        self.records = []
        self.rewrite = (0x1FF, 0)

    def add_set(self, config, events, table=None):
        set_index = len(self.sets)
        self.sets.append(config)
        for event in events:
            code, desc = front_end(event, table or self.table, config)
            beat0, beat1 = desc.beats() if desc else (0, 0)
            self.records.append((set_index, code, beat1, beat0, event))
        return set_index

    def write(self, out, command):
        folder = os.path.join(out, self.name)
        os.makedirs(folder, exist_ok=True)
        note = "generated by %s, do not edit" % command
        setup = [len(self.records), len(self.table), len(self.sets), self.rewrite[0], self.rewrite[1], 0, 0, 0]
        for config in self.sets:
            setup += config.words()
        write_lines(os.path.join(folder, "setup.hex"), [note], ["%08x" % w for w in setup])
        write_lines(os.path.join(folder, "table.hex"), [note], ["%08x" % w for w in self.table])
        lines = []
        for set_index, code, beat1, beat0, event in self.records:
            word = set_index << 340 | code << 336 | beat1 << 200 | beat0 << 64 | event
            lines.append("%086x" % word)
        write_lines(os.path.join(folder, "events.hex"),
                    [note, "set code beat1 beat0 event, packed into 344 bits"], lines)


def kept_events(rng, table, crystals, config, count, spread=10.0):
    return random_events(rng, crystals, count, spread, keep_only=KEPT, table=table, config=config)


def workload_case(seed):
    rng = random.Random(seed)
    table = ring_of_crystals(rng, 24)
    case = Case("workload", table)
    config = Config()
    case.add_set(config, kept_events(rng, table, range(24), config, 2600))
    return case


def collisions_case():
    # crystals in pairs along z, with the midpoint on a voxel centre
    centres = [(12, 12, 12), (12, 18, 18), (12, 16, 18), (12, 14, 18), (21, 9, 8), (21, 15, 14), (21, 13, 14),
               (6, 24, 10), (7, 24, 10)]
    table = []
    for cx, cy, cz in centres:
        table.append(entry_from_voxels(cx, cy, cz - 20))
        table.append(entry_from_voxels(cx, cy, cz + 20))
    case = Case("collisions", table)
    wide = Config(ker_a=0x0400, ker_b=0x0100, threshold=1)
    pair = lambda c: make_event(2 * c, 2 * c + 1, 0)
    events = []

    # Rows run with k slowest, so an origin step of (0, dy, dz) puts the last rows of one event and the first
    # rows of the next 16 - 2 dz - dy / 2 row times apart: (0, 6, 6) one, (0, 4, 6) two, (0, 2, 6) three.
    for first, second in ((0, 0), (0, 1), (1, 0), (0, 2), (2, 0), (0, 3), (4, 5), (5, 4), (4, 6), (6, 4), (4, 4)):
        for _ in range(3):
            events += [pair(first), pair(second)]
    for _ in range(8):
        events += [pair(0), pair(1), pair(0), pair(2), pair(0), pair(3)]

    # Three rows apart again, until the words met from the oldest write in flight hold counts above 0x4000.
    for _ in range(150):
        events += [pair(0), pair(3)]
    case.add_set(wide, events)

    # saturation: the point on a voxel centre under a tight kernel, then the voxel beside it
    tight = Config(ker_a=0x4000, ker_b=0x4000, threshold=1)
    case.add_set(tight, [pair(7)] * 262 + [pair(8)] * 262)

    # With KER_B at zero, a line just off the y axis has |u_y| above one by a few LSB, which makes Ayy
    # slightly negative. Such events alternate with x lines, whose Ayy is KER_A.
    base = len(case.table)
    case.table += [make_entry(124, 92, 120), make_entry(124, 161, 121), make_entry(92, 130, 96),
                   make_entry(156, 130, 96)]
    line = Config(ker_a=0x1000, ker_b=0x0000, threshold=1)
    events = []
    for n in range(24):
        events += [make_event(base, base + 1, 40 * n - 480), make_event(base + 2, base + 3, 480 - 40 * n)]
    case.add_set(line, events)
    return case


def credits_case(seed):
    rng = random.Random(seed)
    table = ring_of_crystals(rng, 12)
    case = Case("credits", table)
    config = Config(ker_a=0x0800, ker_b=0x0100, threshold=2)
    case.add_set(config, kept_events(rng, table, range(12), config, 1900))
    return case


def resets_case(seed):
    rng = random.Random(seed)
    table = ring_of_crystals(rng, 8)
    case = Case("resets", table)
    config = Config()
    case.add_set(config, kept_events(rng, table, range(8), config, 1200))
    return case


def bist_case(seed):
    rng = random.Random(seed)
    table = ring_of_crystals(rng, 8)
    case = Case("bist", table)
    config = Config()
    case.add_set(config, kept_events(rng, table, range(8), config, 900))
    return case


def table_case(seed):
    rng = random.Random(seed)
    table = ring_of_crystals(rng, 10)

    # axis-aligned pairs, a duplicate crystal and corner crystals
    specials = [(15.5, 15.5, -2.0), (15.5, 15.5, 33.0), (-3.0, 15.5, 15.5), (34.0, 15.5, 15.5),
                (15.5, -3.0, 15.5), (15.5, 34.0, 15.5), (-3.0, -3.0, 15.5), (34.0, 34.0, 15.5),
                (34.0, -3.0, 0.0), (-3.0, 34.0, 0.0), (1.0, 1.0, 1.0), (1.0, 1.0, 1.0),
                (30.0, 2.0, 30.0), (30.0, 2.0, 30.0), (0.0, 0.0, -20.0), (0.0, 0.0, 50.0)]
    base = len(table)
    table += [entry_from_voxels(*v) for v in specials]
    crystals = list(range(base + len(specials)))
    case = Case("table", table)
    config = Config(ker_a=0x0c00, ker_b=0x0200, threshold=3)

    events = []
    for _ in range(10):
        for a, b in ((0, 1), (1, 0), (2, 3), (3, 2), (4, 5), (5, 4), (6, 7), (8, 9)):
            events.append(make_event(base + a, base + b, tof_for_shift(rng.uniform(-14, 14))))
    for _ in range(8):
        events.append(make_event(base + 10, base + 11, rng.randrange(-400, 400)))
        events.append(make_event(base + 12, base + 13, 0))
        events.append(make_event(base + 3, base + 3, 0))
    for tof in (-32768, 32767, -1200, 1200):
        events.append(make_event(base + 0, base + 1, tof))
    for _ in range(16):
        events.append(make_event(base + 14, base + 15, tof_for_shift(rng.uniform(-28, 28))))
    events += random_events(rng, crystals[:base], 40, spread=16)
    rng.shuffle(events)

    # the rewritten entry is used as crystal A and as crystal B around the write
    rewritten = 0
    partner = 1
    middle = []
    for n in range(160):
        a, b = (rewritten, partner + n % 9) if n % 2 else (partner + n % 9, rewritten)
        middle.append(make_event(a, b, tof_for_shift(rng.uniform(-8, 8))))
    events += middle
    events += random_events(rng, crystals[:base], 30, spread=16)

    new_table = list(table)
    old = decode_entry(table[rewritten])
    new_table[rewritten] = make_entry(248 - old[0], 248 - old[1], old[2])
    case.rewrite = (rewritten, new_table[rewritten])
    case.add_set(config, events)
    case.add_set(config, events, table=new_table)
    return case


def kernel_case(seed):
    rng = random.Random(seed)
    table = ring_of_crystals(rng, 12)
    case = Case("kernel", table)
    configs = [Config(ker_a=0x0c00, ker_b=0x0200, threshold=3), Config(ker_a=0x2e36, ker_b=0x0200, threshold=3),
               Config(ker_a=0x0c00, ker_b=0x0310, threshold=3)]

    # Every event must change the image under either write, so that the switch point shows.
    events = []
    while len(events) < 160:
        event = kept_events(rng, table, range(12), configs[0], 1)[0]
        images = []
        for config in configs:
            image = Image()
            image.add(front_end(event, table, config)[1])
            images.append(image.counts)
        if any(images[0]) and images[1] != images[0] and images[2] != images[0]:
            events.append(event)

    # the same events before the writes, after a write of KER_A and after a write of KER_B
    for config in configs:
        case.add_set(config, events)
    return case


def write_cases(out):
    command = "python3 model/lmr_model.py cases --out %s" % out
    for case in (workload_case(11), collisions_case(), credits_case(12), resets_case(13), bist_case(14),
                 table_case(15), kernel_case(16)):
        case.write(out, command)
        codes = [r[1] for r in case.records]
        print("%-10s %5d records, %d sets, %d crystals, %d zero-length, %d outside" % (
            case.name, len(case.records), len(case.sets), len(case.table), codes.count(DROP_ZERO_LENGTH),
            codes.count(DROP_OUTSIDE)))


# SELF-CHECK

def float_reference(event, table, config):
    crystal_a, crystal_b, tof = decode_event(event)
    a = [v / 8 for v in decode_entry(table[crystal_a])]
    b = [v / 8 for v in decode_entry(table[crystal_b])]
    d = [b[c] - a[c] for c in range(3)]
    length = math.sqrt(sum(v * v for v in d))
    u = [v / length for v in d]
    s = tof * 0.0374741
    p = [(a[c] + b[c]) / 2 - s * u[c] for c in range(3)]
    return length, u, p


def float_quadratic(desc, trace, i, j, k):
    """(v - q)^T P (v - q) with the model's own P and q, in Q.12 units."""
    pm = trace["P"]
    q = [c / 256 for c in trace["q"]]
    v = [i - q[0], j - q[1], k - q[2]]
    mat = [[pm["xx"], pm["xy"], pm["xz"]], [pm["xy"], pm["yy"], pm["yz"]], [pm["xz"], pm["yz"], pm["zz"]]]
    return sum(v[r] * mat[r][c] * v[c] for r in range(3) for c in range(3))


def selftest():
    failures = []

    def expect(condition, what):
        if not condition:
            failures.append(what)

    # hand-worked values
    expect(cordic_pass(512, 0) == 847, "CORDIC pass(512, 0) = 847")
    expect((847 * KINV) >> 16 == 514, "gain correction of 847 gives 514")
    expect(line_length((8, 0, 0)) == 517, "one voxel along x has L = 517")
    expect(normalise(514) == (7, 65792), "514 normalises with n = 7")
    expect((1 << 33) // 65792 == 130561, "reciprocal of 65792")
    expect((8 * 130561) >> 6 == 16320, "u_x for d = (8, 0, 0) and L = 514")
    expect(WEIGHTS[0] == 255 and WEIGHTS[8] == 94 and WEIGHTS[16] == 35, "weights at n = 0, 8, 16")
    expect(WEIGHTS[49] == 1 and WEIGHTS[50] == 0, "last non-zero weight at n = 49")
    expect(weight(-5) == 255 and weight(64 << 10) == 0 and weight((64 << 10) - 1) == WEIGHTS[63], "weight ends")
    expect(make_event(3, 5, -2) == 0x0000FFFE00050003, "event packing")
    expect(decode_entry(make_entry(-512, 511, -1)) == (-512, 511, -1), "entry round trip")
    expect((-3 - 4) & ~1 == -8 and (5 - 4) & ~1 == 0, "even x origin")
    expect(KTOF == round(0.0374741 * 65536) and KINV == round(65536 / 1.646760), "constants")

    # a line along z through (12, 12, 12) with no time difference
    table = [entry_from_voxels(12, 12, -8), entry_from_voxels(12, 12, 32)]
    trace = {}
    code, desc = front_end(make_event(0, 1, 0), table, Config(), trace)
    expect(code == KEPT and trace["d"] == (0, 0, 320) and trace["u"][0] == 0 and trace["u"][1] == 0,
           "line along z: d and u")
    expect(abs(trace["u"][2] - 16384) <= 4, "line along z: u_z within 4 LSB of 1.0 (%d)" % trace["u"][2])
    expect(trace["p"] == (12 << 8, 12 << 8, 12 << 8) and (desc.x0, desc.y0, desc.z0) == (8, 8, 8),
           "line along z: point and origin")
    expect(trace["q"] == (1024, 1024, 1024), "line along z: q")
    expect(desc.Axx == 0x1000 and desc.Ayy == 0x1000 and abs(desc.Azz - 0x0100) <= 1 and desc.Axy == 0,
           "line along z: precision")
    expect(desc.Bx == -(2 * 0x1000 * 1024 >> 8) and desc.C == (2 * 0x1000 * 1024 * 1024 + desc.Azz * 1024 * 1024) >> 16,
           "line along z: B and C")
    expect(desc.quadratic(4, 4, 4) == 0 and weight(desc.quadratic(4, 4, 4)) == 255, "line along z: peak at centre")
    beat0, beat1 = desc.beats()
    back = Descriptor.from_beats(beat0, beat1)
    expect(back.coefficients() == desc.coefficients() and (back.x0, back.y0, back.z0) == (8, 8, 8)
           and back.threshold == 3, "descriptor beats round trip")
    expect(front_end(make_event(0, 0, 0), table, Config())[0] == DROP_ZERO_LENGTH, "zero-length drop")
    expect(front_end(make_event(0, 1, 32767), table, Config())[0] == DROP_OUTSIDE, "outside drop")

    # partition rows and banks for the cube at (8, 8, 8)
    slots = partition_slots(desc, 3)
    expect(row_offsets(desc, 3, 0) == (1, 1) and row_offsets(desc, 3, 15) == (7, 7), "rows of partition 3")
    expect([s[2] for s in slots[:4]] == [0, 1, 2, 3], "four banks per row")
    expect(slots[0][3] == (4 << 6 | 4 << 2 | 1), "address of row 0 word 0 in partition 3")

    # float reference over random lines
    rng = random.Random(1)
    configs = [Config(), Config(0x0400, 0x0100, 1), Config(0xFFFF, 0x0010, 0), Config(0x0010, 0xFFFF, 255)]
    worst = {"length": 0.0, "unit": 0, "point": 0.0, "q": 0.0, "weight": 0}
    count = 0
    while count < 3000:
        table = [make_entry(*(rng.randrange(-512, 512) for _ in range(3))) for _ in range(2)]
        if rng.random() < 0.5:
            table = ring_of_crystals(rng, 2)
        event = make_event(0, 1, rng.randrange(-600, 600))
        config = configs[count % len(configs)]
        trace = {}
        code, desc = front_end(event, table, config, trace)
        if code != KEPT:
            continue
        count += 1
        length, u, p = float_reference(event, table, config)
        worst["length"] = max(worst["length"], abs(trace["length"] / 512 - length) / length)
        ulen = math.sqrt(sum(c * c for c in trace["u"]))
        worst["unit"] = max(worst["unit"], abs(ulen - 16384))
        worst["point"] = max(worst["point"], max(abs(trace["p"][c] / 256 - p[c]) for c in range(3)))
        for i, j, k in ((0, 0, 0), (7, 7, 7), (4, 4, 4), (rng.randrange(8), rng.randrange(8), rng.randrange(8))):
            qi = desc.quadratic(i, j, k)
            qf = float_quadratic(desc, trace, i, j, k)
            worst["q"] = max(worst["q"], abs(qi - qf))
            if 0 <= qf < (60 << 10):
                ideal = 255 * math.exp(-qf / 4096 / 2)
                worst["weight"] = max(worst["weight"], (abs(weight(qi) - ideal) - 0.5) / ideal)
    expect(worst["length"] < 0.004, "L within 0.4%% of |d| (%.5f)" % worst["length"])
    expect(worst["unit"] <= 64, "|u| within 64 LSB of 1.0 for any line (%d)" % worst["unit"])
    expect(worst["point"] < 0.05, "p within 0.05 voxel of the float point (%.4f)" % worst["point"])
    expect(worst["q"] <= 64, "Q within 64 LSB of the float form with the same P and q (%.1f)" % worst["q"])
    expect(worst["weight"] < 0.14, "weight within 14%% plus half an LSB of 255 exp(-Q/2) (%.3f)" % worst["weight"])

    # long lines only: the unit vector to a few LSB
    rng = random.Random(2)
    long_worst = 0
    for _ in range(2000):
        table = ring_of_crystals(rng, 2)
        trace = {}
        if front_end(make_event(0, 1, 0), table, Config(), trace)[0] == KEPT and trace["length"] > 16 * 512:
            long_worst = max(long_worst, abs(math.sqrt(sum(c * c for c in trace["u"])) - 16384))
    expect(long_worst <= 8, "|u| within 8 LSB of 1.0 for lines over 16 voxels (%d)" % long_worst)

    # the image is the saturated sum whatever the order
    rng = random.Random(3)
    table = ring_of_crystals(rng, 6)
    events = kept_events(rng, table, range(6), Config(0x0400, 0x0100, 1), 40)
    descs = [front_end(e, table, Config(0x0400, 0x0100, 1))[1] for e in events]
    forward, backward = Image(), Image()
    for d in descs:
        forward.add(d)
    for d in reversed(descs):
        backward.add(d)
    expect(forward.counts == backward.counts, "image independent of event order")
    expect(sorted(forward.part_drain(0) + forward.part_drain(1) + forward.part_drain(2) + forward.part_drain(3))
           == sorted(forward.drain()), "partition streams cover the drain")

    print("worst: L %.5f, |u| %d LSB (%d for long lines), p %.4f voxel, Q %.1f LSB, weight %.3f" % (
        worst["length"], worst["unit"], long_worst, worst["point"], worst["q"], worst["weight"]))
    for f in failures:
        print("FAIL " + f)
    print("selftest %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="LMR preview engine reference model")
    sub = parser.add_subparsers(dest="command", required=True)
    vec = sub.add_parser("vectors", help="random events with their descriptors and the image")
    vec.add_argument("--seed", type=int, default=1)
    vec.add_argument("--events", type=int, default=100)
    vec.add_argument("--crystals", type=int, default=32)
    vec.add_argument("--ker-a", type=lambda v: int(v, 0), default=KER_A_RESET)
    vec.add_argument("--ker-b", type=lambda v: int(v, 0), default=KER_B_RESET)
    vec.add_argument("--threshold", type=lambda v: int(v, 0), default=THRESHOLD_RESET)
    vec.add_argument("--out", required=True)
    cases = sub.add_parser("cases", help="the testbench's cases")
    cases.add_argument("--out", default="tests/cases")
    sub.add_parser("selftest", help="compare the model with floating point and hand-worked values")
    args = parser.parse_args()

    if args.command == "vectors":
        rng = random.Random(args.seed)
        table = ring_of_crystals(rng, args.crystals)
        table[1] = table[0]
        config = Config(args.ker_a, args.ker_b, args.threshold)
        events = random_events(rng, range(args.crystals), args.events, spread=14)
        events[0] = make_event(0, 1, 0)
        write_vectors(args.out, table, config, events)
        return 0
    if args.command == "cases":
        write_cases(args.out)
        return 0
    return selftest()


if __name__ == "__main__":
    sys.exit(main())
