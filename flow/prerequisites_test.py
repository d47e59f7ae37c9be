#!/usr/bin/env python3
"""Prerequisite check on a PATH, a Python and a kit with one item missing"""

import argparse
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

from prerequisites import arguments

CHECK = Path(__file__).resolve().parent / "prerequisites.py"


def command_line(args):
    return ["--target", args.target, "--program", *args.program, "--python", *args.python, "--file", *args.file]


def run(work, name, check_args, env, expected, reason):
    log = work / f"{name}.log"
    start = time.monotonic()
    result = subprocess.run([sys.executable, str(CHECK), *check_args], env=env, capture_output=True, text=True,
                            timeout=300)
    seconds = time.monotonic() - start
    log.write_text(result.stdout + result.stderr)
    missing = [line for line in result.stdout.splitlines() if "MISSING" in line]
    outcome = "fail" if result.returncode else "pass"
    good = outcome == expected and (reason is None or any(reason in line for line in missing))
    detail = missing[0] if missing else result.stdout.strip().splitlines()[-1] if result.stdout.strip() else "no output"
    print(f"{'PASS' if good else 'FAIL'} {name}: {outcome}ed in {seconds:.1f} s, {detail} (log {log})", flush=True)
    return good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--absent-program", required=True, help="a program to take off PATH")
    parser.add_argument("--absent-module", required=True, help="a module to hide from each Python that needs it")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="the check's own arguments, after --")
    args = parser.parse_args()
    check_args = args.check[1:] if args.check[:1] == ["--"] else args.check
    check = arguments().parse_args(check_args)
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    print("prerequisites test: the check must pass as given and fail on each missing item", flush=True)
    results = []

    # As given
    results.append(run(work, "intact", check_args, dict(os.environ), "pass", None))

    # PATH with linked copies of the folders that hold the program, less the program
    folders = []
    for index, folder in enumerate(os.environ["PATH"].split(os.pathsep)):
        if folder and (Path(folder) / args.absent_program).exists():
            copy = work / f"path{index}"
            copy.mkdir()
            for entry in Path(folder).iterdir():
                if entry.name != args.absent_program:
                    (copy / entry.name).symlink_to(entry)
            folder = str(copy)
        folders.append(folder)
    env = dict(os.environ, PATH=os.pathsep.join(folders))
    results.append(run(work, f"no_{args.absent_program}", check_args, env, "fail",
                       f"program {args.absent_program} is not on PATH"))

    # Each Python that needs the module, started with a package of that name
    # that refuses to load
    blocker = work / "blocked" / args.absent_module
    blocker.mkdir(parents=True)
    (blocker / "__init__.py").write_text(f"raise ImportError('{args.absent_module} is hidden for the test')\n")
    pythons = []
    for index, entry in enumerate(check.python):
        interpreter, _, modules = entry.rpartition("=")
        if args.absent_module in modules.split(","):
            wrapper = work / f"python{index}"
            wrapper.write_text(f"#!/bin/sh\nPYTHONPATH={blocker.parent} exec {shutil.which(interpreter)} \"$@\"\n")
            wrapper.chmod(0o755)
            entry = f"{wrapper}={modules}"
        pythons.append(entry)
    if pythons == check.python:
        print(f"FAIL no Python of the check needs {args.absent_module}", flush=True)
        results.append(False)
    else:
        broken = argparse.Namespace(**{**vars(check), "python": pythons})
        results.append(run(work, f"no_{args.absent_module}", command_line(broken), dict(os.environ), "fail",
                           f"cannot import {args.absent_module}"))

    # The first kit file moved away
    if not check.file:
        print("FAIL the check looks for no kit file", flush=True)
        results.append(False)
    else:
        absent = str(work / "absent" / Path(check.file[0].split("|")[0]).name)
        broken = argparse.Namespace(**{**vars(check), "file": [absent, *check.file[1:]]})
        results.append(run(work, "no_kit_file", command_line(broken), dict(os.environ), "fail", f"file {absent}"))

    passed = sum(results)
    print(f"prerequisites test: {passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
