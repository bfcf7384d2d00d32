#!/usr/bin/env python3
"""Supply and clock current density of one level against the technology LEF's DC limits."""

import argparse
import csv
import math
import re
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
CATEGORIES = ["Metal1 rails", "rail via stacks", "TopMetal1 straps", "memory Metal5 grids",
              "lane TopMetal1 pins", "lane joints (TopVia2)", "TopMetal2 taps", "other supply segments"]
BUCKET = 5.0


class CheckError(Exception):
    pass


def verdict(ok, name, text):
    print("%-5s %-28s %s" % ("PASS" if ok else "FAIL", name, text))


def open_input(path):
    try:
        return open(path)
    except OSError:
        raise CheckError("missing file %s" % path)


def read_limits(path):
    """Routing layers in order, with each layer's type and DC average limit (mA/um or mA per cut)."""
    layers = []
    kinds = {}
    limits = {}
    current = None
    with open_input(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            start = re.match(r"^LAYER\s+(\S+)$", text)
            if start and current is None:
                current = start.group(1)
                continue
            if current is None:
                continue
            if text == "END " + current:
                current = None
                continue
            kind = re.match(r"^TYPE\s+(\S+)\s*;$", text)
            if kind:
                kinds[current] = kind.group(1)
                if kind.group(1) in ("ROUTING", "CUT"):
                    layers.append(current)
            if text.startswith("DCCURRENTDENSITY"):
                value = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", text)
                if not value:
                    raise CheckError("unparsed line %d of %s: %s" % (number, path, line.strip()))
                limits[current] = float(value.group(1))
    if not layers:
        raise CheckError("no routing or cut layer in %s" % path)
    return layers, kinds, limits


def limit_of(limits, layer, path):
    if layer not in limits:
        raise CheckError("no DCCURRENTDENSITY for %s in %s" % (layer, path))
    return limits[layer]


class Index:
    """Rectangles on a bucket grid, for point and box queries."""

    def __init__(self):
        self.buckets = defaultdict(list)
        self.items = []

    def add(self, box, value):
        number = len(self.items)
        self.items.append((box, value))
        x0, y0, x1, y1 = box
        for i in range(int(math.floor(x0 / BUCKET)), int(math.floor(x1 / BUCKET)) + 1):
            for j in range(int(math.floor(y0 / BUCKET)), int(math.floor(y1 / BUCKET)) + 1):
                self.buckets[(i, j)].append(number)

    def at(self, x, y, tolerance=0.0015):
        for number in self.buckets.get((int(math.floor(x / BUCKET)), int(math.floor(y / BUCKET))), ()):
            (x0, y0, x1, y1), value = self.items[number]
            if x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance:
                yield (x0, y0, x1, y1), value

    def overlapping(self, box, tolerance=0.0015):
        x0, y0, x1, y1 = box[0] - tolerance, box[1] - tolerance, box[2] + tolerance, box[3] + tolerance
        seen = set()
        for i in range(int(math.floor(x0 / BUCKET)), int(math.floor(x1 / BUCKET)) + 1):
            for j in range(int(math.floor(y0 / BUCKET)), int(math.floor(y1 / BUCKET)) + 1):
                for number in self.buckets.get((i, j), ()):
                    if number in seen:
                        continue
                    seen.add(number)
                    (a0, b0, a1, b1), value = self.items[number]
                    if a0 <= x1 and x0 <= a1 and b0 <= y1 and y0 <= b1:
                        yield (a0, b0, a1, b1), value


def numbers(fields, count, line, path):
    try:
        values = [float(field) for field in fields]
    except ValueError:
        raise CheckError("unparsed line in %s: %s" % (path, line))
    if len(values) != count:
        raise CheckError("unparsed line in %s: %s" % (path, line))
    return values


def read_geometry(path):
    geometry = {"metal": defaultdict(Index), "stripes": defaultdict(Index), "rails": defaultdict(Index),
                "vias": defaultdict(Index), "pins": defaultdict(Index), "taps": defaultdict(Index),
                "blocks": {}, "lane_pins": defaultdict(list)}
    blocks_of = {}
    pins = []
    with open_input(path) as source:
        for line in source:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "shape" and len(fields) == 8:
                net, layer, kind = fields[1:4]
                box = tuple(numbers(fields[4:], 4, line, path))
                geometry["metal"][(net, layer)].add(box, kind)
                if kind == "stripe":
                    geometry["stripes"][(net, layer)].add(box, kind)
                if kind == "followpin":
                    geometry["rails"][net].add(box, layer)
            elif fields[0] == "via" and len(fields) == 8:
                net, layer = fields[1:3]
                cuts = int(fields[3])
                box = tuple(numbers(fields[4:], 4, line, path))
                if cuts < 1:
                    raise CheckError("via without cuts in %s: %s" % (path, line.strip()))
                geometry["vias"][(net, layer)].add(box, cuts)
            elif fields[0] == "pin" and len(fields) == 8:
                net, layer, inst = fields[1:4]
                box = tuple(numbers(fields[4:], 4, line, path))
                geometry["metal"][(net, layer)].add(box, "pin")
                pins.append((net, layer, inst, box))
            elif fields[0] == "tap" and len(fields) == 7:
                net, layer = fields[1:3]
                box = tuple(numbers(fields[3:], 4, line, path))
                geometry["metal"][(net, layer)].add(box, "tap")
                geometry["taps"][net].add(box, layer)
            elif fields[0] == "block" and len(fields) == 7:
                blocks_of[fields[1]] = fields[2]
                geometry["blocks"][fields[1]] = (fields[2], tuple(numbers(fields[3:], 4, line, path)))
            else:
                raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
    for net, layer, inst, box in pins:
        if blocks_of.get(inst) == "bdm_lane":
            geometry["pins"][(net, layer)].add(box, inst)
            geometry["lane_pins"][(inst, net)].append((layer, box))
    geometry["memories"] = Index()
    for name, (master, box) in geometry["blocks"].items():
        if master != "bdm_lane":
            geometry["memories"].add(box, name)
    if not geometry["metal"] or not geometry["vias"]:
        raise CheckError("no supply shapes or vias in %s" % path)
    return geometry


def read_runs(path):
    runs = {"supply": None, "cases": {}, "runs": [], "models": []}
    with open_input(path) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ["supply"] and len(fields) == 2:
                runs["supply"] = numbers(fields[1:], 1, line, path)[0]
            elif fields[:1] == ["case"] and len(fields) == 4:
                total, scale = numbers(fields[2:], 2, line, path)
                runs["cases"][fields[1]] = (total, scale)
            elif fields[:1] == ["run"] and len(fields) == 6:
                runs["runs"].append({"case": fields[1], "run": fields[2], "net": fields[3],
                                     "power": numbers(fields[4:5], 1, line, path)[0], "file": fields[5]})
            elif fields[:1] == ["model"] and len(fields) == 6:
                runs["models"].append({"model": fields[1], "case": fields[2], "net": fields[3],
                                       "power": numbers(fields[4:5], 1, line, path)[0], "file": fields[5]})
            else:
                raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
    if runs["supply"] is None or set(runs["cases"]) != {"workload", "mbist"} or not runs["runs"]:
        raise CheckError("%s lacks the supply, a case or every run" % path)
    return runs


def read_joints(path):
    placements = {}
    joints = defaultdict(list)
    with open_input(path) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ["placement"] and len(fields) == 6:
                x, y = numbers(fields[3:5], 2, line, path)
                placements[fields[1]] = {"orient": fields[2], "origin": (x, y), "run": fields[5]}
            elif fields[:1] == ["joint"] and len(fields) == 12:
                values = numbers(fields[6:11], 5, line, path)
                joints[(fields[1], fields[2])].append({
                    "index": int(fields[3]), "layer": fields[4], "cut_layer": fields[5], "lane": tuple(values[0:2]),
                    "top": tuple(values[2:4]), "size": values[4], "cuts": int(fields[11])})
            else:
                raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
    if not placements or not joints:
        raise CheckError("no placement or joint in %s" % path)
    return placements, joints


def read_currents(path, layers):
    """Segments of one analysis: (layer0, x0, y0, layer1, x1, y1, amperes)."""
    segments = []
    with open_input(path) as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header != HEADER:
            raise CheckError("unparsed header in %s: %s" % (path, header))
        for row in rows:
            if len(row) != 7 or row[0] not in layers or row[3] not in layers:
                raise CheckError("unparsed line in %s: %s" % (path, ",".join(row)))
            try:
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError("unparsed line in %s: %s" % (path, ",".join(row)))
            segments.append((row[0], values[0], values[1], row[3], values[2], values[3], values[4]))
    if not segments:
        raise CheckError("no currents in %s" % path)
    return segments


def cut_between(layers, kinds, lower, upper):
    low, high = sorted((layers.index(lower), layers.index(upper)))
    between = [layer for layer in layers[low + 1:high] if kinds.get(layer) == "CUT"]
    if len(between) != 1:
        raise CheckError("no single cut layer between %s and %s" % (lower, upper))
    return between[0]


def width_of(geometry, net, layer, x0, y0, x1, y1):
    """Narrowest cross-section across the segment, over points along it."""
    index = geometry["metal"].get((net, layer))
    if index is None:
        return None
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    narrowest = None
    for step in range(1, 8):
        x = x0 + (x1 - x0) * step / 8.0
        y = y0 + (y1 - y0) * step / 8.0
        low = high = None
        for box, kind in index.at(x, y):
            a, b = (box[1], box[3]) if horizontal else (box[0], box[2])
            low = a if low is None else min(low, a)
            high = b if high is None else max(high, b)
        if low is None:
            return None
        narrowest = high - low if narrowest is None else min(narrowest, high - low)
    return narrowest


ORIENTS = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}
INVERSE = {"R0": "R0", "R90": "R270", "R180": "R180", "R270": "R90", "MY": "MY", "MX": "MX",
           "MXR90": "MXR90", "MYR90": "MYR90"}


