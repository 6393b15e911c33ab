#!/usr/bin/env python3
import argparse
import re
import sys

# A lane whose first scan flop takes its clock through one weak hold buffer
# on a long wire, about 500 ps late at SS: flat timing must miss hold and the
# clock tree check must miss skew.

CELL = "HB1xp67_ASAP7_75t_L"
DELAY = "late_clock_delay"
NET = "late_clock"
LOAD_FF = 60.0
WIRE_KOHM = 0.5

FLOP = re.compile(r"^ (SDFH\w*) (\\\S+ |\w+) ?\((.*?)\);$", re.M | re.S)
CLOCK_PIN = re.compile(r"\.CLK\((\\\S+ |[^()\s]+)\)")
UNIT = {"FF": 1.0, "PF": 1000.0, "OHM": 0.001, "KOHM": 1.0}


def plain(name):
    return name.replace("\\", "").strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("out_netlist")
    parser.add_argument("out_spef")
    arguments = parser.parse_args()
    netlist = open(arguments.netlist).read()
    spef = open(arguments.spef).read()

    # SCAN FLOP CLOCK PINS IN THE SPEF
    names = dict(re.findall(r"^(\*\d+) (\S+)$", spef, re.M))
    clock_pins = {}
    for token, cell in re.findall(r"^\*I (\S+):CLK I .*?\*D (SDFH\w*)", spef, re.M):
        clock_pins[plain(names.get(token, token))] = (token, cell)

    # VICTIM
    for match in FLOP.finditer(netlist):
        cell, name, pins = match.groups()
        clock = CLOCK_PIN.search(pins)
        if clock and plain(name) in clock_pins:
            break
    else:
        sys.exit("no scan flop of the netlist has a clock pin in the SPEF")
    token, cell = clock_pins[plain(name)]
    print(f"{plain(name)} takes its clock through {DELAY} ({CELL}, {LOAD_FF:g} fF)")

    # NETLIST
    flop = match.group(0).replace(clock.group(0), f".CLK({NET})")
    delay = f" {CELL} {DELAY} (.A({clock.group(1)}),\n    .Y({NET}));"
    netlist = netlist[: match.start()] + f" wire {NET};\n" + flop + "\n" + delay + netlist[match.end():]
    open(arguments.out_netlist, "w").write(netlist)

    # PARASITICS
    capacitance = LOAD_FF / UNIT[re.search(r"^\*C_UNIT \S+ (\S+)", spef, re.M).group(1).upper()]
    resistance = WIRE_KOHM / UNIT[re.search(r"^\*R_UNIT \S+ (\S+)", spef, re.M).group(1).upper()]
    pin = re.escape(f"{token}:CLK")
    spef = re.sub(rf"^\*I {pin} I (.*?)\*D {cell}", rf"*I {DELAY}:A I \1*D {CELL}", spef, flags=re.M)
    spef = re.sub(rf"(?<=\s){pin}(?=\s)", f"{DELAY}:A", spef)
    spef = spef.rstrip("\n") + "\n\n" + "\n".join(
        [
            f"*D_NET {NET} {capacitance:g}",
            "*CONN",
            f"*I {DELAY}:Y O *D {CELL}",
            f"*I {token}:CLK I *D {cell}",
            "*CAP",
            f"1 {NET}:1 {capacitance:g}",
            "*RES",
            f"1 {DELAY}:Y {NET}:1 {resistance:g}",
            f"2 {NET}:1 {token}:CLK {resistance:g}",
            "*END",
            "",
        ]
    )
    open(arguments.out_spef, "w").write(spef)


if __name__ == "__main__":
    main()
