#!/usr/bin/env python3
import argparse
import random
import sys

import numpy as np

from write_buffer_bound import keeps_model, search, slots_held

PORTS = 16
CONTEXTS = 32
WORD_BYTES = 32
FRAME_BYTES = 28              # 8-byte header and a 20-byte fragment
LOAD_WORDS = 62               # words in any 100 cycles
RUN_MAX = 8
SLOTS_NOW = 8
BANK_LIMIT = 2
WRITE_DELAY = 2               # beat to earliest write-back, as slots_held takes it

# SIZES AND AREAS
# Slot: 256-bit residue, 8-bit row, 2-bit state and the claim bit (reasm_lookup).
SLOT_FLOPS = 256 + 8 + 2 + 1
# An open copy of a port in the merge (plan, Size).
OPEN_COPY_FLOPS = 320
DFF_UM2 = 0.2916              # DFFHQNx1, synthesized netlist of 147,526 cells
AO22_UM2 = 0.13122            # AO22x1, one bit of a two-way select
XOR2_UM2 = 0.13122
CORE_UM2 = 329.184 * 206.010
CELLS_UM2 = 25503.1 + 7383.6  # floorplan of the RTL after e579938
CEILING_PCT = 48.5


def area_left():
    return CORE_UM2 * CEILING_PCT / 100 - CELLS_UM2


# BANK FUNCTIONS
# A function is usable when some id bit j flips the bank on its own, since the
# row is then the id without bit j and needs no table.
def row_bit(table):
    for j in range(5):
        if all(table[p][i] != table[p][i ^ (1 << j)] for p in range(PORTS) for i in range(CONTEXTS)):
            return j
    return None


def parity(value):
    return bin(value).count("1") & 1


def xor_function(id_mask, port_mask):
    return [[parity(i & id_mask) ^ parity(p & port_mask) for i in range(CONTEXTS)] for p in range(PORTS)]


def bit(value, n):
    return (value >> n) & 1


HASHES = {
    "id0 ^ port0 (first build)": lambda p, i: bit(i, 0) ^ bit(p, 0),
    "parity(id) ^ port0 (RTL)": lambda p, i: parity(i) ^ bit(p, 0),
    "id0 ^ maj(id1..id3) ^ port0": lambda p, i: bit(i, 0) ^ (bit(i, 1) + bit(i, 2) + bit(i, 3) >= 2) ^ bit(p, 0),
    "parity(id) ^ id1&id3 ^ port0": lambda p, i: parity(i) ^ (bit(i, 1) & bit(i, 3)) ^ bit(p, 0),
    "id0 ^ bit1 of (id[4:1] + port)": lambda p, i: bit(i, 0) ^ bit((i >> 1) + p, 1),
    "id0 ^ bit0 of (id[4:1] + port)": lambda p, i: bit(i, 0) ^ bit((i >> 1) + p, 0),
    "id0 ^ bit0 of (id[4:1] * 3 + port)": lambda p, i: bit(i, 0) ^ bit(((i >> 1) * 3 + p) >> 1, 0),
    "parity(id ^ port rotated)": lambda p, i: parity(i ^ (((p << 1) | (p >> 3)) & 31)),
}


def hash_function(rule):
    return [[rule(p, i) & 1 for i in range(CONTEXTS)] for p in range(PORTS)]


def all_functions():
    functions = {}
    for id_mask in range(1, 32):
        for port_mask in range(16):
            name = f"xor id {id_mask:05b} port {port_mask:04b}"
            functions[name] = xor_function(id_mask, port_mask)
    for name, rule in HASHES.items():
        functions[name] = hash_function(rule)
    return functions


