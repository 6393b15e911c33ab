#!/usr/bin/env python3
import argparse
import re
import sys

# Writes a copy of a flat netlist in which the middle flop of one chain takes
# its scan input from the middle flop of another chain, so that the first
# chain's output carries the second chain's pattern.
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--into", type=int, default=2)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    flops = {}
    through = {}
    for match in INSTANCE.finditer(text):
        cell_type = match.group(1)
        pins = dict(PIN.findall(match.group(3)))
        if cell_type.startswith("SDFH"):
            flops[pins["QN"]] = (match, pins)
        elif PASS_THROUGH.match(cell_type) and "A" in pins and "Y" in pins:
            through[pins["Y"]] = pins["A"]

    # CHAINS
    # Each flop's predecessor is found through buffers and inverters; a flop
    # whose scan input comes from no flop heads the chain of that net.
    def predecessor(net):
        for _ in range(64):
            if net in flops or net not in through:
                return net
            net = through[net]
        return net

    chains = {}
    for output, (match, pins) in flops.items():
        members = [output]
        net = predecessor(pins["SI"])
        while net in flops and len(members) <= len(flops):
            members.append(net)
            net = predecessor(flops[net][1]["SI"])
        chains.setdefault(net, []).append(members)
    heads = {net: max(lists, key=len) for net, lists in chains.items()}

    victim = heads.get(f"scan_in[{args.chain}]")
    donor = heads.get(f"scan_in[{args.into}]")
    if not victim or not donor:
        print(f"break_chain: no chain from scan_in[{args.chain}] or scan_in[{args.into}]")
        return 1
    match, pins = flops[victim[len(victim) // 2]]
    new_input = donor[len(donor) // 2]

    block = re.sub(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", lambda _: f".SI({new_input} )", match.group(0))
    with open(args.output, "w") as handle:
        handle.write(text[:match.start()] + block + text[match.end():])
    print(f"break_chain: {match.group(2)} SI from {pins['SI']} to {new_input}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
