#!/usr/bin/env python3
# Reference model of the reassembly engine at its ports.
#
# usage: reasm_model.py TRACE > EXPECT
#
# A trace holds one command a line ('#' starts a comment). Sequence numbers are decimal, taken modulo 2^32.
#   open FLOW SEQ                          close FLOW
#   data FLOW SEQ LENGTH PORT XOR START N  segment; bytes START..START+N-1 of it are XORed with XOR
#   raw KIND FLOW SEQ LENGTH PORT          any other descriptor (reserved kinds, zero length)
#   write TARGET ADDRESS TAG VALUE         read TARGET ADDRESS TAG
#   idle CYCLES                            sync (wait until the block is quiet)
#   returns hold | burst | LATENCY JITTER [LIMIT]
#                                          scanner state returns (LIMIT: hold after that many more)
#   returns delay FLOW CYCLES              returns of FLOW come CYCLES later than the others
#   returns port N                         a single return goes on srN (the other port when srN is taken)
#   double FLOW STATE                      the next return of FLOW also comes on sr1 in the same cycle
#   credits hold | free | LATENCY          scanner credits after each beat (free: after 2 cycles)
#   tready 0 | 1 | random                  punt back-pressure
#   reset DELAY LOW FLOW [CHECK]           rst_n low DELAY cycles from now for LOW cycles, stray return for FLOW after;
#                                          CHECK 1: everything expected before it must have been seen by then
#   after_reset                            commands from here on follow the reset; those before it may be cut short
#   part NAME                              the next part of the run, from a reset of the block and of every setting
#   stray FLOW STATE                       state return for a flow with no run out
#   beats N                                each scanner port took exactly N beats since 'credits hold'
#   runs RUNS RETURNS                      runs started and returns given since the last reset
#   rate_begin | rate_end [NAME] MILLI     accepted data beats per cycle between the two, at least MILLI/1000;
#                                          a named window is reported as a phase and gives no figure
#   latency                                report the idle latency of every run start
#   gaps PERCENT                           idle cycles between ingress beats at random
#   rate_packets | rate_beats NAME MILLI   steady packets or beats per cycle of the window, at least MILLI/1000
#   rate_compare NAME                      the last such window runs no slower than window NAME
#   mark                                   cycle 0 for 'at'
#   at CYCLE                               the next packet's first beat is at the pins CYCLE cycles after the mark
#   watch CYCLES                           a beat may wait at most CYCLES for an ingress credit with punt_tready high
#   timing free                            run timing is left open: outcomes follow runs that start and return
#                                          at once, and the trace must keep clear of timing-dependent cases
# Byte i of a segment is byte_value(flow, seq + i), XORed where the segment says so.
#
# The expectation lists, per reset epoch, each flow's scanner bytes in order, its punt records, its alerts
# and every config answer. Run timing inside the block is free, so every event is applied to two copies:
# one in which runs start and return only at 'sync', one in which they do so at once. Any output on which
# the two disagree makes the trace ambiguous and is refused; counters that may differ get a range.

import copy
import sys

M32 = 0xFFFFFFFF
CELL = 32
HOLES = 3              # must match the bank's default
OFFSET_BITS = {3: 16, 4: 14, 5: 13, 6: 11}[HOLES]
WINDOW = 1 << OFFSET_BITS
UNSENT_LIMIT = WINDOW - 1
WALK_LIMIT = 8
WALK_MARGIN = 2
CELLS_PER_HALF = 256
RESERVE = 16           # cells per half kept for in-order data; the pool case holds for 1 to 16

KIND_DATA, KIND_OPEN, KIND_CLOSE, KIND_WRITE, KIND_READ = 0, 1, 2, 3, 4
REASON = {"CONFIG": 0, "WINDOW": 1, "HOLES": 2, "NO_CELL": 3, "WALK": 4, "SLOW": 5, "FLUSH": 6,
          "CLOSED": 7, "ALERT": 8, "CONFLICT": 9}
BANK_REGISTERS = ["POLICY", "SEGMENTS", "PUNTS", "ALERTS", "STALE_BYTES", "DROPPED", "FREE_EVEN", "FREE_ODD"]
RELEASE_REGISTERS = ["RUNS", "RETURNS", "DROPPED_RETURNS", "SCRATCH"]


class Ambiguous(Exception):
    pass


def byte_value(flow, seq):
    x = ((seq & M32) * 0x9E3779B1 + flow * 0x85EBCA77) & M32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & M32
    x ^= x >> 12
    return x & 0xFF


