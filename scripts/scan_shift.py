import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
THRESHOLD_SUFFIXES = ["R", "L", "SL"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
MAX_CHAIN = 400
MARGIN = 100


class CheckError(Exception):
    pass


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    return path


def need_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not on PATH")


# CELL MODELS
def cell_library(folder):
    """The kit's RVT models, repeated for each threshold flavour, as one run-time file."""
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "asap7_cells.v"
    sources = [need_file(KIT_MODELS / name, "cell model") for name in MODEL_FILES]
    if target.exists() and all(target.stat().st_mtime > source.stat().st_mtime for source in sources + [Path(__file__)]):
        return target
    primitives = {}
    modules = []
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match[1], match[0])
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.append(plain_model(match[0]))
    lines = ["`timescale 1ns/10ps"]
    lines += primitives.values()
    for suffix in THRESHOLD_SUFFIXES:
        for body in modules:
            lines.append(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", rf"\g<1>{suffix}", body, flags=re.M))
    # Written aside and renamed, since several checks can build the same file at once
    partial = folder / f"asap7_cells.{os.getpid()}.v"
    partial.write_text("\n\n".join(lines) + "\n")
    partial.replace(target)
    return target


def plain_model(body):
    # The specify block drives the delayed_* copies of the inputs. It is dropped, so the copies are
    # assigned straight from the pins instead, which keeps the model zero-delay and quiet in Icarus.
    body = re.sub(r"^\s*specify.*?endspecify\s*$", "", body, flags=re.M | re.S)
    assigns = []
    for declaration in re.findall(r"^\s*wire\s+(delayed_[^;]*);", body, re.M):
        for name in declaration.split(","):
            name = name.strip()
            assigns.append(f"\tassign {name} = {name[len('delayed_'):]};")
    if assigns:
        body = re.sub(r"^endmodule", "\n".join(assigns) + "\nendmodule", body, flags=re.M)
    return body


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, width)
        self.instances = []      # (master, name, {pin: [bits]})
        self.aliases = {}        # net -> net, from assign statements


def identifier(token):
    token = token.strip()
    return token[1:].strip() if token.startswith("\\") else token


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expression_bits(text, widths):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in split_top(text[1:-1]):
            bits += expression_bits(part, widths)
        return bits
    constant = re.fullmatch(r"(\d+)'[bB]([01xzXZ_]+)", text)
    if constant:
        return ["1'b" + digit for digit in constant[2].replace("_", "")][-int(constant[1]):]
    if text.startswith("\\"):
        return [identifier(text)]
    ranged = re.fullmatch(r"(\w+)\s*\[(\d+)\s*:\s*(\d+)\]", text)
    if ranged:
        high, low = int(ranged[2]), int(ranged[3])
        step = -1 if high >= low else 1
        return [f"{ranged[1]}[{bit}]" for bit in range(high, low + step, step)]
    if re.fullmatch(r"\w+\s*\[\d+\]", text):
        return [text.replace(" ", "")]
    if text in widths and widths[text] > 1:
        return [f"{text}[{bit}]" for bit in range(widths[text] - 1, -1, -1)]
    return [text]


