import json
import os
import re
import subprocess
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODEL = ROOT / "tb" / "models" / "fakeram7_256x32.sv"
FLAVOURS = ("R", "L", "SL")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Flop outputs get 20 ps so that a flop late on the clock tree still samples
# the old value of a flop early on it, since every other cell has zero delay.
CLOCK_TO_Q = "0.02"


class NetsimError(Exception):
    pass


def verdict(script, passed, text):
    print(f"{script}: {'PASS' if passed else 'FAIL'} {text}")
    return 0 if passed else 1


def work_dir(name, given=None):
    path = Path(given) if given else Path("build") / "netsim" / name
    path.mkdir(parents=True, exist_ok=True)
    return path


# cell models

def stdcell_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetsimError("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not path.is_dir():
        raise NetsimError(f"no ASAP7 cell models in {path}")
    return path


def adapt_module(match):
    name, ports, body = match.group(1), match.group(2), match.group(3)

    # Icarus rejects the edge-sensitive ifnone paths, so the specify blocks go,
    # and the delayed inputs that their timing checks drove become plain copies.
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
    port_names = [port.strip() for port in ports.split(",")]
    copies = [f"\tassign delayed_{port} = {port};\n" for port in port_names
              if re.search(rf"\bdelayed_{port}\b(?!__)", body)]

    if re.search(r"\baltos_dff", body):
        body = re.sub(r"^(\s*)buf \((Q|QN), ", rf"\1buf #({CLOCK_TO_Q}) (\2, ", body, flags=re.M)
    return f"module {name} ({ports});{body}{''.join(copies)}endmodule"


def build_cell_library(work):
    # the kit ships RVT models only, so each is written again for every Vt
    text = []
    sources = sorted(stdcell_dir().glob("asap7sc7p5t_*.v")) + [stdcell_dir() / "empty.v"]
    for source in sources:
        adapted = re.sub(r"module (\w+) \((.*?)\);(.*?)endmodule", adapt_module,
                         source.read_text(), flags=re.S)
        for flavour in FLAVOURS:
            text.append(adapted.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    library = Path(work) / "asap7_cells.v"
    library.write_text("\n".join(text))
    check_clock_gate(work, library)
    return library


def check_clock_gate(work, library):
    # the enable must be held while the clock is high, so no glitch passes
    bench = Path(work) / "icg_check.v"
    bench.write_text("""`timescale 1ns/1ps
module icg_check;
  reg clk = 0, enable = 0, test_enable = 0;
  wire gated;
  integer rises = 0;
  ICGx1_ASAP7_75t_L gate (.GCLK(gated), .ENA(enable), .SE(test_enable), .CLK(clk));
  always @(posedge gated) rises = rises + 1;
  initial begin
    #1 clk = 1;
    #1 enable = 1;
    #1 clk = 0;
    #1 clk = 1;
    #1 enable = 0;
    #1 clk = 0;
    #1 clk = 1;
    #1 clk = 0; test_enable = 1;
    #1 clk = 1;
    #1 $display("ICG %0d %b", rises, gated);
    $finish;
  end
endmodule
""")
    output = compile_and_run(work, "icg_check", [bench, library], "icg_check")
    if "ICG 2 1" not in output:
        raise NetsimError(f"the ICG model is not a low-phase latch gate: {output.strip()}")


def cell_pins(library_files):
    cells = {}
    for path in library_files:
        for match in re.finditer(r"module (\w+)\s*\((.*?)\);(.*?)endmodule", Path(path).read_text(), re.S):
            name, header, body = match.group(1), match.group(2), match.group(3)
            pins = {}
            direction = None
            for item in header.split(","):
                words = re.sub(r"\[[^\]]*\]", " ", item).split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                if words and direction:
                    pins[words[-1]] = direction
            for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:reg\s*)?(?:\[[^\]]*\]\s*)?([^;]*);", body):
                for pin in names.split(","):
                    pins[pin.strip()] = direction
            gates = re.findall(r"^\s*(\w+)\s*(?:#\([^)]*\)\s*)?\(([^;]*)\);", body, re.M)
            kind = "other"
            inputs = [pin for pin, direction in pins.items() if direction == "input"]
            outputs = [pin for pin, direction in pins.items() if direction == "output"]
            if len(inputs) == 1 and len(outputs) == 1 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
                kind = "buffer" if gates[0][0] == "buf" else "inverter"
            elif "SI" in pins and "SE" in pins:
                kind = "scan"
            cells[name] = {"pins": pins, "kind": kind}
    return cells


