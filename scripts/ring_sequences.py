#!/usr/bin/env python3
import argparse
import math
import sys

# RING AND REGISTERS
# Figures from the LMR interface specification, Ring.
STATIONS = 5               # top (hop 0), then u_part0 to u_part3
RING_DELAY = 6             # a byte leaves ring_out six cycles after it entered
FRAME_GAP = 2              # idle bytes after each frame
WRITE_SETTLE = 24          # a read this long after a write returns its effect
TOP_ID = 0x4C4D5201
PART_ID = 0x4C4D5210

ID = 0x00
COMMAND = 0x02
STATUS = 0x03
TABLE_ADDR = 0x08
TABLE_DATA = 0x09

DRAIN = 0x1
BIST = 0x2
TABLE_VALID = 0x4

DRAIN_BUSY = 0x01
BIST_BUSY = 0x02
BIST_DONE = 0x04
TOP_PASS = 0x38            # PASS_FIFO0, PASS_FIFO1, PASS_TABLE
PART_PASS = 0x78           # PASS_BANK, one per bank
TABLE_VALID_BIT = 0x40

# TIMING
# A reset is held for four ring_clk cycles, twice the longest minimum (two
# cycles of its own clock). The wait after it covers the partitions' clear
# pass of 1024 clk cycles and the status copy into the ring, with margin.
RING_NS = 40
CLK_NS = 10
RESET_CYCLES = 4
CLEAR_WAIT = 400
SHIFT_CYCLES = 640         # one load of the longest chain (613 flops) and more
BIST_LIMIT_CLK = 50000     # the specification's limit for one march on all 19 macros
BIST_POLLS = 250
DRAIN_POLLS = 400

# Crystals on two rings of eight around the image axis, 15 voxels out, at
# z = 8 and z = 23, as Q7.3 voxel coordinates.
TABLE_ENTRIES = 16


def crystal_entry(index):
    angle = 2.0 * math.pi * (index % 8) / 8.0
    x = 15.5 + 15.0 * math.cos(angle)
    y = 15.5 + 15.0 * math.sin(angle)
    z = 8.0 if index < 8 else 23.0
    fields = [int(math.floor(value * 8.0 + 0.5)) & 0x3FF for value in (x, y, z)]
    return fields[0] | fields[1] << 10 | fields[2] << 20


def data_bytes(value):
    return [value >> (8 * b) & 0xFF for b in range(4)]


class Cycle:
    def __init__(self, ring_in, ring_out, comment, framed):
        self.ring_in = ring_in
        self.ring_out = ring_out     # None for don't care
        self.comments = [comment] if comment else []
        self.framed = framed         # a byte of a frame sent
        self.marked = False
        self.step = None


