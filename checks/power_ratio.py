#!/usr/bin/env python3
# Idle against full-load standard-cell power
import argparse
import gzip
import hashlib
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


def plain_names(netlist, out):
    """Copy of the netlist with plain names, so that the dump and STA agree on them."""
    # Verilator leaves names with a leading underscore out of its dump, and read_vcd and read_saif find
    # a cell's activity by instance and pin name. Escaped names become plain ones that keep their
    # hierarchy (u_intake.key1_reg[5] becomes u_intake__key1_reg_5_), so that power can be given per
    # unit, and the synthesis tool's own names (_01234_) become y01234. names.tsv maps them back.
    target = out / "netlist.v"
    text = netlist.read_text()
    taken = set(re.findall(r"(?<![\\\w$])[A-Za-z]\w*", text))
    names = {}

    def plain(match):
        name = match.group(0)
        if name in names:
            return names[name]
        escaped = name.startswith("\\")
        if escaped:
            base = re.sub(r"\W", "_", name[1:].rstrip().replace(".", "__"))
            if not re.match(r"[A-Za-z]", base):
                base = "n" + base
        else:
            base = "y" + name.strip("_")
        candidate, number = base, 1
        while candidate in taken:
            candidate = f"{base}_{number}"
            number += 1
        taken.add(candidate)
        names[name] = candidate + (" " if escaped else "")
        return names[name]

    renamed = re.sub(r"\\\S+\s|(?<![\w$])_\d+_(?!\w)", plain, text)
    cells = [len(re.findall(r"_ASAP7_75t_", body)) for body in (text, renamed)]
    if cells[0] != cells[1] or "\\" in renamed:
        finish(False, "-", f"the renamed netlist has {cells[1]} cells, the original {cells[0]}")
    target.write_text(renamed)
    (out / "names.tsv").write_text("".join(f"{new.strip()}\t{old.lstrip(chr(92)).strip()}\n"
                                           for old, new in names.items()))
    print(f"power: {len(names)} names made plain in {target}")
    return target


def build_simulation(args, out):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [args.rtl / pathlib.Path(name).name for name in design["files"] if pathlib.Path(name).stem != "ccs_pipe"]
    macros = sorted((args.rtl / "macros").glob("*.sv"))
    missing = [str(path) for path in rtl + macros + [args.rtl / "ccs_top.sv"] if not path.is_file()]
    if missing or not macros:
        finish(False, "-", f"missing RTL {missing[0] if missing else args.rtl / 'macros'}")
    bench = [args.bench / pathlib.Path(name).name for name in design["bench"]["files"]]
    missing = [str(path) for path in bench if not path.is_file()]
    if missing:
        finish(False, "-", f"missing bench file {missing[0]}")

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
    args.renamed = plain_names(args.netlist, out)
    model = args.model or out / "model"

    # Reuse the model built from exactly these sources
    sources = [cells, args.renamed, *macros, *rtl, *bench, wrapper]
    digest = hashlib.sha256(args.activity.encode())
    for path in sources:
        digest.update(path.read_bytes())
    stamp = model / "sources.sha256"
    if (model / "power_sim").is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"power: reusing the model in {model}, built from the same sources")
        return model / "power_sim"
    stamp.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", f"--trace-{args.activity}", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "power_dump", f"-I{args.bench}", "-j", str(args.threads),
               "--build-jobs", str(args.threads), "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O1", "--Mdir", str(model), "-o", "power_sim",
               str(cells), str(args.renamed), *map(str, macros), *map(str, rtl), *map(str, bench), str(wrapper)]
    print(f"power: building the bench with {args.netlist.name} in place of ccs_pipe under Verilator")
    result = run(command, out / "build.log", args.timeout)
    if result.returncode != 0:
        finish(False, "-", f"Verilator build failed, see {out}/build.log")
    stamp.write_text(digest.hexdigest())
    return model / "power_sim"


