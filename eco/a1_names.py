#!/usr/bin/env python3
# ----------------------------------------------------------------------
# a1_names.py : A0 register names for the A1 synthesized netlist
# ----------------------------------------------------------------------
"""Writes the A1 netlist with the registers of widened memories renamed
to the word shape that A0 synthesis gave them.

Yosys widens a register array into words of several entries before it maps
the words to flops, and the width it picks follows the logic around the
array. The timer wheel's slot levels came out as 512 words of 8 bits in A0
and as 32 words of 128 bits in A1, although the A1 change does not touch
the wheel. Entry e of bit k sits at bit e * width + k of the flat array in
both, so each flop is renamed by its flat index. Sign-off's equivalence
check pairs registers by name, and the layout keeps the A0 names.

Flops that synthesis leaves unnamed (_123911_) are numbered in the order
of creation, which the A1 change shifts. With --unnamed each takes the
name of the A0 flop that sees most nearly the same named registers in its
fan-in and fan-out, where the two are each other's single best match, and
a gate of A1 that already has such a name takes a suffix.
"""

import argparse
import re
import sys


def shape(text, memory):
    pattern = re.compile(re.escape(memory) + r"\[(\d+)\]\[(\d+)\](?!\[)")
    words = set()
    bits = set()
    for match in pattern.finditer(text):
        words.add(int(match.group(1)))
        bits.add(int(match.group(2)))
    if not words:
        sys.exit(f"a1_names: no register of {memory}")
    if words != set(range(len(words))) or bits != set(range(len(bits))):
        sys.exit(f"a1_names: {memory} has gaps in its words or bits")
    return len(words), len(bits), pattern


CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
DEPTH = 6


def cells(text):
    """Instance name to (cell, {pin: net}) of a flat gate netlist."""
    found = {}
    for match in CELL.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(match.group(3)) if net}
        found[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return found


def signatures(text):
    """Named registers in the fan-in of D and the fan-out of QN of every
    unnamed flop, DEPTH gates deep."""
    netlist = cells(text)
    driver = {}
    loads = {}
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "CON", "SN"):
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)

    def is_flop(name):
        return "DFF" in netlist[name][0]

    def walk(start, forward):
        seen = set()
        found = set()
        front = [start]
        for _ in range(DEPTH):
            following = []
            for net in front:
                targets = loads.get(net, []) if forward else [driver[net]] if net in driver else []
                for name in targets:
                    if name in seen or name not in netlist:
                        continue
                    seen.add(name)
                    if is_flop(name) or netlist[name][0].startswith("fakeram"):
                        if not re.fullmatch(r"_\d+_", name):
                            found.add(re.sub(r"\$.*", "", name))
                        continue
                    pins = netlist[name][1]
                    following += [net for pin, net in pins.items()
                                  if (pin in ("Y", "CON", "SN")) == forward]
            front = following
        return frozenset(found)

    result = {}
    for name, (cell, pins) in netlist.items():
        if "DFF" in cell and re.fullmatch(r"_\d+_", name):
            result[name] = (walk(pins.get("D"), False), walk(pins.get("QN", pins.get("Q")), True))
    return result


def rename_unnamed(reference, text):
    old = signatures(text)
    new = signatures(reference)
    def likeness(first, second):
        union = len(first[0] | second[0]) + len(first[1] | second[1])
        common = len(first[0] & second[0]) + len(first[1] & second[1])
        return common / union if union else 0.0

    # Pairs are taken where each is the other's single best partner, and
    # at least half of the registers around them are the same.
    best_new = {}
    for name, signature in old.items():
        scores = sorted(((likeness(signature, other), partner) for partner, other in new.items()), reverse=True)
        if scores and scores[0][0] >= 0.5 and (len(scores) == 1 or scores[1][0] < scores[0][0]):
            best_new[name] = scores[0][1]
    best_old = {}
    for partner, other in new.items():
        scores = sorted(((likeness(signature, other), name) for name, signature in old.items()), reverse=True)
        if scores and (len(scores) == 1 or scores[1][0] < scores[0][0]):
            best_old[partner] = scores[0][1]
    mapping = {name: partner for name, partner in best_new.items() if best_old.get(partner) == name}
    if len(set(mapping.values())) != len(mapping):
        sys.exit("a1_names: two unnamed flops of A1 take one A0 name")
    taken = set(new) - set(mapping.values())
    taken |= set(mapping.values())

    def rename(match):
        name = match.group(2)
        plain = name.lstrip("\\")
        if plain in mapping:
            name = mapping[plain]
        elif plain in taken:
            name = plain + "a1"
        return match.group(1) + name + match.group(3)

    text = re.sub(r"^(\s*\w+\s+)(_\d+_)(\s*\()", rename, text, flags=re.M)
    print(f"a1_names: {len(mapping)} of {len(old)} unnamed flops paired with "
          f"A0 flops by the named registers around them: {sorted(mapping.items())}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="A0 synthesized netlist")
    parser.add_argument("netlist", help="A1 synthesized netlist")
    parser.add_argument("output")
    parser.add_argument("memories", nargs="*")
    parser.add_argument("--unnamed", action="store_true")
    args = parser.parse_args()

    with open(args.reference) as handle:
        reference = handle.read()
    with open(args.netlist) as handle:
        text = handle.read()

    for memory in args.memories:
        words, bits, pattern = shape(text, memory)
        reference_words, reference_bits, _ = shape(reference, memory)
        if words * bits != reference_words * reference_bits:
            sys.exit(f"a1_names: {memory} has {words * bits} bits in A1 and "
                     f"{reference_words * reference_bits} in A0")

        def rename(match):
            index = int(match.group(1)) * bits + int(match.group(2))
            return f"{memory}[{index // reference_bits}][{index % reference_bits}]"

        text = pattern.sub(rename, text)
        print(f"a1_names: {memory} from {words} x {bits} to "
              f"{reference_words} x {reference_bits}")

    if args.unnamed:
        text = rename_unnamed(reference, text)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
