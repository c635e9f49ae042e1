#!/usr/bin/env python3
import argparse
import re
import sys

import netsim

SCRIPT = "fourstate_sim"
CONTROLS = re.compile(r"^(pred\d+_valid|pred\d+_hit|mbist_done|mbist_fail)$")


def bench(netlist, controls, starts, idle, lookups, shift, half_period):
    declarations, instance = netsim.port_declarations(netlist)
    inputs = [name for name, direction in netlist.ports.items() if direction == "input"]
    clear = "\n".join(f"    {name} = '0;" for name in inputs)
    checks = "\n".join(
        f"      if ((^{name}) === 1'bx) begin\n"
        f"        unknown = unknown + 1;\n"
        f"        if (unknown <= 20) $display(\"UNKNOWN %s cycle %0d {name} %b\", phase, cycle, {name});\n"
        f"      end" for name in controls)
    any_unknown = " || ".join(f"(^{name}) === 1'bx" for name in controls)
    shift_checks = "\n".join(
        f"      if (shift >= {start} && scan_out[{chain}] !== 1'b0 && scan_out[{chain}] !== 1'b1) begin\n"
        f"        unknown = unknown + 1;\n"
        f"        if (unknown <= 20) $display(\"UNKNOWN %s cycle %0d scan_out[{chain}] %b\", phase, cycle, scan_out[{chain}]);\n"
        f"      end" for chain, start in sorted(starts.items()))
    return f"""`timescale 1ns/1ps
module fourstate_bench;
{declarations}
  integer cycle;
  integer shift;
  integer samples;
  integer unknown;
  integer seed;
  reg core_running;
  string phase;

{instance}

  always begin
    #{half_period};
    core_clk = core_running ? !core_clk : 1'b0;
  end

  task check_controls;
    begin
      samples = samples + 1;
{checks}
    end
  endtask

  initial begin
{clear}
    core_running = 1'b1;
    samples = 0;
    unknown = 0;
    seed = 1;
    cycle = 0;
    shift = 0;

    // the registers must start unknown, or the run proves nothing
    #0.3;
    $display("START %s", ({any_unknown}) ? "unknown" : "known");

    // minimum reset, then every control output is checked in every cycle
    phase = "reset";
    repeat (4) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    check_controls;

    phase = "idle";
    repeat ({idle}) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      check_controls;
    end

    // lookups on both lanes with branches, checkpoints and restores
    phase = "lookup";
    repeat ({lookups}) begin
      lkp0_valid = $random(seed);
      lkp0_pc = {{$random(seed), $random(seed)}};
      lkp1_valid = $random(seed);
      lkp1_pc = ($random(seed) & 3) == 0 ? lkp0_pc : {{$random(seed), $random(seed)}};
      hist_valid = $random(seed);
      hist_taken = $random(seed);
      hist_ckpt_valid = ($random(seed) & 7) == 0;
      hist_ckpt_id = $random(seed);
      hist_restore_valid = ($random(seed) & 15) == 0;
      hist_restore_id = $random(seed);
      hist_restore_append = $random(seed);
      hist_restore_taken = $random(seed);
      @(negedge core_clk);
      cycle = cycle + 1;
      check_controls;
    end

    phase = "drain";
    lkp0_valid = 1'b0;
    lkp1_valid = 1'b0;
    hist_valid = '0;
    hist_ckpt_valid = 1'b0;
    hist_restore_valid = 1'b0;
    repeat (8) begin
      @(negedge core_clk);
      cycle = cycle + 1;
      check_controls;
    end

    // shift mode with core_clk stopped; scan_out is known once its chain is loaded
    phase = "shift";
    core_running = 1'b0;
    #5.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #5.0;
    for (shift = 0; shift < {shift}; shift = shift + 1) begin
      cycle = shift;
      scan_in = $random(seed);
      #4.0;
{shift_checks}
      #1.0 test_clk = 1'b1;
      #5.0 test_clk = 1'b0;
    end

    $display("CHECKED %0d cycles %0d shifts %0d unknown", samples, shift, unknown);
    $finish;
  end
endmodule
"""


