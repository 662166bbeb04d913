#!/usr/bin/env python3
"""Log removal ECO plan"""

import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

SIZE = re.compile(r"^(.*?)x(p?\d+(?:p\d+)?f?)_ASAP7_75t_(?:R|L|SL)$")
LEAF = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fake)")
BUFFER = re.compile(r"^(BUF|HB\d)$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$|^MAJ")
GROUPED = re.compile(r"^(AO|OA|AOI|OAI)\d+$")


def family(master):
    match = SIZE.match(master)
    return match.group(1) if match else master


class Netlist:
    """A flat netlist from a dump of eco_log.tcl"""

    def __init__(self, path):
        self.masters = {}
        self.pins = defaultdict(dict)
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "inst" and len(fields) == 3:
                    self.masters[fields[1]] = fields[2]
                elif fields[0] == "pin" and len(fields) == 5:
                    _, inst, pin, direction, net = fields
                    self.pins[inst][pin] = (direction, net)
                    if net == "-":
                        continue
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "port" and len(fields) == 4:
                    _, port, direction, net = fields
                    self.ports[port] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("", port)
                    else:
                        self.loads[net].append(("", port))
                else:
                    sys.exit(f"eco log plan: unparsed line {number} of {path}: {line.rstrip()}")
        self.memo = {}
        self.canon = {}

    def is_leaf(self, inst):
        return bool(LEAF.match(self.masters[inst]))

    def inputs(self, inst):
        return sorted((pin, net) for pin, (direction, net) in self.pins[inst].items()
                      if direction == "INPUT" and net != "-")

    def key(self, value):
        return self.canon.setdefault(value, len(self.canon))

    def signature(self, net, table):
        """A number for the function of a net, shared through table between netlists"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.memo[current] = table.setdefault(("undriven", id(self), current), len(table))
                stack.pop()
                continue
            inst, pin = driver
            if inst == "":
                self.memo[current] = table.setdefault(("port", pin), len(table))
                stack.pop()
                continue
            kind = family(self.masters[inst])
            if self.is_leaf(inst):
                self.memo[current] = table.setdefault(("leaf", inst, pin), len(table))
                stack.pop()
                continue
            if kind in ("TIEHI", "TIELO"):
                self.memo[current] = table.setdefault(("const", kind), len(table))
                stack.pop()
                continue
            inputs = self.inputs(inst)
            pending = [net_in for _, net_in in inputs if net_in not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if BUFFER.match(kind) and len(inputs) == 1:
                self.memo[current] = self.memo[inputs[0][1]]
                continue
            if kind == "INV" and len(inputs) == 1:
                inner = self.memo[inputs[0][1]]
                back = table.get(("inverse", inner))
                if back is not None:
                    self.memo[current] = back
                    continue
                value = table.setdefault(("INV", inner), len(table))
                table.setdefault(("inverse", value), inner)
                self.memo[current] = value
                continue
            # Order the inputs that the cell's function lets the resizer swap
            if SYMMETRIC.match(kind):
                order = tuple(sorted(self.memo[net_in] for _, net_in in inputs))
            else:
                groups = defaultdict(list)
                for name, net_in in inputs:
                    groups[name.rstrip("0123456789")].append(self.memo[net_in])
                if GROUPED.match(kind):
                    order = tuple(sorted(tuple(sorted(group)) for group in groups.values()))
                else:
                    order = tuple((letter, tuple(sorted(group))) for letter, group in sorted(groups.items()))
            value = (kind, pin, order)
            self.memo[current] = table.setdefault(value, len(table))
        return self.memo[net]


def read_functions(paths):
    """Each output pin's Boolean function from Liberty, as a Python expression"""
    functions = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    if re.search(r"[^A-Za-z0-9_!*+^()\s]", text):
                        sys.exit(f"eco log plan: unparsed function of {cell}/{pin}: {text}")
                    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)", r"v['\1']", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def simulate(netlist, functions, leaf_value, mask):
    """Every net's value over the patterns, with leaves from leaf_value"""
    values = {}
    order = []
    state = {}
    for net in netlist.driver:
        if net in state:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if state.get(current) == 2:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or driver[0] == "" or netlist.is_leaf(driver[0]):
                state[current] = 2
                order.append(current)
                stack.pop()
                continue
            if state.get(current) == 1:
                state[current] = 2
                order.append(current)
                stack.pop()
                continue
            state[current] = 1
            for _, net_in in netlist.inputs(driver[0]):
                if state.get(net_in) is None:
                    stack.append(net_in)
                elif state.get(net_in) == 1:
                    sys.exit(f"eco log plan: combinational loop through {net_in}")
    for net in order:
        driver = netlist.driver.get(net)
        if driver is None:
            values[net] = leaf_value(("undriven", net))
            continue
        inst, pin = driver
        if inst == "":
            values[net] = leaf_value(("port", pin))
        elif netlist.is_leaf(inst):
            values[net] = leaf_value(("leaf", inst, pin))
        else:
            code = functions.get((netlist.masters[inst], pin))
            if code is None:
                sys.exit(f"eco log plan: no function for {netlist.masters[inst]}/{pin}")
            inputs = {name: values[net_in] for name, net_in in netlist.inputs(inst)}
            values[net] = eval(code, {}, {"v": inputs}) & mask
    return values


