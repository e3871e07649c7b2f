#!/usr/bin/env python3
# Content stamp for a flow stage

import hashlib
import pathlib
import sys

# Rewrite the stamp only when the inputs' names or contents change, so that a fresh
# checkout with new file dates does not redo stages whose inputs are the same.
stamp = pathlib.Path(sys.argv[1])
inputs = sys.argv[2:]
if not inputs:
    sys.exit(f"stamp: no inputs for {stamp}")

digest = hashlib.sha256()
for name in inputs:
    # Settings of a stage, given as "setting:NAME=VALUE", count like files
    if name.startswith("setting:"):
        digest.update(name.encode() + b"\0")
        continue
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: {name} is missing")
    digest.update(name.encode() + b"\0" + path.read_bytes() + b"\0")

text = digest.hexdigest() + "\n"
if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp} changed")