def to_lane(placement, x, y):
    if placement["orient"] not in ORIENTS:
        raise CheckError("unknown orientation %s" % placement["orient"])
    return ORIENTS[INVERSE[placement["orient"]]](x - placement["origin"][0], y - placement["origin"][1])


def check_transforms(placements, joints):
    for (name, net), entries in joints.items():
        for joint in entries:
            x, y = to_lane(placements[name], *joint["top"])
            if abs(x - joint["lane"][0]) > 0.002 or abs(y - joint["lane"][1]) > 0.002:
                raise CheckError("joint %d of %s on %s maps to (%.3f, %.3f), not (%.3f, %.3f)" % (
                    joint["index"], name, net, x, y, joint["lane"][0], joint["lane"][1]))


def source_nodes(segments, joint_list, layer):
    """The nodes that the analysis takes as each joint's source: those in the joint's square, else the nearest."""
    nodes = set()
    for segment in segments:
        for layer_name, x, y in ((segment[0], segment[1], segment[2]), (segment[3], segment[4], segment[5])):
            if layer_name == layer:
                nodes.add((x, y))
    index = defaultdict(list)
    for node in nodes:
        index[(int(math.floor(node[0] / BUCKET)), int(math.floor(node[1] / BUCKET)))].append(node)
    owner = {}
    for joint in joint_list:
        x, y = joint["lane"]
        half = int(round(joint["size"] * 1000)) // 2 / 1000.0
        inside = []
        reach = int(math.ceil(half / BUCKET)) + 1
        for i in range(-reach, reach + 1):
            for j in range(-reach, reach + 1):
                for node in index.get((int(math.floor(x / BUCKET)) + i, int(math.floor(y / BUCKET)) + j), ()):
                    if abs(node[0] - x) <= half + 1e-6 and abs(node[1] - y) <= half + 1e-6:
                        inside.append(node)
        if not inside:
            nearest = None
            ring = 0
            while nearest is None or ring * BUCKET <= nearest[0] + BUCKET:
                for i in range(-ring, ring + 1):
                    for j in range(-ring, ring + 1):
                        if max(abs(i), abs(j)) != ring:
                            continue
                        for node in index.get((int(math.floor(x / BUCKET)) + i, int(math.floor(y / BUCKET)) + j), ()):
                            distance = math.hypot(node[0] - x, node[1] - y)
                            if nearest is None or distance < nearest[0]:
                                nearest = (distance, node)
                ring += 1
                if ring > 1000:
                    raise CheckError("no %s node near joint %d" % (layer, joint["index"]))
            inside = [nearest[1]]
        for node in inside:
            if node in owner:
                raise CheckError("joints %d and %d share a source node" % (owner[node], joint["index"]))
            owner[node] = joint["index"]
    return owner


