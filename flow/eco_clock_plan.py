#!/usr/bin/env python3
"""Clock balance plan for the routed design.

Reads the clock trees that flow/eco_clock_measure.tcl wrote at SS and at FF (same design,
extracted parasitics), and plans the delay buffers of the tree again:

- Each chain of single-fanout delay buffers (clock_delay_*, placed by the tree script) is an
  edge pad. Its delay at each corner is the arrival at the cell that it feeds less the arrival
  at its first buffer. Taking every pad out gives each clock pin its intrinsic arrival.
- From the roots down, each edge gets the number of delay buffers that brings the latest
  register below it nearest the target at both corners together (the least of the larger
  error of the two). The target is the latest intrinsic register arrival at each corner,
  less half a delay buffer. This is the tree script's rule, on routed parasitics and at two
  corners in place of estimates at one.
- A macro clock pin is aimed 40 ps ahead of the planned mean of the registers that write and
  read it, as the specification's clock plan states.

The plan is written as edits: 'remove INST' takes a delay buffer out of its chain, 'add N
INST PIN' puts N delay buffers in front of a clock input. With --check it also prints the
predicted arrivals. A planned edit list that is empty means the tree is already balanced.

usage: eco_clock_plan.py TREE_SS TREE_FF EDITS REPORT
"""
import collections
import statistics
import sys

CORNERS = ("SS", "FF")
MACRO_LEAD = 40.0
MAX_PAD = 40
MOVE_TOLERANCE = 5.0
MAX_MOVE_LEVELS = 6
WIRE_PS_PER_UM2 = 1.2e-3


def fail(message):
    sys.stderr.write(f"eco_clock_plan: {message}\n")
    sys.exit(1)


