#!/usr/bin/env python3
"""Cluster workloads for the testbench: a compiled random netlist and the peak-power program."""

# Sizing of the throughput workload
#
# The cluster has 40 lanes of 256 words, 10,240 instruction slots per pass. A
# gate takes one slot, and every value that crosses a tile, and every primary
# input that a tile reads, takes one copy instruction in the receiving tile (the
# import word itself is loaded by the owner lane's exchange select, which costs
# no slot). With 1 to 4 inputs per gate (2.5 on average), 6,000 gates make about
# 15,000 edges, and a cut of 10 to 12% gives about 1,600 cut edges. A value with
# several readers in one tile is copied once, so the copies, input copies
# included, come to about 1,700. That is 7,800 instructions, 195 per lane. The
# schedule stretches this to about 208 words by the input start-up (a vector
# word is usable five words after its select), the tail of the critical path and
# the slots left idle where no ready gate fits the bank ports. That leaves 48
# words of margin below 256, and with the drain of seven cycles per pass every
# lane issues in about 88% of the cycles. The summary line of each generated
# file gives the figures of that seed.

import argparse
import random
import sys

LANES = 5
TILES = 8
GLOBAL_LANES = TILES * LANES
DEPTH = 256
ENTRIES_PER_LANE = 32

OP_NOP = 0
OP_EVAL = 1
OP_END = 3
XSEL_NONE = 63
XSEL_LINK = 40
XSEL_VECTOR = 44
SRC_UNUSED = 0xFF
SRC_IMPORT = 0xF0
TT_COPY = 0xAAAA

# Pipeline distances in issue cycles: an import word selected in the E stage of
# word a is read by word a + IMPORT_DISTANCE at the earliest, and END in F is
# followed by DRAIN_CYCLES issue cycles before word 0 of the next pass.
IMPORT_DISTANCE = 4
DRAIN_CYCLES = 7

OWNER_EAST_TX = 16
OWNER_WEST_TX = 18
OWNER_PAIR = 20
OWNER_VECTOR_POP = 24
OWNER_EAST_POP = 25
OWNER_WEST_POP = 26


def encode(op=OP_NOP, tt=0, sources=(SRC_UNUSED,) * 4, dst=0, we=0, xsel=XSEL_NONE, pops=0):
    word = (op & 3) << 62
    word |= (tt & 0xFFFF) << 46
    for slot, spec in enumerate(sources):
        word |= (spec & 0xFF) << (14 + 8 * slot)
    word |= (dst & 0x1F) << 9
    word |= (we & 1) << 8
    word |= (xsel & 0x3F) << 2
    word |= pops & 3
    return word


class Slot:
    """One lane's word at one address while the schedule is built."""

    def __init__(self):
        self.op = OP_NOP
        self.tt = 0
        self.sources = [SRC_UNUSED] * 4
        self.dst = 0
        self.we = 0
        self.xsel = XSEL_NONE
        self.pops = 0

    def word(self):
        return encode(self.op, self.tt, self.sources, self.dst, self.we, self.xsel, self.pops)


# Netlist

def order_inputs(pis, gates):
    """Number the primary inputs in the order in which the levels first use them,
    which is the order of their vector beats."""
    first_use = [10 ** 6] * pis
    for g in gates:
        for n in g["inputs"]:
            if n < pis:
                first_use[n] = min(first_use[n], g["level"])
    order = sorted(range(pis), key=lambda j: (first_use[j], j))
    renumber = {old: new for new, old in enumerate(order)}
    for g in gates:
        g["inputs"] = [renumber.get(n, n) for n in g["inputs"]]
    return pis, gates


def random_table(rng, inputs):
    # the table must depend on every used input; rows that name unused inputs stay random
    while True:
        tt = rng.getrandbits(16)
        used = 1 << inputs
        depends = True
        for bit in range(inputs):
            same = all(((tt >> row) & 1) == ((tt >> (row ^ (1 << bit))) & 1)
                       for row in range(used))
            if same:
                depends = False
        if depends:
            return tt


