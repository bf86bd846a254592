#!/usr/bin/env python3
# Writes the bench traces and, through the reference model, their expectations.
#
# usage: python3 tests/cases/make_cases.py   (from the repository root)

import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
MODEL = os.path.join(ROOT, "model", "reasm_model.py")
BANK = os.path.join(ROOT, "rtl", "reasm_bank.sv")

sys.path.insert(0, os.path.dirname(MODEL))
from reasm_model import CELL, CELLS_PER_HALF, HOLES, OFFSET_BITS, UNSENT_LIMIT, WINDOW  # noqa: E402

POOL_BYTES = 2 * CELLS_PER_HALF * CELL
RUN_CAP = 16           # runs of one bank awaiting their return
SCANNER_DEPTH = 16     # credits each scanner gives after reset


def flow(bank, slot):
    return bank * 256 + slot


class Trace:
    def __init__(self):
        self.lines = []

    def add(self, *words):
        self.lines.append(" ".join(str(w) for w in words))

    def open(self, f, seq):
        self.add("open", f, seq & 0xFFFFFFFF)

    def close(self, f):
        self.add("close", f)

    def data(self, f, seq, length, port=0, xor=0, start=0, count=0):
        self.add("data", f, seq & 0xFFFFFFFF, length, port, xor, start, count)

    def read(self, target, address, tag):
        self.add("read", target, address, tag)

    def write(self, target, address, tag, value):
        self.add("write", target, address, tag, value)

    def read_bank(self, bank, tag):
        for address in range(8):
            self.read(bank, address, tag + address)


# WORKLOAD
def workload():
    rng = random.Random(7)
    t = Trace()
    t.add("timing free")
    t.add("returns", 60, 40)
    t.add("tready random")
    kinds = {}
    next_seq = {}
    pending = {}
    partner = {}
    for bank in range(4):
        for slot in range(8):
            f = flow(bank, 16 * slot + bank)
            kind = ["bulk", "bulk", "bulk", "reorder", "short", "stale", "pair", "pair"][slot]
            kinds[f] = kind
            seq = rng.randrange(1 << 32)
            if kind == "short":
                seq = (seq & ~31) + 16
            if kind == "pair":
                seq = (seq & ~63) + 16
                partner[f] = flow(bank, 16 * (13 - slot) + bank)
            if bank == 1 and slot == 0:
                seq = (1 << 32) - 3000
            next_seq[f] = seq
            pending[f] = []
            t.open(f, seq)
    t.add("sync")
    t.write(4, 3, 1, 0x5EED1234)
    t.add("rate_begin")
    beats = 0
    sent = {f: [] for f in kinds}
    reads = 0
    while beats < 18000:
        f = rng.choice(sorted(kinds))
        kind = kinds[f]
        segments = []
        if kind == "bulk":
            length = 1460 if rng.random() < 0.85 else rng.randrange(1, 300)
            segments.append((next_seq[f], length))
            next_seq[f] += length
        elif kind == "short":
            for _ in range(rng.randrange(2, 6)):
                segments.append((next_seq[f], 64))
                next_seq[f] += 64
        elif kind == "pair":
            # two busy flows of one bank alternate, every segment at 16 mod 64
            for _ in range(rng.randrange(2, 6)):
                for g in (f, partner[f]):
                    t.data(g, next_seq[g], 64, rng.randrange(4))
                    sent[g].append((next_seq[g], 64))
                    next_seq[g] += 64
                    beats += 2
        elif kind == "reorder":
            base = next_seq[f]
            size = rng.choice([256, 300, 512])
            pieces = [(base + i * size, size) for i in range(4)]
            segments += [pieces[1], pieces[3], (pieces[1][0], 100), pieces[0], pieces[2]]
            next_seq[f] += 4 * size
        else:
            length = 1460
            segments.append((next_seq[f], length))
            next_seq[f] += length
            old = [s for s in sent[f] if next_seq[f] - s[0] > 12000]
            if old and rng.random() < 0.3:
                segments.append(rng.choice(old))
        for seq, length in segments:
            t.data(f, seq, length, rng.randrange(4))
            sent[f].append((seq, length))
            beats += (length + 31) // 32
        if rng.random() < 0.01:
            bank = rng.randrange(4)
            t.read(bank, rng.choice([0, 1, 6, 7]), 100 + reads)
            t.read(4, 3, 200 + reads)
            reads += 1
    t.add("rate_end", 781)

    # the pair of bank 0 alone, offered a beat a cycle
    first = flow(0, 96)
    t.add("rate_begin")
    for _ in range(320):
        for g in (first, partner[first]):
            t.data(g, next_seq[g], 64)
            next_seq[g] += 64
    t.add("rate_end", "interleaved", 781)

    # the same in banks 1 to 3, each bank alone
    for bank in (1, 2, 3):
        first = flow(bank, 96 + bank)
        t.add("rate_begin")
        for _ in range(320):
            for g in (first, partner[first]):
                t.data(g, next_seq[g], 64)
                next_seq[g] += 64
        t.add("rate_end", f"bank{bank}", 781)
    t.add("tready 1")
    t.add("sync")
    for f in sorted(kinds):
        t.close(f)
    t.add("sync")
    for bank in range(4):
        t.read(bank, 6, 900 + bank)
        t.read(bank, 7, 910 + bank)
    return t


# LATENCY
def latency():
    t = Trace()
    t.add("returns", 8, 0)
    flows = [flow(b, 3 + b) for b in range(4)]
    for i, f in enumerate(flows):
        t.open(f, 1000 * i)
    t.add("sync")
    t.add("latency")
    for length in (1460, 100, 32, 1, 700):
        for i, f in enumerate(flows):
            t.data(f, 1000 * i, length)
            t.add("sync")
            t.open(f, 1000 * i + 5)
            t.add("idle", 20)
            t.data(f, 1000 * i + 5, length)
            t.add("sync")
            t.open(f, 1000 * i)
            t.add("idle", 20)
    return t


# RESET
def reset_case():
    t = Trace()
    t.add("timing free")
    t.add("returns", 150, 50)
    flows = [flow(b, s) for b in range(4) for s in (1, 2)]
    for f in flows:
        t.open(f, 5000 * f)
    t.add("sync")
    t.add("reset", 400, 8, flows[0])
    for i in range(12):
        for f in flows:
            t.data(f, 5000 * f + 1460 * i, 1460)
    t.add("after_reset")
    t.add("credits hold")
    after = [flow(b, 7) for b in range(4)]
    for f in after:
        t.open(f, 100 * f)
    for f in after:
        t.data(f, 100 * f, 384)
    t.add("idle", 400)
    t.add("beats", 16)
    t.add("credits free")
    t.add("returns", 10, 5)
    t.add("sync")
    t.read(4, 2, 1)
    t.read(4, 0, 2)
    t.read(4, 1, 3)
    for f in after:
        t.data(f, 100 * f + 384, 1460)
        t.data(f, 100 * f + 1844, 200)
    t.data(flows[1], 0, 100)
    t.add("sync")
    for f in after:
        t.close(f)
    t.add("sync")
    for bank in range(4):
        t.read_bank(bank, 16 * bank + 10)
    t.read(4, 0, 4)
    t.read(4, 1, 5)
    t.read(4, 2, 6)

    # from the model finding "Return from before the reset"
    held = flow(0, 1)
    t.add("sync")
    t.add("returns hold")
    t.open(held, 1000)
    t.data(held, 1000, 64)
    t.add("sync")
    t.add("reset", 1, 4, held)
    t.add("after_reset")
    t.add("returns hold")
    t.read(4, 1, 7)
    t.read(4, 2, 8)
    t.add("returns", 0, 0, 1)
    t.open(held, 5000)
    t.data(held, 5000, 32)
    t.data(held, 5032, 32)
    t.add("sync")
    t.add("runs", 2, 1)
    t.read(4, 0, 9)
    t.read(4, 1, 10)
    t.read(4, 2, 11)
    t.add("sync")
    t.add("returns", 0, 0)
    t.add("sync")
    t.add("runs", 2, 2)
    t.read(4, 1, 12)
    t.read(4, 2, 13)

    # A reset at each of 24 consecutive cycles after a changed one-beat retransmission over a run
    # out on a last-wins port, with a segment of another slot right behind it. After the last one,
    # bank 0 starts clean.
    compared, behind = flow(0, 30), flow(0, 31)
    t.add("sync")
    for delay in range(24):
        t.write(0, 0, 14, 0b0010)
        t.add("returns hold")
        t.open(compared, 0)
        t.open(behind, 0)
        t.data(compared, 0, 32, 1)
        t.add("sync")
        t.data(compared, 0, 32, 1, 0x11, 3, 1)
        t.data(behind, 0, 32, 1)
        t.add("reset", delay, 8, compared)
        t.add("idle", 100)
        t.add("after_reset")
    t.add("returns", 10, 0)
    for f in (compared, behind):
        t.data(f, 0, 100)
    t.open(behind, 0)
    t.data(behind, 0, 300)
    t.add("sync")
    t.data(behind, 300, 64)
    t.add("sync")
    t.close(behind)
    t.add("sync")
    t.read_bank(0, 15)
    t.read(4, 0, 30)
    t.read(4, 1, 31)
    t.read(4, 2, 32)

    # Resets that meet beats of banks 1 and 3 two to four cycles past the pins and credits on
    # their way back, at four phases of the stream. Traffic waits for the first credit after
    # each, and a fencing reset checks what followed.
    north, south = flow(1, 20), flow(3, 20)
    t.add("sync")
    t.add("reset", 1, 4, north, 1)
    t.add("after_reset")
    for phase in range(4):
        tag = 40 + 20 * phase
        t.open(north, 0)
        t.open(south, 0)
        t.add("sync")
        t.add("reset", 40 + phase, 6, north, 0, 1)
        for i in range(40):
            t.data(north, 64 * i, 64)
            t.data(south, 64 * i, 64)
        t.add("after_reset")
        t.open(north, 7000)
        t.open(south, 7000)
        t.data(north, 7000, 96)
        t.data(south, 7000, 96)
        t.data(north, 7096, 64)
        t.add("sync")
        t.close(north)
        t.close(south)
        t.add("sync")
        for address in (1, 5, 6, 7):
            t.read(1, address, tag + address)
            t.read(3, address, tag + 10 + address)
        t.read(4, 2, tag + 9)
        t.add("sync")
        t.add("reset", 1, 4, north, 1)
        t.add("after_reset")
    return t


