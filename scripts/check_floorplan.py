#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys
import tomllib

import odb

# FLOORPLAN TARGETS
LANE_UTILISATION = (0.47, 0.60)  # placed; 52% at synthesis, less the buffers that placement removes
LANE_PIN_CHANNEL = (6.0, 10.0)
CHANNEL_DENSITY_MAX = 75.0
TOP_ASPECT = 2.0
TOP_LANE_CHANNEL = 6.0
TOP_CHAIN_MAX = 1000
LANE_CHAINS = 4
TOP_CLK_CHAINS = 11
RING_CHAINS = 1
SYNC_FIRST_STAGE = re.compile(r"first_stage")


class Check:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def expect(self, condition, what):
        if condition:
            self.passed += 1
        else:
            self.failed.append(what)
            print(f"FAIL {what}")


def um(value, block):
    return value / block.getDbUnitsPerMicron()


def pin_box(block, name):
    term = block.findBTerm(name)
    if term is None:
        return None
    for pin in term.getBPins():
        for shape in pin.getBoxes():
            return shape.getTechLayer().getName(), [um(v, block) for v in (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())]
    return None


def edge_of(block, box):
    die = block.getDieArea()
    lx, ly, ux, uy = box
    if ux >= um(die.xMax(), block) - 0.001:
        return "east"
    if lx <= um(die.xMin(), block) + 0.001:
        return "west"
    if uy >= um(die.yMax(), block) - 0.001:
        return "north"
    if ly <= um(die.yMin(), block) + 0.001:
        return "south"
    return "inside"


def ports(block, pattern):
    regex = re.compile(pattern)
    return sorted(term.getName() for term in block.getBTerms() if regex.fullmatch(term.getName()))


def check_sides(check, block, sides):
    for pattern, side, layers in sides:
        names = ports(block, pattern)
        check.expect(names, f"pins: no port matches {pattern}")
        wrong = []
        for name in names:
            shape = pin_box(block, name)
            if shape is None or edge_of(block, shape[1]) != side or shape[0] not in layers:
                wrong.append(name)
        check.expect(not wrong, f"pins: {len(wrong)} of {pattern} off the {side} edge or its layers {layers}, such as {wrong[:3]}")


def check_layers(check, block, settings, limits):
    routing = limits.get("routing", {})
    check.expect(settings.get("MAX_ROUTING_LAYER") == routing.get("top_layer"),
                 f"layers: MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')} against top layer {routing.get('top_layer')}")
    top = block.getTech().findLayer(routing.get("top_layer", "M9")).getRoutingLevel()
    supply = set()
    high = []
    for term in block.getBTerms():
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                layer = shape.getTechLayer()
                if term.getSigType() in ("POWER", "GROUND"):
                    supply.add(layer.getName())
                elif layer.getRoutingLevel() > top:
                    high.append(term.getName())
    check.expect(supply == {routing.get("top_supply_layer")}, f"layers: supply pins on {sorted(supply)}")
    check.expect(not high, f"layers: pins above the top layer, such as {high[:3]}")


def clock_source(iterm, limit=64):
    # Walks back from a clock pin through buffers, inverters and clock gates
    # to the port that drives it.
    net = iterm.getNet()
    for _ in range(limit):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]
        clock_input = next((term for term in inputs if term.getMTerm().getName() == "CLK"), None)
        if clock_input is None and len(inputs) == 1:
            clock_input = inputs[0]
        if clock_input is None:
            return None
        net = clock_input.getNet()
    return None


def flops(block):
    found = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not master.isSequential():
            continue
        clock = next((term for term in inst.getITerms() if term.getMTerm().getName() == "CLK"), None)
        if clock is not None and not master.getName().startswith("ICG"):
            found.append((inst, clock))
    return found


def next_link(net, depth=0):
    # The next SI pin or scan output port behind a net, through the buffers
    # and inverters that repair puts on long scan nets.
    terms = list(net.getITerms())
    scan_input = next((t for t in terms if t.getMTerm().getName() == "SI"), None)
    if scan_input is not None:
        return scan_input, None
    outs = [t.getName() for t in net.getBTerms() if t.getIoType() == "OUTPUT"]
    if outs:
        return None, outs[0]
    if depth >= 6:
        return None, None
    for term in terms:
        master = term.getInst().getMaster().getName()
        if term.isInputSignal() and master.startswith(("BUF", "INV", "HB")):
            output = next((t for t in term.getInst().getITerms() if t.isOutputSignal()), None)
            if output is not None and output.getNet() is not None:
                found = next_link(output.getNet(), depth + 1)
                if found != (None, None):
                    return found
    return None, None


def trace_chain(block, start):
    # Follows scan_in through the SI and QN pins to the next scan output.
    net = block.findBTerm(start).getNet()
    chain = []
    while net is not None and len(chain) < 100000:
        nxt, port = next_link(net)
        if nxt is None:
            return chain, port
        inst = nxt.getInst()
        chain.append(inst)
        out = next((t for t in inst.getITerms() if t.getMTerm().getName() in ("QN", "Q")), None)
        net = out.getNet() if out else None
    return chain, None


