#!/usr/bin/env python3
import argparse
import re
import sys

# The load port must keep both skid entries and its ready register through
# synthesis, although the base revision never withholds a write grant. Each
# entry holds at least the line's data, register and line number, because the
# bank fields can be decoded again from those.
LANE_BITS = 128
ENTRY_MIN = LANE_BITS + 5 + 3
SKID_GATES = ("u_skid0_gate", "u_skid1_gate")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}

MODULE = re.compile(r"^module\s+(\\\S+|\w+)\s*\(.*?^endmodule", re.M | re.S)
CELL = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: \S+)?)\s*=\s*(\S+(?: \S+)?)\s*$")


def name(text):
    return text.strip().lstrip("\\").strip()


def parse_module(body):
    cells = []
    assigns = {}
    for statement in body.split(";"):
        statement = re.sub(r"\(\*.*?\*\)", "", statement, flags=re.S).strip()
        match = ASSIGN.match(statement)
        if match:
            assigns[name(match.group(1))] = name(match.group(2))
            continue
        match = CELL.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {pin: name(net) for pin, net in PIN.findall(match.group(3))}
        cells.append({"type": name(match.group(1)), "name": name(match.group(2)), "pins": pins})
    return cells, assigns


def ready_source(cells, assigns, start):
    # Walk back from the port through buffers and inverters to a flip-flop.
    drivers = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin in OUTPUT_PINS:
                drivers[net] = cell
    net = start
    for _ in range(8):
        while net in assigns:
            net = assigns[net]
        cell = drivers.get(net)
        if cell is None:
            return None
        if FLOP.match(cell["type"]):
            return cell
        if not BUFFER.match(cell["type"]) or "A" not in cell["pins"]:
            return None
        net = cell["pins"]["A"]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    failures = []
    ports = [m for m in MODULE.finditer(text) if name(m.group(1)).startswith("mxu_lane_ldport")]
    if len(ports) != 1:
        print(f"FAIL hierarchy: {len(ports)} mxu_lane_ldport modules, expected 1")
        return 1
    port_module = name(ports[0].group(1))
    cells, assigns = parse_module(ports[0].group(0))
    if not re.search(r"^\s*\\?" + re.escape(port_module) + r"\s+\S+\s*\(", text, re.M):
        failures.append(f"hierarchy: {port_module} is never instantiated")

    flops = [cell for cell in cells if FLOP.match(cell["type"])]
    print(f"{port_module}: {len(flops)} flip-flops")

    # SKID ENTRIES
    for gate_name in SKID_GATES:
        gate = next((cell for cell in cells if cell["name"] == gate_name), None)
        if gate is None or "gated_clk" not in gate["pins"]:
            failures.append(f"skid: no clock gate {gate_name}")
            continue
        clock = gate["pins"]["gated_clk"]
        count = sum(1 for cell in flops if cell["pins"].get("CLK") == clock)
        print(f"{gate_name}: {count} flip-flops on {clock}")
        if count < ENTRY_MIN:
            failures.append(f"skid: {count} flip-flops behind {gate_name}, expected at least {ENTRY_MIN}")

    # READY REGISTER
    source = ready_source(cells, assigns, "ld_ready")
    if source is None:
        failures.append("ready: ld_ready is not driven by a flip-flop")
    else:
        print(f"ld_ready: from {source['type']} {source['name']}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS load port skid and ready register present")
    return 0


if __name__ == "__main__":
    sys.exit(main())
