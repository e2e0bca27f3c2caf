"""Gap between the flow's estimated hold slack after the tree and the sign-off's
extracted hold slack at the fast corner, on the same endpoints; the margin that the tree
stage keeps is read from it.  Usage: hold_gap.py ESTIMATE.tsv EXTRACTED.tsv NEAR_PS"""
import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as file:
        for line in file:
            pin, slack = line.rstrip("\n").split("\t")
            slacks[pin] = float(slack)
    if not slacks:
        raise SystemExit(f"hold_gap: no slack in {path}")
    return slacks


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    estimate, extracted, near = read(sys.argv[1]), read(sys.argv[2]), float(sys.argv[3])
    common = sorted(set(estimate) & set(extracted))
    if not common:
        raise SystemExit("hold_gap: the two files share no endpoint")
    lines = [f"endpoints: {len(estimate)} estimated, {len(extracted)} extracted, {len(common)} in both"]
    for label, pins in (("all", common),
                        (f"estimated under {near:g} ps", [p for p in common if estimate[p] < near])):
        gaps = [estimate[p] - extracted[p] for p in pins]
        if not gaps:
            raise SystemExit(f"hold_gap: no endpoint in the set {label}")
        lines.append(
            f"{label}: {len(gaps)} endpoints, estimate minus extracted: median {statistics.median(gaps):.1f}, "
            f"90% {quantile(gaps, 0.90):.1f}, 99% {quantile(gaps, 0.99):.1f}, max {max(gaps):.1f} ps; "
            f"extracted under 0 ps: {sum(1 for p in pins if extracted[p] < 0)}")
    print("\n".join(lines))


main()
