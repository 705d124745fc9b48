# Routed-layout gate of the flow

import argparse
import re
import sys
from pathlib import Path

SLACK_LINE = re.compile(r"^final: (\w+) (setup|hold) worst (-?[\d.]+) ps, tns (-?[\d.]+) ps$", re.M)
ROUTE_LINE = re.compile(r"^(route|eco): (\d+) router violations$", re.M)


def pending_keys(path):
    """Read the keys of the pending list, one row each, with * as a wildcard."""
    keys = []
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), key) for pattern in keys)


def main():
    parser = argparse.ArgumentParser(description="Fail on router violations or negative slack that are not pending.")
    parser.add_argument("--design", default="svh_top")
    parser.add_argument("--route-log", type=Path, nargs="+", required=True,
                        help="logs of the routing stages, in flow order")
    parser.add_argument("--final-log", type=Path, required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    arguments = parser.parse_args()

    keys = pending_keys(arguments.pending)
    failed = 0

    # Count the violations that the router left
    texts = [path.read_text() for path in (*arguments.route_log, arguments.final_log) if path.exists()]
    counts = [int(match.group(2)) for text in texts for match in ROUTE_LINE.finditer(text)]
    if not counts:
        print("check_route: FAIL no router violation count in the logs")
        failed += 1
    else:
        left = counts[-1]
        key = f"{arguments.design}:routing"
        if left > 0 and not listed(key, keys):
            print(f"check_route: FAIL {left} router violations left, and {key} is not pending")
            failed += 1
        else:
            print(f"check_route: {left} router violations left{' (pending)' if left else ''}")

    # Read the final slack at each corner
    slacks = SLACK_LINE.findall(arguments.final_log.read_text()) if arguments.final_log.exists() else []
    if len(slacks) < 4:
        print(f"check_route: FAIL {len(slacks)} of 4 final slack lines found")
        failed += 1
    for scene, check, worst, total in slacks:
        key = f"{arguments.design}:slack:{check}/func/{scene.upper()}"
        if float(worst) < 0 and not listed(key, keys):
            print(f"check_route: FAIL {check} at {scene} is {worst} ps (total {total} ps), and {key} is not pending")
            failed += 1
        else:
            print(f"check_route: {check} at {scene} worst {worst} ps")

    print(f"check_route: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
