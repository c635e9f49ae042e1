#!/usr/bin/env python3
import argparse
import random
import sys

import netsim

SCRIPT = "scan_shift_sim"


def bench(netlist, cycles, pattern_file):
    declarations, instance = netsim.port_declarations(netlist)
    inputs = [name for name, direction in netlist.ports.items() if direction == "input"]
    clear = "\n".join(f"    {name} = '0;" for name in inputs)
    return f"""`timescale 1ns/1ps
module scan_shift_bench;
{declarations}
  reg [7:0] pattern [0:{cycles - 1}];
  integer cycle;

{instance}

  initial begin
{clear}
    core_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    $readmemh("{pattern_file}", pattern);

    // scan_in changes with test_clk low, scan_out is read just before each rising edge
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4.0;
      $display("OUT %b", scan_out);
      #1.0 test_clk = 1'b1;
      #5.0 test_clk = 1'b0;
    end
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random sequence through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--bits", type=int, default=256, help="bits compared on each chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--model", default=str(netsim.MACRO_MODEL), help="SRAM model")
    parser.add_argument("--work", help="folder for the bench and logs")
    arguments = parser.parse_args()
    timer = netsim.Timer()
    work = netsim.work_dir(SCRIPT, arguments.work)

    # trace
    library = netsim.build_cell_library(work)
    cells = netsim.cell_pins([library, arguments.model])
    netlist = netsim.Netlist(arguments.netlist)
    print(f"macros: {netsim.describe_banks(netsim.table_banks(netlist, arguments.model))}")
    chains = netsim.trace_chains(netlist, cells, arguments.chains)
    problems = [chain.problem for chain in chains if chain.problem]
    for problem in problems:
        print(problem)
    if problems:
        return netsim.verdict(SCRIPT, False, f"{len(problems)} of {arguments.chains} chains do not trace ({problems[0]})")
    scan_flops = sum(1 for instance in netlist.instances.values() if cells.get(instance.cell, {}).get("kind") == "scan")
    chained = sum(len(chain.flops) for chain in chains)
    if chained != scan_flops:
        print(f"note: {scan_flops - chained} scan flops are on no chain")

    # shift
    cycles = max(len(chain.flops) for chain in chains) + arguments.bits
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(8) for _ in range(cycles)]
    pattern_file = (work / "pattern.hex").resolve()
    pattern_file.write_text("".join(f"{value:02x}\n" for value in pattern))
    (work / "scan_shift_bench.v").write_text(bench(netlist, cycles, pattern_file))
    sources = [work / "scan_shift_bench.v", library, arguments.model, netlist.path.resolve()]
    binary = netsim.compile_bench(work, "scan_shift", sources, "scan_shift_bench")
    output = netsim.run_bench(work, "scan_shift", binary)
    samples = [line.split()[1] for line in output.splitlines() if line.startswith("OUT ")]
    if len(samples) != cycles:
        return netsim.verdict(SCRIPT, False, f"the bench printed {len(samples)} of {cycles} samples")

    # compare scan_out with scan_in delayed by the chain length
    failures = []
    for chain in chains:
        length = len(chain.flops)
        mismatches = []
        for cycle in range(length, cycles):
            expected = str(((pattern[cycle - length] >> chain.index) & 1) ^ chain.inverting)
            seen = samples[cycle][7 - chain.index]
            if seen != expected:
                mismatches.append((cycle, expected, seen))
        polarity = "inverting" if chain.inverting else "non-inverting"
        print(f"chain {chain.index}: {length} flops, {polarity}, {cycles - length} bits compared, {len(mismatches)} mismatches")
        if mismatches:
            cycle, expected, seen = mismatches[0]
            failures.append(f"chain {chain.index} gave {seen} for {expected} at shift {cycle}")
    lengths = ", ".join(str(len(chain.flops)) for chain in chains)
    if failures:
        return netsim.verdict(SCRIPT, False, f"{len(failures)} chains mismatch ({failures[0]}); lengths {lengths}; {timer}")
    return netsim.verdict(SCRIPT, True, f"{len(chains)} chains, lengths {lengths}, {arguments.bits} or more bits each; {timer}")


if __name__ == "__main__":
    sys.exit(netsim.main_guard(SCRIPT, main))