def shares(arguments):
    runs = read_runs(arguments.runs)
    placements, joints = read_joints(arguments.joints)
    layers, kinds, limits = read_limits(arguments.lef)
    output = []
    for run in runs["runs"]:
        entries = joints.get((run["run"], run["net"]))
        if not entries:
            raise CheckError("no joints of %s on %s" % (run["run"], run["net"]))
        segments = read_currents(run["file"], layers)
        owner = source_nodes(segments, entries, entries[0]["layer"])
        delivered = defaultdict(float)
        layer = entries[0]["layer"]
        for segment in segments:
            ends = [(segment[1], segment[2]) if segment[0] == layer else None,
                    (segment[4], segment[5]) if segment[3] == layer else None]
            owned = [end in owner if end is not None else False for end in ends]
            if owned[0] and not owned[1]:
                delivered[owner[ends[0]]] += segment[6]
            elif owned[1] and not owned[0]:
                delivered[owner[ends[1]]] += segment[6]
        total = sum(delivered.values())
        expected = run["power"] / runs["supply"]
        if abs(total - expected) > 0.01 * expected:
            raise CheckError("joints of %s on %s take %.3f mA in the %s run, the cells %.3f mA" % (
                run["run"], run["net"], total * 1e3, run["case"], expected * 1e3))
        largest = max(entries, key=lambda joint: delivered[joint["index"]])
        print("note  shares %s %s %s: %d joints deliver %.3f mA (cells %.3f mA), largest %.3f mA at "
              "(%.2f, %.2f), smallest %.4f mA" % (
                  run["case"], run["run"], run["net"], len(entries), total * 1e3, expected * 1e3,
                  delivered[largest["index"]] * 1e3, largest["lane"][0], largest["lane"][1],
                  min(delivered[joint["index"]] for joint in entries) * 1e3))
        for joint in entries:
            output.append("share %s %s %s %d %.6e" % (run["case"], run["run"], run["net"], joint["index"],
                                                      delivered[joint["index"]] / total))
    with open(arguments.out, "w") as target:
        target.write("\n".join(output) + "\n")


