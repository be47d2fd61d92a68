#!/usr/bin/env python3
# Content key of one top flow stage

import argparse
import hashlib
import os
import re
import sys

import yaml

# Names that locate the work area or list its results, and so say nothing about a stage's inputs
IGNORED = {
    "DESIGN_CONFIG", "DESIGN_DIR", "DESIGN_HOME", "WORK_HOME", "RESULTS_DIR", "LOG_DIR",
    "OBJECTS_DIR", "REPORTS_DIR", "TEST_DIR", "RESULTS_DEF", "RESULTS_GDS", "RESULTS_OAS",
    "RESULTS_V", "TIME_BIN", "TIME_TEST", "RUN_LOG_NAME_STEM", "OPENROAD_IS_VALID",
    "YOSYS_IS_VALID", "FLOW_HOME",
}

# Settings that only one stage reads, beyond what the flow's own list says
STAGES = {
    "GDS_FILES": ["final"],
    "GDSOAS_FILES": ["final"],
    "WRAPPED_GDSOAS": ["final"],
    "SEAL_GDSOAS": ["final"],
    "ADDITIONAL_GDSOAS": ["final"],
    "TOP_MODULES": ["synth"],
    "SIDE_STRIP": ["floorplan"],
    "NORTH_STRIP": ["floorplan"],
    "OUTLINE": ["floorplan"],
    "SLICE_CHANNEL": ["floorplan"],
    "QUEUE_OFFSET": ["floorplan"],
    "SCAN_PORT_BUFFER": ["place"],
    "TOP_SCAN_CHAINS": ["place"],
    "SLICE_SCAN_CHAINS": ["place"],
    "TOP_SDC_FILE": ["cts"],
    "LEGALIZE_TCL": ["cts"],
    "SLICE_CLOCK_BUFFER": ["cts"],
    "SCAN_REORDER_TCL": ["cts"],
    "ENABLE_RESISTANCE_AWARE": ["grt"],
    "ECO_EXTRACT_TCL": ["eco"],
    "ECO_TCL": ["eco"],
    "ECO_SLEW_MARGIN": ["eco"],
    "ECO_SETUP_MARGIN": ["eco"],
    "ECO_HOLD_MARGIN": ["eco"],
    "MODE_TIMING_SH": ["final"],
    "MODE_TIMING_TCL": ["final"],
    "REROUTE_NETS": ["reroute"],
    "REROUTE_SCRIPTS": ["reroute"],
}


def file_digest(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        cache[path] = digest.hexdigest()
    return cache[path]


def read_settings(path):
    settings = {}
    pattern = re.compile(r'^export ([A-Za-z_][A-Za-z0-9_]*)="(.*)"$')
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line.rstrip("\n"))
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vars", required=True, help="vars.sh written by the flow's vars target")
    parser.add_argument("--stage", required=True, help="flow stages whose settings count, separated by spaces")
    parser.add_argument("--root", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--flow-home", required=True)
    parser.add_argument("--file", action="append", default=[], help="further input file")
    parser.add_argument("--text", action="append", default=[], help="further input text")
    parser.add_argument("--list", action="store_true", help="print what the key covers")
    arguments = parser.parse_args()

    with open(os.path.join(arguments.flow_home, "scripts", "variables.yaml")) as stream:
        known = yaml.safe_load(stream)
    settings = read_settings(arguments.vars)
    outputs = [os.path.join(arguments.work, folder) for folder in ("results", "logs", "objects", "reports")]

    # Keep the settings that the stage reads
    lines = []
    for name in sorted(settings):
        if name in IGNORED:
            continue
        stages = STAGES.get(name) or known.get(name, {}).get("stages")
        if stages and "All stages" not in stages and not set(arguments.stage.split()) & set(stages):
            continue
        value = settings[name].replace("${FLOW_HOME}", arguments.flow_home)
        value = re.sub(r"-threads \S+", "", value)

        # Take files by content, so that a fresh checkout keeps its key
        for token in value.split():
            if os.path.isfile(token) and not any(token.startswith(folder + "/") for folder in outputs):
                lines.append(f"file {file_digest(token)}")
        value = value.replace(arguments.root, "<root>").replace(arguments.flow_home, "<flow>")
        lines.append(f"{name}={value}")

    for path in arguments.file:
        if not os.path.isfile(path):
            sys.exit(f"stage_key: missing input {path}")
        lines.append(f"file {file_digest(path)}")
    lines.extend(f"text {text}" for text in arguments.text)

    if arguments.list:
        print("\n".join(lines))
    print(hashlib.sha256("\n".join(lines).encode()).hexdigest())


if __name__ == "__main__":
    main()