def make_netlist(rng, args):
    """Levelized netlist with locality: a gate at level l takes most inputs from
    the previous level and from nearby positions, so that a partition by position
    cuts few edges."""
    pis = args.inputs
    first_level_pis = args.first_inputs
    node_level = [0] * pis
    node_position = [0.0] * pis
    for j in range(pis):
        if j < first_level_pis:
            node_position[j] = ((j % TILES) + 0.5) / TILES
        else:
            node_position[j] = rng.random()
    late_pi_level = {}
    for j in range(first_level_pis, pis):
        late_pi_level[j] = 2 + (j - first_level_pis) * (args.levels - 2) // (pis - first_level_pis)

    levels = [[] for _ in range(args.levels + 1)]
    levels[0] = list(range(pis))
    gates = []
    for level in range(1, args.levels + 1):
        width = args.first_width if level == 1 else args.width
        for i in range(width):
            position = (i + rng.random()) / width
            count = rng.choices([1, 2, 3, 4], weights=[15, 35, 30, 20])[0]
            chosen = []
            attempts = 0
            while len(chosen) < count and attempts < 50:
                attempts += 1
                if level == 1:
                    pool = list(range(first_level_pis))
                    candidate = pick_near(rng, pool, node_position, position, args.locality)
                elif rng.random() < args.late_input_share:
                    pool = [j for j, lv in late_pi_level.items() if abs(lv - level) <= 1]
                    if not pool:
                        continue
                    candidate = pick_near(rng, pool, node_position, position, args.locality)
                else:
                    back = rng.choices([1, 2, 3], weights=[75, 18, 7])[0]
                    source_level = max(1, level - back)
                    candidate = pick_near(rng, levels[source_level], node_position, position,
                                          args.locality)
                if candidate not in chosen:
                    chosen.append(candidate)
            node = pis + len(gates)
            gates.append({"tt": random_table(rng, len(chosen)), "inputs": chosen, "level": level})
            node_level.append(level)
            node_position.append(position)
            levels[level].append(node)
    return pis, gates, node_level, node_position


def pick_near(rng, pool, node_position, position, locality):
    if rng.random() < locality:
        region = int(position * TILES)
        near = [n for n in pool if int(node_position[n] * TILES) == region]
        if near:
            return rng.choice(near)
    return rng.choice(pool)


def evaluate(pis, gates, vectors, width):
    """Bit-parallel evaluation; vectors[j] is an integer of width bits."""
    mask = (1 << width) - 1
    values = list(vectors)
    for gate in gates:
        operands = [values[n] for n in gate["inputs"]]
        operands += [0] * (4 - len(operands))
        result = 0
        for row in range(16):
            if (gate["tt"] >> row) & 1:
                term = mask
                for bit in range(4):
                    term &= operands[bit] if (row >> bit) & 1 else ~operands[bit] & mask
                result |= term
        values.append(result)
    return values


# Partition

