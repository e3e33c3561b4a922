#!/usr/bin/env python3
"""Orders the flops of one scan chain as a short tour from its scan_in pin to the flop kept beside its scan_out.

Called by flow/scripts/stitch.tcl for a level whose settings set scan_order to tour. The input file holds the
die, the blocks that no cell may stand on, the start point, the head flops, the tail flops (registers of another
clock, which go last) and the kept flop, in um. The output lists the flops in chain order, then the longest
steps.
"""

import sys

import numpy


def read_input(path):
    blocks = []
    start = None
    kept = None
    flops = {"head": [], "tail": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "block":
                blocks.append(tuple(float(value) for value in fields[1:5]))
            elif fields[0] == "start":
                start = (float(fields[1]), float(fields[2]))
            elif fields[0] in ("head", "tail"):
                flops[fields[0]].append((fields[1], float(fields[2]), float(fields[3])))
            elif fields[0] == "kept":
                kept = (fields[1], float(fields[2]), float(fields[3]))
            else:
                raise SystemExit(f"scan_tour: unknown line: {line.strip()}")
    if start is None or kept is None:
        raise SystemExit("scan_tour: no start or no kept flop")
    return blocks, start, flops, kept


class Distance:
    # Manhattan distance, except that a step between two points beside the same row of blocks, with a block
    # between them, has no horizontal layer over the block and goes round through the nearer free band above
    # or below the row.
    def __init__(self, blocks):
        rows = {}
        for x0, y0, x1, y1 in blocks:
            rows.setdefault((round(y0, 3), round(y1, 3)), []).append((x0, x1))
        self.rows = [(y0, y1, sorted(spans)) for (y0, y1), spans in rows.items()]

    def between(self, ax, ay, bx, by):
        ax, ay, bx, by = (numpy.asarray(value, dtype=float) for value in (ax, ay, bx, by))
        ax, ay, bx, by = numpy.broadcast_arrays(ax, ay, bx, by)
        cost = numpy.abs(ax - bx) + numpy.abs(ay - by)
        low_x = numpy.minimum(ax, bx)
        high_x = numpy.maximum(ax, bx)
        for y0, y1, spans in self.rows:
            inside = (ay > y0) & (ay < y1) & (by > y0) & (by < y1)
            if not inside.any():
                continue
            blocked = numpy.zeros(cost.shape, dtype=bool)
            for x0, x1 in spans:
                blocked |= (low_x < x0) & (high_x > x1)
            detour = inside & blocked
            if detour.any():
                below = (ay - y0) + (by - y0)
                above = (y1 - ay) + (y1 - by)
                around = numpy.abs(ax - bx) + numpy.minimum(below, above)
                cost = numpy.where(detour, around, cost)
        # A step from one side of a row to the other crosses it in a channel or strip if one lies between the two
        # points, and otherwise straight over a block on the top layer, where no repeater can stand. Such a step
        # costs three times its sideways run, so that the tour crosses straight.
        for y0, y1, spans in self.rows:
            across = ((ay <= y0) & (by >= y1)) | ((by <= y0) & (ay >= y1))
            if not across.any():
                continue
            free = numpy.zeros(cost.shape, dtype=bool)
            edges = [0.0] + [value for span in spans for value in span] + [float("inf")]
            for gap_low, gap_high in zip(edges[0::2], edges[1::2]):
                free |= (low_x < gap_high) & (high_x > gap_low)
            cost = numpy.where(across & ~free, cost + 2 * (high_x - low_x), cost)
        return cost


def nearest_neighbour(distance, start, points):
    xs = numpy.array([point[1] for point in points])
    ys = numpy.array([point[2] for point in points])
    left = numpy.ones(len(points), dtype=bool)
    order = []
    at = start
    for _ in range(len(points)):
        cost = distance.between(at[0], at[1], xs, ys)
        cost[~left] = numpy.inf
        index = int(numpy.argmin(cost))
        order.append(index)
        left[index] = False
        at = (xs[index], ys[index])
    return order


def two_opt(distance, xs, ys, passes=30):
    # the path runs from a fixed start to a fixed end, and only the points between them move; the returned
    # permutation maps new positions to old ones
    xs = xs.copy()
    ys = ys.copy()
    order = numpy.arange(len(xs))
    count = len(xs)
    for _ in range(passes):
        improved = False
        for i in range(count - 3):
            j = numpy.arange(i + 2, count - 1)
            old = (distance.between(xs[i], ys[i], xs[i + 1], ys[i + 1])
                   + distance.between(xs[j], ys[j], xs[j + 1], ys[j + 1]))
            new = (distance.between(xs[i], ys[i], xs[j], ys[j])
                   + distance.between(xs[i + 1], ys[i + 1], xs[j + 1], ys[j + 1]))
            gain = old - new
            best = int(numpy.argmax(gain))
            if gain[best] > 1e-6:
                k = j[best]
                xs[i + 1:k + 1] = xs[i + 1:k + 1][::-1].copy()
                ys[i + 1:k + 1] = ys[i + 1:k + 1][::-1].copy()
                order[i + 1:k + 1] = order[i + 1:k + 1][::-1].copy()
                improved = True
        if not improved:
            break
    return order


def tour(distance, start, points, end):
    if not points:
        return []
    first = nearest_neighbour(distance, start, points)
    names = [None] + [points[index][0] for index in first] + [None]
    xs = numpy.array([start[0]] + [points[index][1] for index in first] + [end[0]])
    ys = numpy.array([start[1]] + [points[index][2] for index in first] + [end[1]])
    order = two_opt(distance, xs, ys)
    return [names[index] for index in order[1:-1]]


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: scan_tour.py INPUT OUTPUT")
    blocks, start, flops, kept = read_input(sys.argv[1])
    distance = Distance(blocks)
    location = {name: (x, y) for name, x, y in flops["head"] + flops["tail"]}
    location[kept[0]] = (kept[1], kept[2])

    tails = flops["tail"]
    if tails:
        tail_x = sum(point[1] for point in tails) / len(tails)
        tail_y = sum(point[2] for point in tails) / len(tails)
        head_end = (tail_x, tail_y)
    else:
        head_end = (kept[1], kept[2])
    head = tour(distance, start, flops["head"], head_end)
    tail_start = location[head[-1]] if head else start
    tail = tour(distance, tail_start, tails, (kept[1], kept[2]))
    order = head + tail + [kept[0]]

    steps = []
    previous = start
    for name in order:
        at = location[name]
        steps.append((float(distance.between(previous[0], previous[1], at[0], at[1])), name))
        previous = at
    with open(sys.argv[2], "w") as handle:
        for name in order:
            handle.write(f"flop {name}\n")
        total = sum(step for step, _ in steps)
        handle.write(f"length {total:.1f}\n")
        for step, name in sorted(steps, reverse=True)[:5]:
            handle.write(f"step {step:.1f} {name}\n")


if __name__ == "__main__":
    main()
