#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import glob
import os
import re
import sys

BLOCK = re.compile(r"^[ \t]*(module|primitive)\s+(\w+)\b.*?^[ \t]*end\1\b[^\n]*\n", re.M | re.S)
RVT_SUFFIX = "_ASAP7_75t_R"
FLAVOUR_SUFFIXES = ("_ASAP7_75t_L", "_ASAP7_75t_SL")


def progress(message):
    print(f"cell_models: {message}", flush=True)


def kit_blocks(folder):
    """Modules and primitives of the kit's RVT model files, each once, by name."""
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        raise ValueError(f"no cell model in {folder}")
    files += glob.glob(os.path.join(folder, "empty.v"))
    blocks = {}
    for path in files:
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            blocks.setdefault((match.group(1), match.group(2)), match.group(0))
    if not any(kind == "module" for kind, _ in blocks):
        raise ValueError(f"no module in the models of {folder}")
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Write the kit's RVT cell models once, with copies renamed for the "
                                                 "LVT and SLVT cells.")
    parser.add_argument("output", help="Verilog file to write")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7",
                                                         "verilog", "stdcell"),
                        help="the kit's Verilog models (default $FLOW_HOME/platforms/asap7/verilog/stdcell)")
    args = parser.parse_args()

    try:
        blocks = kit_blocks(args.models)
        progress(f"{sum(kind == 'module' for kind, _ in blocks)} RVT cell models in {args.models}")

        # copy each RVT model under the LVT and SLVT names
        lines = ["`timescale 1ns/10ps"]
        names = set()
        for (kind, name), text in blocks.items():
            lines.append(text)
            names.add(name)
            if kind == "module" and name.endswith(RVT_SUFFIX):
                for suffix in FLAVOUR_SUFFIXES:
                    renamed = name[:-len(RVT_SUFFIX)] + suffix
                    lines.append(re.sub(rf"\b{name}\b", renamed, text, count=1))
                    names.add(renamed)

        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines))
        progress(f"wrote {len(names)} models to {args.output}")
    except (ValueError, OSError) as error:
        print(f"cell_models: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
