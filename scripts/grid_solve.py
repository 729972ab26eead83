"""A static solve of one supply net's grid on the metal's own resistance, for the own power check.

Every wire of the grid is a chain of resistors along its length, of the layer's sheet resistance over the wire's
width, with a node wherever a via, a supply tap, a load or another wire of the same layer meets it. Every via is
one resistor of its cut layer's resistance over its number of cuts. A via's end that meets no wire of its layer is
a pad of the stack, which joins the vias above and below it at the same place. A macro's supply pin shapes are
wires too, so they join the straps that cross them, but they are not judged. Each standard cell draws its power
over the supply at the centre of its edge on the net's Metal1 rail; a macro draws its power in equal parts at the
foot of each of the net's vias onto its pins. The taps are held at the supply. A cell's supply pin is therefore
part of the rail and conducts no better than the rail.
"""

import math
from collections import defaultdict

import numpy as np
from scipy.sparse import coo_matrix
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import spsolve

BIN = 20.0
TOLERANCE = 0.002
# Via ends within this distance (um) are one pad.
PAD_GRID = 0.01


class SolveError(Exception):
    pass


class Boxes:
    """Boxes binned for point look-up."""

    def __init__(self):
        self.bins = defaultdict(list)

    def add(self, box, payload):
        x0, y0, x1, y1 = box
        for bx in range(int(x0 // BIN), int(x1 // BIN) + 1):
            for by in range(int(y0 // BIN), int(y1 // BIN) + 1):
                self.bins[bx, by].append((box, payload))

    def entries(self, x, y):
        """(box, payload) of each box that holds the point."""
        return [(box, payload) for box, payload in self.bins.get((int(x // BIN), int(y // BIN)), ())
                if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]

    def at(self, x, y):
        return [payload for _, payload in self.entries(x, y)]


class UnionFind:
    def __init__(self):
        self.parent = []

    def new(self):
        self.parent.append(len(self.parent))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


def solve_net(net, wires, pins, vias, taps, cells, macros, layers, kinds, sheet, cut_resistance, rail_layer, supply):
    """wires and macro pin shapes: (layer, box, width); vias: (cut layer, box, cuts); taps: (layer, box); cells and macros: (name, box,
    power in W). Returns the drop at each node, the resistors with their currents and the tap currents, in V and A
    at the power given."""
    below = {}
    above = {}
    for index, layer in enumerate(layers):
        if kinds[layer] == "CUT" and 0 < index < len(layers) - 1:
            below[layer], above[layer] = layers[index - 1], layers[index + 1]
    nodes = UnionFind()
    pads = {}

    def pad(layer, x, y):
        key = (layer, round(x / PAD_GRID), round(y / PAD_GRID))
        if key not in pads:
            pads[key] = nodes.new()
        return pads[key]

    # Each wire gathers the places where something meets it: (position along the wire, node).
    by_layer = defaultdict(Boxes)
    grid_wires = defaultdict(Boxes)
    shapes = [(layer, box, width, "wire") for layer, box, width in wires]
    shapes += [(layer, box, width, "pin") for layer, box, width in pins]
    for index, (layer, box, width, kind) in enumerate(shapes):
        if layer not in sheet:
            raise SolveError(f"no sheet resistance for {layer}")
        if width <= 0:
            raise SolveError(f"{net} {kind} on {layer} at {box} has no width")
        by_layer[layer].add(box, index)
        if kind == "wire":
            grid_wires[layer].add(box, index)
    meets = defaultdict(list)

    def horizontal(box):
        return box[2] - box[0] >= box[3] - box[1]

    def attach(layer, x, y, node):
        found = by_layer[layer].at(x, y)
        for index in found:
            box = shapes[index][1]
            meets[index].append((x if horizontal(box) else y, node))
        return found

    resistors = []  # (node a, node b, ohms, kind, layer, width or cuts, x, y)
    for cut, box, cuts in vias:
        if cut not in below:
            raise SolveError(f"{net} via on {cut}, which is not a cut layer between two routing layers")
        if cuts <= 0:
            raise SolveError(f"{net} via on {cut} at {box} has no cuts")
        if cut not in cut_resistance:
            raise SolveError(f"no resistance for {cut}")
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        low, high = pad(below[cut], x, y), pad(above[cut], x, y)
        resistors.append((low, high, cut_resistance[cut] / cuts, "via", cut, cuts, x, y))

    # Via ends join the wires of their layer.
    for (layer, kx, ky), node in list(pads.items()):
        attach(layer, kx * PAD_GRID, ky * PAD_GRID, node)

    # Two wires of one layer that overlap meet at the middle of their overlap.
    for layer, boxes in by_layer.items():
        seen = set()
        for entries in boxes.bins.values():
            for first in range(len(entries)):
                for second in range(first + 1, len(entries)):
                    a, i = entries[first]
                    b, j = entries[second]
                    if (i, j) in seen or (j, i) in seen:
                        continue
                    x0, y0, x1, y1 = max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])
                    if x0 > x1 + TOLERANCE or y0 > y1 + TOLERANCE:
                        continue
                    seen.add((i, j))
                    node = nodes.new()
                    x, y = (x0 + x1) / 2, (y0 + y1) / 2
                    meets[i].append((x if horizontal(a) else y, node))
                    meets[j].append((x if horizontal(b) else y, node))

    # Loads.
    loads = defaultdict(float)
    unplaced = []
    for name, (x0, y0, x1, y1), power in cells:
        if power <= 0:
            continue
        x = (x0 + x1) / 2
        node = nodes.new()
        if not any(attach(rail_layer, x, y, node) for y in (y0, y1)):
            unplaced.append(name)
            continue
        loads[node] += power / supply
    foot = defaultdict(list)
    for cut, box, cuts in vias:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        foot[below[cut]].append((x, y))
    for name, (x0, y0, x1, y1), power in macros:
        if power <= 0:
            continue
        feet = set()
        for layer, points in foot.items():
            if layer == rail_layer:
                continue
            for x, y in points:
                if x0 <= x <= x1 and y0 <= y <= y1 and not grid_wires[layer].at(x, y):
                    feet.add(pad(layer, x, y))
        if not feet:
            unplaced.append(name)
            continue
        for node in feet:
            loads[node] += power / supply / len(feet)
    if unplaced:
        raise SolveError(f"{net}: {len(unplaced)} instances with power meet no rail or via of the net, first "
                         f"{unplaced[0]}")

    # Taps.
    sources = set()
    for layer, (x0, y0, x1, y1) in taps:
        node = nodes.new()
        if not attach(layer, (x0 + x1) / 2, (y0 + y1) / 2, node):
            raise SolveError(f"{net} tap on {layer} at ({x0}, {y0}) meets no wire")
        sources.add(node)
    if not sources:
        raise SolveError(f"{net} has no tap")

    # Wires become chains.
    for index, places in meets.items():
        layer, box, width, kind = shapes[index]
        across = (box[1] + box[3]) / 2 if horizontal(box) else (box[0] + box[2]) / 2
        places.sort()
        chain = []
        for position, node in places:
            if chain and abs(position - chain[-1][0]) <= TOLERANCE:
                nodes.join(chain[-1][1], node)
            else:
                chain.append((position, node))
        for (start, a), (end, b) in zip(chain, chain[1:]):
            middle = (start + end) / 2
            x, y = (middle, across) if horizontal(box) else (across, middle)
            resistors.append((a, b, sheet[layer] * (end - start) / width, kind, layer, width, x, y))

    # Number the merged nodes and solve with the taps at the supply.
    roots = {}
    for node in range(len(nodes.parent)):
        root = nodes.find(node)
        if root not in roots:
            roots[root] = len(roots)
    size = len(roots)
    a = np.array([roots[nodes.find(r[0])] for r in resistors], dtype=np.int64)
    b = np.array([roots[nodes.find(r[1])] for r in resistors], dtype=np.int64)
    ohms = np.array([r[2] for r in resistors])
    if np.any(ohms <= 0) or not np.all(np.isfinite(ohms)):
        raise SolveError(f"{net}: a resistor is not positive")
    conductance = 1.0 / ohms
    fixed = np.zeros(size, dtype=bool)
    for node in sources:
        fixed[roots[nodes.find(node)]] = True
    drawn = np.zeros(size)
    for node, current in loads.items():
        drawn[roots[nodes.find(node)]] += current

    adjacency = coo_matrix((np.ones(len(a)), (a, b)), shape=(size, size)).tocsr()
    count, label = connected_components(adjacency, directed=False)
    fed = np.zeros(count, dtype=bool)
    fed[np.unique(label[fixed])] = True
    floating = ~fed[label]
    if np.any(drawn[floating] > 0):
        raise SolveError(f"{net}: {int(np.count_nonzero(drawn[floating] > 0))} loads reach no tap, "
                         f"{drawn[floating].sum() * 1000:.3f} mA in all")
    free = ~fixed & ~floating
    index = -np.ones(size, dtype=np.int64)
    index[free] = np.arange(np.count_nonzero(free))
    keep = free[a] & free[b]
    rows = np.concatenate([index[a[free[a]]], index[b[free[b]]], index[a[keep]], index[b[keep]]])
    cols = np.concatenate([index[a[free[a]]], index[b[free[b]]], index[b[keep]], index[a[keep]]])
    values = np.concatenate([conductance[free[a]], conductance[free[b]], -conductance[keep], -conductance[keep]])
    matrix = coo_matrix((values, (rows, cols)), shape=(int(free.sum()),) * 2).tocsc()
    solution = spsolve(matrix, drawn[free])
    if not np.all(np.isfinite(solution)):
        raise SolveError(f"{net}: the solve gave no finite drop")
    residual = matrix @ solution - drawn[free]
    if np.max(np.abs(residual)) > 1e-9 * max(1.0, drawn.sum()):
        raise SolveError(f"{net}: the solve left a residual of {np.max(np.abs(residual)):.3e} A")
    drop = np.zeros(size)
    drop[free] = solution

    # A via end that meets nothing else (no wire, load, tap or other via) would leave its stack out unnoticed.
    degree = np.bincount(np.concatenate([a, b]), minlength=size)
    ends = {roots[nodes.find(node)] for node in pads.values()}
    dangling = sum(1 for node in ends if degree[node] == 1 and drawn[node] == 0 and not fixed[node])
    current = (drop[a] - drop[b]) * conductance
    # Current flows from a lower drop to a higher one, so out of the taps.
    out_of_taps = float(current[fixed[b]].sum() - current[fixed[a]].sum())
    return {
        "drop": drop,
        "resistors": resistors,
        "current": current,
        "loads": float(drawn.sum()),
        "taps": out_of_taps,
        "nodes": size,
        "floating": int(np.count_nonzero(floating)),
        "dangling": dangling,
    }


def judge(result, density, fraction, scale):
    """Worst ratio of current density at scale x the solved power over fraction of the LEF's limit, per layer:
    {layer: (count, over, worst ratio, its current in mA at scale, x, y)}."""
    summary = {}
    for (_, _, _, kind, layer, size, x, y), amps in zip(result["resistors"], result["current"]):
        if kind == "pin":
            continue
        if layer not in density:
            raise SolveError(f"no DC current limit for {layer}")
        milliamps = abs(amps) * 1000 * scale
        ratio = milliamps / (fraction * density[layer] * size)
        count, over, worst, worst_current, wx, wy = summary.get(layer, (0, 0, 0.0, 0.0, None, None))
        count += 1
        over += ratio > 1
        if ratio > worst:
            worst, worst_current, wx, wy = ratio, milliamps, x, y
        summary[layer] = (count, over, worst, worst_current, wx, wy)
    return summary
