# Cell comparison of two layouts

import argparse
import re
import sys


def say(message):
    print(f"cells: {message}", flush=True)


# Read each component's master, status, place and orientation from a DEF
def components(path):
    cells = {}
    with open(path) as source:
        text = source.read()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"cells: FAIL {path} has no COMPONENTS section")
    for entry in match.group(2).split(";"):
        tokens = entry.replace("(", " ").replace(")", " ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise SystemExit(f"cells: FAIL unreadable component in {path}: {entry.strip()[:80]}")
        place = None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                place = tuple(tokens[index:index + 4]) if token != "UNPLACED" else (token,)
        cells[tokens[1]] = (tokens[2], place)
    if len(cells) != int(match.group(1)):
        raise SystemExit(f"cells: FAIL {path} declares {match.group(1)} components and lists {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the start layout")
    parser.add_argument("after", help="DEF of the revised layout")
    args = parser.parse_args()

    say(f"reading {args.before} and {args.after}")
    before = components(args.before)
    after = components(args.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])

    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        shown = ", ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
        say(f"{len(names)} {kind}" + (f": {shown}" if names else ""))
    if added or removed or resized or moved:
        say(f"FAIL the cells of {args.after} differ from those of {args.before}")
        return 1
    say(f"PASS {len(after)} cells, each with the same master, place and orientation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
