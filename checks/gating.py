#!/usr/bin/env python3
# Clock-gated flip-flop share of a netlist

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv)_\d+$")
SYNC_STAGE = re.compile(r"\.stage[12]$")
SPARE_PREFIX = "spare_"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class NetlistError(Exception):
    pass


def progress(text):
    print(f"gating: {text}", flush=True)


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return directions


def net_name(tokens):
    # Escaped names lose their backslash, and a bit select joins its bus name.
    if not tokens:
        return None
    if len(tokens) == 1:
        text = tokens[0]
        if re.match(r"\d+'", text) or text.isdigit():
            return "const:" + text
        return text[1:] if text.startswith("\\") else text
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        base = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
        return f"{base}[{tokens[2]}]"
    raise NetlistError("unsupported connection " + " ".join(tokens))


def parse_netlist(path):
    text = COMMENT.sub(" ", open(path).read())
    tokens = TOKEN.findall(text)
    instances = {}
    inputs = set()
    modules = 0
    statement = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "endmodule" and not statement:
            continue
        statement.append(token)
        if token != ";":
            continue
        head = statement[0]
        if head == "module":
            modules += 1
        elif head in ("input", "output", "inout", "wire"):
            words = statement[1:-1]
            low = high = None
            if words and words[0] == "[":
                high, low = int(words[1]), int(words[3])
                words = words[5:]
            for name in (word for word in words if word != ","):
                name = name[1:] if name.startswith("\\") else name
                bits = [name] if low is None else [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                if head == "input":
                    inputs.update(bits)
        elif len(statement) >= 4 and statement[2] == "(":
            cell = statement[0]
            name = statement[1][1:] if statement[1].startswith("\\") else statement[1]
            pins = {}
            body = statement[3:-2]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise NetlistError(f"instance {name}: unreadable connection list")
                pin = body[index + 1]
                end = body.index(")", index + 3)
                value = body[index + 3:end]
                if value and value[0] == "{" and value[-1] == "}":
                    # A bus pin takes a concatenation, most significant bit first.
                    parts = [[]]
                    for word in value[1:-1]:
                        if word == ",":
                            parts.append([])
                        else:
                            parts[-1].append(word)
                    for bit, part in enumerate(reversed(parts)):
                        pins[f"{pin}[{bit}]"] = net_name(part)
                else:
                    pins[pin] = net_name(value)
                index = end + 1
            if name in instances:
                raise NetlistError(f"instance {name} appears twice")
            instances[name] = (cell, pins)
        else:
            raise NetlistError("unparsed statement: " + " ".join(statement[:8]))
        statement = []
    if statement:
        raise NetlistError("netlist ends inside a statement")
    if modules != 1:
        raise NetlistError(f"{modules} modules, expected one flat module")
    return instances, inputs


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lef")
    parser = argparse.ArgumentParser(description="Share of flip-flops behind a clock gate")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", default=[os.path.join(platform, "sg13g2_stdcell.lef")] + sorted(glob.glob(os.path.join(platform, "RM_IHPSG13_*.lef"))))
    parser.add_argument("--min", type=float, default=92.0, help="required gated share in percent")
    parser.add_argument("--report", help="file for the full list of ungated flip-flops")
    arguments = parser.parse_args()

    # Read cell pin directions and the netlist
    for path in [arguments.netlist] + arguments.lef:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            raise NetlistError(f"{path} is missing or empty")
    directions = read_lef_directions(arguments.lef)
    progress(f"reading {arguments.netlist}")
    instances, inputs = parse_netlist(arguments.netlist)

    # Find the driver of every net
    drivers = {}
    unknown = set()
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            unknown.add(cell)
            continue
        for pin, net in pins.items():
            if net is None or net.startswith("const:"):
                continue
            if pin not in directions[cell]:
                raise NetlistError(f"{name}: {cell} has no pin {pin}")
            if directions[cell][pin] == "OUTPUT":
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers, {drivers[net]} and {name}")
                drivers[net] = name
    if unknown:
        raise NetlistError("cells without a LEF view: " + ", ".join(sorted(unknown)))
    flops = sorted(name for name, (cell, pins) in instances.items() if FLOP.match(cell))
    gates = sorted(name for name, (cell, pins) in instances.items() if CLOCK_GATE.match(cell))
    progress(f"{len(instances)} instances, {len(flops)} flip-flops, {len(gates)} clock gates "
             f"({', '.join(sorted({instances[gate][0] for gate in gates})) or 'none'})")
    if not flops:
        raise NetlistError("no flip-flops found")

    # Trace a clock net back through buffers and inverters
    def clock_source(net):
        for _ in range(1000):
            if net is None:
                return ("open", None)
            if net in inputs:
                return ("port", net)
            if net not in drivers:
                return ("undriven", net)
            driver = drivers[net]
            cell, pins = instances[driver]
            if CLOCK_PASS.match(cell):
                net = pins.get("A")
                continue
            if CLOCK_GATE.match(cell):
                return ("gate", driver)
            return ("cell", driver)
        return ("loop", net)

    gate_domain = {}

    def domain_of_gate(gate):
        if gate not in gate_domain:
            gate_domain[gate] = ("?", 0)
            kind, source = clock_source(instances[gate][1].get("CLK"))
            if kind == "port":
                gate_domain[gate] = (source, 1)
            elif kind == "gate":
                domain, depth = domain_of_gate(source)
                gate_domain[gate] = (domain, depth + 1)
            else:
                gate_domain[gate] = (f"{kind} {source}", 1)
        return gate_domain[gate]

    # Classify every flip-flop
    progress("tracing clock pins")
    source_cache = {}
    records = []
    for flop in flops:
        net = instances[flop][1].get("CLK")
        if net not in source_cache:
            source_cache[net] = clock_source(net)
        kind, source = source_cache[net]
        if kind == "gate":
            domain, depth = domain_of_gate(source)
            records.append((flop, domain, True, depth, source))
        elif kind == "port":
            records.append((flop, source, False, 0, "port"))
        elif kind == "cell":
            records.append((flop, f"through {instances[source][0]}", False, 0, source))
        else:
            records.append((flop, kind, False, 0, source))
    unresolved = [record for record in records if record[1].startswith(("open", "undriven", "loop", "?"))]

    # Mark gate-enable flops, up to three logic levels before a gate's enable, buffers and inverters not counted
    enable_flops = set()
    for gate in gates:
        pending = [(instances[gate][1].get("GATE"), 0)]
        seen = set()
        while pending:
            net, levels = pending.pop()
            if net is None or net in seen or net not in drivers:
                continue
            seen.add(net)
            driver = drivers[net]
            cell, pins = instances[driver]
            if FLOP.match(cell):
                enable_flops.add(driver)
                continue
            if CLOCK_GATE.match(cell):
                continue
            step = 0 if CLOCK_PASS.match(cell) else 1
            if levels + step > 3:
                continue
            for pin, source in pins.items():
                if directions[cell].get(pin) == "INPUT":
                    pending.append((source, levels + step))

    def unit_of(name):
        return name.split(".", 1)[0] if "." in name else "(top)"

    def kind_of(name):
        if name.startswith(SPARE_PREFIX):
            return "spare"
        if SYNC_STAGE.search(name.split("$", 1)[0]):
            return "synchronizer"
        if name in enable_flops:
            return "gate enable"
        return "other"

    # Shares by domain and by unit
    def table(title, key):
        totals = defaultdict(lambda: [0, 0])
        for record in records:
            totals[key(record)][0] += 1
            totals[key(record)][1] += record[2]
        lines = [f"{title:<28} {'flops':>7} {'gated':>7} {'share':>8}"]
        for name in sorted(totals):
            count, gated = totals[name]
            lines.append(f"{name:<28} {count:>7} {gated:>7} {100.0 * gated / count:>7.2f}%")
        return lines

    total = len(records)
    gated = sum(record[2] for record in records)
    share = 100.0 * gated / total
    lines = table("domain", lambda record: record[1]) + [""] + table("unit", lambda record: unit_of(record[0])) + [""]
    depths = defaultdict(int)
    for record in records:
        depths[record[3]] += 1
    lines.append("gate levels above a flop: " + ", ".join(f"{depth}: {depths[depth]}" for depth in sorted(depths)))
    per_gate = defaultdict(int)
    for record in records:
        if record[2]:
            per_gate[record[4]] += 1
    lines.append("")
    lines.append(f"{'clock gate':<40} {'domain':<10} {'level':>5} {'flops':>7}")
    for gate in gates:
        domain, depth = domain_of_gate(gate)
        lines.append(f"{gate:<40} {domain:<10} {depth:>5} {per_gate[gate]:>7}")

    # Ungated flops by unit
    # The screen shows ten of each unit, the report all of them.
    ungated = [record for record in records if not record[2]]
    by_unit = defaultdict(list)
    for record in ungated:
        by_unit[unit_of(record[0])].append(record)
    report = list(lines)
    for target, limit in ((lines, 10), (report, None)):
        target.append("")
        target.append(f"ungated flip-flops: {len(ungated)}")
        for unit in sorted(by_unit):
            target.append(f"  {unit} ({len(by_unit[unit])})")
            for flop, domain, *_ in by_unit[unit][:limit]:
                target.append(f"    {flop:<60} {domain:<10} {kind_of(flop)}")
            if limit and len(by_unit[unit]) > limit:
                target.append(f"    and {len(by_unit[unit]) - limit} more")
        spares = sum(1 for record in ungated if kind_of(record[0]) == "spare")
        others = sum(1 for record in ungated if kind_of(record[0]) == "other")
        target.append(f"ungated spare flip-flops, held with their clock tied: {spares}")
        target.append(f"ungated flip-flops that are neither synchronizer stages, gate enables nor spares: {others}")

    # Verdict
    for record in unresolved[:10]:
        lines.append(f"gating: clock of {record[0]} not resolved ({record[1]} {record[4]})")
    if unresolved:
        verdict = f"GATING FAIL {len(unresolved)} flip-flops with an open, undriven or looped clock"
    else:
        result = "PASS" if share >= arguments.min else "FAIL"
        verdict = f"GATING {result} {share:.2f}% of flip-flops behind a clock gate ({gated} of {total}), at least {arguments.min:g}% required"
    lines.append(verdict)
    report.append(verdict)
    for line in lines:
        print(line)
    if arguments.report:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
        with open(arguments.report, "w") as output:
            output.write("\n".join(report) + "\n")
    return 0 if verdict.startswith("GATING PASS") else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"gating: {error}")
        print("GATING FAIL the check could not run")
        sys.exit(1)