class Worst:
    """The worst case of every segment and via, kept once however many cases judged it."""

    def __init__(self):
        self.items = {}

    def add(self, key, layer, category, ratio, text):
        if key not in self.items or ratio > self.items[key][2]:
            self.items[key] = (layer, category, ratio, text)

    def table(self, column):
        rows = defaultdict(lambda: {"judged": 0, "over": 0, "worst": None})
        for item in self.items.values():
            row = rows[item[column]]
            row["judged"] += 1
            if item[2] > 1.0:
                row["over"] += 1
            if row["worst"] is None or item[2] > row["worst"][0]:
                row["worst"] = (item[2], item[3])
        return rows

    def over(self):
        return sorted((item for item in self.items.values() if item[2] > 1.0), key=lambda item: -item[2])


def judge(arguments):
    layers, kinds, limits = read_limits(arguments.lef)
    runs = read_runs(arguments.runs)
    geometry = read_geometry(arguments.geometry)
    top = arguments.lane_runs is not None
    lane_segments = {}
    lane_pin_index = {}
    notes = []
    placements, joints = read_joints(arguments.joints)
    check_transforms(placements, joints)
    for case, (total, scale) in sorted(runs["cases"].items()):
        notes.append("%s case %.2f mW, its currents scaled by %.3f" % (case, total * 1e3, scale))
    for run in sorted({placement["run"] for placement in placements.values()}):
        users = sorted(name for name, placement in placements.items() if placement["run"] == run)
        counts = " and ".join("%d %s" % (len(joints[(run, net)]), net) for net in ("VDD", "VSS"))
        if top:
            notes.append("lanes %s draw their current at their %s joints, one sink each on the lane's "
                         "TopMetal1 pin, in the shares of lane run %s" % (", ".join(users), counts, run))
        else:
            notes.append("lane run %s (for %s) is fed by ideal sources at the top's %s joints over the lane"
                         % (run, ", ".join(users), counts))
    if top:
        notes.append("a lane pin carries the top's current plus the lane run's largest current along the "
                     "same stretch; the lane's conduction between its pins below TopMetal1 is left out at the top")
        lane_runs = read_runs(arguments.lane_runs)
        for run in lane_runs["runs"]:
            index = Index()
            for segment in read_currents(run["file"], layers):
                if segment[0] == segment[3] and segment[0] in ("TopMetal1",):
                    box = (min(segment[1], segment[4]), min(segment[2], segment[5]),
                           max(segment[1], segment[4]), max(segment[2], segment[5]))
                    index.add(box, segment[6])
            lane_segments[(run["case"], run["run"], run["net"])] = index
        for (inst, net), pins in geometry["lane_pins"].items():
            for layer, box in pins:
                corners = [to_lane(placements[inst], box[0], box[1]), to_lane(placements[inst], box[2], box[3])]
                lane_box = (min(c[0] for c in corners), min(c[1] for c in corners),
                            max(c[0] for c in corners), max(c[1] for c in corners))
                lane_pin_index.setdefault((inst, net), []).append((box, lane_box))

    judged = Worst()
    segments_seen = 0
    for run in runs["runs"]:
        case, net = run["case"], run["net"]
        scale = runs["cases"][case][1]
        segments = read_currents(run["file"], layers)
        via_current = defaultdict(float)
        for layer0, x0, y0, layer1, x1, y1, amperes in segments:
            segments_seen += 1
            if layer0 != layer1:
                cut = cut_between(layers, kinds, layer0, layer1)
                found = None
                for x, y in ((x0, y0), (x1, y1)):
                    for box, cuts in geometry["vias"][(net, cut)].at(x, y):
                        found = (box, cuts)
                        break
                    if found:
                        break
                if found is None:
                    raise CheckError("no %s via under the %s connection at (%.3f, %.3f) in %s" % (
                        cut, net, x0, y0, run["file"]))
                via_current[(cut,) + found] += amperes
                continue
            width = width_of(geometry, net, layer0, x0, y0, x1, y1)
            if width is None or width <= 0:
                raise CheckError("no %s %s metal under the segment (%.3f, %.3f) to (%.3f, %.3f) in %s" % (
                    net, layer0, x0, y0, x1, y1, run["file"]))
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            category = wire_category(geometry, net, layer0, middle, (x0, y0), (x1, y1), top)
            current = amperes
            added = ""
            if category == "lane TopMetal1 pins":
                inst = next(value for box, value in geometry["pins"][(net, layer0)].at(*middle))
                lane_current = lane_pin_current(lane_segments, lane_pin_index, placements, inst, net, case,
                                                (x0, y0), (x1, y1))
                current = amperes + lane_current
                added = ", %.3f mA of it from the lane run" % (lane_current * scale * 1e3)
            limit = limit_of(limits, layer0, arguments.lef) * width
            ratio = current * scale * 1e3 / limit
            text = "%s %s, (%.2f, %.2f) to (%.2f, %.2f), %.3f mA in %.3f um (limit %.3f mA%s)" % (
                net, case, x0, y0, x1, y1, current * scale * 1e3, width, limit, added)
            judged.add((net, layer0, x0, y0, x1, y1), layer0, category, ratio, "%s %s" % (layer0, text))
        for (cut, box, cuts), amperes in via_current.items():
            center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            category = via_category(geometry, net, cut, center, top)
            limit = limit_of(limits, cut, arguments.lef) * cuts
            ratio = amperes * scale * 1e3 / limit
            text = "%s %s, (%.2f, %.2f), %.3f mA in %d cuts (limit %.3f mA)" % (
                net, case, center[0], center[1], amperes * scale * 1e3, cuts, limit)
            judged.add((net, cut) + box, cut, category, ratio, "%s %s" % (cut, text))
    if not segments_seen:
        raise CheckError("no segment judged")

    notes.extend(model_notes(runs, layers, kinds, geometry, joints, limits, arguments.lef))

    clocks = read_clocks(arguments.clocks, limits, arguments.lef)
    return judged, clocks, notes, runs


