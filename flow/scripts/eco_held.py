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


OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "flow/scripts/run.tcl"]


class Route:
    """A held route in progress: the DEF that the next batch reads, and the batches so far."""

    def __init__(self, args, def_path, index):
        self.args = args
        self.def_path = def_path
        self.index = index
        self.blocked = []
        self.environment = dict(os.environ, HELD_LEFS=args.base + ".lefs", HELD_GUIDES=args.base + ".guide",
                                HELD_ITERATIONS=str(args.iterations))
        self.openroad = OPENROAD[:1] + ["-threads", os.environ["THREADS"]] + OPENROAD[1:]

    # Batches of at most size nets from west to east. The touched nets of later batches wait as
    # special nets without wires.
    def batches(self, names, size):
        args = self.args
        remaining = list(names)
        reports = []
        while remaining:
            step = f"{args.base}_{self.index}"
            prefix = f"{args.prefix}_{self.index}"
            with open(step + ".touched", "w") as handle:
                handle.write("\n".join(remaining) + "\n")
            held, count = write_shapes(self.def_path, args.tech_lef, set(remaining), step + ".shapes")
            log = os.path.join(args.logs, f"{prefix}_held.log")
            with open(log, "w") as handle:
                result = subprocess.run(self.openroad, stdout=handle, stderr=subprocess.STDOUT,
                                        env=dict(self.environment, STAGE="eco_held", HELD_PREFIX=prefix,
                                                 HELD_BATCH=str(size), HELD_DEF=self.def_path,
                                                 HELD_SHAPES=step + ".shapes", HELD_TOUCHED=step + ".touched",
                                                 HELD_ROUTED=step + "_routed.def"))
            if result.returncode:
                sys.exit(f"eco_held: the route of batch {self.index} failed, see {log}")
            batch = read_names(step + "_routed.def.nets")
            if not batch:
                sys.exit(f"eco_held: batch {self.index} routed no net")
            with open(log) as handle:
                found = re.search(r"eco_held: nets rerouted after DRT-1231: (.*)", handle.read())
            if found:
                self.blocked.extend(found.group(1).split())
            if splice_nets(self.def_path, step + "_routed.def", set(batch), step + "_spliced.def"):
                sys.exit(f"eco_held: batch {self.index} could not be spliced")
            reports.append(os.path.join(args.reports, f"{prefix}_drc.rpt"))
            print(f"eco_held: batch {self.index}, {held} nets held with {count} shapes, {len(batch)} routed",
                  flush=True)
            remaining = [name for name in remaining if name not in set(batch)]
            self.def_path = step + "_spliced.def"
            self.index += 1
        return reports

    # REPAIR PASSES
    # A held wire cannot give way, so a new cell placed under one (where fill stood) ends its route
    # with a short to it at the cell's pin. The nets that the markers name, held ones among them,
    # lose their wires and are routed again, while every other net stays held. They lie all over the
    # slice, and one session over the 106 nets of a pass passed 10 GB, so they go in as many batches
    # from west to east as the first pass had. The nets of one marker go in the same batch, since a
    # net routed alone against its partner's new wire shorted to it again.
    def repair(self, reports, touched, strips, passes, first=0):
        args = self.args
        routable = {net_name(text) for text in sections(self.def_path)[2]
                    if "USE POWER" not in text and "USE GROUND" not in text}
        for repair in range(first, first + passes):
            markers = [block for report in reports for block in marker_blocks(report)]
            names = {name for _, nets in markers for name in nets} & routable
            if not names:
                break
            released = sorted(names - set(touched))
            print(f"eco_held: repair {repair + 1}, {len(markers)} markers, {len(names)} nets routed again, "
                  f"{len(released)} of them held before", flush=True)
            kept = os.path.join(args.reports, f"{args.prefix}_kept_{repair}.rpt")
            with open(kept, "w") as out:
                for text, nets in markers:
                    if not nets & names:
                        out.write(text)
            reports = [kept]
            for group in marker_groups(markers, names, -(-len(names) // strips)):
                reports += self.batches(group, len(group))
            touched = touched + released
        return reports, touched

    def finish(self, reports, touched, start):
        args = self.args
        with open(args.report, "w") as out:
            for report in reports:
                with open(report) as handle:
                    out.write(handle.read())
        log = os.path.join(args.logs, f"{args.prefix}_splice.log")
        with open(log, "w") as handle:
            result = subprocess.run(self.openroad, stdout=handle, stderr=subprocess.STDOUT,
                                    env=dict(self.environment, STAGE="eco_splice", HELD_SPLICED=self.def_path,
                                             HELD_ODB=args.odb))
        if result.returncode or not os.path.exists(args.odb):
            sys.exit(f"eco_held: no database from {self.def_path}, see {log}")
        print(f"eco_held: {len(touched)} nets routed in {self.index} batches, {(time.time() - start) / 60:.1f} minutes")
        if self.blocked:
            print(f"eco_held: nets rerouted after DRT-1231: {' '.join(self.blocked)}")


# The nets of the markers in west-to-east batches of about size nets, each marker's nets together
def marker_groups(markers, names, size):
    parent = {name: name for name in names}

    def find(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    west = {}
    for text, nets in markers:
        nets = sorted(nets & names)
        box = re.search(r"bbox = \(([-\d.]+),", text)
        x = float(box.group(1)) if box else 0.0
        for name in nets[1:]:
            parent[find(name)] = find(nets[0])
        for name in nets:
            west[name] = min(west.get(name, x), x)
    groups = {}
    for name in sorted(names):
        groups.setdefault(find(name), []).append(name)
    batches = [[]]
    for group in sorted(groups.values(), key=lambda members: min(west[name] for name in members)):
        if batches[-1] and len(batches[-1]) + len(group) > size:
            batches.append([])
        batches[-1].extend(group)
    return batches


# The whole route of an ECO: batches of touched nets from west to east, each in a scratch session
# that holds every other routed net, each spliced into the DEF that the next batch reads, then the
# repair passes and the database from the last DEF. A route stopped after some batches goes on from
# the last spliced DEF (--resume, the batches done), and one whose repair passes ended with markers
# can be given more passes on its last DEF (--repair-from, the reports that stand).
def route(args):
    start = time.time()
    touched = read_names(args.base + ".touched")
    strips = -(-len(touched) // args.batch)
    if args.resume:
        work = Route(args, f"{args.base}_{args.resume - 1}_spliced.def", args.resume)
        reports = args.repair_from or [os.path.join(args.reports, f"{args.prefix}_{index}_drc.rpt")
                                       for index in range(args.resume)]
        print(f"eco_held: batches 0 to {args.resume - 1} taken as routed", flush=True)
    else:
        work = Route(args, args.base + ".def", 0)
        reports = work.batches(touched, args.batch)
    reports, touched = work.repair(reports, touched, strips, args.repairs, args.first_repair)
    work.finish(reports, touched, start)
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
    command.add_argument("--repairs", type=int, default=3, help="passes over the nets that markers name")
    command.add_argument("--resume", type=int, default=0, help="batches already routed by a stopped run")
    command.add_argument("--repair-from", nargs="*", help="with --resume, the marker reports that stand")
    command.add_argument("--first-repair", type=int, default=0, help="with --repair-from, passes already run")
    args = parser.parse_args()
    return {"hold": hold, "splice": splice, "route": route}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
