#!/usr/bin/env python3
import argparse
import pathlib
import re
import subprocess
import sys
from collections import defaultdict

CHAINS = 8
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
THROUGH = {"BUF": 0, "HB": 0, "INV": 1}
GATES = {"AND": 0, "OR": 0, "NAND": 1, "NOR": 1}
LIMIT = 64

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, help="cell models for Icarus")
parser.add_argument("--models", nargs="*", default=[], help="macro models")
parser.add_argument("--bench", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--chains", help="chain report of the stitch: chain, position and instance on each line")
parser.add_argument("--extra", type=int, default=256, help="bits judged beyond each chain's length")
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
failures = []


def fail(text):
    failures.append(text)
    print(f"SCAN_SIM FAIL {text}")


# NETLIST
# Flat structural Verilog as OpenROAD writes it: one instance a statement, named pins, single nets.
text = pathlib.Path(args.netlist).read_text()
text = re.sub(r"//[^\n]*", "", text)
text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
name_pattern = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*" + name_pattern + r"?\s*\)")
assign_pattern = re.compile(r"^\s*assign\s+" + name_pattern + r"\s*=\s*" + name_pattern + r"\s*$")
port_pattern = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][\w$]*)\s*$")

ports = {}
cells = []
for statement in text.split(";"):
    statement = statement.strip()
    if not statement or statement.startswith(("module", "endmodule", "wire", "inout")):
        continue
    match = port_pattern.match(statement)
    if match:
        direction, high, low, name = match.groups()
        ports[name] = (direction, 1 if high is None else abs(int(high) - int(low)) + 1)
        continue
    match = assign_pattern.match(statement)
    if match:
        cells.append(("BUF_ASSIGN", f"assign {match[1]}", {"A": match[2], "Y": match[1]}))
        continue
    match = instance_pattern.match(statement)
    if match:
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(match[3]) if net}
        cells.append((match[1], match[2], pins))

loads = defaultdict(list)
for index, (master, name, pins) in enumerate(cells):
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            loads[net].append((index, pin))


def kind(master):
    match = re.match(r"[A-Z]+", master)
    return match[0] if match else master


def is_scan_flop(index):
    return "SI" in cells[index][2] or re.match(r"SDF", cells[index][0])


def output_net(index):
    pins = cells[index][2]
    for pin in ("Y", "QN", "Q"):
        if pin in pins:
            return pins[pin]
    return None


# Scan inputs that a net reaches through buffers and inverters, with the inversions on the way.
def next_scan_inputs(net):
    found = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, parity, depth = pending.pop()
        if net in seen or depth > LIMIT:
            continue
        seen.add(net)
        for index, pin in loads[net]:
            master = cells[index][0]
            if pin == "SI" and is_scan_flop(index):
                found.append((index, parity))
            elif pin == "A" and kind(master) in THROUGH and output_net(index):
                pending.append((output_net(index), parity ^ THROUGH[kind(master)], depth + 1))
    return found


# The path from a net to a chain's scan output port through at most three gates other than buffers and
# inverters, and at most LIMIT cells in all, with its inversions. Hold repair puts buffers on the way to the
# port. A gate other than a buffer, inverter, AND, OR, NAND or NOR has no known parity and is marked untraced
# on the path.
def reach_scan_out(net, chain):
    pending = [(net, 0, 0, [])]
    while pending:
        net, parity, gates, path = pending.pop()
        if net == f"scan_out[{chain}]":
            return parity, path
        if gates >= 3 or len(path) >= LIMIT:
            continue
        for index, pin in loads[net]:
            master = cells[index][0]
            if is_scan_flop(index) or "Y" not in cells[index][2]:
                continue
            inversion = THROUGH.get(kind(master), GATES.get(kind(master)))
            step = master if inversion is not None else f"untraced:{master}"
            counted = 0 if kind(master) in THROUGH else 1
            pending.append((cells[index][2]["Y"], parity ^ (inversion or 0), gates + counted, path + [step]))
    return None


# CHAINS
scan_flops = [index for index, cell in enumerate(cells) if is_scan_flop(index)]
print(f"scan_shift_sim: {len(cells)} instances, {len(scan_flops)} scan flops in {args.netlist}")
lengths = [0] * CHAINS
parities = [0] * CHAINS
members = [[] for chain in range(CHAINS)]
chained = set()
if ports.get("scan_in") != ("input", CHAINS) or ports.get("scan_out") != ("output", CHAINS):
    fail(f"the netlist has no scan_in[{CHAINS - 1}:0] input or scan_out[{CHAINS - 1}:0] output")
