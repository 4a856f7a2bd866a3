#!/usr/bin/env python3
# ----------------------------------------------------------------------
# trace_chains.py : scan chains traced from the netlist text
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

CHAIN_COUNT = 8
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)$")
OTHER_SEQUENTIAL = re.compile(r"^(DFF\w+|DHLx\d|DLLx\d|ICGx\w+)$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed"}


def base_name(cell):
    match = FLAVOUR.match(cell)
    return match.group(1) if match else cell


# ---- models ----------------------------------------------------------

def read_models(paths):
    models = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = match.group(1), match.group(2) or "", match.group(3)
            ports = []
            pieces = re.split(r"\b(input|output|inout)\b", header.strip("()") + ";" + body)
            for direction, chunk in zip(pieces[1::2], pieces[2::2]):
                chunk = re.sub(r"\[[^\]]*\]", "", chunk.split(";")[0])
                for word in re.findall(r"[A-Za-z_]\w*", chunk):
                    if word not in KEYWORDS:
                        ports.append((direction, word))
            models[name] = ports
    return models


# ---- netlist ---------------------------------------------------------

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    ports = {}
    instances = []
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("module", "endmodule", "wire", "supply0", "supply1", "tri"):
            continue
        if head in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            for name in match.group(4).split(","):
                ports[name.strip()] = (match.group(1), match.group(2), match.group(3))
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                sys.exit(f"trace_chains: cannot read '{statement[:80]}'")
            assigns.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            sys.exit(f"trace_chains: cannot read '{statement[:80]}'")
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {}
        for pin in re.finditer(r"\.([A-Za-z_]\w*)\s*\(([^()]*)\)", body):
            pins[pin.group(1)] = pin.group(2).strip()
        if len(pins) != len(re.findall(r"\.[A-Za-z_]\w*\s*\(", body)):
            sys.exit(f"trace_chains: cannot read the pins of {name}")
        instances.append((cell, name, pins))
    return ports, instances, assigns


def port_bits(ports, name):
    if name not in ports:
        return []
    _, high, low = ports[name]
    if high is None:
        return [name]
    return [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]


