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


# The DEF escapes brackets in hierarchical names, the database and the router's reports may not
def plain(name):
    return name.replace("\\", "")


def write_shapes(def_path, tech_lef, touched, out):
    touched = {plain(name) for name in touched}
    dbu, rules, nets = sections(def_path)
    widths = layer_widths(tech_lef, dbu)
    held = 0
    count = 0
    with open(out, "w") as handle:
        for text in nets:
            name, found = shapes(text, widths, rules)
            if plain(name) in touched or not found:
                continue
            held += 1
            for shape in found:
                count += 1
                handle.write(name + " " + " ".join(str(value) for value in shape) + "\n")
    return held, count


# Signal nets whose wires come within a distance of a box, from a DEF. A marker that outlives a pass
# over its own nets lies where their held neighbours leave no room (trial 8 on b10s kept one M2
# short through four passes, r35), so later passes route those neighbours again too.
def nets_near(def_path, tech_lef, boxes, distance):
    dbu, rules, nets = sections(def_path)
    widths = layer_widths(tech_lef, dbu)
    margin = round(distance * dbu)
    scaled = [tuple(round(value * dbu) for value in box) for box in boxes]
    found = set()
    for text in nets:
        name, items = shapes(text, widths, rules)
        if plain(name) in ("VDD", "VSS"):
            continue
        for item in items:
            if item[0] == "R":
                x0, y0, x1, y1 = item[2:]
            else:
                x0 = x1 = item[2]
                y0 = y1 = item[3]
            if any(x0 - margin <= b[2] and b[0] - margin <= x1 and y0 - margin <= b[3] and b[1] - margin <= y1
                   for b in scaled):
                found.add(name)
                break
    return found


def marker_box(block):
    found = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
    if not found:
        sys.exit("eco_held: a marker has no box")
    return tuple(float(found.group(index)) for index in range(1, 5))


def hold(args):
    held, count = write_shapes(args.def_path, args.tech_lef, set(read_names(args.touched)), args.out)
    print(f"eco_held: {held} nets held, {count} shapes")
    return 0 if held else 1


# The routed nets of the scratch route take the place of their unrouted entries in the DEF that the
# ECO wrote before its route
def splice(args):
    return splice_nets(args.def_path, args.routed, set(read_names(args.touched)), args.out)


def splice_nets(def_path, routed_path, touched, out_path):
    touched = {plain(name) for name in touched}
    _, _, routed_nets = sections(routed_path)
    routed = {}
    for text in routed_nets:
        name = plain(net_name(text))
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
                name = plain(net_name(text))
                if name in routed:
                    out.write(routed[name].rstrip() + "\n")
                    replaced += 1
                else:
                    out.write(text)
                entry = []
    print(f"eco_held: {replaced} nets spliced")
    return 0 if replaced == len(touched) else 1


def marker_nets(paths):
    """Markers of the router's reports, each as its text and the signal nets that it names."""
    markers = []
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for block in re.split(r"(?m)^(?=violation type:)", text):
            if not block.startswith("violation type:"):
                continue
            found = re.search(r"srcs:(.*)", block)
            names = []
            if found:
                names = [word[4:] for word in found.group(1).split() if word.startswith("net:")]
            names = [name for name in names if name not in ("VDD", "VSS")]
            markers.append((block, names))
    return markers


