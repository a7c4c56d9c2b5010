#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain trace and cell models of a netlist
# ============================================================================

"""Usage: scan_chains.py NETLIST OUTPUT_DIR

Writes cell_models.v, macros.txt, chains.txt (plusargs of the shift bench)
and chains.log in OUTPUT_DIR, and prints a line for each chain that cannot be
traced from its scan_in port to its scan_out port. Exit status 1 means a
broken chain, 2 a netlist or library that cannot be read.
"""

import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s\w]")
TRACE_DEPTH = 64

# Typical-corner views of the three Vt flavours. The cell functions are the
# same at every corner.
LIBERTY_PATTERN = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_*VT_TT_nldm_*.lib*"


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = []
        self.aliases = {}


# ============================================================================
# Netlist reader
# ============================================================================

def net_key(tokens):
    """One bit of a connection, or None for a bus, a constant or nothing."""
    if not tokens or tokens[0] in ("{", ")") or "'" in tokens[0]:
        return None
    name = tokens[0][1:] if tokens[0].startswith("\\") else tokens[0]
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    return name


def read_netlist(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    netlist = Netlist()
    index = 0
    count = len(tokens)

    def statement_end(start):
        end = start
        while tokens[end] != ";":
            end += 1
        return end

    while index < count:
        word = tokens[index]
        if word in ("module", "wire", "endmodule"):
            index = index + 1 if word == "endmodule" else statement_end(index) + 1
            continue

        if word in ("input", "output", "inout"):
            end = statement_end(index)
            body = tokens[index + 1:end]
            width = 1
            if body and body[0] == "[":
                width = abs(int(body[1]) - int(body[3])) + 1
                body = body[5:]
            for name in body:
                if name != ",":
                    netlist.ports[name.lstrip("\\")] = (word, width)
            index = end + 1
            continue

        if word == "assign":
            end = statement_end(index)
            equal = tokens.index("=", index)
            left = net_key(tokens[index + 1:equal])
            right = net_key(tokens[equal + 1:end])
            if left and right:
                netlist.aliases[left] = right
            index = end + 1
            continue

        # cell instance
        instance = Instance(word, tokens[index + 1].lstrip("\\"))
        index += 3
        while tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            pin = tokens[index + 1]
            index += 3
            depth = 1
            start = index
            while depth:
                if tokens[index] == "(":
                    depth += 1
                elif tokens[index] == ")":
                    depth -= 1
                index += 1
            instance.pins[pin] = net_key(tokens[start:index - 1])
        index += 2
        netlist.instances.append(instance)
    return netlist


# ============================================================================
# Cell roles
# ============================================================================

def evaluate(expression, values):
    text = cell_models.verilog_expression(expression)
    text = text.replace("1'b0", "0").replace("1'b1", "1")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


def cell_roles(cells):
    """Scan flip-flops with their data inversion, and buffers or inverters."""
    scan_flops = {}
    repeaters = {}
    for name, cell in cells.items():
        inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
        if cell.ff and {"SI", "SE"} <= set(inputs) and len(outputs) == 1:
            state = cell.ff["state"]
            values = {pin: 0 for pin in inputs}
            values["SE"] = 1
            shifted = evaluate(cell.ff["next_state"], values)
            values["SI"] = 1
            if evaluate(cell.ff["next_state"], values) == shifted:
                continue
            output_inverts = cell.functions[outputs[0]].strip() != state
            inverts = (shifted == 1) != output_inverts
            scan_flops[name] = (outputs[0], int(inverts))
        elif not cell.ff and not cell.latch and not cell.gating and len(inputs) == 1 and len(outputs) == 1:
            function = cell.functions.get(outputs[0], "").replace(" ", "")
            if function == inputs[0]:
                repeaters[name] = (inputs[0], outputs[0], 0)
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                repeaters[name] = (inputs[0], outputs[0], 1)
    return scan_flops, repeaters


# ============================================================================
# Trace
# ============================================================================

class Connectivity:
    def __init__(self, netlist, scan_flops, repeaters):
        self.netlist = netlist
        self.scan_flops = scan_flops
        self.repeaters = repeaters
        self.parent = {}
        for left, right in netlist.aliases.items():
            self.join(left, right)
        self.loads = {}
        self.driven_flop = {}
        for instance in netlist.instances:
            role = scan_flops.get(instance.master) or repeaters.get(instance.master)
            if not role:
                continue
            if instance.master in scan_flops:
                net = instance.pins.get("SI")
                output = instance.pins.get(role[0])
            else:
                net = instance.pins.get(role[0])
                output = None
            if net:
                self.loads.setdefault(self.find(net), []).append(instance)
            if output:
                self.driven_flop[instance.name] = self.find(output)
        # Only scan_out ends a chain. A flip-flop may also drive a functional
        # output, which is not a fork.
        self.outputs = {}
        for bit in range(netlist.ports["scan_out"][1]):
            self.outputs[self.find(f"scan_out[{bit}]")] = f"scan_out[{bit}]"

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def endpoints(self, net):
        """Scan inputs and output ports behind a net, through repeaters."""
        found = []
        pending = [(self.find(net), 0, 0)]
        while pending:
            net, parity, depth = pending.pop()
            if net in self.outputs:
                found.append(("port", self.outputs[net], parity))
            for instance in self.loads.get(net, []):
                if instance.master in self.scan_flops:
                    found.append(("flop", instance, parity))
                elif depth < TRACE_DEPTH:
                    _, output, inverts = self.repeaters[instance.master]
                    if instance.pins.get(output):
                        pending.append((self.find(instance.pins[output]), parity ^ inverts, depth + 1))
        return found


def trace_chain(wiring, chain):
    """Returns (flops, inversions, problem) for one chain."""
    flops = []
    seen = set()
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        found = wiring.endpoints(net)
        if not found:
            where = flops[-1].name if flops else f"scan_in[{chain}]"
            return flops, inversions, f"dead end after {where} ({len(flops)} flops)"
        if len(found) > 1:
            where = flops[-1].name if flops else f"scan_in[{chain}]"
            return flops, inversions, f"fork after {where} to {len(found)} scan inputs or ports"
        kind, target, parity = found[0]
        inversions += parity
        if kind == "port":
            if target != f"scan_out[{chain}]":
                return flops, inversions, f"ends at {target}"
            return flops, inversions, None
        if target.name in seen:
            return flops, inversions, f"loop at {target.name}"
        seen.add(target.name)
        flops.append(target)
        inversions += wiring.scan_flops[target.master][1]
        net = wiring.driven_flop.get(target.name)
        if net is None:
            return flops, inversions, f"{target.name} output open"


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    netlist_path, output_dir = sys.argv[1], sys.argv[2]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    liberty_paths = sorted(glob.glob(os.path.join(flow_home, LIBERTY_PATTERN)))
    if not liberty_paths:
        print(f"scan_chains: no Liberty files under {flow_home}", file=sys.stderr)
        return 2

    netlist = read_netlist(netlist_path)
    if "scan_in" not in netlist.ports or "scan_out" not in netlist.ports:
        print("scan_chains: the netlist has no scan_in or scan_out port", file=sys.stderr)
        return 2
    masters = {instance.master for instance in netlist.instances}
    cells = cell_models.read_liberty(liberty_paths, masters)
    macros = sorted(masters - set(cells))

    with open(os.path.join(output_dir, "cell_models.v"), "w") as handle:
        handle.write("// Written by scripts/scan_chains.py from Liberty\n\n")
        for name in sorted(cells):
            handle.write(cell_models.module_text(cells[name]) + "\n")
    with open(os.path.join(output_dir, "macros.txt"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in macros))

    scan_flops, repeaters = cell_roles(cells)
    wiring = Connectivity(netlist, scan_flops, repeaters)
    all_flops = {instance.name for instance in netlist.instances if instance.master in scan_flops}
    chain_count = netlist.ports["scan_in"][1]

    status = 0
    chained = set()
    plusargs = []
    report = []
    for chain in range(chain_count):
        flops, inversions, problem = trace_chain(wiring, chain)
        chained.update(flop.name for flop in flops)
        if problem:
            status = 1
            print(f"SCAN FAIL chain {chain:2d}  trace: {problem}")
        plusargs.append(f"+chain_length_{chain}={0 if problem else len(flops)}")
        plusargs.append(f"+chain_invert_{chain}={inversions % 2}")
        first = flops[0].name if flops else "-"
        last = flops[-1].name if flops else "-"
        report.append(f"chain {chain:2d}  {len(flops):5d} flops  {inversions:5d} inversions  "
                      f"first {first}  last {last}")

    unchained = sorted(all_flops - chained)
    if unchained:
        status = 1
        print(f"SCAN FAIL {len(unchained)} scan flip-flops on no chain, first {unchained[0]}")

    with open(os.path.join(output_dir, "chains.txt"), "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    with open(os.path.join(output_dir, "chains.log"), "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write(f"scan flip-flops {len(all_flops)}, on chains {len(chained)}\n")
        handle.write("".join(f"unchained {name}\n" for name in unchained))
    print(f"scan_chains: {len(all_flops)} scan flip-flops, {len(chained)} on {chain_count} chains, "
          f"{len(cells)} cell models, macros {' '.join(macros) or 'none'}")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(2)
