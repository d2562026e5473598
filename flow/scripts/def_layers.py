"""Fails when a regular net of a DEF has wiring on a routing layer above the level's top layer.

The eco stage's full route once read its database from a DEF without a routing layer range and put
1,853 nets on M6 over the slice's top layer M5 (b12s, r38), which only sign-off's routing check
found. The final stage runs this on the DEF that it writes.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--top", required=True, help="the level's top routing layer, such as M5")
    parser.add_argument("--layers", required=True,
                        help="the kit's routing layers from the lowest, comma separated, such as M1,M2,...,M9")
    args = parser.parse_args()
    layers = args.layers.split(",")
    if args.top not in layers:
        sys.exit(f"def_layers: {args.top} is not among the routing layers {layers}")
    above = set(layers[layers.index(args.top) + 1:])
    section = None
    net = None
    offenders = {}
    nets = 0
    with open(args.def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS":
                section = "NETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                section = None
                continue
            if section != "NETS":
                continue
            if words[0] == "-":
                net = words[1]
                nets += 1
            for match in re.finditer(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)", line):
                if match.group(1) in above:
                    offenders.setdefault(net, match.group(1))
    if not nets:
        sys.exit(f"def_layers: {args.def_path} holds no regular net")
    if offenders:
        first = ", ".join(f"{name} on {layer}" for name, layer in list(offenders.items())[:5])
        sys.exit(f"def_layers: FAIL, {len(offenders)} of {nets} nets have wiring above {args.top}: {first}")
    print(f"def_layers: {nets} nets, none with wiring above {args.top}")


if __name__ == "__main__":
    main()
