#!/usr/bin/env python3
# Own checks against known bad inputs

import subprocess
import sys

# Each project check must fail on its bad input, with the words it prints for that failure
CASES = [
    ("docs", ["python3", "flow/check_docs.py", "tests/cases/docs/unclosed_emphasis.rst"], "docs: FAIL"),
    ("slvt share", ["python3", "checks/slvt.py", "tests/cases/checks/slvt_heavy.v"], "CHECK FAIL slvt"),
    ("slvt unknown cell", ["python3", "checks/slvt.py", "tests/cases/checks/slvt_unknown_cell.v"], "CHECK FAIL slvt"),
]

failed = 0
for name, command, expected in CASES:
    print(f"faults: {name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0 and expected in output:
        print(f"faults: {name}: failed as expected")
    else:
        failed += 1
        print(f"faults: {name}: NOT caught (exit {result.returncode})")
        print(output[-2000:])

print("faults: FAIL" if failed else "faults: PASS")
sys.exit(1 if failed else 0)
