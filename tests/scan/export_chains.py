# Scan chain export
import json
import os
import re

from openroad import Design, Tech

in_db = os.environ["SCAN_DB"]
out_dir = os.environ["SCAN_OUT"]

tech = Tech()
design = Design(tech)

# Read a database, or link a small netlist with the kit's LEFs
if in_db.endswith(".v"):
    platform = f"{os.environ['FLOW_HOME']}/platforms/asap7/lef"
    tech.readLef(f"{platform}/asap7_tech_1x_201209.lef")
    for vt in ("L", "R", "SL"):
        tech.readLef(f"{platform}/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    design.readVerilog(in_db)
    top = re.search(r"^module\s+(\w+)", open(in_db).read(), re.M).group(1)
    design.link(top)
else:
    design.readDb(in_db)
block = design.getBlock()
print(f"export: read {in_db}, block {block.getName()}")

BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SEARCH_DEPTH = 64


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_flop(inst):
    return inst.getMaster().getName().startswith(("SDFH", "SDFL", "DFF", "ASYNC_DFF"))


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_root(net):
    """The clock port above a clock net, through buffers, inverters and clock gates."""
    for _ in range(SEARCH_DEPTH):
        if net is None:
            return None
        ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"]
        if ports:
            return ports[0].getName()
        term = driver(net)
        if term is None:
            return None
        inst = term.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif name.startswith(BUFFERS + INVERTERS):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def source_flop(net):
    """The flop that drives a net, through buffers and inverters alone, or None."""
    for _ in range(SEARCH_DEPTH):
        if net is None:
            return None
        term = driver(net)
        if term is None:
            return None
        inst = term.getInst()
        name = inst.getMaster().getName()
        if is_flop(inst):
            return inst
        if not name.startswith(BUFFERS + INVERTERS):
            return None
        net = inst.findITerm("A").getNet()
    return None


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

# Find each flop's clock port. A chain must stay on one clock.
clocks = {}
for inst in block.getInsts():
    if is_flop(inst):
        clocks[inst.getName()] = clock_root(inst.findITerm("CLK").getNet())
for chain in chains:
    found = sorted({clocks[name] or "no port" for name in chain["flops"]})
    chain["clock"] = found[0] if len(found) == 1 and found != ["no port"] else None
    if len(found) > 1 and not chain["error"]:
        first = {}
        for name in chain["flops"]:
            first.setdefault(clocks[name] or "no port", name)
        chain["error"] = "chain mixes clocks " + ", ".join(f"{clock} (first {name})" for clock, name in first.items())
    elif found == ["no port"] and not chain["error"]:
        chain["error"] = f"no clock port found above {chain['flops'][0]}"

# Find the first stages of crossings: flops whose D comes, through buffers and inverters alone, from a
# flop on another clock, where a synchroniser's first stage would stand. No chain may end on one.
first_stages = set()
for inst in block.getInsts():
    if not is_scan_flop(inst):
        continue
    source = source_flop(inst.findITerm("D").getNet())
    if source is not None and clocks.get(source.getName()) != clocks[inst.getName()]:
        first_stages.add(inst.getName())
        if len(first_stages) <= 5:
            print(f"export: first stage {inst.getName()} on {clocks[inst.getName()]}, "
                  f"from {source.getName()} on {clocks.get(source.getName())}")
for chain in chains:
    if chain["flops"] and chain["flops"][-1] in first_stages and not chain["error"]:
        chain["error"] = f"chain ends on the first stage {chain['flops'][-1]} of a crossing"
for chain in chains:
    if chain["flops"]:
        print(f"export: chain {chain['chain']} clock {chain['clock'] or 'not one port'}, "
              f"last flop {chain['flops'][-1]}")
print(f"export: {len(first_stages)} first stages of crossings, all in chains.json")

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
    json.dump({"database": in_db, "block": block.getName(), "chains": chains, "orphans": orphans,
               "first_stages": sorted(first_stages), "errors": errors}, file, indent=1)
print(f"export: wrote {out_dir}/chains.json")