class Sequence:
    def __init__(self, name, title):
        self.name = name
        self.title = title
        self.items = []
        self.cycles = []
        self.delay = [0] * RING_DELAY
        self.ring_quiet = False      # ring reset, or scan has scrambled the ring
        self.in_loop = False
        self.pending_comments = []

    # CYCLES
    # The ring is a six-cycle delay line from ring_in to ring_out, on which a
    # frame's header loses five hops and a read's data bytes take the value of
    # the addressed register. Idle bytes pass as idle.
    def cycle(self, ring_in=0, returned=0, comment=None, framed=False):
        if self.ring_quiet:
            if ring_in != 0 or framed:
                raise ValueError(f"{self.name}: a byte sent while the ring is in reset or scrambled")
            out = None
        else:
            out = self.delay.pop(0)
            self.delay.append(returned)
        item = Cycle(ring_in, out, comment, framed)
        self.items.append(item)
        self.cycles.append(item)
        position = len(self.cycles) - 1
        for when, text in list(self.pending_comments):
            if when == position:
                item.comments.append(text)
                self.pending_comments.remove((when, text))
        return position

    def idle(self, count):
        for _ in range(count):
            self.cycle()

    def frame(self, hop, address, write, data=0, answer=None, broadcast=False, comment=None):
        header = 0x80 | (0x40 if write else 0) | (0x20 if broadcast else 0) | hop
        returned_header = (header & 0xE0) | ((hop - STATIONS) & 0x1F)
        if write or broadcast or hop >= STATIONS:
            answer = data_bytes(data)
        elif isinstance(answer, int):
            answer = data_bytes(answer)
        sent = [header, address] + data_bytes(data)
        back = [returned_header, address] + answer
        first = len(self.cycles)
        if comment:
            self.pending_comments.append((first + RING_DELAY, f"{comment} back"))
        for index, byte in enumerate(sent):
            self.cycle(byte, back[index], comment if index == 0 else None, framed=True)
        self.idle(FRAME_GAP)
        return first

    def read(self, hop, address, answer, comment=None):
        return self.frame(hop, address, False, answer=answer, comment=comment)

    def write(self, hop, address, data, comment=None):
        return self.frame(hop, address, True, data=data, comment=comment)

    def broadcast_write(self, address, data, comment=None):
        return self.frame(0, address, True, data=data, broadcast=True, comment=comment)

    def returned(self, first, byte):
        return self.cycles[first + byte + RING_DELAY]

    def flush(self):
        self.idle(RING_DELAY - FRAME_GAP)

    # CONTROL
    def pin(self, name, level):
        self.items.append(("pin", name, level))
        if name == "ring_rst_n" and level == 0:
            self.ring_quiet = True
            self.delay = [0] * RING_DELAY

    def ring_started(self):
        self.ring_quiet = False

    def clocks(self, mode):
        self.items.append(("clocks", mode))

    def comment(self, text):
        self.items.append(("comment", text))

    def begin_loop(self, limit):
        if self.in_loop:
            raise ValueError(f"{self.name}: nested loop")
        if any(byte != 0 for byte in self.delay):
            raise ValueError(f"{self.name}: loop opened with frames in flight")
        self.in_loop = True
        self.items.append(("loop", limit))

    def until(self, conditions):
        if not self.in_loop:
            raise ValueError(f"{self.name}: until without loop")
        if any(byte != 0 for byte in self.delay):
            raise ValueError(f"{self.name}: loop body ends with frames in flight")
        for cycle, _, _ in conditions:
            cycle.marked = True
        self.items.append(("until", conditions))
        self.in_loop = False

    # COMMON STEPS
    def reset(self, comment):
        self.comment(comment)
        self.pin("rst_n", 0)
        self.pin("ring_rst_n", 0)
        self.idle(RESET_CYCLES)
        self.pin("rst_n", 1)
        self.pin("ring_rst_n", 1)
        self.ring_started()
        self.idle(CLEAR_WAIT)

    def power_up(self):
        self.clocks("func")
        self.pin("scan_mode", 0)
        self.pin("scan_en", 0)
        self.pin("evt_valid", 0)
        self.pin("drn_ready", 1)
        self.reset("both resets, then the clear pass")

    def read_ids(self):
        self.comment("identity of every station")
        for hop in range(STATIONS):
            identity = TOP_ID if hop == 0 else PART_ID + hop - 1
            self.read(hop, ID, identity, comment=f"ID, hop {hop}")
        self.flush()

    def read_status(self, expected, comment):
        self.comment(comment)
        for hop in range(STATIONS):
            self.read(hop, STATUS, expected[hop], comment=f"STATUS, hop {hop}")
        self.flush()

    # OUTPUT
    # Runs of equal idle cycles become one repeat line. A cycle that a loop's
    # exit condition names keeps a line of its own.
    def lines(self):
        groups = []
        for item in self.items:
            if isinstance(item, Cycle) and groups and isinstance(groups[-1], list):
                last = groups[-1][0]
                plain = [not cycle.comments and not cycle.marked and not cycle.framed for cycle in (last, item)]
                if all(plain) and (last.ring_in, last.ring_out) == (item.ring_in, item.ring_out):
                    groups[-1].append(item)
                    continue
            groups.append([item] if isinstance(item, Cycle) else item)

        lines = []
        step = 0
        for group in groups:
            if isinstance(group, tuple) and group[0] == "comment":
                lines.append(f"# {group[1]}")
                continue
            step += 1
            if isinstance(group, list):
                for cycle in group:
                    cycle.step = step
                cycle = group[0]
                out = "--" if cycle.ring_out is None else f"{cycle.ring_out:02X}"
                if len(group) == 1:
                    text = f"cycle {cycle.ring_in:02X} {out}"
                else:
                    text = f"repeat {len(group)} {cycle.ring_in:02X} {out}"
                if cycle.comments:
                    text += f"  # {'; '.join(cycle.comments)}"
            elif group[0] == "until":
                text = "until " + " ".join(f"{cycle.step}&{mask:02X}={value:02X}" for cycle, mask, value in group[1])
            else:
                text = " ".join(str(field) for field in group)
            lines.append(f"{step:5d} {text}")
        return lines

    def longest(self):
        total = 0
        body = 0
        limit = None
        for item in self.items:
            if isinstance(item, Cycle):
                if limit is None:
                    total += 1
                else:
                    body += 1
            elif item[0] == "loop":
                limit = item[1]
                body = 0
            elif item[0] == "until":
                total += limit * body
                limit = None
        return total

    def text(self):
        longest = self.longest()
        lines = [f"sequence {self.name}", f"# {self.title}",
                 f"# at most {longest} ring_clk cycles ({longest * RING_NS / 1000:.1f} us)"]
        lines += self.lines()
        lines.append(f"end {self.name}")
        return "\n".join(lines) + "\n"


