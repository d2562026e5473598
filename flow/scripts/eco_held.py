import argparse
import os
import re
import subprocess
import sys
import time


def layer_widths(tech_lef, dbu):
    widths = {}
    layer = None
    routing = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) > 1:
                layer, routing = words[1], False
            elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = round(float(words[1]) * dbu)
    return widths


def sections(path):
    """Units, non-default rule widths and the text of every net of the NETS section."""
    dbu = None
    rules = {}
    nets = []
    section = None
    rule = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "END" and len(words) > 1:
                section = None
            elif words[0] in ("NONDEFAULTRULES", "NETS"):
                section = words[0]
            elif section == "NONDEFAULTRULES":
                if words[0] == "-":
                    rule = words[1]
                    rules[rule] = {}
                for index, word in enumerate(words):
                    if word == "LAYER" and words[index + 2] == "WIDTH":
                        rules[rule][words[index + 1]] = int(words[index + 3])
            elif section == "NETS":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    nets.append(" ".join(entry))
                    entry = []
    return dbu, rules, nets


TOKEN = re.compile(r"\(|\)|[^\s()]+")


def shapes(text, widths, rules):
    """Rectangles and vias of one net's regular wiring, as odb draws them."""
    tokens = TOKEN.findall(text)
    name = tokens[1]
    rule = None
    for index, token in enumerate(tokens):
        if token == "NONDEFAULTRULE":
            rule = tokens[index + 1]
    start = None
    for index, token in enumerate(tokens):
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and tokens[index - 1] == "+":
            start = index
            break
    if start is None:
        return name, []
    result = []
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";") and index > start:
            if token == ";" or tokens[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                break
            index += 2
            continue
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            index += 1
            layer = tokens[index]
            index += 1
            taper = False
            point = None
            previous_ext = None
            while index < len(tokens) and tokens[index] not in ("NEW", ";", "+"):
                word = tokens[index]
                if word in ("TAPER",):
                    taper = True
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    index += 2
                elif word == "VIRTUAL":
                    raise ValueError(f"{name}: VIRTUAL wiring")
                elif word == "(":
                    values = []
                    index += 1
                    while tokens[index] != ")":
                        values.append(tokens[index])
                        index += 1
                    index += 1
                    x = point[0] if values[0] == "*" else int(values[0])
                    y = point[1] if values[1] == "*" else int(values[1])
                    ext = int(values[2]) if len(values) > 2 else None
                    width = widths[layer] if taper or rule is None else rules[rule].get(layer, widths[layer])
                    if point is not None:
                        begin = previous_ext if previous_ext is not None else width // 2
                        end = ext if ext is not None else width // 2
                        (x0, y0), (x1, y1) = point, (x, y)
                        if y0 == y1:
                            low, high = (x0, begin), (x1, end)
                            if x1 < x0:
                                low, high = (x1, end), (x0, begin)
                            result.append(("R", layer, low[0] - low[1], y0 - width // 2,
                                           high[0] + high[1], y0 + width - width // 2))
                        elif x0 == x1:
                            low, high = (y0, begin), (y1, end)
                            if y1 < y0:
                                low, high = (y1, end), (y0, begin)
                            result.append(("R", layer, x0 - width // 2, low[0] - low[1],
                                           x0 + width - width // 2, high[0] + high[1]))
                        else:
                            raise ValueError(f"{name}: a diagonal segment")
                    point = (x, y)
                    previous_ext = ext
                elif word == "RECT":
                    index += 2
                    dx0, dy0, dx1, dy1 = (int(value) for value in tokens[index:index + 4])
                    index += 5
                    result.append(("R", layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))
                else:
                    # A via at the last point ends the path in the router's output
                    result.append(("V", word, point[0], point[1]))
                    index += 1
                    if index < len(tokens) and tokens[index] == "(":
                        raise ValueError(f"{name}: a path goes on after via {word}")
            continue
        index += 1
    return name, result


def net_name(text):
    return TOKEN.findall(text)[1]


def read_names(path):
    with open(path) as handle:
        return [line.split()[0] for line in handle if line.strip()]


def write_shapes(def_path, tech_lef, touched, out):
    dbu, rules, nets = sections(def_path)
    widths = layer_widths(tech_lef, dbu)
    held = 0
    count = 0
    with open(out, "w") as handle:
        for text in nets:
            name, found = shapes(text, widths, rules)
            if name in touched or not found:
                continue
            held += 1
            for shape in found:
                count += 1
                handle.write(name + " " + " ".join(str(value) for value in shape) + "\n")
    return held, count


def hold(args):
    held, count = write_shapes(args.def_path, args.tech_lef, set(read_names(args.touched)), args.out)
    print(f"eco_held: {held} nets held, {count} shapes")
    return 0 if held else 1


# The routed nets of the scratch route take the place of their unrouted entries in the DEF that the
# ECO wrote before its route
def splice(args):
    return splice_nets(args.def_path, args.routed, set(read_names(args.touched)), args.out)


def splice_nets(def_path, routed_path, touched, out_path):
    _, _, routed_nets = sections(routed_path)
    routed = {}
    for text in routed_nets:
        name = net_name(text)
        if name in touched:
            routed[name] = text
    missing = touched - routed.keys()
    if missing:
        sys.exit(f"eco_held: the scratch route lacks {len(missing)} touched nets, {sorted(missing)[:5]}")
    replaced = 0
    section = None
    entry = []
    with open(def_path) as source, open(out_path, "w") as out:
        for line in source:
            words = line.split()
            if section == "NETS" and words and words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                section = None
            elif words and words[0] == "NETS":
                section = "NETS"
                out.write(line)
                continue
            if section != "NETS":
                out.write(line)
                continue
            entry.append(line)
            if line.rstrip().endswith(";"):
                text = "".join(entry)
                name = net_name(text)
                if name in routed:
                    out.write(routed[name].rstrip() + "\n")
                    replaced += 1
                else:
                    out.write(text)
                entry = []
    print(f"eco_held: {replaced} nets spliced")
    return 0 if replaced == len(touched) else 1


MARKER = re.compile(r"^violation type:")
SOURCES = re.compile(r"^\s*srcs:\s*(.*)$")


def marker_blocks(path):
    """The text of each marker of a router report, with the nets that it names."""
    blocks = []
    with open(path) as handle:
        for line in handle:
            if MARKER.match(line):
                blocks.append([line, set()])
            elif blocks:
                blocks[-1][0] += line
                found = SOURCES.match(line)
                if found:
                    blocks[-1][1] = {word[4:] for word in found.group(1).split() if word.startswith("net:")}
    return blocks


# The whole route of an ECO: batches of touched nets from west to east, each in a scratch session
# that holds every other routed net, each spliced into the DEF that the next batch reads, then the
# database from the last DEF
def route(args):
    base = args.base
    touched = read_names(base + ".touched")
    state = {"def": base + ".def", "index": 0}
    reports = []
    blocked = []
    start = time.time()
    environment = dict(os.environ, HELD_LEFS=base + ".lefs", HELD_GUIDES=base + ".guide",
                       HELD_ITERATIONS=str(args.iterations))
    openroad = ["openroad", "-threads", os.environ["THREADS"], "-no_init", "-no_splash", "-exit",
                "flow/scripts/run.tcl"]

    def route_batches(names, size):
        remaining = list(names)
        batch_reports = []
        while remaining:
            batch_index = state["index"]
            def_path = state["def"]
            step = f"{base}_{batch_index}"
            prefix = f"{args.prefix}_{batch_index}"
            with open(step + ".touched", "w") as handle:
                handle.write("\n".join(remaining) + "\n")
            held, count = write_shapes(def_path, args.tech_lef, set(remaining), step + ".shapes")
            log = os.path.join(args.logs, f"{prefix}_held.log")
            with open(log, "w") as handle:
                result = subprocess.run(openroad, stdout=handle, stderr=subprocess.STDOUT,
                                        env=dict(environment, STAGE="eco_held", HELD_PREFIX=prefix, HELD_BATCH=str(size),
                                                 HELD_DEF=def_path, HELD_SHAPES=step + ".shapes",
                                                 HELD_TOUCHED=step + ".touched", HELD_ROUTED=step + "_routed.def"))
            if result.returncode:
                sys.exit(f"eco_held: the route of batch {batch_index} failed, see {log}")
            batch = read_names(step + "_routed.def.nets")
            if not batch:
                sys.exit(f"eco_held: batch {batch_index} routed no net")
            with open(log) as handle:
                found = re.search(r"eco_held: nets rerouted after DRT-1231: (.*)", handle.read())
            if found:
                blocked.extend(found.group(1).split())
            if splice_nets(def_path, step + "_routed.def", set(batch), step + "_spliced.def"):
                sys.exit(f"eco_held: batch {batch_index} could not be spliced")
            batch_reports.append(os.path.join(args.reports, f"{prefix}_drc.rpt"))
            print(f"eco_held: batch {batch_index}, {held} nets held with {count} shapes, {len(batch)} routed")
            remaining = [name for name in remaining if name not in set(batch)]
            state["def"] = step + "_spliced.def"
            state["index"] = batch_index + 1
        return batch_reports

    # A route stopped after some batches goes on from the last spliced DEF
    if args.resume:
        state = {"def": f"{base}_{args.resume - 1}_spliced.def", "index": args.resume}
        reports = [os.path.join(args.reports, f"{args.prefix}_{index}_drc.rpt") for index in range(args.resume)]
        print(f"eco_held: batches 0 to {args.resume - 1} taken as routed")
    else:
        reports = route_batches(touched, args.batch)
    strips = -(-len(touched) // args.batch)

    # REPAIR PASSES
    # A held wire cannot give way, so a new cell placed under one (where fill stood) ends its route
    # with a short to it at the cell's pin. The nets that the markers name, held ones among them,
    # lose their wires and are routed again together, while every other net stays held. They lie all
    # over the slice, and one session over all of them passed 10 GB, so they go in as many batches
    # from west to east as the first pass had.
    routable = {net_name(text) for text in sections(state["def"])[2]
                if "USE POWER" not in text and "USE GROUND" not in text}
    for repair in range(args.repairs):
        markers = [block for report in reports for block in marker_blocks(report)]
        names = sorted({name for _, nets in markers for name in nets} & routable)
        if not names:
            break
        released = [name for name in names if name not in set(touched)]
        print(f"eco_held: repair {repair + 1}, {len(markers)} markers, {len(names)} nets routed again, "
              f"{len(released)} of them held before")
        kept = os.path.join(args.reports, f"{args.prefix}_kept_{repair}.rpt")
        with open(kept, "w") as out:
            for text, nets in markers:
                if not nets & set(names):
                    out.write(text)
        reports = [kept] + route_batches(names, -(-len(names) // strips))
        touched = touched + released

    with open(args.report, "w") as out:
        for report in reports:
            with open(report) as handle:
                out.write(handle.read())
    log = os.path.join(args.logs, f"{args.prefix}_splice.log")
    with open(log, "w") as handle:
        result = subprocess.run(openroad, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(environment, STAGE="eco_splice", HELD_SPLICED=state["def"],
                                         HELD_ODB=args.odb))
    if result.returncode or not os.path.exists(args.odb):
        sys.exit(f"eco_held: no database from {state['def']}, see {log}")
    print(f"eco_held: {len(touched)} nets routed in {state['index']} batches, {(time.time() - start) / 60:.1f} minutes")
    if blocked:
        print(f"eco_held: nets rerouted after DRT-1231: {' '.join(blocked)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="shapes of every routed net that the route must keep")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--touched", required=True, help="nets that the route may change, one a line")
    command.add_argument("--out", required=True)
    command = commands.add_parser("splice", help="the routed touched nets into the DEF before the route")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--touched", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("route", help="the whole route of an ECO, in batches")
    command.add_argument("--base", required=True, help="BASE.def, .guide, .lefs and .touched of the ECO")
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--prefix", required=True)
    command.add_argument("--iterations", type=int, required=True)
    command.add_argument("--batch", type=int, required=True)
    command.add_argument("--reports", required=True)
    command.add_argument("--logs", required=True)
    command.add_argument("--report", required=True, help="the markers of every batch")
    command.add_argument("--odb", required=True)
    command.add_argument("--repairs", type=int, default=2, help="passes over the nets that markers name")
    command.add_argument("--resume", type=int, default=0, help="batches already routed by a stopped run")
    args = parser.parse_args()
    return {"hold": hold, "splice": splice, "route": route}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
