#!/usr/bin/env python3
# ------------------------------------------------------------------------
# env_floor_design.py  Design file of the envelope floor ECO's sign-off
# ------------------------------------------------------------------------
"""Write the design file of release 1.1 from the patched copy's design.json.

The sign-off of the ECO runs from the project's root, so every path of the
patched copy's design.json (RTL, bench, cases, specification, model, flow)
gains the copy's folder, and each bench run gets +case_root with the
copy's case folder, since the bench opens its cases relative to the folder
it runs in. Written by 'make env-floor-src'; the output is a build file.

    env_floor_design.py PATCHED_DESIGN_JSON COPY_FOLDER OUTPUT_JSON
"""

import json
import sys


def prefixed(folder, path):
    """A path of the copy, relative to the project's root."""
    if path is None:
        return None
    return f"{folder.rstrip('/')}/{path}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: env_floor_design.py PATCHED_DESIGN_JSON COPY_FOLDER OUTPUT_JSON")
    source, folder, output = sys.argv[1:]
    with open(source, encoding="utf-8") as handle:
        design = json.load(handle)

    for key in ("files", "inc"):
        design[key] = [prefixed(folder, path) for path in design.get(key) or []]
    for key in ("spec", "model"):
        design[key] = prefixed(folder, design.get(key))
    flow = design.get("flow")
    if flow:
        flow["config"] = prefixed(folder, flow["config"])
        flow["sdc"] = [prefixed(folder, path) for path in flow["sdc"]]

    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(folder, path) for path in bench.get(key) or []]
    case_root = prefixed(folder, "tests/cases/")
    if not bench["plusargs"]:
        sys.exit("env_floor_design.py: the patched design.json has no bench runs")
    bench["plusargs"] = [f"{run} +case_root={case_root}" for run in bench["plusargs"]]

    with open(output, "w", encoding="utf-8") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"env_floor_design.py: {output}, {len(design['files'])} RTL files, "
          f"{len(bench['plusargs'])} bench runs under {folder}")


if __name__ == "__main__":
    main()
