#!/usr/bin/env python3
"""Compare route estimates with extraction for one level's layout."""
import argparse
import re
import statistics
import sys


def read_slews(path):
    slews = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                raise SystemExit(f"{path}: unparsed line: {line.strip()}")
            slews[fields[0]] = (fields[1], float(fields[2]))
    if not slews:
        raise SystemExit(f"{path}: no pins")
    return slews


def read_spef(path, wanted):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if section == "names":
                match = re.match(r"^(\*\d+) (\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                current = None
                if name in wanted:
                    current = nets[name] = [float(fields[2]), 0.0]
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    current[1] += float(fields[3])
    return nets


def spread(values):
    values = sorted(values)
    if not values:
        return "none"
    return (f"median {statistics.median(values):.2f}, "
            f"10% {values[len(values) // 10]:.2f}, 90% {values[9 * len(values) // 10]:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="slews on route estimates")
    parser.add_argument("--extracted", required=True, help="slews on extracted wires")
    parser.add_argument("--estimate-spef", required=True)
    parser.add_argument("--extracted-spef", required=True)
    parser.add_argument("--limit", type=float, default=320.0, help="slew limit, ps")
    parser.add_argument("--over", type=float, default=100.0,
                        help="pins compared by slew have at least this extracted slew, ps")
    args = parser.parse_args()

    estimate = read_slews(args.estimate)
    extracted = read_slews(args.extracted)
    pins = sorted(set(estimate) & set(extracted))
    if not pins:
        raise SystemExit("no pin is in both lists")
    nets = {extracted[pin][0] for pin in pins}
    estimate_nets = read_spef(args.estimate_spef, nets)
    extracted_nets = read_spef(args.extracted_spef, nets)

    # SLEW
    ratios = [estimate[pin][1] / extracted[pin][1] for pin in pins if extracted[pin][1] >= args.over]
    worst = max(pins, key=lambda pin: extracted[pin][1])
    print(f"scan-enable pins in both layouts: {len(pins)} (of {len(estimate)} and {len(extracted)})")
    print(f"estimate over extracted slew, pins from {args.over:.0f} ps: {len(ratios)}, {spread(ratios)}")
    print(f"pins over {args.limit:.0f} ps: estimate {sum(estimate[pin][1] > args.limit for pin in pins)}, "
          f"extracted {sum(extracted[pin][1] > args.limit for pin in pins)}")
    print(f"worst extracted: {worst} {extracted[worst][1]:.1f} ps, estimate {estimate[worst][1]:.1f} ps")

    # WIRES
    both = [net for net in nets if net in estimate_nets and net in extracted_nets
            and extracted_nets[net][0] > 0 and extracted_nets[net][1] > 0]
    if not both:
        raise SystemExit("no net is in both parasitics files")
    print(f"nets in both parasitics files: {len(both)} of {len(nets)}")
    print(f"estimate over extracted capacitance: {spread([estimate_nets[n][0] / extracted_nets[n][0] for n in both])}")
    print(f"estimate over extracted resistance: {spread([estimate_nets[n][1] / extracted_nets[n][1] for n in both])}")
    missed = [pin for pin in pins if extracted[pin][1] >= args.over
              and estimate[pin][1] < 0.9 * extracted[pin][1]]
    print(f"pins whose estimate reads over 10% low: {len(missed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
