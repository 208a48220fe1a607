#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_test.py: hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import rapla_model as model  # noqa: E402
from rapla_model import DELETE, INSERT, pointer_record, update_record  # noqa: E402

EDGE_BASE = 0x1000
POOL_BASE = 0x8000


def block(entries, next_index=0):
    return model.Block(entries=list(entries), next=next_index).to_words()


def home(vertex):
    return EDGE_BASE + 64 * vertex


def pool(index):
    return POOL_BASE + 64 * index


def run(memory, records, eco=False):
    engine = model.Engine(EDGE_BASE, POOL_BASE, memory, eco=eco)
    return engine, engine.run(records)


class ModelTest(unittest.TestCase):

    def test_insert_into_empty_home_block(self):
        engine, history = run({}, [update_record(5, 77, INSERT, last=True)])
        self.assertEqual(engine.memory[0x1140], [(1 << 28), 77] + [0] * 14)
        self.assertEqual(history[0].summary.encode(), 0x0010_0200_0000_0000)
        self.assertEqual(len(history[0].reads), 1)

    def test_split_with_insert_in_upper_half(self):
        full = [10 * step for step in range(1, 16)]
        records = [pointer_record(7), update_record(0, 155, INSERT, last=True)]
        engine, history = run({home(0): block(full)}, records)
        self.assertEqual(engine.memory[home(0)], block([10, 20, 30, 40, 50, 60, 70, 80], 7))
        self.assertEqual(engine.memory[pool(7)], block([90, 100, 110, 120, 130, 140, 150, 155]))
        summary = history[0].summary
        self.assertEqual((summary.inserts, summary.splits), (1, 1))
        self.assertEqual(len(history[0].writes), 2)

    def test_split_leaves_pending_block_without_a_read(self):
        full = [10 * step for step in range(1, 16)]
        records = [pointer_record(3), update_record(0, 15, INSERT), update_record(0, 75, INSERT, last=True)]
        engine, history = run({home(0): block(full, 9), pool(9): block([500])}, records)
        self.assertEqual(engine.memory[home(0)], block([10, 15, 20, 30, 40, 50, 60, 70], 3))
        self.assertEqual(engine.memory[pool(3)], block([75, 80, 90, 100, 110, 120, 130, 140, 150], 9))
        self.assertEqual(history[0].reads, [home(0)])
        self.assertEqual(engine.memory[pool(9)], block([500]))

    def test_insert_then_delete_cancels_only_in_the_eco(self):
        records = [update_record(3, 9, INSERT), update_record(3, 9, DELETE, last=True)]
        _, base = run({}, records)
        _, eco = run({}, records, eco=True)
        self.assertEqual((base[0].summary.noops, len(base[0].reads), len(base[0].writes)), (1, 1, 0))
        self.assertEqual(eco[0].summary.encode(), 2 << 52)
        self.assertEqual(eco[0].reads, [])

    def test_eco_rule_by_first_and_last_operation(self):
        # ops, edge present before the batch, base (entries, counts), ECO (entries, counts)
        # Counts are inserts, deletes and no-ops; the updates of a group without a record are removed.
        rows = [
            ((INSERT,),                        False, ([9], (1, 0, 0)),    ([9], (1, 0, 0))),
            ((INSERT,),                        True,  ([9], (0, 0, 1)),    ([9], (0, 0, 1))),
            ((DELETE,),                        False, ([], (0, 0, 1)),     ([], (0, 0, 1))),
            ((DELETE,),                        True,  ([], (0, 1, 0)),     ([], (0, 1, 0))),
            ((INSERT, DELETE),                 False, ([], (0, 0, 1)),     ([], (0, 0, 0))),
            ((INSERT, DELETE),                 True,  ([], (0, 1, 0)),     ([9], (0, 0, 0))),
            ((INSERT, DELETE, INSERT),         False, ([9], (1, 0, 0)),    ([9], (1, 0, 0))),
            ((INSERT, DELETE, INSERT),         True,  ([9], (0, 0, 1)),    ([9], (0, 0, 1))),
            ((DELETE, INSERT, DELETE),         False, ([], (0, 0, 1)),     ([], (0, 0, 1))),
            ((DELETE, INSERT, DELETE),         True,  ([], (0, 1, 0)),     ([], (0, 1, 0))),
            ((DELETE, INSERT),                 True,  ([9], (0, 0, 1)),    ([9], (0, 0, 1))),
            ((INSERT, INSERT, DELETE, DELETE), True,  ([], (0, 1, 0)),     ([9], (0, 0, 0))),
        ]
        for ops, present, base, eco in rows:
            records = [update_record(3, 9, op, last=position == len(ops) - 1) for position, op in enumerate(ops)]
            memory = {home(3): block([9] if present else [])}
            for revision, (entries, counts) in (("base", base), ("eco", eco)):
                with self.subTest(ops=ops, present=present, revision=revision):
                    engine, history = run(memory, records, eco=revision == "eco")
                    summary = history[0].summary
                    self.assertEqual(model.Block.from_words(engine.memory[home(3)]).entries, entries)
                    self.assertEqual((summary.updates, summary.inserts, summary.deletes, summary.noops),
                                     (len(ops), *counts))
                    self.assertEqual(len(history[0].reads), 0 if counts == (0, 0, 0) else 1)

    def test_eco_groups_end_at_the_batch_end(self):
        # Batch 0 is cut at its 1,024th update, an insert of (3, 9), and batch 1 deletes it.
        records = [update_record(vertex, 1, INSERT) for vertex in range(100, 1123)]
        records += [update_record(3, 9, INSERT), update_record(3, 9, DELETE, last=True)]
        engine, history = run({}, records, eco=True)
        self.assertEqual((history[0].summary.cut, history[0].summary.inserts), (1, 1024))
        self.assertEqual((history[1].summary.updates, history[1].summary.deletes), (1, 1))
        self.assertEqual(model.Block.from_words(engine.memory[home(3)]).entries, [])

    def test_empty_block_is_passed_when_not_last(self):
        memory = {home(2): block([10, 20], 1), pool(1): block([], 2), pool(2): block([50])}
        engine, history = run(memory, [update_record(2, 30, INSERT, last=True)])
        self.assertEqual(history[0].reads, [home(2), pool(1), pool(2)])
        self.assertEqual(history[0].chain_reads, 2)
        self.assertEqual(engine.memory[pool(2)], block([30, 50]))
        self.assertEqual(list(history[0].writes), [pool(2)])

    def test_batch_cut_at_1024_updates(self):
        records = [update_record(vertex, 1, INSERT) for vertex in range(1024)]
        records.append(update_record(1, 5000, DELETE, last=True))
        _, history = run({}, records)
        first, second = history[0].summary, history[1].summary
        self.assertEqual((first.cut, first.updates, first.number), (1, 1024, 0))
        self.assertEqual((second.cut, second.updates, second.noops, second.number), (0, 1, 1, 1))


if __name__ == "__main__":
    unittest.main()
