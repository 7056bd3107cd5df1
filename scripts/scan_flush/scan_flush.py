#!/usr/bin/env python3
"""Expected chains, result check and broken inputs for the scan flush simulation."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

CONFIG = Path(__file__).resolve().parents[2] / "flow" / "config.mk"
PLATFORM = Path(os.environ.get("PLATFORM_DIR") or "/opt/orfs/flow/platforms/asap7")
RVT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
MIN_WINDOW = 64
EXTRA_CYCLES = 256

HEADER = re.compile(r"^chain (\d+) length (\d+) scan_in\[(\d+)\] -> scan_out\[(\d+)\]$")
STATEMENT = re.compile(
    r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()]*?)\s*\)")
PIN_TEXT = {pin: re.compile(rf"\.{pin}\s*\((\s*(?:\\\S+\s|[^()]*?)\s*)\)") for pin in ("QN", "SI")}
ASSIGN = re.compile(r"^[ \t]*assign\s+(\\\S+|[\w$]+(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[^;]+?)\s*;", re.M)
DECLARATION = re.compile(r"^[ \t]*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:]
    return re.sub(r"\s+", "", text)


def chain_count(config=CONFIG):
    """DTF_SCAN_CHAINS from the flow settings, which the stitching hook also reads."""
    for line in Path(config).read_text().splitlines():
        match = re.match(r"^\s*export\s+DTF_SCAN_CHAINS\s*[:?]?=\s*(\S*)\s*$", line)
        if match:
            if not match.group(1).isdigit() or int(match.group(1)) == 0:
                raise ValueError(f"{config}: DTF_SCAN_CHAINS is '{match.group(1)}'")
            return int(match.group(1))
    raise ValueError(f"{config}: no DTF_SCAN_CHAINS")


def read_chains(path, count):
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                index, length, scan_in, scan_out = (int(value) for value in match.groups())
                if index != len(chains) or scan_in != index or scan_out != index:
                    raise ValueError(f"{path}:{number}: chain {index} out of order")
                chains.append({"length": length, "flops": []})
            elif line.strip():
                if not chains or not line.startswith(" "):
                    raise ValueError(f"{path}:{number}: not a chain header or flop name")
                chains[-1]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
    if len(chains) != count:
        raise ValueError(f"{path}: {len(chains)} chains instead of {count}")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            raise ValueError(f"{path}: chain {index} lists {len(chain['flops'])} flops "
                             f"under a length of {chain['length']}")
    return chains


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.text = source.read()
        self.flops = {}
        self.flop_by_output = {}
        self.driver = {}
        self.alias = {}
        self.instances = []

        for match in STATEMENT.finditer(self.text):
            master, name = match.group(1), net_name(match.group(2))
            if master in KEYWORDS:
                continue
            self.instances.append((name, match.span(2)))
            pins = {pin: net_name(net) for pin, net in PIN.findall(match.group(3))}
            if master.startswith("SDFH"):
                self.flops[name] = {"master": master, "pins": pins, "span": match.span()}
                if "QN" in pins:
                    self.flop_by_output[pins["QN"]] = name
            elif BUFFER.match(master) or INVERTER.match(master):
                if "Y" in pins and "A" in pins:
                    self.driver[pins["Y"]] = (master, pins["A"], 1 if INVERTER.match(master) else 0)
            else:
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS and net:
                        self.driver[net] = (master, None, 0)

        for match in ASSIGN.finditer(self.text):
            self.alias[net_name(match.group(1))] = net_name(match.group(2))

    def write_simulation_copy(self, path):
        """Write the netlist with every instance that shares a net's name renamed.

        Verilog keeps instances and nets in one name space, and Verilator
        refuses a netlist where they meet, as odb allows them to.
        """
        nets = {net_name(match.group(1)) for match in DECLARATION.finditer(self.text)}
        pieces = []
        position = 0
        renamed = 0
        for name, (start, end) in self.instances:
            if name in nets and name not in self.flops:
                pieces.append(self.text[position:start])
                pieces.append(self.text[start:end] + "_cell")
                position = end
                renamed += 1
        pieces.append(self.text[position:])
        with open(path, "w") as target:
            target.write("".join(pieces))
        return renamed

    def trace_back(self, net):
        """Follow a net back through buffers, inverters and assigns."""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if re.fullmatch(r"scan_in\[\d+\]", net):
                return "port", net, inversions
            if net in self.flop_by_output:
                return "flop", self.flop_by_output[net], inversions
            if net in self.alias:
                net = self.alias[net]
                continue
            if net in self.driver:
                master, source, inverting = self.driver[net]
                if source is None:
                    return "cell", master, inversions
                inversions += inverting
                net = source
                continue
            return "undriven", net, inversions
        return "loop", net, inversions


def cell_models(netlist, out, sequential):
    """Model files for the cells of a netlist: the kit's RVT models and the sequential ones given.

    The kit has Verilog models for the RVT cells only, so the LVT and SLVT
    models are the same files with the suffix renamed, written to out. The
    UDPs are already declared by the RVT files and are left out of the copies.
    """
    stdcell = PLATFORM / "verilog" / "stdcell"
    rvt = [stdcell / name for name in RVT_MODELS] + [Path(name) for name in sequential]
    missing = [str(path) for path in rvt if not path.is_file()]
    if missing:
        raise OSError(f"no cell model {' '.join(missing)}")
    text = Path(netlist).read_text()
    suffixes = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", text)) - {"R"})
    models = list(rvt)
    Path(out).mkdir(parents=True, exist_ok=True)
    for suffix in suffixes:
        renamed = Path(out) / f"cells_{suffix}.v"
        with open(renamed, "w") as target:
            for path in rvt:
                source = re.sub(r"^primitive.*?^endprimitive[^\n]*\n?", "", path.read_text(), flags=re.M | re.S)
                target.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source))
        models.append(renamed)
    return models


def print_models(arguments):
    try:
        models = cell_models(arguments.netlist, arguments.out, arguments.sequential)
    except OSError as error:
        print(f"scan_flush: {error}", file=sys.stderr)
        return 1
    print(" ".join(str(path) for path in models))
    return 0


def expect(arguments):
    try:
        chains = read_chains(arguments.chains, chain_count())
    except (OSError, ValueError) as error:
        print(f"scan_flush: bad chain file: {error}", file=sys.stderr)
        return 1
    netlist = Netlist(arguments.netlist)

    listed = set()
    result = []
    for index, chain in enumerate(chains):
        problems = []
        inversions = 0
        order_breaks = 0
        previous = ("port", f"scan_in[{index}]")
        for flop in chain["flops"]:
            if flop in listed:
                problems.append(f"{flop} is listed twice")
            listed.add(flop)
            if flop not in netlist.flops:
                problems.append(f"{flop} is not a scan flop of the netlist")
                previous = None
                continue
            kind, source, count = netlist.trace_back(netlist.flops[flop]["pins"].get("SI", ""))
            inversions += count
            if kind not in ("port", "flop"):
                problems.append(f"SI of {flop} comes from {kind} {source}")
            elif previous is not None and (kind, source) != previous:
                order_breaks += 1
            previous = ("flop", flop)

        kind, source, count = netlist.trace_back(f"scan_out[{index}]")
        inversions += count
        if kind not in ("port", "flop"):
            problems.append(f"scan_out[{index}] comes from {kind} {source}")
        elif previous is not None and (kind, source) != previous:
            order_breaks += 1

        if order_breaks:
            links = "link" if order_breaks == 1 else "links"
            problems.append(f"the netlist leaves the chain file's order at {order_breaks} {links}")
        result.append({
            "length": chain["length"],
            "inverting": (chain["length"] + inversions) % 2 == 1,
            "inverters": inversions,
            "problems": problems,
        })

    renamed = netlist.write_simulation_copy(arguments.simulation_netlist)
    if renamed:
        print(f"scan_flush: {renamed} instances share their name with a net and are renamed "
              "in the simulated copy", file=sys.stderr)

    unlisted = len(netlist.flops) - len(listed & netlist.flops.keys())
    cycles = 2 * max(chain["length"] for chain in chains) + EXTRA_CYCLES
    with open(arguments.out, "w") as target:
        json.dump({"cycles": cycles, "chains": result, "scan_flops": len(netlist.flops),
                   "unlisted": unlisted}, target, indent=1)
    print(cycles)
    return 0


def read_trace(path, cycles, count):
    """Per chain, the applied bits and the known and one bits of scan_out, bit t for cycle t."""
    applied = [0] * count
    ones = [0] * count
    unknown = [0] * count
    lines = 0
    with open(path) as trace:
        for cycle, line in enumerate(trace):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != count or len(fields[1]) != count:
                raise ValueError(f"{path}:{cycle + 1}: malformed line")
            bit = 1 << cycle
            for chain in range(count):
                if fields[0][count - 1 - chain] == "1":
                    applied[chain] |= bit
                value = fields[1][count - 1 - chain]
                if value == "1":
                    ones[chain] |= bit
                elif value != "0":
                    unknown[chain] |= bit
            lines += 1
    if lines != cycles:
        raise ValueError(f"{path} has {lines} cycles instead of {cycles}")
    return applied, ones, unknown


def measure(applied, ones, unknown, cycles):
    """Smallest delay at which scan_out repeats scan_in, straight or inverted, to the end."""
    for delay in range(cycles - MIN_WINDOW + 1):
        window = (1 << (cycles - delay)) - 1
        if (unknown >> delay) & window:
            continue
        difference = ((ones >> delay) ^ applied) & window
        if difference == 0:
            return delay, False
        if difference == window:
            return delay, True
    return None, None


def polarity_name(inverting):
    return "inverting" if inverting else "non-inverting"


def check(arguments):
    with open(arguments.expect) as source:
        expected = json.load(source)
    cycles = expected["cycles"]
    count = len(expected["chains"])
    try:
        applied, ones, unknown = read_trace(arguments.trace, cycles, count)
    except (OSError, ValueError) as error:
        print(f"scan_flush: FAIL (trace unusable: {error})")
        return 1

    failed = 0
    flops = 0
    for index, chain in enumerate(expected["chains"]):
        length = chain["length"]
        flops += length
        window = (1 << (cycles - length)) - 1
        flip = window if chain["inverting"] else 0
        difference = (((ones[index] >> length) ^ applied[index]) ^ flip) & window
        unknown_bits = bin((unknown[index] >> length) & window).count("1")
        wrong = difference & ~(unknown[index] >> length)
        mismatches = bin(wrong).count("1")
        measured, inverted = measure(applied[index], ones[index], unknown[index], cycles)

        problems = list(chain["problems"])
        if measured is None:
            problems.append("scan_out never follows scan_in")
        elif measured != length:
            problems.append(f"measured length {measured} differs from the chain file")
        elif inverted != chain["inverting"]:
            problems.append("polarity differs from the netlist")
        if unknown_bits:
            problems.append(f"{unknown_bits} X/Z bits on scan_out")
        if mismatches:
            first = (wrong & -wrong).bit_length() - 1 + length
            problems.append(f"first mismatch at cycle {first}")

        status = "FAIL" if problems else "PASS"
        failed += bool(problems)
        line = f"chain {index:2d}: {status} length {length} {polarity_name(chain['inverting'])}, measured "
        line += "none" if measured is None else f"{measured} {polarity_name(inverted)}"
        line += f", {cycles - length} bits compared, {mismatches} mismatches"
        if problems:
            line += "; " + "; ".join(problems)
        print(line)

    unlisted = expected["unlisted"]
    if failed or unlisted:
        flops_note = ""
        if unlisted:
            flops_note = f", {unlisted} scan flop{'' if unlisted == 1 else 's'} in no chain"
        print(f"scan_flush: FAIL ({failed} of {count} chains{flops_note})")
        return 1
    print(f"scan_flush: PASS ({count} chains, {flops} flops)")
    return 0


def print_count(arguments):
    try:
        print(chain_count())
    except (OSError, ValueError) as error:
        print(f"scan_flush: {error}", file=sys.stderr)
        return 1
    return 0


def corrupt(arguments):
    chains = read_chains(arguments.chains, chain_count())
    netlist = Netlist(arguments.netlist)

    # The broken chain skips one flop: the SI of a flop in its middle is moved
    # to the output of the flop two places up, so the chain is one shorter.
    members = chains[arguments.broken_chain]["flops"]
    position = len(members) // 2
    target = netlist.flops[members[position]]
    skipped = members[position - 1]
    source = netlist.flops[members[position - 2]]["pins"]["QN"]
    source_start, source_end = netlist.flops[members[position - 2]]["span"]
    source_text = PIN_TEXT["QN"].search(netlist.text, source_start, source_end).group(1)
    start, end = target["span"]
    statement = netlist.text[start:end]
    rewired, count = PIN_TEXT["SI"].subn(lambda _: f".SI({source_text})", statement)
    if count != 1:
        print(f"scan_flush: no single SI pin on {members[position]}", file=sys.stderr)
        return 1
    with open(arguments.out_netlist, "w") as target_file:
        target_file.write(netlist.text[:start] + rewired + netlist.text[end:])

    # The other chain's entry in the chain file loses its last flop.
    lie = chains[arguments.short_chain]
    lie["flops"] = lie["flops"][:-1]
    lie["length"] -= 1
    with open(arguments.out_chains, "w") as listing:
        for index, chain in enumerate(chains):
            print(f"chain {index} length {chain['length']} scan_in[{index}] -> scan_out[{index}]", file=listing)
            for flop in chain["flops"]:
                print("  " + re.sub(r"([\[\]])", r"\\\1", flop), file=listing)

    print(f"chain {arguments.broken_chain}: SI of {members[position]} now on {source}, "
          f"which leaves {skipped} out")
    print(f"chain {arguments.short_chain}: chain file shortened to {lie['length']}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("count", help="the chain count of the flow settings")
    command.set_defaults(run=print_count)

    command = commands.add_parser("expect", help="lengths and polarities from the chain file and netlist")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--simulation-netlist", required=True)
    command.set_defaults(run=expect)

    command = commands.add_parser("check", help="check a simulation trace against the expectation")
    command.add_argument("--expect", required=True)
    command.add_argument("--trace", required=True)
    command.set_defaults(run=check)

    command = commands.add_parser("models", help="cell model files for a netlist, with renamed Vt copies")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True, help="folder for the renamed copies")
    command.add_argument("sequential", nargs="*", help="models of the flops and clock gates")
    command.set_defaults(run=print_models)

    command = commands.add_parser("corrupt", help="write a broken netlist and a wrong chain file")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out-chains", required=True)
    command.add_argument("--out-netlist", required=True)
    command.add_argument("--broken-chain", type=int, default=5)
    command.add_argument("--short-chain", type=int, default=17)
    command.set_defaults(run=corrupt)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