# SEQUENCES
def bist_sequence():
    sequence = Sequence("bist", "memory BIST on all 19 macros from one broadcast, then every station's pass bits")
    sequence.power_up()
    sequence.read_ids()

    sequence.comment("start the march at every station")
    sequence.broadcast_write(COMMAND, BIST, comment="COMMAND.BIST, broadcast")
    sequence.idle(WRITE_SETTLE + 8)

    # While a station runs, STATUS bits 7:0 change. The upper bytes stay zero,
    # since no event is queued and no partition is held in reset.
    sequence.comment("poll STATUS at every station until BIST_DONE is set and BIST_BUSY is clear")
    sequence.begin_loop(BIST_POLLS)
    firsts = [sequence.read(hop, STATUS, [None, 0, 0, 0], comment=f"STATUS, hop {hop}") for hop in range(STATIONS)]
    sequence.flush()
    sequence.until([(sequence.returned(first, 2), BIST_BUSY | BIST_DONE, BIST_DONE) for first in firsts])

    sequence.read_status([BIST_DONE | TOP_PASS] + [BIST_DONE | PART_PASS] * 4,
                         "pass bits: FIFO0, FIFO1 and TABLE at the top, four banks at each partition")
    return sequence


def scan_sequence():
    sequence = Sequence("scan", "entry into scan shift and return to function")
    sequence.power_up()
    sequence.read_ids()

    # The ring is idle here, so no frame is in flight and no write waits for
    # the core. Both resets go low before the clocks change, so that no flop
    # or macro sees the change of clocks as a function cycle.
    sequence.comment("entry: resets low, shift clocks, scan_mode high, resets high, then shift")
    sequence.pin("rst_n", 0)
    sequence.pin("ring_rst_n", 0)
    sequence.idle(RESET_CYCLES)
    sequence.clocks("shift")
    sequence.pin("scan_mode", 1)
    sequence.idle(2)
    sequence.pin("rst_n", 1)
    sequence.pin("ring_rst_n", 1)
    sequence.idle(2)
    sequence.pin("scan_en", 1)
    sequence.idle(SHIFT_CYCLES)
    sequence.pin("scan_en", 0)
    sequence.idle(2)

    # Shift leaves every flop with pattern data, and the macros may have been
    # written, so function starts again from a reset of both domains. In scan
    # mode the reset ports reach the flops directly, so they clear at once.
    sequence.comment("return: resets low, scan_mode low, function clocks, resets high after the minimum")
    sequence.pin("rst_n", 0)
    sequence.pin("ring_rst_n", 0)
    sequence.idle(2)
    sequence.pin("scan_mode", 0)
    sequence.idle(2)
    sequence.clocks("func")
    sequence.idle(RESET_CYCLES)
    sequence.pin("rst_n", 1)
    sequence.pin("ring_rst_n", 1)
    sequence.ring_started()
    sequence.idle(CLEAR_WAIT)
    sequence.read_ids()
    sequence.read_status([0] * STATIONS, "every station at its reset state")
    return sequence


