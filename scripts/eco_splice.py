#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_splice.py: checks an ECO route's spliced DEF against its sources
# ----------------------------------------------------------------------------
# Run as: python3 scripts/eco_splice.py INPUT.def ROUTED.def OUTPUT.def NETS
# [--selftest]. The exit status is 0 only when every check passes (with
# --selftest, when the files pass and each planted fault fails).

import argparse
import re
import sys

WIRING = re.compile(r"^\s*\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", re.M)
NUMBER = re.compile(r"\( (-?\d+) ")
HELD_SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS")


def read_def(path):
    sections = {}
    nets = {}
    with open(path) as stream:
        lines = stream.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line)
        if not match:
            index += 1
            continue
        name = match.group(1)
        end = lines.index("END " + name, index)
        sections[name] = "\n".join(lines[index + 1:end])
        if name == "NETS":
            nets = split_nets(lines[index + 1:end], path)
        index = end + 1
    for name in HELD_SECTIONS + ("NETS",):
        if name not in sections:
            sys.exit(f"eco_splice: {path} has no {name} section")
    return sections, nets


# Each net as (connections, wiring); a net ends on the line ending in ';'
def split_nets(lines, path):
    nets = {}
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            block = "\n".join(text)
            match = re.match(r"^\s*- (\S+)", block)
            if not match:
                sys.exit(f"eco_splice: unparsed net in {path}: {block[:200]}")
            found = WIRING.search(block)
            if found:
                nets[match.group(1)] = (block[:found.start()], block[found.start():])
            else:
                nets[match.group(1)] = (block, "")
            text = []
    if any(line.strip() for line in text):
        sys.exit(f"eco_splice: unterminated net in {path}: {text[0][:200]}")
    return nets


def read_names(path):
    names = []
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and not words[0].startswith("#"):
                names.append(words[0])
    return names


def check(before, routed, after, changed):
    failures = []
    before_sections, before_nets = before
    after_sections, after_nets = after
    routed_nets = routed[1]

    # Same nets
    missing = sorted(set(before_nets) - set(after_nets))
    extra = sorted(set(after_nets) - set(before_nets))
    if missing:
        failures.append(f"{len(missing)} nets missing from the output: {' '.join(missing[:10])}")
    if extra:
        failures.append(f"{len(extra)} nets new in the output: {' '.join(extra[:10])}")
    unknown = [name for name in changed if name not in before_nets]
    if unknown:
        failures.append(f"{len(unknown)} changed nets not in the input: {' '.join(unknown[:10])}")

    # Held nets as they were
    changed_set = set(changed)
    held = [name for name in before_nets if name not in changed_set and name in after_nets]
    moved = [name for name in held if after_nets[name] != before_nets[name]]
    clocks = [name for name in held if "+ USE CLOCK" in before_nets[name][0]]
    moved_clocks = [name for name in moved if name in clocks]
    if moved:
        failures.append(f"{len(moved)} held nets changed ({len(moved_clocks)} clock nets): "
                        + " ".join(moved[:10]))
    for name in HELD_SECTIONS:
        if before_sections[name] != after_sections[name]:
            failures.append(f"section {name} changed")

    # Changed nets routed, as the router left them
    unrouted = [name for name in changed if name in after_nets and not after_nets[name][1]]
    if unrouted:
        failures.append(f"{len(unrouted)} changed nets without wiring: {' '.join(unrouted[:10])}")
    differ = [name for name in changed
              if name in after_nets and after_nets[name][1]
              and (name not in routed_nets or routed_nets[name][1] != after_nets[name][1])]
    if differ:
        failures.append(f"{len(differ)} changed nets whose wiring differs from the router's: "
                        + " ".join(differ[:10]))

    print(f"eco_splice: {len(held)} held nets ({len(clocks)} clock nets), "
          f"{len(held) - len(moved)} unchanged; {len(changed)} changed nets, "
          f"{len(changed) - len(unrouted)} with wiring, "
          f"{len(changed) - len(unrouted) - len(differ)} as routed")
    return failures


def bump(wiring):
    return NUMBER.sub(lambda match: f"( {int(match.group(1)) + 1} ", wiring, count=1)


# Planted faults: a held clock net and a held signal net moved by 1 nm, and
# a changed net without its wiring
def selftest(before, routed, after, changed):
    sections, nets = after
    changed_set = set(changed)
    held = [name for name, (head, wiring) in nets.items() if name not in changed_set and wiring]
    clock = next(name for name in held if "+ USE CLOCK" in nets[name][0])
    signal = next(name for name in held if "+ USE CLOCK" not in nets[name][0])
    faults = {
        "held clock net moved": (clock, (nets[clock][0], bump(nets[clock][1]))),
        "held signal net moved": (signal, (nets[signal][0], bump(nets[signal][1]))),
        "changed net unrouted": (changed[0], (nets[changed[0]][0], "")),
    }
    passed = True
    for title, (name, value) in faults.items():
        faulty = dict(nets)
        faulty[name] = value
        failures = check(before, routed, (sections, faulty), changed)
        if failures:
            print(f"eco_splice: selftest '{title}' on {name} fails as planted: {failures[0]}")
        else:
            print(f"eco_splice: FAIL selftest '{title}' on {name} passed")
            passed = False
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("input")
    parser.add_argument("routed")
    parser.add_argument("output")
    parser.add_argument("nets")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    changed = read_names(args.nets)
    if not changed:
        sys.exit(f"eco_splice: no changed net in {args.nets}")
    before = read_def(args.input)
    routed = read_def(args.routed)
    after = read_def(args.output)

    failures = check(before, routed, after, changed)
    for failure in failures:
        print(f"eco_splice: FAIL {failure}")
    status = 0 if not failures else 1
    if args.selftest and not selftest(before, routed, after, changed):
        status = 1
    print("eco_splice: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
