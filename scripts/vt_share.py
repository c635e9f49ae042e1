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


def masters_from_odb(path):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(f"read_db {{{Path(path).resolve()}}}\n"
                     "foreach inst [[ord::get_db_block] getInsts] {\n"
                     "  puts \"MASTER [[$inst getMaster] getName]\"\n"
                     "}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script.name],
                            capture_output=True, text=True)
    Path(script.name).unlink()
    masters = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or not masters:
        raise netsim.NetsimError(f"openroad could not read {path}: {(result.stdout + result.stderr).strip()[-200:]}")
    return masters


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the instances in a netlist or an OpenROAD database.")
    parser.add_argument("design", help="structural Verilog or .odb")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    if arguments.design.endswith(".odb"):
        masters = masters_from_odb(arguments.design)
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

    share = 100.0 * counts["SLVT"] / total
    text = f"SLVT {counts['SLVT']} of {total} instances ({share:.1f}%, limit {arguments.limit:g}%)"
    return netsim.verdict(SCRIPT, share <= arguments.limit, text)


if __name__ == "__main__":
    sys.exit(netsim.main_guard(SCRIPT, main))