def wire_category(geometry, net, layer, middle, start, end, top):
    if layer == "Metal1":
        return "Metal1 rails"
    if layer in ("Metal2", "Metal3", "Metal4"):
        if any(True for _ in geometry["memories"].at(*middle)):
            return "other supply segments"
        return "rail via stacks"
    if layer == "Metal5":
        stripes = geometry["stripes"].get((net, layer))
        if stripes is not None and any(True for _ in stripes.at(*middle)):
            return "memory Metal5 grids"
        return "rail via stacks"
    if layer == "TopMetal1":
        if top and any(True for _ in geometry["pins"][(net, layer)].at(*middle)):
            return "lane TopMetal1 pins"
        return "TopMetal1 straps"
    if layer == "TopMetal2":
        if any(True for point in (start, end) for _ in geometry["taps"][net].at(*point)):
            return "TopMetal2 taps"
    return "other supply segments"


def via_category(geometry, net, cut, center, top):
    if cut in ("Via1", "Via2", "Via3"):
        return "rail via stacks"
    if cut in ("Via4", "TopVia1"):
        if any(True for _ in geometry["rails"][net].at(*center)):
            return "rail via stacks"
        return "memory Metal5 grids"
    if cut == "TopVia2":
        if top and any(True for _ in geometry["pins"][(net, "TopMetal1")].at(*center)):
            return "lane joints (TopVia2)"
        if any(True for _ in geometry["taps"][net].at(*center)):
            return "TopMetal2 taps"
    return "other supply segments"


