#!/usr/bin/env python3
# ============================================================================
# liberty_check.py: top's Liberty port times against flat timing
# ============================================================================
"""Compare the port times of the top's Liberty with those of flat timing.

Usage: liberty_check.py CHECK_DIR RUN...

A run is a corner and a drive, as in slow_ideal. Reads
CHECK_DIR/flat_RUN.csv and CHECK_DIR/liberty_RUN.csv of each run,
written by liberty_check.tcl, and fails on a difference over the limit, on
a port time that one source has and the other lacks, and on an unreadable
file. The table gives the worst difference of each group and corner over
the drives.
"""
import re
import sys
from pathlib import Path

LIMIT_PS = 5.0
COLUMNS = [("setup", "setup"), ("hold", "hold"), ("output_max", "out max"), ("output_min", "out min")]
OTHER_KINDS = ("through_max", "through_min")


def read_times(path):
    if not path.is_file():
        raise SystemExit(f"liberty_check: {path} is missing")
    lines = path.read_text().splitlines()
    if not lines or lines[0] != "port,kind,edge,clock,ps":
        raise SystemExit(f"liberty_check: {path} has no header")
    footer = re.fullmatch(r"# rows (\d+)", lines[-1]) if len(lines) > 1 else None
    if not footer:
        raise SystemExit(f"liberty_check: {path} is cut short")
    times = {}
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split(",")
        if len(fields) != 5 or fields[1] not in dict(COLUMNS).keys() | set(OTHER_KINDS) or fields[2] not in ("rise", "fall"):
            raise SystemExit(f"liberty_check: {path}:{number}: unreadable line '{line}'")
        try:
            times[tuple(fields[:4])] = float(fields[4])
        except ValueError:
            raise SystemExit(f"liberty_check: {path}:{number}: '{fields[4]}' is no number")
    if len(times) != int(footer.group(1)):
        raise SystemExit(f"liberty_check: {path} holds {len(times)} rows, its footer {footer.group(1)}")
    if not times:
        raise SystemExit(f"liberty_check: {path} holds no port times")
    return times


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def main(arguments):
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    folder = Path(arguments[0])
    runs = arguments[1:]
    corners = list(dict.fromkeys(run.split("_")[0] for run in runs))

    worst = {}
    ports = {}
    failures = []
    compared = 0
    largest = (0.0, None)
    for run in runs:
        corner = run.split("_")[0]
        flat = read_times(folder / f"flat_{run}.csv")
        view = read_times(folder / f"liberty_{run}.csv")

        # Times in one source only
        for source, own, other in (("flat timing", flat, view), ("the Liberty", view, flat)):
            missing = sorted(key for key in own if key not in other)
            groups = sorted({group_of(key[0]) for key in missing})
            if missing:
                failures.append(f"{run}: {len(missing)} port times of {source} are missing from the other source, "
                                f"in {', '.join(groups)} (first {' '.join(missing[0])})")

        # Differences by group, kind and corner
        for key in sorted(flat.keys() & view.keys()):
            port, kind, edge, clock = key
            group = group_of(port)
            difference = view[key] - flat[key]
            slot = (group, corner, kind)
            if slot not in worst or abs(difference) > abs(worst[slot]):
                worst[slot] = difference
            ports.setdefault(group, set()).add(port)
            compared += 1
            if abs(difference) > abs(largest[0]):
                largest = (difference, (port, kind, edge, clock, run))
            if abs(difference) > LIMIT_PS:
                failures.append(f"{run}: {port} {kind} {edge} on {clock}: Liberty {view[key]:.2f} ps, "
                                f"flat {flat[key]:.2f} ps, {difference:+.2f} ps")

    # Table of the worst difference, Liberty minus flat, in ps
    kinds = list(COLUMNS)
    kinds += [(kind, kind.replace("_", " ")) for kind in OTHER_KINDS if any(slot[2] == kind for slot in worst)]
    header = f"{'group':<18} {'ports':>5} {'corner':<7}" + "".join(f" {title:>11}" for kind, title in kinds)
    print(f"Worst difference, Liberty minus flat timing, in ps, over the runs {', '.join(runs)}")
    print(header)
    print("-" * len(header))
    for group in sorted(ports):
        for corner in corners:
            cells = []
            for kind, title in kinds:
                value = worst.get((group, corner, kind))
                cells.append(f" {'-' if value is None else f'{value:+.2f}':>11}")
            print(f"{group:<18} {len(ports[group]):>5} {corner:<7}" + "".join(cells))
    print()

    if largest[1] is not None:
        port, kind, edge, clock, run = largest[1]
        print(f"liberty_check: {compared} port times compared, largest difference {largest[0]:+.2f} ps "
              f"({port} {kind} {edge} on {clock}, {run})")
    shown = failures[:40]
    for failure in shown:
        print(f"liberty_check: FAIL {failure}")
    if len(failures) > len(shown):
        print(f"liberty_check: FAIL and {len(failures) - len(shown)} more")
    if failures or compared == 0:
        raise SystemExit(1)
    print(f"liberty_check: PASS, every port time within {LIMIT_PS:.0f} ps of flat timing in {', '.join(runs)}")


if __name__ == "__main__":
    main(sys.argv[1:])
