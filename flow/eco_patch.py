#!/usr/bin/env python3
"""Functional ECO patch from a resynthesized netlist onto a routed netlist.

Both netlists are simulated from the same random values at their cut points
(ports, register outputs by name, macro outputs by instance), and every net
gets a signature. An endpoint (register, clock gate or macro input, output
port) whose signature changed is rebuilt from the new netlist, cell by cell,
until a net is reached that the old netlist already carries.
"""

import argparse
import fnmatch
import gzip
import json
import random
import re
import sys
from collections import defaultdict

PATTERNS = 16384
# nets this close to a constant are never matched: a rare signal could be
# taken for another one that the random values never raised
RARE = 96


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                brace = text.find("{", position)
                close = text.find("}", position)
                if brace != -1 and brace < close:
                    depth += 1
                    position = brace + 1
                else:
                    depth -= 1
                    position = close + 1
            body = text[start:position]
            cells.setdefault(name, parse_cell(body))
    return cells


def parse_cell(body):
    sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
    pins = {}
    for match in re.finditer(r"\n\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
        kind, name = match.groups()
        segment = body[match.end():match.end() + 4000]
        direction = re.search(r"\n\s*direction\s*:\s*\"?(\w+)", segment)
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", segment)
        next_pin = re.search(r"\n\s*(pin|bus)\s*\(", segment)
        if function and next_pin and function.start() > next_pin.start():
            function = None
        pins[name] = {
            "direction": direction.group(1) if direction else "input",
            "function": function.group(1) if function else None,
            "bus": kind == "bus",
        }
    return {"sequential": sequential, "pins": pins}


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'*&+|^()]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() is not None and (peek() == "(" or peek() == "!" or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(~{parse_not()} & M)"
        value = parse_atom()
        while peek() == "'":
            take()
            value = f"(~{value} & M)"
        return value

    def parse_atom():
        token = take()
        if token == "(":
            value = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
            return value
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        return f"v[{token!r}]"

    expression = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return eval(f"lambda v, M: {expression}")


# netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(3)
    ports = {}
    instances = {}
    assigns = []
    for statement in split_statements(body):
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            rest = words[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, re.S)
            names = width.group(3) if width else rest
            for name in re.split(r"\s*,\s*", names.strip()):
                name = clean(name)
                if width:
                    high, low = int(width.group(1)), int(width.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = keyword
                else:
                    ports[name] = keyword
        elif keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            left, right = words[1].split("=", 1)
            assigns.append((net_name(left), net_name(right)))
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement {statement[:120]!r}")
            master, name, connections = match.groups()
            instances[clean(name)] = {"master": master, "pins": parse_connections(connections)}
    return ports, instances, assigns


def parse_connections(text):
    """Named connections; a concatenation is split into pin[bit], MSB first."""
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", text):
        pin = match.group(1)
        position = match.end()
        depth = 1
        value = []
        escaped = False
        while depth:
            character = text[position]
            position += 1
            if escaped:
                escaped = not character.isspace()
                value.append(character)
                continue
            if character == "\\":
                escaped = True
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if not depth:
                    break
            value.append(character)
        value = "".join(value).strip()
        if not value:
            continue
        if value.startswith("{"):
            items = split_concat(value.strip()[1:-1])
            for index, item in enumerate(items):
                pins[f"{pin}[{len(items) - 1 - index}]"] = net_name(item)
        else:
            pins[pin] = net_name(value)
    return pins


def split_concat(text):
    items = []
    current = []
    escaped = False
    for character in text:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
        elif character == ",":
            items.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    if "".join(current).strip():
        items.append("".join(current).strip())
    return items


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(character)
    return statements


def clean(name):
    """Verilog name to the database's form: an escaped name keeps its
    brackets as characters, written with a backslash."""
    name = name.strip()
    if name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", name[1:].strip())
    return name


def net_name(text):
    text = text.strip()
    if re.fullmatch(r"1'b[01]", text):
        return text
    if text.startswith("\\"):
        return clean(text)
    match = re.fullmatch(r"([\w$.]+)\s*\[\s*(\d+)\s*\]", text)
    if match:
        return f"{match.group(1)}[{match.group(2)}]"
    return text


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances, assigns = read_netlist(path)
        self.cells = cells
        self.alias = {}
        for left, right in assigns:
            self.alias[left] = right
        self.driver = {}
        self.loads = defaultdict(list)
        for name, instance in self.instances.items():
            cell = cells.get(instance["master"])
            if cell is None:
                raise ValueError(f"{path}: no Liberty cell {instance['master']}")
            for pin, net in list(instance["pins"].items()):
                net = self.resolve(net)
                instance["pins"][pin] = net
                base = re.sub(r"\[\d+\]$", "", pin)
                direction = cell["pins"].get(base, cell["pins"].get(pin, {})).get("direction")
                if direction is None:
                    raise ValueError(f"{path}: {instance['master']} has no pin {pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("<port>", port)

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def is_cut(self, instance):
        cell = self.cells[self.instances[instance]["master"]]
        return cell["sequential"] or any(pin["function"] is None and pin["direction"] == "output" for pin in cell["pins"].values())


def master_base(master):
    return re.sub(r"_ASAP7_75t_(SL|L|R)$", "", master)


def is_buffer(master):
    return re.match(r"(BUF|HB\d)", master_base(master)) is not None


def simulate(netlist, sources, functions, mask, overrides=None, order=None):
    """Signatures of every net, from the values at the cut points. A pin in
    overrides reads the given value instead of its net's."""
    overrides = overrides or {}
    values = {"1'b0": 0, "1'b1": mask}
    values.update(sources)
    if order is None:
        order = topological_order(netlist)
    for owner in order:
        instance = netlist.instances[owner]
        inputs = {}
        outputs = []
        for pin, net in instance["pins"].items():
            if is_output(netlist, owner, pin):
                outputs.append((pin, net))
            else:
                inputs[pin] = overrides.get((owner, pin), values.get(net))
                if inputs[pin] is None:
                    raise KeyError(f"net {net} has no driver")
        for pin, net in outputs:
            values[net] = functions[(instance["master"], pin)](inputs, mask)
    return values


def topological_order(netlist):
    combinational = {name for name in netlist.instances if not netlist.is_cut(name)}
    driver_instance = {}
    for net, (instance, pin) in netlist.driver.items():
        if instance in combinational:
            driver_instance[net] = instance
    order = []
    state = {}
    for start in sorted(combinational):
        if start in state:
            continue
        work = [(start, False)]
        while work:
            owner, finished = work.pop()
            if finished:
                if state[owner] != "done":
                    state[owner] = "done"
                    order.append(owner)
                continue
            if state.get(owner) == "done":
                continue
            if state.get(owner) == "open":
                raise ValueError(f"combinational loop at {owner}")
            state[owner] = "open"
            work.append((owner, True))
            for pin, net in netlist.instances[owner]["pins"].items():
                if is_output(netlist, owner, pin):
                    continue
                previous = driver_instance.get(net)
                if previous is not None and state.get(previous) != "done":
                    if state.get(previous) == "open":
                        raise ValueError(f"combinational loop at {previous}")
                    work.append((previous, False))
    return order


def is_output(netlist, instance, pin):
    cell = netlist.cells[netlist.instances[instance]["master"]]
    base = re.sub(r"\[\d+\]$", "", pin)
    return cell["pins"].get(base, cell["pins"].get(pin, {})).get("direction") == "output"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exact", action="store_true",
                        help="copy the whole new cone of every endpoint that a new register reaches")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout adds or rewires")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    functions = {}
    for name, cell in cells.items():
        for pin, data in cell["pins"].items():
            if data["direction"] == "output" and data["function"] and not cell["sequential"]:
                functions[(name, pin)] = compile_function(data["function"])

    old = Netlist(arguments.old, cells)
    new = Netlist(arguments.new, cells)
    mask = (1 << PATTERNS) - 1
    generator = random.Random(arguments.seed)

    # cut points: ports, register and macro outputs, by name
    def random_value():
        # a mix of even and skewed bits, so that rare terms are exercised
        kind = generator.random()
        value = generator.getrandbits(PATTERNS)
        if kind < 0.25:
            value &= generator.getrandbits(PATTERNS)
        elif kind < 0.5:
            value |= generator.getrandbits(PATTERNS)
        return value

    cut_values = {}

    old_sources = {}
    new_sources = {}
    for port, direction in old.ports.items():
        if direction == "input":
            cut_values[("<port>", port)] = random_value()
            old_sources[port] = cut_values[("<port>", port)]
    for port, direction in new.ports.items():
        if direction == "input":
            key = ("<port>", port)
            if key not in cut_values:
                cut_values[key] = random_value()
            new_sources[port] = cut_values[key]
    for netlist, sources in ((old, old_sources), (new, new_sources)):
        for name, instance in netlist.instances.items():
            if not netlist.is_cut(name):
                continue
            for pin, net in instance["pins"].items():
                if is_output(netlist, name, pin):
                    key = (name, pin)
                    if key not in cut_values:
                        cut_values[key] = random_value()
                    sources[net] = cut_values[key]

    old_values = simulate(old, old_sources, functions, mask)
    new_values = simulate(new, new_sources, functions, mask)

    # old nets by signature; nets that ties drive are the only constants
    tie_nets = set()
    for name, instance in old.instances.items():
        if master_base(instance["master"]).startswith("TIE"):
            tie_nets.update(instance["pins"].values())

    def signature_map(values, allowed=None):
        chosen = {}
        rank = {}
        for net, value in sorted(values.items()):
            if net.startswith("1'b") or (allowed is not None and net not in allowed):
                continue
            owner = old.driver.get(net)
            if owner is None:
                continue
            ones = bin(value).count("1")
            if (ones < RARE or ones > PATTERNS - RARE) and net not in tie_nets:
                continue
            # clock nets are never borrowed
            if "clknet" in net or "clk" in net.split(".")[-1]:
                continue
            kind = 1
            if owner[0] != "<port>" and not old.is_cut(owner[0]) and is_buffer(old.instances[owner[0]]["master"]):
                kind = 2
            if old.instances.get(owner[0], {}).get("master", "").startswith("HB"):
                kind = 3
            best = chosen.get(value)
            if best is None or (kind, net) < (rank[best], best):
                chosen[value] = net
                rank[net] = kind
        return chosen

    # endpoints: inputs of cut instances, and output ports
    def endpoints(netlist):
        result = {}
        for name, instance in netlist.instances.items():
            if not netlist.is_cut(name):
                continue
            for pin, net in instance["pins"].items():
                if not is_output(netlist, name, pin):
                    result[(name, pin)] = net
        for port, direction in netlist.ports.items():
            if direction == "output" and not any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
                result[("<port>", port)] = netlist.resolve(port)
        return result

    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    changed = []
    missing_old = []
    for key, net in sorted(new_endpoints.items()):
        if key[0] != "<port>" and key[0] not in old.instances:
            changed.append(key)
            continue
        if key not in old_endpoints:
            if key[1] in ("SE", "SI"):
                continue
            missing_old.append(key)
            continue
        if new_values.get(net) != old_values.get(old_endpoints[key]):
            changed.append(key)
    changed_set = set(changed)
    removed_registers = sorted(name for name in old.instances if old.is_cut(name)
                               and name not in new.instances and not master_base(old.instances[name]["master"]).startswith(("ICG", "fakeram")))

    new_cells = []
    counter = [0]
    new_registers = {}

    def old_net_of_cut(new_net):
        instance, pin = new.driver[new_net]
        if instance == "<port>":
            return {"old": old.resolve(pin) if pin in old.ports else pin}
        if instance in old.instances:
            return {"old": old.instances[instance]["pins"][pin]}
        new_registers.setdefault(instance, new.instances[instance])
        return {"new": register_net(new_net)}

    # The outputs of new registers take names of the patch's own, because
    # the new netlist's net names are taken by other nets in the old one.
    register_nets = {}

    def register_net(new_net):
        if new_net not in register_nets:
            register_nets[new_net] = f"{arguments.prefix}q_{len(register_nets) + 1}"
        return register_nets[new_net]

    def make_resolver(reuse):
        """Builds a new net from the new netlist, down to nets that reuse maps."""
        memo = {}

        def resolve(new_net):
            if new_net in memo:
                return memo[new_net]
            if new_net in ("1'b0", "1'b1"):
                memo[new_net] = {"const": new_net}
                return memo[new_net]
            owner = new.driver.get(new_net)
            if owner is not None and owner[0] != "<port>" and master_base(new.instances[owner[0]]["master"]).startswith("TIE"):
                level = "1'b1" if master_base(new.instances[owner[0]]["master"]).startswith("TIEHI") else "1'b0"
                memo[new_net] = {"const": level}
                return memo[new_net]
            if owner is None:
                raise ValueError(f"new net {new_net} has no driver")
            if owner[0] == "<port>" or new.is_cut(owner[0]):
                memo[new_net] = old_net_of_cut(new_net)
                return memo[new_net]
            value = new_values[new_net]
            if value in reuse:
                memo[new_net] = {"old": reuse[value]}
                return memo[new_net]
            inverse = mask ^ value
            if inverse in reuse:
                counter[0] += 1
                name = f"{arguments.prefix}inv_{counter[0]}"
                net = f"{arguments.prefix}net_{counter[0]}"
                new_cells.append({"name": name, "master": "INVx1_ASAP7_75t_L", "pins": {"A": {"old": reuse[inverse]}, "Y": {"new": net}}})
                memo[new_net] = {"new": net}
                return memo[new_net]
            instance = new.instances[owner[0]]
            counter[0] += 1
            name = f"{arguments.prefix}{counter[0]}"
            net = f"{arguments.prefix}net_{counter[0]}"
            memo[new_net] = {"new": net}
            pins = {}
            for pin, pin_net in instance["pins"].items():
                if is_output(new, owner[0], pin):
                    if pin_net != new_net:
                        raise ValueError(f"{owner[0]} drives several nets")
                    pins[pin] = {"new": net}
                else:
                    pins[pin] = resolve(pin_net)
            new_cells.append({"name": name, "master": instance["master"], "pins": pins, "from": owner[0]})
            return memo[new_net]

        return resolve

    def mend(changed, changed_set, added_registers):
        reconnect = []
        control_resolve = make_resolver(signature_map(old_values))
        resolve = control_resolve
        # an endpoint whose new function is its old one gated by a new register
        # or its next state takes one gate
        controls = []
        for name in added_registers:
            for pin, net in new.instances[name]["pins"].items():
                if is_output(new, name, pin) or pin not in ("D",):
                    if is_output(new, name, pin):
                        controls.append((net, new_values[net]))
                    continue
                controls.append((net, new_values[net]))
        control_nets = {}
        inverted_nets = {}
    
        def control_net(net, inverted):
            if net not in control_nets:
                control_nets[net] = resolve(net)
            if not inverted:
                return control_nets[net]
            if net not in inverted_nets:
                counter[0] += 1
                name = f"{arguments.prefix}inv_{counter[0]}"
                inverted_nets[net] = {"new": f"{arguments.prefix}net_{counter[0]}"}
                new_cells.append({"name": name, "master": "INVx1_ASAP7_75t_L", "pins": {"A": control_nets[net], "Y": inverted_nets[net]}})
            return inverted_nets[net]
    
        gated = {}
    
        def gate(instance, pin, wanted):
            old_net = old_endpoints[(instance, pin)]
            old_value = old_values.get(old_net)
            for net, value in controls:
                for inverted in (False, True):
                    level = mask ^ value if inverted else value
                    for master, result in (("AND2x2_ASAP7_75t_L", old_value & level), ("OR2x2_ASAP7_75t_L", old_value | level)):
                        if result != wanted:
                            continue
                        key = (old_net, net, inverted, master)
                        if key not in gated:
                            counter[0] += 1
                            output = {"new": f"{arguments.prefix}net_{counter[0]}"}
                            new_cells.append({"name": f"{arguments.prefix}gate_{counter[0]}", "master": master,
                                              "pins": {"A": {"old": old_net}, "B": control_net(net, inverted), "Y": output}})
                            gated[key] = output
                        return gated[key]
            return None
    
        gated_keys = set()
        for key in changed:
            instance, pin = key
            if instance == "<port>" or instance not in old.instances:
                continue
            target = gate(instance, pin, new_values.get(new_endpoints[key]))
            if target is not None:
                reconnect.append({"instance": instance, "pin": pin, "net": target})
                gated_keys.add(key)
        gate_cells = len(new_cells)
    
        # substitution: an old net whose function the change alters is replaced,
        # for those of its loads that lead only to changed endpoints, by the new
        # function, so that the logic behind it keeps its gates
        quiet_sources = dict(new_sources)
        for name in added_registers:
            for pin, net in new.instances[name]["pins"].items():
                if is_output(new, name, pin):
                    quiet_sources[net] = mask if pin == "QN" else 0
        new_order = topological_order(new)
        quiet_values = simulate(new, quiet_sources, functions, mask, order=new_order)
        old_order = topological_order(old)
    
        endpoint_pins = {}
        for key, net in old_endpoints.items():
            if key[0] != "<port>":
                endpoint_pins[key] = key in changed_set and key not in gated_keys
        # old nets that lead to an endpoint that must not change
        keeps = set()
        for key, net in old_endpoints.items():
            if (key not in changed_set or key in gated_keys) and key[1] not in ("SE", "SI"):
                keeps.add(net)
        for entry in new_cells:
            for reference in entry["pins"].values():
                if "old" in reference:
                    keeps.add(reference["old"])
        old_outputs = {}
        for owner in old_order:
            old_outputs[owner] = [net for pin, net in old.instances[owner]["pins"].items() if is_output(old, owner, pin)]
        for owner in reversed(old_order):
            if any(net in keeps for net in old_outputs[owner]):
                for pin, net in old.instances[owner]["pins"].items():
                    if not is_output(old, owner, pin):
                        keeps.add(net)
    
        def rewirable(load):
            instance, pin = load
            if instance == "<port>" or old.is_cut(instance):
                return endpoint_pins.get(load, False)
            return not any(net in keeps for net in old_outputs[instance])
    
        base_map = signature_map(old_values)
        all_by_value = defaultdict(list)
        for net, value in old_values.items():
            if net in base_map.values() or (net in old.driver and not net.startswith("1'b")):
                all_by_value[value].append(net)
        depth = {}
        for owner in new_order:
            level = 0
            for pin, net in new.instances[owner]["pins"].items():
                if not is_output(new, owner, pin):
                    level = max(level, depth.get(net, 0))
            for pin, net in new.instances[owner]["pins"].items():
                if is_output(new, owner, pin):
                    depth[net] = level + 1
        altered = [net for net in depth if new_values.get(net) != quiet_values.get(net)]
        altered.sort(key=lambda net: (depth[net], net))
    
        overrides = {}
        substitutions = []
        current = old_values
        batch_depth = None
        pending = []
    
        def flush():
            nonlocal current
            if pending:
                current = simulate(old, old_sources, functions, mask, overrides=overrides, order=old_order)
                pending.clear()
    
        for net in altered:
            if depth[net] != batch_depth:
                flush()
                batch_depth = depth[net]
            ones = bin(quiet_values[net]).count("1")
            if ones < RARE or ones > PATTERNS - RARE:
                continue
            # an old net may carry the altered net's quiet function, or its inverse
            for inverted, wanted in ((False, quiet_values[net]), (True, mask ^ quiet_values[net])):
                value = mask ^ new_values[net] if inverted else new_values[net]
                for old_net in all_by_value.get(wanted, []):
                    if "clknet" in old_net or old_net in tie_nets:
                        continue
                    if current.get(old_net) == value:
                        continue
                    loads = [load for load in old.loads.get(old_net, [])
                             if load not in overrides and rewirable(load)]
                    if not loads:
                        continue
                    for load in loads:
                        overrides[load] = value
                    substitutions.append((old_net, net, loads, inverted))
                    pending.append(old_net)
        flush()
    
        # the new functions are built from old nets that no substitution reaches
        reached = set()
        for load in overrides:
            instance, pin = load
            if instance != "<port>" and not old.is_cut(instance):
                reached.update(old_outputs[instance])
        for owner in old_order:
            if any(net in reached for pin, net in old.instances[owner]["pins"].items() if not is_output(old, owner, pin)):
                reached.update(old_outputs[owner])
        untouched = set(old_values) - reached
        resolve_substitute = make_resolver(signature_map(old_values, untouched))
    
        before = len(new_cells)
        substitution_record = []
        inverses = {}
        for old_net, net, loads, inverted in substitutions:
            cells_before = len(new_cells)
            target = resolve_substitute(net)
            if inverted:
                if net not in inverses:
                    counter[0] += 1
                    inverses[net] = {"new": f"{arguments.prefix}net_{counter[0]}"}
                    new_cells.append({"name": f"{arguments.prefix}inv_{counter[0]}", "master": "INVx1_ASAP7_75t_L",
                                      "pins": {"A": target, "Y": inverses[net]}})
                target = inverses[net]
            substitution_record.append({"old": old_net, "new": net, "loads": len(loads), "cells": len(new_cells) - cells_before})
            for instance, pin in loads:
                reconnect.append({"instance": instance, "pin": pin, "net": target})
    
        substitute_cells = len(new_cells) - before
    
        # endpoints still wrong are rebuilt from the new netlist
        resolve = make_resolver(signature_map(current))
        rebuilt = 0
    
    
        for key in changed:
            if key in overrides or key in gated_keys:
                continue
            instance, pin = key
            if instance != "<port>" and instance in old.instances:
                if current.get(old_endpoints[key]) == new_values.get(new_endpoints[key]):
                    continue
            if instance != "<port>" and instance not in old.instances:
                continue
            target = resolve(new_endpoints[key])
            rebuilt += 1
            reconnect.append({"instance": instance, "pin": pin, "net": target})
        for key in changed:
            if key[0] != "<port>" and key in overrides and overrides[key] != new_values.get(new_endpoints[key]):
                raise ValueError(f"endpoint {key} was given the wrong function")
        print(f"eco_patch: {len(substitutions)} substitutions on {len(overrides)} pins with {substitute_cells} cells, "
              f"{len(gated_keys)} endpoints gated with {gate_cells} cells, "
              f"{rebuilt} endpoints rebuilt with {len(new_cells) - before - substitute_cells} cells")
        return reconnect, resolve, substitution_record

    added_registers = sorted(name for name in new.instances if new.is_cut(name) and name not in old.instances)
    if arguments.exact:
        # every endpoint whose cone a new register reaches, and every one
        # whose function changed, takes the new netlist's whole cone
        sources = set()
        for name in added_registers:
            for pin, net in new.instances[name]["pins"].items():
                if is_output(new, name, pin):
                    sources.add(net)
        reached_new = set(sources)
        for owner in topological_order(new):
            instance = new.instances[owner]
            if any(net in reached_new for pin, net in instance["pins"].items() if not is_output(new, owner, pin)):
                for pin, net in instance["pins"].items():
                    if is_output(new, owner, pin):
                        reached_new.add(net)
        copy = make_resolver({})
        reconnect = []
        exact_keys = [key for key, net in sorted(new_endpoints.items())
                      if key[0] != "<port>" and key[0] in old.instances and key[1] not in ("SE", "SI")
                      and (net in reached_new or key in changed_set)]
        for key in exact_keys:
            reconnect.append({"instance": key[0], "pin": key[1], "net": copy(new_endpoints[key])})
        for key in changed:
            if key[0] == "<port>":
                raise ValueError(f"output {key[1]} changed")
        changed = exact_keys + [key for key in changed if key[0] not in old.instances]
        resolve = copy
        substitution_record = []
        print(f"eco_patch: exact, {len(exact_keys)} endpoints take their whole new cone")
    else:
        reconnect, resolve, substitution_record = mend(changed, changed_set, added_registers)
    registers = []
    while new_registers:
        name, instance = new_registers.popitem()
        if any(entry["name"] == name for entry in registers):
            continue
        pins = {}
        for pin, net in instance["pins"].items():
            if is_output(new, name, pin):
                pins[pin] = {"new": register_net(net)}
            elif pin == "CLK":
                pins[pin] = {"clock": net}
            else:
                pins[pin] = resolve(net)
        registers.append({"name": name, "master": instance["master"], "pins": pins})

    patch = {
        "changed_endpoints": [list(key) for key in changed],
        "missing_in_old": [list(key) for key in missing_old],
        "removed_registers": removed_registers,
        "registers": registers,
        "cells": new_cells,
        "reconnect": reconnect,
        "substitutions": substitution_record,
    }
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)

    # the same patch as Tcl lists, for the layout session
    def field(reference):
        kind, name = next(iter(reference.items()))
        return f"{kind} {{{name}}}"

    with open(re.sub(r"\.json$", "", arguments.out) + ".tcl.txt", "w") as handle:
        nets = set()
        for entry in registers + new_cells:
            for reference in entry["pins"].values():
                if "new" in reference:
                    nets.add(reference["new"])
        for entry in reconnect:
            if "new" in entry["net"]:
                nets.add(entry["net"]["new"])
        for net in sorted(nets):
            handle.write(f"net {{{net}}}\n")
        for entry in registers:
            handle.write(f"register {{{entry['name']}}} {entry['master']}\n")
        for entry in new_cells:
            handle.write(f"cell {{{entry['name']}}} {entry['master']}\n")
        for entry in registers + new_cells:
            for pin, reference in sorted(entry["pins"].items()):
                handle.write(f"pin {{{entry['name']}}} {{{pin}}} {field(reference)}\n")
        for entry in reconnect:
            handle.write(f"reconnect {{{entry['instance']}}} {{{entry['pin']}}} {field(entry['net'])}\n")
    print(f"eco_patch: {len(changed)} endpoints changed, {len(registers)} new registers, "
          f"{len(new_cells)} new cells, {len(missing_old)} endpoints missing in the old netlist, "
          f"{len(removed_registers)} old registers absent from the new netlist")
    return 0


if __name__ == "__main__":
    sys.exit(main())
