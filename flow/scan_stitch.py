# Scan chain stitching
import fnmatch
import json
import os
import sys
import tomllib

import odb
from openroad import Design, Tech

design_name = os.environ["DESIGN"]
out_dir = os.environ["OUT_DIR"]
in_db = os.environ.get("IN_DB", f"{out_dir}/5_place.odb")
out_db = os.environ.get("OUT_DB", f"{out_dir}/6_scan.odb")

MAX_CHAIN = 1000
end_ungated = os.environ.get("SCAN_END_UNGATED", "0") == "1"
END_REACH_UM = 40
PORT_BUFFER = "BUFx2_ASAP7_75t_L"

tech = Tech()
design = Design(tech)
design.readDb(in_db)
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
print(f"scan: read {in_db}")


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_root(net):
    """Follow a clock net up through buffers, inverters and clock gates to its port."""
    for _ in range(64):
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        term = driver(net)
        if term is None:
            return None
        inst = term.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif name.startswith(("BUF", "INV", "CKINV", "HB")):
            net = inst.findITerm("A").getNet()
        else:
            return None
        if net is None:
            return None
    return None


def feeds_clock_gate(net, depth=3):
    """True when the net reaches a clock gate's enable, directly or through buffers and inverters."""
    for term in net.getITerms():
        inst = term.getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG") and term.isInputSignal():
            return True
        if depth and name.startswith(("BUF", "INV")) and term.isInputSignal():
            output = inst.findITerm("Y").getNet()
            if output is not None and feeds_clock_gate(output, depth - 1):
                return True
    return False


def sources(net, depth=6):
    """Flops and input ports that reach a net through at most depth combinational cells."""
    flops, ports, pending, seen = [], [], [(net, 0)], set()
    while pending:
        net, level = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        ports += [port.getName() for port in net.getBTerms() if port.getIoType() == "INPUT"]
        term = driver(net)
        if term is None:
            continue
        inst = term.getInst()
        name = inst.getMaster().getName()
        if name.startswith(("SDF", "DFF")):
            flops.append(inst)
            continue
        if inst.getMaster().isBlock() or name.startswith("ICG") or level >= depth:
            continue
        pending += [(other.getNet(), level + 1) for other in inst.getITerms() if other.isInputSignal()]
    return flops, ports


def plain_name(name):
    return name.replace("\\", "")


def matches(name, patterns):
    """A register by its instance name, its bus or its bit, as signoff's [[crossing]] names them."""
    name = plain_name(name)
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name, f"{pattern}_reg") or
               fnmatch.fnmatchcase(name, f"{pattern}[[]*[]]_reg") for pattern in patterns)


def crossing_entries():
    """Names in the [[crossing]] entries of the level's sign-off configuration."""
    path = f"signoff/{design_name}.toml"
    if not os.path.isfile(path):
        return [], []
    with open(path, "rb") as file:
        entries = tomllib.load(file).get("crossing", [])
    return ([name for entry in entries for name in entry.get("from", [])],
            [name for entry in entries for name in entry.get("to", [])])


def serpentine(flops, descending):
    """Order flops row by row, alternating direction, north to south or south to north."""
    rows = {}
    for flop in flops:
        rows.setdefault(flop.getLocation()[1], []).append(flop)
    ordered = []
    for index, y in enumerate(sorted(rows, reverse=descending)):
        ordered += sorted(rows[y], key=lambda flop: flop.getLocation()[0], reverse=index % 2 == 1)
    return ordered


def split_even(items, parts):
    size, extra = divmod(len(items), parts)
    groups, start = [], 0
    for part in range(parts):
        end = start + size + (1 if part < extra else 0)
        groups.append(items[start:end])
        start = end
    return groups


def by_clock_net(flops, descending):
    """Serpentine order within each clock net, nets taken by centroid, so that neighbours share a clock."""
    groups = {}
    for flop in flops:
        groups.setdefault(flop.findITerm("CLK").getNet().getName(), []).append(flop)
    def centroid(members):
        return sum(flop.getLocation()[1] for flop in members) / len(members)
    ordered = []
    for name in sorted(groups, key=lambda name: centroid(groups[name]), reverse=descending):
        ordered += serpentine(groups[name], descending)
    return ordered


def order_chains(flops, count):
    """Vertical strips of equal flop count, each run down its west half and up its east half."""
    by_x = sorted(flops, key=lambda flop: (flop.getLocation()[0], flop.getLocation()[1]))
    chains = []
    for strip in split_even(by_x, count):
        west, east = split_even(strip, 2)
        chains.append(by_clock_net(west, True) + by_clock_net(east, False))
    return chains


def qn_net(flop):
    return flop.findITerm("QN").getNet()


def place_near(inst, x, y):
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


