#!/usr/bin/env python3
# Four-state reset simulation
import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def fail(reason):
    print(f"FOURSTATE FAIL {reason}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder, with macros/ inside")
parser.add_argument("--out", default=str(ROOT / "build/checks/fourstate"))
args = parser.parse_args()

rtl = pathlib.Path(args.rtl).resolve()
out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)

# Collect the RTL
print(f"fourstate: RTL from {rtl}")
sources = sorted(rtl.glob("*.sv")) + sorted((rtl / "macros").glob("*.sv"))
if not any(path.name == "ccs_top.sv" for path in sources):
    fail(f"no ccs_top.sv in {rtl}")

# Build
bench = ROOT / "tests/fourstate/fourstate_tb.sv"
image = out / "fourstate.vvp"
command = ["iverilog", "-g2012", "-o", str(image), "-s", "fourstate_tb", str(bench)]
command += [str(path) for path in sources]
print("fourstate: building with iverilog -g2012")
try:
    build = subprocess.run(command, capture_output=True, text=True, timeout=600)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"iverilog did not run: {error}")
(out / "build.log").write_text(build.stdout + build.stderr)
messages = [line for line in (build.stdout + build.stderr).splitlines()
            if "constant selects in always_* processes" not in line]
for line in messages[:20]:
    print(f"  {line}")
if build.returncode != 0:
    fail(f"iverilog exit {build.returncode}, see {out}/build.log")

# Run
print("fourstate: running")
try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600, cwd=out)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"vvp did not finish: {error}")
(out / "run.log").write_text(run.stdout + run.stderr)
lines = run.stdout.splitlines()
for line in lines:
    print(f"  {line}")

verdict = [line for line in lines if line.startswith("FOURSTATE ")]
if run.returncode != 0 or not verdict:
    fail(f"vvp exit {run.returncode} with no verdict, see {out}/run.log")
if verdict[-1] != "FOURSTATE PASS":
    fail(verdict[-1].removeprefix("FOURSTATE FAIL").strip())
print("FOURSTATE PASS")
