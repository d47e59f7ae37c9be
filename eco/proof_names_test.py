#!/usr/bin/env python3
"""Naming of the bound spare flip-flops for the final proof, on a small good case and on broken ones"""

import argparse
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "proof_names.py"
HEADER = "cell,kind,spare,used_as,cluster,x_um,y_um\n"
BINDING = HEADER + ("u_seq.first[0],sdfrbpq,spare_4_sdfrbpq_0,sdfrbpq,4,10.0,20.0\n"
                    "_07_,nand2,spare_4_nand2_0,nand2,4,12.0,20.0\n")
NETLIST = """module top (clk, rst_n, a, y);
 input clk;
 input rst_n;
 input a;
 output y;
 wire spare_4_sdfrbpq_0_q;
 wire eco_next;
 sg13g2_nand2_1 spare_4_nand2_0 (.A(a), .B(spare_4_sdfrbpq_0_q), .Y(eco_next));
 sg13g2_sdfrbpq_1 spare_4_sdfrbpq_0 (.Q(spare_4_sdfrbpq_0_q),
    .CLK(clk),
    .RESET_B(rst_n),
    .SCD(a),
    .D(eco_next),
    .SCE(1'b0));
 sg13g2_buf_1 out_buf (.A(spare_4_sdfrbpq_0_q), .X(y));
endmodule
"""
HINTS = """module top (clk, rst_n, a, y);
  sg13g2_dfrbpq_1 \\u_seq.first[0]$_DFFE_PP0P_  (
    .Q(\\u_seq.first[0] ),
    .CLK(clk),
    .D(_07_),
    .RESET_B(rst_n)
  );
endmodule
"""
USED = "# used spares\nspare_4_sdfrbpq_0\nspare_4_nand2_0\n"

# name, binding, netlist, hints, used list, expected exit
CASES = [
    ("good", BINDING, NETLIST, HINTS, USED, 0),
    ("no_register", BINDING, NETLIST, HINTS.replace("first[0]", "last[0]"), USED, 1),
    ("not_used", BINDING, NETLIST, HINTS, "spare_4_nand2_0\n", 1),
    ("name_taken", BINDING, NETLIST.replace("out_buf", "\\u_seq.first[0] "), HINTS, USED, 1),
    ("no_spare", BINDING, NETLIST.replace("spare_4_sdfrbpq_0 (", "spare_5_sdfrbpq_0 ("), HINTS, USED, 1),
    ("no_flop", HEADER + BINDING.splitlines()[2] + "\n", NETLIST, HINTS, USED, 1),
]


def good_copy(work):
    """Faults of the good case's output"""
    faults = []
    text = (work / "good_named.v").read_text()
    for wanted in ("sg13g2_sdfrbpq_1 \\u_seq.first[0]$_DFFE_PP0P_  (.Q(\\u_seq.first[0] ),",
                   ".B(\\u_seq.first[0] )", ".A(\\u_seq.first[0] ), .X(y)"):
        if wanted not in text:
            faults.append(f"the copy lacks '{wanted}'")
    if "spare_4_sdfrbpq_0" in text:
        faults.append("the copy still names spare_4_sdfrbpq_0")
    used = (work / "good_used.list").read_text().split()
    if "spare_4_sdfrbpq_0" in used or "spare_4_nand2_0" not in used:
        faults.append(f"the used list is wrong: {used}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    failed = 0
    for name, binding, netlist, hints, used, expected in CASES:
        paths = {}
        for kind, text in (("binding.csv", binding), ("net.v", netlist), ("hints.v", hints), ("used.list", used)):
            paths[kind] = work / f"{name}_{kind}"
            paths[kind].write_text(text)
        result = subprocess.run([sys.executable, str(SCRIPT), "--binding", str(paths["binding.csv"]),
                                 "--netlist", str(paths["net.v"]), "--hints", str(paths["hints.v"]),
                                 "--used", str(paths["used.list"]), "--out-netlist", str(work / f"{name}_named.v"),
                                 "--out-used", str(work / f"{name}_used.list")], capture_output=True, text=True)
        faults = [] if result.returncode == expected else [f"exit {result.returncode}, not {expected}"]
        if name == "good" and result.returncode == 0:
            faults += good_copy(work)
        failed += bool(faults)
        said = (result.stdout + result.stderr).strip().splitlines()
        print(f"proof_names_test: {name}: {'; '.join(faults) if faults else 'as expected'}, exit {result.returncode}: "
              f"{said[-1] if said else ''}")
    print(f"proof_names_test: {'PASS' if not failed else 'FAIL'}, {len(CASES) - failed} of {len(CASES)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
