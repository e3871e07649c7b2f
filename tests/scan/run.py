#!/usr/bin/env python3
# Scan shift simulation
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import threading
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
SIM_TIMEOUT = 3600
DEFAULT_DATABASES = [ROOT / "build/ccs_pipe/6_final.odb", ROOT / "build/ccs_top/6_final.odb"]

sys.stdout.reconfigure(line_buffering=True)


class ScanFailure(Exception):
    pass


def fail(message):
    print(f"scan: {message}")
    raise ScanFailure(message)


def run(command, log, cwd=None):
    print(f"scan: running {' '.join(str(part) for part in command[:3])} ... (log {log})", flush=True)
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode


def cell_models():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, no ASAP7 cell models")
    models = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    model_files = [models / name for name in (
        "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
        "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
        "asap7sc7p5t_OA_RVT_TT_201020.v", "empty.v")]
    for path in model_files:
        if not path.is_file():
            fail(f"missing cell model {path}")
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    return model_files


def check(database, out_dir, record_path, use_record, threads, level):
    """Trace and shift every chain of one database or small netlist. Returns the level and chain count."""
    model_files = cell_models()
    if not database.is_file():
        fail(f"cannot read {database}")
    out_dir.mkdir(parents=True, exist_ok=True)

    # Export the netlist and trace the chains
    environment = dict(os.environ, SCAN_DB=str(database), SCAN_OUT=str(out_dir))
    print(f"scan: database {database}")
    code = subprocess.run(["openroad", "-python", "-exit", "-no_splash", "-threads", str(threads),
                           str(HERE / "export_chains.py")], env=environment,
                          stdout=open(out_dir / "export.log", "w"), stderr=subprocess.STDOUT).returncode
    if code != 0 or not (out_dir / "chains.json").is_file():
        fail(f"chain export failed (exit {code}, log {out_dir / 'export.log'})")
    trace = json.load(open(out_dir / "chains.json"))
    level[0] = trace["block"]
    for line in open(out_dir / "export.log"):
        if line.startswith(("export: chain", "export: first stage")):
            print(f"scan: {line.strip()[len('export: '):]}")
    print(f"scan: {len(trace['first_stages'])} first stages of crossings (the first five above), "
          f"none may end a chain")
    problems = list(trace["errors"])
    problems += [f"chain {chain['chain']}: {chain['error']}" for chain in trace["chains"] if chain["error"]]

    # Compare with the stitcher's record, order and clock
    if use_record:
        record_path = record_path or database.parent / "scan_chains.json"
        if not record_path.is_file():
            fail(f"no chain record {record_path} (give --record or --no-record)")
        record = {chain["chain"]: chain for chain in json.load(open(record_path))["chains"]}
        traced = {chain["chain"]: chain for chain in trace["chains"] if not chain["block"]}
        for index in sorted(set(record) | set(traced)):
            if index not in traced or index not in record:
                problems.append(f"chain {index} is in only one of the record and the database")
                continue
            if record[index]["flops"] != traced[index]["flops"]:
                wanted, found = record[index]["flops"], traced[index]["flops"]
                position = next((at for at, pair in enumerate(zip(wanted, found)) if pair[0] != pair[1]),
                                min(len(wanted), len(found)))
                problems.append(f"chain {index} differs from the record at flop {position} "
                                f"(record {len(wanted)} flops, database {len(found)})")
            if record[index].get("clock") and record[index]["clock"] != traced[index]["clock"]:
                problems.append(f"chain {index} is on {traced[index]['clock'] or 'more than one clock'}, "
                                f"the record says {record[index]['clock']}")
        print(f"scan: compared {len(traced)} chains with {record_path}")
    else:
        print("scan: no record compared, chains taken from the database alone")

    for problem in problems:
        print(f"scan: {problem}")

    # Map the netlist onto the RVT models and the scan flop wrappers. Fillers, taps and decaps map to
    # the empty modules of the kit's empty.v.
    netlist = (out_dir / "netlist.v").read_text()
    netlist = re.sub(r"\bSDFH(x\d)_ASAP7_75t_(?:L|R|SL)\b", r"scan_sim_SDFH\1", netlist)
    netlist = re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", netlist)
    (out_dir / "netlist_sim.v").write_text(netlist)
    physical = re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_R)\s", netlist, re.MULTILINE)
    print(f"scan: {len(physical)} fillers, taps and decaps in the netlist")

    # Shift only the chains with flops at this level
    shifted = [chain for chain in trace["chains"] if not chain["block"] and not chain["error"]]
    for chain in trace["chains"]:
        if chain["block"]:
            print(f"scan: chain {chain['chain']} enters {chain['block']}, not shifted at this level")
    if not shifted:
        fail("no chain to shift")
    with open(out_dir / "chains.hex", "w") as file:
        for chain in shifted:
            invert = (chain["length"] + chain["inverters"]) % 2
            file.write(f"{chain['chain']:x}\n{chain['length']:x}\n{invert:x}\n")
    width = max(int(chain["chain"]) for chain in trace["chains"]) + 1

    # Build the simulation
    sources = [str(HERE / "scan_tb.sv"), str(HERE / "scan_cells.v"), str(out_dir / "netlist_sim.v")]
    sources += [str(path) for path in sorted((ROOT / "rtl/macros").glob("*.sv"))]
    sources += [str(path) for path in model_files]
    stub = HERE / "block_stubs.v"
    if re.search(r"^\s*ccs_pipe\s", netlist, re.MULTILINE):
        sources.append(str(stub))
    defines = [f"-DDUT={level[0]}", f"-DSCAN_WIDTH={width}"]
    if re.search(r"^\s*input\s+axi_clk;", netlist, re.MULTILINE):
        defines.append("-DHAS_AXI_CLK")
    compile_log = out_dir / "compile.log"
    if run(["iverilog", "-g2012", "-o", str(out_dir / "scan.vvp"), "-s", "scan_tb", *defines, *sources],
           compile_log) != 0:
        fail(f"iverilog failed, see {compile_log}")

    # Shift the pattern
    sim_log = out_dir / "sim.log"
    print(f"scan: running vvp (log {sim_log})", flush=True)
    results = {}
    done = False
    with open(sim_log, "w") as log, subprocess.Popen(
            ["vvp", "-n", "scan.vvp", f"+chains={len(shifted)}"], cwd=out_dir, text=True,
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT) as process:
        timer = threading.Timer(SIM_TIMEOUT, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            match = re.match(r"scan_tb: chain (\d+) length (\d+) (PASS|FAIL) mismatches (\d+) "
                             r"first at cycle (-?\d+)", line)
            if match:
                results[int(match.group(1))] = match.groups()[1:]
            elif line.startswith("scan_tb: done"):
                done = True
            elif line.startswith("scan_tb:"):
                print(f"scan: {line.strip()[len('scan_tb: '):]}", flush=True)
        code = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        fail(f"simulation stopped after {SIM_TIMEOUT} s")
    if code != 0 or not done:
        fail(f"simulation did not finish (exit {code}, log {sim_log})")

    # Report each chain
    passed = 0
    for chain in trace["chains"]:
        index = chain["chain"]
        if chain["block"]:
            continue
        if index not in results:
            print(f"scan: chain {index} length {chain['length']} FAIL ({chain['error'] or 'not simulated'})")
            continue
        length, verdict, mismatches, first = results[index]
        note = f", {mismatches} mismatches from cycle {first}" if verdict == "FAIL" else ""
        print(f"scan: chain {index} length {length} {verdict}{note}")
        passed += verdict == "PASS"

    own = [chain for chain in trace["chains"] if not chain["block"]]
    if problems or passed != len(own):
        fail(f"{passed} of {len(own)} chains passed, {len(problems)} structural errors")
    return len(own)


parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of stitched databases.")
parser.add_argument("databases", nargs="*", type=Path, default=DEFAULT_DATABASES,
                    help="routed or placed OpenROAD databases with stitched chains, or a small netlist (.v) "
                    "for a test case (default: both levels' 6_final.odb)")
parser.add_argument("--out", type=Path, help="work directory for a single database "
                    "(default build/scan/<run>_<stage>, a temporary one for a netlist)")
parser.add_argument("--record", type=Path, help="stitcher's chain record of a single database "
                    "(default scan_chains.json beside the database)")
parser.add_argument("--no-record", action="store_true", help="take the chains from the database alone")
parser.add_argument("--threads", type=int, default=2, help="OpenROAD threads for the export")
args = parser.parse_args()
if len(args.databases) > 1 and (args.out or args.record):
    parser.error("--out and --record take a single database")

failures = 0
for database in args.databases:
    database = database.resolve()
    level = ["unknown"]
    scratch = None
    if args.out:
        out_dir = args.out.resolve()
    elif database.suffix == ".v":
        scratch = tempfile.TemporaryDirectory(prefix="scan_")
        out_dir = Path(scratch.name)
    else:
        out_dir = ROOT / "build/scan" / f"{database.parent.name}_{database.stem}"
    try:
        chains = check(database, out_dir, args.record and args.record.resolve(), not args.no_record,
                       args.threads, level)
        print(f"SCAN PASS {level[0]} {chains}")
    except ScanFailure as failure:
        failures += 1
        print(f"SCAN FAIL {level[0]} {failure}")
    if scratch:
        scratch.cleanup()

if len(args.databases) > 1:
    verdict = f"SCAN FAIL {failures} of" if failures else "SCAN PASS all"
    print(f"{verdict} {len(args.databases)} databases")
sys.exit(1 if failures else 0)
