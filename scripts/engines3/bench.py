#!/usr/bin/env python3
"""Builds the dtf testbench in Verilator at a chosen NUM_ENGINES and runs generated cases."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
PERIOD_NS = 1.13409
THREADS = 4
RUN_SECONDS = 300

BENCH_LINE = re.compile(r"BENCH (PASS|FAIL .*)$")
FIGURE_LINE = re.compile(r"FIGURE (\w+) (-?\d+)$")
PROBE_LINE = re.compile(r"PROBE queue_largest (\d+) write_first_cycles (\d+) seed_drops (\d+)$")
EVENT_LINE = re.compile(r"event (\d+) closed at cycle (-?\d+): (\d+) candidates, (\d+) seeds processed"
                        r"(?:, (-?\d+) cycles after its later last and (-?\d+) after it could start)?$")


class BenchError(Exception):
    pass


@dataclass
class Event:
    number: int
    cycle: int
    candidates: int
    seeds: int
    cycles: int = None
    own: int = None


@dataclass
class Result:
    name: str
    passed: bool = False
    reason: str = ""
    seconds: float = 0.0
    figures: dict = field(default_factory=dict)
    events: list = field(default_factory=list)
    probe: tuple = None
    log: Path = None


def run_limited(command, seconds, **options):
    """subprocess.run whose time-out stops the command's whole process group, compilers included."""
    with subprocess.Popen(command, start_new_session=True, **options) as process:
        try:
            process.wait(timeout=seconds)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise
    return process.returncode


def need_tool(name):
    if shutil.which(name) is None:
        raise BenchError(f"{name} is not on PATH")


def design_files(rtl):
    """RTL files of design.json, taken from folder rtl in place of rtl/."""
    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        path = Path(rtl) / Path(name).relative_to("rtl") if name.startswith("rtl/") else ROOT / name
        if not path.is_file():
            raise BenchError(f"missing source {path}")
        files.append(path)
    return files


def bench_source(out, engines):
    """The testbench, with the dut's NUM_ENGINES set when it differs from the default."""
    source = ROOT / "tb" / "dtf_tb.sv"
    if not source.is_file():
        raise BenchError(f"missing testbench {source}")
    if engines == 2:
        return source
    text = source.read_text()
    instance = "\n  dtf dut (\n"
    if text.count(instance) != 1:
        raise BenchError("cannot find the single dut instance in the testbench")
    copy = out / "dtf_tb.sv"
    copy.write_text(text.replace(instance, f"\n  dtf #(.NUM_ENGINES({engines})) dut (\n"))
    return copy


def build(out, engines=2, rtl=ROOT / "rtl", extra=(), defines=(), design=None, threads=THREADS, seconds=None):
    """Verilator binary of the testbench and RTL, or of the design files given instead; returns its path."""
    for tool in ("verilator", "make"):
        need_tool(tool)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    if design is None:
        design = [ROOT / "sim" / "models" / "fakeram_256x128.v", ROOT / "sim" / "models" / "fakeram_256x64.v",
                  HERE / "clock_gate_cell.sv"] + design_files(rtl)
    sources = [Path(name) for name in design] + [bench_source(out, engines)] + [Path(name) for name in extra]
    for path in sources:
        if not path.is_file():
            raise BenchError(f"missing source {path}")

    obj = out / "obj"
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(threads), "--output-split-cfuncs", "1000",
               "--Mdir", str(obj), "--prefix", "Vbench", "--top-module", "dtf_tb", "-o", "bench",
               f"-I{Path(rtl)}"] + [f"-D{define}" for define in defines] + [str(path) for path in sources]
    make = ["make", "-s", "-C", str(obj), "-f", "Vbench.mk", f"-j{threads}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
    log = out / "build.log"
    began = time.monotonic()
    with log.open("w") as handle:
        for step, what in ((command, "Verilator"), (make, "the C++ build")):
            handle.write(" ".join(step) + "\n")
            handle.flush()
            left = None if seconds is None else max(1.0, seconds - (time.monotonic() - began))
            try:
                status = run_limited(step, left, stdout=handle, stderr=subprocess.STDOUT)
            except subprocess.TimeoutExpired:
                raise BenchError(f"build time-out after {seconds} s in {what}, see {log}") from None
            if status != 0:
                raise BenchError(f"{what} failed, see {log}")
    binary = obj / "bench"
    if not binary.is_file():
        raise BenchError(f"no binary at {binary}")
    return binary


def parse(name, text, returncode):
    """Result of one run's output. Anything that is not read as a pass fails."""
    result = Result(name)
    verdicts = []
    last = ""
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("- "):
            continue
        last = line
        if line.startswith("BENCH"):
            match = BENCH_LINE.match(line)
            if not match:
                result.reason = f"unparsed line: {line}"
                return result
            verdicts.append(match.group(1))
        elif line.startswith("FIGURE"):
            match = FIGURE_LINE.match(line)
            if not match:
                result.reason = f"unparsed line: {line}"
                return result
            result.figures[match.group(1)] = int(match.group(2))
        elif line.startswith("PROBE"):
            match = PROBE_LINE.match(line)
            if not match:
                result.reason = f"unparsed line: {line}"
                return result
            result.probe = tuple(int(value) for value in match.groups())
        elif line.startswith("event "):
            match = EVENT_LINE.match(line)
            if not match:
                result.reason = f"unparsed line: {line}"
                return result
            values = [None if value is None else int(value) for value in match.groups()]
            result.events.append(Event(*values))

    failures = [verdict for verdict in verdicts if verdict != "PASS"]
    if failures:
        result.reason = "BENCH " + failures[0]
    elif returncode != 0:
        result.reason = f"exit code {returncode}"
    elif verdicts != ["PASS"]:
        result.reason = f"{len(verdicts)} BENCH lines, expected exactly one BENCH PASS"
    elif "%Error" in text or "%Fatal" in text or "Assertion failed" in text:
        result.reason = "error or failed assertion in the log"
    elif not last.startswith("PROBE") and last != "BENCH PASS":
        result.reason = f"last line is not BENCH PASS: {last}"
    else:
        result.passed = True
    return result


def run_case(binary, folder, name, log_folder, seconds=RUN_SECONDS, start=("+verilator+seed+1",)):
    """One run of the binary from folder, which holds tests/cases/name."""
    log = Path(log_folder) / f"{name}.log"
    if not (Path(folder) / "tests" / "cases" / name / "length.hex").is_file():
        return Result(name, reason=f"missing case {name} under {folder}", log=log)
    command = [str(binary)] + list(start) + [f"+test={name}", f"+period_ns={PERIOD_NS}"]
    began = time.monotonic()
    try:
        process = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=seconds)
        text = process.stdout + process.stderr
        result = parse(name, text, process.returncode)
    except subprocess.TimeoutExpired:
        text = ""
        result = Result(name, reason=f"time-out after {seconds} s")
    result.seconds = time.monotonic() - began
    result.log = log
    log.write_text(" ".join(command) + "\n" + text)
    return result


