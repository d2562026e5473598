import argparse
import hashlib
import os
import sys


def read_spef(path):
    # Design name, net count, whether every net is closed, the sums of resistance, ground and
    # coupling capacitance in the file's own units, and a digest of every line but the date
    design = None
    section = None
    open_net = None
    unclosed = []
    resistance = ground = coupling = 0.0
    nets = 0
    digest = hashlib.sha256()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DATE"):
                continue
            digest.update(line.encode())
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
                continue
            if line.startswith("*D_NET"):
                if open_net is not None:
                    unclosed.append(open_net)
                open_net = line.split()[1]
                nets += 1
                section = None
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                open_net = None
                section = None
                continue
            if line.startswith("*CONN"):
                section = None
                continue
            if section is None or not line[:1].isdigit():
                continue
            fields = line.split()
            if section == "res" and len(fields) == 4:
                resistance += float(fields[3])
            elif section == "cap" and len(fields) == 3:
                ground += float(fields[2])
            elif section == "cap" and len(fields) == 4:
                coupling += float(fields[3])
    if open_net is not None:
        unclosed.append(open_net)
    return {"design": design, "nets": nets, "unclosed": unclosed, "res": resistance, "ground": ground,
            "coupling": coupling, "digest": digest.hexdigest(), "mtime": os.path.getmtime(path)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", help="the database's block name")
    parser.add_argument("--nets", type=int, help="the database's signal nets with wires")
    parser.add_argument("--after", type=float, help="seconds since the epoch at which extraction started")
    parser.add_argument("spef", nargs="+", help="CORNER=PATH")
    args = parser.parse_args()

    failures = []
    figures = {}
    for item in args.spef:
        corner, path = item.split("=", 1)
        if not os.path.isfile(path):
            failures.append(f"{corner} has no SPEF {path}")
            continue
        figures[corner] = figure = read_spef(path)
        if not figure["nets"]:
            failures.append(f"{corner} holds no net")
        if figure["unclosed"]:
            more = len(figure["unclosed"]) - 1
            failures.append(f"{corner} is incomplete, net {figure['unclosed'][0]} has no *END"
                            + (f" ({more} more)" if more else ""))
        if args.design is not None and figure["design"] != args.design:
            failures.append(f"{corner} is written for {figure['design']}, not {args.design}")
        if args.nets is not None and figure["nets"] != args.nets:
            failures.append(f"{corner} holds {figure['nets']} nets where the database has {args.nets} with wires")
        if args.after is not None and int(figure["mtime"]) < int(args.after):
            failures.append(f"{corner} is older than this extraction")

    if figures:
        print(f"{'corner':8} {'nets':>7} {'R sum':>14} {'C ground':>10} {'C coupling':>11}  digest")
        for corner, figure in figures.items():
            print(f"{corner:8} {figure['nets']:7d} {figure['res']:14.1f} {figure['ground']:10.4f} "
                  f"{figure['coupling']:11.4f}  {figure['digest'][:16]}")

    # One RC model, so every corner must hold the first corner's parasitics line for line
    corners = list(figures)
    for corner in corners[1:]:
        if figures[corner]["digest"] != figures[corners[0]]["digest"]:
            failures.append(f"{corner} holds other parasitics than {corners[0]}")

    for failure in failures:
        print(f"spef_corners: FAIL, {failure}")
    if failures:
        return 1
    print(f"spef_corners: {', '.join(corners)} hold the same complete extraction of {args.design or 'the design'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
