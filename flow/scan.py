# Scan flop substitution
import re

import odb


def replace_flops(block):
    """Replace each DFFHQN by the SDFH of the same drive and Vt, with SE on scan_en."""
    db = block.getDb()
    scan_en = block.findNet("scan_en")
    if scan_en is None:
        raise SystemExit("scan: the design has no scan_en net")
    count = 0
    for inst in list(block.getInsts()):
        match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(L|R|SL)", inst.getMaster().getName())
        if not match:
            continue
        scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}

        # swapMaster refuses masters with more pins, so the flop is made again under its own name
        inst.rename(name + "__old")
        scan_flop = odb.dbInst.create(block, scan_master, name)
        odb.dbInst.destroy(inst)
        for pin, net in nets.items():
            if net is not None:
                scan_flop.findITerm(pin).connect(net)
        if nets["QN"] is None:
            nets["QN"] = odb.dbNet.create(block, name + "_qn")
            scan_flop.findITerm("QN").connect(nets["QN"])
        scan_flop.findITerm("SE").connect(scan_en)

        # Tie SI to the flop's own QN until the chains are stitched. This keeps the pin loads and
        # the shift paths close to a stitched chain's, with no tie cells.
        scan_flop.findITerm("SI").connect(nets["QN"])
        count += 1
    print(f"scan: {count} flops replaced by SDFH, SE on scan_en")
    return count


def connect_clock_gates(block):
    """Put the test enable of every ICG on scan_en."""
    scan_en = block.findNet("scan_en")
    count = 0
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            pin = inst.findITerm("SE")
            if pin.getNet() != scan_en:
                pin.disconnect()
                pin.connect(scan_en)
            count += 1
    print(f"scan: {count} clock gates with SE on scan_en")
    return count