# Collect scan flops by clock
flops = {}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    root = clock_root(inst.findITerm("CLK").getNet())
    if root is None:
        raise SystemExit(f"scan: no clock port found above {inst.getName()}")
    flops.setdefault(root, []).append(inst)

# Chains on the scan inputs that drive nothing yet. At the top the pipes' chains are wired in the RTL,
# and the last free chain is the axi_clk chain.
free = sorted(int(term.getName()[len("scan_in["):-1]) for term in block.getBTerms()
              if term.getName().startswith("scan_in[") and not any(True for _ in term.getNet().getITerms()))
if not free:
    raise SystemExit("scan: no free scan_in port")
plan = {"clk": free}
if "axi_clk" in flops:
    plan = {"clk": free[:-1], "axi_clk": free[-1:]}
print(f"scan: chains {', '.join(f'{clock} {ports[0]} to {ports[-1]}' for clock, ports in plan.items())}")
unknown = set(flops) - set(plan)
if unknown:
    raise SystemExit(f"scan: flops on clocks without chains: {sorted(unknown)}")
for clock, members in sorted(flops.items()):
    spares = sum(1 for flop in members if flop.getName().startswith("spare_"))
    print(f"scan: {len(members)} flops on {clock}, {spares} of them spares, {len(plan[clock])} chains")

# Find the first stages of crossings, which no chain may end on: the scan_out port behind the last flop
# is a functional load that the scan enable does not hold off, so the first stage would feed more than
# the next stage. A first stage takes data from a flop on another clock, from an input port whose other
# flops are mostly on another clock (rst_n into the axi_clk domain), or from a [[crossing]] entry's source,
# or sits in a synchronizer wrapper. A chain's first flop needs no such care, since scan_in reaches only
# its SI.
roots = {flop.getName(): clock for clock, members in flops.items() for flop in members}
fan_in = {name: sources(block.findInst(name).findITerm("D").getNet()) for name in roots}
port_clocks = {}
for name, (_, ports) in fan_in.items():
    for port in ports:
        if port not in ("scan_en",) and not port.startswith("scan_in"):
            port_clocks.setdefault(port, []).append(roots[name])
port_clock = {port: max(set(clocks), key=clocks.count) for port, clocks in port_clocks.items()}
crossing_from, crossing_to = crossing_entries()
first_stages = set()
for name, clock in roots.items():
    source_flops, source_ports = fan_in[name]
    if any(roots.get(source.getName(), clock) != clock for source in source_flops) or \
            any(port_clock.get(port, clock) != clock for port in source_ports) or \
            any(matches(source.getName(), crossing_from) for source in source_flops) or \
            any(matches(port, crossing_from) for port in source_ports) or \
            matches(name, crossing_to) or any("sync" in part for part in plain_name(name).split(".")[:-1]):
        first_stages.add(name)
print(f"scan: {len(first_stages)} flops are first stages of crossings "
      f"({len(crossing_from) + len(crossing_to)} names in [[crossing]] entries)")