# TRAFFIC
# Each port sends 28-byte frames back to back, each a 20-byte fragment with
# LF=0, on its contexts in turn. A header that starts in lane 7 straddles and
# goes with the next word, so a port has two headers in one word of seven.
def arrival_pattern(cycles, rng, spread):
    valid = np.zeros(cycles, dtype=bool)
    recent = []
    run = 0
    for cycle in range(cycles):
        while recent and recent[0] <= cycle - 100:
            recent.pop(0)
        if spread:
            want = (cycle * LOAD_WORDS) // 100 != ((cycle + 1) * LOAD_WORDS) // 100
        else:
            want = rng.random() < 0.75
        if want and len(recent) < LOAD_WORDS and run < RUN_MAX:
            valid[cycle] = True
            recent.append(cycle)
            run += 1
        else:
            run = 0
    return valid


def make_traffic(ids, cycles, seed, aligned):
    rng = random.Random(seed)
    valid = arrival_pattern(cycles, rng, aligned)
    phase = [0 if aligned else rng.randrange(FRAME_BYTES) for _ in range(PORTS)]
    start = [0 if aligned else rng.randrange(len(ids[p])) for p in range(PORTS)]
    offset = [0] * PORTS
    frame = [0] * PORTS
    words = []
    order = []
    for cycle in np.nonzero(valid)[0]:
        if not order:
            order = list(range(PORTS))
            if not aligned:
                rng.shuffle(order)
        port = order.pop(0)
        end = offset[port] + WORD_BYTES
        frames = []
        while True:
            header = phase[port] + frame[port] * FRAME_BYTES
            if header + 7 >= end:
                break
            if header + 7 >= offset[port]:
                frames.append(ids[port][(start[port] + frame[port]) % len(ids[port])])
            frame[port] += 1
        offset[port] = end
        words.append((int(cycle), port, frames))
    return words


def turn(pattern):
    return [list(pattern(p)) for p in range(PORTS)]


REVIEW_FAMILIES = {
    "ids of the port's parity in turn (16 a port)": turn(lambda p: range(p % 2, CONTEXTS, 2)),
    "ids of the port's parity in turn (4 a port, review_bank_parity)": turn(lambda p: [p % 2 + 2 * k for k in range(4)]),
    "blocks of ids 0 to 31 in turn": turn(lambda p: range(CONTEXTS)),
    "contexts that alternate banks (ids 0 and 1)": turn(lambda p: [0, 1]),
}

PLAIN_PATTERNS = {}
for size in (2, 4, 8, 16):
    for base in range(0, CONTEXTS, size):
        if base in (0, size, CONTEXTS - size):
            PLAIN_PATTERNS[f"block of {size} at {base}"] = turn(lambda p, s=size, b=base: range(b, b + s))
for stride in (2, 4, 8, 16):
    for first in range(stride):
        if first in (0, 1, stride - 1):
            PLAIN_PATTERNS[f"stride {stride} from {first}"] = turn(lambda p, s=stride, f=first: range(f, CONTEXTS, s))
    PLAIN_PATTERNS[f"stride {stride} from the port's parity"] = turn(lambda p, s=stride: range(p % 2, CONTEXTS, s))
    PLAIN_PATTERNS[f"stride {stride} from port mod {stride}"] = turn(lambda p, s=stride: range(p % s, CONTEXTS, s))


# ACCESSES AS THE ARRIVAL MODEL COUNTS THEM
# A switch reads the new context's residue when its SDU is open and writes
# back the context it leaves when that SDU is open. Every fragment has LF=0.
def accesses(words, victim=False):
    open_id = [None] * PORTS
    last_closed = [None] * PORTS
    sdu_open = set()
    cycle_list, port_list, id_list, kind_list = [], [], [], []

    def access(cycle, port, ident, kind):
        cycle_list.append(cycle)
        port_list.append(port)
        id_list.append(ident)
        kind_list.append(kind)

    for cycle, port, frames in words:
        for ident in frames:
            previous = open_id[port]
            if ident == previous:
                continue
            if victim and ident == last_closed[port]:
                last_closed[port] = previous
            else:
                if (port, ident) in sdu_open:
                    access(cycle, port, ident, 0)
                leaving = last_closed[port] if victim else previous
                if leaving is not None and (port, leaving) in sdu_open:
                    access(cycle, port, leaving, 1)
                if victim:
                    last_closed[port] = previous
            open_id[port] = ident
            sdu_open.add((port, ident))
    return (np.array(cycle_list, dtype=np.int64), np.array(port_list, dtype=np.int64),
            np.array(id_list, dtype=np.int64), np.array(kind_list, dtype=np.int64))


