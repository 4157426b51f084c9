"""Hold slack of the same endpoints in two readings of scripts/hold_reading.tcl.

hold_reading.py ESTIMATE EXTRACTED [MARGIN ...]
prints how much hold each endpoint lost from the estimate to the extraction, as quantiles
over the endpoints in both files, the endpoints that lost most, and for each margin given the
endpoints that lost more than it: an endpoint that the repair leaves at the margin ends below
zero once extracted when it loses more.
"""
import sys


def read(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            pin, slack = line.rsplit(None, 1)
            slacks[pin] = float(slack)
    return slacks


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    estimate, extracted = read(sys.argv[1]), read(sys.argv[2])
    margins = [float(value) for value in sys.argv[3:]]
    common = sorted(set(estimate) & set(extracted))
    if not common:
        print("hold_reading: no endpoint in both readings")
        return 1
    losses = sorted((estimate[pin] - extracted[pin], pin) for pin in common)
    print(f"hold_reading: {len(common)} endpoints in both readings ({len(estimate)} estimated, {len(extracted)} extracted)")
    for share in (0.5, 0.9, 0.99, 0.999, 1.0):
        index = min(len(losses) - 1, int(share * len(losses)))
        print(f"hold_reading: loss at the {share:.1%} quantile {losses[index][0]:+.1f} ps")
    for loss, pin in losses[-10:][::-1]:
        print(f"hold_reading: {loss:+.1f} ps  {pin}  (estimate {estimate[pin]:+.1f}, extracted {extracted[pin]:+.1f})")
    for margin in margins:
        short = [pin for loss, pin in losses if loss > margin]
        below = [pin for pin in common if extracted[pin] < 0]
        print(f"hold_reading: margin {margin:.0f} ps: {len(short)} endpoints lose more; "
              f"{len(below)} endpoints below zero as extracted")
    return 0


if __name__ == "__main__":
    sys.exit(main())