for chain in range(CHAINS):
    net = f"scan_in[{chain}]"
    parity = 0
    length = 0
    broken = False
    while True:
        following = next_scan_inputs(net)
        if len(following) > 1:
            names = ", ".join(cells[index][1] for index, _ in following[:3])
            fail(f"chain {chain}: forks after {length} flops into {len(following)} scan inputs ({names})")
            broken = True
            break
        if not following:
            break
        index, inversion = following[0]
        if index in chained:
            fail(f"chain {chain}: {cells[index][1]} is reached a second time after {length} flops")
            broken = True
            break
        chained.add(index)
        members[chain].append(cells[index][1].replace("\\", ""))
        length += 1
        parity ^= inversion
        net = cells[index][2].get("QN", cells[index][2].get("Q"))
        parity ^= 1 if "QN" in cells[index][2] else 0
        if net is None:
            fail(f"chain {chain}: {cells[index][1]} has no connected output")
            broken = True
            break
    if broken:
        continue
    ending = reach_scan_out(net, chain)
    if length == 0:
        fail(f"chain {chain}: scan_in[{chain}] reaches no scan flop")
    elif ending is None:
        fail(f"chain {chain}: ends after {length} flops on net {net}, which does not reach scan_out[{chain}]")
    elif any(step.startswith("untraced:") for step in ending[1]):
        fail(f"chain {chain}: scan_out[{chain}] is driven through {' '.join(ending[1])}, whose parity is not traced")
    else:
        lengths[chain] = length
        parities[chain] = parity ^ ending[0]
        gates = " ".join(ending[1]) or "a direct connection"
        print(f"scan_shift_sim: chain {chain} traced, {length} flops, parity {parities[chain]}, out through {gates}")

off_chain = [cells[index][1] for index in scan_flops if index not in chained]
if off_chain:
    fail(f"{len(off_chain)} scan flops are on no chain, for example {', '.join(off_chain[:3])}")

# STITCH REPORT
# One row a flop: chain, position, instance and more. Each chain must hold the same flops in the same order.
if args.chains:
    reported = defaultdict(list)
    for line in pathlib.Path(args.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].isdigit() and fields[1].isdigit():
            reported[int(fields[0])].append((int(fields[1]), fields[2].replace("\\", "")))
    for chain in range(CHAINS):
        names = [name for position, name in sorted(reported[chain])]
        if not names:
            fail(f"chain {chain}: missing from the chain report {args.chains}")
        elif lengths[chain] and len(names) != lengths[chain]:
            fail(f"chain {chain}: the netlist has {lengths[chain]} flops, the chain report {len(names)}")
        elif lengths[chain]:
            for position, (traced, listed) in enumerate(zip(members[chain], names)):
                if traced != listed:
                    fail(f"chain {chain}: position {position} holds {traced}, the chain report {listed}")
                    break

# SIMULATION
program = work / "scan_shift_sim.vvp"
compile_log = work / "compile.log"
command = ["iverilog", "-g2012", "-s", "scan_shift_sim_tb", "-o", str(program), args.bench, args.netlist,
           args.cells] + args.models
with open(compile_log, "w") as log:
    compiled = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if compiled.returncode != 0:
    fail(f"iverilog stopped, see {compile_log}")
    print(f"SCAN SHIFT SIM FAIL, logs in {work}")
    sys.exit(1)

plusargs = [f"+extra={args.extra}"]
for chain in range(CHAINS):
    plusargs += [f"+length{chain}={lengths[chain]}", f"+parity{chain}={parities[chain]}"]
(work / "plusargs.txt").write_text("\n".join(plusargs) + "\n")
simulation_log = work / "simulation.log"
with open(simulation_log, "w") as log:
    simulated = subprocess.run(["vvp", "-n", str(program)] + plusargs, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    log.write(simulated.stdout)
lines = [line for line in simulated.stdout.splitlines() if line.startswith("SCAN_SIM")]
print("\n".join(lines))
if simulated.returncode != 0 or not lines or not lines[-1].startswith("SCAN_SIM PASS"):
    failures.append("simulation")

if failures:
    print(f"SCAN SHIFT SIM FAIL ({len(failures)} problems), logs in {work}")
    sys.exit(1)
print(f"SCAN SHIFT SIM PASS, logs in {work}")
