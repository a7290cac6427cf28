# ---------------------------------------------------------------------------
# scan_plan.py : chain lengths and output senses from the chain report
# ---------------------------------------------------------------------------
"""Reads the scan chain report of the layout flow and writes scan_plan.hex
for the netlist testbench, one line a chain: [16] output inverted, [15:0]
length.

    python3 tests/netlist/scan_plan.py REPORT OUTPUT
"""

import sys

CHAINS = 11


def read_report(path):
    plan = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:4] != ["chain", "clock", "domain", "length"]:
        raise ValueError(f"{path}: no chain table at the top")
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            break
        chain, length, sense = int(fields[0]), int(fields[3]), fields[-1]
        if sense not in ("inverted", "true"):
            raise ValueError(f"{path}: chain {chain} has output '{sense}'")
        if chain in plan:
            raise ValueError(f"{path}: chain {chain} listed twice")
        plan[chain] = (length, sense == "inverted")
    return plan


def main(report, output):
    try:
        plan = read_report(report)
    except (OSError, ValueError) as error:
        print(f"FAIL  scan/report  {error}")
        return 1
    if sorted(plan) != list(range(CHAINS)):
        print(f"FAIL  scan/report  chains {sorted(plan)} instead of 0 to {CHAINS - 1}")
        return 1
    if any(length < 1 or length > 0xFFFF for length, _ in plan.values()):
        print("FAIL  scan/report  a chain length out of range")
        return 1
    with open(output, "w") as handle:
        for chain in range(CHAINS):
            length, inverted = plan[chain]
            handle.write(f"{int(inverted) << 16 | length:05x}\n")
    total = sum(length for length, _ in plan.values())
    print(f"PASS  scan/report  {CHAINS} chains, {total} flip-flops")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
