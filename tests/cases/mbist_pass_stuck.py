#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="copy of a netlist with the D input of one BIST pass flip-flop tied to 0")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--bit", type=int, default=3, help="pass bit of BIST_STATUS (0 to 8)")
args = parser.parse_args()

with open(args.netlist) as text:
    netlist = text.read()

# the flip-flop is named after its register, u_core.u_mbist.pass[N]
flop = re.compile(r"(\\u_core\.u_mbist\.pass\[%d\]\S*\s*\(.*?)\.D\([^()]*\)" % args.bit, re.S)
netlist, count = flop.subn(r"\1.D(1'b0)", netlist, count=1)
if count != 1:
    sys.exit(f"no pass[{args.bit}] flip-flop in {args.netlist}")

with open(args.copy, "w") as out:
    out.write(netlist)
print(f"{args.copy}: D of u_core.u_mbist.pass[{args.bit}] tied to 0")
