#!/usr/bin/env python3
"""Print a cycle-by-cycle table of chosen signals from a VCD waveform.

Each row is one rising edge of the clock and shows the values that the
signals held just before it, which is what the registers take at that edge.

    wave_table.py WAVE.vcd --clock svb_tb.dut.clk_core \
        --signal NAME=svb_tb.dut.in_tready ... [--from T] [--to T] [--when NAME]

Times are in the waveform's own unit. --when keeps only the rows where
that column is nonzero, and --skip leaves out the first kept rows. The
script stops with an error for a signal that the waveform does not hold.
"""
import argparse
import sys


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("vcd")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--signal", action="append", default=[], help="COLUMN=full.path")
    parser.add_argument("--from", dest="start", type=int, default=0)
    parser.add_argument("--to", dest="stop", type=int, default=None)
    parser.add_argument("--rows", type=int, default=None, help="stop after this many rows")
    parser.add_argument("--when", default=None, help="keep rows where this column is nonzero")
    parser.add_argument("--skip", type=int, default=0, help="leave out this many kept rows first")
    parser.add_argument("--hex", action="store_true", help="print vectors in hex")
    return parser.parse_args()


def main():
    args = parse_args()
    columns = []
    for item in args.signal:
        if "=" not in item:
            sys.exit(f"wave_table: --signal wants COLUMN=path, got {item}")
        name, path = item.split("=", 1)
        columns.append((name, path))
    wanted = {path for _, path in columns} | {args.clock}
    ident_of = {}
    scope = []
    with open(args.vcd) as wave:
        for line in wave:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "$scope":
                scope.append(tokens[2])
            elif tokens[0] == "$upscope":
                scope.pop()
            elif tokens[0] == "$var":
                path = ".".join(scope + [tokens[4]])
                if path in wanted:
                    ident_of.setdefault(path, tokens[3])
            elif tokens[0] == "$enddefinitions":
                break
        names = [name for name, _ in columns]
        if args.when is not None and args.when not in names:
            sys.exit(f"wave_table: --when names no column: {args.when}")
        missing = sorted(wanted - set(ident_of))
        if missing:
            sys.exit("wave_table: not in the waveform: " + ", ".join(missing))
        clock_id = ident_of[args.clock]
        ids = {ident_of[path] for _, path in columns} | {clock_id}
        value = {ident: "x" for ident in ids}
        print(" ".join(["time"] + [name for name, _ in columns]))
        rows = 0
        skipped = 0
        now = 0
        pending = []

        def close_step():
            # Changes at one time step apply together; a rising clock among
            # them prints the values held before the step.
            nonlocal rows, skipped
            rose = any(ident == clock_id and bits == "1" for ident, bits in pending) and value[clock_id] != "1"
            if rose and now >= args.start:
                cells = [show(value[ident_of[path]], args.hex) for _, path in columns]
                kept = args.when is None or cells[names.index(args.when)] not in ("0", "x")
                if kept and skipped < args.skip:
                    skipped += 1
                elif kept:
                    print(" ".join([str(now)] + cells))
                    rows += 1
            for ident, bits in pending:
                value[ident] = bits
            pending.clear()

        for line in wave:
            if not line or line[0] == "$":
                continue
            head = line[0]
            if head == "#":
                close_step()
                if args.rows is not None and rows >= args.rows:
                    break
                now = int(line[1:])
                if args.stop is not None and now > args.stop:
                    break
                continue
            if head in "01xzXZ":
                ident = line[1:].strip()
                bits = head
            elif head in "bB":
                bits, ident = line[1:].split()
            else:
                continue
            if ident in ids:
                pending.append((ident, bits))
    return 0


def show(bits, as_hex):
    if any(c in "xXzZ" for c in bits):
        return "x"
    number = int(bits, 2)
    return format(number, "x") if as_hex else str(number)


if __name__ == "__main__":
    sys.exit(main())