record = {"design": design_name, "input": in_db, "chains": []}
long_chains = 0
for clock, ports in plan.items():
    chains = order_chains(flops.get(clock, []), len(ports))
    for port, chain in zip(ports, chains):
        if not chain:
            raise SystemExit(f"scan: chain {port} on {clock} is empty")

        # Keep a flop whose output reaches a clock gate, or a crossing's first stage, off the end of the chain
        def end_ready(flop, ungated=False):
            return not feeds_clock_gate(qn_net(flop)) and flop.getName() not in first_stages and \
                (not ungated or any(True for _ in flop.findITerm("CLK").getNet().getBTerms()))
        if end_ungated:
            # Move the nearest flop on the clock port's own net to the end, within END_REACH_UM of the last flop,
            # else the nearest flop that may end a chain. Sign-off takes the last flop as a port register of
            # scan_out, and a gated tree's leaf was 55.8 ps after the mean (cfg_wdata[108]_reg on r28's top).
            last_x, last_y = chain[-1].getLocation()
            def distance(flop):
                return abs(flop.getLocation()[0] - last_x) + abs(flop.getLocation()[1] - last_y)
            for ungated, reach in ((True, END_REACH_UM * dbu), (False, None)):
                if end_ready(chain[-1], ungated):
                    break
                candidates = [flop for flop in chain[:-1] if end_ready(flop, ungated) and
                              (reach is None or distance(flop) <= reach)]
                if candidates:
                    chosen = min(candidates, key=distance)
                    print(f"scan: chain {port} ends on {chosen.getName()} instead of {chain[-1].getName()}, "
                          f"{distance(chosen) / dbu:.1f} um away")
                    chain.remove(chosen)
                    chain.append(chosen)
                    break
            else:
                raise SystemExit(f"scan: every flop of chain {port} reaches a clock gate or starts a crossing")
        # Likewise start the chain on the nearest flop on the clock port's own net, since scan_in reaches the
        # first flop's SI and sign-off's port skew counts it too (u_snapshot.port_wdata[69]_reg, on the snapshot
        # writer's strip, read 70.8 ps after the mean at the top's tree in build/hb)
        if end_ungated and not end_ready(chain[0], True):
            first_x, first_y = chain[0].getLocation()
            candidates = [flop for flop in chain[1:-1] if end_ready(flop, True) and
                          abs(flop.getLocation()[0] - first_x) + abs(flop.getLocation()[1] - first_y) <= END_REACH_UM * dbu]
            if candidates:
                chosen = min(candidates, key=lambda flop: abs(flop.getLocation()[0] - first_x) +
                             abs(flop.getLocation()[1] - first_y))
                print(f"scan: chain {port} starts on {chosen.getName()} instead of {chain[0].getName()}")
                chain.remove(chosen)
                chain.insert(0, chosen)
        elif not end_ungated and not end_ready(chain[-1]):
            for index in range(len(chain) - 2, -1, -1):
                if end_ready(chain[index]):
                    chain[index], chain[-1] = chain[-1], chain[index]
                    break
            else:
                raise SystemExit(f"scan: every flop of chain {port} reaches a clock gate or starts a crossing")

        # Buffer the scan input port into the first flop
        scan_in = block.findBTerm(f"scan_in[{port}]")
        scan_out = block.findBTerm(f"scan_out[{port}]")
        if scan_in is None or scan_out is None:
            raise SystemExit(f"scan: no scan_in or scan_out port for chain {port}")
        in_net = scan_in.getNet()
        if any(True for _ in in_net.getITerms()):
            raise SystemExit(f"scan: scan_in[{port}] already drives {in_net.getName()}")
        buffer = odb.dbInst.create(block, db.findMaster(PORT_BUFFER), f"scan_in_buffer_{port}")
        buffered = odb.dbNet.create(block, f"scan_in_{port}_buffered")
        buffer.findITerm("A").connect(in_net)
        buffer.findITerm("Y").connect(buffered)
        core = block.getCoreArea()
        row_height = block.getRows()[0].getSite().getHeight()
        y = core.yMax() - row_height if scan_in.getBBox().yMin() > core.yMax() else core.yMin()
        place_near(buffer, scan_in.getBBox().xMin(), y)

        # Thread SI through the chain, each flop from the previous flop's QN
        previous = buffered
        for flop in chain:
            term = flop.findITerm("SI")
            term.disconnect()
            term.connect(previous)
            previous = qn_net(flop)

        # Drive the output port's buffer from the last flop instead of the tie cell
        out_buffer = driver(scan_out.getNet())
        if out_buffer is None:
            raise SystemExit(f"scan: scan_out[{port}] has no buffer")
        tie_net = out_buffer.getInst().findITerm("A").getNet()
        out_buffer.getInst().findITerm("A").disconnect()
        out_buffer.getInst().findITerm("A").connect(previous)
        if tie_net is not None and not any(True for _ in tie_net.getITerms()):
            odb.dbNet.destroy(tie_net)

        long_chains += len(chain) > MAX_CHAIN
        spares = sum(1 for flop in chain if flop.getName().startswith("spare_"))
        # Every SDFH stage inverts, since the cell has QN only
        inverting = len(chain) % 2 == 1
        record["chains"].append({
            "chain": port, "clock": clock, "length": len(chain), "spares": spares,
            "inverting": inverting, "scan_in": f"scan_in[{port}]", "scan_out": f"scan_out[{port}]",
            "first": chain[0].getName(), "last": chain[-1].getName(),
            "flops": [flop.getName() for flop in chain]})
        print(f"scan: chain {port} on {clock}: {len(chain)} flops ({spares} spares), "
              f"{'inverting' if inverting else 'non-inverting'}, ends at {chain[-1].getName()}")

# Remove a tie cell left without loads
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIELO") and not inst.getName().startswith("spare_"):
        net = inst.findITerm("L").getNet()
        if net is None or len(list(net.getITerms())) == 1:
            if net is not None:
                odb.dbNet.destroy(net)
            print(f"scan: removed unused tie cell {inst.getName()}")
            odb.dbInst.destroy(inst)

total = sum(chain["length"] for chain in record["chains"])
print(f"scan: {len(record['chains'])} chains, {total} flops, longest "
      f"{max(chain['length'] for chain in record['chains'])}, {long_chains} over {MAX_CHAIN}")
with open(f"{out_dir}/scan_chains.json", "w") as file:
    json.dump(record, file, indent=1)

design.evalTclString("global_connect")
design.writeDb(out_db)
print(f"scan: wrote {out_db}")
