"""RTL assertions fire on bad values after reset"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))
import run_bench_assertions as bench  # noqa: E402

DUT = "organza_icr_tb.dut"
CLOCK = "organza_icr_tb.core_clk"
RUN = ["+case=reset_sample"]

# Force after both resets are released and before the first frame is complete,
# while the lanes, the decoder and the output are idle
FORCE_AT_NS = 1000
HOLD_CYCLES = 16

# Each assertion: name, RTL file, text that finds it, and the forced values.
# The gate-closed assertions are left to make gate-cut-test.
ASSERTIONS = [
    ("app_read_port", "app_store.sv", "$onehot0({decoder_read, word_read",
     {"u_app.decoder_read": "1'b1", "u_app.word_read": "1'b1"}),
    ("app_write_port", "app_store.sv", "$onehot0({decoder_write, lane_write_select",
     {"u_app.decoder_write": "1'b1", "u_app.lane_write_select": "'1"}),
    ("app_same_word", "app_store.sv", "!(read_enable[i] && write_enable[i]",
     {"u_app.read_enable": "'1", "u_app.write_enable": "'1", "u_app.read_address": "'0",
      "u_app.write_address": "'0"}),
    ("app_held_write", "app_store.sv", "!(held_valid[lane] && !write_issue[lane]",
     {"u_app.held_valid": "'1", "u_app.write_issue": "'0", "u_app.request_valid": "'1"}),
    ("app_writes_landed", "app_store.sv", "!((|lane_write) && (decoder_read",
     {"u_app.lane_write": "'1", "u_app.decoder_read": "1'b1"}),
    ("window_one_access", "detector_lane.sv", "window_one_access: assert",
     {"u_lane0.window_accesses": "3'd2"}),
    ("drained_at_finish", "detector_lane.sv", "drained_at_finish: assert",
     {"u_lane0.finish": "1'b1", "u_lane0.out_valid": "1'b1"}),
    ("branch_on_time", "detector_lane.sv", "branch_on_time: assert",
     {"u_lane0.running": "1'b1", "u_lane0.branch_valid": "1'b0", "u_lane0.branch_expected": "1'b1"}),
    ("samples_on_time", "detector_lane.sv", "samples_on_time: assert",
     {"u_lane0.sample_valid": "1'b1"}),
    ("posterior_on_time", "detector_lane.sv", "posterior_on_time: assert",
     {"u_lane0.app_read_valid": "1'b1"}),
    ("port_alternates", "extrinsic_port.sv", "port_alternates: assert",
     {"u_lane0.port.x_ready": "1'b1", "u_lane0.port.x_granted": "1'b1"}),
    ("moves_after_prefill", "extrinsic_port.sv", "moves_after_prefill: assert",
     {"u_lane0.port.move": "1'b1", "u_lane0.port.prefill_pending": "1'b1"}),
    ("pending_overflow", "extrinsic_port.sv", "pending_overflow: assert",
     {"u_lane0.port.push": "1'b1", "u_lane0.port.pending_valid": "1'b1", "u_lane0.port.issue_write": "1'b0"}),
    ("reads_overflow", "extrinsic_port.sv", "reads_overflow: assert",
     {"u_lane0.port.read_due": "1'b1", "u_lane0.port.issue_read": "1'b0", "u_lane0.port.reads_owed": "2'd3"}),
    ("frame_two_lanes", "frame_store.sv", "assert (!(lane_hit[0][macro_index] && lane_hit[1]",
     {"u_frame_store.lane_hit": "{6'd1, 6'd1}"}),
    ("frame_fill_and_lane", "frame_store.sv", "assert (!(fill_hit && (lane_hit[0]",
     {"u_frame_store.gen_macro[0].fill_hit": "1'b1", "u_frame_store.lane_hit": "{6'd0, 6'd1}"}),
    ("square_idle_at_write", "gain_estimator.sv", "square_idle_at_write : assert",
     {"u_gain.state": f"type({DUT}.u_gain.state)'(3'd4)", "u_gain.square_busy": "1'b1"}),
    ("decoder_start_running", "ldpc_decoder.sv", "!(start && running)",
     {"u_decoder.start": "1'b1", "u_decoder.running": "1'b1"}),
    ("decoder_done_drained", "ldpc_decoder.sv", "done |-> (pending == '0)",
     {"u_decoder.done": "1'b1", "u_decoder.pending": "'1"}),
    ("decoder_write_back", "ldpc_decoder.sv", "decoder_write |-> $past(decoder_read, WRITE_DELAY)",
     {"u_decoder.decoder_write": "1'b1"}),
    ("decoder_same_word", "ldpc_decoder.sv", "!(decoder_write && decoder_read && (decoder_read_address",
     {"u_decoder.decoder_write": "1'b1", "u_decoder.decoder_read": "1'b1",
      "u_decoder.decoder_read_address": "'0", "u_decoder.decoder_write_address": "'0"}),
    ("decoder_stale_read", "ldpc_decoder.sv", "decoder_write |-> !($past(decoder_read, k)",
     {"u_decoder.decoder_write": "1'b1", "u_decoder.decoder_read": "1'b1",
      "u_decoder.decoder_read_address": "'0", "u_decoder.decoder_write_address": "'0"}),
    ("decoder_row_result_hold", "ldpc_decoder.sv", "{g_row[k].row.result_first_next, g_row[k].row.result_second_next",
     {"u_decoder.g_row[0].row.load": "1'b1", "u_decoder.g_row[0].row.last": "1'b1",
      "u_decoder.g_row[0].row.min_first_new": "5'd7"}),
    ("output_start_busy", "output_unit.sv", "assert (!(start && busy))",
     {"u_output.start": "1'b1", "u_output.busy": "1'b1"}),
    ("a_posteriori_turns", "pass_sequencer.sv", "a_posteriori_turns : assert",
     {"u_sequencer.decoder_start": "1'b1", "u_sequencer.payload_pending": "1'b1"}),
]


def assertion_lines(path, text):
    """First and last line of the assert statement that holds the text"""
    lines = Path(path).read_text().splitlines()
    found = [number for number, line in enumerate(lines) if text in line]
    if len(found) != 1:
        raise SystemExit(f"'{text}' found {len(found)} times in {path}, expected once")
    start = next((number for number in range(found[0], max(found[0] - 3, -1), -1)
                  if re.search(r"\bassert\b", lines[number])), None)
    if start is None:
        raise SystemExit(f"no assert at or above '{text}' in {path}")

    # The simulator names the line of the else branch when the statement has one
    end = start
    while not lines[end].rstrip().endswith(";") and end + 1 < len(lines):
        end += 1
    if end + 1 < len(lines) and lines[end + 1].lstrip().startswith("else"):
        end += 1
        while not lines[end].rstrip().endswith(";") and end + 1 < len(lines):
            end += 1
    return start + 1, end + 1


def force_module(path):
    """Write the module that forces one assertion's signals, chosen by +fire=NAME"""
    cases = []
    for name, _, _, forces in ASSERTIONS:
        body = "".join(f"          force {DUT}.{signal} = {value};\n" for signal, value in forces.items())
        release = "".join(f"          release {DUT}.{signal};\n" for signal in forces)
        cases.append(f'        "{name}": begin\n{body}          repeat ({HOLD_CYCLES}) @(negedge {CLOCK});\n'
                     f"{release}        end\n")
    path.write_text(f"""// Assertion force module, written by tests/assertions/fire_test.py

`timescale 1ns/1ps

module assertion_force;
  string name;

  initial begin
    if ($value$plusargs("fire=%s", name)) begin
      #({FORCE_AT_NS});
      @(negedge {CLOCK});
      $display("fire %s from %0.1f ns", name, $realtime);
      case (name)
{"".join(cases)}        "none": repeat ({HOLD_CYCLES}) @(negedge {CLOCK});
        default: $display("FIRE TEST: unknown assertion %s", name);
      endcase
      repeat (4) @(negedge {CLOCK});
      $display("fire %s done at %0.1f ns", name, $realtime);
      $finish;
    end
  end
endmodule

bind organza_icr_tb assertion_force assertion_force ();
""")


