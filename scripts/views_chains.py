#!/usr/bin/env python3
# python3 views_chains.py [--check] NETLIST DOC
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_map  # noqa: E402
import scan_shift  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="scan chain table of the final netlist into a document")
    parser.add_argument("--check", action="store_true", help="compare the document's table, change nothing")
    parser.add_argument("netlist", help="netlist written from the final database")
    parser.add_argument("doc")
    args = parser.parse_args()
    try:
        kit = scan_shift.kit_paths()
        outputs = scan_shift.module_outputs([kit["cells"], kit["io"], kit["sram_64"], kit["sram_32"]])
        netlist = scan_shift.Netlist(*scan_shift.read_netlist(args.netlist, outputs), outputs)
        chains = scan_shift.trace_chains(netlist)
        body = [".. list-table::",
                "   :header-rows: 1",
                "   :widths: 10 20 20 16 16 18",
                "",
                "   * - Chain", "     - Scan in", "     - Scan out", "     - Flip-flops",
                "     - Lockup latches", "     - Shift cycles"]
        total = 0
        for number, chain in enumerate(chains):
            flops = sum(1 for element in chain["elements"] if element[1] == "flop")
            total += flops
            cells = [number, chain["in"], chain["out"], flops, len(chain["elements"]) - flops,
                     scan_shift.shift_cycles(chain["elements"])]
            body += [f"   * - {cells[0]}"] + [f"     - {cell}" for cell in cells[1:]]
        pad_map.rewrite(args.doc, "views_chains", body, args.check)
    except (scan_shift.Failure, pad_map.Failure, OSError) as error:
        print(f"views_chains: FAIL {error}")
        return 1
    print(f"views_chains: PASS {len(chains)} chains, {total} flip-flops, "
          f"{'match' if args.check else 'written to'} {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
