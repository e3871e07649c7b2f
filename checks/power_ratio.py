#!/usr/bin/env python3
# Idle against full-load standard-cell power
import argparse
import gzip
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
LIB_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
LIB_GROUPS = ["AO_{vt}VT_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
              "OA_{vt}VT_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
              "SEQ_{vt}VT_{corner}_nldm_220123.lib"]
MACROS = ["fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128"]
RUNS = {"workload": ("test=workload", "window_start_ns", "window_end_ns"),
        "idle": ("test=idle", "idle_start_ns", "idle_end_ns")}


def finish(passed, figure, reason=""):
    print(f"CHECK {'PASS' if passed else 'FAIL'} power_ratio {figure} {reason}".rstrip())
    sys.exit(0 if passed else 1)


def run(command, log, timeout, cwd=ROOT):
    started = time.time()
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        finish(False, "-", f"{command[0]} did not finish: {error}")
    log.write_text(result.stdout + result.stderr)
    print(f"power: {command[0]} took {time.time() - started:.0f} s, log {log}")
    return result


def liberty_files(corner):
    files = []
    for vt in ["L", "R", "SL"]:
        for group in LIB_GROUPS:
            files.append(LIB_DIR / ("asap7sc7p5t_" + group.format(vt=vt, corner=corner)))
    files += [LIB_DIR / f"{macro}.lib" for macro in MACROS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        finish(False, "-", f"missing Liberty {missing[0]}")
    return files


def read_text(path):
    return gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()


def expression(function):
    return function.replace("!", "~").replace("*", "&").replace("+", "|")


def cell_model(name, body):
    """A zero-delay Verilog model of one Liberty cell: functions, one flop or the ICG latch."""
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", body):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            index += 1
        text = body[match.end():index]
        direction = re.search(r"direction\s*:\s*(\w+)", text)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", text)
        pins[match.group(1)] = (direction.group(1) if direction else None,
                                function.group(1) if function else None)
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]

    flop = re.search(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
    if flop:
        clocked = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
        following = re.search(r"next_state\s*:\s*\"([^\"]*)\"", flop.group(3)).group(1)
        if not re.fullmatch(r"\w+", clocked):
            return None
        lines += [f"  reg {flop.group(1)};", f"  wire {flop.group(2)} = ~{flop.group(1)};",
                  f"  always @(posedge {clocked}) {flop.group(1)} <= {expression(following)};"]
    elif "clock_gating_integrated_cell" in body:
        if set(inputs) != {"CLK", "ENA", "SE"} or outputs != ["GCLK"]:
            return None
        lines += ["  reg IQ;", "  always_latch if (!CLK) IQ = ENA | SE;", "  assign GCLK = CLK & IQ;", "endmodule"]
        return "\n".join(lines)
    elif re.search(r"\b(latch|statetable)\b", body):
        return None
    for pin in outputs:
        function = pins[pin][1]
        if function is None:
            return None
        value = {"0": "1'b0", "1": "1'b1"}.get(function.strip(), expression(function))
        lines.append(f"  assign {pin} = {value};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(netlist, corner, target):
    text = netlist.read_text()
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))
    masters -= keywords | defined | set(MACROS)
    strange = sorted(name for name in masters if not re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", name))
    if strange:
        finish(False, "-", f"unknown cells in {netlist}: {' '.join(strange[:5])}")
    used = masters
    models = {}
    for path in liberty_files(corner):
        if path.stem.startswith("fake"):
            continue
        text = read_text(path)
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*(\w+)\s*\)", text)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if name in used and name not in models:
                model = cell_model(name, text[start:end])
                if model is None:
                    finish(False, "-", f"no model for {name}")
                models[name] = model
    missing = sorted(used - set(models))
    if missing:
        finish(False, "-", f"unknown cells in {netlist}: {' '.join(missing[:5])}")
    target.write_text("// Generated by checks/power_ratio.py from the kit's Liberty functions\n"
                      + "\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"power: {len(models)} cell models written to {target}")


def rename_nets(netlist, out):
    """Copy of the netlist with plain names for cells and inner nets, so that the dump and STA agree on them."""
    target = out / "netlist.v"
    script = out / "rename.ys"
    # Verilator leaves names with a leading underscore out of its dump, and read_vcd finds a cell's
    # activity by instance and pin name, so every cell becomes cellN and every inner net netN.
    script.write_text(f"read_verilog {netlist}\n"
                      "rename -hide w:* i:* o:* %u %d\n"
                      "rename -enumerate -pattern net% w:*\n"
                      "rename -hide c:*\n"
                      "rename -enumerate -pattern cell% c:*\n"
                      "splitnets\n"
                      f"write_verilog -noattr -noexpr -nohex -nodec {target}\n")
    result = run(["yosys", "-q", "-s", str(script)], out / "rename.log", 600)
    if result.returncode != 0 or not target.is_file():
        finish(False, "-", f"yosys could not rename the nets, see {out}/rename.log")
    cells = [len(re.findall(r"_ASAP7_75t_", path.read_text())) for path in (netlist, target)]
    if cells[0] != cells[1]:
        finish(False, "-", f"the renamed netlist has {cells[1]} cells, the original {cells[0]}")
    print(f"power: inner nets renamed in {target}")
    return target


def build_simulation(args, out):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [args.rtl / pathlib.Path(name).name for name in design["files"] if pathlib.Path(name).stem != "ccs_pipe"]
    macros = sorted((args.rtl / "macros").glob("*.sv"))
    missing = [str(path) for path in rtl + macros + [args.rtl / "ccs_top.sv"] if not path.is_file()]
    if missing or not macros:
        finish(False, "-", f"missing RTL {missing[0] if missing else args.rtl / 'macros'}")
    bench = [ROOT / name for name in design["bench"]["files"]]

    # Dump one pipe from the start of a window to its end, then stop
    wrapper = out / "power_dump.sv"
    wrapper.write_text(f"""// Generated by checks/power_ratio.py
`timescale 1ns/1ps
module power_dump;
  ccs_tb tb ();
  initial begin
    longint from_ns;
    longint to_ns;
    string path;
    if ($value$plusargs("dump_from_ns=%d", from_ns) && $value$plusargs("dump_to_ns=%d", to_ns)
        && $value$plusargs("dump_file=%s", path)) begin
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, tb.dut.{args.instance});
      #(to_ns - from_ns);
      $dumpflush;
      $display("power_dump: window %0d to %0d ns written", from_ns, to_ns);
      $finish;
    end
  end
endmodule
""")
    cells = out / "cells.v"
    write_cell_models(args.netlist, args.sim_corner, cells)
    args.renamed = rename_nets(args.netlist, out)
    model = out / "model"
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "power_dump", f"-I{ROOT / 'tb'}", "-j", str(args.threads),
               "--build-jobs", str(args.threads), "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O1", "--Mdir", str(model), "-o", "power_sim",
               str(cells), str(args.renamed), *map(str, macros), *map(str, rtl), *map(str, bench), str(wrapper)]
    print(f"power: building the bench with {args.netlist.name} in place of ccs_pipe under Verilator")
    result = run(command, out / "build.log", args.timeout)
    if result.returncode != 0:
        finish(False, "-", f"Verilator build failed, see {out}/build.log")
    return model / "power_sim"


