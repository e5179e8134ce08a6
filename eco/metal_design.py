#!/usr/bin/env python3
"""Metal revision design description"""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write design.json of the patched copy of the sources")
    parser.add_argument("design", help="the base's design.json")
    parser.add_argument("source", help="folder of the patched copy, relative to the project root")
    parser.add_argument("output", help="design.json to write")
    parser.add_argument("--drop-run", action="append", default=[],
                        help="a run of the patched bench to leave out of the list")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the RTL and the bench at the patched copy
    def patched(path):
        if not re.match(r"(rtl|tb|model)/", path):
            sys.exit(f"metal design: FAIL, {path} lies outside rtl/, tb/ and model/")
        return f"{args.source}/{path}"

    design["files"] = [patched(path) for path in design["files"]]
    design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
    design["model"] = patched(design["model"])

    # Take the runs from the patched bench's makefile
    with open(f"{args.source}/tb/tb.mk") as handle:
        match = re.search(r"^TB_RUNS := (.*)$", handle.read(), re.M)
    if not match:
        sys.exit(f"metal design: FAIL, no TB_RUNS line in {args.source}/tb/tb.mk")
    runs = match.group(1).split()
    for run in args.drop_run:
        if run not in runs:
            sys.exit(f"metal design: FAIL, run {run} is not in the patched bench")
        runs.remove(run)
    design["bench"]["plusargs"] = [f"+test={run}" for run in runs]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"metal design: {args.output} with {len(design['files'])} RTL files and {len(runs)} runs: {' '.join(runs)}")


if __name__ == "__main__":
    main()