def reported(lines, file_name, first, last):
    pattern = re.compile(rf"\b{re.escape(file_name)}:(\d+): Assertion failed")
    return any(first <= int(match.group(1)) <= last for line in lines for match in [pattern.search(line)] if match)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(ROOT / "build" / "assertion_fire"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="build COPY in place of an RTL file")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    build_dir = Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    replacements = dict(item.split("=", 1) for item in args.replace)

    # Find each assertion's line in the files that are built
    targets = []
    for name, file_name, text, _ in ASSERTIONS:
        source = replacements.get(f"rtl/{file_name}", ROOT / "rtl" / file_name)
        targets.append((name, file_name, *assertion_lines(source, text)))

    force_path = build_dir / "assertion_force.sv"
    force_module(force_path)
    program = bench.build(design, build_dir, args.jobs, replacements=replacements, extra=[force_path])
    for original, copy in replacements.items():
        print(f"built with {copy} in place of {original}", flush=True)

    words = RUN + [f"+period_ns={design['clocks'][0]['period_ns']}", "+verilator+error+limit+1000"]
    failed = 0

    # Nothing forced: no assertion may fire
    _, lines = run(program, words + ["+fire=none"])
    fired = [line for line in lines if "Assertion failed" in line]
    done = [line for line in lines if line.startswith("fire none done")]
    if fired or not done:
        failed += 1
        print(f"FAIL none: {fired[0] if fired else 'the run did not reach the end of the force window'}")
    else:
        print(f"pass none: no assertion fired, {done[0]}")

    # Each assertion must fire on its own bad values. The run may stop early
    # once the bench sees the damage.
    for name, file_name, first, last in targets:
        _, lines = run(program, words + [f"+fire={name}"])
        forced = any(line.startswith(f"fire {name} from") for line in lines)
        line_number = f"{first}" if first == last else f"{first}-{last}"
        if forced and reported(lines, file_name, first, last):
            print(f"pass {name}: {file_name}:{line_number} fired", flush=True)
            continue
        failed += 1
        fired = sorted({match.group(0) for line in lines if "Assertion failed" in line
                        for match in [re.search(r"\S+\.sv:\d+", line)] if match})
        why = "the run stopped before the force" if not forced else \
            f"{file_name}:{line_number} did not fire (fired: {', '.join(fired) or 'none'})"
        print(f"FAIL {name}: {why}", flush=True)

    print(f"{len(targets) + 1 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def run(program, words):
    result = subprocess.run([str(program)] + words, cwd=ROOT, capture_output=True, text=True, timeout=120)
    return result.returncode, (result.stdout + result.stderr).splitlines()


if __name__ == "__main__":
    main()