def simulate(binary, name, out, args):
    plusargs, start_figure, end_figure = RUNS[name]
    period = ["+period_ns=0.943"]

    # Find the window and check that the bench passes on the netlist
    print(f"power: running +{plusargs} on the netlist to find its window")
    result = run([str(binary), f"+{plusargs}", *period], out / f"{name}_plain.log", args.timeout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        finish(False, "-", f"+{plusargs} does not pass on the netlist, see {out}/{name}_plain.log")
    figures = dict(re.findall(r"^FIGURE (\w+) (\d+)", result.stdout, re.M))
    if start_figure not in figures or end_figure not in figures:
        finish(False, "-", f"+{plusargs} printed no {start_figure} and {end_figure}")
    start, end = int(figures[start_figure]), int(figures[end_figure])
    print(f"power: {name} window {start} to {end} ns")

    # Dump the window
    vcd = out / f"{name}.vcd"
    result = run([str(binary), f"+{plusargs}", *period, f"+dump_from_ns={start}", f"+dump_to_ns={end}",
                  f"+dump_file={vcd}"], out / f"{name}_dump.log", args.timeout)
    if result.returncode != 0 or "power_dump: window" not in result.stdout or not vcd.is_file():
        finish(False, "-", f"no activity dump for {name}, see {out}/{name}_dump.log")
    return vcd, start, end


def power(name, vcd, out, args):
    script = out / f"{name}_power.tcl"
    reads = "\n".join(f"read_liberty {path}" for path in liberty_files(args.corner))
    script.write_text(f"""# Generated by checks/power_ratio.py
{reads}
read_verilog {out / "netlist.v"}
link_design ccs_pipe
read_sdc {ROOT / 'constraints/ccs_pipe_func.sdc'}
read_vcd -scope power_dump/tb/dut/{args.instance} {vcd}
set drivers 0
set from_dump 0
foreach pin [get_pins -hierarchical *] {{
  if {{[get_property $pin direction] eq "output"}} {{
    incr drivers
    if {{[lindex [get_property $pin activity] 2] eq "vcd"}} {{
      incr from_dump
    }}
  }}
}}
puts "driver pins $drivers from dump $from_dump"
report_power -digits 6
""")
    print(f"power: {name} power at {args.corner} from {vcd.name}")
    result = run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)],
                 out / f"{name}_power.log", args.timeout)
    if result.returncode != 0:
        finish(False, "-", f"sta failed on {name}, see {out}/{name}_power.log")
    report = result.stdout

    # Share of cell outputs whose activity comes from the dump
    annotation = re.search(r"^driver pins (\d+) from dump (\d+)", report, re.M)
    if not annotation or int(annotation.group(1)) == 0:
        finish(False, "-", f"no annotation count for {name}")
    pins = int(annotation.group(1))
    coverage = 100.0 * int(annotation.group(2)) / pins
    print(f"power: {name}: {coverage:.1f}% of {pins} cell outputs annotated from the dump")
    if coverage < args.min_annotated:
        finish(False, "-", f"{name} dump annotates {coverage:.1f}% of pins, below {args.min_annotated:.0f}%")

    # Groups of the power report
    groups = {}
    for group in ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
        if not match:
            finish(False, "-", f"no {group} row in the {name} power report")
        groups[group] = float(match.group(4))
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    print(f"power: {name}: sequential {groups['Sequential'] * 1e3:.4f} mW, combinational "
          f"{groups['Combinational'] * 1e3:.4f} mW, clock {groups['Clock'] * 1e3:.4f} mW, "
          f"macro {groups['Macro'] * 1e3:.4f} mW (left out)")
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=str(ROOT / "build/ccs_pipe/1_synth.v"))
parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL of the rest of the design, as the netlist was made")
parser.add_argument("--instance", default="u_pipe0")
parser.add_argument("--corner", default="TT", choices=["TT", "SS", "FF"])
parser.add_argument("--sim-corner", default="TT", choices=["TT", "SS", "FF"])
parser.add_argument("--limit", type=float, default=15.0)
parser.add_argument("--min-annotated", type=float, default=95.0)
parser.add_argument("--out", default=str(ROOT / "build/checks/power"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
parser.add_argument("--reuse", action="store_true", help="reuse the dumps of the last run in --out")
args = parser.parse_args()
args.netlist = pathlib.Path(args.netlist).resolve()
args.rtl = pathlib.Path(args.rtl).resolve()
out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)

print(f"power: netlist {args.netlist}, RTL {args.rtl}, instance {args.instance}, {args.corner} Liberty")
if not args.netlist.is_file():
    finish(False, "-", f"missing {args.netlist}")
windows = out / "windows.json"
if args.reuse:
    if not windows.is_file():
        finish(False, "-", f"nothing to reuse in {out}")
    print(f"power: reusing the dumps in {out}")
    dumps = json.loads(windows.read_text())
    if dumps.pop("netlist", None) != str(args.netlist):
        finish(False, "-", f"the dumps in {out} were not made with {args.netlist}")
else:
    binary = build_simulation(args, out)
    dumps = {}
    for name in RUNS:
        vcd, start, end = simulate(binary, name, out, args)
        dumps[name] = [str(vcd), start, end]
    windows.write_text(json.dumps({"netlist": str(args.netlist), **dumps}))

results = {}
for name in RUNS:
    vcd, start, end = dumps[name]
    vcd = pathlib.Path(vcd)
    if not vcd.is_file():
        finish(False, "-", f"missing {vcd}")
    results[name] = power(name, vcd, out, args)
    print(f"power: {name}: standard cells {results[name] * 1e3:.4f} mW over {end - start} ns")

if results["workload"] <= 0:
    finish(False, "-", "full-load standard-cell power is not positive")
ratio = 100.0 * results["idle"] / results["workload"]
print(f"power: idle {results['idle'] * 1e3:.4f} mW against full load {results['workload'] * 1e3:.4f} mW "
      f"on {args.netlist.name} at {args.corner}")
figure = f"{ratio:.2f}%"
if ratio > args.limit:
    finish(False, figure, f"idle standard-cell power above {args.limit:.0f}% of full load")
finish(True, figure)