def judge(name, output):
    result = re.search(r"^CHECKED (\d+) cycles (\d+) shifts (\d+) unknown", output, re.M)
    if not result:
        return f"{name}: the bench printed no result"
    for line in output.splitlines():
        if line.startswith("UNKNOWN"):
            print(f"{name}: {line}")
    if not re.search(r"^START unknown", output, re.M):
        return f"{name}: every control output was known before reset, so the run did not start unknown"
    samples, shifts, unknown = (int(value) for value in result.groups())
    print(f"{name}: {samples} cycles and {shifts} shifts checked, {unknown} unknown values")
    if unknown:
        first = next(line for line in output.splitlines() if line.startswith("UNKNOWN")).split()
        return f"{name}: {unknown} unknown values, first {first[4]} = {first[5]} in cycle {first[3]} of {first[1]}"
    return None


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of the RTL and a netlist in Icarus.")
    parser.add_argument("netlist")
    parser.add_argument("--model", default=str(netsim.MACRO_MODEL), help="SRAM model")
    parser.add_argument("--idle", type=int, default=32, help="idle cycles after reset")
    parser.add_argument("--lookups", type=int, default=320, help="cycles of lookups, past the table clear")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--period-ns", type=float, default=1.111, help="core_clk's period")
    parser.add_argument("--design", default="design.json", help="design file whose RTL the netlist is compared with")
    parser.add_argument("--work", help="folder for the bench and logs")
    arguments = parser.parse_args()
    timer = netsim.Timer()
    work = netsim.work_dir(SCRIPT, arguments.work)

    library = netsim.build_cell_library(work)
    cells = netsim.cell_pins([library, arguments.model])
    netlist = netsim.Netlist(arguments.netlist)
    controls = [name for name in netlist.ports if CONTROLS.match(name) and netlist.ports[name] == "output"]
    missing = [name for name in ("pred0_valid", "pred0_hit", "pred1_valid", "pred1_hit", "mbist_done", "mbist_fail")
               if name not in controls]
    if missing:
        return netsim.verdict(SCRIPT, False, f"the netlist has no {', '.join(missing)} output")
    banks = netsim.table_banks(netlist, arguments.model)
    width = len(netlist.port_bits("mbist_fail"))
    print(f"macros: {netsim.describe_banks(banks)}, mbist_fail of {width} bits")
    if len(banks) != width:
        return netsim.verdict(SCRIPT, False, f"the netlist has {len(banks)} macros, but mbist_fail has {width} bits")

    # scan_out is judged once its chain has been loaded from scan_in
    starts = {chain: 0 for chain in range(arguments.chains)}
    if any(cells.get(instance.cell, {}).get("kind") == "scan" for instance in netlist.instances.values()):
        for chain in netsim.trace_chains(netlist, cells, arguments.chains):
            if chain.problem:
                return netsim.verdict(SCRIPT, False, f"cannot load the chains: {chain.problem}")
            starts[chain.index] = len(chain.flops)
    shift = max(starts.values()) + 32
    rtl_starts = {chain: 0 for chain in range(arguments.chains)}
    half_period = netsim.half_period(arguments.period_ns)

    runs = {
        "rtl": ([arguments.model] + netsim.rtl_files(arguments.design), rtl_starts),
        "netlist": ([library, arguments.model, netlist.path.resolve()], starts),
    }
    started = {}
    for name, (sources, chain_starts) in runs.items():
        text = bench(netlist, controls, chain_starts, arguments.idle, arguments.lookups, shift, half_period)
        (work / f"fourstate_{name}.v").write_text(text)
        binary = netsim.compile_bench(work, f"fourstate_{name}", [work / f"fourstate_{name}.v"] + sources, "fourstate_bench")
        started[name] = netsim.start_bench(work, f"fourstate_{name}", binary)
    problems = []
    for name, run in started.items():
        problem = judge(name, netsim.finish_bench(work, f"fourstate_{name}", run))
        if problem:
            problems.append(problem)

    if problems:
        return netsim.verdict(SCRIPT, False, f"{'; '.join(problems)}; {timer}")
    return netsim.verdict(SCRIPT, True, f"no control output unknown after reset in RTL or netlist "
                          f"({arguments.idle} idle, {arguments.lookups} lookup cycles, {shift} shifts); {timer}")


if __name__ == "__main__":
    sys.exit(netsim.main_guard(SCRIPT, main))
