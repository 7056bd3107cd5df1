#!/usr/bin/env python3
"""Content stamps for the flow's stages.

The stock makefile redoes a stage when an input is newer than its result, and
it does not know our hook scripts at all. Before each stage we compare a
digest of the stage's inputs with the one saved when the stage last ran: if
they agree, the stage's results are touched in order so that make keeps them;
if not, they are removed so that make redoes the stage and every later one.
A stage's inputs are the previous stage's results, its own scripts and the
settings of flow/config.mk that it reads (by name), so that a setting of a
later stage does not throw away the earlier ones.
"""

import argparse
import fnmatch
import glob
import hashlib
import json
import os
import re
import sys
import time

STAGES = {
    "synth": {
        "inputs": ["design.json", "$files", "constraints/*.sdc", "flow/synth_arrays.tcl"],
        "settings": ["PLATFORM", "DESIGN_*", "SYNTH_*", "ABC_*", "ADDER_MAP_FILE", "ASAP7_USE_VT",
                     "CORNER*", "*_LIB_FILES", "ADDITIONAL_*", "SDC_FILE"],
        # The clock period is remade from the SDC when that is newer, as it
        # is in a fresh checkout, and synthesis follows it: it is touched first
        "results": ["clock_period.txt", "1_*"],
    },
    "floorplan": {
        "inputs": ["$results/1_synth.odb", "$results/1_synth.sdc",
                   "flow/scan_swap.tcl", "flow/macro_place.tcl", "flow/pdn.tcl"],
        "settings": ["DIE_AREA", "CORE_AREA", "POST_FLOORPLAN_TCL", "MACRO_*", "DTF_MACRO_*", "PDN_TCL"],
        "results": ["2_*"],
    },
    "place": {
        "inputs": ["$results/2_floorplan.odb", "$results/2_floorplan.sdc",
                   "flow/scan_stitch.tcl", "flow/pin_place.tcl", "flow/resize_pre.tcl",
                   "flow/detail_place_post.tcl"],
        "settings": ["*GLOBAL_PLACE*", "*IO_PLACEMENT*", "DTF_SCAN_*", "PLACE_*", "*RESIZE*",
                     "*DETAIL_PLACE*", "DTF_TIE_LOADS", "DTF_PLACE_*", "TNS_END_PERCENT"],
        "results": ["3_*", "scan_chains.txt"],
    },
    "cts": {
        "inputs": ["$results/3_place.odb", "$results/3_place.sdc", "$results/scan_chains.txt",
                   "flow/cts_pre.tcl", "flow/port_padding.tcl", "flow/gate_clones.tcl", "flow/cts_post.tcl", "flow/cts_clock.tcl", "flow/scan_restitch.tcl", "flow/scan_hold.tcl", "flow/scan_links.tcl", "constraints/*.sdc"],
        "settings": ["*CTS*", "DTF_FLOW_SDC", "DTF_GATE_LOADS", "DTF_RESTITCH_*", "DTF_CLOCK_*", "DTF_PORT_PAD", "DTF_QUEUE_PAD", "DTF_SRAM_*", "DTF_HOLD_*", "DTF_PLACE_SLEW_MARGIN", "HOLD_SLACK_MARGIN", "TNS_END_PERCENT"],
        "results": ["4_*"],
    },
    "route": {
        "inputs": ["$results/4_cts.odb", "$results/4_cts.sdc", "flow/route_pre.tcl", "flow/route_post.tcl",
                   "flow/route_resume.tcl", "flow/detail_route_pre.tcl", "flow/route_detail_resume.tcl",
                   "flow/port_padding.tcl", "flow/scan_links.tcl"],
        "settings": ["*ROUTING_LAYER*", "*GLOBAL_ROUTE*", "*DETAIL*ROUTE*", "HOLD_SLACK_MARGIN", "TNS_END_PERCENT",
                     "SKIP_LAST_GASP", "SKIP_INCREMENTAL_REPAIR", "SKIP_ANTENNA_REPAIR", "DTF_GRT_*", "DTF_PLACE_SLEW_MARGIN", "DTF_HOLD_BUFFER*", "DTF_HOLD_SETUP_RESERVE", "DTF_PORT_PAD", "DTF_QUEUE_PAD"],
        "results": ["5_*"],
    },
    "eco": {
        "inputs": ["$results/5_route.odb", "$results/5_route.sdc", "flow/eco_extract.tcl", "flow/eco.tcl", "flow/eco_session.tcl",
                   "flow/port_padding.tcl", "flow/scan_links.tcl",
                   "constraints/*.sdc"],
        "settings": ["DTF_ECO_*", "DTF_PORT_PAD", "DTF_QUEUE_PAD", "DTF_HOLD_BUFFER", "HOLD_SLACK_MARGIN", "TNS_END_PERCENT"],
        "results": ["eco_placed.odb"],
    },
    "eco_route": {
        "inputs": ["$results/eco_placed.odb", "$results/5_route.sdc", "flow/eco_route.tcl",
                   "flow/eco_session.tcl", "flow/port_padding.tcl", "flow/scan_links.tcl", "constraints/*.sdc"],
        "settings": ["DTF_ECO_*", "DTF_PORT_PAD", "DTF_QUEUE_PAD", "GLOBAL_ROUTE_ARGS", "*DETAIL*ROUTE*"],
        "results": ["6_1_fill.odb", "6_1_fill.sdc"],
    },
    "final": {
        "inputs": ["$results/6_1_fill.odb", "$results/6_1_fill.sdc", "flow/final_report_pre.tcl"],
        "settings": ["*FINAL*", "*FILL*", "GDS_*"],
        "results": ["6_final*", "6_1_merged.gds"],
    },
}