def check_chains(check, block, plan):
    # plan: {scan_in port: clock port}; chains are traced where stitched,
    # otherwise the flops of each domain are shared out over its chains.
    domains = {}
    for inst, clock in flops(block):
        domains.setdefault(clock_source(clock), []).append(inst)
    stitched = any(inst.getMaster().getName().startswith("SDF") for inst, _ in flops(block))
    for port in plan:
        check.expect(block.findBTerm(port) is not None, f"chains: no port {port}")
    if not stitched:
        for domain in set(plan.values()):
            count = len(domains.get(domain, []))
            chains = sum(1 for clock in plan.values() if clock == domain)
            longest = -(-count // chains)
            print(f"chains: not stitched yet; {count} flops on {domain} over {chains} chains, {longest} a chain")
            check.expect(longest <= TOP_CHAIN_MAX or plan_is_lane(plan), f"chains: {domain} needs {longest} flops a chain")
        unknown = [inst.getName() for source, insts in domains.items() if source not in plan.values() for inst in insts]
        check.expect(not unknown, f"chains: {len(unknown)} flops on no planned clock, such as {unknown[:3]}")
        return
    for port, domain in plan.items():
        chain, end = trace_chain(block, port)
        check.expect(end is not None, f"chains: {port} reaches no scan output")
        check.expect(len(chain) <= TOP_CHAIN_MAX, f"chains: {port} holds {len(chain)} flops")
        crossed = []
        for inst in chain:
            clock = next(t for t in inst.getITerms() if t.getMTerm().getName() == "CLK")
            if clock_source(clock) != domain:
                crossed.append(inst.getName())
        check.expect(not crossed, f"chains: {port} crosses into another clock at {crossed[:3]}")
        if chain:
            check.expect(not SYNC_FIRST_STAGE.search(chain[-1].getName()), f"chains: {port} ends on a synchronizer's first stage")


def plan_is_lane(plan):
    return len(plan) == LANE_CHAINS


def check_lane(check, block, settings, netlist):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = um(core.dx(), block) * um(core.dy(), block)
    insts = list(block.getInsts())
    area = sum(um(i.getMaster().getWidth(), block) * um(i.getMaster().getHeight(), block) for i in insts
               if not i.getMaster().getName().startswith("TAPCELL"))
    utilisation = area / core_area
    print(f"utilisation: {utilisation:.3f} of {core_area:.0f} um2")
    check.expect(LANE_UTILISATION[0] <= utilisation <= LANE_UTILISATION[1], f"utilisation: {utilisation:.3f} outside {LANE_UTILISATION}")

    # Bank column
    banks = sorted((i for i in insts if i.getMaster().getName() == "fakeregfile_128x64"), key=lambda i: i.getBBox().yMin())
    check.expect(len(banks) == 4, f"macros: {len(banks)} banks")
    check.expect(all(b.getOrient() == "MY" for b in banks), "macros: a bank is not mirrored to face the spine")
    check.expect(len({b.getBBox().xMin() for b in banks}) == 1, "macros: the banks are not in one column")
    if banks:
        channel = um(core.xMax() - banks[0].getBBox().xMax(), block)
        check.expect(LANE_PIN_CHANNEL[0] <= channel <= LANE_PIN_CHANNEL[1], f"macros: pin channel {channel:.2f} um")

    # Keep-outs
    halo_x = float(settings["MACRO_ROWS_HALO_X"]) * dbu
    halo_y = float(settings["MACRO_ROWS_HALO_Y"]) * dbu
    for bank in banks:
        box = bank.getBBox()
        inside = [row.getName() for row in block.getRows()
                  if row.getBBox().xMin() < box.xMax() + halo_x and box.xMin() - halo_x < row.getBBox().xMax()
                  and row.getBBox().yMin() < box.yMax() + halo_y and box.yMin() - halo_y < row.getBBox().yMax()]
        check.expect(not inside, f"keep-outs: rows {inside[:3]} within the halo of {bank.getName()}")
    channel_blockages = [b for b in block.getBlockages() if b.getBBox().xMax() == core.xMax() and b.getMaxDensity() > 0]
    check.expect(channel_blockages and all(b.getMaxDensity() <= CHANNEL_DENSITY_MAX for b in channel_blockages),
                 "keep-outs: the pin channel has no density limit for the ECO")

    # Pins
    check_sides(check, block, [
        (r"dn_in\[\d+\]", "east", ("M4",)), (r"fwd_in\[\d+\]", "east", ("M4",)),
        (r"up_out\[\d+\]", "east", ("M4",)), (r"bwd_out\[\d+\]", "east", ("M4",)),
        (r"fwd_out\[\d+\]", "west", ("M4",)), (r"bwd_in\[\d+\]", "west", ("M4",)),
        (r"clk|rst_n|lane_id\[\d\]|scan_en|scan_in\[\d\]|scan_out\[\d\]", "north", ("M5",)),
    ])
    for own, far in (("dn_in", "fwd_out"), ("up_out", "bwd_in")):
        off = [name for name in ports(block, own + r"\[\d+\]")
               if (pin_box(block, name)[1][1] != pin_box(block, name.replace(own, far))[1][1])]
        check.expect(not off, f"pins: {far} not level with {own} at {off[:3]}")
    clock = pin_box(block, "clk")
    middle = um(block.getDieArea().xMax(), block) / 2
    check.expect(clock and abs((clock[1][0] + clock[1][2]) / 2 - middle) < 1.0, "pins: clk is not in the middle of the north edge")

    # Kept hierarchy
    text = netlist.read_text() if netlist else ""
    for module in ("mxu_lane_ldport", "mxu_lane_wrarb"):
        check.expect(re.search(r"^module \\?" + module, text, re.M), f"synthesis: {module} was not kept")

    check_chains(check, block, {f"scan_in[{k}]": "clk" for k in range(LANE_CHAINS)})


def check_top(check, block, settings):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    check.expect(abs(aspect - TOP_ASPECT) < 0.02, f"outline: aspect {aspect:.3f}")
    insts = {i.getName(): i for i in block.getInsts()}
    lanes = [insts.get(f"u_lane{k}") for k in range(4)]
    check.expect(all(lanes), "macros: a lane instance is missing")
    if all(lanes):
        check.expect([l.getOrient() for l in lanes] == ["R0", "R0", "MY", "MY"], "macros: lane orientations are not R0 R0 MY MY")
        xs = [l.getBBox().xMin() for l in lanes]
        check.expect(xs == sorted(xs), "macros: lanes are not in order from west to east")
        check.expect(len({l.getBBox().yMin() for l in lanes}) == 1, "macros: lanes are not level")
        for a, b in ((0, 1), (2, 3)):
            gap = um(lanes[b].getBBox().xMin() - lanes[a].getBBox().xMax(), block)
            check.expect(abs(gap - TOP_LANE_CHANNEL) < 0.5, f"macros: channel between u_lane{a} and u_lane{b} is {gap:.2f} um")
        spine = (lanes[1].getBBox().xMax(), lanes[2].getBBox().xMin())
        rams = sorted((i for i in insts.values() if i.getMaster().getName() == "fakeram7_64x256"), key=lambda i: i.getBBox().yMin())
        check.expect(len(rams) == 2, f"macros: {len(rams)} return buffers")
        for ram in rams:
            box = ram.getBBox()
            check.expect(spine[0] < box.xMin() and box.xMax() < spine[1], f"macros: {ram.getName()} is outside the spine")
        if len(rams) == 2:
            check.expect(rams[0].getBBox().xMin() == rams[1].getBBox().xMin(), "macros: the return buffers are not stacked")
            check.expect([r.getOrient() for r in rams] == ["R0", "MY"], "macros: return buffer pins do not face their lanes")
        outside = [name for name in ports(block, r"(ld|st)_.*")
                   if not um(spine[0], block) <= pin_box(block, name)[1][0] <= um(spine[1], block)]
        check.expect(not outside, f"pins: {len(outside)} load and store pins are not over the spine, such as {outside[:3]}")
    check_sides(check, block, [
        (r"disp_.*|cmpl_.*", "west", ("M4", "M6")),
        (r"ld_.*|st_.*", "south", ("M5", "M7")),
        (r"clk|rst_n|ring_clk|ring_rst_n|ring_.*|scan_.*", "north", ("M5", "M7")),
    ])
    plan = {f"scan_in[{k}]": "clk" for k in range(16, 16 + TOP_CLK_CHAINS)}
    plan["scan_in[27]"] = "ring_clk"
    check_chains(check, block, plan)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["mxu_lane", "mxu_top"])
    parser.add_argument("odb", type=pathlib.Path)
    parser.add_argument("settings", type=pathlib.Path, help="the flow's settings, as JSON")
    parser.add_argument("--netlist", type=pathlib.Path, help="the synthesized netlist")
    parser.add_argument("--limits", type=pathlib.Path)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, str(args.odb))
    block = db.getChip().getBlock()
    settings = json.loads(args.settings.read_text())
    limits = tomllib.loads((args.limits or pathlib.Path(f"signoff/{args.level}.limits.toml")).read_text())

    check = Check()
    check_layers(check, block, settings, limits)
    check.expect("DFFHQx4_ASAP7_75t_*" in settings.get("DONT_USE_CELLS", ""), "synthesis: DFFHQx4, which has no scan twin, is allowed")
    if args.level == "mxu_lane":
        check_lane(check, block, settings, args.netlist)
    else:
        check_top(check, block, settings)

    print(f"{check.passed} passed, {len(check.failed)} failed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