# OVERLAP
def overlap():
    t = Trace()
    t.write(0, 0, 1, 0b0010)
    t.write(1, 0, 2, 0b0001)
    t.add("returns", 10, 0)
    a, b, c, d = flow(0, 1), flow(0, 2), flow(0, 3), flow(0, 4)
    for f in (a, b, c, d):
        t.open(f, 0)
    t.add("sync")

    # first-wins, run out and unsent bytes differ
    t.add("returns hold")
    t.data(a, 0, 100, 0)
    t.add("sync")
    t.data(a, 100, 200, 0)
    t.add("sync")
    t.data(a, 50, 100, 0, 0x5A, 10, 10)
    t.data(a, 50, 100, 0, 0xA5, 70, 10)
    t.data(a, 120, 50, 0)
    t.add("sync")

    # last-wins: unsent bytes replaced, then a sent byte differs
    t.data(b, 0, 100, 1)
    t.add("sync")
    t.data(b, 100, 200, 1)
    t.add("sync")
    t.data(b, 150, 50, 1, 0x33, 10, 10)
    t.add("sync")
    t.data(b, 40, 20, 1, 0x0F, 5, 1)
    t.data(b, 300, 100, 1)
    t.add("returns", 10, 0)
    t.add("sync")

    # equal bytes on both policies, run out
    t.add("returns hold")
    t.data(a, 300, 100, 1)
    t.add("sync")
    t.data(a, 350, 50, 0)
    t.data(a, 350, 50, 1)
    t.add("returns", 10, 0)
    t.add("sync")

    # stale bytes: the state has returned
    t.data(c, 0, 1024, 2)
    t.add("sync")
    t.data(c, 0, 320, 2, 0x77, 0, 320)
    t.data(c, 960, 64, 2)
    t.add("sync")

    # a straight-through candidate overlapping an island: first-wins sends the stored bytes
    e, f2, g = flow(0, 5), flow(0, 6), flow(0, 7)
    for f in (e, f2):
        t.open(f, 1000)
    t.add("sync")
    for f, port in ((e, 0), (f2, 1)):
        t.data(f, 1100, 100, port)
    t.add("sync")
    for f, port in ((e, 0), (f2, 1)):
        t.data(f, 1000, 150, port, 0x3C, 100, 50)
    t.add("sync")

    # a full-size retransmission 46 cells into a 93-cell island is compared, not punted
    t.open(g, 0)
    t.add("sync")
    t.data(g, 0, 1000, 0)
    t.add("sync")
    t.data(g, 2460, 1460, 0)
    t.data(g, 3920, 1460, 0)
    t.add("sync")
    t.data(g, 3920, 1460, 0)
    t.data(g, 3920, 1460, 0, 0x81, 700, 1)
    t.add("sync")
    t.data(g, 1000, 1460, 0)
    t.add("sync")

    # equal bytes over unsent bytes and over an island, off the cell grid, in banks 1 to 3
    for bank in (1, 2, 3):
        m = flow(bank, 5)
        t.open(m, 0)
        t.add("sync")
        t.add("returns hold")
        t.data(m, 0, 100, 2)
        t.add("sync")
        t.data(m, 100, 400, 2)
        t.data(m, 700, 300, 2)
        t.add("sync")
        t.data(m, 124, 360, 2)
        t.data(m, 732, 250, 2)
        # two cells a beat, the last one spilling up to 31 bytes into the next cell
        for start in list(range(123, 260, 33)) + list(range(731, 870, 33)):
            t.data(m, start, 64, 2)
        t.add("returns", 10, 0)
        t.add("sync")
        t.data(m, 500, 200, 2)
        t.add("sync")
        t.close(m)

    # the second island overlapped on both policies, then bytes already returned while islands wait
    for n, port in ((flow(0, 8), 0), (flow(0, 9), 1)):
        t.open(n, 0)
        t.add("sync")
        t.data(n, 0, 64, port)
        t.add("sync")
        for start, length in ((200, 100), (400, 100), (600, 50)):
            t.data(n, start, length, port)
        t.add("sync")
        t.data(n, 420, 40, port, 0x5A, 10, 3)
        t.data(n, 0, 64, port)
        t.data(n, 10, 40, port)
        t.add("sync")
        for start, length in ((64, 136), (300, 100), (500, 100)):
            t.data(n, start, length, port)
        t.add("sync")
        t.close(n)

    # walk deeper than the limit, while three other banks run at full rate
    t.data(d, 0, 100, 0)
    t.add("sync")
    t.data(d, 132, 1600, 0)
    t.add("sync")
    others = [flow(bk, 9) for bk in (1, 2, 3)]
    for f in others:
        t.open(f, 77 * f)
    t.add("sync")
    t.add("timing free")
    t.add("rate_begin")
    for i in range(40):
        for f in others:
            t.data(f, 77 * f + 1460 * i, 1460, 0)
        if i == 20:
            t.data(d, 1600, 50, 0)
            t.data(d, 1700, 10, 0)
    t.add("rate_end", 781)
    t.add("sync")
    t.add("timing strict")
    for f in (a, b, c, d, e, f2, g) + tuple(others):
        t.close(f)
    t.add("sync")
    t.read_bank(0, 20)
    t.read_bank(1, 40)

    # a last-wins retransmission over sent bytes that also brings new bytes, equal and then changed
    same, changed = flow(0, 14), flow(0, 15)
    for f in (same, changed):
        t.open(f, 0)
    t.add("sync")
    t.add("returns hold")
    for f in (same, changed):
        t.data(f, 0, 100, 1)
    t.add("sync")
    t.data(changed, 100, 30, 1)
    t.add("sync")
    t.data(same, 50, 100, 1)
    t.data(changed, 50, 100, 1, 0x33, 10, 1)
    t.add("sync")
    t.add("returns", 10, 0)
    t.add("sync")
    for f in (same, changed):
        t.close(f)
    t.add("sync")
    t.read_bank(0, 60)

    # no new bytes over the sent bytes of a run that ended on a cell boundary and the unsent bytes
    # after them, on both policies, with unsent and then sent bytes changed
    first, last, sent = flow(0, 20), flow(0, 21), flow(0, 22)
    for f in (first, last, sent):
        t.open(f, 0)
    t.add("sync")
    t.add("returns hold")
    for f in (first, last, sent):
        t.data(f, 0, 64, 0 if f == first else 1)
    t.add("sync")
    for f in (first, last, sent):
        t.data(f, 64, 40, 0 if f == first else 1)
    t.add("sync")
    t.data(first, 32, 60, 0, 0x5A, 40, 2)
    t.data(last, 32, 60, 1, 0x5A, 40, 2)
    t.data(sent, 32, 60, 1, 0x5A, 10, 1)
    t.add("sync")
    t.add("returns", 10, 0)
    t.add("sync")
    for f in (first, last, sent):
        t.close(f)
    t.add("sync")
    t.read_bank(0, 70)

    # changed bytes over a straight-through run out with nothing unsent, on a last-wins port, with
    # and without new bytes
    reach_new, reach_stale = flow(0, 16), flow(0, 17)
    for f in (reach_new, reach_stale):
        t.open(f, 0)
    t.add("sync")
    t.add("returns hold")
    for f in (reach_new, reach_stale):
        t.data(f, 0, 100, 1)
    t.add("sync")
    t.data(reach_new, 50, 100, 1, 0x33, 10, 1)
    t.data(reach_stale, 20, 60, 1, 0x33, 10, 1)
    t.add("sync")
    t.add("returns", 10, 0)
    t.add("sync")
    for f in (reach_new, reach_stale):
        t.close(f)
    t.add("sync")
    t.read_bank(0, 80)

    # a retransmission that starts in returned bytes, before the held region, and ends in the
    # unsent bytes, on both policies
    before = [flow(0, 24), flow(0, 25)]
    for f in before:
        t.open(f, 0)
    t.add("sync")
    for port, f in enumerate(before):
        t.data(f, 0, 200, port)
    t.add("sync")
    t.add("returns hold")
    for port, f in enumerate(before):
        t.data(f, 200, 10, port)
    t.add("sync")
    for port, f in enumerate(before):
        t.data(f, 210, 100, port)
    t.add("sync")
    for port, f in enumerate(before):
        t.data(f, 100, 150, port)
    t.add("sync")
    t.add("returns", 10, 0)
    t.add("sync")
    for f in before:
        t.close(f)
    t.add("sync")
    t.read_bank(0, 90)
    return t