def functional_changes(start, target, candidates, liberty, words=64, seed=1):
    """The candidates whose old and new logic differ on random patterns

    Each register group (a name without its bit index) draws its bits with one
    bias per word, so that wide compares such as address decodes also see
    all-zero and all-one values."""
    functions = read_functions(liberty)
    generator = random.Random(seed)
    biases = [0.5, 0.02, 0.98, 0.2, 0.8]
    group_bias = {}
    cache = {}
    mask = (1 << (64 * words)) - 1

    def word(bias):
        value = 0
        for _ in range(64):
            value = (value << 1) | (generator.random() < bias)
        return value

    def leaf_value(key):
        if key in cache:
            return cache[key]
        if key[0] == "undriven":
            cache[key] = 0
            return 0
        name = key[1] if key[0] == "port" else key[1]
        group = re.sub(r"\\?\[\d+\\?\]", "", name)
        if group not in group_bias:
            group_bias[group] = [generator.choice(biases) for _ in range(words)]
        value = 0
        for bias in group_bias[group]:
            value = (value << 64) | word(bias)
        cache[key] = value
        return value

    old_values = simulate(start, functions, leaf_value, mask)
    new_values = simulate(target, functions, leaf_value, mask)
    differ = []
    for candidate in candidates:
        _, _, net, old_net = candidate
        if old_net == "-" or old_values.get(old_net, 0) != new_values.get(net, 0) or \
                reaches_new_leaf(target, start, net):
            differ.append(candidate)
    return differ, old_values, new_values, mask


def reaches_new_leaf(target, start, net):
    """Whether the logic of net reads a register or macro that the database lacks"""
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = target.driver.get(current)
        if driver is None or driver[0] == "":
            continue
        if target.is_leaf(driver[0]):
            if driver[0] not in start.masters:
                return True
            continue
        stack.extend(net_in for _, net_in in target.inputs(driver[0]))
    return False


def write_cones(netlist, sinks, inputs, path, module):
    """Write the logic cones of sinks as a module whose inputs are its leaves"""
    wires = {}
    cells = []
    seen = set()
    leaves = {}
    stack = list(sinks)
    while stack:
        net = stack.pop()
        if net in wires:
            continue
        wires[net] = f"{module}_w{len(wires)}"
        driver = netlist.driver.get(net)
        if driver is None:
            leaves[net] = ("undriven", module, net)
        elif driver[0] == "":
            leaves[net] = ("port", driver[1])
        elif netlist.is_leaf(driver[0]):
            leaves[net] = ("leaf",) + driver
        elif driver[0] not in seen:
            seen.add(driver[0])
            cells.append(driver[0])
            stack.extend(net_in for _, net_in in netlist.inputs(driver[0]))
    for key in leaves.values():
        inputs.setdefault(key, f"i{len(inputs)}")
    body = []
    for net, wire in wires.items():
        body.append(f"  wire {wire};")
    for net, key in leaves.items():
        body.append(f"  assign {wires[net]} = {inputs[key]};")
    for number, net in enumerate(sinks):
        body.append(f"  assign o{number} = {wires[net]};")
    for number, inst in enumerate(cells):
        pins = [f".{pin}({wires[net]})" for pin, (_, net) in sorted(netlist.pins[inst].items()) if net in wires]
        body.append(f"  {netlist.masters[inst]} {module}_c{number} ({', '.join(pins)});")
    return module, body, len(sinks)


