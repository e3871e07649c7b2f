# Root clock gates held open, for the power ratio check
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"(ICGx\d_ASAP7_75t_\w+ \\u_\w+\.u_\w+\.u_icg\s*\((?:[^;]*?))\.ENA\([^)]*\)", re.S)
text, count = pattern.subn(r"\1.ENA(1'b1)", text)
if count == 0:
    sys.exit("open_root_gates: no root clock gate found")
open(target, "w").write(text)
print(f"open_root_gates: {count} root clock gates held open in {target}")