def partition(rng, pis, gates, node_position, args):
    total = len(gates)
    fanout = [[] for _ in range(pis + total)]
    for index, gate in enumerate(gates):
        for n in gate["inputs"]:
            fanout[n].append(pis + index)
    per_level = {}
    for index, gate in enumerate(gates):
        per_level.setdefault(gate["level"], []).append(index)
    capacity = {lv: -(-len(members) // TILES) + 1 for lv, members in per_level.items()}
    tile = [-1] * total
    count = {lv: [0] * TILES for lv in per_level}

    # greedy in level order, by inputs already placed
    for lv in sorted(per_level):
        members = per_level[lv][:]
        rng.shuffle(members)
        for index in members:
            score = [0] * TILES
            for n in gates[index]["inputs"]:
                if n >= pis:
                    score[tile[n - pis]] += 1
            if lv == 1:
                # inputs of the first level are spread by position
                home = min(TILES - 1, int(node_position[pis + index] * TILES))
                score[home] += 2
            best = max((t for t in range(TILES) if count[lv][t] < capacity[lv]),
                       key=lambda t: (score[t], -count[lv][t], rng.random()))
            tile[index] = best
            count[lv][best] += 1

    # refinement by neighbor majority within the level capacity
    for _ in range(args.refine):
        order = list(range(total))
        rng.shuffle(order)
        for index in order:
            lv = gates[index]["level"]
            score = [0] * TILES
            for n in gates[index]["inputs"]:
                if n >= pis:
                    score[tile[n - pis]] += 1
            for n in fanout[pis + index]:
                score[tile[n - pis]] += 1
            current = tile[index]
            best = max(range(TILES), key=lambda t: (score[t], t == current))
            if best != current and score[best] > score[current] and count[lv][best] < capacity[lv]:
                count[lv][current] -= 1
                count[lv][best] += 1
                tile[index] = best
    return tile, fanout


# Schedule

class Scheduler:
    def __init__(self, rng, pis, gates, tile, fanout, probability, args):
        self.rng = rng
        self.pis = pis
        self.gates = gates
        self.tile = tile
        self.fanout = fanout
        self.probability = probability
        self.args = args
        self.words = [[Slot() for _ in range(GLOBAL_LANES)] for _ in range(DEPTH + 8)]
        self.slot_used = set()
        self.pair_used = set()
        self.copies = {}
        self.location = {}
        self.available = {}
        self.remaining = {}
        self.last_read = {}
        self.entry_free = [[[0] * ENTRIES_PER_LANE for _ in range(LANES)] for _ in range(TILES)]
        self.gate_word = [-1] * len(gates)
        self.gate_lane = [-1] * len(gates)
        self.observed = []
        self.copy_count = 0

        # readers of each node per tile
        self.readers = {}
        for index, gate in enumerate(gates):
            t = tile[index]
            for n in gate["inputs"]:
                self.readers.setdefault((t, n), []).append(index)
        for key, members in self.readers.items():
            self.remaining[key] = len(members)
            self.last_read[key] = -1

        # height for priority
        self.height = [0] * len(gates)
        for index in range(len(gates) - 1, -1, -1):
            for n in fanout[pis + index]:
                g = n - pis
                self.height[index] = max(self.height[index], self.height[g] + 1)

        self.missing = [len(set(g["inputs"])) for g in gates]
        self.ready_word = [0] * len(gates)
        self.pool = [[] for _ in range(TILES)]
        for index, gate in enumerate(gates):
            if self.missing[index] == 0:
                self.pool[tile[index]].append(index)

        # primary inputs, loaded by beat in the order of first use
        self.pi_tiles = {}
        for (t, n) in self.readers:
            if n < pis:
                self.pi_tiles.setdefault(n, set()).add(t)
        self.observe_targets = set(args_outputs(self))

    # value bookkeeping

    def publish(self, t, node, spec, word):
        self.location[(t, node)] = spec
        self.available[(t, node)] = word
        for reader in set(self.readers.get((t, node), [])):
            self.missing[reader] -= 1
            self.ready_word[reader] = max(self.ready_word[reader], word)
            if self.missing[reader] == 0:
                self.pool[t].append(reader)

    def read_done(self, t, node, word):
        key = (t, node)
        self.remaining[key] -= 1
        self.last_read[key] = max(self.last_read[key], word)
        if self.remaining[key] == 0 and key in self.location:
            spec = self.location[key]
            lane = (spec >> 4) // 2
            entry = ((spec >> 4) & 1) * 16 + (spec & 15)
            self.entry_free[t][lane][entry] = self.last_read[key]

    def free_entry(self, t, lane, word, node):
        """Pick the bank of the lane in which the value's readers find the fewest
        of their other inputs, then the bank with more free entries."""
        best = None
        best_key = None
        for half in (0, 1):
            choices = [e for e in range(half * 16, half * 16 + 16)
                       if self.entry_free[t][lane][e] is not None
                       and self.entry_free[t][lane][e] <= word]
            if not choices:
                continue
            bank = 2 * lane + half
            overflow = 0
            sharing = 0
            for reader in self.readers.get((t, node), []):
                count = 0
                for n in self.gates[reader]["inputs"]:
                    spec = self.location.get((t, n))
                    if n != node and spec is not None and spec >> 4 == bank:
                        count += 1
                sharing += count
                overflow += max(0, count - 1)
            key = (overflow, sharing, -len(choices))
            if best_key is None or key < best_key:
                best_key = key
                best = choices
        if not best:
            return None
        return self.rng.choice(best)

    def free_entries(self, t, word):
        return sum(1 for lane in range(LANES) for e in self.entry_free[t][lane]
                   if e is not None and e <= word)

    def take_entry(self, t, lane, entry):
        self.entry_free[t][lane][entry] = None

    @staticmethod
    def spec_of(lane, entry):
        bank = 2 * lane + entry // 16
        return (bank << 4) | (entry & 15)

    # import word slots: owner lane 2t + w selects at this word

    def free_import(self, t, word):
        for w in (0, 1):
            if (t, w, word) not in self.slot_used:
                return w
        return None

    def reserve_import(self, t, w, word, xsel, node):
        self.slot_used.add((t, w, word))
        self.words[word][2 * t + w].xsel = xsel
        self.copies.setdefault((t, word + IMPORT_DISTANCE), []).append((w, node))

    # one address

    def place_copies(self, word, lanes_free):
        for t in range(TILES):
            for (w, node) in self.copies.get((t, word), []):
                lanes = sorted(lanes_free[t], key=lambda k: -sum(
                    1 for e in self.entry_free[t][k] if e is not None and e <= word))
                placed = False
                for lane in lanes:
                    entry = self.free_entry(t, lane, word, node)
                    if entry is None:
                        continue
                    slot = self.words[word][t * LANES + lane]
                    slot.op = OP_EVAL
                    slot.tt = TT_COPY
                    slot.sources = [SRC_IMPORT + w, SRC_UNUSED, SRC_UNUSED, SRC_UNUSED]
                    slot.dst = entry
                    slot.we = 1
                    self.take_entry(t, lane, entry)
                    self.publish(t, node, self.spec_of(lane, entry), word + 1)
                    lanes_free[t].remove(lane)
                    self.copy_count += 1
                    placed = True
                    break
                if not placed:
                    raise RuntimeError(f"no register for a copy in tile {t} at word {word}")

    def place_gates(self, word, lanes_free):
        for t in range(TILES):
            reads = {}
            candidates = [g for g in self.pool[t] if self.ready_word[g] <= word]
            candidates.sort(key=lambda g: (-self.height[g] - self.args.age_weight * (word - self.ready_word[g]), g))
            reserve = sum(len(self.copies.get((t, word + ahead), []))
                          for ahead in range(1, IMPORT_DISTANCE + 1)) + 2
            for g in candidates[:64]:
                if not lanes_free[t]:
                    break
                placed = self.try_gate(g, t, word, lanes_free, reads, reserve)
                if placed:
                    self.pool[t].remove(g)

    def try_gate(self, g, t, word, lanes_free, reads, reserve):
        gate = self.gates[g]
        specs = [self.location[(t, n)] for n in gate["inputs"]]
        trial = {}
        for bank, entries in reads.items():
            trial[bank] = set(entries)
        for spec in specs:
            trial.setdefault(spec >> 4, set()).add(spec & 15)
        # a second R cycle holds the whole cluster, so only a gate that cannot be
        # read in one cycle by itself may take one
        own = {}
        for spec in specs:
            own.setdefault(spec >> 4, set()).add(spec & 15)
        limit = max([2] + [len(entries) for entries in own.values()])
        if any(len(entries) > limit for entries in trial.values()):
            return False

        local = bool(self.readers.get((t, self.pis + g)))
        remote = sorted({self.tile[n - self.pis] for n in self.fanout[self.pis + g]} - {t})
        imports = []
        for other in remote:
            w = self.free_import(other, word)
            if w is None:
                return False
            imports.append((other, w))
        pair = None
        if self.pis + g in self.observe_targets:
            loads = [sum(1 for r in self.observed if r[0] == p) for p in (0, 1)]
            for p in sorted((0, 1), key=lambda p: loads[p]):
                if (p, word) not in self.pair_used:
                    pair = p
                    break
            if pair is None:
                return False
        if local and self.free_entries(t, word) <= reserve:
            return False

        lane = None
        entry = None
        for k in sorted(lanes_free[t], key=lambda k: -sum(
                1 for e in self.entry_free[t][k] if e is not None and e <= word)):
            if local:
                entry = self.free_entry(t, k, word, self.pis + g)
                if entry is None:
                    continue
            lane = k
            break
        if lane is None:
            return False

        # commit
        reads.clear()
        reads.update(trial)
        slot = self.words[word][t * LANES + lane]
        slot.op = OP_EVAL
        slot.tt = gate["tt"]
        slot.sources = specs + [SRC_UNUSED] * (4 - len(specs))
        if local:
            slot.dst = entry
            slot.we = 1
            self.take_entry(t, lane, entry)
        lanes_free[t].remove(lane)
        self.gate_word[g] = word
        self.gate_lane[g] = t * LANES + lane
        for n in set(gate["inputs"]):
            self.read_done(t, n, word)
        if local:
            self.publish(t, self.pis + g, self.spec_of(lane, entry), word + 1)
        for (other, w) in imports:
            self.reserve_import(other, w, word, t * LANES + lane, self.pis + g)
        if pair is not None:
            self.pair_used.add((pair, word))
            self.words[word][OWNER_PAIR + 2 * pair].xsel = t * LANES + lane
            self.observed.append([pair, word, self.pis + g, None])
        return True

    def load_inputs(self, word, beats, state):
        if state["beat"] >= len(beats):
            return
        beat = beats[state["beat"]]
        pending = state["pending"]
        if pending is None:
            pending = [(j, t) for j in beat for t in sorted(self.pi_tiles.get(j, ()))]
            state["pending"] = pending
        for (j, t) in list(pending):
            w = self.free_import(t, word)
            if w is None:
                continue
            self.reserve_import(t, w, word, XSEL_VECTOR + beat.index(j), j)
            pending.remove((j, t))
        if not pending:
            self.words[word][OWNER_VECTOR_POP].pops |= 1
            state["beat"] += 1
            state["pending"] = None

    def fault_free_partners(self):
        by_word = {}
        for g in range(len(self.gates)):
            by_word.setdefault(self.gate_word[g], []).append(g)
        for record in self.observed:
            pair, word, node, _ = record
            best = None
            for g in by_word.get(word, []):
                n = self.pis + g
                if n == node:
                    continue
                if best is None or self.probability[n] < self.probability[best]:
                    best = n
            if best is not None and self.probability[best] < 0.1:
                record[3] = best
                self.words[word][OWNER_PAIR + 2 * pair + 1].xsel = self.gate_lane[best - self.pis]

    def run(self, beats, need_level):
        state = {"beat": 0, "pending": None, "need_level": need_level}
        word = 0
        while True:
            if word >= DEPTH:
                raise RuntimeError("schedule does not fit 256 words")
            lanes_free = [list(range(LANES)) for _ in range(TILES)]
            self.place_copies(word, lanes_free)
            self.place_gates(word, lanes_free)
            self.load_inputs(word, beats, state)
            done = all(w >= 0 for w in self.gate_word) and state["beat"] >= len(beats)
            if done and not any(k[1] > word for k in self.copies):
                break
            word += 1
        last = word
        if self.words[last][0].op != OP_NOP:
            last += 1
        self.words[last][0].op = OP_END
        self.words[last][0].tt = 0
        self.fault_free_partners()
        return last


def args_outputs(scheduler):
    return scheduler.args.output_nodes


def signal_probability(pis, gates, rng):
    width = 2048
    vectors = [rng.getrandbits(width) for _ in range(pis)]
    values = evaluate(pis, gates, vectors, width)
    return [bin(v).count("1") / width for v in values]


def choose_outputs(pis, gates, probability, rng, count):
    deep = [pis + i for i, g in enumerate(gates) if g["level"] >= 3]
    rng.shuffle(deep)
    chosen = [n for n in deep if 0.005 <= probability[n] <= 0.05][:count]
    return chosen


def write_program(path, header, words, last):
    with open(path, "w") as out:
        out.write(header)
        for lane in range(GLOBAL_LANES):
            for address in range(DEPTH):
                if address <= last:
                    value = words[address][lane].word()
                else:
                    value = encode()
                out.write(f"{value:016x}\n")


def throughput(args):
    rng = random.Random(args.seed)
    pis, gates, node_level, node_position = make_netlist(rng, args)
    pis, gates = order_inputs(pis, gates)
    tile, fanout = partition(rng, pis, gates, node_position, args)

    edges = sum(1 for g in gates for n in g["inputs"] if n >= pis)
    cut = sum(1 for i, g in enumerate(gates) for n in g["inputs"]
              if n >= pis and tile[n - pis] != tile[i])
    if cut > 0.15 * edges:
        raise RuntimeError(f"cut {cut} of {edges} edges is over 15%")

    probability = signal_probability(pis, gates, rng)
    args.output_nodes = choose_outputs(pis, gates, probability, rng, args.outputs)

    # beats of four inputs, in the order in which the levels need them
    first_use = [10 ** 6] * pis
    for g in gates:
        for n in g["inputs"]:
            if n < pis:
                first_use[n] = min(first_use[n], g["level"])
    beats = [list(range(b, b + 4)) for b in range(0, pis, 4)]
    need_level = [min(min(first_use[j] for j in beat), args.levels) for beat in beats]

    scheduler = Scheduler(rng, pis, gates, tile, fanout, probability, args)
    last = scheduler.run(beats, need_level)

    issued = []
    for lane in range(GLOBAL_LANES):
        issued.append(sum(1 for a in range(last + 1) if scheduler.words[a][lane].op != OP_NOP))
    conflicts = 0
    for a in range(last + 1):
        worst = 1
        for t in range(TILES):
            banks = {}
            for k in range(LANES):
                for spec in scheduler.words[a][t * LANES + k].sources:
                    if spec < 32 * LANES and scheduler.words[a][t * LANES + k].op != OP_NOP:
                        banks.setdefault(spec >> 4, set()).add(spec & 15)
            most = max([len(v) for v in banks.values()] + [0])
            worst = max(worst, (most + 1) // 2)
        conflicts += worst - 1
    share = min(issued) / (last + 1 + DRAIN_CYCLES + conflicts)
    observed = [r for r in scheduler.observed]
    summary = (f"// gates {len(gates)}, inputs {pis}, edges {edges}, cut {cut} "
               f"({100.0 * cut / edges:.1f}%), copies {scheduler.copy_count}, words {last + 1}, "
               f"fewest issues {min(issued)}, conflict cycles {conflicts}, estimated share {100.0 * share:.1f}%\n")
    command = f"// scripts/gen_workload.py throughput --seed {args.seed}\n"
    write_program(args.program, command + summary, scheduler.words, last)

    with open(args.netlist, "w") as out:
        out.write(command + summary)
        pair_count = [sum(1 for r in observed if r[0] == p) for p in (0, 1)]
        out.write(f"{pis:04x}{len(gates):04x}{pair_count[0]:04x}{pair_count[1]:04x}{last:04x}\n")
        for g in gates:
            inputs = g["inputs"] + [0xFFFF] * (4 - len(g["inputs"]))
            out.write(f"{g['tt']:04x}{inputs[3]:04x}{inputs[2]:04x}{inputs[1]:04x}{inputs[0]:04x}\n")
        for pair, word, faulty, free in sorted(observed, key=lambda r: (r[0], r[1])):
            free = 0xFFFF if free is None else free
            out.write(f"{pair:04x}{word:04x}0000{free:04x}{faulty:04x}\n")
    sys.stdout.write(summary)


def peak(args):
    """Every lane evaluates at every address, reading at most two distinct entries
    per bank, so that no word needs a second R cycle. Each pass first writes all
    32 entries of every lane from import words and constants, then evaluates random
    tables over entries written earlier in the pass. Import, link, observe and
    vector selects are busy throughout."""
    rng = random.Random(args.seed)
    length = args.length
    words = [[Slot() for _ in range(GLOBAL_LANES)] for _ in range(DEPTH)]
    written = [set() for _ in range(TILES)]
    pending = [[] for _ in range(TILES)]
    for a in range(length):
        for t in range(TILES):
            reads = {}
            for k in range(LANES):
                slot = words[a][t * LANES + k]
                slot.op = OP_EVAL
                slot.tt = rng.choice([0x6996, 0x9669, 0x96, 0x6, 0x1EE1, 0x7887]) ^ (rng.getrandbits(16) & 0x0101)
                entry = a % 32
                slot.dst = entry
                slot.we = 1
                sources = []
                pool = sorted(written[t])
                for j in range(4):
                    choice = None
                    if pool and rng.random() < 0.85:
                        for _ in range(8):
                            spec = rng.choice(pool)
                            bank = spec >> 4
                            entries = reads.setdefault(bank, set())
                            if spec & 15 in entries or len(entries) < 2:
                                entries.add(spec & 15)
                                choice = spec
                                break
                    if choice is None:
                        choice = SRC_IMPORT + rng.getrandbits(1)
                    sources.append(choice)
                slot.sources = sources
                pending[t].append(Scheduler.spec_of(k, entry))
            # written entries become readable from the next word, through the bypass
            written[t].update(pending[t])
            pending[t] = []
        for g in range(2 * TILES):
            code = rng.randrange(GLOBAL_LANES)
            if a % 4 == 0 and g % 4 == 0:
                code = XSEL_VECTOR + rng.randrange(4)
            words[a][g].xsel = code
        # A transmit queue frees an entry a cycle after the beat leaves, so a
        # push every other word is the most that never holds.
        if a % 2 == 0:
            for g in range(OWNER_EAST_TX, OWNER_EAST_TX + 4):
                words[a][g].xsel = rng.randrange(GLOBAL_LANES)
        if a % 4 == 0:
            words[a][OWNER_EAST_TX].xsel = XSEL_LINK
            words[a][OWNER_WEST_TX].xsel = XSEL_LINK + 2
        for g in range(OWNER_PAIR, OWNER_PAIR + 4):
            words[a][g].xsel = rng.randrange(GLOBAL_LANES)
        if a % 4 == 3:
            words[a][OWNER_VECTOR_POP].pops = 1
            words[a][OWNER_EAST_POP].pops = 2
            words[a][OWNER_WEST_POP].pops = 2
    last = length - 1
    words[last][0].op = OP_END
    command = f"// scripts/gen_workload.py peak --seed {args.seed} --length {length}\n"
    write_program(args.program, command, words, last)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="mode", required=True)
    work = sub.add_parser("throughput")
    work.add_argument("--seed", type=int, default=1)
    work.add_argument("--inputs", type=int, default=64)
    work.add_argument("--first-inputs", type=int, default=16)
    work.add_argument("--levels", type=int, default=16)
    work.add_argument("--first-width", type=int, default=80)
    work.add_argument("--width", type=int, default=400)
    work.add_argument("--locality", type=float, default=0.9)
    work.add_argument("--late-input-share", type=float, default=0.02)
    work.add_argument("--refine", type=int, default=4)
    work.add_argument("--outputs", type=int, default=12)
    work.add_argument("--age-weight", type=float, default=0.2)
    work.add_argument("--program", default="tests/cases/throughput_program.hex")
    work.add_argument("--netlist", default="tests/cases/throughput_netlist.hex")
    power = sub.add_parser("peak")
    power.add_argument("--seed", type=int, default=1)
    power.add_argument("--length", type=int, default=248)
    power.add_argument("--program", default="tests/cases/peak_program.hex")
    args = parser.parse_args()
    if args.mode == "throughput":
        throughput(args)
    else:
        peak(args)


if __name__ == "__main__":
    main()