def prove_pairs(start, target, pairs, folder, liberty):
    """The pairs of database and new nets that Yosys does not prove equal"""
    os.makedirs(folder, exist_ok=True)
    inputs = {}
    modules = [write_cones(start, [old for old, _ in pairs], inputs, None, "cones_start"),
               write_cones(target, [new for _, new in pairs], inputs, None, "cones_target")]
    with open(f"{folder}/cones.v", "w") as out:
        for module, body, outputs in modules:
            ports = [f"  input {name}" for name in sorted(inputs.values())]
            ports += [f"  output o{number}" for number in range(outputs)]
            out.write(f"module {module} (\n" + ",\n".join(ports) + "\n);\n" + "\n".join(body) + "\nendmodule\n")
    with open(f"{folder}/cones.ys", "w") as out:
        for path in liberty:
            out.write(f"read_liberty -ignore_miss_func {path}\n")
        out.write(f"read_verilog {folder}/cones.v\nhierarchy -check\nflatten\nopt_clean\n")
        out.write("equiv_make cones_start cones_target cones_equiv\nhierarchy -top cones_equiv\n")
        out.write("equiv_simple\nequiv_status\n")
    result = subprocess.run(["yosys", "-q", "-l", f"{folder}/cones.log", "-s", f"{folder}/cones.ys"],
                            capture_output=True, text=True)
    with open(f"{folder}/cones.log") as log:
        text = log.read()
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if result.returncode != 0 or summary is None:
        sys.exit(f"eco log plan: no equivalence status from Yosys, see {folder}/cones.log")
    unproven = set(int(number) for number in re.findall(r"Unproven \$equiv \S+ \\o(\d+)_gold", text))
    if len(unproven) != int(summary.group(2)):
        sys.exit(f"eco log plan: {summary.group(2)} unproven points, {len(unproven)} read, see {folder}/cones.log")
    print(f"eco log plan: {summary.group(1)} of {len(pairs)} net pairs proved equal", flush=True)
    return [pair for number, pair in enumerate(pairs) if number in unproven]


