# SLVT share of cells
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
LIMIT_PCT = 35.0
LEVELS = ["ccs_pipe", "ccs_top"]
MACROS = {"fakeram_256x64", "fakeregfile_128x64", "fakeram_256x128", "ccs_pipe"}
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def finish(passed, figure, reason=""):
    if passed:
        print(f"CHECK PASS slvt {figure}")
        sys.exit(0)
    print(f"CHECK FAIL slvt {figure} {reason}".rstrip())
    sys.exit(1)


def masters_from_db(path):
    try:
        import odb
    except ImportError:
        finish(False, "-", f"{path} is a database, so run this script under openroad -python")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, str(path))
    except Exception as error:
        finish(False, "-", f"cannot read {path}: {error}")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        finish(False, "-", f"{path} holds no block")
    masters = []
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        masters.append((master.getName(), master.isBlock()))
    return masters


def masters_from_netlist(path):
    # Collect each module's instances, then expand from the module that nobody instantiates
    modules = {}
    current = None
    statement = ""
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "module":
            current = re.match(r"module\s+([\w$]+)", line).group(1)
            modules[current] = []
            statement = ""
            continue
        if words[0] == "endmodule":
            current = None
            continue
        if current is None:
            continue
        statement += " " + line
        if not line.endswith(";"):
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in KEYWORDS:
            modules[current].append(match.group(1))
        statement = ""
    if not modules:
        finish(False, "-", f"{path} holds no module")
    used = {name for names in modules.values() for name in names}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        finish(False, "-", f"{path} has {len(tops)} top modules")
    masters = []

    def expand(name):
        for master in modules[name]:
            if master in modules:
                expand(master)
            else:
                masters.append((master, master in MACROS))
    expand(tops[0])
    return masters


parser = argparse.ArgumentParser()
parser.add_argument("files", nargs="*", help="databases (.odb) or netlists (.v); default build/LEVEL/STAGE.odb")
parser.add_argument("--stage", default="6_final")
parser.add_argument("--limit", type=float, default=LIMIT_PCT)
args = parser.parse_args()

files = [pathlib.Path(name) for name in args.files]
if not files:
    files = [ROOT / "build" / level / f"{args.stage}.odb" for level in LEVELS]

worst = None
for path in files:
    print(f"slvt: reading {path}")
    if not path.is_file():
        finish(False, "-", f"missing {path}")
    masters = masters_from_db(path) if path.suffix == ".odb" else masters_from_netlist(path)

    # Count logic cells by threshold voltage
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = set()
    for name, is_block in masters:
        if is_block or name in MACROS:
            if name not in MACROS:
                unknown.add(name)
            continue
        match = CELL.match(name)
        if not match:
            unknown.add(name)
            continue
        if PHYSICAL.match(name):
            continue
        counts[match.group(1)] += 1
    if unknown:
        finish(False, "-", f"unknown cells in {path}: {' '.join(sorted(unknown)[:5])}")
    total = sum(counts.values())
    if total == 0:
        finish(False, "-", f"no logic cells in {path}")
    share = 100.0 * counts["SL"] / total
    print(f"slvt: {path.name}: {total} cells, LVT {counts['L']}, RVT {counts['R']}, "
          f"SLVT {counts['SL']} ({share:.2f}%)")
    if worst is None or share > worst[0]:
        worst = (share, path)

figure = f"{worst[0]:.2f}%"
if worst[0] > args.limit:
    finish(False, figure, f"SLVT above {args.limit:.0f}% of cells in {worst[1]}")
finish(True, figure)
