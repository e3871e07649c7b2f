#!/usr/bin/env python3
# Revision B design description

import argparse
import json
import sys

B_RUNS = ["+test=rev_b_vote", "+test=rev_b_overrun"]


def moved(path, folder, bench_folder):
    """Return a path of the frozen tree as it stands in the copy."""
    if path.startswith("rtl/"):
        return f"{folder}/{path}"
    if path.startswith("tb/"):
        return f"{bench_folder}/{path[len('tb/'):]}"
    return path


def main():
    parser = argparse.ArgumentParser(description="Write a design description for the patched copy")
    parser.add_argument("design", help="revision A's design description")
    parser.add_argument("folder", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--bench", help="folder of the bench to use, default FOLDER/tb")
    parser.add_argument("--a-runs", action="store_true", help="keep revision A's runs only")
    args = parser.parse_args()

    bench_folder = args.bench or f"{args.folder}/tb"
    with open(args.design) as handle:
        design = json.load(handle)

    # point every RTL and bench file at the copy
    design["files"] = [moved(path, args.folder, bench_folder) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path, args.folder, bench_folder) for path in bench["files"]]
    bench["inc"] = [moved(path, args.folder, bench_folder) for path in bench["inc"]]

    # add revision B's runs
    if not args.a_runs:
        bench["plusargs"] = bench["plusargs"] + [run for run in B_RUNS if run not in bench["plusargs"]]
    if len(bench["plusargs"]) > 12:
        print(f"rev_b_design: {len(bench['plusargs'])} runs, the bench allows 12", file=sys.stderr)
        return 1

    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
