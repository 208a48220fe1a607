#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py: writes the testbench cases from the reference model
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from itertools import accumulate
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import rapla_model as model  # noqa: E402

ADDRESS_MASK    = model.ADDRESS_MASK
POINTER_LIMIT   = 256
PARAM_COUNT     = 15
DESTINATION_TOP = 1 << 32


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, window_base, home_blocks, pool_blocks, vertex_offset=0, index_offset=1):
        self.name = name
        self.seed = seed
        self.random = random.Random(seed)
        self.window_base = window_base & ADDRESS_MASK
        self.home_blocks = home_blocks
        self.pool_blocks = pool_blocks
        self.window_blocks = home_blocks + pool_blocks
        self.vertex_offset = vertex_offset
        self.edge_base = (window_base - 64 * vertex_offset) & ADDRESS_MASK
        self.pool_base = (window_base + 64 * home_blocks - 64 * index_offset) & ADDRESS_MASK
        self.memory = {}
        self.indices = list(range(index_offset, index_offset + pool_blocks))
        self.random.shuffle(self.indices)
        self.shadow = {}
        self.initial = {}
        self.updates = []
        self.policy = {}
        self.default_policy = "ahead"
        self.spare_start = 0
        self.spare_end = 0
        self.ignored_bits = False
        self.expected_chains = []
        self.expected_totals = []
        self.expected_summaries = []

    # vertex numbering inside the window
    def vertex(self, number):
        return self.vertex_offset + number

    def take_index(self):
        return self.indices.pop()

    # initial image
    def write_block(self, address, entries, next_index, garbage=False):
        words = model.Block(entries=list(entries), next=next_index).to_words()
        if garbage:
            for position in range(1 + len(entries), model.BLOCK_WORDS):
                words[position] = self.random.getrandbits(32)
        self.memory[address] = words

    def chain(self, number, blocks, garbage=False):
        """Home block and pool blocks of one vertex, each a list of ascending entries."""
        vertex = self.vertex(number)
        indices = [self.take_index() for _ in blocks[1:]] + [0]
        addresses = [(self.edge_base + 64 * vertex) & ADDRESS_MASK]
        addresses += [(self.pool_base + 64 * index) & ADDRESS_MASK for index in indices[:-1]]
        for address, entries, next_index in zip(addresses, blocks, indices):
            self.write_block(address, entries, next_index, garbage)
        flat = [entry for entries in blocks for entry in entries]
        if flat != sorted(set(flat)):
            raise model.ModelError(f"{self.name}: chain of vertex {number} is not ascending")
        self.shadow[vertex] = set(flat)
        self.initial[vertex] = set(flat)
        return vertex

    def home(self, number, count, low=0, high=DESTINATION_TOP, garbage=False):
        entries = sorted(self.random.sample(range(low, high), count)) if count else []
        return self.chain(number, [entries], garbage)

    def spread_chain(self, number, counts, low=0, high=DESTINATION_TOP, garbage=False):
        """A chain whose blocks hold counts[i] entries, ascending across blocks."""
        values = sorted(self.random.sample(range(low, high), sum(counts)))
        blocks, start = [], 0
        for count in counts:
            blocks.append(values[start:start + count])
            start += count
        return self.chain(number, blocks, garbage)

    # expectations stated with the case, checked against the model in both revisions or in the one named
    def expect_chain(self, number, blocks, revision=None):
        self.expected_chains.append((revision, self.vertex(number), [list(entries) for entries in blocks]))

    def expect_totals(self, revision=None, **totals):
        self.expected_totals.append((revision, totals))

    def expect_summary(self, batch, revision, **fields):
        self.expected_summaries.append((revision, batch, fields))

    def check_expectations(self, engine, history, revision):
        for wanted, vertex, blocks in self.expected_chains:
            if wanted not in (None, revision):
                continue
            found = chain_entries(engine, vertex)
            if found != blocks:
                raise model.ModelError(f"{self.name} ({revision}): chain of vertex {vertex} is {found}, expected {blocks}")
        totals = {
            "reads":       sum(len(stats.reads) for stats in history),
            "writes":      sum(len(stats.writes) for stats in history),
            "chain_reads": sum(stats.chain_reads for stats in history),
            "splits":      sum(stats.summary.splits for stats in history),
            "batches":     len(history),
        }
        for wanted, expected in self.expected_totals:
            for key, value in expected.items():
                if wanted in (None, revision) and totals[key] != value:
                    raise model.ModelError(f"{self.name} ({revision}): {key} {totals[key]}, expected {value}")
        for wanted, batch, fields in self.expected_summaries:
            if wanted != revision:
                continue
            summary = history[batch].summary if batch < len(history) else None
            for key, value in fields.items():
                found = getattr(summary, key, None)
                if found != value:
                    raise model.ModelError(f"{self.name} ({revision}): batch {batch} {key} {found}, expected {value}")

    # update generation
    def edges(self, vertex):
        return self.shadow.setdefault(vertex, set())

    def fresh_destination(self, vertex, low=0, high=DESTINATION_TOP):
        present = self.edges(vertex)
        while True:
            value = self.random.randrange(low, high)
            if value not in present:
                return value

    def fresh_inserts(self, vertex, count):
        """count inserts of distinct absent edges of one vertex."""
        chosen = set()
        while len(chosen) < count:
            chosen.add(self.fresh_destination(vertex))
        return [(vertex, destination, model.INSERT) for destination in sorted(chosen)]

    def mixed_updates(self, vertex, count, weights=(60, 15, 10, 10, 5)):
        """count updates to one vertex: new inserts, deletes, no-op inserts, no-op deletes and repeats."""
        result = []
        for _ in range(count):
            kind = self.random.choices(range(5), weights)[0]
            present = sorted(self.edges(vertex))
            if kind == 1 and present:
                result.append((vertex, self.random.choice(present), model.DELETE))
            elif kind == 2 and present:
                result.append((vertex, self.random.choice(present), model.INSERT))
            elif kind == 3:
                result.append((vertex, self.fresh_destination(vertex), model.DELETE))
            elif kind == 4 and result:
                source, destination, op = self.random.choice(result)
                result.append((source, destination, 1 - op))
            else:
                result.append((vertex, self.fresh_destination(vertex), model.INSERT))
        return result

    def applied_updates(self, vertex, count):
        """count updates to distinct edges of one vertex, each an insert of an absent edge or a delete of a
        present one with equal chance; a vertex with no present edge left to delete takes an insert."""
        result, touched = [], set()
        for _ in range(count):
            present = sorted(self.edges(vertex) - touched)
            if present and self.random.random() < 0.5:
                destination, op = self.random.choice(present), model.DELETE
            else:
                while True:
                    destination = self.fresh_destination(vertex)
                    if destination not in touched:
                        break
                op = model.INSERT
            touched.add(destination)
            result.append((vertex, destination, op))
        return result

    def batch(self, updates, last=True, shuffle=True, policy=None):
        """Appends updates; the last one carries last unless last is False. Returns the first batch index."""
        updates = list(updates)
        if shuffle:
            self.random.shuffle(updates)
        first = self.batches_so_far()
        for position, (source, destination, op) in enumerate(updates):
            flag = last and position == len(updates) - 1
            ignored = self.random.getrandbits(5) if self.ignored_bits and self.random.random() < 0.2 else 0
            self.updates.append(model.update_record(source, destination, op, flag, ignored))
        # shadow with base semantics, used only to pick meaningful operations
        latest = {}
        for source, destination, op in updates:
            latest[(source, destination)] = op
        for (source, destination), op in latest.items():
            if op == model.INSERT:
                self.edges(source).add(destination)
            else:
                self.edges(source).discard(destination)
        for number in range(first, self.batches_so_far()):
            self.policy[number] = policy or self.default_policy
        return first

    def batches_so_far(self):
        count, size = 0, 0
        for record in self.updates:
            size += 1
            if (record >> 62) & 1 or size == model.BATCH_LIMIT:
                count += 1
                size = 0
        return count

    # ------------------------------------------------------------------------
    # Pointer placement
    # ------------------------------------------------------------------------

    def split_counts(self, eco):
        engine = model.Engine(self.edge_base, self.pool_base, self.memory, eco=eco)
        _, batches = engine.frame(self.updates)
        engine.free.extend(self.indices[::-1])
        counts = []
        for updates, cut in batches:
            counts.append(engine.apply_batch(updates, cut).summary.splits)
        return batches, counts

    def build_stream(self):
        batches, base_splits = self.split_counts(False)
        _, eco_splits = self.split_counts(True)
        total = len(batches)
        cumulative = {False: list(accumulate(base_splits)), True: list(accumulate(eco_splits))}
        need = [max(cumulative[False][k], cumulative[True][k]) for k in range(total)]
        done = [min(cumulative[False][k], cumulative[True][k]) for k in range(total)]
        counts = {}
        supplied = 0

        def add(slot, amount):
            nonlocal supplied
            amount = max(0, amount)
            counts[slot] = counts.get(slot, 0) + amount
            supplied += amount

        def room(k):
            return (done[k - 1] if k > 0 else 0) + POINTER_LIMIT - supplied

        # pointer counts by slot: before, inside, after or one batch after the batch
        add(("pre", 0), self.spare_start)
        for k in range(total):
            policy = self.policy.get(k, self.default_policy)
            target = need[k] + self.spare_start
            if policy == "early":
                add(("pre", k), min(need[-1] + self.spare_start - supplied, room(k)))
            elif policy == "ahead":
                add(("pre", k), min(target - supplied, room(k)))
            elif policy == "mid":
                add(("mid", k), min((target - supplied) // 2, room(k)))
            elif policy == "late":
                add(("late", min(k + 1, total - 1)), target - supplied)
                continue
            add(("post", k), target - supplied)
        add(("end", 0), self.spare_end)
        if supplied > len(self.indices):
            raise model.ModelError(f"{self.name}: pool too small")

        # stream in sending order, pointer indices in the order they are sent
        pointers = iter(self.indices[::-1])
        stream = []

        def emit(slot):
            for _ in range(counts.get(slot, 0)):
                ignored = self.random.getrandbits(35) if self.ignored_bits and self.random.random() < 0.3 else 0
                stream.append(model.pointer_record(next(pointers), ignored))

        position = 0
        for k in range(total):
            emit(("pre", k))
            size = len(batches[k][0])
            for offset in range(size):
                if offset == size // 2:
                    emit(("mid", k))
                stream.append(self.updates[position])
                position += 1
            emit(("post", k))
            emit(("late", k))
        emit(("end", 0))
        self.stream = stream
        self.check_host_rules(total, cumulative)
        return stream

    def check_host_rules(self, total, cumulative):
        """H1 cannot hang and H2 holds for both revisions, given the stream order."""
        first_update = []
        count_in_batch, batch_number, sent = 0, 0, 0
        for record in self.stream:
            if model.is_pointer(record):
                sent += 1
                for eco in (False, True):
                    complete = cumulative[eco][batch_number - 1] if batch_number > 0 else 0
                    if sent - complete > POINTER_LIMIT:
                        raise model.ModelError(f"{self.name}: pointer {sent} can hang on H1")
                continue
            if count_in_batch == 0:
                first_update.append(sent)
            count_in_batch += 1
            if (record >> 62) & 1 or count_in_batch == model.BATCH_LIMIT:
                count_in_batch = 0
                batch_number += 1
        for eco in (False, True):
            for k in range(total):
                if k + 2 < total and cumulative[eco][k] > first_update[k + 2]:
                    raise model.ModelError(f"{self.name}: batch {k} lacks pointers before batch {k + 2}")
            if total and cumulative[eco][-1] > sent:
                raise model.ModelError(f"{self.name}: too few pointers")

    # ------------------------------------------------------------------------
    # Output
    # ------------------------------------------------------------------------

    def write(self, folder):
        stream = self.build_stream()
        results = {}
        for eco in (False, True):
            engine = model.Engine(self.edge_base, self.pool_base, self.memory, eco=eco)
            history = engine.run(stream)
            self.check_expectations(engine, history, "eco" if eco else "base")
            results[eco] = (history, model.window_image(engine.memory, self.window_base, self.window_blocks))
        initial = model.window_image(self.memory, self.window_base, self.window_blocks)

        folder = Path(folder) / self.name
        folder.mkdir(parents=True, exist_ok=True)
        banner = (f"// generated by tests/gen_cases.py from model/rapla_model.py (case {self.name}, seed {self.seed}),"
                  " do not edit")

        def lines(values):
            return "\n".join([banner] + [f"{value:016x}" for value in values]) + "\n"

        # Leading zeros are left out: words past a block's count are zero, and $readmemh zero-extends.
        def image(blocks):
            text = [banner]
            for offset in sorted(blocks):
                text.append(f"@{offset:x}")
                text.append(f"{blocks[offset]:x}")
            return "\n".join(text) + "\n"

        base, eco = results[False][0], results[True][0]
        pointer_total = sum(1 for record in stream if model.is_pointer(record))
        params = [
            len(stream),
            len(base),
            self.edge_base,
            self.pool_base,
            self.window_base,
            self.window_blocks,
            len(base),
            len(eco),
            sum(len(stats.reads) for stats in base),
            sum(len(stats.reads) for stats in eco),
            sum(len(stats.writes) for stats in base),
            sum(len(stats.writes) for stats in eco),
            sum(stats.chain_reads for stats in base),
            sum(stats.chain_reads for stats in eco),
            pointer_total,
        ]
        assert len(params) == PARAM_COUNT
        (folder / "params.hex").write_text(lines(params))
        (folder / "stream.hex").write_text(lines(stream))
        (folder / "mem_init.hex").write_text(image(initial))
        (folder / "mem_base.hex").write_text(image(results[False][1]))
        (folder / "mem_eco.hex").write_text(image(results[True][1]))
        (folder / "sts_base.hex").write_text(lines(stats.summary.encode() for stats in base))
        (folder / "sts_eco.hex").write_text(lines(stats.summary.encode() for stats in eco))
        splits = [stats.summary.splits for stats in base]
        print(f"{self.name:14s} items {len(stream):6d} batches {len(base):3d} pointers {pointer_total:4d} "
              f"splits {sum(splits):4d} reads {params[8]:5d}/{params[9]:5d} writes {params[10]:5d}/{params[11]:5d} "
              f"chain {params[12]:4d}/{params[13]:4d}")


def chain_entries(engine, vertex):
    """Entries of each block of a vertex's chain in a model's memory."""
    blocks, address, seen = [], engine.home_address(vertex), set()
    while address not in seen:
        seen.add(address)
        block = engine.read(address)
        blocks.append(block.entries)
        if block.next == 0:
            return blocks
        address = engine.pool_address(block.next)
    raise model.ModelError(f"chain of vertex {vertex} has a loop")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 131, 0x45_6780_0000, 8192, 256, vertex_offset=0x2_0000)
    case.default_policy = "early"
    vertices = [case.home(number, case.random.randint(4, 11)) for number in range(8192)]
    for _ in range(12):
        updates = []
        for vertex in case.random.sample(vertices, 256):
            updates += case.applied_updates(vertex, 4)
        case.batch(updates)
    return case


def case_workload_chains():
    case = Case("workload_chains", 101, 0x12_3456_7000, 1024, 512, vertex_offset=0x1000)
    case.default_policy = "early"
    vertices = [case.home(number, case.random.randint(2, 9)) for number in range(1024)]
    for _ in range(12):
        updates = []
        for vertex in case.random.sample(vertices, 256):
            updates += case.mixed_updates(vertex, 4)
        case.batch(updates)
    return case


def case_backpressure():
    case = Case("backpressure", 202, 0x00_8000_0000, 512, 512)
    vertices = []
    for number in range(512):
        if number % 10 == 3:
            vertices.append(case.spread_chain(number, [case.random.randint(4, 15) for _ in range(case.random.randint(2, 3))]))
        else:
            vertices.append(case.home(number, case.random.randint(0, 14)))
    sizes = [(700, True, "ahead"), (1024, True, "after"), (300, True, "mid"),
            (1024, False, "late"), (600, True, "ahead"), (200, True, "after")]
    for size, last, policy in sizes:
        updates = []
        while len(updates) < size:
            updates += case.mixed_updates(case.random.choice(vertices), case.random.randint(1, 4))
        case.batch(updates[:size], last=last, policy=policy)
    return case


def case_axi_random():
    case = Case("axi_random", 303, 0xF0_0000_0000, 1280, 1024, vertex_offset=0x20000)
    vertices = []
    for number in range(1280):
        garbage = number % 7 == 0
        if number % 9 == 4:
            vertices.append(case.spread_chain(number, [case.random.randint(3, 15), case.random.randint(0, 15)], garbage=garbage))
        else:
            vertices.append(case.home(number, case.random.randint(0, 13), garbage=garbage))
    sizes = [(1024, 1), (800, 2), (1024, 1), (512, 1), (300, 3)]
    for size, per_vertex in sizes:
        updates = []
        for vertex in case.random.sample(vertices, size // per_vertex + 1):
            updates += case.mixed_updates(vertex, per_vertex)
        case.batch(updates[:size], policy="after")
    return case


def case_splits():
    window = (1 << 40) - 64 * 1024
    case = Case("splits", 404, window, 512, 2048, vertex_offset=(1 << 24) - 512, index_offset=0x0FFF_F000)
    rand = case.random

    # batch 0: every staging entry in use while the oldest vertex splits
    updates = []
    for number in range(100):
        vertex = case.home(number, 15, garbage=number % 5 == 0)
        updates.append((vertex, case.fresh_destination(vertex), model.INSERT))
    for number in range(100, 200):
        vertex = case.home(number, rand.randint(0, 10))
        updates += case.mixed_updates(vertex, 1)
    case.batch(updates, shuffle=False, policy="ahead")

    # batch 1: sixteen inserts to an empty vertex, and more than fifteen to others
    updates = []
    vertex = case.home(200, 0)
    updates += [(vertex, case.fresh_destination(vertex), model.INSERT) for _ in range(16)]
    vertex = case.home(201, 10)
    updates += [(vertex, case.fresh_destination(vertex), model.INSERT) for _ in range(40)]
    vertex = case.home(202, 6)
    updates += case.mixed_updates(vertex, 30)
    for number in range(203, 223):
        updates += case.mixed_updates(case.home(number, rand.randint(0, 15)), 1)
    case.batch(updates, policy="after")

    # batch 2: more than 960 updates to one vertex
    updates = []
    heavy = case.spread_chain(230, [10, 12, 5])
    inserts = [(heavy, case.fresh_destination(heavy), model.INSERT) for _ in range(920)]
    present = sorted(case.edges(heavy))
    deletes = [(heavy, destination, model.DELETE) for destination in rand.sample(present, 20)]
    repeats = []
    for source, destination, op in rand.sample(inserts, 40):
        repeats.append((source, destination, model.DELETE))
    updates = inserts + deletes + repeats
    rand.shuffle(updates)
    updates += [(heavy, 0, model.INSERT), (heavy, 0xFFFFFFFF, model.INSERT)]
    for number in range(231, 245):
        updates += case.mixed_updates(case.home(number, rand.randint(0, 12)), 1)
    case.batch(updates, policy="ahead")

    # batch 3: chains with empty blocks
    updates = []
    for number in range(250, 280):
        counts = [rand.choice([0, 3, 8, 15]) for _ in range(rand.randint(2, 5))]
        counts[rand.randrange(len(counts))] = rand.randint(4, 15)
        vertex = case.spread_chain(number, counts)
        chain_values = sorted(case.edges(vertex))
        for _ in range(rand.randint(3, 20)):
            choice = rand.random()
            if choice < 0.3 and chain_values:
                updates.append((vertex, rand.choice(chain_values), model.DELETE))
            elif choice < 0.4 and chain_values:
                updates.append((vertex, rand.choice(chain_values), model.INSERT))
            else:
                updates.append((vertex, case.fresh_destination(vertex), model.INSERT))
    # a middle block emptied by deletes
    vertex = case.chain(280, [[10, 20, 30], [40, 50], [60, 70, 80]])
    updates += [(vertex, 40, model.DELETE), (vertex, 50, model.DELETE), (vertex, 90, model.INSERT)]
    # an empty home block in front of a chain
    vertex = case.chain(281, [[], [100, 200], []])
    updates += [(vertex, 50, model.INSERT), (vertex, 300, model.INSERT)]
    # updates below the home block's last entry need no chain read
    vertex = case.chain(282, [[100, 200, 300], [400, 500]])
    updates += [(vertex, 150, model.INSERT), (vertex, 300, model.DELETE)]
    case.batch(updates, policy="mid")

    # batch 4: splits that leave a pending block, and the eighth-entry split
    updates = []
    full = [100 * step for step in range(1, 16)]
    vertex = case.chain(290, [full, [1600, 1700]])
    updates += [(vertex, 150, model.INSERT), (vertex, 750, model.INSERT), (vertex, 1550, model.INSERT),
                (vertex, 1650, model.INSERT)]
    vertex = case.chain(291, [[10 * step for step in range(1, 16)]])
    updates += [(vertex, 75, model.INSERT), (vertex, 77, model.INSERT)]
    vertex = case.chain(292, [[10 * step for step in range(1, 16)], [500]])
    updates += [(vertex, 5, model.INSERT)] + [(vertex, value, model.INSERT) for value in range(11, 19)]
    updates += [(vertex, 75, model.INSERT), (vertex, 200, model.INSERT), (vertex, 600, model.INSERT)]
    vertex = case.chain(293, [[10 * step for step in range(1, 16)], [10 * step for step in range(16, 31)]])
    updates += [(vertex, 155, model.INSERT), (vertex, 305, model.INSERT), (vertex, 1, model.INSERT)]
    for number in range(300, 340):
        updates += case.mixed_updates(case.home(number, 15), 3, weights=(80, 5, 5, 5, 5))
    case.batch(sorted(updates, key=lambda update: (update[0], update[1])), shuffle=False, policy="late")

    # batch 5: a long batch that delays the late pointers of batch 4
    updates = []
    others = [case.home(number, rand.randint(0, 6)) for number in range(340, 512)]
    while len(updates) < 1024:
        updates += case.mixed_updates(rand.choice(others), 2, weights=(40, 20, 20, 20, 0))
    case.batch(updates[:1024], policy="after")

    # batch 6
    updates = case.mixed_updates(heavy, 40) + case.mixed_updates(case.vertex(290), 10)
    case.batch(updates, policy="after")

    # batches 7 to 9: updates around the last entry of a first and a middle block of every count
    # The two sets of last entries have every bit set between them, so a lost bit of the last entry
    # moves some update past the block it belongs to.
    numbers = [*range(223, 230), *range(245, 250), *range(283, 290), *range(294, 300)]
    lasts = [(0xFFFF_FDFF, 0xFFFF_FFFD)] * 15 + [(0x7FFF_FFFF, 0xFFFF_FFFE)] * 10
    counts = [*range(1, 16), 6, 1, 3, 5, 7, 8, 9, 11, 13, 15]
    around = []
    for number, (first_last, middle_last), count in zip(numbers, lasts, counts):
        first = [first_last - 8 * step for step in reversed(range(count))]
        middle = [middle_last - 8 * step for step in reversed(range(count))]
        around.append((case.chain(number, [first, middle, [0xFFFF_FFFF]]), first_last, middle_last))
    case.expect_chain(228, [[0xFFFF_FDFF - 8 * step for step in range(5, 0, -1)],
                            [0xFFFF_FFFD - 8 * step for step in range(5, 0, -1)],
                            [0xFFFF_FFFD, 0xFFFF_FFFE, 0xFFFF_FFFF]])

    # no-op updates below and at each last entry, then one just above it
    updates = []
    for vertex, first_last, middle_last in around:
        above = model.DELETE if middle_last + 1 in case.edges(vertex) else model.INSERT
        updates += [(vertex, first_last - 1, model.DELETE), (vertex, first_last, model.INSERT),
                    (vertex, first_last + 1, model.DELETE), (vertex, middle_last - 1, model.DELETE),
                    (vertex, middle_last, model.INSERT), (vertex, middle_last + 1, above)]
    case.batch(updates, policy="ahead")

    # an insert just below each last entry, then a delete of the old last entry
    updates = []
    for vertex, first_last, middle_last in around:
        updates += [(vertex, first_last - 1, model.INSERT), (vertex, first_last, model.DELETE),
                    (vertex, middle_last - 1, model.INSERT), (vertex, middle_last, model.DELETE)]
    case.batch(updates, policy="ahead")

    # a delete of each new last entry, then an insert beyond the middle block
    updates = []
    for vertex, first_last, middle_last in around:
        updates += [(vertex, first_last - 1, model.DELETE), (vertex, middle_last - 1, model.DELETE),
                    (vertex, middle_last, model.INSERT)]
    case.batch(updates, policy="after")
    case.spare_end = 5
    return case


def case_freelist():
    case = Case("freelist", 505, 0x33_0000_0000, 1024, 1024)
    rand = case.random
    vertices = [case.home(number, rand.randint(0, 6)) for number in range(1024)]

    # batch 0 one insert into a full block, batch 1 then its pointers
    vertex = case.home(5, 15)
    case.batch([(vertex, case.fresh_destination(vertex), model.INSERT)], policy="late")
    updates = []
    for number in range(100, 120):
        vertex = case.home(number, 15)
        updates.append((vertex, case.fresh_destination(vertex), model.INSERT))
    while len(updates) < 1024:
        updates += case.mixed_updates(rand.choice(vertices[700:1000]), 1, weights=(30, 30, 20, 20, 0))
    case.batch(updates[:1024], policy="after")

    # batch 2 needs more than 256 pointers
    updates = []
    for number in range(300, 620):
        vertex = case.home(number, 15)
        updates.append((vertex, case.fresh_destination(vertex), model.INSERT))
    vertex = case.home(620, 4)
    updates += [(vertex, case.fresh_destination(vertex), model.INSERT) for _ in range(100)]
    case.batch(updates, policy="ahead")

    # batch 3 without splits
    updates = []
    for vertex in rand.sample(vertices[700:1000], 100):
        updates += case.mixed_updates(vertex, 2, weights=(20, 40, 20, 20, 0))
    case.batch(updates, policy="after")

    # batch 4 with pointers in mid-batch, batch 5 with late ones, batch 6 long
    updates = []
    for number in range(640, 680):
        vertex = case.home(number, 15)
        updates.append((vertex, case.fresh_destination(vertex), model.INSERT))
    for vertex in rand.sample(vertices[700:1000], 230):
        updates += case.mixed_updates(vertex, 2, weights=(20, 40, 20, 20, 0))
    case.batch(updates, policy="mid")
    updates = []
    for number in range(680, 700):
        vertex = case.home(number, 15)
        updates += [(vertex, case.fresh_destination(vertex), model.INSERT) for _ in range(2)]
    for vertex in rand.sample(vertices[700:1000], 280):
        updates += case.mixed_updates(vertex, 3, weights=(10, 40, 25, 25, 0))
    case.batch(updates[:900], policy="late")
    updates = []
    while len(updates) < 1024:
        updates += case.mixed_updates(rand.choice(vertices[700:1000]), 1, weights=(5, 45, 25, 25, 0))
    case.batch(updates[:1024], policy="after")
    case.batch(case.mixed_updates(vertices[1000], 1), policy="after")
    case.spare_end = 10
    return case


def case_batch_sizes():
    case = Case("batch_sizes", 606, 0x00_0100_0000, 1024, 256)
    rand = case.random
    case.ignored_bits = True
    case.default_policy = "after"
    vertices = [case.home(number, rand.randint(0, 8)) for number in range(1024)]

    def spread(size, weights=(40, 25, 15, 15, 5)):
        updates = []
        while len(updates) < size:
            updates += case.mixed_updates(rand.choice(vertices), rand.randint(1, 3), weights)
        return updates[:size]

    case.batch(spread(1))
    case.batch(spread(1024))
    case.batch(spread(1024), last=False)
    case.batch(spread(1500))

    # every block unchanged
    updates = []
    for vertex in rand.sample(vertices, 100):
        present = sorted(case.edges(vertex))
        for _ in range(3):
            if present and rand.random() < 0.5:
                updates.append((vertex, rand.choice(present), model.INSERT))
            else:
                updates.append((vertex, case.fresh_destination(vertex), model.DELETE))
    case.batch(updates)

    # every record cancels under the ECO
    vertex = case.vertex(3)
    updates = [(vertex, 9, model.INSERT), (vertex, 9, model.DELETE)]
    for other in rand.sample(vertices[4:], 100):
        present = sorted(case.edges(other))
        destination = rand.choice(present) if present and rand.random() < 0.5 else case.fresh_destination(other)
        updates += [(other, destination, model.INSERT), (other, destination, model.DELETE)]
    case.batch(updates, shuffle=False)

    # operation sequences on one edge
    updates = []
    patterns = [(1, 0, 1), (0, 1), (1, 1), (0, 0), (0, 1, 0), (1, 0, 0), (1, 1, 0), (0, 0, 1)]
    for other in rand.sample(vertices, 120):
        present = sorted(case.edges(other))
        destination = rand.choice(present) if present and rand.random() < 0.5 else case.fresh_destination(other)
        updates += [(other, destination, op) for op in rand.choice(patterns)]
    case.batch(updates, shuffle=False)

    # batches of one
    for _ in range(10):
        case.batch(spread(1))

    # two cuts in a row, then one, then a cut followed by a batch of one
    case.batch(spread(2048), last=False)
    case.batch(spread(1))
    case.batch(spread(1025))

    # 1,024 applied deletes, on initial edges that no earlier update touched
    touched = {model.decode_update(record)[:2] for record in case.updates}
    untouched = sorted((vertex, destination) for vertex in vertices for destination in case.initial[vertex]
                       if (vertex, destination) not in touched)
    case.batch([(vertex, destination, model.DELETE) for vertex, destination in rand.sample(untouched, 1024)])
    return case


def small_case(name, seed, window_base, sizes, spare_start=0, policy="after", homes=512):
    case = Case(name, seed, window_base, homes, 512)
    rand = case.random
    vertices = []
    for number in range(homes):
        if number % 8 == 1:
            vertices.append(case.spread_chain(number, [rand.randint(6, 15), rand.randint(0, 12)]))
        else:
            vertices.append(case.home(number, rand.randint(0, 15)))
    case.spare_start = spare_start
    for size in sizes:
        updates = []
        while len(updates) < size:
            updates += case.mixed_updates(rand.choice(vertices), rand.randint(1, 4))
        case.batch(updates[:size], policy=policy)
    return case


def case_ring_cut():
    case = Case("ring_cut", 707, 0x08_0000_0000, 64, 64)
    vertices = [case.home(number, case.random.randint(0, 10)) for number in range(64)]
    for number in range(14):
        case.batch(case.mixed_updates(vertices[number], 2, weights=(60, 20, 10, 10, 0)))
    return case


# Both bases 0: home blocks at 64*v for v below 64, pool blocks from index 64 on.
def case_ring_zero():
    case = Case("ring_zero", 1313, 0, 64, 64, index_offset=64)
    rand = case.random
    vertices = [case.home(number, 15 if number % 8 == 5 else rand.randint(0, 12)) for number in range(64)]
    updates = []
    for vertex in vertices:
        updates += case.mixed_updates(vertex, rand.randint(1, 3))
    case.batch(updates, policy="ahead")
    updates = []
    for vertex in rand.sample(vertices, 32):
        updates += case.mixed_updates(vertex, 2)
    case.batch(updates, policy="after")
    return case


# Two base sets whose high and low halves differ, in one window of 16 blocks.
# Every mix of their halves, and zero, lies outside the window.
CUT_WINDOW = 0x06_FFFF_FE00
CUT_REGION = {"core_cut_a": 0x06_FFFF_FE00, "core_cut_b": 0x07_0000_0000}


def case_core_cut(name):
    case = Case(name, 2121, CUT_REGION[name], 4, 4)
    one = case.home(1, 15)
    two = case.home(2, 6)
    updates = case.fresh_inserts(one, 1) + case.fresh_inserts(two, 1)
    updates.append((two, sorted(case.edges(two))[2], model.DELETE))
    case.batch(updates, policy="after")
    case.expect_totals(reads=2, writes=3, chain_reads=0, splits=1)
    return case


def core_cut_cases():
    cases = [case_core_cut(name) for name in CUT_REGION]
    shared = {}
    for case in cases:
        shared.update(case.memory)
    for case in cases:
        case.memory = {address: list(words) for address, words in shared.items()}
        case.window_base = CUT_WINDOW
        case.window_blocks = 16
    return cases


# ----------------------------------------------------------------------------
# Memory-ordering cases
# ----------------------------------------------------------------------------

# A read of batch 1 after a write of batch 0 to the same block.
def case_order_raw():
    case = Case("order_raw", 1414, 0x0B_4000_0000, 16, 16)
    five = case.chain(5, [[10, 20]])
    six = case.chain(6, [[10]])
    case.batch([(five, 30, model.INSERT), (six, 11, model.INSERT)], shuffle=False)
    case.batch([(five, 40, model.INSERT)])
    case.expect_chain(5, [[10, 20, 30, 40]])
    case.expect_chain(6, [[10, 11]])
    case.expect_totals(reads=3, writes=3, chain_reads=0, splits=0)
    return case


# Two home blocks with live words in both beats, in two batches.
def case_read_interleave():
    case = Case("read_interleave", 1515, 0x0C_0000_0000, 16, 16)
    three = case.home(3, 12)
    four = case.home(4, 11)
    updates = case.fresh_inserts(three, 1) + case.fresh_inserts(four, 1)
    updates += [(three, sorted(case.edges(three))[10], model.DELETE), (four, sorted(case.edges(four))[9], model.DELETE)]
    case.batch(updates)
    case.batch(case.fresh_inserts(three, 2) + case.fresh_inserts(four, 2))
    case.expect_chain(3, [sorted(case.edges(three))])
    case.expect_chain(4, [sorted(case.edges(four))])
    case.expect_totals(reads=4, writes=4, chain_reads=0, splits=0)
    return case


# A chain read of batch 0 while the home reads of batch 1 wait at the barrier.
def case_chain_barrier():
    case = Case("chain_barrier", 1616, 0x0D_0000_0000, 72, 8)
    seven = case.chain(7, [list(range(1, 16)), [100]])
    others = [case.home(number, case.random.randint(0, 10)) for number in range(8, 69)]
    case.batch([(seven, 200, model.INSERT)])
    case.batch([update for vertex in others for update in case.fresh_inserts(vertex, 1)])
    case.expect_chain(7, [list(range(1, 16)), [100, 200]])
    case.expect_totals(reads=63, writes=62, chain_reads=1, splits=0)
    return case


# The chain read of the oldest vertex while batch 0 holds every staging entry it can take.
def case_chain_entries():
    case = Case("chain_entries", 1919, 0x0D_4000_0000, 136, 8)
    seven = case.chain(7, [list(range(1, 16)), [100]])
    held = [case.home(number, case.random.randint(0, 10)) for number in range(8, 70)]
    waiting = [case.home(number, case.random.randint(0, 10)) for number in range(70, 131)]
    case.batch([(seven, 200, model.INSERT)] + [update for vertex in held for update in case.fresh_inserts(vertex, 1)])
    case.batch([update for vertex in waiting for update in case.fresh_inserts(vertex, 1)])
    case.expect_chain(7, [list(range(1, 16)), [100, 200]])
    case.expect_totals(reads=125, writes=124, chain_reads=1, splits=0)
    return case


# A split of batch 0 with the free list empty while batch 1 fills the staging entries.
def case_split_entries():
    case = Case("split_entries", 1717, 0x0E_0000_0000, 72, 8)
    one = case.home(1, 15)
    others = [case.home(number, case.random.randint(0, 10)) for number in range(2, 63)]
    case.batch(case.fresh_inserts(one, 1), policy="late")
    case.batch([update for vertex in others for update in case.fresh_inserts(vertex, 1)], policy="after")
    entries = sorted(case.edges(one))
    case.expect_chain(1, [entries[:8], entries[8:]])
    case.expect_totals(reads=62, writes=63, chain_reads=0, splits=1)
    return case


# The same split with the free list empty while batch 0 itself holds every entry it can take.
def case_split_held():
    case = Case("split_held", 2020, 0x0E_4000_0000, 136, 8)
    one = case.home(1, 15)
    held = [case.home(number, case.random.randint(0, 10)) for number in range(2, 64)]
    waiting = [case.home(number, case.random.randint(0, 10)) for number in range(64, 125)]
    case.batch(case.fresh_inserts(one, 1) + [update for vertex in held for update in case.fresh_inserts(vertex, 1)],
               policy="late")
    case.batch([update for vertex in waiting for update in case.fresh_inserts(vertex, 1)], policy="after")
    entries = sorted(case.edges(one))
    case.expect_chain(1, [entries[:8], entries[8:]])
    case.expect_totals(reads=124, writes=125, chain_reads=0, splits=1)
    return case


# Twenty records of one vertex fill a home entry and a continuation entry.
def case_continuation():
    case = Case("continuation", 1818, 0x0F_4000_0000, 8, 8)
    two = case.home(2, 4)
    case.batch(case.fresh_inserts(two, 20), policy="ahead")
    case.expect_totals(reads=1, writes=3, chain_reads=0, splits=2)
    return case


# ----------------------------------------------------------------------------
# ECO cases
# ----------------------------------------------------------------------------

# Effect of an edge's group by its first and last operation, in the base and
# the ECO revision, for an edge absent and present before the batch (None:
# no record survives)
GROUP_EFFECTS = {
    (model.INSERT, model.INSERT): (("insert", "noop"),   ("insert", "noop")),
    (model.INSERT, model.DELETE): (("noop",   "delete"), (None,     None)),
    (model.DELETE, model.INSERT): (("insert", "noop"),   ("insert", "noop")),
    (model.DELETE, model.DELETE): (("noop",   "delete"), ("noop",   "delete")),
}

INSERT_FIRST_DELETE_LAST = [(1, 0), (1, 1, 0), (1, 0, 0), (1, 0, 1, 0)]
OTHER_SEQUENCES          = [(1, 0, 1), (0, 1, 0), (0, 1), (1, 1), (0, 0), (0, 0, 1), (1, 0, 0, 1)]


class EcoPlan:
    """Batches laid out by position, with the summary counts, reads and writes of both revisions
    tallied from GROUP_EFFECTS. A chained vertex is touched only above its home block's last entry."""

    def __init__(self, case, singles, chained):
        self.case = case
        self.random = case.random
        self.singles = list(singles)
        self.chained = dict(chained)
        self.edges = {revision: {vertex: set(case.initial[vertex]) for vertex in [*singles, *chained]}
                      for revision in ("base", "eco")}
        self.totals = {revision: {"reads": 0, "writes": 0, "chain_reads": 0, "splits": 0}
                       for revision in ("base", "eco")}
        self.batches = 0

    def start(self, size):
        self.slots = [None] * size
        self.groups = []
        self.free_vertices = [vertex for vertex in self.singles]
        self.random.shuffle(self.free_vertices)

    # vertices and destinations
    def take_vertex(self, vertex=None):
        vertex = self.free_vertices[-1] if vertex is None else vertex
        self.free_vertices.remove(vertex)
        return vertex

    def present(self, vertex):
        low = self.chained.get(vertex, -1)
        both = self.edges["base"][vertex] & self.edges["eco"][vertex]
        choices = sorted(value for value in both if value > low)
        return self.random.choice(choices) if choices else None

    def absent(self, vertex):
        low = self.chained.get(vertex, -1)
        while True:
            value = self.random.randrange(low + 1, DESTINATION_TOP)
            if all(value not in self.edges[revision][vertex] for revision in ("base", "eco")):
                return value

    def destination(self, vertex, present):
        value = self.present(vertex) if present else None
        return self.absent(vertex) if value is None else value

    # layout
    def free_positions(self):
        return [position for position, slot in enumerate(self.slots) if slot is None]

    def place(self, vertex, destination, ops, positions=None):
        if positions is None:
            positions = sorted(self.random.sample(self.free_positions(), len(ops)))
        if list(positions) != sorted(positions) or len(positions) != len(ops):
            raise model.ModelError("group positions must rise with the operations")
        if any((vertex, destination) == group[:2] for group in self.groups):
            raise model.ModelError(f"edge ({vertex}, {destination}) placed twice in one batch")
        for position, op in zip(positions, ops):
            if self.slots[position] is not None:
                raise model.ModelError(f"position {position} placed twice")
            self.slots[position] = (vertex, destination, op)
        self.groups.append((vertex, destination, tuple(ops)))

    def place_new(self, ops, present, positions=None):
        vertex = self.take_vertex()
        self.place(vertex, self.destination(vertex, present), ops, positions)
        return vertex

    def fill(self, applied_only=False):
        """One update each on a vertex of its own in every free position."""
        for position in self.free_positions():
            vertex = self.take_vertex()
            choice = self.random.random()
            if applied_only:
                choice *= 0.8
            if choice < 0.4 and self.present(vertex) is not None:
                self.place(vertex, self.present(vertex), [model.DELETE], [position])
            elif choice < 0.8:
                self.place(vertex, self.absent(vertex), [model.INSERT], [position])
            elif choice < 0.9 and self.present(vertex) is not None:
                self.place(vertex, self.present(vertex), [model.INSERT], [position])
            else:
                self.place(vertex, self.absent(vertex), [model.DELETE], [position])

    # tally and hand the batch to the case
    def finish(self, last=True):
        if None in self.slots:
            raise model.ModelError("batch with an empty position")
        cut = 0 if last else 1
        for revision in ("base", "eco"):
            counts = {"insert": 0, "delete": 0, "noop": 0}
            survivors, applied, inserts = set(), set(), {}
            for vertex, destination, ops in self.groups:
                present = destination in self.edges[revision][vertex]
                effect = GROUP_EFFECTS[(ops[0], ops[-1])][revision == "eco"][present]
                if effect is None:
                    continue
                counts[effect] += 1
                survivors.add(vertex)
                if effect == "insert":
                    self.edges[revision][vertex].add(destination)
                    inserts[vertex] = inserts.get(vertex, 0) + 1
                    applied.add(vertex)
                elif effect == "delete":
                    self.edges[revision][vertex].discard(destination)
                    applied.add(vertex)
            for vertex, added in inserts.items():
                low = self.chained.get(vertex, -1)
                held = sum(1 for value in self.edges[revision][vertex] if value > low)
                if held > model.ENTRY_LIMIT:
                    raise model.ModelError(f"vertex {vertex} would split")
            chained = sum(1 for vertex in survivors if vertex in self.chained)
            self.totals[revision]["reads"] += len(survivors) + chained
            self.totals[revision]["chain_reads"] += chained
            self.totals[revision]["writes"] += len(applied)
            self.case.expect_summary(self.batches, revision, cut=cut, updates=len(self.slots),
                                     inserts=counts["insert"], deletes=counts["delete"], noops=counts["noop"],
                                     splits=0)
        self.case.batch(self.slots, last=last, shuffle=False)
        self.batches += 1

    def expect(self):
        for revision in ("base", "eco"):
            self.case.expect_totals(revision, batches=self.batches, **self.totals[revision])


# Edges whose first operation is an insert and last a delete, next to every
# other sequence, with the operations of one edge in one run of eight, in
# different runs, in different pass-1 groups of eight runs, in the two
# halves that meet only in the final pass, and on both sides of a batch end.
def case_eco_cancel():
    case = Case("eco_cancel", 2323, 0x21_0000_0000, 2048, 64, vertex_offset=0x3_0000)
    rand = case.random
    singles = [case.home(number, rand.randint(0, 5)) for number in range(2040)]
    chained = {}
    for number in range(2040, 2048):
        vertex = case.spread_chain(number, [6, 3])
        chained[vertex] = sorted(case.initial[vertex])[5]
    plan = EcoPlan(case, singles, chained)
    insert, delete = model.INSERT, model.DELETE
    spread = [run for run in range(128) if run not in (5, 6)]

    # batch 0: 1,024 updates, last on the final one
    plan.start(1024)
    plan.place_new((insert, delete), False, (0, 1023))
    plan.place_new((insert, delete), False, (16, 17))
    plan.place_new((insert, delete), True, (18, 23))
    plan.place_new((insert, delete), False, (7, 8))
    plan.place_new((delete, insert, delete), True, (15, 20, 31))
    plan.place_new((insert, delete), True, (63, 64))
    plan.place_new((insert, delete, insert), False, (100, 300, 400))
    plan.place_new((insert, delete), False, (511, 512))
    plan.place_new((insert, insert, delete), True, (200, 700, 900))
    plan.place_new((delete, insert), False, (505, 516))
    plan.place_new((delete, insert, delete), False, (10, 600, 1000))
    plan.place_new((insert, delete, delete), True, (130, 132, 1010))
    plan.place_new((insert, delete) * 8, False, range(40, 56))
    middle = [rand.choice((insert, delete)) for _ in spread[2:]]
    plan.place_new((insert, *middle, delete), True, [8 * run + 3 for run in spread])
    plan.place_new((delete, *[insert] * (len(spread) - 2), delete), False, [8 * run + 5 for run in spread])
    plan.place_new((insert, *[delete] * (len(spread) - 2), insert), False, [8 * run + 6 for run in spread])

    # neighbouring keys: one destination apart, the highest and lowest
    # destinations of adjacent sources, and sources one bit apart
    def neighbours_free(number):
        entries, following = case.initial[case.vertex(number)], case.initial[case.vertex(number + 1)]
        return (entries and min(entries) > 0 and min(entries) + 1 not in entries
                and DESTINATION_TOP - 1 not in entries and 0 not in following)

    number = next(number for number in range(0, 1000, 4) if neighbours_free(number))
    low, high = case.vertex(number), case.vertex(number + 1)
    one, other = case.vertex(number + 2), case.vertex(number + 2 + 1024)
    for vertex in (low, high, one, other):
        plan.take_vertex(vertex)
        plan.singles.remove(vertex)
    kept = min(case.initial[low])
    plan.place(low, kept - 1, (insert, delete))
    plan.place(low, kept, (insert, delete))
    plan.place(low, kept + 1, (insert,))
    plan.place(low, DESTINATION_TOP - 1, (insert, delete))
    plan.place(high, 0, (insert, delete))
    shared = plan.absent(one)
    while shared in case.initial[other]:
        shared = plan.absent(one)
    plan.place(one, shared, (insert, delete))
    plan.place(other, shared, (insert,))
    chain_vertices = sorted(chained)
    plan.place(chain_vertices[0], plan.absent(chain_vertices[0]), (insert, delete))
    plan.place(chain_vertices[1], plan.present(chain_vertices[1]), (insert, delete))
    plan.fill()
    plan.finish()
    case.expect_chain(number, [sorted(case.initial[low] - {kept} | {kept + 1})], "base")
    case.expect_chain(number, [sorted(case.initial[low] | {kept + 1})], "eco")
    case.expect_chain(number + 2 + 1024, [sorted(case.initial[other] | {shared})])

    # batch 1: cut at 1,024 updates, its last update an insert that batch 2 deletes
    plan.start(1024)
    crossing = plan.take_vertex()
    crossing_destination = plan.absent(crossing)
    plan.place(crossing, crossing_destination, (insert,), (1023,))
    plan.place_new((insert, delete), True, (1, 1022))
    plan.place_new((insert, delete), False, (1020, 1021))
    for _ in range(40):
        plan.place_new(rand.choice(INSERT_FIRST_DELETE_LAST + OTHER_SEQUENCES), rand.random() < 0.5)
    plan.place(chain_vertices[2], plan.absent(chain_vertices[2]), (insert,))
    plan.fill()
    plan.finish(last=False)

    # batch 2: the delete of that insert first, an insert-then-delete pair last
    plan.start(64)
    plan.take_vertex(crossing)
    plan.place(crossing, crossing_destination, (delete,), (0,))
    plan.place_new((insert, delete), False, (1, 63))
    for _ in range(12):
        plan.place_new(rand.choice(INSERT_FIRST_DELETE_LAST + OTHER_SEQUENCES), rand.random() < 0.5)
    plan.fill()
    plan.finish()

    # batch 3 writes 400 blocks, and batches 4 and 5 leave no record in the ECO
    # revision while its write responses may still be outstanding
    plan.start(400)
    plan.fill(applied_only=True)
    plan.finish()

    sequences = [rand.choice(INSERT_FIRST_DELETE_LAST) for _ in range(24)]
    plan.start(sum(len(ops) for ops in sequences) + 2)
    for ops in sequences:
        plan.place_new(ops, rand.random() < 0.5)
    plan.place(chain_vertices[3], plan.present(chain_vertices[3]), (insert, delete))
    plan.finish()

    # batch 5: 1,024 updates, cut, all in groups with insert first and delete last
    sequences, left = [], 1024
    while left >= 6:
        sequences.append(rand.choice(INSERT_FIRST_DELETE_LAST))
        left -= len(sequences[-1])
    sequences += {2: [(1, 0)], 3: [(1, 1, 0)], 4: [(1, 0, 1, 0)], 5: [(1, 0), (1, 0, 0)]}.get(left, [])
    plan.start(1024)
    for ops in sequences:
        plan.place_new(ops, rand.random() < 0.5)
    plan.finish(last=False)

    # batch 6: single updates; batch 7: one pair, the shortest batch without a record
    plan.start(100)
    plan.fill()
    plan.finish()
    plan.start(2)
    plan.place_new((insert, delete), False, (0, 1))
    plan.finish()
    plan.expect()
    return case


def all_cases():
    return [
        case_workload(),
        case_workload_chains(),
        case_backpressure(),
        case_axi_random(),
        case_splits(),
        case_freelist(),
        case_batch_sizes(),
        small_case("reset_start", 808, 0x05_0000_0000, [300, 500, 200], spare_start=4, policy="ahead", homes=256),
        small_case("reset_core", 909, 0x06_0000_0000, [600, 1024, 500, 700]),
        small_case("reset_ring", 1010, 0x07_0000_0000, [700, 700, 1024, 400, 300]),
        small_case("reset_both", 1111, 0x0A_0000_0000, [500, 800, 300], spare_start=2),
        case_ring_cut(),
        small_case("ring", 1212, 0x09_0000_0000, [300, 400, 300], homes=256),
        case_ring_zero(),
        *core_cut_cases(),
        case_order_raw(),
        case_read_interleave(),
        case_chain_barrier(),
        case_chain_entries(),
        case_split_entries(),
        case_split_held(),
        case_continuation(),
        case_eco_cancel(),
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"), help="folder of the cases")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    for case in all_cases():
        if not arguments.names or case.name in arguments.names:
            case.write(arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
