#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# tie_order.py: the order in which a released build removed its unused tie cells
# ----------------------------------------------------------------------------
# derive:  python3 scripts/tie_order.py derive REMOVED HOOKED RELEASED RECORD NOTE
# compare: python3 scripts/tie_order.py compare HOOKED RELEASED
#
# The global placement hook removes the tie cells (and their nets) that
# drive nothing, and each removal puts the cell's and the net's slots at
# the head of their free lists; the objects the hook makes next take them
# in the reverse order. REMOVED lists the tie nets in the order one run of
# the hook removed them (TIE_ORDER_OUT), with their ids and their cells', HOOKED is the dump (flow/scripts/slot_dump.tcl) of
# that run's result, RELEASED the dump of the released build's global
# placement database. The object that took the k-th slot after the
# removals in one run took the k-th in the other, so the released build's
# order of removal is read off the slots those objects hold there. It is
# read once from the cells' slots and once from the nets', and the two must
# agree; derive writes it as RECORD.
#
# compare exits 0 only if the two dumps name every object with the same id
# and have the same free lists.

import sys

KINDS = ("inst", "iterm", "net")


def fail(text):
    sys.exit("tie_order: FAIL " + text)


def read_dump(path):
    ids = {kind: {} for kind in KINDS}
    free = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "free" and words[1] in KINDS:
                free[words[1]] = [int(word) for word in words[2:]]
            elif len(words) == 3 and words[0] in KINDS and words[1].isdigit():
                ids[words[0]][words[2]] = int(words[1])
            else:
                fail(f"line not read in {path}: {line.strip()[:80]}")
    for kind in KINDS:
        if kind not in free:
            fail(f"{path} has no free {kind} list")
    return ids, free


def read_lines(path):
    with open(path) as stream:
        return [line.strip() for line in stream if line.strip() and not line.startswith("#")]


def derive(removed_path, hooked_path, released_path, record_path, note):
    # one line per removed net: its name and id, its tie cell's name and id
    # (slots that both runs share, since the cells and nets were made before)
    removed = []
    source_ids = {"net": {}, "inst": {}}
    for line in read_lines(removed_path):
        words = line.split()
        if len(words) != 4 or not words[1].isdigit() or not words[3].isdigit():
            fail(f"line not read in {removed_path} (a net with one tie cell): {line}")
        net, net_id, cell, cell_id = words
        removed.append(net)
        source_ids["net"][net] = (net, int(net_id))
        source_ids["inst"][net] = (cell, int(cell_id))
    hooked_ids, _ = read_dump(hooked_path)
    released_ids, _ = read_dump(released_path)
    orders = {}
    for kind in ("inst", "net"):
        slots = [source_ids[kind][net][1] for net in removed]
        net_of = {source_ids[kind][net][1]: net for net in removed}
        holder = {slot: name for name, slot in hooked_ids[kind].items()}
        taken = []
        for slot in reversed(slots):
            if slot not in holder:
                fail(f"{kind} slot {slot} of a removed tie is not taken again in {hooked_path}")
            name = holder[slot]
            if name not in released_ids[kind]:
                fail(f"{kind} {name} is not in {released_path}")
            taken.append(released_ids[kind][name])
        order = [net_of.get(slot) for slot in reversed(taken)]
        if None in order:
            fail(f"the released build's {kind} objects after the removals hold slots of no removed tie")
        orders[kind] = order
    if orders["inst"] != orders["net"]:
        fail("the orders read off the cells' and the nets' slots differ")
    with open(record_path, "w") as stream:
        stream.write("# Generated file, written by make tie-order-record (scripts/tie_order.py derive,\n"
                     "# with flow/scripts/slot_dump.tcl): the unused tie nets in the order the\n"
                     "# released build's global placement hook removed them with their cells.\n")
        stream.write(f"# Source: {note}\n")
        for net in orders["net"]:
            stream.write(net + "\n")
    moved = sum(1 for a, b in zip(removed, orders["net"]) if a != b)
    print(f"tie_order: {len(removed)} tie nets, {moved} in other places than in {removed_path}")
    print(f"tie_order: wrote {record_path}")


def compare(hooked_path, released_path):
    hooked_ids, hooked_free = read_dump(hooked_path)
    released_ids, released_free = read_dump(released_path)
    differ = 0
    for kind in KINDS:
        names = sum(1 for name, slot in hooked_ids[kind].items() if released_ids[kind].get(name) != slot)
        names += sum(1 for name in released_ids[kind] if name not in hooked_ids[kind])
        count = min(len(hooked_free[kind]), len(released_free[kind]))
        places = sum(1 for a, b in zip(hooked_free[kind][:count], released_free[kind][:count]) if a != b)
        print(f"tie_order: {kind}: {len(released_ids[kind])} objects, {names} with another id; "
              f"{count} free places compared, {places} differ")
        differ += names + places
    if differ:
        print("tie_order: FAIL the dumps differ")
        return 1
    print("tie_order: PASS the dumps name every object with the same id and have the same free lists")
    return 0


def main(argv):
    if len(argv) == 7 and argv[1] == "derive":
        derive(*argv[2:7])
        return 0
    if len(argv) == 4 and argv[1] == "compare":
        return compare(argv[2], argv[3])
    sys.exit("usage: tie_order.py derive REMOVED HOOKED RELEASED RECORD NOTE | compare HOOKED RELEASED")


if __name__ == "__main__":
    sys.exit(main(sys.argv))
