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

else:
    raise SystemExit(f"bad: unknown fault {fault}")

# Write the copy with the unchanged chain record beside it
out_dir.mkdir(parents=True, exist_ok=True)
design.writeDb(str(out_dir / in_db.name))
shutil.copy(record_path, out_dir / "scan_chains.json")
print(f"bad: wrote {out_dir / in_db.name}")
