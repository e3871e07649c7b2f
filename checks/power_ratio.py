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
PHYSICAL = r"(?:TAPCELL\w*|FILLER\w*|DECAPx\d+)_ASAP7_75t_(?:L|R|SL)"
PIPES = ["u_pipe0", "u_pipe1", "u_pipe2", "u_pipe3"]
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


def write_cell_models(text, corner, target):
    defined = set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_]\w*)\s*\(", text, re.M))
    masters -= keywords | defined | set(MACROS)
    strange = sorted(name for name in masters if not re.fullmatch(r"\w+_ASAP7_75t_(L|R|SL)", name))
    if strange:
        finish(False, "-", f"unknown cells in the netlist: {' '.join(strange[:5])}")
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
        finish(False, "-", f"unknown cells in the netlist: {' '.join(missing[:5])}")
    target.write_text("// Generated by checks/power_ratio.py from the kit's Liberty functions\n"
                      + "\n\n".join(models[name] for name in sorted(models)) + "\n")
    print(f"power: {len(models)} cell models written to {target}")


def read_netlists(args):
    """The pipe netlist, then the top's if one is given, without physical-only cells."""
    texts = []
    args.layouts = set()
    for path in [args.netlist, args.top_netlist]:
        if path is None:
            continue
        text = path.read_text()
        dropped = {}

        # Drop fillers, taps and decaps, which have no signal pin and no Liberty view
        def drop(match):
            if match.group(3).strip():
                finish(False, "-", f"physical-only cell {match.group(2).strip()} ({match.group(1)}) in {path} "
                                   f"has connections")
            dropped[match.group(1)] = dropped.get(match.group(1), 0) + 1
            return ""

        text = re.sub(rf"^[ \t]*({PHYSICAL})\s+(\\\S+\s|\w+)\s*\(([^;]*)\);[ \t]*\n", drop, text, flags=re.M)
        left = re.findall(rf"^\s*({PHYSICAL})\s", text, re.M)
        if left:
            finish(False, "-", f"physical-only cell {left[0]} in {path} was not read")
        if dropped:
            args.layouts.add(path)
        summary = ", ".join(f"{count} {master}" for master, count in sorted(dropped.items())) or "none"
        print(f"power: {path.name}: physical-only cells left out: {summary}")
        texts.append(text)
    return texts


def plain_names(texts, out):
    """Copy of the netlists with plain names, so that the dump and STA agree on them."""
    # Verilator leaves names with a leading underscore out of its dump, and read_vcd and read_saif find
    # a cell's activity by instance and pin name. Escaped names become plain ones that keep their
    # hierarchy (u_intake.key1_reg[5] becomes u_intake__key1_reg_5_), so that power can be given per
    # unit, and the tools' own names (_01234_, _01234__clone1) become y01234 and y01234__clone1.
    # names.tsv maps them back for the pipe and names_top.tsv for the top. Each module is renamed
    # alone, because an escaped wire of the top (cfg_rdata[0]) can carry the name of a pipe port's bit.
    target = out / "netlist.v"
    modules = []
    for text, table in zip(texts, [out / "names.tsv", out / "names_top.tsv"]):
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

        renamed = re.sub(r"\\\S+\s|(?<![\w$])_\w+", plain, text)
        cells = [len(re.findall(r"_ASAP7_75t_", body)) for body in (text, renamed)]
        if cells[0] != cells[1] or "\\" in renamed:
            finish(False, "-", f"the renamed netlist has {cells[1]} cells, the original {cells[0]}")
        table.write_text("".join(f"{new.strip()}\t{old.lstrip(chr(92)).strip()}\n" for old, new in names.items()))
        modules.append(renamed)
        print(f"power: {len(names)} names made plain in {target.name}, map in {table.name}")
    target.write_text("\n".join(modules))
    return target


def plain_spef(source, table, target):
    """Copy of a SPEF file with the names of the plain netlist."""
    # SPEF escapes the bus brackets of a name (u_ring.fill_count\[342\]_reg), which the netlist writes
    # as an escaped identifier. Every name or pin (NAME:PIN) is unescaped and looked up in the module's
    # own map.
    lookup = {}
    for line in table.read_text().splitlines():
        new, old = line.split("\t")
        lookup[old] = new
    renamed = 0

    def rename(match):
        nonlocal renamed
        new = lookup.get(re.sub(r"\\(.)", r"\1", match.group(1)))
        if new is None:
            return match.group(0)
        renamed += 1
        return new + (match.group(2) or "")

    text = re.sub(r"(?<!\S)((?:[^\s:\\]|\\.)+)(:\S+)?(?!\S)", rename, read_text(source))
    if not re.search(r"^\*D_NET ", text, re.M):
        finish(False, "-", f"{source} holds no net")
    target.write_text(text)
    print(f"power: {renamed} names made plain in {target.name}, from {source}")
    return target


def build_simulation(args, out):
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [args.rtl / pathlib.Path(name).name for name in design["files"] if pathlib.Path(name).stem != "ccs_pipe"]
    if args.top_netlist:
        rtl = []
    macros = sorted((args.rtl / "macros").glob("*.sv"))
    missing = [str(path) for path in rtl + macros if not path.is_file()]
    if missing or not macros:
        finish(False, "-", f"missing RTL {missing[0] if missing else args.rtl / 'macros'}")
    bench = [args.bench / pathlib.Path(name).name for name in design["bench"]["files"]]
    missing = [str(path) for path in bench if not path.is_file()]
    if missing:
        finish(False, "-", f"missing bench file {missing[0]}")

    # Dump the pipe, or the whole block, from the start of a window to its end, then stop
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
      $dumpvars(0, tb.dut{"" if args.top_netlist else "." + args.instance});
      #(to_ns - from_ns);
      $dumpflush;
      $display("power_dump: window %0d to %0d ns written", from_ns, to_ns);
      $finish;
    end
  end
endmodule
""")
    cells = out / "cells.v"
    write_cell_models("\n".join(args.text), args.sim_corner, cells)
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
    replaced = "ccs_pipe and ccs_top" if args.top_netlist else "ccs_pipe"
    print(f"power: building the bench with the netlist in place of {replaced} under Verilator")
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


def power(name, level, vcd, out, args):
    """Power of the pipe (level "pipe", one copy) or of the whole block (level "chip") from one dump."""
    script = out / f"{name}_{level}_power.tcl"
    kind = vcd.suffix.lstrip(".")
    reads = "\n".join(f"read_liberty {path}" for path in liberty_files(args.corner))
    if level == "pipe":
        design, sdc, scope = "ccs_pipe", "ccs_pipe_func.sdc", f"power_dump/tb/dut/{args.instance}"
        spefs = [f"read_spef {args.spef_plain}"] if args.spef_plain else []
    else:
        design, sdc, scope = "ccs_top", "ccs_top_func.sdc", "power_dump/tb/dut"
        spefs = [f"read_spef {args.top_spef_plain}"] if args.top_spef_plain else []
        spefs += [f"read_spef -path {pipe} {args.spef_plain}" for pipe in PIPES] if args.spef_plain else []
    layout = bool(spefs)
    unannotated = out / f"{name}_{level}_unannotated.txt"
    script.write_text(f"""# Generated by checks/power_ratio.py
{reads}
read_verilog {out / "netlist.v"}
link_design {design}
{chr(10).join(spefs)}
{"set ::clock_tree_built 1" if layout else ""}
read_sdc {ROOT / 'constraints' / sdc}
{"set_propagated_clock [all_clocks]" if layout else ""}

# Count loaded nets without parasitics
set unannotated_loaded 0
set first_unannotated -
if {{{int(layout)}}} {{
  report_parasitic_annotation -report_unannotated > {unannotated}
  set file [open {unannotated}]
  foreach line [split [read $file] "\n"] {{
    set name [string trim $line]
    if {{$name eq "" || [string match "Found *" $name]}} {{
      continue
    }}
    set pin [get_pins -quiet $name]
    set net [expr {{$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}}]
    if {{$net eq ""}} {{
      continue
    }}
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {{[llength $loads] + [llength $outputs] > 0}} {{
      incr unannotated_loaded
      if {{$first_unannotated eq "-"}} {{
        set first_unannotated $name
      }}
    }}
  }}
  close $file
}}
puts "loaded nets without parasitics $unannotated_loaded first $first_unannotated"

# Count cell outputs whose activity comes from the dump
read_{kind} -scope {scope} {vcd}
set drivers 0
set from_dump 0
foreach pin [get_pins -hierarchical *] {{
  if {{[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]}} {{
    incr drivers
    if {{[lindex [get_property $pin activity] 2] eq "{kind}"}} {{
      incr from_dump
    }}
  }}
}}
puts "driver pins $drivers from dump $from_dump"
report_power -digits 6
""")
    with script.open("a") as file:
        if level == "pipe" and args.units:
            file.write("report_power -instances [get_cells *] -digits 9\n")
        if level == "chip":
            file.write(f"""
# Split each pipe into standard cells and macros
array set keys {{}}
set scene [sta::parse_scene keys]
foreach pipe {{{" ".join(PIPES)}}} {{
  set cells 0.0
  set macros 0.0
  foreach inst [get_cells $pipe/*] {{
    set total [lindex [sta::instance_power $inst $scene] 3]
    if {{[get_property $inst ref_name] in {{{" ".join(MACROS)}}}}} {{
      set macros [expr {{$macros + $total}}]
    }} else {{
      set cells [expr {{$cells + $total}}]
    }}
  }}
  puts "instance $pipe cells $cells macros $macros"
}}
""")
    print(f"power: {name} power of the {level} at {args.corner} from {vcd.name}")
    result = run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(script)],
                 out / f"{name}_{level}_power.log", args.timeout)
    if result.returncode != 0:
        finish(False, "-", f"sta failed on {name}, see {out}/{name}_{level}_power.log")
    report = result.stdout

    # Parasitics on every loaded net of a layout
    parasitics = re.search(r"^loaded nets without parasitics (\d+) first (\S+)", report, re.M)
    if not parasitics:
        finish(False, "-", f"no parasitic annotation count for the {level} in {name}")
    if layout:
        if int(parasitics.group(1)):
            finish(False, "-", f"{parasitics.group(1)} loaded nets of the {level} have no parasitics, "
                               f"first at {parasitics.group(2)}")
        print(f"power: {name}: every loaded net of the {level} has parasitics, clocks propagated")

    # Share of cell outputs whose activity comes from the dump
    annotation = re.search(r"^driver pins (\d+) from dump (\d+)", report, re.M)
    if not annotation or int(annotation.group(1)) == 0:
        finish(False, "-", f"no annotation count for the {level} in {name}")
    pins = int(annotation.group(1))
    coverage = 100.0 * int(annotation.group(2)) / pins
    print(f"power: {name}: {coverage:.1f}% of {pins} cell outputs of the {level} annotated from the dump")
    if coverage < args.min_annotated:
        finish(False, "-", f"{name} dump annotates {coverage:.1f}% of the {level}'s pins, "
                           f"below {args.min_annotated:.0f}%")

    # Groups of the power report
    groups = {}
    for group in ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
        if not match:
            finish(False, "-", f"no {group} row in the {level} power report of {name}")
        groups[group] = float(match.group(4))
    cells = groups["Sequential"] + groups["Combinational"] + groups["Clock"]
    print(f"power: {name} {level}: sequential {groups['Sequential'] * 1e3:.4f} mW, combinational "
          f"{groups['Combinational'] * 1e3:.4f} mW, clock {groups['Clock'] * 1e3:.4f} mW, "
          f"macro {groups['Macro'] * 1e3:.4f} mW (left out)")
    if level == "chip":
        pipes = {}
        for match in re.finditer(r"^instance (\w+) cells (\S+) macros (\S+)", report, re.M):
            pipes[match.group(1)] = float(match.group(2))
        if sorted(pipes) != PIPES:
            finish(False, "-", f"no standard-cell power of each pipe in the chip report of {name}")
        return cells, pipes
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

    # Read every instance of the pipe and its connections
    text = re.search(r"^module ccs_pipe\b.*?^endmodule", netlist.read_text(), re.M | re.S).group(0)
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


def optional_path(value):
    return None if value in ("", "none") else pathlib.Path(value).resolve()


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest() if path else "-"


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", default=str(ROOT / "build/ccs_pipe/6_final.v"), help="netlist of ccs_pipe")
parser.add_argument("--top-netlist", default=str(ROOT / "build/ccs_top/6_final.v"),
                    help="netlist of ccs_top, or none to simulate the top from --rtl")
parser.add_argument("--spef", help="parasitics of the pipe netlist, default 6_final.spef beside a 6_final.v, none for none")
parser.add_argument("--top-spef", help="parasitics of the top netlist, as --spef")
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
parser.add_argument("--sweep-period", type=int, default=65536,
                    help="SWEEP_PERIOD for the idle run, by default the specification's recommended 65,536 cycles; 0: the bench's own")
parser.add_argument("--activity", default="saif", choices=["vcd", "saif"], help="dump format (a VCD of 65,536 cycles takes gigabytes)")
parser.add_argument("--units", action="store_true", help="print standard-cell power per unit")
parser.add_argument("--model", help="folder of the simulation model, default OUT/model, reused if built from the same sources")
args = parser.parse_args()
args.netlist = pathlib.Path(args.netlist).resolve()
args.top_netlist = optional_path(args.top_netlist)
args.rtl = pathlib.Path(args.rtl).resolve()
args.bench = pathlib.Path(args.bench).resolve()
args.model = pathlib.Path(args.model).resolve() if args.model else None
out = pathlib.Path(args.out).resolve()

# Take the SPEF beside a final netlist unless one is named
for netlist, option in [(args.netlist, "spef"), (args.top_netlist, "top_spef")]:
    given = getattr(args, option)
    if given is None and netlist is not None and netlist.name == "6_final.v":
        given = str(netlist.with_name("6_final.spef"))
    setattr(args, option, optional_path(given) if netlist is not None and given else None)

print(f"power: pipe netlist {args.netlist}, SPEF {args.spef}")
print(f"power: top netlist {args.top_netlist or 'none, the top is simulated from ' + str(args.rtl)}, SPEF {args.top_spef}")
print(f"power: RTL {args.rtl}, instance {args.instance}, {args.corner} Liberty")
for path in [args.netlist, args.top_netlist, args.spef, args.top_spef]:
    if path is not None and not path.is_file():
        finish(False, "-", f"missing {path}")

# Name the netlists by path and content, so that --reuse never reads dumps of an older netlist
inputs = {"netlist": str(args.netlist), "top_netlist": str(args.top_netlist),
          "netlist_sha256": digest(args.netlist), "top_netlist_sha256": digest(args.top_netlist)}

# Read the netlists, or the record of the last run
args.renamed = out / "netlist.v"
args.spef_plain = out / "ccs_pipe.spef" if args.spef else None
args.top_spef_plain = out / "ccs_top.spef" if args.top_spef else None
windows = out / "windows.json"
if args.reuse:
    if not windows.is_file():
        finish(False, "-", f"nothing to reuse in {out}")
    print(f"power: reusing the netlist and dumps in {out}")
    dumps = json.loads(windows.read_text())
    for key, value in inputs.items():
        if dumps.pop(key, None) != value:
            finish(False, "-", f"the dumps in {out} were not made with {key} {value}")
    layouts = dumps.pop("layouts")
else:
    args.text = read_netlists(args)
    layouts = [str(path) for path in args.layouts]

# A layout netlist needs its parasitics
for path, spef in [(args.netlist, args.spef), (args.top_netlist, args.top_spef)]:
    if str(path) in layouts and not spef:
        finish(False, "-", f"{path} is a layout netlist (it has taps or fillers) but no SPEF is given")

# Plain names in the netlists and their parasitics
out.mkdir(parents=True, exist_ok=True)
if not args.reuse:
    windows.unlink(missing_ok=True)
    plain_names(args.text, out)
for source, table, target in [(args.spef, "names.tsv", args.spef_plain),
                              (args.top_spef, "names_top.tsv", args.top_spef_plain)]:
    if source:
        plain_spef(source, out / table, target)

if not args.reuse:
    binary = build_simulation(args, out)
    dumps = {}
    for name in RUNS:
        vcd, start, end = simulate(binary, name, out, args)
        dumps[name] = [str(vcd), start, end]
    windows.write_text(json.dumps({**inputs, "layouts": layouts, **dumps}))
for path in [args.renamed, args.spef_plain, args.top_spef_plain]:
    if path is not None and not path.is_file():
        finish(False, "-", f"missing {path}")

# Power of the pipe alone, and of the whole block when the top is a netlist too
results = {}
instances = {}
chip = {}
pipes = {}
for name in RUNS:
    vcd, start, end = dumps[name]
    vcd = pathlib.Path(vcd)
    if not vcd.is_file():
        finish(False, "-", f"missing {vcd}")
    results[name], instances[name] = power(name, "pipe", vcd, out, args)
    print(f"power: {name}: standard cells of {args.instance} {results[name] * 1e3:.4f} mW over {end - start} ns")
    if args.top_netlist:
        chip[name], pipes[name] = power(name, "chip", vcd, out, args)
        print(f"power: {name}: standard cells of the block {chip[name] * 1e3:.4f} mW, of which the pipes "
              + ", ".join(f"{value * 1e3:.4f}" for value in pipes[name].values()) + " mW")

if args.units:
    print_units(unit_power(out, out / "netlist.v", instances))

if results["workload"] <= 0 or (chip and chip["workload"] <= 0):
    finish(False, "-", "full-load standard-cell power is not positive")
ratio = 100.0 * results["idle"] / results["workload"]
print(f"power: pipe {args.instance}: idle {results['idle'] * 1e3:.4f} mW against full load "
      f"{results['workload'] * 1e3:.4f} mW, {ratio:.2f}% at {args.corner}")

# The block's figure: every pipe with its own activity, and the top's own cells
if chip:
    top = {name: chip[name] - sum(pipes[name].values()) for name in RUNS}
    combined = {name: 4 * results[name] + top[name] for name in RUNS}
    print(f"power: top's own cells: idle {top['idle'] * 1e3:.4f} mW against full load "
          f"{top['workload'] * 1e3:.4f} mW, {100.0 * top['idle'] / top['workload']:.2f}%")
    print(f"power: 4 x {args.instance} alone + top: idle {combined['idle'] * 1e3:.4f} mW against full load "
          f"{combined['workload'] * 1e3:.4f} mW, {100.0 * combined['idle'] / combined['workload']:.2f}%")
    ratio = 100.0 * chip["idle"] / chip["workload"]
    print(f"power: block: idle {chip['idle'] * 1e3:.4f} mW against full load {chip['workload'] * 1e3:.4f} mW, "
          f"{ratio:.2f}% at {args.corner}")
figure = f"{ratio:.2f}%"
if ratio > args.limit:
    finish(False, figure, f"idle standard-cell power above {args.limit:.0f}% of full load")
finish(True, figure)