def table_sequence():
    sequence = Sequence("table", f"crystal table load of {TABLE_ENTRIES} entries, then TABLE_VALID")
    sequence.power_up()
    sequence.read_ids()

    sequence.comment(f"entries 0 to {TABLE_ENTRIES - 1} from TABLE_ADDR 0")
    sequence.write(0, TABLE_ADDR, 0, comment="TABLE_ADDR")
    for index in range(TABLE_ENTRIES):
        sequence.write(0, TABLE_DATA, crystal_entry(index), comment=f"TABLE_DATA, entry {index}")
    sequence.idle(WRITE_SETTLE - FRAME_GAP)

    sequence.comment("TABLE_ADDR has moved on by one for each entry")
    sequence.read(0, TABLE_ADDR, TABLE_ENTRIES % 512, comment="TABLE_ADDR")
    sequence.flush()

    sequence.comment("mark the table valid")
    sequence.write(0, COMMAND, TABLE_VALID, comment="COMMAND.TABLE_VALID")
    sequence.idle(WRITE_SETTLE + 8 - FRAME_GAP)
    sequence.read(0, STATUS, TABLE_VALID_BIT, comment="STATUS, hop 0")
    sequence.flush()
    return sequence


def drain_sequence():
    sequence = Sequence("drain", "drain of the whole image (8192 beats) with drn_ready high")
    sequence.power_up()
    sequence.read_ids()

    sequence.comment("start the drain")
    sequence.write(0, COMMAND, DRAIN, comment="COMMAND.DRAIN")
    sequence.idle(WRITE_SETTLE + 8 - FRAME_GAP)
    sequence.read(0, STATUS, DRAIN_BUSY, comment="STATUS, hop 0, drain running")
    sequence.flush()

    sequence.comment("poll the top's STATUS until DRAIN_BUSY is clear")
    sequence.begin_loop(DRAIN_POLLS)
    first = sequence.read(0, STATUS, [None, 0, 0, 0], comment="STATUS, hop 0")
    sequence.flush()
    sequence.until([(sequence.returned(first, 2), DRAIN_BUSY, 0)])

    sequence.read_status([0] * STATIONS, "no station drains or runs BIST")
    return sequence


HEADER = """\
# Generated by scripts/ring_sequences.py from the LMR interface specification. Do not edit.
# Regenerate: python3 scripts/ring_sequences.py --out doc/ring_sequences.txt
# (make ring-sequences compares a fresh copy with this file).
#
# Each sequence starts from a reset of both domains and can be replayed alone.
# A cycle is one ring_clk period, from one rising edge to the next. The host
# drives ring_in and the pins within 16 ns of the rising edge that opens the
# cycle, and strobes ring_out from 24 ns after it up to the next rising edge.
# Bytes are hexadecimal, and -- on ring_out is don't care.
#
#   STEP clocks func              clk 10 ns and ring_clk 40 ns, asynchronous
#   STEP clocks shift             clk and ring_clk 40 ns, in phase
#   STEP pin NAME LEVEL           the pin takes LEVEL from the next cycle on
#   STEP cycle IN OUT             one cycle: IN on ring_in, OUT expected on ring_out
#   STEP repeat COUNT IN OUT      COUNT such cycles
#   STEP loop MAX                 the steps up to the next until form a body
#   STEP until S&MM=VV ...        after each pass of the body, leave the loop when
#                                 the ring_out byte of every step S, ANDed with MM,
#                                 equals VV; the sequence fails after MAX passes
#
# evt_valid stays low, evt_data is free, and scan_in is free while scan_en is
# high and low otherwise. A read sent {settle} cycles or more after a write
# returns its effect. Unlisted bits of a register are expected as zero.
"""


def build():
    return [bist_sequence(), scan_sequence(), table_sequence(), drain_sequence()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sequences = build()
    bist = sequences[0]
    bist_clk = bist.longest() * RING_NS // CLK_NS
    if bist_clk > BIST_LIMIT_CLK:
        print(f"ring_sequences: the BIST sequence may take {bist_clk} clk cycles, over {BIST_LIMIT_CLK}")
        return 1

    text = HEADER.format(settle=WRITE_SETTLE)
    for sequence in sequences:
        text += "\n" + sequence.text()
    with open(args.out, "w") as handle:
        handle.write(text)
    for sequence in sequences:
        print(f"{sequence.name}: at most {sequence.longest()} ring_clk cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