# HOLES
def holes():
    t = Trace()
    t.add("gaps", 30)
    t.add("returns", 12, 4)
    h, h2, h3, w = flow(1, 5), flow(1, 6), flow(1, 7), flow(1, 8)
    r, r2 = flow(2, 7), flow(2, 8)
    for f in (h, h2, h3, w, r, r2):
        t.open(f, 1000)
    t.add("sync")

    # every hole taken, then one more: punt, flush, slow
    t.data(h, 1000, 100)
    t.add("sync")
    for k in range(HOLES):
        t.data(h, 1200 + 100 * k, 50)
    t.data(h, 1200 + 100 * HOLES, 50, 2)
    t.add("sync")
    t.data(h, 1100, 100, 1)
    for k in range(HOLES - 1):
        t.data(h, 1250 + 100 * k, 50, 1)
    t.data(h, 1200, 50, 1)

    # holes filled in any order, then a segment ending on the last byte of the window
    for k in range(HOLES):
        t.data(h2, 1200 + 200 * k, 100)
    inner = [1300 + 200 * k for k in range(HOLES - 1)]
    for start in inner[-1:] + inner[:-1] + [1000, 1100]:
        t.data(h2, start, 100)
    filled = 1100 + 200 * HOLES
    t.data(h2, filled + WINDOW - 100, 100)

    # one hole split until there is one too many
    t.data(h3, 1000, 10)
    t.add("sync")
    t.data(h3, 1100 + 100 * HOLES, 100)
    splits = [1100 + 100 * k for k in range(HOLES)]
    for start in splits[1:2] + splits[:1] + splits[2:-1]:
        t.data(h3, start, 50)
    t.data(h3, splits[-1], 50, 3)

    # a segment ending on the first byte past the window
    t.data(w, 1000, 100)
    t.data(w, 1200, 100)
    t.add("sync")
    t.data(w, 1100 + WINDOW - 100, 101)
    t.data(w, 1100, 100)
    t.add("sync")

    # a partly sent cell stays the head of the chain
    t.add("returns hold")
    t.data(r, 1000, 100)
    t.add("sync")
    t.data(r, 1100, 40)
    t.add("sync")
    t.add("returns", 12, 0)
    t.add("sync")
    t.data(r2, 1000, 1460)
    t.data(r, 1140, 300)
    t.add("sync")

    # islands grown at their start and at their end, then joined by in-order data
    g = flow(2, 9)
    t.open(g, 1000)
    t.add("sync")
    t.data(g, 1000, 100)
    t.data(g, 1300, 100)
    t.data(g, 1290, 10)
    t.data(g, 1250, 40)
    t.data(g, 1400, 30)
    t.data(g, 1150, 50)
    t.data(g, 1200, 50)
    t.data(g, 1100, 50)
    t.add("sync")

    # two islands joined by a segment whose first and last cells are both partly held, in one half
    # and then in different halves, so both boundary cells are read before the merge
    j = flow(2, 12)
    t.open(j, 4096)
    t.add("sync")
    for base, gap in ((4096, 64), (4608, 32)):
        t.data(j, base + 100, 40)
        t.data(j, base + 140 + gap, 60)
        t.data(j, base + 140, gap)
    t.add("sync")

    # bytes already sent and returned: wholly stale, then partly stale with new bytes behind
    t.data(g, 1000, 100)
    t.data(g, 1400, 200)
    t.add("sync")

    # in-order data behind unsent bytes while the run is out
    t.add("returns hold")
    t.data(g, 1600, 64)
    t.add("sync")
    t.data(g, 1664, 64)
    t.data(g, 1728, 64)
    t.add("sync")
    t.add("returns", 12, 4)
    t.add("sync")

    # flows holding islands alone: one closed, one punted past the window
    q, v = flow(2, 10), flow(2, 11)
    t.open(q, 2048)
    t.open(v, 4096)
    t.add("sync")
    t.data(q, 2200, 100)
    t.data(v, 4300, 70)
    t.data(v, 4400, 30)
    t.add("sync")
    t.close(q)
    t.data(v, 4096 + WINDOW, 10)
    t.data(v, 4096, 10)
    t.add("sync")

    # a close whose flush walks the chain while the next segment of the bank still stores cells;
    # the chain steps from one odd cell to the next, so the flush meets the writer in both halves
    pairs = [(flow(2, 20 + i), flow(2, 30 + i)) for i in range(4)]
    for i, (x, y) in enumerate(pairs):
        t.open(x, 32768 * i)
        t.open(y, 32768 * i + 16384)
    t.add("sync")
    for i, (x, y) in enumerate(pairs):
        t.data(x, 32768 * i + 64, 126)
        t.data(x, 32768 * i + 230, 170)
    t.add("sync")
    for i, (x, y) in enumerate(pairs):
        t.close(x)
        for k in range(3):
            t.data(y, 32768 * i + 16384 + 64 + 32 * i + 500 * k, 300)
    t.add("sync")
    # Closes of flows whose island 0, 1 or 2 ends at each single-bit offset, so that every bit of
    # the end offset is set alone once, up to the window edge.
    offsets = [flow(2, 140 + i) for i in range(3 * (OFFSET_BITS - 4))]
    index = 0
    for bit in range(5, OFFSET_BITS + 1):
        for island in range(HOLES):
            edge = 1 << bit
            if island == 0:
                spans = [(edge - 8, edge), (edge + 100, edge + 102), (edge + 200, edge + 202)]
            elif island == 1:
                spans = [(edge // 2, edge // 2 + 2), (edge - 8, edge), (edge + 100, edge + 102)]
            else:
                spans = [(edge // 4, edge // 4 + 2), (edge // 2, edge // 2 + 2), (edge - 8, edge)]
            if spans[-1][1] > WINDOW:
                continue
            f = offsets[index]
            index += 1
            t.open(f, 1000)
            for start, end in spans:
                t.data(f, 1000 + start, end - start)
            t.close(f)
    t.add("sync")

    # New bytes on one side of each island, in a segment that overlaps the island's first or last
    # cell. Islands start and end on cell boundaries, so the new bytes take cells of their own, and
    # the segment's far end lies in the other half. Both cell parities, then the holes filled in order.
    extended = []
    for parity in (0, CELL):
        for island in range(HOLES):
            for side in ("left", "right"):
                f = flow(1, 100 + len(extended))
                base = 8192 * len(extended) + parity
                extended.append(f)
                t.open(f, base)
                spans = [(base + 64 + 128 * k, base + 128 + 128 * k) for k in range(HOLES)]
                for start, end in spans:
                    t.data(f, start, end - start)
                start, end = spans[island]
                if side == "left":
                    t.data(f, start - 40, 64)
                    spans[island] = (start - 40, end)
                else:
                    t.data(f, end - 24, 64)
                    spans[island] = (start, end + 40)
                position = base
                for start, end in spans:
                    t.data(f, position, start - position)
                    position = end
    t.add("sync")
    for f in (h, h2, h3, w, r, r2, g, j, q, v) + tuple(y for x, y in pairs) + tuple(extended):
        t.close(f)
    t.add("sync")
    t.read_bank(1, 30)
    t.read_bank(2, 50)
    return t


# POOL
def pool():
    t = Trace()
    t.add("returns hold")
    p = [flow(3, 20 + i) for i in range(8)]
    for f in p:
        t.open(f, 0)
    t.add("sync")
    for f in p[:3]:
        t.data(f, 32, 4096)
    t.add("sync")
    t.read(3, 6, 1)
    t.read(3, 7, 2)
    t.data(p[3], 32, 4096)
    t.data(p[4], 32, 3072)
    t.add("sync")
    t.read(3, 6, 3)
    t.read(3, 7, 4)
    t.data(p[5], 32, 1024)
    t.data(p[6], 0, 320)
    t.add("sync")
    t.data(p[6], 320, 680)
    t.add("sync")
    t.read(3, 6, 5)
    t.read(3, 7, 6)
    t.data(p[6], 1000, 100)
    t.add("sync")
    t.read(3, 6, 7)
    t.read(3, 7, 8)
    t.add("returns", 10, 0)
    t.add("sync")
    t.data(p[0], 0, 32)
    t.add("sync")
    for f in p:
        t.close(f)
    t.add("sync")
    t.read_bank(3, 10)

    # punt order with the pool nearly empty: HOLES before NO_CELL, NO_CELL before WALK.
    # The island one too many skips a slot of 100 bytes, which puts its cell in the half that
    # is down to the reserve (odd at 3 holes, even at 4), so it fails the cell test too.
    t.add("returns hold")
    holed, deep, filler = flow(3, 30), flow(3, 31), flow(3, 32)
    for f in (holed, deep, filler):
        t.open(f, 0)
    for k in range(HOLES):
        t.data(holed, 100 + 100 * k, 10)
    t.data(deep, 32, 1024)
    t.data(filler, 32, 14208)
    t.add("sync")
    t.read(3, 6, 20)
    t.read(3, 7, 21)
    t.data(holed, 200 + 100 * HOLES, 10)
    t.data(deep, 1000, 300)
    t.add("sync")
    for f in (holed, deep, filler):
        t.close(f)
    t.add("sync")

    # every slot idle with a partly filled even cell, all of it sent and returned; a reset follows
    # whatever happens, so that the cases after it still run
    t.add("returns", 10, 0)
    t.add("reset", 3000, 8, flow(3, 0), 1)
    idle = [flow(3, slot) for slot in range(256)]
    for f in idle:
        t.open(f, 64 * (f & 255))
    t.add("sync")
    for f in idle:
        t.data(f, 64 * (f & 255), 16)
    t.add("sync")
    t.read(3, 6, 24)
    t.read(3, 7, 25)
    t.data(idle[77], 64 * 77 + 16, 100)
    t.add("sync")
    for f in idle:
        t.close(f)
    t.add("sync")
    t.read(3, 6, 26)
    t.read(3, 7, 27)
    t.add("after_reset")
    t.add("returns hold")

    # one flow holds byte 0 in a run out and unsent bytes behind it, up to the unsent limit or
    # until the pool is full, whichever comes first
    unsent, outside = flow(3, 40), flow(3, 41)
    held = min(POOL_BYTES, UNSENT_LIMIT + 1)
    t.open(unsent, 0)
    t.open(outside, 0)
    t.data(unsent, 0, 1)
    t.add("sync")
    t.data(unsent, 1, 1023)
    for start in range(1024, held, 1024):
        t.data(unsent, start, 1024)
    t.add("sync")
    t.read(3, 6, 22)
    t.read(3, 7, 23)

    # A segment past the window is punted WINDOW even with the pool full. One more in-order
    # byte is punted WINDOW when the unsent bytes are at their limit (below the pool at 4 holes
    # and up), otherwise NO_CELL (the pool is full first at 3 holes).
    t.data(outside, WINDOW - 9, 10)
    t.data(unsent, held, 1)
    t.add("sync")
    t.add("returns", 10, 0)
    t.add("sync")
    t.close(unsent)
    t.close(outside)
    t.add("sync")
    t.read_bank(3, 30)

    # Flow low holds the lowest cells with unsent bytes, flow freed the next few in an island and
    # flow middle the ones above. Freed's stored run then gives its cells back, and flow late takes
    # new cells, which must come from those freed and never from the middle flow's.
    t.add("returns hold")
    low, freed, middle, late = (flow(3, 50 + i) for i in range(4))
    for f in (low, freed, middle, late):
        t.open(f, 0)
    t.add("sync")
    t.data(low, 0, 1)
    t.add("sync")
    t.data(low, 1, 5823)
    t.data(freed, 32, 320)
    t.add("sync")
    t.data(middle, 0, 1)
    t.add("sync")
    t.data(middle, 1, 895)
    t.add("sync")
    t.data(freed, 0, 40)
    t.add("sync")
    t.data(late, 0, 1)
    t.add("sync")
    t.data(late, 1, 1500)
    t.add("sync")
    t.add("returns", 10, 0)
    t.add("sync")
    for f in (low, freed, middle, late):
        t.close(f)
    t.add("sync")
    t.read(3, 6, 40)
    t.read(3, 7, 41)

    # An open flow that has sent everything holds no cell once a straight-through run and a stored
    # run behind it have returned. The reader frees the first run's kept cells one a cycle after
    # the stored run, with the pins quiet, so the free counts wait a further cycle for each.
    t.add("returns", 10, 0)
    for slot, length in ((10, 1460), (11, 16000)):
        f = flow(0, slot)
        kept = -(-length // CELL)
        t.open(f, 0)
        t.add("sync")
        t.add("returns hold")
        t.data(f, 0, length)
        t.add("sync")
        t.data(f, length, 100)
        t.add("sync")
        t.add("returns", 10, 0)
        t.add("sync")
        t.add("idle", kept)
        t.read(0, 6, 6 * slot)
        t.read(0, 7, 6 * slot + 1)
        t.close(f)
        t.add("sync")
        t.read(0, 6, 6 * slot + 2)
        t.read(0, 7, 6 * slot + 3)

    # one island over more than 220 cells of each half in bank 2, so that the free search passes
    # through its upper groups with the cells below taken
    deep_pool = flow(2, 60)
    t.open(deep_pool, 0)
    t.add("sync")
    for start in range(32, 32 + 14 * 1024, 1024):
        t.data(deep_pool, start, 1024)
    t.add("sync")
    t.read(2, 6, 90)
    t.read(2, 7, 91)
    t.data(deep_pool, 0, 32)
    t.add("sync")
    t.close(deep_pool)
    t.add("sync")
    t.read(2, 6, 92)
    t.read(2, 7, 93)
    return t


# REOPEN
def reopen():
    t = Trace()
    t.add("gaps", 25)
    x, y, z = flow(1, 9), flow(1, 10), flow(3, 11)
    t.add("returns hold")
    for f in (x, y, z):
        t.open(f, 0)
    t.add("sync")
    t.data(x, 0, 100)
    t.data(y, 0, 64)
    t.add("sync")
    t.data(x, 100, 100)
    t.add("sync")
    t.open(x, 5000)
    t.data(x, 5000, 100)
    t.close(y)
    t.data(y, 64, 36)
    t.open(y, 100)
    t.data(y, 100, 50)
    t.add("sync")
    t.add("returns", 20, 0)
    t.add("sync")
    t.data(x, 5100, 60)
    t.data(y, 150, 60)
    t.add("sync")
    t.add("returns hold")
    t.data(z, 0, 700)
    t.add("sync")
    t.close(z)
    t.open(z, 100000)
    t.data(z, 100000, 40)
    t.add("sync")
    t.add("returns", 5, 0)
    t.add("sync")
    for f in (x, y, z):
        t.close(f)
    t.add("sync")
    t.read_bank(1, 100)
    t.read_bank(3, 110)
    t.read(4, 0, 1)
    t.read(4, 1, 2)
    t.read(4, 2, 3)

    # every slot of every bank opened, half of them closed again by bit 4 of the slot, then two
    # segments each, so neighbouring slots of the flag decoder disagree and every open slot's second
    # run starts from its returned state
    t.add("sync")
    sweep = [flow(bank, slot) for slot in range(256) for bank in range(4)]
    for f in sweep:
        t.open(f, 64 * (f & 255))
    for f in sweep:
        if f & 16:
            t.close(f)
    for f in sweep:
        t.data(f, 64 * (f & 255), 20)
    t.add("sync")
    for f in sweep:
        t.data(f, 64 * (f & 255) + 20, 20)
    t.add("sync")
    for f in sweep:
        t.close(f)
    t.add("sync")
    for bank in range(4):
        t.read(bank, 2, 120 + bank)
    return t


# ONE BANK
def onebank():
    t = Trace()
    t.add("timing free")
    t.add("returns", 8, 4)
    flows = [flow(0, 40 + i) for i in range(8)]
    for f in flows:
        t.open(f, 333 * f)
    t.add("sync")
    t.add("rate_begin")
    for i in range(16):
        for f in flows:
            t.data(f, 333 * f + 1460 * i, 1460)
    t.add("rate_end", 900)
    t.add("sync")
    for f in flows:
        t.close(f)
    t.add("sync")
    t.read_bank(0, 1)

    # Banks 1 and 3 alone behind the feedthroughs at a beat a cycle, with the tracker at the
    # longest credit latency it may have. Two retransmissions of 511 beats each are dropped as
    # stale, so no outbound credit limits the bank, and every credit must come back in time.
    for bank in (1, 3):
        stale, start = flow(bank, 71), 3 << 20
        t.open(stale, start)
        for i in range(24):
            t.data(stale, start + 1460 * i, 1460)
        t.add("sync")
        t.add("credits tracker 6")
        t.add("rate_begin")
        for i in range(2):
            t.data(stale, start + 16352 * i, 16352)
        t.add("rate_end", f"bank{bank}", 1000)
        t.add("credits tracker 1")
        t.add("sync")
        t.close(stale)
        t.add("sync")
        t.read_bank(bank, 100 * bank)
    return t


# SAME SLOT
def sameslot():
    rng = random.Random(11)
    t = Trace()
    t.add("returns", 6, 10)
    t.add("credits", 30)

    # from the model finding "Bypass removed", then with one differing byte on a first-wins port
    start = 4096
    for f, xor in ((flow(0, 0), 0), (flow(0, 5), 0x5A)):
        t.open(f, start)
        t.add("sync")
        t.data(f, start + 32, 64)
        t.data(f, start + 64, 64, 0, xor, 5, 1 if xor else 0)
        t.data(f, start, 32)
        t.add("sync")
        t.read_bank(0, 10 * f + 300)

    # from the model finding "Reads falling behind the input"
    first, second = flow(0, 1), flow(0, 2)
    start, other = 8192, 12288
    t.open(first, start)
    t.open(second, other)
    t.add("sync")
    t.data(first, start + 32, 32)
    t.add("idle", 1)
    t.data(first, start, 32)
    t.add("idle", 2)
    t.data(first, start + 32, 64)
    t.data(first, start + 96, 64)
    t.data(first, start + 128, 64)
    t.data(second, other, 32)
    t.add("idle", 1)
    t.data(first, start, 32)
    t.add("idle", 5)
    t.data(first, start + 192, 32)
    t.add("sync")
    t.read_bank(0, 400)

    flows = [flow(2, 60 + i) for i in range(12)]
    seq = {}
    for f in flows:
        seq[f] = rng.randrange(1 << 31)
        t.open(f, seq[f])
    t.add("sync")
    for round_ in range(12):
        a, b, c, d = rng.sample(flows, 4)
        # 3, 2, 2, 2, 2 beats: the second and fourth 2-beat segments share a slot
        for f, length in ((a, 96), (b, 64), (c, 64), (d, 64), (c, 64)):
            t.data(f, seq[f], length)
            seq[f] += length
        # one slot, segments two and three cycles apart, in order and out of order
        e = rng.choice(flows)
        s = seq[e]
        for start, length in ((64, 64), (192, 64), (0, 64), (128, 64), (256, 96), (352, 64), (416, 80)):
            t.data(e, s + start, length)
        seq[e] += 496
    t.add("sync")
    for f in flows:
        t.close(f)
    t.add("sync")
    t.read_bank(2, 1)

    # Multi-beat segments of different banks back to back. The bench inverts the descriptor on
    # later beats, which points them at bank 2 for bank 1 and back, so only the tag held from
    # the first beat takes them home. Then the same with idle cycles inside packets.
    cross = [flow(b, 90) for b in range(4)]
    position = {f: 40000 * (b + 1) for b, f in enumerate(cross)}
    for f in cross:
        t.open(f, position[f])
    t.add("sync")
    tag = 800
    for gaps in (0, 40):
        t.add("gaps", gaps)
        for order in ((1, 2), (2, 1), (0, 3), (3, 0), (1, 3), (3, 1), (2, 0), (0, 2), (1, 2, 1, 2)):
            for b in order:
                t.data(cross[b], position[cross[b]], 96)
                position[cross[b]] += 96
        for target, b in ((1, 2), (4, 1), (2, 1), (6, 2), (3, 0)):
            t.read(target, 1 if target < 4 else 3, tag)
            tag += 1
            t.data(cross[b], position[cross[b]], 96)
            position[cross[b]] += 96
    t.add("gaps", 0)
    t.add("sync")
    for f in cross:
        t.close(f)
    t.add("sync")
    for bank in range(4):
        t.read(bank, 1, tag + bank)
    return t


# RETURNS
def returns():
    t = Trace()

    # from the model finding "Run count released at the return"
    burst = [flow(0, slot) for slot in range(16)]
    for f in burst:
        t.open(f, 0)
    t.add("sync")
    t.add("returns", 0, 0)
    for f in burst:
        t.data(f, 0, 32)
    for f in burst:
        t.data(f, 32, 32)
    t.add("sync")
    t.add("runs", 32, 32)
    t.read(4, 0, 10)
    t.read(4, 1, 11)
    t.read(4, 2, 12)
    for f in burst:
        t.close(f)

    # from the model finding "A broken rule is caught": a return for one slot leaves the other busy
    held, free = flow(0, 0), flow(0, 1)
    t.open(held, 0)
    t.open(free, 0)
    t.add("sync")
    t.add("returns", 0, 0)
    t.add("returns delay", held, 200)
    for start, wait in ((0, 0), (64, 40)):
        t.data(held, start, 32)
        t.data(free, start, 32)
        t.add("idle", wait)
        t.data(held, start + 32, 32)
        t.data(free, start + 32, 32)
        t.add("sync")
    t.add("returns delay", held, 0)
    t.add("runs", 40, 40)
    t.close(held)
    t.close(free)

    # a return that meets a segment of its own slot, while other flows take the cells it frees
    slot, takers = flow(1, 3), [flow(1, 4), flow(1, 5)]
    position = {f: 4096 * (f & 255) for f in [slot] + takers}
    for f in position:
        t.open(f, position[f])
    t.add("sync")
    rounds = [(offset, "before") for offset in range(13)] + [(offset, "after") for offset in range(4)]
    rounds += [(offset, "hole") for offset in range(0, 13, 2)]
    for offset, order in rounds:
        t.add("returns hold")
        t.data(slot, position[slot], 150)
        position[slot] += 150
        t.add("sync")
        if order != "after":
            t.add("returns", offset, 0)
        if order == "hole":
            t.data(slot, position[slot] + 40, 30)
        else:
            t.data(slot, position[slot], 30)
        if order == "after":
            t.add("returns", offset, 0)
        for f in takers:
            t.data(f, position[f], 96)
            position[f] += 96
        if order == "hole":
            t.data(slot, position[slot], 40)
            position[slot] += 40
        position[slot] += 30
        t.add("sync")
    for f in position:
        t.close(f)
    t.add("sync")
    t.read(1, 6, 20)
    t.read(1, 7, 21)

    flows = [flow(0, 80 + i) for i in range(8)]
    for f in flows:
        t.open(f, 1000 * f)
    t.add("sync")
    position = {f: 1000 * f for f in flows}
    for round_ in range(4):
        t.add("returns hold")
        for f in flows:
            t.data(f, position[f], 200 + 30 * round_)
            position[f] += 200 + 30 * round_
        t.add("sync")
        t.add("returns burst")
        for f in flows:
            t.data(f, position[f], 100)
            position[f] += 100
        t.add("sync")
    t.add("stray", flows[0], 12345, 1)
    t.add("returns", 4, 0)
    t.add("sync")

    # runs from the buffer queue up in one bank while the scanners hold their credits
    queued = [flow(2, 100 + i) for i in range(6)]
    for i, f in enumerate(queued):
        t.open(f, 2000 * i)
    t.add("sync")
    t.add("returns hold")
    for i, f in enumerate(queued):
        t.data(f, 2000 * i, 96)
    t.add("sync")
    for i, f in enumerate(queued):
        t.data(f, 2000 * i + 96, 320)
    t.add("sync")
    t.add("credits hold")
    t.add("returns", 0, 0)
    t.add("idle", 300)
    t.add("credits free")
    t.add("sync")
    for f in queued:
        t.close(f)

    # single returns on port 1, for runs of every bank on either scanner port
    t.add("returns", "port", 1)
    lone = [flow(bank, 90) for bank in range(4)]
    for f in lone:
        t.open(f, 500 * f)
    t.add("sync")
    for step in range(3):
        for f in lone:
            t.data(f, 500 * f + 100 * step, 100)
            t.add("idle", 30)
    t.add("sync")
    t.read(4, 1, 4)
    t.add("returns", "port", 0)
    for f in lone:
        t.close(f)

    # two returns for one flow in one cycle
    twice = flows[1]
    t.add("double", twice, 0xBAD5EED)
    t.data(twice, position[twice], 100)
    t.add("sync")
    t.data(twice, position[twice] + 100, 100)
    t.add("sync")
    for f in flows:
        t.close(f)
    t.add("sync")
    t.read(4, 0, 1)
    t.read(4, 1, 2)
    t.read(4, 2, 3)

    # Each bank in turn holds RUN_CAP runs out with one more run waiting, then takes all the returns
    # two a cycle, so its returned states queue for the state RAM. The waiting flow changes every
    # round, and the next round's runs carry the states.
    capped = {bank: [flow(bank, 120 + i) for i in range(RUN_CAP + 1)] for bank in range(4)}
    position = {}
    for bank in range(4):
        for f in capped[bank]:
            position[f] = 3000 * (f & 255) + 7 * bank
            t.open(f, position[f])
    t.add("sync")
    for round_ in range(4):
        for bank in range(4):
            t.add("returns hold")
            order = capped[bank][round_:] + capped[bank][:round_]
            for f in order:
                length = 32 + 8 * ((f + round_) % 5)
                t.data(f, position[f], length)
                position[f] += length
            t.add("sync")
            t.add("returns burst")
            t.add("sync")

    # With RUN_CAP runs out in each of three banks, stray returns for the same slot numbers in the
    # fourth bank, on port 0 in slot order and on port 1 in reverse, are dropped.
    for bank in range(4):
        t.add("returns hold")
        for other in range(4):
            if other != bank:
                for f in capped[other][:RUN_CAP]:
                    t.data(f, position[f], 32)
                    position[f] += 32
        t.add("sync")
        for port in range(2):
            for index, f in enumerate(capped[bank][:RUN_CAP]):
                if port == 1:
                    f = capped[bank][RUN_CAP - 1 - index]
                t.add("stray", f, 0x5700 + 32 * bank + 16 * port + index, port)
        t.add("idle", 2 * RUN_CAP)
        t.add("returns burst")
        t.add("sync")
        t.read(4, 2, 30 + bank)

    t.add("returns", 10, 0)
    for bank in range(4):
        for f in capped[bank]:
            t.data(f, position[f], 20)
            position[f] += 20
    t.add("sync")
    for bank in range(4):
        for f in capped[bank]:
            t.close(f)
    t.add("sync")
    t.read(4, 1, 20)
    t.read(4, 2, 21)

    # a return repeated one cycle later, for each pair of ports, is a stray
    repeated = [flow(bank, 210) for bank in range(4)]
    for f in repeated:
        t.open(f, 0)
    t.add("sync")
    for index, f in enumerate(repeated):
        first, second = index >> 1, index & 1
        t.add("returns", "port", first)
        t.add("echo", f, 0xEC00 + index, second)
        t.data(f, 0, 100)
        t.add("sync")
        t.data(f, 100, 100)
        t.add("sync")
        t.read(4, 2, 40 + index)
    t.add("returns", "port", 0)
    for f in repeated:
        t.close(f)
    t.add("sync")

    # The scanners hold back their credits, so each port waits with only the last beat of its run
    # left. Port 0 takes the first run and port 1 the second.
    stalled = [flow(0, 220), flow(1, 220)]
    for f in stalled:
        t.open(f, 0)
    t.add("sync")
    t.add("credits hold")
    for f in stalled:
        t.data(f, 0, (SCANNER_DEPTH + 1) * CELL)
        t.add("idle", 60)
    t.add("idle", 200)
    t.add("beats", SCANNER_DEPTH)
    t.add("credits free")
    t.add("sync")
    for f in stalled:
        t.data(f, (SCANNER_DEPTH + 1) * CELL, 100)
    t.add("sync")
    for f in stalled:
        t.close(f)
    t.add("sync")
    t.read(4, 0, 50)
    t.read(4, 1, 51)
    t.read(4, 2, 52)
    return t


# RUN STARTS HELD AT THE CAP
# Each bank in turn holds RUN_CAP runs out, so its next run waits for one of them to return, and a
# record of the same bank leaves behind it before the returns come: a CLOSED punt behind a flow's
# later run, then a config answer behind a re-opened flow's first run. The later run must start
# from the state returned for the flow's run before, and the re-opened flow's run from state 0.
def heldstarts():
    t = Trace()
    t.add("returns", 0, 0)
    for bank in range(4):
        held = [flow(bank, 10 + i) for i in range(RUN_CAP)]
        later, reopened, closed = flow(bank, 40), flow(bank, 41), flow(bank, 42)
        position = {f: 1000 * (f & 255) for f in held + [later, reopened]}
        for f in position:
            t.open(f, position[f])
        t.add("sync")
        for f in (later, reopened):
            t.data(f, position[f], 100)
            position[f] += 100
        t.add("sync")
        t.open(reopened, 50000)
        position[reopened] = 50000
        t.add("sync")
        for waiting, behind in ((later, "punt"), (reopened, "answer")):
            t.add("returns hold")
            for f in held:
                t.data(f, position[f], 32)
                position[f] += 32
            t.add("sync")
            t.data(waiting, position[waiting], 64)
            position[waiting] += 64
            t.add("idle", 20)
            if behind == "punt":
                t.data(closed, 0, 40)
            else:
                t.read(bank, 1, 10 * bank + 1)
            t.add("idle", 40)
            t.add("returns", 0, 0)
            t.add("sync")
        for f in position:
            t.close(f)
        t.add("sync")
    t.read(4, 0, 2)
    t.read(4, 1, 3)
    t.read(4, 2, 4)
    return t


# RETURNS OF TWO BANKS IN A BURST
# Bank 0's 16 held runs return two a cycle, and bank 1's returns follow in the next cycles, so the
# release's state queue holds bank 0's states while it takes bank 1's in pairs. Every flow has bytes
# waiting, and its next run must carry the state it returned. Bank 1 then fills RUN_CAP again and
# must hold its 17th run until a return.
def queuedstates():
    t = Trace()
    t.add("returns hold")
    first = [flow(0, 20 + i) for i in range(RUN_CAP)]
    second = [flow(1, 20 + i) for i in range(RUN_CAP)]
    extra = flow(1, 40)
    position = {f: 2048 * (f & 255) for f in first + second + [extra]}
    for f in position:
        t.open(f, position[f])
    t.add("sync")
    for group in (first, second):
        for f in group:
            t.data(f, position[f], 32)
            position[f] += 32
        t.add("sync")
    for f in first + second:
        t.data(f, position[f], 64)
        position[f] += 64
    t.add("sync")
    t.add("returns burst")
    t.add("sync")
    t.add("runs", 4 * RUN_CAP, 4 * RUN_CAP)

    # one run more than the cap
    t.add("returns hold")
    for f in second + [extra]:
        t.data(f, position[f], 32)
        position[f] += 32
    t.add("sync")
    t.add("runs", 5 * RUN_CAP, 4 * RUN_CAP)
    t.add("returns", 0, 0)
    t.add("sync")
    t.add("runs", 5 * RUN_CAP + 1, 5 * RUN_CAP + 1)
    for f in position:
        t.close(f)
    t.add("sync")
    t.read(4, 0, 1)
    t.read(4, 1, 2)
    t.read(4, 2, 3)
    return t


# CONFIG AND PUNT BACK-PRESSURE
def config():
    t = Trace()
    t.add("returns", 10, 0)
    tag = 1
    for target in range(8):
        for address in list(range(9)) + [255]:
            t.write(target, address, tag, 0xA5A50000 + tag)
            tag += 1
            t.read(target, address, tag)
            tag += 1
    t.read(0, 0, 0xFFFF)
    t.write(0, 0, 4000, 0)
    t.write(1, 0, 4001, 0)
    t.write(2, 0, 4002, 0)
    t.write(3, 0, 4003, 0)
    for bank in range(4):
        t.add("raw", 5 + bank % 3, flow(bank, 1), 0, 40, 0)
        t.add("data", flow(bank, 2), 0, 0, 0, 0, 0, 0)
    t.add("sync")

    # config for banks 1 and 3 and the release back to back through the feedthroughs
    t.add("tready random")
    tag = 3000
    for i in range(12):
        t.write(1, 0, tag, i & 3)
        t.read(3, 1, tag + 1)
        t.write(4, 3, tag + 2, 0x1000 + i)
        t.read(1, 0, tag + 3)
        t.read(5 + i % 3, i % 4, tag + 4)
        t.write(3, 0, tag + 5, (i + 1) & 3)
        t.read(4, 3, tag + 6)
        t.write(4 + i % 4, 3, tag + 7, 0x2000 + i)
        t.read(3, 0, tag + 8)
        tag += 9
    t.write(1, 0, tag, 0)
    t.write(3, 0, tag + 1, 0)
    t.add("sync")
    t.add("tready 1")

    # punt port held off: closed-slot data in every bank, slow scanners
    t.add("timing free")
    t.add("credits", 40)
    flows = [flow(b, 30) for b in range(4)]
    for f in flows:
        t.open(f, 0)
    t.add("sync")
    t.add("tready", 0, 1500)
    for i in range(30):
        for b in range(4):
            t.data(flow(b, 31), 100 * i, 100, b)
            t.data(flows[b], 600 * i, 600)
    t.add("sync")
    t.add("tready random")
    for i in range(30, 60):
        for b in range(4):
            t.data(flow(b, 31), 100 * i, 100, b)
            t.data(flows[b], 600 * i, 600)
        t.read(4, 3, 5000 + i)
    t.add("sync")
    t.add("tready 1")
    for f in flows:
        t.close(f)
    t.add("sync")

    # flushes of one bank wait behind the held punt port, then drain while the bank stores
    held = [flow(1, 40 + i) for i in range(8)]
    busy = [flow(1, 60 + i) for i in range(12 // (HOLES - 1))]
    for i, f in enumerate(held + busy):
        t.open(f, 8192 * i)
    t.add("sync")
    t.add("tready", 0, 800)
    for i, f in enumerate(held):
        t.data(f, 8192 * i + 100, 90)
        t.data(f, 8192 * i + 300, 90)
    for f in held:
        t.close(f)

    # one island a flow each step, so every hole ends up taken and none is punted; fewer holes
    # take more flows, to keep about 36 segments stored behind the flushes
    for step in range(HOLES - 1):
        for i, f in enumerate(busy):
            base = 8192 * (len(held) + i) + 400 * step
            t.data(f, base + 100, 40)
            t.data(f, base + 200, 60)
            t.data(f, base + 140, 60)
    t.add("sync")
    for f in busy:
        t.close(f)
    t.add("sync")

    # 40 config packets for the release behind a punt port held low: ingress must stop, and
    # every answer and credit comes back once the port drains (review row R21)
    t.add("tready stall 3000")
    for i in range(40):
        tag = 7200 + i
        if i % 4 == 0:
            t.write(4, 3, tag, 0x0C0D0000 + i)
        elif i % 4 == 1:
            t.read(4, 3, tag)
        elif i % 4 == 2:
            t.read(5 + i % 3, i % 8, tag)
        else:
            t.read(4, 2, tag)
    t.add("sync")
    for bank in range(4):
        t.read_bank(bank, 6000 + 10 * bank)
    for address in range(5):
        t.read(4, address, 7000 + address)
    t.read(7, 1, 7100)
    return t


# ANSWERS QUEUED IN A BANK
# With the punt port held low, each bank's config answers back up into its writer's job queue.
# The tags set and clear every tag bit, and each answer must carry its own tag once the port drains.
def heldanswers():
    t = Trace()
    tags = [0x000, 0xFFF, 0x555, 0xAAA] + [1 << bit for bit in range(12)] + [0xFFF ^ (1 << bit) for bit in range(12)]
    t.add("sync")
    t.add("tready", 0, 400)
    for index, tag in enumerate(tags):
        for bank in range(4):
            t.read(bank, index % 8, tag)
    t.add("sync")
    return t


# ORDER OF RECORDS BEHIND A HELD PUNT PORT
def order():
    t = Trace()
    t.add("returns", 10, 0)
    held = [flow(1, 40 + i) for i in range(8)]
    busy = [flow(1, 60 + i) for i in range(4)]
    for i, f in enumerate(held + busy):
        t.open(f, 8192 * i)
    t.add("sync")

    # closes queue flushes in the bank while the punt port is held, then each busy flow opens
    # one hole too many with the next segment close behind: its HOLES punt, its flush and then its
    # SLOW punts must leave in that order
    t.add("tready", 0, 800)
    for i, f in enumerate(held):
        t.data(f, 8192 * i + 100, 90)
        t.data(f, 8192 * i + 300, 90)
    for f in held:
        t.close(f)
    for step in range(HOLES + 1):
        for i, f in enumerate(busy):
            base = 8192 * (len(held) + i) + 400 * step
            t.data(f, base + 100, 40)
            t.data(f, base + 200, 60)
            t.data(f, base + 140, 60)
    t.add("sync")
    for f in busy:
        t.close(f)
    t.add("sync")
    t.read_bank(1, 10)
    return t

# BANK HANG
# A return that meets an island of its flow in classify while the writer finishes the job before.
# Every beat is placed at its cycle of the sequence, returns come 16 cycles after a run's last beat
# and scanner credits come back at once.
def hang(return_cycles=16, lead=0):
    t = Trace()
    t.add("returns", return_cycles - 1, 0)
    t.add("credits", 0)
    t.add("watch", 1000)
    if lead:
        t.add("idle", lead)
    t.add("mark")
    first, second = flow(3, 2), flow(3, 1)
    placed = [
        (76, "open", first, 0xAA7D8E66, 0, 0),
        (1405, "open", second, 0x7F738400, 0, 0),
        (1448, "data", second, 0x7F7389F4, 531, 2),
        (1609, "data", second, 0x7F738400, 14, 1),
        (1651, "data", second, 0x7F73840E, 32, 3),
        (1683, "data", first, 0xAA7DD3BA, 39, 1),
        (1685, "data", second, 0x7F7385C0, 15, 3),
        (1686, "data", first, 0xAA7DB108, 1414, 3),
    ]
    for at, kind, f, seq, length, port in placed:
        t.add("at", at)
        if kind == "open":
            t.open(f, seq)
        else:
            t.data(f, seq, length, port)
    t.add("sync")
    t.read_bank(3, 1)
    t.read(4, 3, 20)
    for f in (first, second):
        t.close(f)
    t.add("sync")
    t.read(3, 6, 30)
    t.read(3, 7, 31)
    return t


# FREED TAIL CELL
# A straight-through run's partly filled last cell is freed at its return while a queued job of the
# same flow still links from it, and an island of another flow takes the cell in between.
def relinked(return_cycles=16, lead=0):
    t = Trace()
    t.add("returns", return_cycles - 1, 0)
    t.add("credits", 0)
    t.add("watch", 1000)
    if lead:
        t.add("idle", lead)
    t.add("mark")
    a, b, c = flow(2, 0), flow(2, 1), flow(2, 2)
    placed = [
        (2287, "open", a, 0x9C44C18D, 0), (2481, "data", b, 0x40F95D4C, 40), (2855, "data", b, 0x40F96373, 23),
        (2861, "data", b, 0x40F97014, 11), (2882, "open", c, 0x3B38E221, 0), (2886, "data", c, 0x3B38E519, 25),
        (2888, "data", c, 0x3B38E221, 33), (3167, "data", c, 0x3B38E242, 46), (3170, "data", c, 0x3B38EAD4, 64),
        (3418, "data", b, 0x40F95B9C, 400), (3446, "data", c, 0x3B38E270, 18), (3448, "data", a, 0x9C44CFFA, 19),
        (4009, "open", b, 0xA0904E70, 0), (4010, "data", b, 0xA0904E70, 455), (4025, "data", c, 0x3B38E282, 673),
        (4047, "data", c, 0x3B38E532, 60), (4051, "data", c, 0x3B38E56E, 1394), (4151, "open", a, 0x8350F15B, 0),
        (4153, "data", a, 0x8350F15B, 17), (4157, "data", b, 0xA0905037, 481), (4221, "data", a, 0x8350F16C, 17),
        (4222, "data", c, 0x3B3902CE, 282), (4231, "data", b, 0xA09063A6, 313),
    ]
    for index, (at, kind, f, seq, length) in enumerate(placed):
        t.add("at", at)
        if kind == "open":
            t.open(f, seq)
        else:
            t.data(f, seq, length, index % 4)
    t.add("sync")
    for f in (a, b, c):
        t.close(f)
    t.add("sync")
    t.read_bank(2, 1)
    return t

# SEGMENT RATE OF ONE BANK
# 48 flows of bank 0 send 32-byte segments in turn, each straight through as a run of its own,
# with returns 1 cycle after a run's last beat. The bank must take a segment every second cycle.
def rate_flows(bank=0, count=48):
    flows = [flow(bank, 100 + i) for i in range(count)]
    return flows, {f: 4096 * (f & 255) for f in flows}


def rate_window(t, flows, position, length, rounds):
    t.add("rate_begin")
    for _ in range(rounds):
        for f in flows:
            t.data(f, position[f], length)
            position[f] += length


def segments():
    t = Trace()
    t.add("timing free")
    flows, position = rate_flows()
    for f in flows:
        t.open(f, position[f])
    t.add("sync")
    t.add("returns", 0, 0)
    rate_window(t, flows, position, 32, 42)
    t.add("rate_packets", "prompt", 500)
    t.add("sync")
    for f in flows:
        t.close(f)
    t.add("sync")
    t.read_bank(0, 1)
    return t


# RETURNS LATE BY 23 CYCLES
# The same traffic with returns 1 and then 23 cycles after a run's last beat, in 32-byte and
# 64-byte segments. The later returns must not slow the bank.
def slowreturns():
    t = Trace()
    t.add("timing free")
    flows, position = rate_flows()
    for f in flows:
        t.open(f, position[f])
    t.add("sync")
    for length, rounds in ((32, 42), (64, 25)):
        for delay in (1, 23):
            t.add("returns", delay - 1, 0)
            rate_window(t, flows, position, length, rounds)
            name = f"returns{delay}_{length}"
            t.add("rate_packets", name, 0 if delay == 1 else 500)
            if delay == 23:
                t.add("rate_compare", f"returns1_{length}")
            t.add("sync")
    for f in flows:
        t.close(f)
    t.add("sync")
    t.read_bank(0, 1)
    return t


# PACKETS OF AN ODD NUMBER OF BEATS
# Back-to-back packets of 2, 3 and 5 beats for bank 0, with the tracker answering credits in 6
# cycles. Reserved kinds are dropped, and the data segments are wholly stale, so nothing leaves the
# bank and only its input limits the rate, which must be a beat a cycle.
def oddpackets():
    t = Trace()
    t.add("returns", 10, 0)
    dropped, stale = flow(0, 10), flow(0, 11)
    t.open(stale, 0)
    for start in range(0, 16060, 1460):
        t.data(stale, start, 1460)
    t.add("sync")
    t.add("credits", "tracker", 6)
    for beats, count in ((2, 1000), (3, 700), (5, 420)):
        t.add("rate_begin")
        for _ in range(count):
            t.add("raw", 5, dropped, 0, 32 * beats, 0)
        t.add("rate_beats", f"reserved{beats}", 1000)
        t.add("sync")
    for beats, count in ((3, 700), (5, 420)):
        t.add("rate_begin")
        for i in range(count):
            t.data(stale, (32 * beats * i) % 15360, 32 * beats)
        t.add("rate_beats", f"stale{beats}", 1000)
        t.add("sync")
    t.add("credits", "tracker", 1)
    t.close(stale)
    t.add("sync")
    t.read_bank(0, 1)
    return t


# STALE BYTES OF PUNTED SEGMENTS
# Segments that start in bytes already sent and returned and are then punted NO_CELL or CONFLICT
# leave whole on the punt port, so their stale bytes must not count. A wholly stale segment counts.
def stale():
    t = Trace()
    t.write(0, 0, 1, 0b0010)
    t.add("returns", 10, 0)
    counted, starved, conflict = flow(0, 1), flow(0, 2), flow(0, 5)
    holders = [flow(0, 3), flow(0, 4)]
    for f in [counted, starved, conflict] + holders:
        t.open(f, 0)
    t.add("sync")
    t.data(counted, 0, 500)
    t.add("sync")
    t.data(counted, 100, 20)
    t.add("sync")
    t.read(0, 4, 2)

    # two other flows hold 240 cells each in islands, so 16 cells a half are left
    t.data(starved, 0, 200)
    t.add("sync")
    for f in holders:
        for start in range(32, 7712, 1024):
            t.data(f, start, min(1024, 7712 - start))
    t.add("sync")
    t.read(0, 6, 3)
    t.read(0, 7, 4)
    t.data(starved, 150, 1330)
    t.add("sync")
    t.read(0, 4, 5)
    for f in holders + [starved]:
        t.close(f)
    t.add("sync")

    # a last-wins retransmission over a straight-through run still out, one sent byte changed
    t.data(conflict, 0, 500, 1)
    t.add("sync")
    t.add("returns", "hold")
    t.data(conflict, 500, 100, 1)
    t.add("sync")
    t.data(conflict, 450, 200, 1, 0x33, 60, 1)
    t.add("sync")
    t.add("returns", 10, 0)
    t.add("sync")
    t.read(0, 4, 6)
    t.close(counted)
    t.close(conflict)
    t.add("sync")
    t.read_bank(0, 10)
    return t


# NEW CELLS BESIDE ONE ISLAND
# A segment that overlaps one island and has new bytes on one side of it only takes its new first
# and last cells from the cells fetched ahead, each from the half of its own cell. Every bank sees
# one such segment: new bytes before the island in banks 0 and 2 and after it in banks 1 and 3,
# the last new cell even in banks 0 and 1 and odd in banks 2 and 3. Four more flows of the bank
# then store islands of one even and one odd cell, so that both halves' cells fetched ahead turn
# over, and a cell written by two flows at once shows as wrong bytes when the holes are filled.
def edgecells():
    t = Trace()
    t.add("returns", "hold")
    plans = [(0, "before", 0), (1, "after", 0), (2, "before", 32), (3, "after", 32)]
    flows = [(flow(bank, 9), side, base) for bank, side, base in plans]
    others = [flow(bank, slot) for bank, _, _ in plans for slot in range(10, 14)]
    for f, side, base in flows:
        t.open(f, base)
    for f in others:
        t.open(f, 0)
    t.add("sync")

    # the island, then the segment over it
    for f, side, base in flows:
        if side == "before":
            t.data(f, base + 160, 128)
        else:
            t.data(f, base + 64, 96)
    t.add("sync")
    for f, side, base in flows:
        if side == "before":
            t.data(f, base + 64, 136)
        else:
            t.data(f, base + 100, 170)
    t.add("sync")
    for f in others:
        t.data(f, 64, 64)
    t.add("sync")

    # the bytes up to each hole send everything
    t.add("returns", 10, 0)
    for f, side, base in flows:
        t.data(f, base, 64)
    for f in others:
        t.data(f, 0, 64)
    t.add("sync")
    for f, side, base in flows:
        t.close(f)
    for f in others:
        t.close(f)
    t.add("sync")
    for bank, _, _ in plans:
        t.read_bank(bank, 10 + 10 * bank)
    return t


# KEPT CELLS AT A PACED SEGMENT RATE
# In each bank in turn, 48 flows send 96-byte segments straight through on a fixed schedule, 2
# every 9 cycles (0.667 beats a cycle), with returns 1, 8, 16 and 23 cycles after a run's last
# beat and the tracker answering credits in 6 cycles. That pace lies below the bank's segment
# rate and below 0.781 beats a cycle, so the bank must take every segment on time. Each return
# leaves three kept cells to free, and the bank keeps the pace only if it goes from one return's
# cells to the next without an idle cycle. A window may fall 0.005 beats a cycle short of the
# pace for the rounding of its ends.
def keptcells():
    t = Trace()
    t.add("timing free")
    t.add("credits", "tracker", 6)
    length, segments, cycles, count = 96, 2, 9, 400
    pace = 1000 * (length // 32) * segments // cycles
    for bank in range(4):
        flows, position = rate_flows(bank)
        for f in flows:
            t.open(f, position[f])
        t.add("sync")
        for delay in (1, 8, 16, 23):
            t.add("returns", delay - 1, 0)
            t.add("mark")
            t.add("rate_begin")
            for i in range(count):
                f = flows[i % len(flows)]
                t.add("at", 10 + i * cycles // segments)
                t.data(f, position[f], length)
                position[f] += length
            t.add("rate_beats", f"bank{bank}_returns{delay}", pace - 5)
            t.add("sync")
        for f in flows:
            t.close(f)
        t.add("sync")
        t.read_bank(bank, 10 * bank + 1)
    t.add("credits", "tracker", 1)
    return t


# RETRANSMITTED ISLAND
# A segment whose bytes are all held already is compared and stores nothing, so it charges no
# cell. Two islands then leave too few cells for a third one, which must be punted NO_CELL, and
# segments of closed slots behind it must still be answered.
def recompare():
    t = Trace()
    t.add("returns", 4, 0)
    held, other = flow(2, 40), flow(2, 41)
    start, other_start = 0x1000, 0x40000
    t.open(held, start)
    t.open(other, other_start)
    t.add("sync")
    t.data(held, start + 64, 9600)
    t.add("sync")
    t.read(2, 6, 1)
    t.read(2, 7, 2)
    t.data(held, start + 64, 9600)
    t.add("idle", 60)
    t.read(2, 6, 3)
    t.read(2, 7, 4)
    t.add("sync")
    t.data(held, start + 64, 9600)
    t.data(other, other_start + 64, 7680)
    for slot in range(100, 140):
        t.data(flow(2, slot), 0, 32)
    t.add("sync")
    t.read(2, 6, 5)
    t.read(2, 7, 6)
    t.data(held, start, 64)
    t.add("sync")
    for f in (held, other):
        t.close(f)
    t.add("sync")
    t.read_bank(2, 10)
    return t


CASES = {
    "workload": workload, "latency": latency, "reset": reset_case, "overlap": overlap, "holes": holes,
    "pool": pool, "reopen": reopen, "onebank": onebank, "sameslot": sameslot, "returns": returns,
    "config": config, "order": order, "hang": hang, "relinked": relinked,
    "segments": segments, "slowreturns": slowreturns, "oddpackets": oddpackets, "stale": stale,
    "keptcells": keptcells, "recompare": recompare, "heldstarts": heldstarts,
    "heldanswers": heldanswers, "queuedstates": queuedstates, "edgecells": edgecells,
}

# BENCH RUNS
# The sign-off allows twelve runs, so later cases run as further parts of a run on the same
# subject. Each part starts from a reset of the block and of the bench's settings.
RUNS = {
    "workload": ["workload"],
    "latency": ["latency"],
    "reset": ["reset"],
    "overlap": ["overlap", "stale", "edgecells"],
    "holes": ["holes"],
    "pool": ["pool", "relinked", "keptcells", "recompare"],
    "reopen": ["reopen"],
    "onebank": ["onebank", "oddpackets"],
    "sameslot": ["sameslot", "hang"],
    "returns": ["returns", "segments", "slowreturns", "heldstarts", "queuedstates"],
    "config": ["config", "heldanswers"],
    "order": ["order"],
}


def run_lines(name):
    lines = []
    for index, part in enumerate(RUNS[name]):
        if index > 0:
            lines.append(f"part {part}")
        lines += CASES[part]().lines + ["sync"]
    return lines


def bank_holes():
    with open(BANK) as handle:
        found = re.search(r"parameter\s+int\s+HOLES\s*=\s*(\d+)", handle.read())
    if not found:
        sys.exit(f"{BANK}: no default for HOLES")
    return int(found.group(1))


def main():
    if bank_holes() != HOLES:
        sys.exit(f"the model has HOLES = {HOLES} but the bank's default is {bank_holes()}")
    parts = [part for name in RUNS for part in RUNS[name]]
    if sorted(parts) != sorted(CASES):
        sys.exit("every case must be a part of exactly one run")
    names = sys.argv[1:] or sorted(RUNS)
    for name in names:
        lines = run_lines(name)
        trace_path = os.path.join(HERE, name + ".trace")
        with open(trace_path, "w") as handle:
            handle.write("# generated by tests/cases/make_cases.py\n")
            handle.write("\n".join(lines) + "\n")
        result = subprocess.run([sys.executable, MODEL, trace_path], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{name}: {result.stderr.strip()}")
        with open(os.path.join(HERE, name + ".expect"), "w") as handle:
            handle.write(f"# generated by model/reasm_model.py from {name}.trace\n")
            handle.write(result.stdout)
        print(f"{name}: {len(lines)} commands ({', '.join(RUNS[name])})")


if __name__ == "__main__":
    main()
