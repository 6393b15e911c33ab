#!/usr/bin/env python3
import sys

# Rewrites a window's dump as if every clock gate's enable were stuck on:
# the enable and the latch hold 1, and the gated clock follows the gate's
# clock input. The registers behind the gates then see every edge, as they
# would in a netlist without clock gating.
GATE_PINS = {"CLK", "ENA", "GCLK"}
HELD = ("ENA", "enable_latch")


def read_gates(header):
    gates = []
    stack = []
    for line in header:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append({})
        elif words[0] == "$upscope":
            scope = stack.pop()
            if GATE_PINS <= scope.keys():
                gates.append(scope)
        elif words[0] == "$var" and stack:
            stack[-1][words[4]] = words[3]
    return gates


def main(source_name, target_name):
    with open(source_name) as source:
        header = []
        for line in source:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        gates = read_gates(header)
        if not gates:
            sys.exit(f"no clock gate in {source_name}")
        gated = {gate["GCLK"] for gate in gates}
        held = {gate[name] for gate in gates for name in HELD if name in gate}

        # Nested gates follow the first clock that no gate drives.
        followers = {}
        for gate in gates:
            clock = gate["CLK"]
            seen = set()
            while clock in gated and clock not in seen:
                seen.add(clock)
                clock = next(other["CLK"] for other in gates if other["GCLK"] == clock)
            followers.setdefault(clock, set()).add(gate["GCLK"])
        dropped = gated | held

        with open(target_name, "w") as target:
            target.writelines(header)
            for line in source:
                first = line[0]
                if first in "01xzXZ":
                    identifier = line[1:].rstrip("\n")
                    if identifier in dropped:
                        continue
                    target.write(line)
                    for follower in followers.get(identifier, ()):
                        target.write(f"{first}{follower}\n")
                    continue
                if first == "$" and line.startswith("$dumpvars"):
                    target.write(line)
                    for identifier in held:
                        target.write(f"1{identifier}\n")
                    continue
                target.write(line)
    print(f"{len(gates)} clock gates held open in {target_name}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: open_gates.py WINDOW.vcd OPEN.vcd")
    main(sys.argv[1], sys.argv[2])
