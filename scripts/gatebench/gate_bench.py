#!/usr/bin/env python3
"""Runs testbench cases on a gate-level netlist of dtf in Verilator."""

import argparse
import os
import re
import resource
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
READ_LINE = re.compile(r"MONITOR read ([0-9a-f]{3}) at cycle (-?\d+): ([0-9a-f]{8}), (?:expected ([0-9a-f]{8})|not checked)$")
SCAN_LINE = re.compile(r"MONITOR scan_en (\S+) at cycle (-?\d+)$")
SUMMARY_LINE = re.compile(r"MONITOR reads (\d+) checked (\d+) scan_en_high (\d+)$")
NETLIST_SECONDS = 1200


def load():
    """The engines3 bench, the scan flush and the case generator, from the tree."""
    global bench, gen_cases, scan_flush
    for folder in ("scripts/engines3", "scripts/scan_flush", "tests"):
        sys.path.insert(0, str(ROOT / folder))
    import bench
    import gen_cases
    import scan_flush


def top_ports(text):
    """Port names of module dtf in a netlist."""
    match = re.search(r"^\s*module\s+dtf\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not match:
        raise bench.BenchError("the netlist has no module dtf")
    return {re.sub(r"^\\|\s", "", port) for port in match.group(1).split(",")}


def write_netlist(database, out):
    """Verilog of a database without its physical-only cells, by the scan flush's script."""
    bench.need_tool("openroad")
    written = out / f"{database.stem}.v"
    log = out / "write_netlist.log"
    command = ["openroad", "-no_init", "-exit", str(ROOT / "scripts" / "scan_flush" / "write_netlist.tcl")]
    environment = {**os.environ, "NETLIST_DB": str(database), "NETLIST_OUT": str(written)}
    with log.open("w") as handle:
        try:
            status = bench.run_limited(command, NETLIST_SECONDS, stdout=handle, stderr=subprocess.STDOUT,
                                       env=environment)
        except subprocess.TimeoutExpired:
            raise bench.BenchError(f"openroad did not write the netlist in {NETLIST_SECONDS} s, see {log}") from None
    if status != 0 or not written.is_file():
        raise bench.BenchError(f"openroad could not write a netlist from {database}, see {log}")
    return written


def read_monitor(result):
    """Register reads and scan_en seen in a run's log; a MONITOR line that cannot be read fails the run."""
    monitor = {"reads": [], "scan": [], "summary": None, "mismatches": []}
    if not result.log or not result.log.is_file():
        return monitor
    for line in result.log.read_text().splitlines()[1:]:
        line = line.strip()
        if line.startswith("MISMATCH"):
            monitor["mismatches"].append(line)
        if not line.startswith("MONITOR"):
            continue
        read = READ_LINE.match(line)
        scan = SCAN_LINE.match(line)
        summary = SUMMARY_LINE.match(line)
        if read:
            address, cycle, value, wanted = read.groups()
            monitor["reads"].append((int(address, 16), int(cycle), int(value, 16),
                                     None if wanted is None else int(wanted, 16)))
        elif scan:
            monitor["scan"].append(line)
        elif summary:
            monitor["summary"] = tuple(int(value) for value in summary.groups())
        else:
            result.passed = False
            result.reason = result.reason or f"unparsed line: {line}"
    return monitor


def judge(result, monitor):
    """Fails a run that the bench passed when the monitor's own record disagrees."""
    if not result.passed:
        return
    summary = monitor["summary"]
    checked = [read for read in monitor["reads"] if read[3] is not None]
    if summary is None:
        result.reason = "no MONITOR summary line"
    elif summary[0] != len(monitor["reads"]) or summary[1] != len(checked):
        result.reason = (f"MONITOR summary gives {summary[0]} reads and {summary[1]} checked, "
                         f"its lines {len(monitor['reads'])} and {len(checked)}")
    elif summary[2] or monitor["scan"]:
        result.reason = f"scan_en was high in {summary[2]} cycles"
    elif any(value != wanted for _, _, value, wanted in checked):
        result.reason = "a checked register read differs from the case, yet the bench passed"
    else:
        return
    result.passed = False


def report(result, monitor, names):
    verdict = "pass" if result.passed else "FAIL"
    checked = sum(read[3] is not None for read in monitor["reads"])
    print(f"case {result.name}: {verdict} in {result.seconds:.1f} s, {len(result.events)} events, "
          f"{len(monitor['reads'])} register reads ({checked} checked)")
    if result.events:
        seeds = ", ".join(f"{event.number} {event.seeds}" for event in result.events)
        print(f"  seeds processed by event: {seeds}")
    registers = {}
    for address, cycle, value, wanted in monitor["reads"]:
        text = f"{value} at cycle {cycle} " + ("(not checked)" if wanted is None else f"(expected {wanted})")
        registers.setdefault(names.get(address, f"{address:03x}"), []).append(text)
    for name, reads in registers.items():
        print(f"  {name}: {', '.join(reads)}")
    if not result.passed:
        for line in monitor["mismatches"]:
            print(f"  {line}")
        print(f"  {result.reason} (log {result.log})")


def peak_gigabytes():
    return resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=["seed_burst"], help="cases of tests/gen_cases.py")
    parser.add_argument("--netlist", help="Verilog netlist, or an .odb written out first")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "gatebench")
    parser.add_argument("--threads", type=int, default=3, help="Verilator build threads and parallel runs")
    parser.add_argument("--build-seconds", type=int, default=5400)
    parser.add_argument("--run-seconds", type=int, default=1800)
    parser.add_argument("--seed", type=int, default=1, help="seed of Verilator's random start-up values")
    args = parser.parse_args()

    load()
    began = time.monotonic()
    out = args.out.resolve()
    try:
        if not args.netlist:
            raise bench.BenchError("no netlist given (NETLIST=)")
        netlist = Path(args.netlist).resolve()
        if not netlist.is_file():
            raise bench.BenchError(f"no netlist {netlist}")
        unknown = [name for name in args.cases if name not in gen_cases.RUNS]
        if unknown:
            raise bench.BenchError(f"no case {' '.join(unknown)} in tests/gen_cases.py")
        out.mkdir(parents=True, exist_ok=True)
        print(f"gate bench: netlist {netlist}")

        if netlist.suffix == ".odb":
            netlist = write_netlist(netlist, out)
            print(f"gate bench: written to {netlist} in {time.monotonic() - began:.0f} s")
        ports = top_ports(netlist.read_text())
        missing = {"clk", "scan_en", "scan_in", "scan_out"} - ports
        if missing:
            raise bench.BenchError(f"module dtf has no port {' '.join(sorted(missing))}")

        source = scan_flush.Netlist(netlist)
        simulated = out / "netlist.v"
        renamed = source.write_simulation_copy(simulated)
        print(f"gate bench: {len(source.instances)} instances, {renamed} renamed for sharing a net's name")

        # Verilator cannot read the kit's UDPs, so flops and clock gates take
        # two-state models: the scan flush's and the platform's own DFFHQN.
        try:
            cells = scan_flush.cell_models(netlist, out / "cells", [
                ROOT / "scripts" / "scan_flush" / "scan_cells.v",
                scan_flush.PLATFORM / "verilog" / "stdcell" / "dff.v"])
        except OSError as error:
            raise bench.BenchError(str(error)) from None
        srams = [ROOT / "sim" / "models" / "fakeram_256x128.v", ROOT / "sim" / "models" / "fakeram_256x64.v"]

        print(bench.generate(out, 2, args.cases), end="")
        built = time.monotonic()
        binary = bench.build(out / "build", design=srams + cells + [simulated],
                             extra=[HERE / "register_monitor.sv"], threads=args.threads, seconds=args.build_seconds)
        build_seconds = time.monotonic() - built
        print(f"gate bench: build {build_seconds:.0f} s, peak memory {peak_gigabytes():.1f} GB")

        start = (f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2")
        ran = time.monotonic()
        results = bench.run_cases(binary, out, args.cases, out / "runs", threads=min(args.threads, len(args.cases)),
                                  seconds=args.run_seconds, start=start)
        run_seconds = time.monotonic() - ran
    except bench.BenchError as error:
        print(f"gate bench: {error}")
        return 1

    names = {address: register.name for address, register in gen_cases.model.register_map().items()}
    for result in results:
        monitor = read_monitor(result)
        judge(result, monitor)
        report(result, monitor, names)

    print(f"gate bench: build {build_seconds:.0f} s, runs {run_seconds:.1f} s, total {time.monotonic() - began:.0f} s, "
          f"peak memory {peak_gigabytes():.1f} GB")
    failed = [result.name for result in results if not result.passed]
    if failed:
        print(f"gate bench: {len(failed)} of {len(results)} runs failed: {' '.join(failed)}")
        return 1
    print(f"gate bench: {len(results)} of {len(results)} runs passed on {args.netlist}")
    return 0


if __name__ == "__main__":
    # Anything unforeseen, such as a file that cannot be read, fails the bench too.
    try:
        status = main()
    except Exception as error:
        print(f"gate bench: stopped by {type(error).__name__}: {error}")
        status = 1
    print("GATE BENCH PASS" if status == 0 else "GATE BENCH FAIL")
    sys.exit(status)