# The whole route of an ECO: batches of touched nets from west to east, each in a scratch session
# that holds every other routed net, each spliced into the DEF that the next batch reads, then the
# database from the last DEF. A held net cannot make way, so a marker left against one is cleared in
# a further pass, in which every signal net that the markers name is routed again. Clock nets are
# among them, since on build8 a short against a leaf clock wire outlasted three passes of the other net.
def route(args):
    base = args.base
    touched = read_names(base + ".touched")
    remaining = list(touched)
    def_path = base + ".def"
    carried = []
    blocked = []
    batch_index = 0
    start = time.time()
    environment = dict(os.environ, HELD_LEFS=base + ".lefs", HELD_GUIDES=base + ".guide",
                       HELD_ITERATIONS=str(args.iterations), HELD_BATCH=str(args.batch))
    openroad = ["openroad", "-threads", os.environ["THREADS"], "-no_init", "-no_splash", "-exit",
                "flow/scripts/run.tcl"]
    route_pass = 1
    reports = []
    # A stopped or failed route goes on after its last batch. Each pass is one batch when every touched
    # net fits in one, so the last batch's report holds the markers that the next pass starts from.
    if args.resume:
        if len(touched) > args.batch:
            sys.exit("eco_held: --resume needs every touched net in one batch")
        batch_index = route_pass = args.resume
        def_path = f"{base}_{batch_index - 1}_spliced.def"
        reports = [os.path.join(args.reports, f"{args.prefix}_{batch_index - 1}_drc.rpt")]
        remaining = []
        print(f"eco_held: passes 1 to {route_pass} taken from batches 0 to {batch_index - 1}")
    while True:
        if remaining:
            reports = []
        while remaining:
            step = f"{base}_{batch_index}"
            prefix = f"{args.prefix}_{batch_index}"
            with open(step + ".touched", "w") as handle:
                handle.write("\n".join(remaining) + "\n")
            held, count = write_shapes(def_path, args.tech_lef, set(remaining), step + ".shapes")
            log = os.path.join(args.logs, f"{prefix}_held.log")
            with open(log, "w") as handle:
                result = subprocess.run(openroad, stdout=handle, stderr=subprocess.STDOUT,
                                        env=dict(environment, STAGE="eco_held", HELD_PREFIX=prefix, HELD_DEF=def_path,
                                                 HELD_SHAPES=step + ".shapes", HELD_TOUCHED=step + ".touched",
                                                 HELD_ROUTED=step + "_routed.def"))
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
            reports.append(os.path.join(args.reports, f"{prefix}_drc.rpt"))
            print(f"eco_held: pass {route_pass}, batch {batch_index}, {held} nets held with {count} shapes, "
                  f"{len(batch)} routed")
            done = {plain(name) for name in batch}
            remaining = [name for name in remaining if plain(name) not in done]
            def_path = step + "_spliced.def"
            batch_index += 1
        markers = marker_nets(reports)
        print(f"eco_held: pass {route_pass} leaves {len(markers)} markers")
        if not markers or route_pass >= args.passes:
            break
        again = set()
        for _, names in markers:
            again.update(names)
        if args.neighbours and route_pass >= args.neighbours_from:
            if args.neighbour_iterations:
                environment["HELD_ITERATIONS"] = str(args.neighbour_iterations)
            near = nets_near(def_path, args.tech_lef, [marker_box(block) for block, _ in markers], args.neighbours)
            print(f"eco_held: pass {route_pass + 1} adds {len(near - again)} nets within {args.neighbours} um "
                  f"of the markers")
            again.update(near)
        # A marker that names no net stays, since no later pass looks at it again
        carried += [block for block, names in markers if not names]
        remaining = sorted(again)
        route_pass += 1
        print(f"eco_held: pass {route_pass} routes {len(remaining)} nets named by the markers")
    with open(args.report, "w") as out:
        for block in carried:
            out.write(block)
        for report in reports:
            with open(report) as handle:
                out.write(handle.read())
    log = os.path.join(args.logs, f"{args.prefix}_splice.log")
    with open(log, "w") as handle:
        result = subprocess.run(openroad, stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(environment, STAGE="eco_splice", HELD_SPLICED=def_path, HELD_ODB=args.odb))
    if result.returncode or not os.path.exists(args.odb):
        sys.exit(f"eco_held: no database from {def_path}, see {log}")
    print(f"eco_held: {len(touched)} nets routed in {batch_index} batches, {(time.time() - start) / 60:.1f} minutes")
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
    command.add_argument("--passes", type=int, default=1, help="routes of the nets that markers name")
    command.add_argument("--resume", type=int, default=0, help="batches already routed and spliced")
    command.add_argument("--neighbours", type=float, default=0.0,
                         help="um around each marker within which other nets' wires are routed again too")
    command.add_argument("--neighbour-iterations", type=int, default=0,
                         help="router iterations of a pass that routes the markers' neighbours (0: --iterations)")
    command.add_argument("--neighbours-from", type=int, default=2,
                         help="the first pass whose markers bring their neighbours")
    command.add_argument("--reports", required=True)
    command.add_argument("--logs", required=True)
    command.add_argument("--report", required=True, help="the markers of every batch")
    command.add_argument("--odb", required=True)
    args = parser.parse_args()
    return {"hold": hold, "splice": splice, "route": route}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
