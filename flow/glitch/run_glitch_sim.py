#!/usr/bin/env python3
"""Workload simulation of the final netlist with net toggles over chosen stretches"""

import argparse
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
CELL_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAM_DIR = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_CORES = {
    "RM_IHPSG13_1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
TOP = "glitch_top"
SCOPE = f"{TOP}.bench.dut"
SDF_NUMBER = r"-?[0-9.]+"

# The bench wants s_axis_tready to change exactly at a sample edge, which only
# a run without delays gives. The run-time copy of the bench lets it change up
# to this long after the edge (ns), which covers the clock insertion and the
# output path at the typical corner.
READY_SETTLE_NS = 5.0
READY_CHECK = "if (reset_started && sample_rst_n && $realtime != sample_edge_time)"
READY_CHECK_TIMED = ("if (reset_started && sample_rst_n && ($realtime < sample_edge_time || "
                     f"$realtime > sample_edge_time + {READY_SETTLE_NS}))")

# Checks on the first stage of the clock-domain synchronizers may fire, by design
SYNCHRONIZER_STAGES = r"_sync\.stage1\$"


class RunError(Exception):
    pass


def stretch_list(text, period_ps, first_edge_ps):
    """Stretches FROM_NS-TO_NS, checked to lie on core clock edges"""
    stretches = []
    for item in text.split(","):
        try:
            start, end = (round(float(value) * 1000) for value in item.split("-"))
        except ValueError:
            raise RunError(f"bad stretch {item}")
        if end <= start or (start - first_edge_ps) % period_ps or (end - start) % period_ps:
            raise RunError(f"stretch {item} does not run from one core clock edge to a later one")
        stretches.append((start, end))
    return stretches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--bench", required=True, help="workload testbench")
    parser.add_argument("--top", required=True, help="testbench top with the value dump")
    parser.add_argument("--counter", required=True, help="toggle counter program")
    parser.add_argument("--stretches", required=True, help="FROM_NS-TO_NS, comma separated")
    parser.add_argument("--run", required=True, help="plusargs of the workload run")
    parser.add_argument("--lag-cycles", type=int, default=0,
                        help="core cycles by which this run's workload lags the stretches")
    parser.add_argument("--period-ps", type=int, default=7140)
    parser.add_argument("--first-edge-ps", type=int, default=3570)
    parser.add_argument("--sdf", help="routed delays; without it the run has no delays")
    parser.add_argument("--work", required=True, help="folder for run-time files")
    parser.add_argument("--annotation-only", action="store_true",
                        help="stop the timed run once the delays are annotated, and judge only that")
    args = parser.parse_args()

    start_time = time.monotonic()
    kind = "timed" if args.sdf else "zero-delay"
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for name in ("nets.tsv", "cycles.tsv", "figures.txt"):
        (work / name).unlink(missing_ok=True)
    command = os.environ.get("GLITCH_TIMED_SIM_COMMAND" if args.sdf else "GLITCH_ZERO_SIM_COMMAND", "").strip()
    summary = os.environ.get("GLITCH_SIM_SUMMARY", "").strip()
    annotation_line = os.environ.get("GLITCH_ANNOTATION_LINE", "").strip()
    if not command or (args.sdf and not (summary and annotation_line)):
        print(f"glitch: {kind} run FAIL, the simulator commands are not set (tools/glitch.mk)")
        return 1

    try:
        stretches = stretch_list(args.stretches, args.period_ps, args.first_edge_ps)
        lag_ps = args.lag_cycles * args.period_ps
        stretches = [(start + lag_ps, end + lag_ps) for start, end in stretches]
        if args.lag_cycles:
            print(f"glitch: stretches moved {args.lag_cycles} core cycles later", flush=True)
        netlist_text = Path(args.netlist).read_text()
        masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, flags=re.M)))
        macros = len(re.findall(r"^\s*RM_IHPSG13_\w+\s", netlist_text, flags=re.M))
        if not masters:
            raise RunError(f"no macros in {args.netlist}")

        bench_text = Path(args.bench).read_text()
        if bench_text.count(READY_CHECK) != 1:
            raise RunError(f"the ready check of {args.bench} is not found once")
        if args.sdf:
            bench_text = bench_text.replace(READY_CHECK, READY_CHECK_TIMED)
        bench = work / "bench.sv"
        bench.write_text(bench_text)

        files = [str(CELL_DIR / "sg13g2_stdcell.v"), str(CELL_DIR / "sg13g2_udp.v")]
        files += sorted({str(SRAM_DIR / SRAM_CORES[master[:13]]) for master in masters})
        files += [str(SRAM_DIR / f"{master}.v") for master in masters]
        files += [str(Path(args.netlist).resolve()), str(bench), str(Path(args.top).resolve())]
        for path in files:
            if not Path(path).exists():
                raise RunError(f"missing {path}")
        (work / "files.f").write_text("\n".join(files) + "\n")

        port_wires = 0
        sdf = None
        if args.sdf:
            sdf_text = Path(args.sdf).read_text()
            if not re.search(r'\(DESIGN "organza_icr"\)', sdf_text):
                raise RunError(f"{args.sdf} is not a delay file of organza_icr")
            port_wires = len(re.findall(rf"^\s*\(INTERCONNECT \S+ [^\s.]+ \(({SDF_NUMBER})::{SDF_NUMBER}\)",
                                        sdf_text, flags=re.M))
            sdf = Path(args.sdf).resolve()
            cells = len(re.findall(r"\(CELL\b", sdf_text))
            print(f"glitch: delays of {cells} cells from {args.sdf}, {port_wires} wires into output ports", flush=True)
    except (RunError, OSError) as error:
        print(f"glitch: {error}")
        print(f"glitch: {kind} run FAIL")
        return 1

    # Run the workload with its dump into a pipe that the counter reads
    dump = work / "dump.vcd"
    dump.unlink(missing_ok=True)
    os.mkfifo(dump)
    report = work / "timing_checks.txt"
    report.unlink(missing_ok=True)
    plusargs = [args.run, f"+dump={dump}", f"+stretches={len(stretches)}"]
    for index, (start, end) in enumerate(stretches):
        plusargs += [f"+from{index}={start / 1000:.3f}", f"+to{index}={end / 1000:.3f}"]
    run = command.format(files=shlex.quote(str(work / "files.f")), top=TOP, plusargs=" ".join(plusargs),
                         sdf=shlex.quote(str(sdf)), scope=SCOPE, delay="max", report=shlex.quote(str(report)))
    stretch_text = ",".join(f"{start}-{end}" for start, end in stretches)
    counter = subprocess.Popen([args.counter, str(dump), SCOPE, str(args.period_ps), str(args.first_edge_ps),
                                stretch_text, str(work / "nets.tsv.part"), str(work / "cycles.tsv.part")],
                               stderr=subprocess.PIPE, text=True)
    print(f"glitch: {run}", flush=True)
    log_path = work / "simulation.log"
    passed = False
    figures = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(run, shell=True, cwd=Path.cwd(), stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(("glitch:", "BENCH", "FIGURE")) or "rror" in line or \
                    (annotation_line and line.startswith(annotation_line)):
                print(line.rstrip(), flush=True)
            if args.annotation_only and line.startswith(annotation_line):
                os.killpg(process.pid, signal.SIGKILL)
                counter.kill()
                break
            if line.strip() == "BENCH PASS":
                passed = True
            if line.startswith("FIGURE "):
                figures.append(line.strip())
        status = process.wait()
    # A run that never opened its dump leaves the counter waiting
    try:
        counter_errors = counter.communicate(timeout=120)[1]
    except subprocess.TimeoutExpired:
        counter.kill()
        counter_errors = counter.communicate()[1] + "net toggles: stopped, the dump was never written in full\n"
        counter.returncode = 1
    dump.unlink(missing_ok=True)
    for line in counter_errors.splitlines():
        print(line, flush=True)

    problems = []
    if args.annotation_only:
        problems.append("stopped after the annotation, so the bench gave no verdict")
    elif status != 0 or not passed:
        problems.append(f"the bench ended with exit {status} and {'a' if passed else 'no'} pass line")
    if counter.returncode != 0:
        problems.append("the toggle counter failed")
    if args.sdf:
        check = summary.format(log=shlex.quote(str(log_path)), report=shlex.quote(str(report)), macros=macros,
                               port_wires=port_wires,
                               stretches=",".join(f"{start / 1000:.3f}-{end / 1000:.3f}" for start, end in stretches),
                               allowed=shlex.quote(SYNCHRONIZER_STAGES))
        result = subprocess.run(check, shell=True, capture_output=True, text=True)
        for line in (result.stdout + result.stderr).splitlines():
            print(f"glitch: {line}", flush=True)
        if result.returncode != 0:
            problems.append("annotation or timing checks")
    seconds = time.monotonic() - start_time
    if problems:
        print(f"glitch: {kind} run FAIL ({'; '.join(problems)}), {seconds:.0f} s, log {log_path}")
        return 1
    (work / "nets.tsv.part").rename(work / "nets.tsv")
    (work / "cycles.tsv.part").rename(work / "cycles.tsv")
    (work / "figures.txt").write_text("\n".join(figures) + "\n")
    print(f"glitch: {kind} run PASS, {len(stretches)} stretches, {seconds:.0f} s, log {log_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