def expand(pattern, results):
    if pattern == "$files":
        design = json.load(open("design.json"))
        return sorted(design["files"])
    paths = sorted(glob.glob(pattern.replace("$results", results)))
    if not paths:
        sys.exit(f"stage_stamp: no file matches {pattern}")
    return paths


def settings(patterns):
    """The stage's lines of flow/config.mk, continuations joined, by setting name."""
    text = open("flow/config.mk").read().replace("\\\n", " ")
    found = []
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?]?=", line)
        if match and any(fnmatch.fnmatchcase(match.group(1), pattern) for pattern in patterns):
            found.append(" ".join(line.split()))
    return found


def digest(stage, results):
    total = hashlib.sha256()
    for line in settings(STAGES[stage]["settings"]):
        total.update(line.encode() + b"\n")
    for pattern in STAGES[stage]["inputs"]:
        for path in expand(pattern, results):
            # The results folder is named by its place in the stage, not its
            # path, so that results copied from another checkout keep stamps
            total.update(path.replace(results, "$results", 1).encode())
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    total.update(block)
    return total.hexdigest()


def stage_results(stage, results):
    """The stage's results in the order make builds them: by pattern, then by name."""
    paths = []
    for pattern in STAGES[stage]["results"]:
        paths += sorted(glob.glob(os.path.join(results, pattern)))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True)
    parser.add_argument("action", choices=["check", "save"])
    parser.add_argument("stage", choices=list(STAGES))
    args = parser.parse_args()

    stamp_path = os.path.join(args.results, "stamps", args.stage)
    if args.action == "save":
        os.makedirs(os.path.dirname(stamp_path), exist_ok=True)
        with open(stamp_path, "w") as handle:
            handle.write(digest(args.stage, args.results) + "\n")
        return

    saved = open(stamp_path).read().strip() if os.path.exists(stamp_path) else None
    paths = stage_results(args.stage, args.results)
    if saved is not None and paths and saved == digest(args.stage, args.results):
        now = time.time()
        for step, path in enumerate(paths):
            os.utime(path, (now + step * 0.001, now + step * 0.001))
        print(f"stage_stamp: {args.stage} inputs unchanged, {len(paths)} results kept")
        return
    for path in paths:
        os.remove(path)
    if os.path.exists(stamp_path):
        os.remove(stamp_path)
    print(f"stage_stamp: {args.stage} inputs changed or never stamped, {len(paths)} results removed")


main()