def simulate(binary, name, out, args):
    plusargs, start_figure, end_figure = RUNS[name]
    period = ["+period_ns=0.943"]
    if name == "idle" and args.sweep_period:
        period.insert(0, f"+sweep_period={args.sweep_period}")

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

    # The bench must confirm the sweep period that it programmed in idle
    if name == "idle":
        sweep = figures.get("idle_sweep_period")
        if args.sweep_period and sweep != str(args.sweep_period):
            finish(False, "-", f"+sweep_period={args.sweep_period} was not taken, the bench printed "
                               f"idle_sweep_period {sweep}")
        print(f"power: idle sweep period {sweep or 'not printed by the bench'} cycles")

    # Dump the window
    vcd = out / f"{name}.{args.activity}"
    result = run([str(binary), f"+{plusargs}", *period, f"+dump_from_ns={start}", f"+dump_to_ns={end}",
                  f"+dump_file={vcd}"], out / f"{name}_dump.log", args.timeout)
    if result.returncode != 0 or "power_dump: window" not in result.stdout or not vcd.is_file():
        finish(False, "-", f"no activity dump for {name}, see {out}/{name}_dump.log")
    if args.activity == "saif":
        window_saif(vcd, start, end)
    return vcd, start, end


def window_saif(path, start, end):
    """Limit a SAIF file to its window."""
    # Verilator counts toggles from $dumpvars on, but its DURATION and each net's T0 and T1 run from
    # time 0, which would dilute every toggle rate by end / (end - start). DURATION is set to the
    # window, and T0 and T1 are scaled to it, so duty cycles are kept only approximately.
    text = path.read_text()
    duration = re.search(r"^\(DURATION (\d+)\)", text, re.M)
    scale = re.search(r"^\(TIMESCALE 1(\w+)\)", text, re.M)
    per_ns = {"ps": 1000, "ns": 1}.get(scale.group(1) if scale else "", 0)
    if not duration or not per_ns or int(duration.group(1)) != end * per_ns:
        finish(False, "-", f"{path} does not run from 0 to the window end {end} ns")
    factor = (end - start) / end
    text = text.replace(duration.group(0), f"(DURATION {(end - start) * per_ns})", 1)
    text = re.sub(r"\((T[01]) (\d+)\)", lambda match: f"({match.group(1)} {round(int(match.group(2)) * factor)})", text)
    path.write_text(text)
    print(f"power: {path.name} limited to its window of {end - start} ns")