def lane_pin_current(lane_segments, lane_pin_index, placements, inst, net, case, start, end):
    """The lane run's largest current along the same stretch of the pin, in lane coordinates."""
    placement = placements[inst]
    index = lane_segments.get((case, placement["run"], net))
    if index is None:
        raise CheckError("no lane run %s for %s on %s" % (placement["run"], case, net))
    a = to_lane(placement, *start)
    b = to_lane(placement, *end)
    box = (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
    pin = None
    for top_box, lane_box in lane_pin_index[(inst, net)]:
        if lane_box[0] <= (box[0] + box[2]) / 2 <= lane_box[2] and lane_box[1] <= (box[1] + box[3]) / 2 <= lane_box[3]:
            pin = lane_box
    if pin is None:
        raise CheckError("no pin of %s under the top's segment at (%.3f, %.3f)" % (inst, start[0], start[1]))
    largest = None
    for found, amperes in index.overlapping(box):
        middle = ((found[0] + found[2]) / 2, (found[1] + found[3]) / 2)
        if pin[0] <= middle[0] <= pin[2] and pin[1] <= middle[1] <= pin[3]:
            largest = amperes if largest is None else max(largest, amperes)
    if largest is None:
        raise CheckError("no lane current along the pin of %s at (%.3f, %.3f)" % (inst, start[0], start[1]))
    return largest


def model_notes(runs, layers, kinds, geometry, joints, limits, lef):
    """How the analysis itself draws a lane's power, from the same case run both ways."""
    notes = []
    models = defaultdict(dict)
    for entry in runs["models"]:
        models[(entry["case"], entry["net"])][entry["model"]] = entry
    for (case, net), pair in sorted(models.items()):
        if set(pair) != {"instance", "even"}:
            raise CheckError("the %s %s lane model runs are incomplete" % (case, net))
        currents = {}
        for model in ("instance", "even"):
            currents[model] = {segment[:6]: segment[6] for segment in read_currents(pair[model]["file"], layers)}
        keys = set(currents["instance"]) | set(currents["even"])
        difference = max(abs(currents["instance"].get(key, 0.0) - currents["even"].get(key, 0.0)) for key in keys)
        largest = max(currents["instance"].values())
        scale = runs["cases"][case][1]
        counts = sorted({len(entries) for (name, joint_net), entries in joints.items() if joint_net == net})
        verb = "match" if difference <= 0.005 * largest else "differ from"
        notes.append("%s %s: with each lane's power at its instance, as ir_drop.tcl gives it, the analysis's "
                     "currents %s those of the lane's current shared evenly over its %s joints (largest "
                     "difference %.4f mA, largest current %.3f mA)" % (
                         case, net, verb, "/".join(str(count) for count in counts), difference * scale * 1e3,
                         largest * scale * 1e3))
        worst = None
        for key, amperes in currents["instance"].items():
            layer0, x0, y0, layer1 = key[:4]
            if layer0 == layer1 or cut_between(layers, kinds, layer0, layer1) != "TopVia2":
                continue
            if not any(True for _ in geometry["pins"][(net, layer0)].at(x0, y0)):
                continue
            for box, cuts in geometry["vias"][(net, "TopVia2")].at(x0, y0):
                ratio = amperes * scale * 1e3 / (limit_of(limits, "TopVia2", lef) * cuts)
                if worst is None or ratio > worst[0]:
                    worst = (ratio, x0, y0, amperes * scale * 1e3)
                break
        if worst:
            notes.append("%s %s: in that model the worst lane joint carries %.3f mA at (%.2f, %.2f), ratio %.3f"
                         % (case, net, worst[3], worst[1], worst[2], worst[0]))
    return notes


def read_clocks(path, limits, lef):
    supply = period = None
    nets = []
    with open_input(path) as source:
        for line in source:
            fields = line.split()
            if fields[:1] == ["supply"] and len(fields) == 2:
                supply = numbers(fields[1:], 1, line, path)[0]
            elif fields[:1] == ["period"] and len(fields) == 2:
                period = numbers(fields[1:], 1, line, path)[0]
            elif fields[:1] == ["clock"] and len(fields) == 7:
                capacitance, width, x, y = numbers(fields[2:3] + fields[4:], 4, line, path)
                nets.append((fields[1], capacitance, fields[3], width, x, y))
            elif fields[:1] == ["unrouted"]:
                raise CheckError("clock net %s has no routed segment (%s)" % (fields[1], path))
            else:
                raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
    if supply is None or period is None or not nets:
        raise CheckError("no supply, period or clock net in %s" % path)
    frequency = 1e9 / period
    worst = None
    over = []
    for name, capacitance, layer, width, x, y in nets:
        current = capacitance * supply * frequency
        limit = limit_of(limits, layer, lef) * width
        ratio = current * 1e3 / limit
        text = "%s, %.1f fF, %.4f mA on its narrowest segment, %s %.3f um at (%.2f, %.2f) (limit %.3f mA)" % (
            name, capacitance * 1e15, current * 1e3, layer, width, x, y, limit)
        if worst is None or ratio > worst[0]:
            worst = (ratio, text)
        if ratio > 1.0:
            over.append(text)
    return {"count": len(nets), "worst": worst, "over": over, "supply": supply, "frequency": frequency}


def check(arguments):
    judged, clocks, notes, runs = judge(arguments)
    by_layer = judged.table(0)
    by_category = judged.table(1)
    failures = [item[3] for item in judged.over()]
    level = arguments.level
    workload, mbist = runs["cases"]["workload"][0], runs["cases"]["mbist"][0]
    lines = []
    lines.append("current density of %s at %.3f times the larger of workload (%.2f mW) and MBIST (%.2f mW) power, "
                 "with the DC average limits of %s" % (
                     level, runs["cases"][("workload" if workload >= mbist else "mbist")][1], workload * 1e3,
                     mbist * 1e3, arguments.lef))
    for note in notes:
        lines.append("note  " + note)
    lines.append("")
    lines.append("%-12s %7s %8s %5s  %s" % ("layer", "judged", "worst", "over", "where"))
    layer_order = [layer for layer in read_limits(arguments.lef)[0] if layer in by_layer]
    for layer in layer_order:
        row = by_layer[layer]
        lines.append("%-12s %7d %8.3f %5d  %s" % (layer, row["judged"], row["worst"][0], row["over"],
                                                 row["worst"][1].split(" ", 1)[1]))
    lines.append("")
    lines.append("%-26s %7s %8s %5s  %s" % ("part of the grid", "judged", "worst", "over", "where"))
    for category in CATEGORIES:
        if category not in by_category:
            continue
        row = by_category[category]
        name = category
        if category == "TopMetal1 straps" and arguments.lane_runs is None and level == "bdm_lane":
            name = "TopMetal1 straps (pins)"
        lines.append("%-26s %7d %8.3f %5d  %s" % (name, row["judged"], row["worst"][0], row["over"], row["worst"][1]))
    lines.append("")
    lines.append("clock nets, a conservative stand-in for the AC limit that the kit does not give: C x V x f "
                 "with the extracted slow-corner C, %.2f V and %.2f MHz for every net, gated or not, through "
                 "the net's narrowest segment" % (clocks["supply"], clocks["frequency"] / 1e6))
    lines.append("clock nets: %d judged, worst ratio %.3f for %s, %d over" % (
        clocks["count"], clocks["worst"][0], clocks["worst"][1], len(clocks["over"])))
    for failure in failures[:20]:
        lines.append("over  " + failure)
    for failure in clocks["over"][:20]:
        lines.append("over  clock " + failure)
    over = len(failures) + len(clocks["over"])
    worst = max([row["worst"][0] for row in by_layer.values()] + [clocks["worst"][0]])
    report = "\n".join(lines) + "\n"
    if arguments.report:
        with open(arguments.report, "w") as target:
            target.write(report)
    sys.stdout.write(report)
    verdict(over == 0, "em/" + level, "%d segments, vias and clock nets over their limits, worst ratio %.3f" % (over, worst))
    return 0 if over == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    share_command = commands.add_parser("shares", help="each joint's share of the lane's current")
    share_command.add_argument("--runs", required=True)
    share_command.add_argument("--joints", required=True)
    share_command.add_argument("--lef", required=True)
    share_command.add_argument("--out", required=True)
    check_command = commands.add_parser("check", help="one level against the limits")
    check_command.add_argument("--level", required=True)
    check_command.add_argument("--lef", required=True)
    check_command.add_argument("--runs", required=True)
    check_command.add_argument("--geometry", required=True)
    check_command.add_argument("--clocks", required=True)
    check_command.add_argument("--joints", required=True)
    check_command.add_argument("--lane-runs")
    check_command.add_argument("--report")
    arguments = parser.parse_args()
    name = "em/%s" % getattr(arguments, "level", "shares")
    try:
        if arguments.command == "shares":
            shares(arguments)
            return 0
        return check(arguments)
    except CheckError as error:
        verdict(False, name, str(error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
