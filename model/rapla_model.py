# ----------------------------------------------------------------------------
# rapla_model.py: reference model of the batch semantics
# ----------------------------------------------------------------------------

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

ADDRESS_MASK = (1 << 40) - 1
INDEX_MASK   = (1 << 28) - 1
BATCH_LIMIT  = 1024
BLOCK_WORDS  = 16
BLOCK_BYTES  = 64
ENTRY_LIMIT  = 15
INSERT       = 1
DELETE       = 0


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

def update_record(source, destination, op, last=False, ignored=0):
    return ((int(bool(last)) << 62) | ((ignored & 0x1F) << 57) | ((op & 1) << 56)
            | ((source & 0xFFFFFF) << 32) | (destination & 0xFFFFFFFF))


def pointer_record(index, ignored=0):
    return (1 << 63) | ((ignored & ((1 << 35) - 1)) << 28) | (index & INDEX_MASK)


def is_pointer(record):
    return (record >> 63) & 1 == 1


def decode_update(record):
    return ((record >> 32) & 0xFFFFFF, record & 0xFFFFFFFF, (record >> 56) & 1, (record >> 62) & 1)


@dataclass
class Summary:
    cut:      int
    updates:  int
    inserts:  int
    deletes:  int
    noops:    int
    splits:   int
    number:   int

    def encode(self):
        return ((self.cut << 63) | (self.updates << 52) | (self.inserts << 41) | (self.deletes << 30)
                | (self.noops << 19) | (self.splits << 8) | (self.number & 0xFF))

    @staticmethod
    def decode(value):
        return Summary(cut=(value >> 63) & 1, updates=(value >> 52) & 0x7FF, inserts=(value >> 41) & 0x7FF,
                       deletes=(value >> 30) & 0x7FF, noops=(value >> 19) & 0x7FF,
                       splits=(value >> 8) & 0x7FF, number=value & 0xFF)


# ----------------------------------------------------------------------------
# Edge blocks
# ----------------------------------------------------------------------------

@dataclass
class Block:
    entries: list
    next:    int

    @staticmethod
    def from_words(words):
        count = (words[0] >> 28) & 0xF
        return Block(entries=list(words[1:1 + count]), next=words[0] & INDEX_MASK)

    def to_words(self):
        if len(self.entries) > ENTRY_LIMIT:
            raise ModelError("block holds more than fifteen entries")
        words = [(len(self.entries) << 28) | self.next] + list(self.entries)
        return words + [0] * (BLOCK_WORDS - len(words))


def block_value(words):
    value = 0
    for position, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * position)
    return value


def block_words(value):
    return [(value >> (32 * position)) & 0xFFFFFFFF for position in range(BLOCK_WORDS)]


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

@dataclass
class BatchStats:
    summary:      Summary
    reads:        list = field(default_factory=list)
    chain_reads:  int = 0
    writes:       dict = field(default_factory=dict)


