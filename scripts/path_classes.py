import re
import sys

ENDPOINT_LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
CLASSES = [
    ("bank commands", r"^g_bank\[\d\]\.u_bank\.(addr_issue|.*command|.*issue)"),
    ("SRAM pins", r"u_sram/A_"),
    ("bank channel registers", r"^g_bank\[\d\]\."),
    ("writeback", r"u_writeback\.|u_wb"),
    ("tracker", r"u_tracker\."),
    ("counters", r"^u_stats\."),
    ("update queue", r"u_updq\."),
    ("replay queue", r"u_replayq\."),
    ("response path", r"u_rspq\.|u_steer\."),
    ("pipeline", r"^u_pipe\."),
    ("ports", r"^[a-z_]+(\[\d+\])?$"),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_classes.py ENDPOINT_REPORT")
    worst = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            match = ENDPOINT_LINE.match(line.strip())
            if match and match.group(5) == "VIOLATED":
                endpoint = match.group(1).replace("\\", "")
                worst[endpoint] = min(float(match.group(4)), worst.get(endpoint, 0.0))
    if not worst:
        sys.exit(f"{sys.argv[1]}: no violated endpoint")

    groups = {}
    for endpoint, slack in worst.items():
        name = next((label for label, pattern in CLASSES if re.search(pattern, endpoint)), "others")
        groups.setdefault(name, []).append((slack, endpoint))
    print(f"{'class':24} {'count':>6} {'worst':>8}  worst endpoint")
    for name, entries in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        slack, endpoint = min(entries)
        print(f"{name:24} {len(entries):6d} {slack:8.3f}  {endpoint}")


main()
