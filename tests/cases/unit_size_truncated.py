#!/usr/bin/env python3
import argparse

parser = argparse.ArgumentParser(description="copy of a synthesized netlist cut short")
parser.add_argument("good")
parser.add_argument("bad")
parser.add_argument("--fraction", type=float, default=0.9, help="share of the lines kept")
parser.add_argument("--close", action="store_true",
                    help="cut after a whole statement and close the module, so that only the cones are broken")
args = parser.parse_args()

with open(args.good) as source:
    lines = source.readlines()
kept = lines[:int(len(lines) * args.fraction)]
if args.close:
    while kept and not kept[-1].rstrip().endswith(";"):
        kept.pop()
    kept.append("endmodule\n")
with open(args.bad, "w") as out:
    out.writelines(kept)
print(f"{len(kept)} of {len(lines)} lines of {args.good} in {args.bad}")