class Engine:
    """Applies batches to a memory image (byte address -> 16 words) as the Rapla-ASM specification, section 2, states."""

    def __init__(self, edge_base, pool_base, memory, eco=False):
        self.edge_base = edge_base & ADDRESS_MASK
        self.pool_base = pool_base & ADDRESS_MASK
        self.memory = {address: list(words) for address, words in memory.items()}
        self.eco = eco
        self.free = deque()
        self.batch_number = 0
        self.history = []

    # addresses
    def home_address(self, vertex):
        return (self.edge_base + BLOCK_BYTES * vertex) & ADDRESS_MASK

    def pool_address(self, index):
        return (self.pool_base + BLOCK_BYTES * index) & ADDRESS_MASK

    def read(self, address):
        return Block.from_words(self.memory.get(address, [0] * BLOCK_WORDS))

    # framing
    def frame(self, records):
        """Splits a record stream into pointers (in arrival order) and batches of (source, destination, op)."""
        pointers, batches, current = [], [], []
        for record in records:
            if is_pointer(record):
                pointers.append(record & INDEX_MASK)
                continue
            source, destination, op, last = decode_update(record)
            current.append((source, destination, op))
            if last or len(current) == BATCH_LIMIT:
                batches.append((current, 0 if last else 1))
                current = []
        if current:
            raise ModelError(f"stream ends inside a batch of {len(current)} updates")
        return pointers, batches

    def run(self, records):
        pointers, batches = self.frame(records)
        self.free.extend(pointers)
        for updates, cut in batches:
            self.apply_batch(updates, cut)
        return self.history

    # cancel
    def survivors(self, updates):
        groups = {}
        for source, destination, op in updates:
            groups.setdefault((source, destination), []).append(op)
        vertices = {}
        for (source, destination), ops in sorted(groups.items()):
            if self.eco and ops[0] == INSERT and ops[-1] == DELETE:
                continue
            vertices.setdefault(source, []).append((destination, ops[-1]))
        return vertices

    def apply_batch(self, updates, cut):
        if not 1 <= len(updates) <= BATCH_LIMIT:
            raise ModelError("batch size out of range")
        stats = BatchStats(summary=Summary(cut=cut, updates=len(updates), inserts=0, deletes=0, noops=0,
                                           splits=0, number=self.batch_number & 0xFF))
        for vertex, records in sorted(self.survivors(updates).items()):
            self.apply_vertex(vertex, records, stats)
        for address, words in stats.writes.items():
            self.memory[address] = words
        self.batch_number += 1
        self.history.append(stats)
        return stats

    def apply_vertex(self, vertex, records, stats):
        summary = stats.summary
        home = self.home_address(vertex)
        hand = {home: self.read(home)}
        stats.reads.append(home)
        changed = set()
        current = home
        pending = None

        for destination, op in records:
            # membership
            while True:
                block = hand[current]
                if block.next == 0 or (block.entries and destination <= block.entries[-1]):
                    break
                following = self.pool_address(block.next)
                if following == pending:
                    pending = None
                elif following not in hand:
                    hand[following] = self.read(following)
                    stats.reads.append(following)
                    stats.chain_reads += 1
                else:
                    raise ModelError(f"vertex {vertex}: chain revisits block {following:#x}")
                current = following

            block = hand[current]
            present = destination in block.entries
            if op == DELETE:
                if present:
                    block.entries.remove(destination)
                    summary.deletes += 1
                    changed.add(current)
                else:
                    summary.noops += 1
                continue
            if present:
                summary.noops += 1
                continue
            summary.inserts += 1
            changed.add(current)
            if len(block.entries) < ENTRY_LIMIT:
                block.entries = sorted(block.entries + [destination])
                continue

            # split
            if not self.free:
                raise ModelError(f"batch {self.batch_number}: split with no pointer left in the stream")
            index = self.free.popleft()
            summary.splits += 1
            merged = sorted(block.entries + [destination])
            upper_address = self.pool_address(index)
            if upper_address in hand or upper_address in stats.writes:
                raise ModelError(f"pointer {index} reuses a block in use")
            upper = Block(entries=merged[8:], next=block.next)
            block.entries = merged[:8]
            block.next = index
            hand[upper_address] = upper
            changed.add(upper_address)
            if merged.index(destination) >= 7:
                current = upper_address
            else:
                if pending is not None:
                    raise ModelError(f"vertex {vertex}: a second pending block")
                pending = upper_address

        for address in changed:
            if address in stats.writes:
                raise ModelError(f"block {address:#x} belongs to two chains")
            stats.writes[address] = hand[address].to_words()


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    values, address, sparse = {}, 0, False
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        if line.startswith("@"):
            address = int(line[1:], 16)
            sparse = True
            continue
        values[address] = int(line, 16)
        address += 1
    return values, sparse


def read_case(folder):
    folder = Path(folder)
    params, _ = read_hex(folder / "params.hex")
    stream, _ = read_hex(folder / "stream.hex")
    window, _ = read_hex(folder / "mem_init.hex")
    base = params[4]
    memory = {(base + BLOCK_BYTES * offset) & ADDRESS_MASK: block_words(value) for offset, value in window.items()}
    return params, [stream[i] for i in range(len(stream))], memory


def window_image(memory, window_base, window_blocks):
    """Blocks of the window by offset; raises if the memory holds data outside it."""
    image = {}
    for address, words in memory.items():
        offset = ((address - window_base) & ADDRESS_MASK) // BLOCK_BYTES
        if offset >= window_blocks:
            if any(words):
                raise ModelError(f"block {address:#x} lies outside the window")
            continue
        value = block_value(words)
        if value:
            image[offset] = value
    return image


def main():
    parser = argparse.ArgumentParser(description="Run a test case through the reference model and compare.")
    parser.add_argument("case", help="folder of the case")
    parser.add_argument("--eco", action="store_true", help="ECO semantics")
    arguments = parser.parse_args()

    params, stream, memory = read_case(arguments.case)
    engine = Engine(params[2], params[3], memory, eco=arguments.eco)
    history = engine.run(stream)
    suffix = "eco" if arguments.eco else "base"
    expected_summaries, _ = read_hex(Path(arguments.case) / f"sts_{suffix}.hex")
    expected_window, _ = read_hex(Path(arguments.case) / f"mem_{suffix}.hex")
    summaries = [stats.summary.encode() for stats in history]
    image = window_image(engine.memory, params[4], params[5])
    failures = 0
    if summaries != [expected_summaries[i] for i in range(len(expected_summaries))]:
        print("summaries differ")
        failures += 1
    if image != expected_window:
        print("final window differs")
        failures += 1
    for number, stats in enumerate(history):
        print(f"batch {number:3d} {stats.summary} reads {len(stats.reads)} writes {len(stats.writes)}")
    print("model agrees with the case" if not failures else "model disagrees with the case")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