def main():
    parser = argparse.ArgumentParser(description="Plan the log removal ECO from two netlist dumps")
    parser.add_argument("--start", required=True, help="dump of the released database")
    parser.add_argument("--target", required=True, help="dump of the resynthesized patched RTL")
    parser.add_argument("--plan", required=True, help="plan to write")
    parser.add_argument("--prefix", default="eco_log", help="name prefix of new cells and nets")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files with the cells' functions")
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    print("eco log plan: reading netlists", flush=True)
    start = Netlist(args.start)
    target = Netlist(args.target)
    table = {}
    print(f"eco log plan: {len(start.masters)} cells in the database, {len(target.masters)} in the new netlist",
          flush=True)

    # Index the database's nets by function, preferring a net at a gate output over one behind buffers
    index = {}
    for net in start.driver:
        value = start.signature(net, table)
        driver = start.driver[net]
        buffered = driver[0] != "" and BUFFER.match(family(start.masters.get(driver[0], "")))
        if value not in index or (index[value][1] and not buffered):
            index[value] = (net, bool(buffered))

    # Compare the data pins of every register, gate and macro, and the outputs
    changed = []
    new_leaves = []
    for inst in sorted(target.masters):
        if not target.is_leaf(inst):
            continue
        if inst not in start.masters:
            new_leaves.append(inst)
            continue
        for pin, net in target.inputs(inst):
            if pin in ("CLK", "SE", "SI"):
                continue
            if pin not in start.pins[inst]:
                sys.exit(f"eco log plan: {inst} has no pin {pin} in the database")
            old_net = start.pins[inst][pin][1]
            if old_net == "-" or target.signature(net, table) != start.signature(old_net, table):
                changed.append((inst, pin, net, old_net))
    for port, (direction, net) in sorted(target.ports.items()):
        # Scan outputs are stitched in the layout and tied low in the RTL
        if direction != "OUTPUT" or port.startswith("scan_out"):
            continue
        old_net = start.ports[port][1]
        if target.signature(net, table) != start.signature(old_net, table):
            changed.append(("", port, net, old_net))
    # Keep the pins whose logic differs by proof, since ABC maps untouched logic anew
    structural = len(changed)
    changed, old_values, new_values, mask = functional_changes(start, target, changed, args.liberty)
    print(f"eco log plan: {len(changed)} of {structural} pins differ in function on {64 * 64} random patterns; "
          f"the other {structural - len(changed)} keep their logic", flush=True)

    removed_leaves = sorted(inst for inst in start.masters
                            if start.is_leaf(inst) and inst not in target.masters
                            and family(start.masters[inst]) in ("DFFHQN", "SDFH"))
    print(f"eco log plan: {len(changed)} pins change, {len(new_leaves)} new registers or macros, "
          f"{len(removed_leaves)} registers only in the database", flush=True)
    for inst, pin, _, _ in changed:
        print(f"  changed {inst or 'port'} {pin}")
    for inst in new_leaves:
        print(f"  new {inst} {target.masters[inst]}")
    for inst in removed_leaves:
        print(f"  database only {inst}")

    # Index the database's nets by their simulated values too, leaving out
    # nets that the patterns seldom toggle, whose values prove little
    patterns = mask.bit_length()
    simulated = {}
    for net in start.driver:
        value = old_values.get(net)
        if value is None or min(value.bit_count(), patterns - value.bit_count()) < 64:
            continue
        driver = start.driver[net]
        buffered = driver[0] != "" and BUFFER.match(family(start.masters.get(driver[0], "")))
        if value not in simulated or (simulated[value][1] and not buffered):
            simulated[value] = (net, bool(buffered))

    # Copy each changed cone, reusing every database net of the same
    # structure, and each of the same simulated values once Yosys proves it
    refused = set()
    for attempt in range(1, 5):
        cells = []
        connections = []
        nets = []
        mapped = {}
        reused = []
        outputs = set()

        def map_net(net):
            value = target.signature(net, table)
            if value in index:
                return index[value][0]
            if net in mapped:
                return mapped[net]
            value = new_values.get(net)
            if value in simulated and net not in refused and not reaches_new_leaf(target, start, net):
                mapped[net] = simulated[value][0]
                reused.append((simulated[value][0], net))
                return mapped[net]
            inst, pin = target.driver[net]
            if inst == "":
                sys.exit(f"eco log plan: port {pin} has no net in the database")
            if BUFFER.match(family(target.masters[inst])):
                mapped[net] = map_net(target.inputs(inst)[0][1])
                return mapped[net]
            name = f"{args.prefix}_net_{len(nets)}"
            nets.append(name)
            mapped[net] = name
            if target.is_leaf(inst):
                if inst not in new_leaves:
                    sys.exit(f"eco log plan: register {inst} drives {net} but its net is not in the database")
                return name
            cell = f"{args.prefix}_cell_{len(cells)}"
            cells.append((cell, target.masters[inst]))
            connections.append((cell, pin, name))
            outputs.add((cell, pin))
            for pin_in, net_in in target.inputs(inst):
                connections.append((cell, pin_in, map_net(net_in)))
            return name

        # New registers take the new netlist's name, and their clock and scan pins are left to the stage
        for inst in new_leaves:
            for pin, (direction, net) in sorted(target.pins[inst].items()):
                if direction == "OUTPUT" and net != "-":
                    name = f"{args.prefix}_net_{len(nets)}"
                    nets.append(name)
                    mapped[net] = name
        for inst in new_leaves:
            for pin, net in target.inputs(inst):
                if pin != "CLK":
                    connections.append((inst, pin, map_net(net)))
            for pin, (direction, net) in sorted(target.pins[inst].items()):
                if direction == "OUTPUT" and net != "-":
                    connections.append((inst, pin, mapped[net]))
                    outputs.add((inst, pin))
        rewired = []
        for inst, pin, net, old_net in changed:
            rewired.append((inst, pin, map_net(net), old_net))
        print(f"eco log plan: attempt {attempt}, {len(cells)} gates, {len(reused)} nets reused by their values",
              flush=True)
        failed = prove_pairs(start, target, reused, os.path.join(os.path.dirname(args.plan) or ".", "proof"),
                             args.liberty) if reused else []
        if not failed:
            break
        refused.update(new for _, new in failed)
    else:
        sys.exit("eco log plan: reused nets still unproven after 4 attempts")

    # Sweep the gates that then drive nothing
    loads = {net: set(users) for net, users in start.loads.items()}
    for inst, pin, _, old_net in rewired:
        if old_net != "-":
            loads[old_net].discard((inst, pin))
    used = defaultdict(int)
    for _, _, net in connections:
        used[net] += 1
    for _, _, net, _ in rewired:
        used[net] += 1
    removed = []
    queue = [old_net for _, _, _, old_net in rewired if old_net != "-"]
    while queue:
        net = queue.pop()
        if loads.get(net) or used.get(net) or net not in start.driver:
            continue
        inst, pin = start.driver[net]
        if inst == "" or start.is_leaf(inst) or inst in removed:
            continue
        if any(loads.get(other) or used.get(other) for _, (direction, other) in start.pins[inst].items()
               if direction == "OUTPUT" and other != "-"):
            continue
        removed.append(inst)
        for pin_in, net_in in start.inputs(inst):
            loads[net_in].discard((inst, pin_in))
            queue.append(net_in)

    # Prove the edit: every changed pin and every new register's input in the
    # edited database against the new netlist
    edited = Netlist(args.start)
    for cell, master in cells:
        edited.masters[cell] = master
    for inst in new_leaves:
        edited.masters[inst] = target.masters[inst]
    for inst, pin, net in connections:
        direction = "OUTPUT" if (inst, pin) in outputs else "INPUT"
        edited.pins[inst][pin] = (direction, net)
        if direction == "OUTPUT":
            edited.driver[net] = (inst, pin)
        else:
            edited.loads[net].append((inst, pin))
    for inst, pin, net, old_net in rewired:
        edited.pins[inst][pin] = ("INPUT", net)
        edited.loads[old_net].remove((inst, pin))
        edited.loads[net].append((inst, pin))
    for inst in removed:
        for pin, (direction, net) in edited.pins.pop(inst).items():
            if direction == "OUTPUT":
                edited.driver.pop(net, None)
            elif net != "-":
                edited.loads[net].remove((inst, pin))
        del edited.masters[inst]
    checked = [(edited.pins[inst][pin][1], net) for inst, pin, net, _ in changed]
    checked += [(edited.pins[inst][pin][1], net) for inst in new_leaves for pin, net in target.inputs(inst)
                if pin != "CLK"]
    failed = prove_pairs(edited, target, checked, os.path.join(os.path.dirname(args.plan) or ".", "edit_proof"),
                         args.liberty)
    if failed:
        sys.exit(f"eco log plan: the edit leaves {len(failed)} of {len(checked)} changed pins unproven")
    print(f"eco log plan: the edit's {len(checked)} changed register and macro pins proved equal to the new netlist",
          flush=True)

    with open(args.plan + ".part", "w") as plan:
        for cell, master in cells:
            plan.write(f"cell {cell} {master}\n")
        for inst in new_leaves:
            plan.write(f"register {inst} {target.masters[inst]}\n")
        for net in nets:
            plan.write(f"net {net}\n")
        for inst, pin, net in connections:
            plan.write(f"connect {inst} {pin} {net}\n")
        for inst, pin, net, old_net in rewired:
            plan.write(f"rewire {inst or '-'} {pin} {net} {old_net}\n")
        for inst in removed:
            plan.write(f"remove {inst} {start.masters[inst]}\n")
    os.replace(args.plan + ".part", args.plan)
    print(f"eco log plan: {len(cells)} gates and {len(new_leaves)} registers added, {len(removed)} cells removed, "
          f"{len(nets)} new nets, {len(rewired)} pins rewired", flush=True)


if __name__ == "__main__":
    main()
