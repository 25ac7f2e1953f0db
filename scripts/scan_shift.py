#!/usr/bin/env python3
import argparse
import re
import sys

from floorplan import trace_chains
from layout import CheckError, Report, kit_lef_paths, read_def, read_lef, read_text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout_def", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    report = Report()
    try:
        masters, _, _ = read_lef(kit_lef_paths())
        chains, faults, _ = trace_chains(read_def(args.layout_def), masters, 16)
        log = read_text(args.log)
    except CheckError as error:
        report.check("scan_shift_input", "missing", "-", False)
        report.note(str(error))
        return 1

    # The bench finds the delay at which each chain repeats its input; it
    # must be the chain's length in the netlist, with the polarity that its
    # flops and inverters give.
    seen = {}
    for match in re.finditer(r"^chain (\d+): (\d+) flip-flops(, inverted)?$", log, re.M):
        seen[int(match.group(1))] = (int(match.group(2)), bool(match.group(3)))
    for match in re.finditer(r"^chain (\d+): no length", log, re.M):
        seen[int(match.group(1))] = None

    intact = 0
    for number, chain in enumerate(chains):
        if chain is None:
            report.note(f"chain {number}: not traced in the netlist")
            continue
        expected = (len(chain["flops"]), chain["inversions"] % 2 == 1)
        got = seen.get(number)
        if got == expected:
            intact += 1
        else:
            report.note(f"chain {number}: {expected[0]} flops{' inverted' if expected[1] else ''} in the netlist, "
                        f"simulation gave {'nothing' if got is None else got}")
    bench = re.search(r"^BENCH PASS$", log, re.M) is not None
    exit_code = re.search(r"^simulator exit (\d+)$", log, re.M)
    clean = bench and exit_code is not None and exit_code.group(1) == "0"
    report.check("scan_shift_chains_intact", intact, 16, intact == 16 and clean and len(seen) == 16)
    if not clean:
        report.note("the bench did not pass")
    for fault in faults:
        report.note(fault)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
