#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

import netsim

SCRIPT = "vt_share"
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


# each instance's master and role: a macro, a register (flop or latch), a clock
# gate, a cell of the clock tree (one that drives a clock net) or other logic
ROLES = """
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set role logic
  if {[$master isBlock]} {
    set role macro
  } elseif {[string match ICG* [$master getName]]} {
    set role gate
  } elseif {[$master isSequential]} {
    set role register
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set role clock
      }
    }
  }
  puts "MASTER [$master getName] $role"
}
"""


def masters_from_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {{{Path(path).resolve()}}}\n" + ROLES)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script.name],
                            capture_output=True, text=True)
    Path(script.name).unlink()
    rows = [line.split()[1:3] for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or not rows or any(len(row) != 2 for row in rows):
        raise netsim.NetsimError(f"openroad could not read {path}: {(result.stdout + result.stderr).strip()[-200:]}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the instances in a netlist or an OpenROAD database.")
    parser.add_argument("design", help="structural Verilog or .odb")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    roles = None
    if arguments.design.endswith(".odb"):
        rows = masters_from_odb(arguments.design)
        masters = [master for master, _ in rows]
        roles = rows
    else:
        masters = [instance.cell for instance in netsim.Netlist(arguments.design).instances.values()]

    # fill, taps and decaps carry no logic and do not count
    physical = sum(1 for master in masters if netsim.PHYSICAL_ONLY.match(master))
    counts = Counter()
    for master in masters:
        if netsim.PHYSICAL_ONLY.match(master):
            continue
        flavour = FLAVOUR.search(master)
        counts[NAMES[flavour.group(1)] if flavour else "other"] += 1
    total = sum(counts.values())
    macros = sum(1 for master in masters if master in netsim.macro_cells())
    print(f"macros: {macros} among the instances")
    if not total:
        return netsim.verdict(SCRIPT, False, f"no instances in {arguments.design}")

    print(f"{'Vt':6} {'instances':>10} {'share':>7}")
    for name in ("LVT", "RVT", "SLVT", "other"):
        print(f"{name:6} {counts[name]:>10} {100.0 * counts[name] / total:>6.1f}%")
    print(f"{'total':6} {total:>10}   ({physical} fill, tap and decap cells not counted)")

    # flavours of the registers, clock gates and clock-tree cells (reported, not judged)
    if roles is not None:
        for role, title in (("register", "registers"), ("gate", "clock gates"), ("clock", "clock-tree cells")):
            flavours = Counter()
            for master, kind in roles:
                if kind == role:
                    flavour = FLAVOUR.search(master)
                    flavours[NAMES[flavour.group(1)] if flavour else "other"] += 1
            print(f"{title}: " + ", ".join(f"{name} {flavours[name]}" for name in ("LVT", "RVT", "SLVT", "other")))

    share = 100.0 * counts["SLVT"] / total
    text = f"SLVT {counts['SLVT']} of {total} instances ({share:.1f}%, limit {arguments.limit:g}%)"
    return netsim.verdict(SCRIPT, share <= arguments.limit, text)


if __name__ == "__main__":
    sys.exit(netsim.main_guard(SCRIPT, main))
