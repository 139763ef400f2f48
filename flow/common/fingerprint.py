#!/usr/bin/env python3
# Stage fingerprint of a level

import argparse
import hashlib
import os
import re
import sys

import yaml

# Config sections and the stage whose inputs they hold; other sections feed every stage
SECTION_STAGES = {
    "sources": "synth",
    "synthesis": "synth",
    "floorplan": "floorplan",
    "placement": "place",
    "clock tree": "cts",
    "routing": "route",
    "finishing": "final",
    "eco": "eco",
    "abstract": "abstract",
}
# The flow's own stage names of each project stage
FLOW_STAGES = {
    "abstract": ["generate_abstract"],
    "route": ["grt", "route"],
}
ASSIGNMENT = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*[:?+]?=")
SECTION = re.compile(r"^#\s*(\S.*?)\s*$")
SOURCE = re.compile(r"^\s*source\s+\$::env\((\w+)\)(\S*)")


def config_sections(paths):
    """Return each name assigned in the config files with the stage of its section.

    A section starts at a comment line that follows a blank line.
    """
    sections = {}
    for path in paths:
        section = None
        after_blank = True
        with open(path) as handle:
            for line in handle:
                heading = SECTION.match(line)
                if heading and after_blank:
                    section = heading.group(1).lower()
                after_blank = not line.strip()
                if heading:
                    continue
                found = ASSIGNMENT.match(line)
                if found:
                    sections[found.group(1)] = SECTION_STAGES.get(section)
    return sections


def in_stage(name, stage, sections, variables):
    entry = variables.get(name) or {}
    stages = entry.get("stages")
    if stages:
        flow_stages = FLOW_STAGES.get(stage, [stage])
        return any(flow_stage in stages for flow_stage in flow_stages) or "All stages" in stages
    section_stage = sections.get(name)
    return section_stage is None or section_stage == stage


def file_digest(path):
    """Return the digest of a file's content.

    A list (.csv) counts without its comment lines: the flow reads only its rows
    (read_pin_list in pin_list.tcl), and the south pin list's comment records the
    partitions' sizes, which the top checks against its abstracts and which would
    otherwise send the data path's floorplan, built from the rows, round again.
    """
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        if path.endswith(".csv"):
            for line in handle:
                if not line.startswith(b"#"):
                    digest.update(line)
        else:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def sourced_files(path, values):
    """Return the Tcl files that a hook sources through an environment variable."""
    found = []
    if not path.endswith(".tcl"):
        return found
    with open(path) as handle:
        for line in handle:
            match = SOURCE.match(line)
            if match and match.group(1) in values:
                found.append(values[match.group(1)].strip() + match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description="Print the inputs of one flow stage of a level.")
    parser.add_argument("stage", choices=["synth", "floorplan", "place", "cts", "route", "final", "eco", "abstract"])
    parser.add_argument("values", help="NAME=VALUE lines written by the level's make")
    parser.add_argument("variables", help="the flow's variables.yaml")
    parser.add_argument("configs", nargs="+", help="the level's own make files")
    arguments = parser.parse_args()

    with open(arguments.variables) as handle:
        variables = yaml.safe_load(handle)
    sections = config_sections(arguments.configs)

    values = {}
    with open(arguments.values) as handle:
        for line in handle:
            if "=" in line:
                name, value = line.strip().split("=", 1)
                values[name] = value

    lines = []
    files = []
    for name in sorted(values):
        if not in_stage(name, arguments.stage, sections, variables):
            continue
        lines.append(f"{name}={values[name]}")
        for word in values[name].split():
            if not any(mark in word for mark in "*?[") and os.path.isfile(word):
                files.append(word)

    seen = set()
    while files:
        path = files.pop(0)
        if path in seen:
            continue
        seen.add(path)
        if not os.path.isfile(path):
            sys.exit(f"error: {path} is sourced by a hook but does not exist")
        lines.append(f"{file_digest(path)}  {path}")
        files.extend(sourced_files(path, values))

    for path in arguments.configs:
        lines.append(f"# config {path}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
