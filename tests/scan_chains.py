#!/usr/bin/env python3
# scan chain lengths and output polarity traced in a flat netlist written by OpenROAD

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)


def parse(path, module):
    with open(path) as handle:
        words = tokens(handle.read())

    instances = []
    aliases = []
    inside = False
    for statement in statements(words):
        if not statement:
            continue
        if statement[0] == "module":
            inside = statement[1] == module
            continue
        if statement[0] == "endmodule":
            inside = False
            statement = statement[1:]
            if not statement:
                continue
            if statement[0] == "module":
                inside = statement[1] == module
                continue
        if not inside:
            continue
        if statement[0] in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if statement[0] == "assign":
            equal = statement.index("=")
            aliases.append(("".join(statement[1:equal]), "".join(statement[equal + 1:])))
            continue

        # master name ( .pin ( net ) , ... )
        master, name = statement[0], statement[1]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ".":
                pin = statement[position + 1]
                depth = 0
                net = []
                position += 3
                while True:
                    word = statement[position]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    net.append(word)
                    position += 1
                pins[pin] = "".join(net)
            position += 1
        instances.append((master, name, pins))
    return instances, aliases


class Nets:
    def __init__(self, aliases):
        self.parent = {}
        for left, right in aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--module", default="amo_bank")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    instances, aliases = parse(options.netlist, options.module)
    nets = Nets(aliases)

    # loads of every net that a chain can pass through
    through = defaultdict(list)
    scan_inputs = defaultdict(list)
    scan_output = {}
    flops = 0
    for master, name, pins in instances:
        if master.startswith("SDF"):
            flops += 1
            if "SI" in pins:
                scan_inputs[nets.find(pins["SI"])].append(name)
            if "QN" in pins:
                scan_output[name] = nets.find(pins["QN"])
        elif re.match(r"(BUF|HB)", master) and "A" in pins and "Y" in pins:
            through[nets.find(pins["A"])].append((nets.find(pins["Y"]), 0))
        elif master.startswith("INV") and "A" in pins and "Y" in pins:
            through[nets.find(pins["A"])].append((nets.find(pins["Y"]), 1))

    ports = {nets.find(f"scan_out[{chain}]"): chain for chain in range(options.chains)}

    # every scan input and scan output port that a net reaches through buffers and inverters
    def reach(net):
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, parity = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            found += [("flop", flop, parity) for flop in scan_inputs.get(net, [])]
            if net in ports:
                found.append(("port", ports[net], parity))
            stack += [(output, parity ^ inverting) for output, inverting in through.get(net, [])]
        return found

    errors = 0
    on_chains = set()
    plusargs = []
    for chain in range(options.chains):
        net = nets.find(f"scan_in[{chain}]")
        length = 0
        inversions = 0
        while True:
            found = reach(net)
            if len(found) != 1:
                targets = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
                print(f"scan_chains: chain {chain}: after {length} flops net {net} reaches {targets}")
                errors += 1
                break
            kind, target, parity = found[0]
            inversions += parity
            if kind == "port":
                if target != chain:
                    print(f"scan_chains: chain {chain} ends on scan_out[{target}]")
                    errors += 1
                else:
                    print(f"scan_chains: chain {chain}: {length} flops, {inversions} inversions, "
                          f"output {'inverted' if inversions % 2 else 'true'}")
                    plusargs += [f"+length{chain}={length}", f"+invert{chain}={inversions % 2}"]
                break
            if target in on_chains:
                print(f"scan_chains: chain {chain} passes {target} twice")
                errors += 1
                break
            on_chains.add(target)
            length += 1
            inversions += 1
            net = scan_output[target]

    if len(on_chains) != flops:
        print(f"scan_chains: {flops - len(on_chains)} of {flops} scan flops are on no chain")
        errors += 1
    if errors:
        print(f"scan_chains: {errors} errors")
        return 1

    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    print(f"scan_chains: {flops} scan flops on {options.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