# R falls by one each cycle, never below zero, then rises by the cycle's
# accesses: a Lindley recursion, so R(t) = a(t) + X(t-1) - min X up to t-1
# with X the running sum of a - 1.
def r_series(counts, service=1):
    steps = counts - service
    running = np.concatenate(([0], np.cumsum(steps)[:-1]))
    return counts + running - np.minimum.accumulate(np.minimum(running, 0))


def bank_figures(events, table, cycles, skip):
    cycle, port, ident, _ = events
    banks = np.asarray(table)[port, ident]
    peaks, windows = [], []
    for b in (0, 1):
        counts = np.bincount(cycle[banks == b], minlength=cycles)[:cycles]
        series = r_series(counts)
        peaks.append(int(series[skip:].max()))
        total = np.concatenate(([0], np.cumsum(counts)))
        windows.append(int((total[100:] - total[:-100])[skip:].max()))
    return max(peaks), max(windows)


def lower_bound(events, cycles, skip):
    counts = np.bincount(events[0], minlength=cycles)[:cycles]
    both = r_series(counts, service=2)
    return int((both[skip:].max() + 1) // 2)


# BANK PATH, CYCLE BY CYCLE
# Reads take the bank in the beat's cycle. A write-back is reserved with the
# beat and drains from two cycles later, in a cycle without a read. A fetch
# whose context waits in the write buffer takes that copy and frees the slot
# with no read and no write-back. With the buffer full and a copy ready, the
# drain takes the bank ahead of a read. The skid buffer holds the word at S5
# and 4 more. A beat that cannot go waits whole, where the RTL may send a
# shorter first part.
class BankPath:
    def __init__(self, table, depth=None, bypass=True, victim=False, lazy_free=None):
        self.table = table
        self.depth = depth
        self.bypass = bypass
        self.victim = victim
        self.lazy_free = lazy_free

    def beats(self, port, frames, state):
        open_id, last_closed, sdu_open = state
        result = []
        current = []
        fetch_banks = set()
        evict_banks = set()
        for ident in frames:
            previous = open_id[port]
            if ident == previous:
                continue
            fetch = evict = None
            if self.victim and ident == last_closed[port]:
                last_closed[port] = previous
            else:
                fetch = (ident, (port, ident) in sdu_open)
                leaving = last_closed[port] if self.victim else previous
                if leaving is not None and (port, leaving) in sdu_open:
                    evict = leaving
                if self.victim:
                    last_closed[port] = previous
            open_id[port] = ident
            sdu_open.add((port, ident))
            fetch_bank = self.table[port][ident] if fetch else None
            evict_bank = self.table[port][evict] if evict is not None else None
            if current and (fetch_bank in fetch_banks or evict_bank in evict_banks):
                result.append(current)
                current, fetch_banks, evict_banks = [], set(), set()
            current.append((port, fetch, evict))
            if fetch_bank is not None:
                fetch_banks.add(fetch_bank)
            if evict_bank is not None:
                evict_banks.add(evict_bank)
        result.append(current)
        return result

    def run(self, words, cycles, raw=None):
        state = ([None] * PORTS, [None] * PORTS, set())
        slots = [[], []]           # [context, ready cycle, claimed]
        queue = []                 # [arrival, beats left]
        arrivals = {}
        if raw is None:
            for cycle, port, frames in words:
                arrivals[cycle] = (port, frames)
        else:
            for cycle, beats in raw:
                arrivals[cycle] = beats
        counted = {"read": 0, "write": 0, "bypass": 0, "drops": 0, "waits": 0, "peak": 0, "delay": 0, "grows": False}
        self.done = ([], [])
        freed_next = [[], []]
        for cycle in range(cycles + 64):
            for b in (0, 1):
                for entry in freed_next[b]:
                    slots[b].remove(entry)
                freed_next[b] = []
            reading = [False, False]
            ready = [[s for s in slots[b] if s[1] is not None and s[1] <= cycle and not s[2]] for b in (0, 1)]
            full = [self.depth is not None and len(slots[b]) >= self.depth for b in (0, 1)]
            force = [bool(ready[b]) and full[b] for b in (0, 1)]

            # S5 beat
            if queue:
                arrival, beats = queue[0]
                beat = beats[0]
                need_slot = [0, 0]
                fits = True
                plan = []
                for port, fetch, evict in beat:
                    if fetch is not None:
                        ident, has_residue = fetch
                        b = self.table[port][ident]
                        copy = None
                        if self.bypass:
                            copy = next((s for s in slots[b] if s[0] == (port, ident) and not s[2]), None)
                        if copy is not None:
                            plan.append(("bypass", b, copy))
                        elif has_residue:
                            if force[b]:
                                fits = False
                            plan.append(("read", b, None))
                    if evict is not None:
                        b = self.table[port][evict]
                        need_slot[b] += 1
                        plan.append(("evict", b, (port, evict)))
                for b in (0, 1):
                    if self.depth is not None and need_slot[b] and len(slots[b]) + need_slot[b] > self.depth:
                        fits = False
                if fits:
                    for kind, b, item in plan:
                        if kind == "read":
                            reading[b] = True
                            counted["read"] += 1
                            self.done[b].append(arrival)
                        elif kind == "bypass":
                            item[2] = True
                            freed_next[b].append(item)
                            counted["bypass"] += 1
                        else:
                            slots[b].append([item, cycle + WRITE_DELAY, False, arrival])
                    beats.pop(0)
                    if not beats:
                        queue.pop(0)
                        counted["delay"] = max(counted["delay"], cycle - arrival)
                else:
                    counted["waits"] += 1

            # drain
            for b in (0, 1):
                ready[b] = [s for s in ready[b] if not s[2]]
                if reading[b] or not ready[b]:
                    continue
                if self.lazy_free is not None and self.depth is not None and not force[b] \
                        and self.depth - len(slots[b]) > self.lazy_free:
                    continue
                oldest = min(ready[b], key=lambda s: s[1])
                freed_next[b].append(oldest)
                counted["write"] += 1
                self.done[b].append(oldest[3])
            counted["peak"] = max(counted["peak"], len(slots[0]), len(slots[1]))
            if counted["peak"] > 256:
                counted["grows"] = True
                break

            # arrival at S4
            if cycle in arrivals:
                if raw is None:
                    port, frames = arrivals[cycle]
                    beats = self.beats(port, frames, state)
                else:
                    beats = [list(beat) for beat in arrivals[cycle]]
                if len(queue) >= 5:
                    counted["drops"] += 1
                else:
                    queue.append([cycle, beats])
        return counted


# CHECKS AGAINST THE WRITE-BUFFER SEARCH
# On bank-0 sequences of the search, R here must agree with keeps_model and
# the slots held with slots_held, or the figures below mean nothing.
def cross_check(table):
    peak, sequence = search(2, 4, 40, 6, 600)
    counts = np.array([0 if w is None else w[0] + w[1] for w in sequence], dtype=np.int64)
    r_peak = int(r_series(counts).max())
    if not keeps_model(sequence, r_peak, 99) or keeps_model(sequence, r_peak - 1, 99):
        return f"R of the search's sequence is {r_peak} here, which keeps_model does not confirm"
    bank0 = [(p, i) for p in range(PORTS) for i in range(CONTEXTS) if table[p][i] == 0]
    fresh = iter(bank0 * 4)
    raw = []
    for cycle, word in enumerate(sequence):
        if word is None:
            continue
        reads, writes, count = word
        beats = []
        for k in range(count):
            beat = []
            if k < reads:
                port, ident = next(fresh)
                beat.append((port, (ident, True), None))
            if k < writes:
                port, ident = next(fresh)
                beat.append((port, None, ident))
            beats.append(beat)
        raw.append((cycle, beats))
    held = BankPath(table, depth=None, bypass=False).run(None, len(sequence), raw=raw)["peak"]
    expected = slots_held(sequence)
    if held != expected or expected != peak:
        return f"slots held: {held} here, {expected} by slots_held, {peak} by the search"
    return None


def check_function(name, table):
    if row_bit(table) is None:
        return f"bank function '{name}' has no id bit that flips it alone, so its row would need a table"
    return None


def parse_function(text):
    if text == "rtl":
        return "parity(id) ^ port0 (RTL)", hash_function(HASHES["parity(id) ^ port0 (RTL)"])
    id_mask, port_mask = (int(part, 2) for part in text.split(","))
    return f"xor id {id_mask:05b} port {port_mask:04b}", xor_function(id_mask, port_mask)


# REPORTS
def traffic_set(families, cycles, seeds):
    runs = []
    for name, ids in families.items():
        runs.append((name, "aligned", make_traffic(ids, cycles, 0, True)))
        for seed in seeds:
            runs.append((name, f"random {seed}", make_traffic(ids, cycles, seed, False)))
    return runs


def done_figures(path, cycles, skip):
    peaks = []
    for b in (0, 1):
        counts = np.bincount(np.array(path.done[b], dtype=np.int64), minlength=cycles)[:cycles]
        peaks.append(int(r_series(counts)[skip:].max()))
    return max(peaks)


def depth_for(words, table, cycles):
    unbounded = BankPath(table).run(words, cycles)
    if unbounded["grows"]:
        return None, unbounded
    depth = max(unbounded["peak"], 1)
    while depth <= 256:
        bounded = BankPath(table, depth=depth).run(words, cycles)
        if bounded["waits"] == 0 and bounded["drops"] == 0:
            return depth, unbounded
        depth += 1
    return None, unbounded


def slot_cost(depth):
    extra = 2 * (depth - SLOTS_NOW)
    flops = extra * SLOT_FLOPS
    selects = extra * 2 * 256      # drain and bypass selects widen by one input a bit
    return flops, flops * DFF_UM2 + selects * AO22_UM2


def attempt_depth(runs, table, cycles, skip):
    print("ATTEMPT 1: WRITE-BUFFER DEPTH (bank function and bypass as in the RTL)")
    print(f"{'traffic':64} {'arrival':9} {'R':>3} {'in100':>5} {'depth':>6} {'flops':>7} {'um2':>8}"
          f" {'drops@8':>8} {'S4 wait@8':>9}")
    for name, arrival, words in runs:
        r_peak, window = bank_figures(accesses(words), table, cycles, skip)
        depth, _ = depth_for(words, table, cycles)
        now = BankPath(table, depth=SLOTS_NOW).run(words, cycles)
        if depth is None:
            shown, flops, um2 = "grows", "-", "-"
        else:
            flops_count, area = slot_cost(max(depth, SLOTS_NOW))
            shown, flops, um2 = str(depth), str(flops_count), f"{area:.1f}"
        print(f"{name:64} {arrival:9} {r_peak:3} {window:5} {shown:>6} {flops:>7} {um2:>8} {now['drops']:8} {now['delay']:9}")
    print(f"area left under the {CEILING_PCT}% ceiling at the floorplan: {area_left():.1f} um2")


def attempt_function(review_runs, plain_runs, cycles, skip):
    print("ATTEMPT 2: BANK FUNCTION (worst R over every traffic and arrival)")
    functions = all_functions()
    review = [accesses(words) for _, _, words in review_runs]
    plain = [accesses(words) for _, _, words in plain_runs]
    results = []
    for fname, table in functions.items():
        if check_function(fname, table):
            continue
        review_worst = max(bank_figures(events, table, cycles, skip)[0] for events in review)
        plain_worst = max(bank_figures(events, table, cycles, skip)[0] for events in plain)
        results.append((max(review_worst, plain_worst), review_worst, plain_worst, fname))
    results.sort()
    print(f"{len(results)} usable functions of {len(functions)} tried")
    print(f"{'function':40} {'R all':>6} {'review':>7} {'plain':>6}")
    shown = results[:5] + [r for r in results if "RTL" in r[3] or "first build" in r[3]]
    for overall, review_worst, plain_worst, fname in shown:
        print(f"{fname:40} {overall:6} {review_worst:7} {plain_worst:6}")
    best_review = min(results, key=lambda r: (r[1], r[0]))
    print(f"lowest R on the review's traffic alone: {best_review[1]} ({best_review[3]}, {best_review[0]} over all)")
    within = [r for r in results if r[0] <= BANK_LIMIT]
    print(f"functions with R at most {BANK_LIMIT} on every traffic: {len(within)}")
    for label, runs, events_list in (("review", review_runs, review), ("plain", plain_runs, plain)):
        for kind in ("aligned", "random"):
            bound = max((lower_bound(events, cycles, skip) for (_, arrival, _), events in zip(runs, events_list)
                         if arrival.startswith(kind)), default=0)
            print(f"lower bound on R for any bank function, {label} traffic, {kind} arrival: {bound}")


def attempt_fewer(runs, table, cycles, skip):
    print("ATTEMPT 3: FEWER ACCESSES (8 slots a bank, RTL bank function)")
    rules = [
        ("no bypass", dict(bypass=False)),
        ("bypass and cancel (RTL)", dict(bypass=True)),
        ("lazy drain, 2 kept free", dict(bypass=True, lazy_free=2)),
        ("last closed copy a port", dict(bypass=True, victim=True)),
    ]
    print(f"{'traffic':64} {'arrival':9} {'rule':24} {'acc/cyc':>7} {'R':>4} {'drops':>6} {'S4 wait':>7}")
    for name, arrival, words in runs:
        for rule, options in rules:
            path = BankPath(table, depth=SLOTS_NOW, **options)
            counted = path.run(words, cycles)
            rate = (counted["read"] + counted["write"]) / cycles
            r_peak = done_figures(path, cycles, skip)
            print(f"{name:64} {arrival:9} {rule:24} {rate:7.2f} {r_peak:4} {counted['drops']:6} {counted['delay']:7}")


def main():
    global WRITE_DELAY
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=200000)
    parser.add_argument("--search-cycles", type=int, default=50000)
    parser.add_argument("--seeds", type=int, default=2)
    parser.add_argument("--function", default="rtl", help="'rtl' or ID_MASK,PORT_MASK in binary, for attempts 1 and 3")
    parser.add_argument("--only", choices=["depth", "function", "fewer"], action="append")
    parser.add_argument("--write-delay", type=int, default=WRITE_DELAY, help="only to see the cross-check fail")
    args = parser.parse_args()
    WRITE_DELAY = args.write_delay

    fname, table = parse_function(args.function)
    problem = check_function(fname, table) or cross_check(table)
    if problem:
        print(f"FAIL {problem}")
        sys.exit(1)
    print(f"bank function: {fname}; cross-check with the write-buffer search passed")
    seeds = range(1, args.seeds + 1)
    skip = 2000
    steps = args.only or ["depth", "function", "fewer"]
    if "depth" in steps or "fewer" in steps:
        runs = traffic_set(REVIEW_FAMILIES, args.cycles, seeds)
        print(f"{args.cycles} cycles a run")
        if "depth" in steps:
            attempt_depth(runs, table, args.cycles, skip)
        if "fewer" in steps:
            attempt_fewer(runs, table, args.cycles, skip)
    if "function" in steps:
        print(f"{args.search_cycles} cycles a run")
        attempt_function(traffic_set(REVIEW_FAMILIES, args.search_cycles, seeds),
                         traffic_set(PLAIN_PATTERNS, args.search_cycles, seeds), args.search_cycles, skip)


if __name__ == "__main__":
    main()
