#!/usr/bin/env python3
# ============================================================================
# edit.py
# Netlist copy with scan enable tied low at one flip-flop
# ============================================================================

# Usage: edit.py NETLIST OUTPUT
# The flip-flop in the middle of chain 9 gets SE tied low, so it loads its
# functional input during shift. Its SI and QN stay connected, so the chain
# trace still finds the whole chain and only the shift simulation sees it.

import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import cell_models  # noqa: E402
import scan_chains  # noqa: E402

CHAIN = 9

netlist_path, output_path = sys.argv[1], sys.argv[2]

# ============================================================================
# Flip-flop in the middle of the chain
# ============================================================================

netlist = scan_chains.read_netlist(netlist_path)
flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
liberty_paths = sorted(glob.glob(os.path.join(flow_home, scan_chains.LIBERTY_PATTERN)))
cells = cell_models.read_liberty(liberty_paths, {instance.master for instance in netlist.instances})
scan_flops, repeaters = scan_chains.cell_roles(cells)
wiring = scan_chains.Connectivity(netlist, scan_flops, repeaters)
flops, _, problem = scan_chains.trace_chain(wiring, CHAIN)
if problem or not flops:
    sys.exit(f"edit: chain {CHAIN} does not trace in the source netlist: {problem}")
target = flops[len(flops) // 2].name

# ============================================================================
# Edit
# ============================================================================

text = open(netlist_path).read()
written = target if re.fullmatch(r"[A-Za-z_][\w$]*", target) else "\\" + target + " "
header = re.search(r"^\s*\S+\s+" + re.escape(written) + r"\s*\(", text, re.MULTILINE)
if not header:
    sys.exit(f"edit: instance {target} not found")
end = text.index(");", header.end())
body, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", text[header.end():end])
if count != 1:
    sys.exit(f"edit: instance {target} has {count} SE pins")

with open(output_path, "w") as handle:
    handle.write(text[:header.end()] + body + text[end:])
print(f"edit: SE tied low at {target}, flip-flop {len(flops) // 2} of {len(flops)} on chain {CHAIN}")
