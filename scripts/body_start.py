#!/usr/bin/env python3
"""Sums the body start measurement's runs into one report.

Each run's log must hold its settings line, its skipped-peaks line, its three histograms and its verdict, once
each; an error line, a missing or repeated line, or a line that does not parse fails the summary. The report gives,
over all runs, the peaks' places against the transmitted symbols' last samples, and the starts of the first bodies
after a lock, the settling bodies (1 to 7 after it) and the steady ones (8 and later) against the transmitted
bodies, in samples (positive: late).
"""

import argparse
import collections
import re
import sys

# Each line's name, the start by which it is known, and its form.
SECTIONS = {
    "settings": re.compile(r"^BODY START seed (\d+), (\d+) us, stream offsets [\d ]+, (\d+) bonded symbols read out$"),
    "skipped": re.compile(r"^SKIPPED peaks while locked, error beyond 16 samples: (\d+) (\d+) (\d+) (\d+)$"),
    "peaks": re.compile(r"^PEAKS \d+ \d+ \d+ \d+, from (-?\d+) to (-?\d+) samples against the symbol's last sample;"
                        r" histogram((?: -?\d+:\d+)+)$"),
    "first": re.compile(r"^FIRST bodies after a lock: (\d+), from (-?\d+) to (-?\d+) samples \(bound -?\d+ to -?\d+\);"
                        r" histogram((?: -?\d+:\d+)+)$"),
    "settling": re.compile(r"^SETTLING bodies 1 to 7 after a lock: (\d+), from (-?\d+) to (-?\d+) samples"
                           r" \(bound -?\d+ to -?\d+\); histogram((?: -?\d+:\d+)+)$"),
    "steady": re.compile(r"^STEADY bodies 8 and later after a lock: (\d+), from (-?\d+) to (-?\d+) samples"
                         r" \(bound -?\d+ to -?\d+\); histogram((?: -?\d+:\d+)+)$"),
    "verdict": re.compile(r"^ok body start seed (\d+)$"),
}
STARTS = {"settings": "BODY START", "skipped": "SKIPPED", "peaks": "PEAKS", "first": "FIRST",
          "settling": "SETTLING", "steady": "STEADY", "verdict": "ok body start"}


def histogram(text):
    counts = collections.Counter()
    for item in text.split():
        place, count = item.split(":")
        counts[int(place)] += int(count)
    return counts


def read_log(path):
    found = {}
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("ERROR") or line.startswith("FAIL"):
                raise ValueError(f"{path}: {line}")
            for name, pattern in SECTIONS.items():
                if line.startswith(STARTS[name]):
                    match = pattern.match(line)
                    if not match:
                        raise ValueError(f"{path}: line does not parse: {line}")
                    if name in found:
                        raise ValueError(f"{path}: {name} line given twice")
                    found[name] = match
    missing = [name for name in SECTIONS if name not in found]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)} line")
    return found


def share(counts, bound):
    total = sum(counts.values())
    return sum(n for place, n in counts.items() if abs(place) <= bound) / total


def describe(counts):
    return " ".join(f"{place}:{counts[place]}" for place in sorted(counts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    peaks = collections.Counter()
    bodies = {name: collections.Counter() for name in ("first", "settling", "steady")}
    skipped = 0
    symbols = 0
    seeds = []
    try:
        for path in args.logs:
            found = read_log(path)
            seeds.append(int(found["settings"].group(1)))
            symbols += int(found["settings"].group(3))
            skipped += sum(int(n) for n in found["skipped"].groups())
            peaks += histogram(found["peaks"].group(3))
            for name, counts in bodies.items():
                counts += histogram(found[name].group(4))
                if int(found[name].group(1)) != sum(histogram(found[name].group(4)).values()):
                    raise ValueError(f"{path}: the {name} bodies' count and histogram differ")
    except (OSError, ValueError) as problem:
        print(f"FAIL body start: {problem}")
        return 1
    if not peaks or not all(bodies.values()):
        print("FAIL body start: no peaks, or no first, settling or steady bodies measured")
        return 1
    first = bodies["first"]
    later = bodies["settling"] + bodies["steady"]

    lines = [
        f"runs: {len(seeds)} (seeds {min(seeds)} to {max(seeds)}), {symbols} bonded symbols read out",
        f"peaks: {sum(peaks.values())}, from {min(peaks)} to {max(peaks)} samples against the symbol's last sample,"
        f" {100 * share(peaks, 2):.1f}% within 2",
        f"  histogram {describe(peaks)}",
        f"peaks skipped by a locked flywheel: {skipped}",
        f"first bodies after a lock: {sum(first.values())}, from {min(first)} to {max(first)} samples,"
        f" each where its lock's peak lies",
        f"  histogram {describe(first)}",
    ]
    for name, text in (("settling", "settling bodies (1 to 7 after a lock)"),
                       ("steady", "steady bodies (8 and later after a lock)")):
        counts = bodies[name]
        lines += [
            f"{text}: {sum(counts.values())}, from {min(counts)} to {max(counts)} samples,"
            f" {100 * share(counts, 2):.2f}% within 2, {100 * share(counts, 3):.2f}% within 3",
            f"  histogram {describe(counts)}",
        ]
    lines += [
        f"later bodies, both together: {sum(later.values())}, from {min(later)} to {max(later)} samples,"
        f" {100 * share(later, 2):.2f}% within 2, {100 * share(later, 3):.2f}% within 3",
    ]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    steady = bodies["steady"]
    print(f"ok body start: {len(seeds)} runs, later bodies from {min(later)} to {max(later)} samples,"
          f" steady ones from {min(steady)} to {max(steady)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