def power(name, vcd, out, args):
    script = out / f"{name}_power.tcl"
    kind = vcd.suffix.lstrip(".")
    reads = "\n".join(f"read_liberty {path}" for path in liberty_files(args.corner))
    script.write_text(f"""# Generated by checks/power_ratio.py
{reads}
read_verilog {out / "netlist.v"}
link_design ccs_pipe
read_sdc {ROOT / 'constraints/ccs_pipe_func.sdc'}
read_{kind} -scope power_dump/tb/dut/{args.instance} {vcd}
set drivers 0
set from_dump 0
foreach pin [get_pins -hierarchical *] {{
  if {{[get_property $pin direction] eq "output"}} {{
    incr drivers
    if {{[lindex [get_property $pin activity] 2] eq "{kind}"}} {{
      incr from_dump
    }}
  }}
}}
puts "driver pins $drivers from dump $from_dump"
report_power -digits 6
{"report_power -instances [get_cells *] -digits 9" if args.units else ""}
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
    if args.units:
        instances = {}
        for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$", report, re.M):
            try:
                instances[match.group(5)] = float(match.group(4))
            except ValueError:
                continue
        if not instances:
            finish(False, "-", f"no instance rows in the {name} power report")
        return cells, instances
    return cells, None


# Units by original instance name, first match wins. Registers take the name of the net that they
# drive, which is the pipe's own net where one unit drives another (the time stamp register drives
# decision_entry[9:0], and the I3 registers the rest of decision_entry).
UNITS = [
    (r"^u_intake\.(valid0|key0|length0|depth0|queue0|queue_low|queue_high)\b|^descriptor_taken\b", "intake I0"),
    (r"^u_intake\.(g_threshold|u_threshold_gate)|^threshold_read_data\b", "threshold array"),
    (r"^u_intake\.(valid1|u_sampler_gate)\b", "threshold read and compare"),
    (r"^u_intake\.band1\b", "band select"),
    (r"^u_intake\.(rate2|sum3|carry3|rate_full3)\b", "rate and multiply"),
    (r"^u_intake\.(u_lfsr|draw)\b", "LFSR"),
    (r"^decision_entry\[\d\]$", "port flops"),
    (r"^u_intake\.|^(decision_entry|decision_valid)\b", "sampler I1 to I3"),
    (r"^u_fifo\.", "FIFO"),
    (r"^u_ring\.|^(ring_read_data|ring_read_info|ring_read_done|sample_take)\b", "ring"),
    (r"^u_regs\.|^(seed|sweep_period|band_bounds|band_rates|ring_select|peek_index|seed_load|"
     r"ring_read_request|peek_request|cfg_rvalid|cfg_rdata)\b", "registers and counters"),
    (r"^u_vote\.|^(clear_busy|sweep_running|peek_done|peek_tag|peek_count|peek_age|count_hit|count_miss|"
     r"count_replace|count_stale|count_update|vote_take|offer_\w+)\b", "vote"),
    (r"^u_cand\.|^(cand_valid|cand_key|cand_count|cand_index|cand_tag|cand_queue|cand_drop)\b",
     "candidate buffer"),
    (r"^(reset_n|timestamp|floor_count_in|grant_in|cfg_valid_in|cfg_write_in|cfg_addr_in|cfg_wdata_in)\b",
     "port flops"),
]


def unit_of(name):
    name = re.sub(r"_reg$", "", name)
    for pattern, unit in UNITS:
        if re.search(pattern, name):
            return unit
    return None


def unit_power(out, netlist, reports):
    """Standard-cell power per unit. A gate is charged to the units of the registers, clock gates and
    macros that its output reaches through logic, shared evenly where it reaches several."""
    original = dict(line.split("\t") for line in (out / "names.tsv").read_text().splitlines())
    models = (out / "cells.v").read_text()
    outputs, sequential = {}, set()
    for match in re.finditer(r"^module (\w+) .*?^endmodule", models, re.M | re.S):
        outputs[match.group(1)] = set(re.findall(r"^\s*output (\w+);", match.group(0), re.M))
        if "always" in match.group(0):
            sequential.add(match.group(1))

    # Read every instance and its connections
    text = netlist.read_text()
    drives, loads, masters = {}, {}, {}
    for match in re.finditer(r"^\s*(\w+)\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, instance = match.group(1), match.group(2)
        if master in ("module", "input", "output", "wire"):
            continue
        masters[instance] = master
        # A macro's bus pin takes a concatenation of nets
        for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            for net in re.findall(r"[A-Za-z_]\w*(?:\s*\[\d+\])?", connection):
                net = re.sub(r"\s+", "", net)
                if master in outputs and pin in outputs[master]:
                    drives.setdefault(instance, []).append(net)
                else:
                    loads.setdefault(net, []).append(instance)

    # Name each endpoint's unit. A clock gate that synthesis added has no name of its own and goes
    # with the registers that it clocks.
    unknown = set()
    endpoint_unit = {}
    for instance, master in masters.items():
        name = original.get(instance, instance)
        if master.startswith("ICG") and name.startswith("_"):
            continue
        if master in sequential or master not in outputs:
            unit = unit_of(name)
            if unit is None:
                unknown.add(name)
            endpoint_unit[instance] = unit or "unassigned"
    sys.setrecursionlimit(100000)
    reached = {}

    def units_reached(instance):
        if instance in endpoint_unit:
            return frozenset([endpoint_unit[instance]])
        if instance not in reached:
            found = set()
            for net in drives.get(instance, []):
                for load in loads.get(net, []):
                    found |= units_reached(load)
            reached[instance] = frozenset(found or ["ports"])
        return reached[instance]

    table = {}
    for name, instances in reports.items():
        power_by_unit = {}
        rows = []
        for instance, value in instances.items():
            if masters.get(instance) in MACROS:
                continue
            units = units_reached(instance) if instance in masters else frozenset(["unassigned"])
            for unit in units:
                power_by_unit[unit] = power_by_unit.get(unit, 0.0) + value / len(units)
            rows.append(f"{value:.6e}\t{original.get(instance, instance)}\t{masters.get(instance, '-')}\t"
                        f"{', '.join(sorted(units))}\n")
        table[name] = power_by_unit
        (out / f"{name}_units.tsv").write_text("".join(sorted(rows, reverse=True, key=lambda row: float(row.split()[0]))))
    if unknown:
        print(f"power: {len(unknown)} registers in no unit, for example {sorted(unknown)[:5]}")
    return table


def print_units(table):
    order = [unit for _, unit in UNITS] + ["ports", "unassigned"]
    order = list(dict.fromkeys(order))
    print(f"power: {'unit':<28} {'idle mW':>9} {'full mW':>9} {'idle/full':>9}")
    for unit in order:
        idle, full = table["idle"].get(unit, 0.0) * 1e3, table["workload"].get(unit, 0.0) * 1e3
        if idle == 0.0 and full == 0.0:
            continue
        share = f"{100.0 * idle / full:.1f}%" if full > 0 else "-"
        print(f"power: {unit:<28} {idle:9.4f} {full:9.4f} {share:>9}")
    idle, full = sum(table["idle"].values()) * 1e3, sum(table["workload"].values()) * 1e3
    print(f"power: {'all units':<28} {idle:9.4f} {full:9.4f} {100.0 * idle / full:8.1f}%")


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
parser.add_argument("--bench", default=str(ROOT / "tb"), help="folder of the bench files that design.json names")
parser.add_argument("--sweep-period", type=int, default=0, help="SWEEP_PERIOD for the idle run, 0: the bench's own")
parser.add_argument("--activity", default="vcd", choices=["vcd", "saif"], help="dump format")
parser.add_argument("--units", action="store_true", help="print standard-cell power per unit")
parser.add_argument("--model", help="folder of the simulation model, default OUT/model, reused if built from the same sources")
args = parser.parse_args()
args.netlist = pathlib.Path(args.netlist).resolve()
args.rtl = pathlib.Path(args.rtl).resolve()
args.bench = pathlib.Path(args.bench).resolve()
args.model = pathlib.Path(args.model).resolve() if args.model else None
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
instances = {}
for name in RUNS:
    vcd, start, end = dumps[name]
    vcd = pathlib.Path(vcd)
    if not vcd.is_file():
        finish(False, "-", f"missing {vcd}")
    results[name], instances[name] = power(name, vcd, out, args)
    print(f"power: {name}: standard cells {results[name] * 1e3:.4f} mW over {end - start} ns")

if args.units:
    print_units(unit_power(out, out / "netlist.v", instances))

if results["workload"] <= 0:
    finish(False, "-", "full-load standard-cell power is not positive")
ratio = 100.0 * results["idle"] / results["workload"]
print(f"power: idle {results['idle'] * 1e3:.4f} mW against full load {results['workload'] * 1e3:.4f} mW "
      f"on {args.netlist.name} at {args.corner}")
figure = f"{ratio:.2f}%"
if ratio > args.limit:
    finish(False, figure, f"idle standard-cell power above {args.limit:.0f}% of full load")
finish(True, figure)
