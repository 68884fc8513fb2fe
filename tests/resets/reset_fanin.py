# Reset fan-in check

import fnmatch
import json
import re
import sys
from collections import defaultdict

REGISTER_TYPES = {"$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
                  "$dffsre"}
GATE_TYPE = "sg13g2_slgcp_1"
MACRO_PREFIX = "RM_IHPSG13_"


def main():
    design_path, allowed_path, report_path = sys.argv[1:4]
    with open(design_path) as handle:
        top = json.load(handle)["modules"]["sgc_top"]
    cells = top["cells"]

    # Name every bit after its public wires
    bit_names = defaultdict(list)
    for name, net in sorted(top["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for bit in net["bits"]:
            if isinstance(bit, int):
                bit_names[bit].append(name)

    # Find the driver of every bit
    driver = {}
    for name, port in top["ports"].items():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("port", name)
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = ("cell", name, pin)

    def inputs_of(cell):
        directions = cell.get("port_directions", {})
        return [bit for pin, bits in cell["connections"].items() if directions.get(pin) == "input"
                for bit in bits if isinstance(bit, int)]

    # Collect the registers, clock gates and macros that feed a bit through logic
    cone_memo = {}

    def cone(start_bits):
        found = set()
        stack = list(start_bits)
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            source = driver.get(bit)
            if source is None:
                continue
            if source[0] == "port":
                found.add(("port", source[1]))
                continue
            name = source[1]
            kind = cells[name]["type"]
            if kind in REGISTER_TYPES or kind.startswith(MACRO_PREFIX) or kind == GATE_TYPE:
                found.add(("cell", name))
                continue
            if name in cone_memo:
                found |= cone_memo[name]
                continue
            stack.extend(inputs_of(cells[name]))
        return found

    def cell_cone(name):
        if name not in cone_memo:
            cone_memo[name] = cone(inputs_of(cells[name]))
        return cone_memo[name]

    # Fill the memo bottom-up so that wide logic is walked once
    order = []
    state = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in REGISTER_TYPES or kind.startswith(MACRO_PREFIX) or kind == GATE_TYPE:
            continue
        if name in state:
            continue
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                state[current] = 2
                continue
            if current in state:
                continue
            state[current] = 1
            stack.append((current, True))
            for bit in inputs_of(cells[current]):
                source = driver.get(bit)
                if source is None or source[0] == "port":
                    continue
                upstream = source[1]
                upstream_kind = cells[upstream]["type"]
                if upstream_kind in REGISTER_TYPES or upstream_kind.startswith(MACRO_PREFIX) or upstream_kind == GATE_TYPE:
                    continue
                if upstream not in state:
                    stack.append((upstream, False))
    for name in order:
        cell_cone(name)
    print(f"reset_fanin: {len(cells)} cells, {len(order)} of them logic")

    def register_name(name):
        cell = cells[name]
        if cell["type"].startswith(MACRO_PREFIX):
            return name
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        names = bit_names.get(bits[0], []) if bits else []
        scope = name.rsplit(".$", 1)[0] + "." if ".$" in name else ""
        own = [text for text in names if scope and text.startswith(scope) and "$" not in text]
        return (own or names or [name])[0]

    # Clock of a register, through its unit gate
    def clock_root(bit):
        gates = []
        for _ in range(8):
            source = driver.get(bit)
            if source is None:
                return None, gates
            if source[0] == "port":
                return source[1], gates
            cell = cells[source[1]]
            if cell["type"] == GATE_TYPE:
                gates.append(source[1])
                bit = cell["connections"]["CLK"][0]
                continue
            found = [item for item in cone([bit]) if item[0] == "port"]
            return (found[0][1] if len(found) == 1 else None), gates
        return None, gates

    # Reset of a register: the registers and ports behind its asynchronous reset pin
    reset_memo = {}

    def reset_of(name):
        cell = cells[name]
        if "ARST" not in cell["connections"]:
            return None, None
        bit = cell["connections"]["ARST"][0]
        if not isinstance(bit, int):
            return None, None
        if bit in reset_memo:
            return reset_memo[bit]
        sources = cone([bit])
        registers = sorted(item[1] for item in sources if item[0] == "cell")
        if not registers:
            ports = sorted(item[1] for item in sources if item[0] == "port")
            result = ("port " + " ".join(ports), "asynchronous")
        else:
            clocked = all(cells[register]["type"] == "$dff" for register in registers)
            label = " ".join(sorted({re.sub(r"\.stage\d$", "", register_name(register)) for register in registers}))
            result = (label, "clocked" if clocked else "asynchronous")
        reset_memo[bit] = result
        return result

    # Judge every register and macro against the registers in its fan-in
    # A source of the same clock under another reset that asserts between edges can cut a load into a mixture.
    pairs = defaultdict(lambda: [0, ""])
    sinks = 0
    for name, cell in cells.items():
        kind = cell["type"]
        if kind in REGISTER_TYPES:
            clock_bit = cell["connections"]["CLK"][0]
            data = [bit for pin in ("D", "EN", "SRST", "CE") if pin in cell["connections"]
                    for bit in cell["connections"][pin] if isinstance(bit, int)]
            own_reset, _ = reset_of(name)
        elif kind.startswith(MACRO_PREFIX):
            clock_bit = cell["connections"]["A_CLK"][0]
            data = [bit for pin, bits in cell["connections"].items()
                    if cell["port_directions"].get(pin) == "input" and pin not in ("A_CLK", "A_BIST_CLK")
                    for bit in bits if isinstance(bit, int)]
            own_reset = None
        else:
            continue
        sinks += 1

        # Count the enables of the clock gates in front of the register as its fan-in too, since a gate
        # whose enable another reset clears between edges can give the register a partial clock pulse.
        clock, gates = clock_root(clock_bit)
        for gate in gates:
            data += [bit for bit in cells[gate]["connections"]["GATE"] if isinstance(bit, int)]
        for item in cone(data):
            if item[0] != "cell":
                continue
            source = item[1]
            source_kind = cells[source]["type"]
            if source_kind not in REGISTER_TYPES or source == name:
                continue
            source_reset, source_assert = reset_of(source)
            if source_reset is None or source_assert == "clocked" or source_reset == own_reset:
                continue
            source_clock, _ = clock_root(cells[source]["connections"]["CLK"][0])
            if source_clock != clock:
                continue
            key = (register_name(name), own_reset or "none", source_reset)
            pairs[key][0] += 1
            pairs[key][1] = register_name(source)

    # Compare with the allowed list
    allowed = []
    with open(allowed_path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            sink_pattern, reset_pattern, reason = line.split(None, 2)
            allowed.append([sink_pattern, reset_pattern, reason, 0])

    listed = 0
    missing = []
    lines = []
    for key in sorted(pairs):
        sink, own_reset, source_reset = key
        count, example = pairs[key]
        match = None
        for entry in allowed:
            if fnmatch.fnmatchcase(sink, entry[0]) and fnmatch.fnmatchcase(source_reset, entry[1]):
                match = entry
                break
        verdict = "allowed" if match else "NOT LISTED"
        if match:
            match[3] += 1
            listed += 1
        else:
            missing.append(key)
        lines.append(f"{verdict:10} {sink} (reset {own_reset}) samples {example} and {count - 1} more, "
                     f"reset by {source_reset}")
    unused = [entry for entry in allowed if entry[3] == 0]

    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for entry in unused:
            handle.write(f"unused allowance {entry[0]} {entry[1]}\n")
    for line in lines:
        if line.startswith("NOT LISTED"):
            print("reset_fanin: " + line)
    for entry in unused:
        print(f"reset_fanin: allowance {entry[0]} {entry[1]} matches nothing")
    print(f"reset_fanin: {sinks} registers and macros, {len(pairs)} pairs with another asynchronous reset in "
          f"their fan-in, {listed} allowed, {len(missing)} not listed")
    if missing or unused or sinks == 0:
        print("RESET FANIN FAIL")
        return 1
    print("RESET FANIN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