def run_cases(binary, folder, names, log_folder, threads=THREADS, **options):
    Path(log_folder).mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(threads) as pool:
        return list(pool.map(lambda name: run_case(binary, folder, name, log_folder, **options), names))


def generate(out, engines, names):
    """Cases from tests/gen_cases.py into out/tests/cases."""
    generator = ROOT / "tests" / "gen_cases.py"
    if not generator.is_file():
        raise BenchError(f"missing generator {generator}")
    cases = Path(out) / "tests" / "cases"
    command = [sys.executable, str(generator), "--engines", str(engines), "--out", str(cases)] + list(names)
    process = subprocess.run(command, capture_output=True, text=True)
    (Path(out) / "gen_cases.log").write_text(process.stdout + process.stderr)
    if process.returncode != 0:
        raise BenchError(f"gen_cases.py failed: {(process.stdout + process.stderr).strip()[-400:]}")
    return process.stdout


def main():
    parser = argparse.ArgumentParser(description="dtf testbench at a chosen NUM_ENGINES, built and run outside sign-off")
    parser.add_argument("cases", nargs="*", help="cases to run (default all of tests/gen_cases.py)")
    parser.add_argument("--engines", type=int, default=3, choices=(2, 3))
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder (default rtl)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "engines3")
    args = parser.parse_args()

    began = time.monotonic()
    try:
        sys.path.insert(0, str(ROOT / "tests"))
        import gen_cases
        names = args.cases or list(gen_cases.RUNS)
        out = args.out.resolve()
        print(generate(out, args.engines, names), end="")
        binary = build(out, args.engines, args.rtl.resolve())
        built = time.monotonic()
        results = run_cases(binary, out, names, out / "runs")
    except BenchError as error:
        print(f"ENGINES FAIL: {error}")
        return 1

    print(f"\nNUM_ENGINES {args.engines}, RTL {args.rtl}, build {built - began:.1f} s")
    print(f"{'case':14s} {'result':6s} {'seconds':>7s} {'events':>6s}  figures or reason")
    for result in results:
        verdict = "pass" if result.passed else "FAIL"
        detail = " ".join(f"{name} {value}" for name, value in result.figures.items())
        if not result.passed:
            detail = f"{result.reason} (log {result.log})"
        print(f"{result.name:14s} {verdict:6s} {result.seconds:7.2f} {len(result.events):6d}  {detail}")
    failed = [result.name for result in results if not result.passed]
    print(f"runs {sum(result.seconds for result in results):.1f} s, total {time.monotonic() - began:.1f} s")
    if failed:
        print(f"ENGINES FAIL: {len(failed)} of {len(results)} runs failed: {' '.join(failed)}")
        return 1
    print(f"ENGINES PASS: {len(results)} runs at NUM_ENGINES {args.engines}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
