#!/usr/bin/env python3
"""Bad input for scan-sim: a netlist copy with the link into flop 600 of chain 3 broken (SE or SI tied low)."""

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="chains.tsv of the netlist as stitched")
parser.add_argument("--pin", choices=["SE", "SI"], required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

rows = [row for row in csv.DictReader(open(args.chains), delimiter="\t")
        if row["chain"] == "3" and row["position"] == "600"]
if len(rows) != 1:
    sys.exit("scan_link_broken: chain 3 has no flop 600 in %s" % args.chains)
instance = rows[0]["instance"]

text = open(args.netlist).read()
start = text.find("\\" + instance + " ")
if start < 0:
    start = text.find(" " + instance + " ")
if start < 0:
    sys.exit("scan_link_broken: %s is not in %s" % (instance, args.netlist))
end = text.index(";", start)
statement, count = re.subn(r"\.%s\((\\\S+ |[^()]*?)\)" % args.pin, ".%s(1'b0)" % args.pin, text[start:end])
if count != 1:
    sys.exit("scan_link_broken: %s has no %s pin to tie" % (instance, args.pin))
open(args.out, "w").write(text[:start] + statement + text[end:])
print("scan_link_broken: %s of %s tied low in %s" % (args.pin, instance, args.out))
