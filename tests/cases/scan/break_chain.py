#!/usr/bin/env python3
# ============================================================================
# break_chain.py
# Netlist copy with one scan input moved off its chain
# ============================================================================

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan"))

import netlist


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one chain broken.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="fps_lane")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--position", type=int, default=400, help="flop index along the chain")
    parser.add_argument("--fault", choices=("scan_input", "scan_enable", "gate_enable"), default="scan_input")
    args = parser.parse_args()

    modules = netlist.read_netlists([args.netlist])
    if args.fault == "gate_enable":
        break_gate(args, modules)
        return
    chain = netlist.Tracer(modules).trace(args.top, f"scan_in[{args.chain}]")
    if chain.error is not None or args.position >= len(chain.flops):
        sys.exit(f"chain {args.chain} cannot be broken at flop {args.position}: {chain.error}")
    name = chain.flops[args.position]

    with open(args.netlist) as handle:
        text = handle.read()
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    start = re.search(r"\s" + re.escape(written) + r"\s*\(", text).start()
    end = text.index(";", start)
    block = text[start:end]
    data = re.findall(r"\.D\(([^()]*)\)", block)
    scan = re.findall(r"\.SI\([^()]*\)", block)
    enable = re.findall(r"\.SE\([^()]*\)", block)
    if len(data) != 1 or len(scan) != 1 or len(enable) != 1:
        sys.exit(f"no single D, SI and SE connection found on {name}")

    # A scan input fault gives the flop its own D as scan input, so the
    # flops before it drop off the chain's end and the trace breaks there.
    # A scan enable fault ties SE low and leaves the chain whole, so only
    # the shift can see it.
    if args.fault == "scan_input":
        block = block.replace(scan[0], f".SI({data[0]})")
        change = f"SI moved to its own D net {data[0].strip()}"
    else:
        block = block.replace(enable[0], ".SE(1'b0)")
        change = "SE tied low"
    with open(args.output, "w") as handle:
        handle.write(text[:start] + block + text[end:])

    print(f"chain {args.chain}, flop {args.position} of {len(chain.flops)}: {name}")
    print(change)


# A gate enable fault takes the enable input of the AND gate at the start of
# a top chain and connects it to the gate's data input, so that the gate
# no longer passes scan data under scan_en and the trace stops at it.
def break_gate(args, modules):
    wiring = netlist.Connectivity(modules[args.top], modules)
    net = wiring.net(f"scan_in[{args.chain}]")
    gate = None
    for _ in range(netlist.SEARCH_DEPTH):
        loads = wiring.loads.get(net, [])
        ands = [(i, p) for i, p, _ in loads if netlist.AND_GATE.match(i.master)]
        buffers = [i for i, p, _ in loads if p == "A" and netlist.BUFFER.match(i.master)]
        if ands:
            gate = ands[0]
            break
        if len(buffers) != 1:
            break
        net = wiring.pin_net(buffers[0], "Y")
    if gate is None:
        sys.exit(f"no AND gate found at the start of chain {args.chain}")
    instance, pin = gate
    other = "B" if pin == "A" else "A"

    with open(args.netlist) as handle:
        text = handle.read()
    name = instance.name
    written = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    start = re.search(r"\s" + re.escape(written) + r"\s*\(", text).start()
    end = text.index(";", start)
    block = text[start:end]
    data = re.findall(r"\." + pin + r"\(([^()]*)\)", block)
    enable = re.findall(r"\." + other + r"\([^()]*\)", block)
    if len(data) != 1 or len(enable) != 1:
        sys.exit(f"no single {pin} and {other} connection found on {name}")
    block = block.replace(enable[0], f".{other}({data[0]})")
    with open(args.output, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(f"chain {args.chain}: gate {name} ({instance.master})")
    print(f"{other} moved from the enable to the data net {data[0].strip()}")


if __name__ == "__main__":
    main()
