"""Cases of the own checks' bad-input tests"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


class Cases:
    """Runs one check script per case and counts the outcomes that came as expected"""

    def __init__(self, script, title):
        self.script = Path(script)
        self.title = title
        self.results = []

    def run(self, name, arguments, expect_pass, says=""):
        command = [sys.executable, str(self.script), *map(str, arguments)]
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = result.stdout.splitlines()
        verdict = next((line for line in reversed(lines) if line.startswith("own ")), "(no verdict line)")
        if expect_pass:
            good = result.returncode == 0 and ": PASS" in verdict
        else:
            good = result.returncode != 0 and ": FAIL" in verdict and says in verdict
        wanted = "a pass" if expect_pass else f"a failure that says '{says}'"
        print(f"test {name}: {'ok' if good else 'WRONG'}, expected {wanted}, got: {verdict}", flush=True)
        if not good:
            for line in lines[-10:]:
                print(f"  {line}")
        self.results.append(good)
        return good

    def verdict(self):
        wrong = self.results.count(False)
        print(f"{self.title}: {len(self.results) - wrong} of {len(self.results)} as expected")
        print(f"{self.title}: PASS" if not wrong else f"{self.title}: FAIL")
        return 1 if wrong else 0


def rewrite_rows(source, target, change):
    """Copy a tab-separated file, replacing each line's fields by the rows that change returns"""
    rows = [row for line in Path(source).read_text().splitlines() for row in change(line.split("\t"))]
    Path(target).write_text("\n".join("\t".join(row) for row in rows) + "\n")
    return target
