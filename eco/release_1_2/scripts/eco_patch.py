#!/usr/bin/env python3
import argparse
import json
import random
import subprocess
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|slgcp|lgcp|sdf)|^RM_IHPSG13")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\($")
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def pin_direction(pins, cell, pin):
    cell_pins = pins.get(cell)
    if cell_pins is None:
        raise SystemExit(f"eco_patch: no Liberty view of {cell}")
    return cell_pins.get(pin, cell_pins.get(pin.split("[")[0]))


def liberty_pins(paths):
    pins = defaultdict(dict)
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    pins[cell][pin] = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = found.group(1)
    return pins, functions


def python_function(text):
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, pins):
        self.cells = {}
        self.connections = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = pins
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                found = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                direction, _, high, low, names = found.groups()
                for name in names.split(","):
                    name = clean(name)
                    if high is None:
                        self.ports[name] = direction
                    else:
                        for bit in range(int(low), int(high) + 1):
                            self.ports[f"{name}[{bit}]"] = direction
                continue
            if words[0] in ("module", "wire", "endmodule", "assign") or words[0].startswith("endmodule"):
                if words[0] == "assign":
                    raise SystemExit(f"eco_patch: assign statements are not read: {statement[:60]}")
                continue
            found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise SystemExit(f"eco_patch: unread statement in {path}: {statement[:80]}")
            cell, name, body = found.groups()
            name = clean(name)
            self.cells[name] = cell
            connected = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        if bit:
                            connected[f"{pin}[{index}]"] = bit
                    continue
                net = clean(net)
                if net:
                    connected[pin] = net
            self.connections[name] = connected
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, connected in self.connections.items():
            for pin, net in connected.items():
                if pin_direction(pins, self.cells[name], pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def registers(self):
        return {name for name, cell in self.cells.items() if SEQUENTIAL.match(cell)}

    def leaf(self, net):
        """A net that ends a cone, as a key that names it in both netlists."""
        source = self.driver.get(net)
        if source is None:
            raise SystemExit(f"eco_patch: net {net} has no driver")
        name, pin = source
        if name == "port":
            return ("port", pin)
        cell = self.cells[name]
        if SEQUENTIAL.match(cell):
            return ("pin", name, pin)
        if TIE.match(cell):
            return ("tie", cell)
        return None


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def leaf_value(key):
    """Random bits, a quarter of them each with one bit in two, in four, three in four
    and one in sixteen set, so that rare conditions are reached too."""
    if key[0] == "tie":
        return MASK if key[1].endswith("hi") else 0
    source = random.Random(repr(key))
    quarter = WIDTH // 4
    draws = [source.getrandbits(quarter) for _ in range(4)]
    parts = [draws[0], draws[0] & draws[1], draws[0] | draws[1], draws[0] & draws[1] & draws[2] & draws[3]]
    value = 0
    for index, part in enumerate(parts):
        value |= part << (index * quarter)
    return value


def signatures(netlist, functions):
    """Each net's value over random states of the registers, ports and macros."""
    memo = {}
    compiled = {}
    for net in netlist.driver:
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = netlist.leaf(current)
            if leaf is not None:
                memo[current] = leaf_value(leaf)
                stack.pop()
                continue
            name, output = netlist.driver[current]
            cell = netlist.cells[name]
            inputs = {pin: input_net for pin, input_net in netlist.connections[name].items()
                      if pin_direction(netlist.pins, cell, pin) != "output"}
            waiting = [input_net for input_net in inputs.values() if input_net not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            key = (cell, output)
            if key not in compiled:
                text = functions.get(cell, {}).get(output)
                if text is None:
                    raise SystemExit(f"eco_patch: no function for {cell} {output}")
                compiled[key] = compile(python_function(text), key[0], "eval")
            values = {pin: memo[input_net] for pin, input_net in inputs.items()}
            values["__builtins__"] = {}
            memo[current] = eval(compiled[key], values) & MASK
            stack.pop()
    return memo


def parse_function(text):
    """A Liberty function as a tree of ("not", x), ("and", a, b), ("or", ...), ("xor", ...)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = expression()
            take()
            return node
        return ("const", token) if token in ("0", "1") else ("pin", token)

    def term():
        node = primary()
        while peek() == "*":
            take()
            node = ("and", node, primary())
        return node

    def xor_term():
        node = term()
        while peek() == "^":
            take()
            node = ("xor", node, term())
        return node

    def expression():
        node = xor_term()
        while peek() == "+":
            take()
            node = ("or", node, xor_term())
        return node

    return expression()


def smt(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] == "1" else "false"
    if kind == "not":
        return f"(not {smt(node[1], names)})"
    operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
    return f"({operator} {smt(node[1], names)} {smt(node[2], names)})"


def prove_equal(pairs, old, new, functions, scratch):
    """Which (old net, new net) pairs are equal for every register state, by a solver."""
    leaves = {}
    lines = ["(set-option :produce-models false)", "(set-option :timeout 20000)"]
    defined = set()

    def define(netlist, prefix, root):
        stack = [root]
        while stack:
            net = stack[-1]
            symbol = f"{prefix}{len(defined)}"
            if (prefix, net) in defined_names:
                stack.pop()
                continue
            leaf = netlist.leaf(net)
            if leaf is not None:
                if leaf not in leaves:
                    leaves[leaf] = f"leaf{len(leaves)}"
                    if leaf[0] == "tie":
                        lines.append(f"(define-fun {leaves[leaf]} () Bool {'true' if leaf[1].endswith('hi') else 'false'})")
                    else:
                        lines.append(f"(declare-const {leaves[leaf]} Bool)")
                defined_names[(prefix, net)] = leaves[leaf]
                stack.pop()
                continue
            name, output = netlist.driver[net]
            cell = netlist.cells[name]
            inputs = {pin: input_net for pin, input_net in netlist.connections[name].items()
                      if pin_direction(netlist.pins, cell, pin) != "output"}
            waiting = [input_net for input_net in inputs.values() if (prefix, input_net) not in defined_names]
            if waiting:
                stack.extend(waiting)
                continue
            tree = parse_function(functions[cell][output])
            body = smt(tree, {pin: defined_names[(prefix, input_net)] for pin, input_net in inputs.items()})
            symbol = f"{prefix}{len(defined_names)}"
            lines.append(f"(define-fun {symbol} () Bool {body})")
            defined_names[(prefix, net)] = symbol
            defined.add(symbol)
            stack.pop()

    defined_names = {}
    for pair in pairs:
        if pair[0] == "tie":
            new_net = pair[2]
            reference = "true" if pair[1].endswith("hi") else "false"
        else:
            old_net, new_net = pair
            define(old, "o", old_net)
            reference = defined_names[("o", old_net)]
        define(new, "n", new_net)
        lines.append("(push 1)")
        lines.append(f"(assert (not (= {reference} {defined_names[('n', new_net)]})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    with open(scratch, "w") as query:
        query.write("\n".join(lines) + "\n")
    answer = subprocess.run(["z3", "-smt2", scratch], capture_output=True, text=True, check=False)
    results = answer.stdout.split()
    # an unknown answer counts as a change, so its cone is copied
    if len(results) != len(pairs) or any(result not in ("sat", "unsat", "unknown") for result in results):
        raise SystemExit(f"eco_patch: the solver gave no answer for every cone: {answer.stdout[:200]} {answer.stderr[:200]}")
    return [result == "unsat" for result in results]


def endpoints(netlist):
    """Register inputs and output ports, each with the net that feeds it."""
    result = {}
    for name in netlist.registers():
        for pin, net in netlist.connections[name].items():
            if pin_direction(netlist.pins, netlist.cells[name], pin) == "input":
                result[("pin", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("port", port)] = port
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--routed-nets", required=True,
                        help="file of the net names that the routed database holds, one a line")
    parser.add_argument("--scope", nargs="+", default=[],
                        help="instance prefixes of the changed modules; cones elsewhere are taken as unchanged "
                             "where the random states agree")
    parser.add_argument("--tcl", required=True, help="steps for the routed database")
    parser.add_argument("--summary", required=True, help="figures of the patch, as JSON")
    args = parser.parse_args()

    pins, functions = liberty_pins(args.liberty)
    old = Netlist(args.old, pins)
    new = Netlist(args.new, pins)
    routed_nets = set(line.strip() for line in open(args.routed_nets) if line.strip())
    old_hash = signatures(old, functions)
    new_hash = signatures(new, functions)

    # nets of the old netlist that the routed database still holds, by function;
    # register outputs and ports first
    reusable = {}
    for net, value in sorted(old_hash.items(), key=lambda item: old.leaf(item[0]) is None):
        if value in reusable or (net not in routed_nets and old.leaf(net) is None):
            continue
        leaf = old.leaf(net)
        reusable[value] = leaf if leaf is not None else ("net", net)

    # endpoints whose cone changed, and new registers
    old_registers = old.registers()
    new_registers = new.registers()
    removed = sorted(old_registers - new_registers)
    added = sorted(new_registers - old_registers)
    for name in added:
        if not new.cells[name].startswith("sg13g2_dfrbpq"):
            raise SystemExit(f"eco_patch: new register {name} is a {new.cells[name]}")
    old_ends = endpoints(old)
    new_ends = endpoints(new)
    # A cone is changed where the random states tell the netlists apart. Where they
    # do not, the solver decides, since a change can show in very few states.
    changed = []
    undecided = []
    for key, net in sorted(new_ends.items()):
        if key in old_ends:
            if new_hash[net] != old_hash[old_ends[key]]:
                changed.append(key)
            elif key[0] == "port" or any(key[1].startswith(prefix) for prefix in args.scope):
                if not (old.leaf(old_ends[key]) is not None and old.leaf(old_ends[key]) == new.leaf(net)):
                    undecided.append(key)
        elif key[0] == "port":
            raise SystemExit(f"eco_patch: new output port {key[1]}")
    proved = prove_equal([(old_ends[key], new_ends[key]) for key in undecided], old, new, functions,
                         args.tcl + ".smt2")
    changed += [key for key, equal in zip(undecided, proved) if not equal]
    changed.sort()
    for key in changed:
        if key[0] == "pin" and key[2] != "D":
            raise SystemExit(f"eco_patch: the {key[2]} pin of {key[1]} changed function")

    # cones to copy

    # Equal values over the random states only propose that an old net, or a
    # constant, can stand for a new one. The solver must prove each before it is used.
    verified = {}

    def candidate(net):
        value = new_hash[net]
        if value in (0, MASK):
            return ("tie", "sg13g2_tiehi" if value else "sg13g2_tielo")
        return reusable.get(value)

    def source_of(net, pending):
        """How the routed database gets a net of the new netlist."""
        leaf = new.leaf(net)
        if leaf is not None and leaf[0] != "pin":
            return leaf
        driver = new.driver[net][0]
        if leaf is None and BUFFER.match(new.cells[driver]):
            return source_of(new.connections[driver]["A"], pending)
        proposal = candidate(net)
        if proposal is not None and proposal != leaf:
            if net not in verified:
                pending.add(net)
            elif verified[net]:
                return proposal
        if leaf is not None:
            return leaf
        return ("new", net)

    def proposal_net(proposal, old_netlist):
        kind = proposal[0]
        if kind == "net":
            return proposal[1]
        if kind == "port":
            return proposal[1]
        if kind == "pin":
            return old_netlist.connections[proposal[1]][proposal[2]]
        return None

    def cone(roots):
        gates = []
        seen = set()
        pending = set()
        stack = list(roots)
        while stack:
            found = source_of(stack.pop(), pending)
            if found[0] != "new":
                continue
            name, _ = new.driver[found[1]]
            if name in seen:
                continue
            seen.add(name)
            gates.append(name)
            for pin, input_net in new.connections[name].items():
                if pin_direction(pins, new.cells[name], pin) != "output":
                    stack.append(input_net)
        return gates, pending

    roots = [new_ends[key] for key in changed] + [new.connections[name]["D"] for name in added]
    rounds = 0
    while True:
        gates, pending = cone(roots)
        if not pending:
            break
        rounds += 1
        pending = sorted(pending)
        pairs = []
        for net in pending:
            proposal = candidate(net)
            if proposal[0] == "tie":
                pairs.append(("tie", proposal[1], net))
            else:
                pairs.append((proposal_net(proposal, old), net))
        results = prove_equal(pairs, old, new, functions, args.tcl + f".reuse{rounds}.smt2")
        for net, equal in zip(pending, results):
            verified[net] = equal
    gates.reverse()
    net_source = {}
    for name in gates:
        for pin, net in new.connections[name].items():
            net_source[net] = source_of(net, set())
    for name in added:
        net_source[new.connections[name]["D"]] = source_of(new.connections[name]["D"], set())
    for key in changed:
        net_source[new_ends[key]] = source_of(new_ends[key], set())

    def source(net):
        return source_of(net, set())

    # steps
    def reference(source):
        kind = source[0]
        if kind == "port":
            return f"port {source[1]}"
        if kind == "pin":
            return f"pin {{{source[1]}}} {source[2]}"
        if kind == "tie":
            return f"tie {source[1]}"
        if kind == "net":
            return f"net {{{source[1]}}}"
        return f"new {{{source[1]}}}"

    # a new register's clock and reset are found in the routed database through
    # the old registers that share them in the new netlist
    def peers(net, pin):
        names = sorted(name for name, load_pin in new.loads[net]
                       if load_pin == pin and name in old_registers)
        if not names:
            raise SystemExit(f"eco_patch: no old register shares net {net}")
        return " ".join(f"{{{name}}}" for name in names[:64])

    lines = ["# registers that the change adds"]
    for name in added:
        connected = new.connections[name]
        lines.append(f"eco_register {{{name}}} {new.cells[name]} "
                     f"{{D {{{reference(source(connected['D']))}}} Q {{new {{{connected['Q']}}}}}}} "
                     f"{{{peers(connected['CLK'], 'CLK')}}} {{{peers(connected['RESET_B'], 'RESET_B')}}}")
    lines.append("")
    lines.append("# gates of the changed cones")
    for name in gates:
        connected = new.connections[name]
        terms = []
        for pin, net in sorted(connected.items()):
            if pin_direction(pins, new.cells[name], pin) == "output":
                terms.append(f"{pin} {{new {{{net}}}}}")
            else:
                terms.append(f"{pin} {{{reference(source(net))}}}")
        lines.append(f"eco_gate {{{name}}} {new.cells[name]} {{{' '.join(terms)}}}")
    lines.append("")
    lines.append("# endpoints fed from the new cones")
    for key in changed:
        target = f"pin {{{key[1]}}} {key[2]}" if key[0] == "pin" else f"port {key[1]}"
        lines.append(f"eco_feed {{{target}}} {{{reference(source(new_ends[key]))}}}")
    text = "\n".join(lines) + "\n"

    with open(args.tcl, "w") as output:
        output.write(text)

    summary = {
        "registers_added": added,
        "registers_removed": removed,
        "endpoints_changed": [" ".join(key[1:]) for key in changed],
        "gates_added": len(gates),
        "nets_reused": sorted({source[1] for source in net_source.values() if source[0] == "net"}),
    }
    # bounds for the layout: the old gates that the change can free, and the nets
    # that the plan names
    old_gates = set()
    stack = [old_ends[key] for key in changed]
    while stack:
        net = stack.pop()
        if old.leaf(net) is not None:
            continue
        name, _ = old.driver[net]
        if name in old_gates:
            continue
        old_gates.add(name)
        stack.extend(input_net for pin, input_net in old.connections[name].items()
                     if pin_direction(pins, old.cells[name], pin) != "output")
    plan_nets = set()
    for name in gates + added:
        plan_nets.update(new.connections[name].values())
    summary["old_cone_gates"] = len(old_gates)
    summary["plan_cells"] = len(gates) + len(added)
    summary["plan_nets"] = len(plan_nets)
    counts = defaultdict(int)
    for name in gates:
        counts[new.cells[name]] += 1
    summary["gate_cells"] = dict(sorted(counts.items()))
    with open(args.summary, "w") as output:
        json.dump(summary, output, indent=1)
    print(f"eco patch: {len(added)} registers added, {len(removed)} removed, "
          f"{len(changed)} endpoints changed ({len(undecided)} decided by the solver), {len(gates)} gates to add, "
          f"{len(summary['nets_reused'])} old nets reused")
    if removed:
        raise SystemExit(f"eco_patch: registers removed by the change: {removed[:8]}")


if __name__ == "__main__":
    main()
