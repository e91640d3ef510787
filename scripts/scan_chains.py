#!/usr/bin/env python3
# Scan chain walk

import argparse
import re
import sys

CHAINS = 16
DEPTH = 16

# Cells that can sit on a scan path
SCAN_FLOP = re.compile(r"SDFH")
LATCH = re.compile(r"D[HL]Lx")
BUFFER = re.compile(r"(BUF|HB)[0-9x]")
INVERTER = re.compile(r"(CK)?INV")

# Netlist statements
escaped = r"\\\S+\s"
PIN = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^{{}}]*\}}|{escaped}(?:\s*\[\d+\])?|[^(){{}}\s]*)\s*\)")
INSTANCE = re.compile(rf"^([A-Za-z_]\w*)\s+({escaped}|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
ASSIGN = re.compile(rf"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$")


def net_name(text):
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    """Return instances as (master, name, pins) and net aliases of one flat module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", text)
    if len(modules) != 1:
        raise SystemExit(f"FAIL {path} holds {len(modules)} modules, expected one flat module")
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    instances = []
    aliases = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|supply[01]|tri)\b", statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise SystemExit(f"FAIL unparsed statement in {path}: {statement[:120]}")
        found = PIN.findall(match.group(3))
        if len(found) != len(re.findall(r"(?:^|[\s,])\.\w+\s*\(", match.group(3))):
            raise SystemExit(f"FAIL unparsed pins in {path}: {statement[:120]}")
        pins = {pin: net_name(net) for pin, net in found}
        instances.append((match.group(1), match.group(2).strip(), pins))
    return modules[0], instances, aliases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    top, instances, aliases = read_netlist(args.netlist)
    print(f"scan chains: {len(instances)} instances in {top}")

    # Merge nets joined by assigns
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)

    # Index the inputs that a scan path can pass through
    loads = {}
    scan_flops = []
    for master, name, pins in instances:
        if SCAN_FLOP.match(master):
            scan_flops.append(name)
            step = ("flop", "SI", "QN", 1)
        elif LATCH.match(master):
            step = ("latch", "D", "Q", 0)
        elif BUFFER.match(master):
            step = ("buffer", "A", "Y", 0)
        elif INVERTER.match(master):
            step = ("buffer", "A", "Y", 1)
        else:
            continue
        kind, pin_in, pin_out, inverts = step
        if pin_in in pins and pin_out in pins:
            loads.setdefault(find(pins[pin_in]), []).append((kind, name, master, find(pins[pin_out]), inverts))

    # Follow buffers from a net to the next flop, latch or output port
    def next_element(net, port):
        frontier = [(net, 0, 0)]
        for _ in range(DEPTH):
            reached = []
            following = []
            for net, parity, buffers in frontier:
                if net == find(port):
                    reached.append(("port", port, "", net, parity, buffers))
                for kind, name, master, out, inverts in loads.get(net, []):
                    if kind == "buffer":
                        following.append((out, parity ^ inverts, buffers + 1))
                    else:
                        reached.append((kind, name, master, out, parity, buffers))
            if reached:
                return reached
            frontier = following
            if not frontier:
                break
        return []

    results = []
    seen = set()
    for chain in range(CHAINS):
        port_in = f"scan_in[{chain}]"
        port_out = f"scan_out[{chain}]"
        net = find(port_in)
        flops = latches = buffers = parity = 0
        status = "ok"
        while True:
            reached = next_element(net, port_out)
            elements = [item for item in reached if item[0] != "port"]
            if len(elements) > 1:
                status = f"forks after {flops} flops into {', '.join(item[1] for item in elements[:3])}"
                break
            if not elements:
                if reached:
                    parity ^= reached[0][4]
                    buffers += reached[0][5]
                else:
                    status = f"broken after {flops} flops, no scan input or {port_out} follows"
                break
            kind, name, master, out, step_parity, step_buffers = elements[0]
            if name in seen:
                status = f"loops back to {name} after {flops} flops"
                break
            seen.add(name)
            parity ^= step_parity
            buffers += step_buffers
            if kind == "flop":
                flops += 1
                parity ^= 1
            else:
                latches += 1
            net = out
        results.append((chain, flops, latches, buffers, parity, status))
        print(f"chain {chain:2d}  {flops:5d} flops  {latches} latches  {buffers:3d} buffers  parity {parity}  {status}")

    on_chains = sum(item[1] for item in results if item[5] == "ok")
    lengths = [item[1] for item in results]
    with open(args.output, "w") as handle:
        handle.write("# chain flops latches buffers parity status\n")
        for chain, flops, latches, buffers, parity, status in results:
            handle.write(f"{chain} {flops} {latches} {buffers} {parity} {status}\n")
    print(f"scan chains: {on_chains} of {len(scan_flops)} scan flops on intact chains, lengths {min(lengths)} to {max(lengths)}")

    misses = [item for item in results if item[5] != "ok"]
    if not scan_flops:
        print("FAIL no scan flops in the netlist")
        return 1
    if misses or on_chains != len(scan_flops) or max(lengths) - min(lengths) > 1:
        print(f"FAIL {len(misses)} chains broken, {len(scan_flops) - on_chains} scan flops off the chains, "
              f"lengths differ by {max(lengths) - min(lengths)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
