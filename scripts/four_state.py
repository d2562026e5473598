import argparse
import sys
import time
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import CheckError, cell_library, need_file, need_tool, read_netlist, run  # noqa: E402

MEMORY_MODELS = ["sim/fakeram_256x128.v", "sim/fakeram7_128x64.v", "sim/fakeregfile_64x64.v"]

# Control outputs, and the reset that must make each one known
CONTROL_OUTPUTS = {
    "rdc_slice": {"rst_n": ["out_valid", "ready", "in_credit", "error"]},
    "rdc_top": {"rst_n": ["ls_in_credit", "rf_in_credit", "ls_out_valid", "rf_out_valid"],
                "reg_rst_n": ["reg_ack", "reg_error"]},
}
CLOCKS = {"clk": 10.0, "reg_clk": 37.0}   # ns, so that edges of the two domains rarely meet


def write_bench(folder, module, reset, asserted_cycles, cycles):
    outputs = [name for names in CONTROL_OUTPUTS[module.name].values() for name in names]
    ports = []
    for port, (direction, width) in module.ports.items():
        if port in CLOCKS:
            ports.append(f".{port}({port})")
        elif port == reset:
            ports.append(f".{port}(reset_n)")
        elif direction == "input":
            ports.append(f".{port}({width}'b0)")
        elif port in outputs:
            ports.append(f".{port}({port})")
    missing = [name for name in outputs if name not in module.ports]
    if missing:
        raise CheckError(f"{module.name} has no output {', '.join(missing)}")
    declarations = "\n".join(
        f"  wire [{module.ports[name][1] - 1}:0] {name};" for name in outputs)
    samples = ", ".join(outputs)
    clock_lines = "\n".join(
        f"  reg {name} = 1'b0;\n  always #{period / 2} {name} = ~{name};"
        for name, period in CLOCKS.items() if name in module.ports)
    connections = ",\n    ".join(ports)
    formats = " ".join(["%b"] * len(outputs))
    edge = "reg_clk" if reset == "reg_rst_n" else "clk"
    bench = folder / "four_state_bench.v"
    bench.write_text(f"""`timescale 1ns/1ps
module four_state_bench;
{clock_lines}
  reg reset_n = 1'b0;
{declarations}
  integer cycle;
  integer seen;

  {module.name} dut (
    {connections}
  );

  // The reset under test is low from time 0 and is released after {asserted_cycles} cycles of its own
  // clock. Every other input, other resets too, stays 0. Outputs are sampled at each falling clk edge.
  initial begin
    seen = $fopen("outputs.txt", "w");
    repeat ({asserted_cycles}) @(posedge {edge});
    #1 reset_n = 1'b1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fdisplay(seen, "{formats}", {samples});
    end
    $fclose(seen);
    $finish;
  end
endmodule
""")
    return bench, outputs


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a synthesized level")
    parser.add_argument("--level", required=True, choices=sorted(CONTROL_OUTPUTS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slice-netlist", help="the slice's netlist, for the top")
    parser.add_argument("--reset", required=True, choices=["rst_n", "reg_rst_n"])
    parser.add_argument("--asserted", type=int, default=5, help="cycles with the reset low")
    parser.add_argument("--settle", type=int, default=160, help="cycles after release by which outputs are known")
    parser.add_argument("--cycles", type=int, default=220, help="cycles simulated after release")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    started = time.time()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("iverilog", "vvp"):
        need_tool(tool)
    if options.reset not in CONTROL_OUTPUTS[options.level]:
        raise CheckError(f"{options.level} has no reset {options.reset}")
    if options.settle >= options.cycles:
        raise CheckError("--settle must lie below --cycles")

    netlists = [need_file(options.netlist, "netlist")]
    if options.level == "rdc_top":
        if not options.slice_netlist:
            raise CheckError("the top needs the slice's netlist (--slice-netlist)")
        netlists.append(need_file(options.slice_netlist, "netlist"))
    memories = [need_file(path, "memory model") for path in MEMORY_MODELS]
    for path in netlists + memories:
        print(f"read {path}")
    modules = read_netlist(netlists[0])
    if options.level not in modules:
        raise CheckError(f"no module {options.level} in {netlists[0]}")
    module = modules[options.level]
    if options.reset not in module.ports:
        raise CheckError(f"{options.level} has no port {options.reset}")

    library = cell_library(out.parent / "models")
    bench, outputs = write_bench(out, module, options.reset, options.asserted, options.cycles)
    compile_seconds = run(["iverilog", "-g2005", "-o", "bench.vvp", "-s", "four_state_bench", str(bench.resolve()),
                           str(library.resolve())] + [str(Path(path).resolve()) for path in memories + netlists],
                          out / "compile.log", out, "iverilog", options.timeout)
    simulate_seconds = run(["vvp", "-n", "bench.vvp"], out / "simulate.log", out, "vvp", options.timeout)
    rows = [line.split() for line in (out / "outputs.txt").read_text().splitlines() if line.strip()]
    if len(rows) != options.cycles:
        raise CheckError(f"the simulation wrote {len(rows)} of {options.cycles} cycles")

    # RESULTS
    owned = CONTROL_OUTPUTS[options.level][options.reset]
    print(f"\n{options.level}: {options.reset} low for {options.asserted} cycles and released, every other input 0, "
          f"{options.cycles} clk cycles after release, known by cycle {options.settle}")
    print(f"{'output':<14} {'known from':>10} {'first 1':>8} {'last value':>12}  result")
    failed = 0
    for index, name in enumerate(outputs):
        values = [row[index] for row in rows]
        unknown = [cycle for cycle, value in enumerate(values) if any(bit not in "01" for bit in value)]
        known_from = unknown[-1] + 1 if unknown else 0
        ones = [cycle for cycle, value in enumerate(values) if "1" in value]
        first_one = str(ones[0]) if ones else "-"
        if name not in owned:
            result = "not judged, its own reset stays low"
        elif known_from >= options.cycles:
            result = "FAIL unknown to the end"
        elif known_from > options.settle:
            result = f"FAIL unknown until cycle {known_from}"
        else:
            result = "pass"
        failed += result.startswith("FAIL")
        shown = str(known_from) if known_from < options.cycles else "never"
        print(f"{name:<14} {shown:>10} {first_one:>8} {values[-1]:>12}  {result}")
    print(f"compile {compile_seconds:.0f} s, simulation {simulate_seconds:.0f} s, total {time.time() - started:.0f} s")
    print(f"{len(owned) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"four_state: FAIL {error}")
        sys.exit(1)