def read_tree(path):
    roots, nodes, sinks, related, locations = [], {}, {}, {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            # Tcl list words: names with escaped brackets come in braces.
            words = [w[1:-1] if w.startswith("{") and w.endswith("}") else w for w in line.split()]
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "root" and len(words) == 2:
                    roots.append(words[1])
                elif kind == "node" and len(words) == 7:
                    nodes[words[1]] = (words[2], words[3], float(words[4]))
                    locations[words[1]] = (float(words[5]), float(words[6]))
                elif kind == "sink" and len(words) == 5:
                    sinks[words[1]] = (words[2], words[3], float(words[4]))
                elif kind == "related" and len(words) >= 2:
                    related[words[1]] = words[2:]
                else:
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not roots or not sinks:
        fail(f"{path}: no tree")
    return roots, nodes, sinks, related, locations


def main(argv):
    if len(argv) != 5:
        fail("usage: eco_clock_plan.py TREE_SS TREE_FF EDITS REPORT")
    trees = {corner: read_tree(path) for corner, path in zip(CORNERS, argv[1:3])}
    roots, nodes, sinks, related, locations = trees["SS"]
    for corner in CORNERS[1:]:
        other = trees[corner]
        if (other[0] != roots or other[1].keys() != nodes.keys() or other[2].keys() != sinks.keys()
                or any(other[1][n][:2] != nodes[n][:2] for n in nodes)
                or any(other[2][s][:2] != sinks[s][:2] for s in sinks)):
            fail(f"the {corner} tree differs in structure from the SS tree")

    arrival = {c: {} for c in CORNERS}
    for corner in CORNERS:
        for name, (_, _, value) in trees[corner][1].items():
            arrival[corner][name] = value
        for name, (_, _, value) in trees[corner][2].items():
            arrival[corner][name] = value

    parent = {name: entry[1] for name, entry in nodes.items()}
    parent.update({name: entry[1] for name, entry in sinks.items()})
    children = collections.defaultdict(list)
    for name, up in parent.items():
        children[up].append(name)
    for name in list(children):
        children[name].sort()

    def is_delay(name):
        return (name in nodes and name.startswith("clock_delay_") and nodes[name][0].startswith("BUFx2")
                and len(children[name]) == 1)

    # EDGES
    # Every cell that is not a chain member hangs from its nearest ancestor that is not one,
    # through its chain (possibly empty).
    def edge_of(name):
        chain = []
        up = parent[name]
        while is_delay(up):
            chain.append(up)
            up = parent[up]
        chain.reverse()
        return up, chain

    kept = [name for name in list(nodes) + list(sinks) if not is_delay(name)]
    edge_parent, edge_chain = {}, {}
    tree_children = collections.defaultdict(list)
    for name in kept:
        up, chain = edge_of(name)
        edge_parent[name] = up
        edge_chain[name] = chain
        tree_children[up].append(name)

    # Chain delays and the delay of one buffer at each corner.
    chain_delay = {c: {} for c in CORNERS}
    per_buffer = {}
    for corner in CORNERS:
        total, count = 0.0, 0
        for name in kept:
            chain = edge_chain[name]
            if chain:
                delay = arrival[corner][name] - arrival[corner][chain[0]]
                chain_delay[corner][name] = delay
                total += delay
                count += len(chain)
            else:
                chain_delay[corner][name] = 0.0
        if count == 0:
            fail("no delay buffers in the tree to measure")
        per_buffer[corner] = statistics.median(
            chain_delay[corner][name] / len(edge_chain[name]) for name in kept if edge_chain[name])

    # The delay of a chain of a given length on an edge: an existing chain keeps its measured
    # delay per buffer (its first buffer sees the slew of the net before it), and each buffer
    # beyond it adds the median delay of one buffer.
    def pad_delay(name, count, corner):
        length = len(edge_chain[name])
        if length == 0:
            return count * per_buffer[corner]
        if count <= length:
            return chain_delay[corner][name] * count / length
        return chain_delay[corner][name] + (count - length) * per_buffer[corner]

    # INTRINSIC ARRIVALS
    intrinsic = {c: {} for c in CORNERS}
    pad_above = {c: {} for c in CORNERS}

    def strip(name, above):
        for corner in CORNERS:
            pad = above[corner] + chain_delay[corner][name]
            pad_above[corner][name] = pad
            intrinsic[corner][name] = arrival[corner][name] - pad
        for child in tree_children[name]:
            strip(child, {c: pad_above[c][name] for c in CORNERS})

    for root in roots:
        for child in tree_children["ROOT:" + root]:
            strip(child, {c: 0.0 for c in CORNERS})

    flops = [s for s in sinks if sinks[s][0] == "flop"]
    macros = [s for s in sinks if sinks[s][0] == "macro"]
    missing = [s for s in flops + macros if s not in intrinsic["SS"]]
    if missing:
        fail(f"{len(missing)} clock pins are not below a root, first {missing[0]}")

    target = {c: max(intrinsic[c][s] for s in flops) - 0.5 * per_buffer[c] for c in CORNERS}

    latest = {c: {} for c in CORNERS}

    def latest_below(name):
        if name in latest["SS"]:
            return {c: latest[c][name] for c in CORNERS}
        if name in sinks:
            values = {c: (intrinsic[c][name] if sinks[name][0] == "flop" else None) for c in CORNERS}
        else:
            values = {c: None for c in CORNERS}
            for child in tree_children[name]:
                below = latest_below(child)
                for c in CORNERS:
                    if below[c] is not None:
                        values[c] = below[c] if values[c] is None else max(values[c], below[c])
        for c in CORNERS:
            latest[c][name] = values[c]
        return values

    def best_count(name, deficit, weight=None):
        weight = weight or {c: 1.0 for c in CORNERS}
        best, best_error = 0, None
        for count in range(0, MAX_PAD + 1):
            error = max(weight[c] * abs(deficit[c] - pad_delay(name, count, c)) for c in CORNERS)
            if best_error is None or error < best_error - 1e-9:
                best, best_error = count, error
        return best

    def subtree_sinks(name):
        if name in sinks:
            return [name]
        found = []
        for child in tree_children[name]:
            found.extend(subtree_sinks(child))
        return found

    # The ring tree meets the core tree only in shift and at the crossings: there a miss at
    # FF costs hold, and one at SS costs setup, which has the margin, so FF weighs twice.
    HOLD_FIRST = {"SS": 0.5, "FF": 1.0}
    # A macro pin's lead guards the macro's 50 ps hold on some 2,800 inputs at FF, while a
    # longer lead at SS only takes setup margin from the write bus, so FF weighs four times.
    MACRO_FIRST = {"SS": 0.25, "FF": 1.0}
    core_root = "ROOT:" + next(r for r in roots if "ring" not in r)
    ring_root = "ROOT:" + next(r for r in roots if "ring" in r)

    # PADS FROM THE ROOTS DOWN
    new_count = {}
    shift = {c: {} for c in CORNERS}
    macro_edges = []
    idle = []

    def plan(name, above):
        below = latest_below(name)
        if below["SS"] is None:
            if subtree_sinks(name):
                macro_edges.append((name, above))
            else:
                # A cell that drives no clock pin (the tree builder's dummy loads) keeps its pads.
                idle.append(name)
                new_count[name] = len(edge_chain[name])
            return
        deficit = {c: target[c] - below[c] - above[c] for c in CORNERS}
        count = best_count(name, deficit, HOLD_FIRST if edge_parent[name] == ring_root else None)
        new_count[name] = count
        here = {c: above[c] + pad_delay(name, count, c) for c in CORNERS}
        for c in CORNERS:
            shift[c][name] = here[c]
        for child in tree_children[name]:
            plan(child, here)

    for root in roots:
        for child in tree_children["ROOT:" + root]:
            plan(child, {c: 0.0 for c in CORNERS})

    def planned(name, corner):
        return intrinsic[corner][name] + shift[corner][name]

    macro_report = []
    moves = []
    for name, above in macro_edges:
        pins = subtree_sinks(name)
        if not pins:
            fail(f"the clock cell {name} drives no register and no macro")
        aims = {c: [] for c in CORNERS}
        for pin in pins:
            registers = [r for r in related.get(pin, []) if r in shift["SS"]]
            if not registers:
                fail(f"no planned register writes or reads the macro pin {pin}")
            for c in CORNERS:
                mean = statistics.fmean(planned(r, c) for r in registers)
                aims[c].append(mean - MACRO_LEAD - intrinsic[c][pin])
        deficit = {c: statistics.fmean(aims[c]) - above[c] for c in CORNERS}

        # A macro clock whose branch now comes too late for its lead even without a delay
        # buffer moves up its branch, to the nearest earlier tree cell that leaves room for
        # the lead, with an estimate of the longer wire (Elmore, M6 and M7).
        if deficit["FF"] < -MOVE_TOLERANCE:
            up = edge_parent[name]
            here = {c: intrinsic[c][name] for c in CORNERS}
            for _ in range(MAX_MOVE_LEVELS):
                up = edge_parent.get(up)
                if up is None or up.startswith("ROOT:"):
                    break
                others = [x for x in tree_children[up] if x != name]
                if not others:
                    continue
                out = {c: min(intrinsic[c][x] for x in others) for c in CORNERS}
                distance = (abs(locations[up][0] - locations[name][0])
                            + abs(locations[up][1] - locations[name][1]))
                wire = WIRE_PS_PER_UM2 * distance ** 2
                moved = {c: deficit[c] + above[c] - shift[c][up]
                         + (here[c] - out[c] - wire) for c in CORNERS}
                if moved["FF"] >= 0 and moved["SS"] >= -MOVE_TOLERANCE:
                    moves.append((edge_chain[name][0] if edge_chain[name] else name, up, distance))
                    deficit = moved
                    above = {c: shift[c][up] - (here[c] - out[c] - wire) for c in CORNERS}
                    break
        count = best_count(name, deficit, MACRO_FIRST)
        new_count[name] = count

        def mark(node, value):
            for c in CORNERS:
                shift[c][node] = value[c]
            for child in tree_children[node]:
                new_count[child] = len(edge_chain[child])
                mark(child, {c: value[c] + chain_delay[c][child] for c in CORNERS})

        mark(name, {c: above[c] + pad_delay(name, count, c) for c in CORNERS})
        for pin in pins:
            registers = [r for r in related[pin] if r in shift["SS"]]
            macro_report.append((pin, {c: planned(pin, c) - statistics.fmean(planned(r, c) for r in registers)
                                       for c in CORNERS}))

    # EDITS
    removed, added = 0, 0
    edits = [f"move {cell} {parent}" for cell, parent, _ in moves]
    for name in kept:
        if name not in new_count:
            fail(f"no plan for {name}")
        chain = edge_chain[name]
        count = new_count[name]
        if count < len(chain):
            for buffer in chain[count:]:
                edits.append(f"remove {buffer}")
                removed += 1
        elif count > len(chain):
            if name in sinks:
                inst, pin = name.rsplit("/", 1)
            else:
                inst, pin = name, ("CLK" if nodes[name][0].startswith("ICG") else "A")
            edits.append(f"add {count - len(chain)} {inst} {pin}")
            added += count - len(chain)
    with open(argv[3], "w") as handle:
        handle.write("".join(line + "\n" for line in edits))

    # REPORT
    lines = []
    lines.append("Clock balance plan on the routed design")
    for c in CORNERS:
        now = [arrival[c][s] for s in flops + macros]
        later = [planned(s, c) for s in flops + macros]
        lines.append(
            f"{c}: delay buffer {per_buffer[c]:.1f} ps (median); measured insertion {max(now):.1f} ps, skew "
            f"{max(now) - min(now):.1f} ps; planned insertion {max(later):.1f} ps, skew "
            f"{max(later) - min(later):.1f} ps (registers only {max(planned(s, c) for s in flops) - min(planned(s, c) for s in flops):.1f} ps), "
            f"target {target[c]:.1f} ps")
    def root_of(name):
        while name in edge_parent:
            name = edge_parent[name]
        return name[len("ROOT:"):]

    for root in roots:
        members = [s for s in flops if root_of(s) == root]
        for c in CORNERS:
            now = [arrival[c][s] for s in members]
            later = [planned(s, c) for s in members]
            lines.append(f"  {root} {c}: {len(members)} registers, measured {min(now):.1f} to {max(now):.1f} ps, "
                         f"planned {min(later):.1f} to {max(later):.1f} ps")
    existing = sum(len(edge_chain[n]) for n in kept)
    lines.append(f"clock cells without a clock pin below them, left alone: {len(idle)}")
    lines.append(f"delay buffers: {existing} in the tree, {removed} to remove, {added} to add, "
                 f"{existing - removed + added} after")
    worst = max(macro_report, key=lambda item: abs(item[1]["SS"] + MACRO_LEAD), default=None)
    if worst:
        lines.append(f"macro pins: {len(macro_report)}, offsets planned from "
                     + ", ".join(f"{c} {min(o[c] for _, o in macro_report):.1f} to {max(o[c] for _, o in macro_report):.1f} ps"
                                 for c in CORNERS))
    for cell, parent, distance in moves:
        lines.append(f"macro clock {cell} moves to the output of {parent}, {distance:.0f} um away")
    with open(argv[4], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main(sys.argv)
