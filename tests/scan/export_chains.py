# Scan chain export
import json
import os
import re

from openroad import Design, Tech

in_db = os.environ["SCAN_DB"]
out_dir = os.environ["SCAN_OUT"]

tech = Tech()
design = Design(tech)
design.readDb(in_db)
block = design.getBlock()
print(f"export: read {in_db}, block {block.getName()}")

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SEARCH_DEPTH = 64


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def scan_loads(net, inversions=0, depth=0):
    """Scan pins and scan_out ports reached from a net, through buffers and inverters."""
    found = []
    for port in net.getBTerms():
        if port.getIoType() == "OUTPUT":
            found.append(("port", port.getName(), inversions))
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        name = inst.getMaster().getName()
        if is_scan_flop(inst) and term.getMTerm().getName() == "SI":
            found.append(("flop", inst, inversions))
        elif inst.getMaster().isBlock():
            found.append(("block", inst, inversions))
        elif depth < SEARCH_DEPTH and name.startswith(BUFFERS + INVERTERS):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                flip = 1 if name.startswith(INVERTERS) else 0
                found += scan_loads(output, inversions + flip, depth + 1)
    return found


# Trace every chain from its scan_in port
errors = []
chains = []
seen = {}
ports = sorted((int(re.fullmatch(r"scan_in\[(\d+)\]", port.getName()).group(1)), port)
               for port in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", port.getName()))
if not ports:
    errors.append("no scan_in ports")
for index, port in ports:
    chain = {"chain": index, "flops": [], "inverters": 0, "scan_out": None, "block": None, "error": None}
    chains.append(chain)
    net = port.getNet()
    if net is None:
        chain["error"] = f"scan_in[{index}] has no net"
        continue
    while True:
        loads = scan_loads(net)
        ends = [load for load in loads if load[0] == "port" and load[1].startswith("scan_out[")]
        flops = [load for load in loads if load[0] == "flop"]
        blocks = [load for load in loads if load[0] == "block"]
        if blocks and not chain["flops"] and len(blocks) + len(ends) + len(flops) == 1:
            chain["block"] = blocks[0][1].getName()
            break
        if len(ends) + len(flops) == 0:
            chain["error"] = f"chain stops after {len(chain['flops'])} flops on net {net.getName()}"
            break
        if len(ends) + len(flops) > 1:
            names = [load[1] if load[0] == "port" else load[1].getName() for load in ends + flops]
            chain["error"] = f"chain forks on net {net.getName()} into {', '.join(names[:4])}"
            break
        if ends:
            chain["scan_out"] = ends[0][1]
            chain["inverters"] += ends[0][2]
            break
        _, flop, inversions = flops[0]
        if flop.getName() in seen:
            chain["error"] = f"flop {flop.getName()} reached again, already on chain {seen[flop.getName()]}"
            break
        seen[flop.getName()] = index
        chain["flops"].append(flop.getName())
        chain["inverters"] += inversions
        net = flop.findITerm("QN").getNet()
        if net is None:
            chain["error"] = f"flop {flop.getName()} has no QN net"
            break
    if chain["scan_out"] is not None and chain["scan_out"] != f"scan_out[{index}]":
        chain["error"] = f"scan_in[{index}] arrives at {chain['scan_out']}"
    chain["length"] = len(chain["flops"])
    print(f"export: chain {index}: {chain['length']} flops, {chain['inverters']} inverters, "
          f"{chain['error'] or ('enters block ' + chain['block'] if chain['block'] else 'ends at ' + chain['scan_out'])}")

# Find scan flops that no chain reaches
orphans = sorted(inst.getName() for inst in block.getInsts()
                 if is_scan_flop(inst) and inst.getName() not in seen)
if orphans:
    errors.append(f"{len(orphans)} scan flops on no chain, first {orphans[0]}")
print(f"export: {len(seen)} flops on {len(chains)} chains, {len(orphans)} on none")

# Write the netlist for simulation
netlist = f"{out_dir}/netlist.v"
design.evalTclString(f"write_verilog {netlist}")
print(f"export: wrote {netlist}")

with open(f"{out_dir}/chains.json", "w") as file:
    json.dump({"database": in_db, "block": block.getName(), "chains": chains,
               "orphans": orphans, "errors": errors}, file, indent=1)
print(f"export: wrote {out_dir}/chains.json")
