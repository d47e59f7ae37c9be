#!/usr/bin/env python3
"""Used spare check on good and broken bindings"""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE / "used_spares.py"

LAYOUT = """VERSION 5.8 ;
DESIGN organza_icr ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 6 ;
- spare_3_nand2_0 sg13g2_nand2_1 + PLACED ( 124800 192780 ) N ;
- spare_3_inv_1 sg13g2_inv_1 + PLACED ( 126720 192780 ) N ;
- spare_3_tiehi_0 sg13g2_tiehi + PLACED ( 128640 192780 ) N ;
- spare_3_tielo_0 sg13g2_tielo + PLACED ( 130560 192780 ) N ;
- spare_7_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 924000 419580 ) FS ;
- u_output.status_reg sg13g2_dfrbpq_1 + PLACED ( 500000 300000 ) N ;
END COMPONENTS
END DESIGN
"""

# The used nand2 keeps one input on its cluster's high tie, and the unused
# inverter stays on the low tie
NETLIST = """module organza_icr (status);
 output status;
 wire spare_3_high;
 wire spare_3_low;
 sg13g2_nand2_1 spare_3_nand2_0 (.Y(status),
    .A(spare_3_high),
    .B(eco_done));
 sg13g2_inv_1 spare_3_inv_1 (.A(spare_3_low));
 sg13g2_tiehi spare_3_tiehi_0 (.L_HI(spare_3_high));
 sg13g2_tielo spare_3_tielo_0 (.L_LO(spare_3_low));
 sg13g2_sdfrbpq_1 spare_7_sdfrbpq_0 (.Q(eco_done),
    .D(status));
endmodule
"""

HEADER = "cell,kind,spare,used_as,cluster,x_um,y_um"
GOOD = ["u_output.first_satisfied[0],sdfrbpq,spare_7_sdfrbpq_0,sdfrbpq,7,924.0,419.58",
        "_040_,inv,spare_3_nand2_0,nand2,3,124.8,192.78"]

# Name, header, binding rows, words that the failure must print
BROKEN = [
    ("not_spare", HEADER, [GOOD[0], "_041_,nor2,u_output.status_reg,dfrbpq,3,500.0,300.0"], "is not a spare cell name"),
    ("unknown_spare", HEADER, [GOOD[0], "_041_,inv,spare_9_inv_0,inv,9,1.0,1.0"], "is not a spare cell of the layout"),
    ("wrong_cell", HEADER, [GOOD[0], "_041_,nor2,spare_3_inv_1,nor2,3,126.72,192.78"], "is a sg13g2_inv_1, not a nor2"),
    ("moved", HEADER, [GOOD[0], "_041_,inv,spare_3_inv_1,inv,3,126.72,196.56"], "is placed at"),
    ("wrong_cluster", HEADER, [GOOD[0], "_041_,inv,spare_3_inv_1,inv,4,126.72,192.78"], "lies in cluster 3, not 4"),
    ("bound_twice", HEADER, GOOD + [GOOD[0]], "is bound again"),
    ("empty", HEADER, [], "binds no spare cell"),
    ("short_row", HEADER, [GOOD[0], "_041_,inv,spare_3_inv_1,inv,3,126.72"], "6 fields, not 7"),
    ("unparsed_place", HEADER, [GOOD[0], "_041_,inv,spare_3_inv_1,inv,3,left,192.78"], "cannot read the place"),
    ("no_place", "cell,kind,spare,used_as,cluster,y_um", ["_041_,inv,spare_3_inv_1,inv,3,192.78"],
     "no column x_um or x"),
]


def run_check(work, case, header, rows, layout=LAYOUT):
    folder = work / case
    folder.mkdir(parents=True)
    (folder / "final.def").write_text(layout)
    (folder / "final.v").write_text(NETLIST)
    (folder / "binding.csv").write_text("\n".join([header, *rows]) + "\n")
    result = subprocess.run([sys.executable, str(CHECK), "--binding", str(folder / "binding.csv"),
                             "--def", str(folder / "final.def"), "--netlist", str(folder / "final.v"),
                             "--list", str(folder / "used.list"), "--table", str(folder / "used_spares.txt")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout, folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    wrong = []

    # Check the good binding passes and lists both spares
    status, output, folder = run_check(work, "good", HEADER, GOOD)
    listed = [line for line in (folder / "used.list").read_text().splitlines()
              if not line.startswith("#")] if status == 0 else []
    good = status == 0 and listed == ["spare_7_sdfrbpq_0", "spare_3_nand2_0", "spare_3_tiehi_0"] \
        and (folder / "used_spares.txt").is_file()
    print(f"used spares test: good, {output.strip().splitlines()[-1] if output.strip() else 'no output'}: "
          f"{'as expected' if good else 'WRONG'}", flush=True)
    if not good:
        wrong.append("good")

    # Check each broken binding fails and says why
    lost_tie = LAYOUT.replace("- spare_3_tiehi_0 sg13g2_tiehi + PLACED ( 128640 192780 ) N ;\n", "")
    cases = [(case, header, rows, says, LAYOUT) for case, header, rows, says in BROKEN]
    cases.append(("tie_not_in_layout", HEADER, GOOD, "are not in", lost_tie))
    for case, header, rows, says, layout in cases:
        status, output, _ = run_check(work, case, header, rows, layout)
        caught = status == 1 and says in output and "used spares: FAILED" in output
        print(f"used spares test: {case}, {'caught' if caught else 'WRONG'} "
              f"(exit {status}, expected '{says}')", flush=True)
        if not caught:
            wrong.append(case)

    if wrong:
        print(f"used spares test: FAIL, {' '.join(wrong)} not as expected")
        return 1
    print(f"used spares test: PASS, the good binding and all {len(cases)} broken inputs as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
