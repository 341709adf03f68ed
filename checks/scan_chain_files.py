#!/usr/bin/env python3
"""Writes what the scan and four-state benches need for one block into a build folder."""

import argparse
import json
import re
import sys
from pathlib import Path

FILL_CELL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\);\s*$")
SCAN_FLOP = re.compile(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s+\(")
TILE_ENTRY = re.compile(r"^(\w+)/scan_in\[(\d+)\]$")
PORT_BIT = re.compile(r"^scan_(in|out)\[(\d+)\]$")
VTS = ("L", "SL")


def fail(message):
    print(f"scan files: {message}", file=sys.stderr)
    sys.exit(1)


def load_chains(path):
    try:
        with open(path) as handle:
            data = json.load(handle)
        chains = data["chains"]
        inverting = bool(data["inverting"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read chains from {path}: {error}")
    if not inverting:
        fail(f"{path} does not describe inverting chains, which the bench assumes")
    return sorted(chains, key=lambda chain: chain["chain"])


def expand(chains, tile_chains):
    """Chains as lists of (block instance or "", flop), block chains spliced in."""
    expanded = []
    for position, chain in enumerate(chains):
        number = chain["chain"]
        if number != position:
            fail(f"chain {position} is missing from the definition")
        for side in ("scan_in", "scan_out"):
            match = PORT_BIT.match(chain[side])
            if not match or int(match.group(2)) != number:
                fail(f"chain {number} uses {chain[side]}, the bench expects bit {number}")
        flops = []
        for name in chain["order"]:
            block = TILE_ENTRY.match(name)
            if not block:
                flops.append(("", name))
                continue
            if tile_chains is None:
                fail(f"chain {number} runs through {name}, which needs the block's chains")
            index = int(block.group(2))
            inner = [entry for entry in tile_chains if entry["chain"] == index]
            if len(inner) != 1:
                fail(f"chain {number}: the block has no chain {index}")
            flops.extend((block.group(1), flop) for flop in inner[0]["order"])
        if not flops:
            fail(f"chain {number} is empty")
        expanded.append(flops)
    return expanded


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def reference(instance, flop):
    parts = [instance, flop] if instance else [flop]
    return "dut." + ".".join(escaped(part) for part in parts) + ".QN"


def full_name(instance, flop):
    return f"{instance}/{flop}" if instance else flop


def write_include(path, chains):
    longest = max(len(flops) for flops in chains)
    lines = [
        "// generated from the chain definition",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{" + ", ".join(str(len(f)) for f in chains) + "};",
        "",
        "logic chain_state [CHAINS][LONGEST];",
        "",
        "task automatic capture_chains();",
    ]
    for number, flops in enumerate(chains):
        for position, (instance, flop) in enumerate(flops):
            lines.append(f"  chain_state[{number}][{position}] = {reference(instance, flop)};")
    lines.append("endtask")
    path.write_text("\n".join(lines) + "\n")


def write_flops(path, chains):
    with open(path, "w") as handle:
        for number, flops in enumerate(chains):
            for position, (instance, flop) in enumerate(flops):
                handle.write(f"{number} {position} {full_name(instance, flop)}\n")


def strip_netlist(source):
    try:
        with open(source) as handle:
            return [line for line in handle if not FILL_CELL.match(line)]
    except OSError as error:
        fail(f"cannot read netlist {source}: {error}")


def scan_flops(lines):
    """Line index of each scan flop instance, by name without the escape."""
    found = {}
    for index, line in enumerate(lines):
        match = SCAN_FLOP.match(line)
        if match:
            found[match.group(1).lstrip("\\")] = index
    return found


def pin_span(lines, start, pin):
    """Line and match of .PIN(net) inside the instance that begins at start."""
    pattern = re.compile(r"\." + pin + r"\(([^()]*)\)")
    for index in range(start, min(start + 12, len(lines))):
        match = pattern.search(lines[index])
        if match:
            return index, match
        if index > start and lines[index].rstrip().endswith(");"):
            break
    fail(f"no .{pin} pin found on the instance at line {start + 1}")


def set_pin(lines, start, pin, net):
    index, match = pin_span(lines, start, pin)
    line = lines[index]
    lines[index] = line[: match.start()] + f".{pin}({net})" + line[match.end():]


def check_names(netlists, chains):
    """Every flop of the definition must be a scan flop of the netlists."""
    top = scan_flops(netlists[0])
    inner = scan_flops(netlists[1]) if len(netlists) > 1 else {}
    missing = []
    for flops in chains:
        for instance, flop in flops:
            if flop not in (inner if instance else top):
                missing.append(full_name(instance, flop))
    if missing:
        fail(f"{len(missing)} chain flops are not scan flops of the netlist, first {missing[0]}")


def plant_fault(lines, fault, chain):
    """Cut one link of a chain or exchange two of its flops, in place."""
    found = scan_flops(lines)
    names = [flop if not instance else "" for instance, flop in chain]
    local = [flop for flop in names if flop in found]
    if len(local) < 8:
        fail("the fault needs a chain with flops in the first netlist")
    if fault == "cut":
        victim = local[len(local) // 2]
        set_pin(lines, found[victim], "SI", "")
        return f"fault planted: SI of {victim} (position {names.index(victim)}) left open"
    first, second = local[len(local) // 3], local[2 * len(local) // 3]
    nets = {}
    for flop in (first, second):
        nets[flop] = {pin: pin_span(lines, found[flop], pin)[1].group(1) for pin in ("SI", "QN")}
    for flop, other in ((first, second), (second, first)):
        for pin in ("SI", "QN"):
            set_pin(lines, found[flop], pin, nets[other][pin])
    return (f"fault planted: {first} (position {names.index(first)}) and {second} "
            f"(position {names.index(second)}) exchanged in the chain")


def write_cells(kit, out):
    """Low and super-low Vt twins of the kit's RVT models, which differ only in name."""
    sources = sorted(Path(kit).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no RVT cell models in {kit}")
    for vt in VTS:
        text = "".join(source.read_text() for source in sources)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
        (out / f"cells_{vt}.v").write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="scan_chains.json of the block")
    parser.add_argument("--tile-chains", help="scan_chains.json of the hardened tile")
    parser.add_argument("--netlist", action="append", default=[], help="netlist, top first")
    parser.add_argument("--fault", choices=("cut", "swap"), help="plant a fault in chain 0")
    parser.add_argument("--cells", metavar="KIT", help="write the Vt twins of the kit's models")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tile_chains = load_chains(args.tile_chains) if args.tile_chains else None
    chains = expand(load_chains(args.chains), tile_chains)
    write_include(out / "chains.svh", chains)
    write_flops(out / "flops.txt", chains)

    if args.netlist:
        netlists = [strip_netlist(source) for source in args.netlist]
        check_names(netlists, chains)
        if args.fault:
            print(plant_fault(netlists[0], args.fault, chains[0]))
        with open(out / "netlist.v", "w") as handle:
            for lines in netlists:
                handle.writelines(lines)
    if args.cells:
        write_cells(args.cells, out)

    lengths = ", ".join(str(len(flops)) for flops in chains)
    print(f"scan files: {len(chains)} chains ({lengths} flops) in {out}")


if __name__ == "__main__":
    main()
