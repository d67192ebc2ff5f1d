import re
import sys

ENDPOINT_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def signoff_worst(path, count):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max" or fields[2] != "setup":
                continue
            endpoint = fields[5]
            slacks[endpoint] = min(float(fields[4]), slacks.get(endpoint, float("inf")))
    if not slacks:
        sys.exit(f"{path}: no setup slack rows")
    return sorted(slacks.items(), key=lambda item: item[1])[:count]


def stage_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = ENDPOINT_LINE.match(line.strip())
            if match:
                endpoint = match.group(1).replace("\\", "")
                slacks[endpoint] = min(float(match.group(4)), slacks.get(endpoint, float("inf")))
    if not slacks:
        sys.exit(f"{path}: no endpoint lines")
    return slacks


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: correlate.py SIGNOFF_STA_TSV COUNT STAGE=ENDPOINT_REPORT...")
    worst = signoff_worst(sys.argv[1], int(sys.argv[2]))
    stages = []
    for argument in sys.argv[3:]:
        name, path = argument.split("=", 1)
        stages.append((name, stage_slacks(path)))

    header = ["endpoint"] + [name for name, _ in stages] + ["sign-off"]
    rows = []
    for endpoint, slack in worst:
        row = [endpoint]
        for _, slacks in stages:
            row.append(f"{slacks[endpoint]:.3f}" if endpoint in slacks else "not listed")
        row.append(f"{slack:.3f}")
        rows.append(row)

    print(".. list-table::\n   :header-rows: 1\n")
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for cell in row[1:]:
            print(f"     - {cell}")


main()
