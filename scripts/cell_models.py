#!/usr/bin/env python3
"""Writes simulation models of the ASAP7 cells for every threshold voltage from the kit's RVT models."""

import argparse
import glob
import os
import sys

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT Verilog models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sources = []
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(args.kit, "asap7sc7p5t_%s_RVT_*.v" % group)))
        if not found:
            sys.exit("cell_models: no %s models in %s" % (group, args.kit))
        sources.append(found[0])
    # Empty modules of taps, fill and decaps, which a final netlist may still hold
    spacers = os.path.join(args.kit, "empty.v")
    if os.path.exists(spacers):
        sources.append(spacers)

    # The kit ships RVT only; the other flavours have the same functions under their own suffix.
    # Shared UDPs are guarded by ifdef in the kit's text, so repeating a file is safe.
    modules = 0
    with open(args.out, "w") as out:
        for path in sources:
            text = open(path).read()
            if "_ASAP7_75t_R" not in text:
                sys.exit("cell_models: %s names no RVT cell" % path)
            for flavour in FLAVOURS:
                out.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
                out.write("\n")
            modules += text.count("\nmodule ") * len(FLAVOURS)
    print("cell_models: %d modules from %d files into %s" % (modules, len(sources), args.out))


if __name__ == "__main__":
    main()
