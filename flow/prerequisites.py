#!/usr/bin/env python3
"""Prerequisite check of a long make target"""

import argparse
import os
import shutil
import subprocess
import sys
import time

# Modules that install under another name, or come with Python itself
PACKAGES = {"klayout.db": "klayout", "tomllib": "Python 3.11 or later"}


def check_program(name):
    if shutil.which(name):
        return None
    return f"program {name} is not on PATH: install it or add its folder to PATH"


def check_modules(interpreter, modules):
    if not shutil.which(interpreter):
        return [f"Python {interpreter} is not on PATH: install it or set the make variable that names it"]
    missing = []
    for module in modules:
        try:
            result = subprocess.run([interpreter, "-c", f"import {module}"], capture_output=True, text=True,
                                    timeout=120)
        except subprocess.TimeoutExpired:
            missing.append(f"{interpreter} took over 120 s to import {module}")
            continue
        if result.returncode == 0:
            continue
        package = PACKAGES.get(module, module.split(".")[0])
        if package.startswith("Python "):
            missing.append(f"{interpreter} cannot import {module}: use {package}")
        else:
            last = (result.stderr.strip().splitlines() or ["no message"])[-1]
            missing.append(f"{interpreter} cannot import {module} ({last}): install {package} for it, "
                           f"for example with {interpreter} -m pip install {package}")
    return missing


def check_file(choices):
    paths = choices.split("|")
    if any(os.path.isfile(path) for path in paths):
        return None
    return f"file {' or '.join(paths)} is missing: check PDK_ROOT and FLOW_HOME"


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--target", required=True, help="the target checked, for the messages")
    parser.add_argument("--program", nargs="+", action="extend", default=[], help="programs that must be on PATH")
    parser.add_argument("--python", nargs="+", action="extend", default=[],
                        help="INTERPRETER=MODULE,MODULE: modules that each interpreter must import")
    parser.add_argument("--file", nargs="+", action="extend", default=[],
                        help="files that must exist; A|B takes either")
    return parser


def main():
    args = arguments().parse_args()
    start = time.monotonic()
    problems = []

    # Programs
    programs = list(dict.fromkeys(args.program))
    for name in programs:
        problem = check_program(name)
        if problem:
            problems.append(problem)
    print(f"prerequisites: {len(programs)} programs looked up on PATH", flush=True)

    # Python modules of each interpreter
    for entry in args.python:
        interpreter, _, modules = entry.rpartition("=")
        if not interpreter or not modules:
            problems.append(f"unreadable --python entry {entry}, not INTERPRETER=MODULE,MODULE")
            continue
        found = check_modules(interpreter, modules.split(","))
        problems += found
        print(f"prerequisites: {interpreter} imports {modules.replace(',', ', ')}"
              + ("" if not found else f", {len(found)} missing"), flush=True)

    # Kit and platform files
    files = list(dict.fromkeys(args.file))
    missing_files = [problem for problem in map(check_file, files) if problem]
    problems += missing_files
    print(f"prerequisites: {len(files)} kit files looked for, {len(missing_files)} missing", flush=True)

    seconds = time.monotonic() - start
    for problem in problems:
        print(f"prerequisites: MISSING {problem}", flush=True)
    if problems:
        print(f"prerequisites: FAILED, {len(problems)} missing for {args.target} ({seconds:.1f} s)", flush=True)
        return 1
    print(f"prerequisites: passed, everything {args.target} calls is in place ({seconds:.1f} s)", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