# structural netlist

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<directive>`[^\n]*)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor")


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetsimError(f"netlist: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise NetsimError(f"netlist: cannot read '{text[position:position + 40]}'")


def constant_bits(text):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"const{bit}" for bit in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit in "z?" else "x") * step
            else:
                bits += format(int(digit, 16), f"0{step}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"const{bit}" for bit in bits]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path, top=None):
        self.path = Path(path)
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.parse(top)
        self.parent = {}
        for left, right in self.assigns:
            for a, b in zip(left, right):
                self.union(a, b)

    # parsing
    def parse(self, top):
        stream = list(tokens(self.path.read_text()))
        modules = []
        index = 0
        while index < len(stream):
            if stream[index] == ("name", "module"):
                end = index
                while stream[end] != ("name", "endmodule"):
                    end += 1
                modules.append((stream[index + 1][1], stream[index:end]))
                index = end
            index += 1
        if not modules:
            raise NetsimError(f"{self.path}: no module")
        names = [name for name, _ in modules]
        if top is None:
            used = {value for _, body in modules for kind, value in body[2:] if kind in ("name", "escaped")}
            tops = [name for name in names if name not in used or name == "mdp"]
            top = "mdp" if "mdp" in tops else tops[-1]
        if top not in names:
            raise NetsimError(f"{self.path}: no module {top}")
        self.top = top
        self.read_module(dict(modules)[top])
        nested = [instance.cell for instance in self.instances.values() if instance.cell in names]
        if nested:
            raise NetsimError(f"{self.path}: hierarchical netlist ({nested[0]}); give a flat one")

    def read_module(self, body):
        self.stream = body
        self.index = 0
        self.expect("module")
        self.next()
        header = []
        if self.peek() == "(":
            self.next()
            depth = 1
            while depth:
                kind, value = self.next()
                depth += {"(": 1, ")": -1}.get(value, 0)
                if depth:
                    header.append((kind, value))
        self.expect(";")
        if any(value in ("input", "output", "inout") for _, value in header):
            self.read_ansi_header(header)
        while self.index < len(self.stream):
            word = self.peek()
            if word in DECLARATIONS:
                self.read_declaration()
            elif word == "assign":
                self.read_assign()
            elif word in ("parameter", "localparam", "defparam", "specparam"):
                self.skip_to(";")
            else:
                self.read_instance()

    def peek(self):
        return self.stream[self.index][1] if self.index < len(self.stream) else None

    def next(self):
        token = self.stream[self.index]
        self.index += 1
        return token

    def expect(self, value):
        kind, found = self.next()
        if found != value:
            raise NetsimError(f"{self.path}: expected '{value}', found '{found}'")

    def skip_to(self, value):
        while self.next()[1] != value:
            pass

    def read_range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = int(self.next()[1])
        self.expect(":")
        lsb = int(self.next()[1])
        self.expect("]")
        return msb, lsb

    def declare(self, direction, name, width):
        if width:
            self.ranges[name] = width
        if direction in ("input", "output", "inout"):
            self.ports[name] = direction

    def read_ansi_header(self, header):
        saved = (self.stream, self.index)
        self.stream, self.index = header + [("symbol", ";")], 0
        direction = None
        width = None
        while self.peek() != ";":
            word = self.peek()
            if word in ("input", "output", "inout"):
                direction = self.next()[1]
                width = None
                if self.peek() in ("wire", "reg", "logic"):
                    self.next()
                width = self.read_range()
            elif word == ",":
                self.next()
            else:
                self.declare(direction, self.next()[1], width)
        self.stream, self.index = saved

    def read_declaration(self):
        direction = self.next()[1]
        if self.peek() in ("wire", "reg", "signed"):
            self.next()
        width = self.read_range()
        while True:
            name = self.next()[1]
            self.declare(direction, name, width)
            if self.peek() == "=":
                self.next()
                self.assigns.append((self.bits_of(name), self.read_expression()))
            if self.next()[1] == ";":
                break

    def read_assign(self):
        self.next()
        while True:
            left = self.read_expression()
            self.expect("=")
            right = self.read_expression()
            if len(left) != len(right):
                right = (["const0"] * len(left) + right)[-len(left):]
            self.assigns.append((left, right))
            if self.next()[1] == ";":
                break

    def read_instance(self):
        cell = self.next()[1]
        if self.peek() == "#":
            self.next()
            self.expect("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(self.next()[1], 0)
        name = self.next()[1]
        instance = Instance(cell, name)
        self.expect("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.next()
                continue
            if self.peek() != ".":
                raise NetsimError(f"{self.path}: {name} has positional connections")
            self.next()
            pin = self.next()[1]
            self.expect("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.read_expression()
            self.expect(")")
        self.next()
        self.expect(";")
        self.instances[name] = instance

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def read_expression(self):
        kind, value = self.next()
        if value == "{":
            if self.stream[self.index][0] == "number" and self.stream[self.index + 1][1] == "{":
                count = int(self.next()[1])
                self.next()
                inner = self.read_expression()
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = self.read_expression()
            while self.peek() == ",":
                self.next()
                bits += self.read_expression()
            self.expect("}")
            return bits
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.next()
            msb = int(self.next()[1])
            lsb = msb
            if self.peek() == ":":
                self.next()
                lsb = int(self.next()[1])
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
        return self.bits_of(value)

    # connectivity
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if b.startswith("const"):
                a, b = b, a
            self.parent[b] = a

    def loads(self, cells):
        table = {}
        for instance in self.instances.values():
            pins = cells.get(instance.cell, {}).get("pins", {})
            for pin, bits in instance.pins.items():
                if pins.get(pin) == "input" and len(bits) == 1:
                    table.setdefault(self.find(bits[0]), []).append((instance, pin))
        return table

    def port_bits(self, name):
        return self.bits_of(name) if name in self.ports else []


    def drivers(self, cells):
        table = {}
        for instance in self.instances.values():
            pins = cells.get(instance.cell, {}).get("pins", {})
            for pin, bits in instance.pins.items():
                if pins.get(pin) == "output":
                    for bit in bits:
                        table.setdefault(self.find(bit), []).append((instance, pin))
        return table


def instance_name(name):
    return name.replace("\\", "")


# SRAM macros

BANK_NAME = re.compile(r"^g_table\[(\d+)\]\.u_table\.u_bank([01])\.u_ram$")


def macro_cells(model=MACRO_MODEL):
    cells = set(re.findall(r"^\s*module\s+(\w+)", Path(model).read_text(), re.M))
    if not cells:
        raise NetsimError(f"{model} defines no SRAM module")
    return cells


def table_banks(netlist, model=MACRO_MODEL):
    """Return the macro instance of every bank, by bank number 2j+b of table j."""
    cells = macro_cells(model)
    banks = {}
    for instance in netlist.instances.values():
        if instance.cell not in cells:
            continue
        name = instance_name(instance.name)
        match = BANK_NAME.match(name)
        if not match:
            raise NetsimError(f"macro {name} belongs to no table bank")
        bank = 2 * int(match.group(1)) + int(match.group(2))
        if bank in banks:
            raise NetsimError(f"macros {banks[bank]} and {name} are both bank {bank}")
        banks[bank] = name
    if not banks:
        raise NetsimError(f"{netlist.path} has no {' or '.join(sorted(cells))} instance")
    missing = [bank for bank in range(max(banks) + 1) if bank not in banks]
    if missing or len(banks) % 2:
        absent = missing or [len(banks)]
        raise NetsimError(f"{len(banks)} macros, but table {absent[0] // 2} lacks bank {absent[0] % 2}")
    return banks


def describe_banks(banks):
    return f"{len(banks)} in {len(banks) // 2} tables"


def instance_block(text, instance):
    header = re.compile(r"^\s*\w+\s+(?:\\" + re.escape(instance) + r"\s|" + re.escape(instance) + r"\s*\()", re.M)
    start = header.search(text)
    if not start:
        raise NetsimError(f"no instance {instance} in the netlist text")
    return start.end(), text.index(";", start.end())


def pin_text(text, instance, pin):
    start, end = instance_block(text, instance)
    match = re.search(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", text[start:end])
    if not match:
        raise NetsimError(f"{instance} has no pin {pin}")
    return match.group(1)


def rewire(text, instance, pin, expression):
    start, end = instance_block(text, instance)
    block, count = re.subn(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)", lambda _: f".{pin}({expression})",
                           text[start:end], count=1)
    if not count:
        raise NetsimError(f"{instance} has no pin {pin}")
    return text[:start] + block + text[end:]


# scan chains

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inverting = False
        self.problem = None


def trace_chains(netlist, cells, count):
    loads = netlist.loads(cells)
    drivers = netlist.drivers(cells)
    outputs = {}
    for bit in netlist.port_bits("scan_out"):
        position = int(re.search(r"\[(\d+)\]$", bit).group(1))
        outputs.setdefault(netlist.find(bit), []).append(position)
    chains = []
    used = {}
    for index in range(count):
        chain = Chain(index)
        chains.append(chain)
        scan_in = f"scan_in[{index}]"
        if scan_in not in netlist.port_bits("scan_in") or f"scan_out[{index}]" not in netlist.port_bits("scan_out"):
            chain.problem = f"chain {index} has no scan_in[{index}] or scan_out[{index}] port"
            continue
        net = netlist.find(scan_in)
        inverting = False
        while True:
            targets = reach(netlist, cells, loads, outputs, net)
            if not targets:
                where = f"after {chain.flops[-1]}" if chain.flops else f"at scan_in[{index}]"
                chain.problem = f"chain {index} ends {where} without reaching scan_out[{index}]"
                break
            if len(targets) > 1:
                chain.problem = f"chain {index} forks after {len(chain.flops)} flops into {len(targets)} scan inputs or ports"
                break
            kind, target, parity = targets[0]
            inverting ^= parity
            if kind == "port":
                sources = drivers.get(netlist.find(f"scan_out[{target}]"), [])
                if target != index:
                    chain.problem = f"chain {index} reaches scan_out[{target}]"
                elif len(sources) > 1:
                    names = ", ".join(instance_name(instance.name) for instance, _ in sources)
                    chain.problem = f"scan_out[{index}] has {len(sources)} drivers ({names})"
                break
            if target.name in used:
                chain.problem = f"chain {index} runs into {instance_name(target.name)}, already in chain {used[target.name]}"
                break
            used[target.name] = index
            chain.flops.append(instance_name(target.name))
            output = "QN" if "QN" in target.pins else "Q"
            inverting ^= output == "QN"
            bits = target.pins.get(output, [])
            if len(bits) != 1:
                chain.problem = f"chain {index}: {instance_name(target.name)} has no {output} net"
                break
            net = netlist.find(bits[0])
        chain.inverting = inverting
    return chains


def reach(netlist, cells, loads, outputs, start):
    # scan inputs and scan_out bits behind buffers and inverters
    found = []
    pending = [(start, False)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for position in outputs.get(net, []):
            found.append(("port", position, parity))
        for instance, pin in loads.get(net, []):
            cell = cells.get(instance.cell, {})
            kind = cell.get("kind")
            if kind == "scan" and pin == "SI":
                found.append(("flop", instance, parity))
            elif kind in ("buffer", "inverter"):
                output = next(name for name, direction in cell["pins"].items() if direction == "output")
                bits = instance.pins.get(output, [])
                if len(bits) == 1:
                    pending.append((netlist.find(bits[0]), parity ^ (kind == "inverter")))
    return found


# simulation

def compile_and_run(work, name, sources, top, plusargs=(), timeout=1800):
    binary = compile_bench(work, name, sources, top)
    return run_bench(work, name, binary, plusargs, timeout)


def compile_bench(work, name, sources, top):
    binary = Path(work) / f"{name}.vvp"
    log = Path(work) / f"{name}.compile.log"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top] + [str(source) for source in sources]
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise NetsimError(f"iverilog failed on {name} ({log}): {errors[0] if errors else 'see the log'}")
    return binary


def start_bench(work, name, binary, plusargs=()):
    log = open(Path(work) / f"{name}.log", "w")
    command = ["vvp", "-n", str(binary)] + list(plusargs)
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, text=True)
    return process, log


def finish_bench(work, name, started, timeout=1800):
    process, log = started
    try:
        process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise NetsimError(f"{name} ran past {timeout} s")
    finally:
        log.close()
    output = (Path(work) / f"{name}.log").read_text()
    if process.returncode != 0:
        raise NetsimError(f"vvp failed on {name} (exit {process.returncode}), see {Path(work) / (name + '.log')}")
    return output


def run_bench(work, name, binary, plusargs=(), timeout=1800):
    return finish_bench(work, name, start_bench(work, name, binary, plusargs), timeout)


def port_declarations(netlist):
    lines = []
    connections = []
    for name, direction in netlist.ports.items():
        width = ""
        if name in netlist.ranges:
            msb, lsb = netlist.ranges[name]
            width = f"[{msb}:{lsb}] "
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {width}{name};")
        connections.append(f"    .{name}({name})")
    instance = f"  {netlist.top} dut (\n" + ",\n".join(connections) + "\n  );"
    return "\n".join(lines), instance


def half_period(period_ns):
    # The benches step in picoseconds, so an odd period is rounded up and
    # 1.111 ns runs as 1.112 ns.
    period_ps = round(period_ns * 1000)
    if period_ps < 2:
        raise NetsimError(f"a core_clk period of {period_ns} ns is too short")
    return f"{(period_ps + 1) // 2 / 1000:.3f}"


def rtl_files(design_file="design.json"):
    design = json.loads((ROOT / design_file).read_text())
    return [ROOT / path for path in design["files"]]


class Timer:
    def __init__(self):
        self.start = time.monotonic()

    def __str__(self):
        return f"{time.monotonic() - self.start:.0f} s"


def main_guard(script, body):
    try:
        return body()
    except NetsimError as error:
        return verdict(script, False, str(error))
    except (OSError, subprocess.SubprocessError) as error:
        return verdict(script, False, f"cannot run: {error}")
    except Exception as error:
        traceback.print_exc()
        return verdict(script, False, f"script error: {error!r}")
