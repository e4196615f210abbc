#!/usr/bin/env python3
"""Stamp of one flow stage: the sha256 of each input file and the flow variables that it reads."""

import argparse
import hashlib
import os
import re
import sys

import yaml

TEXT_SUFFIXES = (".tcl", ".sdc", ".py", ".sh")
PROJECT_PREFIX = "GORAL_"


def read_text(path):
    with open(path, encoding="utf-8", errors="replace") as file:
        return file.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def entry(line):
    match = re.match(r"([0-9a-f-]{64})  (.*)$", line)
    if match:
        return match.group(2), match.group(1)
    return tuple(line.split("=", 1))


def names(text, name):
    return re.search(r"\b" + re.escape(name) + r"\b", text) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("variables", help="NAME: value lines from the flow's print- targets")
    parser.add_argument("stages", help="flow stages whose variables count, with commas between them")
    parser.add_argument("files", nargs="*")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", ""))
    parser.add_argument("--build", help="build folder, whose files the stamp names relative to it")
    parser.add_argument("--ignore", action="append", default=[],
                        help="a variable that this stage does not read")
    parser.add_argument("--adopt", action="store_true",
                        help="take the result in place as built from the current inputs")
    arguments = parser.parse_args()
    stages = set(arguments.stages.split(","))

    # Flow variables
    values = {}
    for line in read_text(arguments.variables).splitlines():
        match = re.match(r"([A-Za-z_][A-Za-z0-9_]*): ?(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    if not values:
        sys.exit(f"stage_stamp: no variables in {arguments.variables}")
    with open(os.path.join(arguments.flow_home, "scripts", "variables.yaml")) as file:
        table = yaml.safe_load(file)

    # Inputs
    # The flow's variable table says which of its variables a stage reads. The project's own
    # variables (GORAL_*) are read by its hooks alone, so each belongs to the stages whose files name
    # it. Any other variable counts for every stage, since the flow may build a name that it reads
    # (SLOW_LIB_FILES from CORNERS). Files that the chosen variables name, and Tcl or SDC files that
    # the inputs source by a literal path, are inputs too.
    files = list(dict.fromkeys(arguments.files))
    read = {}
    chosen = {}
    changed = True
    while changed:
        changed = False
        for path in files:
            if path not in read:
                readable = path.endswith(TEXT_SUFFIXES) and os.path.isfile(path)
                read[path] = read_text(path) if readable else ""
        stage_text = "".join(read.values())
        for name, value in values.items():
            if name in chosen or name in arguments.ignore:
                continue
            settings = table.get(name) or {}
            if "stages" in settings:
                wanted = "All stages" in settings["stages"] or bool(stages & set(settings["stages"]))
            elif name.startswith(PROJECT_PREFIX):
                wanted = names(stage_text, name)
            else:
                wanted = True
            if wanted:
                chosen[name] = value
                changed = True
        found = [token for value in chosen.values() for token in value.split()
                 if not os.path.isabs(token) and os.path.isfile(token)]
        for text in read.values():
            sourced = re.findall(r"^\s*source\s+(\S+)\s*$", text, re.M)
            found += [path for path in sourced if os.path.isfile(path)]
        for path in found:
            if path not in files:
                files.append(path)
                changed = True

    # Stamp
    # Make has built every input before this runs, except under 'make -n', where an earlier stage's
    # result can still be missing. Such a stage counts as changed.
    lines = []
    for path in files:
        shown = path
        inside = os.path.abspath(path).startswith(os.path.abspath(arguments.build or "") + os.sep)
        if arguments.build and inside:
            shown = "BUILD/" + os.path.relpath(path, arguments.build)
        digest = sha256(path) if os.path.isfile(path) else "-" * 64
        lines.append(f"{digest}  {shown}")
    lines += [f"{name}={chosen[name]}" for name in sorted(chosen)]
    content = "\n".join(lines) + "\n"

    # The stamp's date tells make whether to rebuild: long past when the inputs are those that the
    # result in place was built from, now when they are not. Copied or touched files then make no
    # difference.
    stage = os.path.basename(arguments.stamp).split(".")[0]
    record = os.path.splitext(arguments.stamp)[0] + ".built"
    os.makedirs(os.path.dirname(arguments.stamp) or ".", exist_ok=True)
    if arguments.adopt:
        with open(record, "w") as file:
            file.write(content)
        print(f"stage_stamp: {stage} takes its result in place as built from the current inputs")
    built = read_text(record) if os.path.isfile(record) else None
    if not os.path.isfile(arguments.stamp) or read_text(arguments.stamp) != content:
        with open(arguments.stamp, "w") as file:
            file.write(content)
    if content == built:
        os.utime(arguments.stamp, (0, 0))
        return
    os.utime(arguments.stamp, None)
    if built is None:
        print(f"stage_stamp: {stage} has no record of a build")
    else:
        before = dict(entry(line) for line in built.splitlines())
        after = dict(entry(line) for line in lines)
        keys = sorted(key for key in before.keys() | after.keys() if before.get(key) != after.get(key))
        print(f"stage_stamp: {stage} inputs changed: {' '.join(keys)}")


if __name__ == "__main__":
    main()