def half_of(pos):
    return (pos >> 5) & 1


def cell_of(pos):
    return pos - (pos & (CELL - 1))


# FLOW STATE
class Flow:
    def __init__(self, number):
        self.number = number
        self.open = False
        self.slow = False
        self.busy = False
        self.expected = 0      # end of the bytes received in order
        self.release = 0       # next byte to send to a scanner
        self.kept = 0          # oldest byte still compared (sent by the run out)
        self.buffer = {}       # position -> xor, bytes at or after kept
        self.run_cells = set()  # cells of a closed incarnation freed by its return

    def position(self, seq):
        delta = (seq - self.expected) & M32
        if delta >= 1 << 31:
            delta -= 1 << 32
        return self.expected + delta

    def occupied(self):
        return {cell_of(p) for p in self.buffer} | self.run_cells

    def islands(self):
        # sorted (start, end) of buffered bytes past expected
        positions = sorted(p for p in self.buffer if p >= self.expected)
        spans = []
        for p in positions:
            if spans and spans[-1][1] == p:
                spans[-1][1] = p + 1
            else:
                spans.append([p, p + 1])
        return [tuple(s) for s in spans]


class Block:
    def __init__(self):
        self.flows = [Flow(n) for n in range(1024)]
        self.policy = [0] * 4
        self.counters = [{name: 0 for name in BANK_REGISTERS[1:6]} for _ in range(4)]
        self.release_counters = {"RUNS": 0, "RETURNS": 0, "DROPPED_RETURNS": 0, "SCRATCH": 0}
        self.returns_held = False
        self.streams = {}

    # CELL POOL
    def free_cells(self, bank):
        used = [0, 0]
        for flow in self.flows[bank * 256:(bank + 1) * 256]:
            for cell in flow.occupied():
                used[half_of(cell)] += 1
        return [CELLS_PER_HALF - used[0], CELLS_PER_HALF - used[1]]

    # RUNS AND RETURNS
    def start_runs(self):
        for flow in self.flows:
            if flow.open and not flow.busy and not flow.slow and flow.release < flow.expected:
                flow.busy = True
                stream = self.streams.setdefault(flow.number, [])
                stream.extend((p, flow.buffer[p]) for p in range(flow.release, flow.expected))
                flow.release = flow.expected
                self.release_counters["RUNS"] += 1

    def take_returns(self):
        for flow in self.flows:
            if flow.busy:
                flow.busy = False
                self.release_counters["RETURNS"] += 1
                flow.run_cells = set()
                # a partly sent last cell goes with its sent bytes unless it still holds unsent ones
                if flow.open:
                    for p in [p for p in flow.buffer if p < flow.release]:
                        del flow.buffer[p]
                    flow.kept = flow.release

    def settle(self):
        while True:
            self.start_runs()
            if self.returns_held or not any(f.busy for f in self.flows):
                return
            self.take_returns()

    # FLUSH
    # the bytes of one flush may have come in on several ports, so its record carries port 0
    def flush(self, flow, reason, records):
        unsent = sorted(p for p in flow.buffer if p >= flow.release)
        if unsent:
            cells = []
            for p in unsent:
                base = cell_of(p)
                if not cells or cells[-1][0] != base:
                    cells.append([base, 0, [0] * CELL])
                cells[-1][1] |= 1 << (p - base)
                cells[-1][2][p - base] = flow.buffer[p]
            records.append(("flush", flow.number, reason, 0, cells))
        for p in unsent:
            del flow.buffer[p]
        if flow.busy:
            # the run out still needs its own cells, so they are freed by its return
            flow.run_cells = {cell_of(p) for p in flow.buffer}
            flow.buffer = {}
        flow.expected = flow.release

    def turn_slow(self, flow, records):
        self.flush(flow, REASON["FLUSH"], records)
        flow.slow = True

    # SEGMENT
    def data(self, flow_number, seq, length, port, xor, xstart, xlength):
        records = []
        alerts = []
        bank = flow_number >> 8
        counters = self.counters[bank]
        flow = self.flows[flow_number]
        counters["SEGMENTS"] += 1
        stale = (0, 0)

        def punt(reason):
            counters["PUNTS"] += 1
            records.append(("punt", flow_number, REASON[reason], port, seq, length, xor, xstart, xlength))

        if not flow.open:
            punt("CLOSED")
            return records, alerts, stale
        if flow.slow:
            punt("SLOW")
            return records, alerts, stale

        start = flow.position(seq)
        end = start + length
        values = {start + i: (xor if xstart <= i < xstart + xlength else 0) for i in range(length)}
        reach = flow.expected
        while start <= reach < end or reach in flow.buffer:
            reach += 1
        if end - 1 - flow.expected > WINDOW - 1 or reach - flow.release > UNSENT_LIMIT:
            punt("WINDOW")
            self.turn_slow(flow, records)
            return records, alerts, stale

        stale = sum(1 for p in values if p < flow.kept)
        stale = (stale, stale)
        overlap = [p for p in values if p >= flow.kept and p in flow.buffer]
        new = [p for p in values if p >= flow.kept and p not in flow.buffer]

        # hole count after the segment
        held = set(p for p in flow.buffer if p >= flow.expected) | set(p for p in new if p >= flow.expected)
        holes = 0
        if held:
            last = max(held)
            inside = False
            for p in range(flow.expected, last + 1):
                if p not in held and not inside:
                    holes += 1
                inside = p not in held
        # a punted segment leaves whole, so none of its bytes counts as stale
        if holes > HOLES:
            punt("HOLES")
            self.turn_slow(flow, records)
            return records, alerts, (0, 0)

        # cells for the new bytes
        occupied = flow.occupied()
        needed = [0, 0]
        for cell in {cell_of(p) for p in new} - occupied:
            needed[half_of(cell)] += 1
        in_order = start <= flow.expected
        free = self.free_cells(bank)
        for half in (0, 1):
            limit = free[half] if in_order else free[half] - RESERVE
            if needed[half] > limit:
                punt("NO_CELL")
                self.turn_slow(flow, records)
                return records, alerts, (0, 0)

        # overlap walk from the nearest hole before the overlapped bytes, else from the chain head;
        # past the first overlapped cell the walk keeps step with the beats, so only the links before it count
        if overlap:
            chain = sorted(occupied - flow.run_cells)
            first = min(overlap)
            origin = chain[0]
            for hole_start, _ in self.holes(flow):
                if hole_start <= first:
                    origin = cell_of(hole_start - 1)
            if origin not in chain:
                origin = chain[0]
            depth = chain.index(cell_of(first)) - chain.index(origin)
            limit = WALK_LIMIT + (length + CELL - 1) // CELL
            if abs(depth - limit) < WALK_MARGIN:
                raise Ambiguous(f"flow {flow_number} walk depth {depth} is near the limit {limit}")
            if depth > limit:
                punt("WALK")
                self.turn_slow(flow, records)
                return records, alerts, (0, 0)

        # compare
        differing = [p for p in overlap if flow.buffer[p] != values[p]]
        by_cell = {}
        for p in differing:
            base = cell_of(p)
            entry = by_cell.setdefault(base, [0, [0] * CELL])
            entry[0] |= 1 << (p - base)
            entry[1][p - base] = values[p]
        for base in sorted(by_cell):
            alerts.append(("alert", flow_number, port, base, by_cell[base][0], by_cell[base][1]))
        counters["ALERTS"] += len(by_cell)
        last_wins = (self.policy[bank] >> port) & 1
        if last_wins and any(p < flow.release for p in differing):
            punt("CONFLICT")
            self.turn_slow(flow, records)
            return records, alerts, (0, 0)
        if last_wins:
            for p in differing:
                flow.buffer[p] = values[p]

        # store
        for p in new:
            flow.buffer[p] = values[p]
        while flow.expected in flow.buffer:
            flow.expected += 1
        return records, alerts, stale

    def holes(self, flow):
        spans = flow.islands()
        gaps = []
        at = flow.expected
        for s, e in spans:
            if s > at:
                gaps.append((at, s))
            at = e
        return gaps

    # OPEN AND CLOSE
    def close(self, flow_number, records):
        flow = self.flows[flow_number]
        if flow.open and not flow.slow:
            self.flush(flow, REASON["CLOSED"], records)
        elif flow.open:
            flow.buffer = {p: v for p, v in flow.buffer.items() if p < flow.release}
        if flow.busy:
            flow.run_cells = flow.occupied()
        flow.buffer = {}
        flow.open = False

    def open(self, flow_number, seq, records):
        flow = self.flows[flow_number]
        if flow.open:
            self.close(flow_number, records)
        flow.open = True
        flow.slow = False
        flow.expected = flow.release = flow.kept = seq
        flow.buffer = {}

    # CONFIG
    def config(self, write, target, address, value):
        if target > 4:
            return 4, 2, ("any", 0, 0)
        if target == 4:
            if address >= len(RELEASE_REGISTERS):
                return 4, 1, ("any" if write else "exact", 0, 0)
            name = RELEASE_REGISTERS[address]
            if name == "SCRATCH":
                if write:
                    self.release_counters["SCRATCH"] = value & M32
                return 4, 0, ("exact", self.release_counters["SCRATCH"], 0)
            if name in ("RUNS", "RETURNS"):
                return 4, 0, (name.lower(), 0, 0)
            return 4, 0, ("exact", self.release_counters[name], 0)
        if address >= len(BANK_REGISTERS):
            return target, 1, ("any" if write else "exact", 0, 0)
        name = BANK_REGISTERS[address]
        if name == "POLICY":
            if write:
                self.policy[target] = value & 0xF
            return target, 0, ("exact", self.policy[target], 0)
        if name in ("FREE_EVEN", "FREE_ODD"):
            return target, 0, ("exact", self.free_cells(target)[address - 6], 0)
        return target, 0, ("exact", self.counters[target][name], 0)


