#!/usr/bin/env python3
import argparse
import re
import sys

import netsim

SCRIPT = "mbist_sim"
STUCK_MODEL = netsim.ROOT / "tests" / "cases" / "fakeram7_256x32_stuck.sv"


def bench(netlist, limit, half_period):
    declarations, instance = netsim.port_declarations(netlist)
    inputs = [name for name, direction in netlist.ports.items() if direction == "input"]
    clear = "\n".join(f"    {name} = '0;" for name in inputs)
    return f"""`timescale 1ns/1ps
module mbist_bench;
{declarations}
  integer cycle;

{instance}

  always #{half_period} core_clk = !core_clk;

  initial begin
{clear}
    mbist_en = 1'b1;

    // reset for four rising edges, then two more until the internal reset falls
    repeat (4) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);

    // cycle 0 is the first one out of reset
    cycle = 0;
    @(negedge core_clk);
    while (mbist_done !== 1'b1 && cycle < {limit}) begin
      cycle = cycle + 1;
      @(negedge core_clk);
    end
    if (mbist_done !== 1'b1) begin
      $display("TIMEOUT %0d done %b fail %b", cycle, mbist_done, mbist_fail);
      $finish;
    end

    // done and the flags must hold
    repeat (8) @(negedge core_clk);
    $display("DONE %0d held %b fail %b", cycle, mbist_done, mbist_fail);
    $finish;
  end
endmodule
"""


def judge(output, limit, expected, width):
    """Return the cycle count and a problem, or None where the run is as expected."""
    done = re.search(r"^DONE (\d+) held (\S+) fail (\S+)", output, re.M)
    if not done:
        timeout = re.search(r"^TIMEOUT (\d+) done (\S+) fail (\S+)", output, re.M)
        if timeout:
            return None, f"mbist_done is {timeout.group(2)} after {timeout.group(1)} cycles"
        return None, "the bench printed no result"
    cycles, held, flags = int(done.group(1)), done.group(2), done.group(3)
    if cycles > limit:
        return cycles, f"mbist_done rose after {cycles} cycles"
    if held != "1":
        return cycles, f"mbist_done fell to {held} after it rose"
    wanted = format(expected, f"0{width}b")
    if flags != wanted:
        return cycles, f"mbist_fail is {flags}, expected {wanted}"
    return cycles, None


def main():
    parser = argparse.ArgumentParser(description="Run MBIST on a netlist with clean and faulty SRAM models.")
    parser.add_argument("netlist")
    parser.add_argument("--model", default=str(netsim.MACRO_MODEL), help="plain-write SRAM model")
    parser.add_argument("--stuck-model", default=str(STUCK_MODEL), help="SRAM model with a stuck read bit")
    parser.add_argument("--stuck-macro", action="append",
                        help="macro that gets the stuck bit, one run each; default every macro of the netlist")
    parser.add_argument("--limit", type=int, default=2600, help="cycles from reset to mbist_done")
    parser.add_argument("--period-ns", type=float, default=1.111, help="core_clk's period")
    parser.add_argument("--jobs", type=int, default=4, help="simulations at a time")
    parser.add_argument("--work", help="folder for the bench and logs")
    arguments = parser.parse_args()
    timer = netsim.Timer()
    work = netsim.work_dir(SCRIPT, arguments.work)

    # one mbist_fail bit for each macro of the netlist, bank 2j+b of table j
    netlist = netsim.Netlist(arguments.netlist)
    width = len(netlist.port_bits("mbist_fail"))
    if not width or "mbist_done" not in netlist.ports:
        return netsim.verdict(SCRIPT, False, "the netlist has no mbist_done or mbist_fail port")
    banks = netsim.table_banks(netlist, arguments.model)
    print(f"macros: {netsim.describe_banks(banks)}, mbist_fail of {width} bits")
    if len(banks) != width:
        return netsim.verdict(SCRIPT, False, f"the netlist has {len(banks)} macros, but mbist_fail has {width} bits")
    bank_of = {name: bank for bank, name in banks.items()}
    macros = arguments.stuck_macro or [banks[bank] for bank in sorted(banks)]
    for macro in macros:
        if macro not in bank_of:
            return netsim.verdict(SCRIPT, False, f"{macro} is no macro of the netlist")

    library = netsim.build_cell_library(work)
    half_period = netsim.half_period(arguments.period_ns)
    (work / "mbist_bench.v").write_text(bench(netlist, arguments.limit, half_period))

    # one clean run, then one run for each macro with a stuck read bit, its bit and level varied
    binaries = {}
    for name, model in (("clean", arguments.model), ("stuck", arguments.stuck_model)):
        sources = [work / "mbist_bench.v", library, model, netlist.path.resolve()]
        binaries[name] = netsim.compile_bench(work, f"mbist_{name}", sources, "mbist_bench")
    runs = [("clean", binaries["clean"], [], None)]
    for index, macro in enumerate(macros):
        bit, level = (7 * index + 13) % 32, index % 2
        plusargs = [f"+stuck_macro={macro}", f"+stuck_bit={bit}", f"+stuck_level={level}"]
        runs.append((f"stuck_{index}", binaries["stuck"], plusargs, (macro, bit, level)))
    outputs = {}
    for first in range(0, len(runs), arguments.jobs):
        started = {name: netsim.start_bench(work, f"mbist_{name}", binary, plusargs)
                   for name, binary, plusargs, _ in runs[first:first + arguments.jobs]}
        outputs.update({name: netsim.finish_bench(work, f"mbist_{name}", run) for name, run in started.items()})

    problems = []
    clean_cycles, problem = judge(outputs["clean"], arguments.limit, 0, width)
    print(f"clean run: mbist_done after {clean_cycles} cycles, {problem or 'every mbist_fail bit zero'}")
    if problem:
        problems.append(f"clean run: {problem}")

    for name, _, _, stuck in runs[1:]:
        macro, bit, level = stuck
        expected_bit = bank_of[macro]
        armed = re.findall(r"^STUCK (\S+) bit", outputs[name], re.M)
        stuck_cycles, problem = judge(outputs[name], arguments.limit, 1 << expected_bit, width)
        if len(armed) != 1:
            problem = f"the stuck bit was placed in {len(armed)} macros, not one"
        print(f"stuck run: bit {bit} at {level} in {macro}, "
              f"mbist_done after {stuck_cycles} cycles, {problem or f'mbist_fail[{expected_bit}] alone set'}")
        if problem:
            problems.append(f"{macro}: {problem}")

    if problems:
        return netsim.verdict(SCRIPT, False, f"{'; '.join(problems)}; {timer}")
    return netsim.verdict(SCRIPT, True, f"done in {clean_cycles} cycles with no fail, a stuck bit in each of "
                          f"the {len(macros)} macros raised its own mbist_fail bit alone; {timer}")


if __name__ == "__main__":
    sys.exit(netsim.main_guard(SCRIPT, main))