def read_netlist(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(.*?)\bendmodule\b", text, re.S):
        module = Module(identifier(match[1]))
        widths = {}
        for statement in match[2].split(";"):
            statement = statement.strip()
            declared = re.match(r"(input|output|inout|wire)\s*(\[(\d+)\s*:\s*(\d+)\])?\s*(.*)$", statement, re.S)
            if declared:
                width = abs(int(declared[3]) - int(declared[4])) + 1 if declared[2] else 1
                for name in split_top(declared[5]):
                    name = identifier(name)
                    widths[name] = max(width, widths.get(name, 1))
                    if declared[1] != "wire":
                        module.ports[name] = (declared[1], width)
                continue
            assigned = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assigned:
                left = expression_bits(assigned[1], widths)
                right = expression_bits(assigned[2], widths)
                for target, source in zip(left, right):
                    module.aliases[target] = source
                continue
            instance = re.match(r"(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
            if instance and instance[1] not in {"module", "input", "output", "wire", "assign"}:
                pins = {}
                for connection in split_top(instance[3]):
                    pin = re.match(r"\s*\.(\\\S+|\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if pin:
                        pins[identifier(pin[1])] = expression_bits(pin[2], widths)
                module.instances.append((identifier(instance[1]), identifier(instance[2]), pins))
        modules[module.name] = module
    if not modules:
        raise CheckError(f"{path} holds no module")
    return modules


def write_netlist_from_db(odb, netlist, log):
    need_tool("openroad")
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    with open(log, "w") as handle:
        done = subprocess.run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", str(script)],
                              stdout=handle, stderr=subprocess.STDOUT)
    if done.returncode or not netlist.is_file():
        raise CheckError(f"openroad could not write the netlist of {odb}, see {log}")


def stub_modules(modules, known, target):
    """Empty modules for masters with no model (SRAM macros, taps, fill), so their outputs float."""
    pins = {}
    for module in modules.values():
        for master, _, connections in module.instances:
            if master in known or master in modules:
                continue
            entry = pins.setdefault(master, {})
            for pin, bits in connections.items():
                entry[pin] = max(entry.get(pin, 1), len(bits))
    lines = []
    for master, entry in sorted(pins.items()):
        ports = ", ".join(entry)
        lines.append(f"module {master} ({ports});")
        for pin, width in entry.items():
            lines.append(f"  input [{width - 1}:0] {pin};" if width > 1 else f"  input {pin};")
        lines.append("endmodule\n")
    target.write_text("\n".join(lines))
    return sorted(pins)


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


def canonical(module, net):
    """One name for each group of nets joined by assign statements."""
    if not hasattr(module, "groups"):
        parent = {}

        def find(name):
            while parent.get(name, name) != name:
                name = parent[name] = parent.get(parent[name], parent[name])
            return name

        for target, source in module.aliases.items():
            if source.startswith("1'b"):
                continue
            first, second = find(target), find(source)
            if first != second:
                parent[max(first, second)] = min(first, second)
        module.groups = {name: find(name) for name in list(parent)}
    return module.groups.get(net, net)


# CHAIN TRACE
class Tracer:
    """Follows scan data through buffers and inverters to the next SI pin, slice chain or scan_out port."""

    def __init__(self, modules, top, slice_chains=None):
        self.module = modules[top]
        self.modules = modules
        self.slice_chains = slice_chains or {}
        self.loads = {}
        for master, name, pins in self.module.instances:
            outputs = self.output_pins(master)
            for pin, bits in pins.items():
                if pin in outputs:
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(self.resolve(bit), []).append((master, name, pin, index))
        self.instances = {name: (master, pins) for master, name, pins in self.module.instances}
        self.port_of_net = {}
        for port, (direction, width) in self.module.ports.items():
            if direction == "output":
                for bit in range(width):
                    name = f"{port}[{bit}]" if width > 1 else port
                    self.port_of_net.setdefault(self.resolve(name), []).append(name)

    def resolve(self, net):
        return canonical(self.module, net)

    def output_pins(self, master):
        if master in self.modules:
            return {port for port, (direction, _) in self.modules[master].ports.items() if direction == "output"}
        return OUTPUT_PINS | {"rd_out", "rdata_out"}

    def next_stage(self, net):
        """(kind, detail, inversions) reached from net through buffers and inverters."""
        found = []
        frontier = [(self.resolve(net), 0)]
        visited = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            for port in self.port_of_net.get(net, []):
                if port.startswith("scan_out"):
                    found.append(("port", port, inverted))
            for master, name, pin, index in self.loads.get(net, []):
                if re.match(r"(BUF|HB)\w*_ASAP7", master) and pin == "A":
                    frontier.append((self.resolve(self.instances[name][1]["Y"][0]), inverted))
                elif re.match(r"INV\w*_ASAP7", master) and pin == "A":
                    frontier.append((self.resolve(self.instances[name][1]["Y"][0]), inverted + 1))
                elif pin == "SI":
                    found.append(("flop", name, inverted))
                elif master in self.slice_chains and pin == "scan_in":
                    width = len(self.instances[name][1]["scan_in"])
                    found.append(("slice", (name, width - 1 - index), inverted))
        return found

    def trace(self, chain):
        """Flops in order, inversions from port to port, and the scan_out port reached (or a reason)."""
        flops = []
        inversions = 0
        net = f"scan_in[{chain}]"
        for _ in range(100000):
            stages = self.next_stage(net)
            if not stages:
                return flops, inversions, None, f"ends after {len(flops)} flops at a net that reaches no SI pin or scan_out"
            if len(stages) > 1:
                names = ", ".join(str(stage[1]) for stage in stages[:3])
                return flops, inversions, None, f"forks after {len(flops)} flops into {names}"
            kind, detail, inverted = stages[0]
            inversions += inverted
            if kind == "port":
                return flops, inversions, detail, None
            if kind == "flop":
                master, pins = self.instances[detail]
                if "QN" not in pins:
                    return flops, inversions, None, f"reaches {detail} ({master}), which has no QN"
                flops.append(detail)
                inversions += 1
                net = pins["QN"][0]
            else:
                name, bit = detail
                master, pins = self.instances[name]
                inner = self.slice_chains[master].get(bit)
                if inner is None or inner["error"]:
                    return flops, inversions, None, f"enters {name} scan_in[{bit}], whose own chain is broken"
                if inner["end"] != f"scan_out[{bit}]":
                    return flops, inversions, None, f"leaves {name} by {inner['end']}, not scan_out[{bit}]"
                flops += [f"{name}/{flop}" for flop in inner["flops"]]
                inversions += inner["inversions"]
                width = len(pins["scan_out"])
                net = pins["scan_out"][width - 1 - bit]
        return flops, inversions, None, "does not end"


def trace_all(modules, top, chains, slice_chains=None):
    tracer = Tracer(modules, top, slice_chains)
    traced = {}
    for chain in chains:
        flops, inversions, end, error = tracer.trace(chain)
        traced[chain] = {"flops": flops, "inversions": inversions, "end": end, "error": error}
    return traced


def scan_flop_count(modules, top):
    return sum(1 for master, _, pins in modules[top].instances if "SI" in pins and re.match(r"SDF", master))


# CHAIN REPORT
def read_chain_report(path):
    chains = {}
    for line in need_file(path, "chain report").read_text().splitlines():
        fields = line.split()
        if len(fields) >= 6 and fields[0].isdigit():
            chains[int(fields[0])] = {"clock": fields[1], "flops": int(fields[2]),
                                      "first": fields[3].replace("\\", ""), "last": fields[5].replace("\\", "")}
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


# SIMULATION
def patterns(chains, cycles):
    """A random bit stream for each chain, seeded by its number, so that a crossed chain shows."""
    streams = {}
    for chain in chains:
        generator = random.Random(7919 * (chain + 1))
        streams[chain] = [generator.randint(0, 1) for _ in range(cycles)]
    return streams


def write_bench(folder, top_module, width, cycles):
    ports = []
    for port, (direction, port_width) in top_module.ports.items():
        if port in {"clk", "reg_clk"}:
            ports.append(f".{port}(clock)")
        elif port == "scan_en":
            ports.append(f".{port}(1'b1)")
        elif port in {"rst_n", "reg_rst_n"}:
            ports.append(f".{port}(1'b1)")
        elif port == "scan_in":
            ports.append(f".{port}(scan_in)")
        elif port == "scan_out":
            ports.append(f".{port}(scan_out)")
        elif direction == "input":
            ports.append(f".{port}({port_width}'b0)")
    connections = ",\n    ".join(ports)
    bench = folder / "scan_shift_bench.v"
    bench.write_text(f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clock = 1'b0;
  reg [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg [{width - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer seen;

  {top_module.name} dut (
    {connections}
  );

  // Sampled a quarter period after the new scan_in bit and before the rising edge, so a chain of
  // N flops shows the bit driven N cycles earlier.
  initial begin
    $readmemb("patterns.txt", pattern);
    seen = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #2.5 $fdisplay(seen, "%b", scan_out);
      #2.5 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(seen);
    $finish;
  end
endmodule
""")
    return bench


def run(command, log, cwd, what, timeout):
    started = time.time()
    with open(log, "w") as handle:
        try:
            done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} did not finish in {timeout} s, see {log}")
    if done.returncode:
        tail = Path(log).read_text().strip().splitlines()[-5:]
        raise CheckError(f"{what} failed, see {log}:\n  " + "\n  ".join(tail))
    return time.time() - started


def follows(seen, stream, delay):
    """The inversion (0 or 1) with which seen repeats stream delay cycles later, or None."""
    tail = seen[delay:]
    if any(bit not in "01" for bit in tail):
        return None
    for inverted in (0, 1):
        if all(int(bit) ^ inverted == stream[cycle] for cycle, bit in enumerate(tail)):
            return inverted
    return None


def measure(stream_in, seen, cycles, all_streams):
    """Delay and inversion at which seen follows stream_in, or a reason why none fits."""
    window = cycles - MAX_CHAIN - 1
    for delay in range(0, cycles - window + 1):
        inverted = follows(seen, stream_in, delay)
        if inverted is not None:
            return delay, inverted, None
    unknown = sum(1 for bit in seen[-window:] if bit not in "01")
    if unknown:
        return None, None, f"scan_out still unknown in {unknown} of the last {window} cycles"
    for other, stream in all_streams.items():
        if stream is not stream_in and any(follows(seen, stream, delay) is not None
                                           for delay in range(0, cycles - window + 1)):
            return None, None, f"scan_out carries the pattern of scan_in[{other}]"
    return None, None, "scan_out follows no scan_in pattern"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of one level")
    parser.add_argument("--level", required=True, choices=["rdc_slice", "rdc_top"])
    parser.add_argument("--odb", help="scan-stitched database; its netlist is written in --out")
    parser.add_argument("--netlist", help="scan-stitched netlist, in place of --odb")
    parser.add_argument("--chains", required=True, help="the flow's chain report of the level")
    parser.add_argument("--slice-odb")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains", help="the slice's chain report, for the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    started = time.time()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        need_tool(tool)

    netlists = []
    for odb, given, name in ((options.odb, options.netlist, options.level),
                             (options.slice_odb, options.slice_netlist, "rdc_slice")):
        if options.level == "rdc_slice" and name == "rdc_slice" and netlists:
            break
        if given:
            netlists.append(need_file(given, "netlist"))
        elif odb:
            need_file(odb, "database")
            netlist = out / f"{name}.v"
            if not netlist.exists() or netlist.stat().st_mtime < Path(odb).stat().st_mtime:
                write_netlist_from_db(odb, netlist, out / f"{name}.write.log")
            print(f"read {odb}")
            netlists.append(netlist)
        else:
            raise CheckError(f"give --odb or --netlist for {name}")
    for netlist in netlists:
        print(f"read {netlist}")

    modules = {}
    for netlist in netlists:
        modules.update(read_netlist(netlist))
    if options.level not in modules:
        raise CheckError(f"no module {options.level} in {', '.join(map(str, netlists))}")
    report = read_chain_report(options.chains)
    print(f"read {options.chains}")
    top = modules[options.level]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        raise CheckError(f"{options.level} has no scan_in and scan_out ports")
    width = top.ports["scan_in"][1]

    # Expected chains: the level's own from its report, and at the top chain 20 * k + j is chain j
    # of u_slice k, passed through to the top's ports
    expected = dict(report)
    slice_chains = None
    if options.level == "rdc_top":
        if not options.slice_chains:
            raise CheckError("the top needs the slice's chain report (--slice-chains)")
        if "rdc_slice" not in modules:
            raise CheckError("the top needs the slice's netlist (--slice-odb or --slice-netlist)")
        print(f"read {options.slice_chains}")
        slice_report = read_chain_report(options.slice_chains)
        slice_width = modules["rdc_slice"].ports["scan_in"][1]
        slice_chains = {"rdc_slice": trace_all(modules, "rdc_slice", range(slice_width))}
        for chain in range(width):
            copy, inner = divmod(chain, slice_width)
            if chain in expected or inner not in slice_report:
                continue
            name = f"u_slice{copy}"
            if not any(instance == name and master == "rdc_slice" for master, instance, _ in top.instances):
                continue
            entry = slice_report[inner]
            expected[chain] = {"clock": entry["clock"], "flops": entry["flops"], "first": f"{name}/{entry['first']}",
                               "last": f"{name}/{entry['last']}"}
    traced = trace_all(modules, options.level, range(width), slice_chains)

    # SIMULATION
    longest = max([entry["flops"] for entry in expected.values()] + [MAX_CHAIN])
    cycles = longest + MARGIN
    streams = patterns(range(width), cycles)
    with open(out / "patterns.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(width))) + "\n")
    library = cell_library(out.parent / "models")
    stubs = stub_modules(modules, defined_modules(library), out / "stubs.v")
    bench = write_bench(out, top, width, cycles)
    print(f"cell models {KIT_MODELS} (RVT, renamed for {', '.join(THRESHOLD_SUFFIXES)})")
    print(f"empty models for {', '.join(stubs) if stubs else 'none'}")
    compile_seconds = run(["iverilog", "-g2005", "-o", "bench.vvp", "-s", "scan_shift_bench", str(bench.resolve()),
                           str(library.resolve()), str((out / "stubs.v").resolve())] +
                          [str(Path(netlist).resolve()) for netlist in netlists],
                          out / "compile.log", out, "iverilog", options.timeout)
    simulate_seconds = run(["vvp", "-n", "bench.vvp"], out / "simulate.log", out, "vvp", options.timeout)
    rows = (out / "scan_out.txt").read_text().split()
    if len(rows) != cycles:
        raise CheckError(f"the simulation wrote {len(rows)} of {cycles} cycles")
    seen = {chain: "".join(row[width - 1 - chain] for row in rows) for chain in range(width)}

    # RESULTS
    print(f"\n{options.level}: {width} chains, {cycles} shift cycles, scan_en 1")
    print(f"{'chain':>5} {'clock':<8} {'report':>6} {'traced':>6} {'shift':>6} {'invert':>6}  result")
    passed = failed = 0
    for chain in range(width):
        entry = expected.get(chain)
        trace = traced[chain]
        delay, inverted, reason = measure(streams[chain], seen[chain], cycles, streams)
        problems = []
        if entry is None:
            problems.append("not in the chain report")
        if trace["error"]:
            problems.append(trace["error"])
        elif trace["end"] != f"scan_out[{chain}]":
            problems.append(f"traced to {trace['end']}")
        if reason:
            problems.append(reason)
        if entry is not None:
            if delay is not None and delay != entry["flops"]:
                problems.append(f"shifts through {delay} flops, the report says {entry['flops']}")
            if not trace["error"] and len(trace["flops"]) != entry["flops"]:
                problems.append(f"traced {len(trace['flops'])} flops, the report says {entry['flops']}")
            if not trace["error"] and trace["flops"]:
                if trace["flops"][0].replace("\\", "") != entry["first"]:
                    problems.append(f"first flop {trace['flops'][0]}, the report says {entry['first']}")
                if trace["flops"][-1].replace("\\", "") != entry["last"]:
                    problems.append(f"last flop {trace['flops'][-1]}, the report says {entry['last']}")
        if delay is not None and delay > MAX_CHAIN:
            problems.append(f"over {MAX_CHAIN} flops")
        if inverted is not None and not trace["error"] and inverted != trace["inversions"] % 2:
            problems.append("inversion differs from the netlist's QN and inverter count")
        result = "pass" if not problems else "FAIL " + "; ".join(problems)
        passed += not problems
        failed += bool(problems)
        print(f"{chain:>5} {entry['clock'] if entry else '-':<8} {entry['flops'] if entry else '-':>6} "
              f"{len(trace['flops']) if not trace['error'] else '-':>6} {delay if delay is not None else '-':>6} "
              f"{('yes' if inverted else 'no') if inverted is not None else '-':>6}  {result}")

    on_chains = sum(len(traced[chain]["flops"]) for chain in range(width) if not traced[chain]["error"])
    own = scan_flop_count(modules, options.level)
    own_on_chains = sum(1 for chain in range(width) if not traced[chain]["error"]
                        for flop in traced[chain]["flops"] if "/" not in flop)
    print(f"\nscan flops of {options.level}: {own}, on chains: {own_on_chains}; all flops on chains {on_chains}")
    stranded = own - own_on_chains
    if stranded:
        print(f"FAIL {stranded} scan flops of {options.level} are on no working chain")
    print(f"compile {compile_seconds:.0f} s, shift {simulate_seconds:.0f} s, total {time.time() - started:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or stranded else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