# TRACE
def parse(line):
    words = line.split("#", 1)[0].split()
    return words


class Model:
    def __init__(self):
        self.epoch = 0
        self.lazy = Block()
        self.eager = Block()
        self.output = ["epoch 0"]
        self.snapshot = copy.deepcopy(self.lazy.counters)
        self.stale_low = [0] * 4
        self.stale_high = [0] * 4
        self.strays = 0
        self.free_timing = False
        self.synced = True
        self.streams = {}

    def both(self, action):
        results = []
        if self.free_timing:
            result = action(self.eager)
            self.eager.settle()
            return [result, result]
        for block in (self.lazy, self.eager):
            results.append(action(block))
        self.eager.settle()
        return results

    def emit_records(self, records):
        for record in records:
            if record[0] == "punt":
                _, flow, reason, port, seq, length, xor, xstart, xlength = record
                self.output.append(f"punt {flow} {reason} {port} {seq & M32} {length} {xor} {xstart} {xlength}")
            elif record[0] == "flush":
                _, flow, reason, port, cells = record
                self.output.append(f"flush {flow} {reason} {port} {len(cells)}")
                for base, keep, xors in cells:
                    mask = "".join(f"{x:02x}" for x in reversed(xors))
                    self.output.append(f"cell {base & M32} {keep:08x} {mask}")
            else:
                _, flow, port, base, keep, xors = record
                mask = "".join(f"{x:02x}" for x in reversed(xors))
                self.output.append(f"alert {flow} {port} {base & M32} {keep:08x} {mask}")

    def run(self, lines, name):
        for number, line in enumerate(lines, 1):
            words = parse(line)
            if not words:
                continue
            try:
                self.command(words)
            except Ambiguous as error:
                sys.exit(f"{name}:{number}: ambiguous: {error}")
        self.end_epoch()
        return self.output

    def command(self, words):
        op = words[0]
        n = [int(w) for w in words[1:] if w.lstrip("-").isdigit()]
        if op in ("open", "close", "data", "raw"):
            self.synced = False
        if op == "open":
            results = self.both(lambda b: self.open_flow(b, n[0], n[1]))
            self.agree(results, "open")
        elif op == "close":
            results = self.both(lambda b: self.close_flow(b, n[0]))
            self.agree(results, "close")
        elif op == "data":
            flow, seq, length, port, xor, xstart, xlength = n
            if length == 0:
                self.both(lambda b: b.counters[flow >> 8].__setitem__("DROPPED", b.counters[flow >> 8]["DROPPED"] + 1))
                return
            results = self.both(lambda b: self.data_segment(b, flow, seq, length, port, xor, xstart, xlength))
            (lazy_records, lazy_alerts, lazy_stale), (eager_records, eager_alerts, eager_stale) = results
            if self.free_timing:
                lazy_records, lazy_alerts = eager_records, eager_alerts
                lazy_stale = (0, eager_stale[1])
            elif lazy_records != eager_records or lazy_alerts != eager_alerts:
                raise Ambiguous(f"data {' '.join(words[1:])} has outcomes that depend on run timing")
            bank = flow >> 8
            self.stale_low[bank] += min(lazy_stale[0], eager_stale[0])
            self.stale_high[bank] += max(lazy_stale[1], eager_stale[1])
            self.emit_records(lazy_records)
            self.emit_records(lazy_alerts)
        elif op == "raw":
            kind, flow, seq, length, port = n
            if kind == KIND_DATA and length == 0 or kind > KIND_READ:
                self.both(lambda b: b.counters[flow >> 8].__setitem__("DROPPED", b.counters[flow >> 8]["DROPPED"] + 1))
            else:
                raise Ambiguous("raw is only for dropped descriptors")
        elif op in ("write", "read"):
            target, address, tag = n[0], n[1], n[2]
            value = n[3] if op == "write" else 0
            results = self.both(lambda b: b.config(op == "write", target, address, value))
            (source, status, (mode, low, _)), (_, _, (_, high, _)) = results
            if mode == "exact" and target < 4 and address == 4:
                low, high = self.stale_low[target], self.stale_high[target]
                mode = "range"
            elif mode == "exact" and not self.synced and target < 4 and address in (6, 7):
                low, high, mode = 0, CELLS_PER_HALF, "range"
            elif mode == "exact" and not self.synced and target < 4 and 1 <= address <= 5:
                name = BANK_REGISTERS[address]
                low, high, mode = self.snapshot[target][name], self.eager.counters[target][name], "range"
            elif mode == "exact" and target == 4 and address == 2:
                low = high = self.strays
            elif mode == "exact" and low != high:
                low, high = min(low, high), max(low, high)
                mode = "range"
            if mode == "exact":
                high = low
            self.output.append(f"answer {source} {address} {tag & 0xFFF} {status} {mode} {low} {high}")
        elif op == "sync":
            self.eager.settle()
            if self.free_timing:
                self.lazy = copy.deepcopy(self.eager)
            self.lazy.settle()
            self.check_same()
            self.synced = True
            self.snapshot = copy.deepcopy(self.eager.counters)
        elif op == "timing":
            self.free_timing = words[1] == "free"
        elif op == "returns" and words[1] in ("delay", "port"):
            pass
        elif op == "returns":
            held = words[1] == "hold"
            self.lazy.returns_held = held
            self.eager.returns_held = held
            self.eager.settle()
        elif op in ("stray", "double", "echo"):
            self.strays += 1
        elif op == "after_reset":
            self.end_epoch()
            self.epoch += 1
            self.output.append(f"epoch {self.epoch}")
            self.lazy = Block()
            self.eager = Block()
            self.snapshot = copy.deepcopy(self.lazy.counters)
            self.synced = True
            self.free_timing = False
            self.stale_low = [0] * 4
            self.stale_high = [0] * 4
            self.strays = 1
        elif op == "part":
            self.end_epoch()
            epoch, output = self.epoch + 1, self.output
            self.__init__()
            self.epoch = epoch
            self.output = output + [f"epoch {epoch}"]
        elif op in ("gaps", "reset", "idle", "credits", "tready", "beats", "runs", "rate_begin", "rate_end",
                    "latency", "rate_packets", "rate_beats", "rate_compare", "mark", "at", "watch"):
            pass
        else:
            raise Ambiguous(f"unknown command {op}")

    def agree(self, results, what):
        if results[0] != results[1] and not self.free_timing:
            raise Ambiguous(f"{what} has outcomes that depend on run timing")
        self.emit_records(results[0])

    def open_flow(self, block, flow, seq):
        records = []
        block.open(flow, seq, records)
        return records

    def close_flow(self, block, flow):
        records = []
        block.close(flow, records)
        return records

    def data_segment(self, block, flow, seq, length, port, xor, xstart, xlength):
        return block.data(flow, seq, length, port, xor, xstart, xlength)

    def check_same(self):
        for a, b in zip(self.lazy.flows, self.eager.flows):
            if (a.release, a.expected, a.busy, a.buffer, a.slow) != (b.release, b.expected, b.busy, b.buffer, b.slow):
                raise Ambiguous(f"flow {a.number} differs after sync")

    # scanner bytes of each flow as pieces of one xor each, from the copy that released the most
    def end_epoch(self):
        self.eager.settle()
        for flow in sorted(self.eager.streams):
            piece = None
            for position, xor in self.eager.streams[flow]:
                if piece and piece[0] + piece[1] == position and piece[2] == xor:
                    piece[1] += 1
                    continue
                if piece:
                    self.output.append(f"scan {flow} {piece[0] & M32} {piece[1]} {piece[2]}")
                piece = [position, 1, xor]
            if piece:
                self.output.append(f"scan {flow} {piece[0] & M32} {piece[1]} {piece[2]}")


def main():
    name = sys.argv[1]
    with open(name) as handle:
        lines = handle.readlines()
    output = Model().run(lines, name)
    print("\n".join(output))


if __name__ == "__main__":
    main()