# ---- tracing ---------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out_dir")
    parser.add_argument("--model", action="append", default=[])
    args = parser.parse_args()

    models = read_models(args.model)
    ports, instances, assigns = read_netlist(args.netlist)
    errors = []

    loads = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            loads.setdefault(net, []).append((index, pin))
    assign_loads = {}
    for left, right in assigns:
        assign_loads.setdefault(right, []).append(left)

    scan_flops = [i for i, (cell, _, _) in enumerate(instances) if SCAN_FLOP.match(base_name(cell))]
    scan_in = port_bits(ports, "scan_in")
    scan_out = port_bits(ports, "scan_out")
    out_index = {net: bit for bit, net in enumerate(scan_out)}
    if len(scan_in) != CHAIN_COUNT or len(scan_out) != CHAIN_COUNT:
        errors.append(f"{len(scan_in)} scan_in and {len(scan_out)} scan_out bits, "
                      f"{CHAIN_COUNT} chains expected")

    # Every scan input or scan output reached from a net through buffers,
    # inverters and assigns, with the inverters counted on the way.
    def reached(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, inverters = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in out_index:
                found.append(("port", out_index[current], inverters))
            for index, pin in loads.get(current, ()):
                cell, _, pins = instances[index]
                kind = base_name(cell)
                if pin == "SI" and SCAN_FLOP.match(kind):
                    found.append(("flop", index, inverters))
                elif pin == "A" and BUFFER.match(kind) and "Y" in pins:
                    stack.append((pins["Y"], inverters))
                elif pin == "A" and INVERTER.match(kind) and "Y" in pins:
                    stack.append((pins["Y"], inverters + 1))
            for left in assign_loads.get(current, ()):
                stack.append((left, inverters))
        return found

    chain_of = {}
    chains = []
    for chain, start in enumerate(scan_in):
        order = []
        inverters = 0
        net = start
        where = f"port {start}"
        while True:
            found = reached(net)
            if len(found) != 1:
                names = ", ".join(instances[target][1] if kind == "flop" else scan_out[target]
                                  for kind, target, _ in found[:4])
                errors.append(f"chain {chain}: {where} reaches {len(found)} scan inputs or outputs"
                              + (f" ({names})" if names else ""))
                break
            kind, target, count = found[0]
            inverters += count
            if kind == "port":
                if target != chain:
                    errors.append(f"chain {chain}: {where} reaches scan_out[{target}]")
                elif not order:
                    errors.append(f"chain {chain} holds no flop")
                break
            name = instances[target][1]
            if target in chain_of:
                errors.append(f"chain {chain}: flop {name} is already in chain {chain_of[target]}")
                break
            chain_of[target] = chain
            order.append(target)
            net = instances[target][2].get("QN")
            where = f"flop {name}"
            if net is None:
                errors.append(f"chain {chain}: flop {name} has no QN net")
                break
        chains.append((order, inverters))

    unchained = [instances[i][1] for i in scan_flops if i not in chain_of]
    if unchained:
        errors.append(f"{len(unchained)} scan flops in no chain, first {', '.join(unchained[:5])}")

    # ---- report ------------------------------------------------------

    print(f"INFO netlist {args.netlist}")
    print(f"INFO {len(scan_flops)} scan flops, {len(chains)} chains")
    other = sum(1 for cell, _, _ in instances if OTHER_SEQUENTIAL.match(base_name(cell)))
    print(f"INFO {other} other sequential cells (clock gates included)")
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'inversions':>10}  scan_out")
    for chain, (order, inverters) in enumerate(chains):
        total = len(order) + inverters
        sense = "inverted" if total % 2 else "true"
        print(f"{chain:>5} {len(order):>6} {inverters:>9} {total:>10}  {sense}")

    with open(f"{args.out_dir}/chains.txt", "w") as handle:
        for chain, (order, inverters) in enumerate(chains):
            handle.write(f"{chain} {len(order)} {inverters} "
                         + " ".join(instances[i][1] for i in order) + "\n")

    # ---- testbench parameters ----------------------------------------

    lengths = [len(order) for order, _ in chains] + [0] * CHAIN_COUNT
    parities = [(len(order) + inverters) % 2 for order, inverters in chains] + [0] * CHAIN_COUNT
    with open(f"{args.out_dir}/scan_chains.svh", "w") as handle:
        handle.write(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};\n")
        handle.write("localparam bit [32*CHAIN_COUNT-1:0] CHAIN_LENGTH = {"
                     + ", ".join(f"32'd{lengths[c]}" for c in reversed(range(CHAIN_COUNT))) + "};\n")
        handle.write("localparam bit [CHAIN_COUNT-1:0] CHAIN_INVERTS = {"
                     + ", ".join(f"1'b{parities[c]}" for c in reversed(range(CHAIN_COUNT))) + "};\n")
        handle.write(f"localparam int LONGEST = {max(lengths)};\n")

    # ---- threshold flavours ------------------------------------------

    # The kit's models are RVT only. Each other flavour in use gets a
    # module of its own name around the RVT model.
    wrappers = []
    for cell in sorted({cell for cell, _, _ in instances}):
        if cell in models:
            continue
        match = FLAVOUR.match(cell)
        rvt = f"{match.group(1)}_ASAP7_75t_R" if match else None
        if rvt not in models:
            errors.append(f"no simulation model for {cell}")
            continue
        ports_of = models[rvt]
        names = ", ".join(port for _, port in ports_of)
        lines = [f"module {cell} ({names});"]
        lines += [f"  {direction} {port};" for direction, port in ports_of]
        lines.append(f"  {rvt} rvt (" + ", ".join(f".{port}({port})" for _, port in ports_of) + ");")
        lines.append("endmodule\n")
        wrappers.append("\n".join(lines))
    with open(f"{args.out_dir}/flavours.v", "w") as handle:
        handle.write("\n".join(wrappers))

    # the item name under which a miss can stand in signoff/pending
    item = os.environ.get("SCAN_ITEM_PREFIX", "") + "scan_chains"
    if errors:
        for error in errors[:40]:
            print(f"FAIL {item:<18} {error}")
        if len(errors) > 40:
            print(f"FAIL {item:<18} and {len(errors) - 40} more")
        sys.exit(1)
    print(f"PASS {item:<18} {len(scan_flops)} flops, each in exactly one of {CHAIN_COUNT} chains")


if __name__ == "__main__":
    main()
