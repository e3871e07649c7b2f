#!/usr/bin/env python3
# Own checks against known bad inputs

import subprocess
import sys

# Each project check must fail on its bad input, with the words it prints for that failure
CASES = [
    ("docs", ["python3", "flow/check_docs.py", "tests/cases/docs/unclosed_emphasis.rst"], "docs: FAIL"),
    ("router report with an unreadable line", ["python3", "flow/drc_bins.py", "tests/cases/drc/unreadable.rpt"],
     "cannot read line 6"),
    ("slvt share", ["python3", "checks/slvt.py", "tests/cases/checks/slvt_heavy.v"], "CHECK FAIL slvt"),
    ("slvt unknown cell", ["python3", "checks/slvt.py", "tests/cases/checks/slvt_unknown_cell.v"], "CHECK FAIL slvt"),
    ("power tap with a connection", ["python3", "checks/power_ratio.py", "--netlist",
                                     "tests/cases/checks/power_connected_tap.v", "--top-netlist", "none"],
     "has connections"),
    ("power layout without SPEF", ["python3", "checks/power_ratio.py", "--netlist",
                                   "tests/cases/checks/power_layout_no_spef.v", "--top-netlist", "none"],
     "but no SPEF is given"),
    ("scan chain on two clocks", ["python3", "tests/scan/run.py", "tests/cases/scan/mixed_clocks.v", "--no-record"],
     "chain mixes clocks"),
    ("scan chain ending on a crossing", ["python3", "tests/scan/run.py", "tests/cases/scan/first_stage_end.v",
                                         "--no-record"], "chain ends on the first stage"),
    ("flat timing negative slack", ["env", "FLAT_CORNER=SS", "FLAT_MODE=func", "FLAT_THREADS=1", "FLAT_REFERENCE=sdc",
                                    "FLAT_TOP_NETLIST=tests/cases/checks/flat/top.v",
                                    "FLAT_PIPE_NETLIST=tests/cases/checks/flat/pipe.v",
                                    "FLAT_TOP_SPEF=tests/cases/checks/flat/top.spef",
                                    "FLAT_PIPE_SPEF=tests/cases/checks/flat/pipe_heavy.spef",
                                    "FLAT_SDC=tests/cases/checks/flat/func.sdc",
                                    "FLAT_REPORT=build/flat/cases/pipe_heavy.rpt",
                                    "sta", "-no_splash", "-exit", "checks/flat_timing.tcl"],
     "negative slack in func at SS"),
    ("flat timing net without parasitics", ["env", "FLAT_CORNER=SS", "FLAT_MODE=func", "FLAT_THREADS=1", "FLAT_REFERENCE=sdc",
                                            "FLAT_TOP_NETLIST=tests/cases/checks/flat/top.v",
                                            "FLAT_PIPE_NETLIST=tests/cases/checks/flat/pipe.v",
                                            "FLAT_TOP_SPEF=tests/cases/checks/flat/top.spef",
                                            "FLAT_PIPE_SPEF=tests/cases/checks/flat/pipe_open.spef",
                                            "FLAT_SDC=tests/cases/checks/flat/func.sdc",
                                            "FLAT_REPORT=build/flat/cases/pipe_open.rpt",
                                            "sta", "-no_splash", "-exit", "checks/flat_timing.tcl"],
     "loaded drivers without parasitics"),
    ("flat timing unconstrained output", ["env", "FLAT_CORNER=SS", "FLAT_MODE=func", "FLAT_THREADS=1", "FLAT_REFERENCE=sdc",
                                          "FLAT_TOP_NETLIST=tests/cases/checks/flat/top.v",
                                          "FLAT_PIPE_NETLIST=tests/cases/checks/flat/pipe.v",
                                          "FLAT_TOP_SPEF=tests/cases/checks/flat/top.spef",
                                          "FLAT_PIPE_SPEF=tests/cases/checks/flat/pipe.spef",
                                          "FLAT_SDC=tests/cases/checks/flat/func_open_output.sdc",
                                          "FLAT_REPORT=build/flat/cases/open_output.rpt",
                                          "sta", "-no_splash", "-exit", "checks/flat_timing.tcl"],
     "1 unconstrained endpoints"),
    ("flat timing shift mode without scan_en", ["env", "FLAT_CORNER=SS", "FLAT_MODE=shift", "FLAT_THREADS=1", "FLAT_REFERENCE=sdc",
                                                "FLAT_TOP_NETLIST=tests/cases/checks/flat/top.v",
                                                "FLAT_PIPE_NETLIST=tests/cases/checks/flat/pipe.v",
                                                "FLAT_TOP_SPEF=tests/cases/checks/flat/top.spef",
                                                "FLAT_PIPE_SPEF=tests/cases/checks/flat/pipe.spef",
                                                "FLAT_SDC=tests/cases/checks/flat/func.sdc",
                                                "FLAT_REPORT=build/flat/cases/shift_no_scan_en.rpt",
                                                "sta", "-no_splash", "-exit", "checks/flat_timing.tcl"],
     "shift mode: no scan_en port"),
    ("flat timing scan input reaching a D pin", ["env", "FLAT_CORNER=SS", "FLAT_MODE=func", "FLAT_THREADS=1", "FLAT_REFERENCE=sdc",
                                                 "FLAT_TOP_NETLIST=tests/cases/checks/flat/top_scan_leak.v",
                                                 "FLAT_PIPE_NETLIST=tests/cases/checks/flat/pipe.v",
                                                 "FLAT_TOP_SPEF=tests/cases/checks/flat/top_scan_leak.spef",
                                                 "FLAT_PIPE_SPEF=tests/cases/checks/flat/pipe.spef",
                                                 "FLAT_SDC=tests/cases/checks/flat/func.sdc",
                                                 "FLAT_REPORT=build/flat/cases/scan_leak.rpt",
                                                 "sta", "-no_splash", "-exit", "checks/flat_timing.tcl"],
     "not SI pins of scan flops with SE at 0"),
    ("flat timing top reference without a mean-arrival budget", ["env", "FLAT_CORNER=SS", "FLAT_MODE=func", "FLAT_THREADS=1",
                                                                 "FLAT_REFERENCE=top",
                                                                 "FLAT_TOP_NETLIST=tests/cases/checks/flat/top.v",
                                                                 "FLAT_PIPE_NETLIST=tests/cases/checks/flat/pipe.v",
                                                                 "FLAT_TOP_SPEF=tests/cases/checks/flat/top.spef",
                                                                 "FLAT_PIPE_SPEF=tests/cases/checks/flat/pipe.spef",
                                                                 "FLAT_SDC=tests/cases/checks/flat/func.sdc",
                                                                 "FLAT_REPORT=build/flat/cases/no_mean_budget.rpt",
                                                                 "sta", "-no_splash", "-exit", "checks/flat_timing.tcl"],
     "has no port budget by at_mean_arrival"),
    ("port skew pipe late against the top", ["sh", "-c",
                                             "CASE_DB=build/flat/cases/skew_top.odb openroad -exit -no_splash -threads 1 "
                                             "tests/cases/checks/skew/make_case.tcl && "
                                             "PORT_SKEW_DB=build/flat/cases/skew_top.odb "
                                             "PORT_SKEW_SDC=tests/cases/checks/skew/func.sdc "
                                             "PORT_SKEW_LIBS=tests/cases/checks/skew/ccs_pipe.lib "
                                             "PORT_SKEW_PIPE_LATENCY=tests/cases/checks/skew/pipe_latency_late.tcl "
                                             "openroad -exit -no_splash -threads 1 checks/port_skew.tcl"],
     "u_pipe0 +250"),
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
