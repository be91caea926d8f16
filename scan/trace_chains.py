"""Scan chain order of a flat gate-level netlist, traced from each scan flop's SCD pin"""

import argparse
import re
import sys

OUTPUTS = {"Q", "Q_N", "X", "Y", "Z", "L_HI", "L_LO", "GCLK"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^(){}]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\\\S+|\S+?)\s*;", re.M)


def is_scan_flop(cell):
    return cell.startswith("sg13g2_sdf")


def is_spare(name):
    return name.startswith("spare_g")


def in_use(pins):
    """A spare flop that a metal ECO has wired in drives its output"""
    return bool(pins.get("Q"))


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)\w*$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\d+$", cell) is not None


def parse(text):
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = (name, pin)
    aliases = {lhs: rhs for lhs, rhs in ASSIGN.findall(text)}
    return instances, driver, aliases


def source(net, instances, driver, aliases):
    """The scan flop or scan_in port behind a net, through buffers and inverters"""
    parity = 0
    for _ in range(64):
        net = aliases.get(net, net)
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            return ("port", int(port.group(1))), parity
        if net not in driver:
            return None, parity
        name, pin = driver[net]
        cell, pins = instances[name]
        if is_scan_flop(cell) and pin == "Q":
            return ("flop", name), parity
        if is_buffer(cell) or is_inverter(cell):
            parity ^= is_inverter(cell)
            net = pins.get("A", "")
            continue
        return None, parity
    return None, parity


def trace(text, chains):
    instances, driver, aliases = parse(text)
    errors = []
    successors = {}
    flops = [name for name, (cell, pins) in instances.items()
             if is_scan_flop(cell) and (not is_spare(name) or in_use(pins))]
    # Spare flops stand off the chains with their scan input tied, until an ECO puts one in use
    spares = [name for name, (cell, pins) in instances.items()
              if is_scan_flop(cell) and is_spare(name) and not in_use(pins)]
    used = [name for name in flops if is_spare(name)]
    for name in spares:
        net = instances[name][1].get("SCD", "")
        net = aliases.get(net, net)
        if net not in driver or not instances[driver[net][0]][0].startswith("sg13g2_tie"):
            errors.append(f"spare flop {name}: SCD is not tied")
    print(f"spare flops: {len(spares)} off the chains, {len(used)} in use ({' '.join(used)})")
    for name in flops:
        start, parity = source(instances[name][1].get("SCD", ""), instances, driver, aliases)
        if start is None:
            errors.append(f"{name}: SCD is driven by neither a scan flop nor scan_in")
            continue
        successors.setdefault(start, []).append((name, parity))

    result = []
    visited = set()
    for chain in range(chains):
        order = []
        parity = 0
        node = ("port", chain)
        while node in successors:
            following = successors[node]
            if len(following) != 1:
                errors.append(f"chain {chain}: {node[1]} feeds {len(following)} scan inputs")
                break
            name, step = following[0]
            if name in visited:
                errors.append(f"chain {chain}: loop at {name}")
                break
            visited.add(name)
            order.append(name)
            parity ^= step
            node = ("flop", name)
        end, tail = source(f"scan_out[{chain}]", instances, driver, aliases)
        if end is None or not order or end != ("flop", order[-1]):
            errors.append(f"chain {chain}: scan_out[{chain}] is not driven by the last flop of the chain")
        result.append((chain, len(order), parity ^ tail, order))

    missed = len(flops) - len(visited)
    if missed:
        errors.append(f"{missed} of {len(flops)} scan flops are on no chain")
    return result, errors, instances


def expected_lengths(log):
    lengths = {}
    with open(log) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def swap(text, first, second, instances):
    """Copy of the netlist with the SCD nets of two flops exchanged"""
    # An escaped identifier ends at white space, which the parser has stripped
    nets = [instances[name][1]["SCD"] + " " for name in (first, second)]
    for name, net in zip((first, second), reversed(nets)):
        pattern = re.compile(r"(^\s*sg13g2_sdf\w+\s+" + re.escape(name) + r"\s*\(.*?\.SCD\()([^()]*?)(\))", re.M | re.S)
        text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
        if count != 1:
            sys.exit(f"cannot rewire {name}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--lengths", required=True, help="chain lengths written for the testbench")
    parser.add_argument("--eco-report", help="a metal-only ECO's report, whose chain joins lengthen their chains")
    parser.add_argument("--swap", help="write a netlist with two chains crossed here")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    result, errors, instances = trace(text, args.chains)

    # Expected lengths are the stitcher's, so a broken netlist still shows in simulation
    expected = expected_lengths(args.stitch_log)
    if sorted(expected) != list(range(args.chains)):
        errors.append(f"{args.stitch_log}: lengths for chains {sorted(expected)}, expected 0 to {args.chains - 1}")
    # A flop that an ECO put ahead of a register lengthens the chain that the register is on
    if args.eco_report:
        joins = []
        with open(args.eco_report) as handle:
            for line in handle:
                match = re.match(r"chain join: (\S+) ahead of (\S+)$", line.strip())
                if match:
                    joins.append(match.groups())
        if not joins:
            errors.append(f"{args.eco_report}: no chain join")
        # The report gives database names, with escaped brackets, and the netlist escaped identifiers
        def plain(name):
            return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")

        for flop, register in joins:
            chains = [chain for chain, _, _, order in result if plain(register) in map(plain, order)]
            if len(chains) != 1:
                errors.append(f"{register}, which {flop} was put ahead of, is on no chain")
                continue
            expected[chains[0]] = expected.get(chains[0], 0) + 1
            print(f"{flop} joined chain {chains[0]} ahead of {register}")
    with open(args.lengths, "w") as handle:
        for chain, length, parity, _ in result:
            handle.write(f"{chain} {expected.get(chain, length)} {parity}\n")
            print(f"chain {chain}: {length} flops traced, {expected.get(chain, '?')} stitched, "
                  f"{'inverting' if parity else 'non-inverting'}")
            if chain in expected and expected[chain] != length:
                errors.append(f"chain {chain}: {length} flops traced, {expected[chain]} stitched")

    if args.swap:
        first = result[2][3][100]
        second = result[5][3][300]
        with open(args.swap, "w") as handle:
            handle.write(swap(text, first, second, instances))
        print(f"swapped SCD of {first} and {second} into {args.swap}")

    for error in errors:
        print("error:", error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
