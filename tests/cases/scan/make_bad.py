# Broken scan databases
import json
import os
import shutil
from pathlib import Path

from openroad import Design, Tech

in_db = Path(os.environ["SCAN_DB"])
out_dir = Path(os.environ["SCAN_OUT"])
fault = os.environ["SCAN_FAULT"]

tech = Tech()
design = Design(tech)
design.readDb(str(in_db))
block = design.getBlock()
record_path = in_db.parent / "scan_chains.json"
record = json.load(open(record_path))["chains"]
chains = [chain["flops"] for chain in record]
numbers = [chain["chain"] for chain in record]

# Cut SE of the middle flop of the fourth chain in the record
if fault == "se_cut":
    flop = block.findInst(chains[3][len(chains[3]) // 2])
    flop.findITerm("SE").disconnect()
    print(f"bad: cut SE of {flop.getName()}, flop {len(chains[3]) // 2} of chain {numbers[3]}")

# Swap the SI nets of a flop in the third chain and one in the sixth
elif fault == "si_swap":
    first = block.findInst(chains[2][300]).findITerm("SI")
    second = block.findInst(chains[5][600]).findITerm("SI")
    first_net, second_net = first.getNet(), second.getNet()
    first.disconnect()
    second.disconnect()
    first.connect(second_net)
    second.connect(first_net)
    print(f"bad: swapped SI of flop 300 of chain {numbers[2]} and flop 600 of chain {numbers[5]}")

# Clock the middle flop of the first clk chain from the axi_clk chain's clock net
elif fault == "clock_mix":
    axi = [chain for chain in record if chain.get("clock") == "axi_clk"]
    if not axi:
        raise SystemExit("bad: no axi_clk chain in the record")
    flop = block.findInst(chains[0][len(chains[0]) // 2])
    axi_clock = block.findInst(axi[0]["flops"][0]).findITerm("CLK").getNet()
    flop.findITerm("CLK").disconnect()
    flop.findITerm("CLK").connect(axi_clock)
    print(f"bad: clocked {flop.getName()}, flop {len(chains[0]) // 2} of chain {numbers[0]}, "
          f"from {axi_clock.getName()}")

# Feed the last flop of the axi_clk chain from a clk flop, so that the chain ends on a crossing
elif fault == "first_stage_end":
    axi = [chain for chain in record if chain.get("clock") == "axi_clk"]
    if not axi:
        raise SystemExit("bad: no axi_clk chain in the record")
    flop = block.findInst(axi[0]["flops"][-1])
    source = block.findInst(chains[0][0]).findITerm("QN").getNet()
    flop.findITerm("D").disconnect()
    flop.findITerm("D").connect(source)
    print(f"bad: D of {flop.getName()}, last of chain {axi[0]['chain']}, now from {chains[0][0]}")

else:
    raise SystemExit(f"bad: unknown fault {fault}")

# Write the copy with the unchanged chain record beside it
out_dir.mkdir(parents=True, exist_ok=True)
design.writeDb(str(out_dir / in_db.name))
shutil.copy(record_path, out_dir / "scan_chains.json")
print(f"bad: wrote {out_dir / in_db.name}")
