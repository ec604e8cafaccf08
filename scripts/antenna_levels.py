#!/usr/bin/env python3
"""Antenna ratios across the partition boundary.

check_antennas at the top sees a partition only through its abstract, and
the partition's own check sees none of the top's metal, so the process
antenna of a net that crosses a partition pin is judged by neither. This
script joins the routed geometry of both levels, written by
scripts/net_geometry.tcl, and judges the net as the wafer sees it.

  check  Every top net with a pin on a partition is judged on met1 to met5.
         When a metal layer is etched, the conductors are li1 and the metals
         and vias below it, and each connected piece holding that layer's
         metal and some gate is judged: the side area of the layer's metal
         in the piece (perimeter times thickness, shapes merged) over the
         gate area in the piece, against the technology LEF's
         ANTENNADIFFSIDEAREARATIO at the diffusion (drivers and diodes) in
         the piece. A driver or diode thus counts only from the metal that
         joins it. Gate and diffusion areas come from the cells' LEF files;
         a partition's pins are replaced by its own wires and cells.
         Exit 0 on PASS, 1 on FAIL, 2 when the check cannot judge: an unread
         line, a pin without antenna area, a partition port that does not
         line up with the top's pin, or no net across a partition pin.

  lef    Writes a partition abstract in which every output pin whose driver
         does not join the pin's own layer below it states the side area of
         that layer's metal joined to the pin, as ANTENNAPARTIALMETALSIDEAREA.
         The top then adds that metal to the ratio of its own gates on the
         net (flow/common/partition_antennas.tcl).
"""

import argparse
import bisect
import re
import sys
from collections import defaultdict

import klayout.db as kdb

METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = {"mcon": 1, "via": 2, "via2": 3, "via3": 4, "via4": 5}  # cut -> upper metal index
JUDGED = range(1, 6)  # met1 to met5


class CannotJudge(Exception):
    pass


# ---------------------------------------------------------------- reading

def read_tech(path):
    """Thickness and ANTENNADIFFSIDEAREARATIO PWL by routing layer."""
    layers = {}
    name = None
    for line in open(path):
        m = re.match(r"^LAYER\s+(\S+)\s*$", line)
        if m:
            name = m.group(1)
            layers.setdefault(name, {})
            continue
        if name is None:
            continue
        m = re.match(r"^\s*THICKNESS\s+([\d.]+)\s*;", line)
        if m:
            layers[name]["thickness"] = float(m.group(1))
        m = re.match(r"^\s*ANTENNADIFFSIDEAREARATIO\s+PWL\s+\((.*)\)\s*;", line)
        if m:
            points = re.findall(r"\(\s*([\d.]+)\s+([\d.]+)\s*\)", m.group(1))
            layers[name]["pwl"] = [(float(a), float(b)) for a, b in points]
    for metal in METALS[1:]:
        if "thickness" not in layers.get(metal, {}) or "pwl" not in layers.get(metal, {}):
            raise CannotJudge(f"{path}: no THICKNESS or ANTENNADIFFSIDEAREARATIO for {metal}")
    return layers


def pwl(points, x):
    if x <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    (x0, y0), (x1, y1) = points[-2], points[-1]
    return y1 + (y1 - y0) * (x - x1) / (x1 - x0)


def read_lefs(paths):
    """{master: {pin: {"gate": area, "diff": area}}}, first statement of each."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            m = re.match(r"^\s*MACRO\s+(\S+)", line)
            if m:
                macro, pin = m.group(1), None
                macros.setdefault(macro, {})
                continue
            m = re.match(r"^\s*PIN\s+(\S+)", line)
            if m and macro is not None:
                pin = m.group(1)
                macros[macro].setdefault(pin, {})
                continue
            m = re.match(r"^\s*END\s+(\S+)", line)
            if m and m.group(1) == pin:
                pin = None
                continue
            if pin is None:
                continue
            m = re.match(r"^\s*ANTENNA(GATE|DIFF)AREA\s+([\d.]+)", line)
            if m:
                macros[macro][pin].setdefault(m.group(1).lower(), float(m.group(2)))
    return macros


def read_geometry(path):
    """Nets of a net_geometry.tcl file: shapes, iterms and ports."""
    units = None
    nets = {}
    net = None
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            raise CannotJudge(f"{path}:{number}: empty line")
        kind = fields[0]
        try:
            if kind == "units" and len(fields) == 2:
                units = int(fields[1])
            elif kind == "net" and len(fields) == 2:
                net = {"shapes": [], "iterms": [], "ports": []}
                nets[fields[1]] = net
            elif kind == "shape" and len(fields) == 6 and net is not None:
                net["shapes"].append((fields[1], tuple(int(v) for v in fields[2:6])))
            elif kind == "iterm" and len(fields) == 15 and net is not None:
                inst, master, pin, direction, orient = fields[1:6]
                x, y, width, height = (int(v) for v in fields[6:10])
                net["iterms"].append({"inst": inst, "master": master, "pin": pin, "direction": direction,
                                      "place": (orient, x, y, width, height), "layer": fields[10],
                                      "box": tuple(int(v) for v in fields[11:15])})
            elif kind == "port" and len(fields) == 8 and net is not None:
                net["ports"].append({"name": fields[1], "direction": fields[2], "layer": fields[3],
                                     "box": tuple(int(v) for v in fields[4:8])})
            else:
                raise ValueError
        except ValueError:
            raise CannotJudge(f"{path}:{number}: unread line: {line.strip()}")
    if units is None:
        raise CannotJudge(f"{path}: no units line")
    return units, nets


# --------------------------------------------------------------- geometry

ORIENT = {
    "R0": lambda x, y: (x, y), "R90": lambda x, y: (-y, x), "R180": lambda x, y: (-x, -y),
    "R270": lambda x, y: (y, -x), "MY": lambda x, y: (-x, y), "MX": lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x), "MYR90": lambda x, y: (-y, -x),
}


def placer(place):
    """Maps a box in a master's coordinates to the parent's."""
    orient, x, y, width, height = place
    if orient not in ORIENT:
        raise CannotJudge(f"unknown orientation {orient}")
    turn = ORIENT[orient]
    corners = [turn(0, 0), turn(width, height)]
    dx = x - min(c[0] for c in corners)
    dy = y - min(c[1] for c in corners)

    def apply(box):
        a = turn(box[0], box[1])
        b = turn(box[2], box[3])
        return (min(a[0], b[0]) + dx, min(a[1], b[1]) + dy, max(a[0], b[0]) + dx, max(a[1], b[1]) + dy)
    return apply


def level(layer):
    """(kind, index): metal index 0..5, or a cut's upper metal index."""
    if layer in METALS:
        return "metal", METALS.index(layer)
    if layer in CUTS:
        return "cut", CUTS[layer]
    return None, None


def touching(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pairs(first, second, same):
    """Index pairs of touching boxes between two lists of (index, box)."""
    ordered = sorted(second, key=lambda item: item[1][0])
    starts = [item[1][0] for item in ordered]
    found = []
    for i, a in first:
        end = bisect.bisect_right(starts, a[2])
        for j, b in ordered[:end]:
            if same and j <= i:
                continue
            if b[2] >= a[0] and touching(a, b):
                found.append((i, j))
    return found


class Find:
    def __init__(self, size):
        self.parent = list(range(size))

    def root(self, i):
        while self.parent[i] != i:
            self.parent[i] = self.parent[self.parent[i]]
            i = self.parent[i]
        return i

    def join(self, i, j):
        a, b = self.root(i), self.root(j)
        if a != b:
            self.parent[b] = a


def side_area(boxes, thickness, units):
    if not boxes:
        return 0.0
    region = kdb.Region()
    for box in boxes:
        region.insert(kdb.Box(*box))
    region.merge()
    return region.perimeter() / units * thickness


def pieces(items):
    """For each judged metal index, the connected pieces of items.

    items: list of dicts with layer, box, and optional gate/diff (name, area)
    and side ("top" or "inside"). Yields (index, [item indices]).
    """
    by_layer = defaultdict(list)
    for i, item in enumerate(items):
        kind, index = level(item["layer"])
        if kind is None:
            raise CannotJudge(f"a shape on {item['layer']}, which is neither li1, a metal nor a via")
        by_layer[item["layer"]].append((i, item["box"]))
    edges = []  # (metal index at which the edge exists, i, j)
    for layer, members in by_layer.items():
        kind, index = level(layer)
        if kind == "metal":
            edges += [(index, i, j) for i, j in pairs(members, members, True)]
        else:
            for metal in (METALS[index - 1], METALS[index]):
                edges += [(index, i, j) for i, j in pairs(members, by_layer.get(metal, []), False)]
    edges.sort()
    find = Find(len(items))
    position = 0
    for judged in JUDGED:
        while position < len(edges) and edges[position][0] <= judged:
            find.join(edges[position][1], edges[position][2])
            position += 1
        groups = defaultdict(list)
        for i, item in enumerate(items):
            kind, index = level(item["layer"])
            if index <= judged:
                groups[find.root(i)].append(i)
        for members in groups.values():
            yield judged, members


def pin_areas(lefs, master, pin, direction, where):
    areas = lefs.get(master, {}).get(pin)
    if areas is None:
        raise CannotJudge(f"{where}: no LEF pin {master}/{pin}")
    gate = areas.get("gate", 0.0)
    diff = areas.get("diff", 0.0)
    if direction == "INPUT" and gate == 0.0 and diff == 0.0:
        raise CannotJudge(f"{where}: input pin {master}/{pin} has no ANTENNAGATEAREA or ANTENNADIFFAREA")
    return gate, diff


def cell_items(iterm, lefs, prefix, side, apply_outer):
    """Items of one cell pin box, with its areas, in the top's coordinates."""
    name = f"{prefix}{iterm['inst']}/{iterm['pin']}"
    gate, diff = pin_areas(lefs, iterm["master"], iterm["pin"], iterm["direction"], name)
    box = apply_outer(placer(iterm["place"])(iterm["box"]))
    return {"layer": iterm["layer"], "box": box, "side": side, "name": name, "gate": gate, "diff": diff}


def judge(items, tech, units, rows, net_name):
    """Appends a row for each piece with gates and the judged layer's metal."""
    for judged, members in pieces(items):
        metal = METALS[judged]
        gates = {}
        diffs = {}
        for i in members:
            item = items[i]
            if item.get("gate"):
                gates[item["name"]] = item["gate"]
            if item.get("diff"):
                diffs[item["name"]] = item["diff"]
        boxes = [items[i] for i in members if items[i]["layer"] == metal]
        if not gates or not boxes:
            continue
        thickness = tech[metal]["thickness"]
        total = side_area([b["box"] for b in boxes], thickness, units)
        top = side_area([b["box"] for b in boxes if b["side"] == "top"], thickness, units)
        inside = side_area([b["box"] for b in boxes if b["side"] == "inside"], thickness, units)
        gate = sum(gates.values())
        diff = sum(diffs.values())
        ratio = total / gate
        limit = pwl(tech[metal]["pwl"], diff)
        names = sorted(gates, key=lambda n: (n.count("/") > 1 and n.split("/")[0].startswith("u_matcher"), n))
        rows.append({"net": net_name, "metal": metal, "ratio": ratio, "limit": limit, "top": top,
                     "inside": inside, "diff": diff, "gates": names, "fail": ratio > limit})


# ------------------------------------------------------------------ check

def check(args):
    tech = read_tech(args.tech)
    lefs = read_lefs(args.lef)
    units, top_nets = read_geometry(args.top)
    partitions = {}
    for spec in args.partition:
        master, _, path = spec.partition("=")
        if not path:
            raise CannotJudge(f"--partition {spec}: expected MASTER=FILE")
        part_units, part_nets = read_geometry(path)
        if part_units != units:
            raise CannotJudge(f"{path}: {part_units} units against the top's {units}")
        by_port = {}
        for name, net in part_nets.items():
            if len(net["ports"]) and len({p["name"] for p in net["ports"]}) > 1:
                raise CannotJudge(f"{path}: net {name} joins more than one port")
            for port in net["ports"]:
                by_port[port["name"]] = net
        partitions[master] = by_port

    rows = []
    crossing = 0
    for net_name, net in sorted(top_nets.items()):
        items = [{"layer": layer, "box": box, "side": "top"} for layer, box in net["shapes"]]
        partition_pins = {}
        for iterm in net["iterms"]:
            if iterm["master"] in partitions:
                partition_pins.setdefault((iterm["inst"], iterm["master"], iterm["pin"]), []).append(iterm)
            else:
                items.append(cell_items(iterm, lefs, "", "top", lambda box: box))
        if not partition_pins:
            continue
        crossing += 1
        for (inst, master, pin), pin_boxes in partition_pins.items():
            inner = partitions[master].get(pin)
            where = f"{inst}/{pin}"
            if inner is None:
                raise CannotJudge(f"{where}: the partition's geometry has no port {pin}")
            outer = placer(pin_boxes[0]["place"])
            ports = sorted((p["layer"], outer(p["box"])) for p in inner["ports"] if p["name"] == pin)
            abstract = sorted((b["layer"], placer(b["place"])(b["box"])) for b in pin_boxes)
            if ports != abstract:
                raise CannotJudge(f"{where}: the partition's port does not line up with the top's pin "
                                  f"({ports} against {abstract})")
            items += [{"layer": layer, "box": box, "side": "inside"} for layer, box in ports]
            items += [{"layer": layer, "box": outer(box), "side": "inside"} for layer, box in inner["shapes"]]
            for cell in inner["iterms"]:
                items.append(cell_items(cell, lefs, f"{inst}/", "inside", outer))
        judge(items, tech, units, rows, net_name)

    if crossing == 0:
        raise CannotJudge("no top net has a pin on a partition")
    with open(args.report, "w") as report:
        report.write("# antenna ratios across partition pins (scripts/antenna_levels.py check)\n")
        for row in rows:
            report.write("{} {} {}: ratio {:.1f} against {:.1f}; side area {:.2f} um2 at the top and {:.2f} um2 "
                         "inside; diffusion {:.4f} um2; gates {}\n".format(
                             "FAIL" if row["fail"] else "ok  ", row["net"], row["metal"], row["ratio"],
                             row["limit"], row["top"], row["inside"], row["diff"], " ".join(row["gates"])))
    failed = [row for row in rows if row["fail"]]
    for row in failed:
        print("FAIL antenna across levels: {} (net {}): {:.0f} on {}, against {:.0f}, {:.2f} um2 of it inside "
              "the partition".format(row["gates"][0], row["net"].replace("\\", ""), row["ratio"], row["metal"],
                                     row["limit"], row["inside"]))
    worst = max(rows, key=lambda row: row["ratio"] / row["limit"]) if rows else None
    tail = (f"{crossing} nets across partition pins, {len(rows)} pieces with gates on met1 to met5"
            + ("" if worst is None else ", worst {:.0f} against {:.0f} on {} at {} (net {})".format(
                worst["ratio"], worst["limit"], worst["metal"], worst["gates"][0], worst["net"].replace("\\", ""))))
    if failed:
        print(f"FAIL antenna across levels: {len(failed)} pieces over the ratio; {tail}")
        return 1
    print(f"PASS antenna across levels: {tail}")
    return 0


# -------------------------------------------------------------------- lef

def lef(args):
    tech = read_tech(args.tech)
    lefs = read_lefs(args.lef)
    units, nets = read_geometry(args.geometry)
    stated = {}
    for name, net in nets.items():
        for port in net["ports"]:
            if port["direction"] != "OUTPUT":
                continue
            kind, index = level(port["layer"])
            if kind != "metal" or index == 0:
                raise CannotJudge(f"port {port['name']} on {port['layer']}")
            items = [{"layer": p["layer"], "box": p["box"], "side": "port"} for p in net["ports"]]
            items += [{"layer": layer, "box": box, "side": "inside"} for layer, box in net["shapes"]]
            items += [cell_items(cell, lefs, "", "inside", lambda box: box) for cell in net["iterms"]]
            port_items = {i for i, item in enumerate(items) if item["side"] == "port" and item["box"] == port["box"]}
            for judged, members in pieces(items):
                if judged != index or not port_items & set(members):
                    continue
                if any(items[i].get("diff") for i in members):
                    continue
                area = side_area([items[i]["box"] for i in members if items[i]["layer"] == port["layer"]],
                                 tech[port["layer"]]["thickness"], units)
                stated[port["name"]] = (area, port["layer"])
    lines = open(args.abstract).read().split("\n")
    out = []
    pin = None
    written = 0
    for line in lines:
        m = re.match(r"^\s*PIN\s+(\S+)", line)
        if m:
            pin = m.group(1)
        out.append(line)
        if pin in stated and re.match(r"^\s*DIRECTION\s+OUTPUT\s*;", line):
            area, layer = stated[pin]
            out.append(f"    ANTENNAPARTIALMETALSIDEAREA {area:.4f} LAYER {layer} ;")
            written += 1
    if written != len(stated):
        raise CannotJudge(f"{args.abstract}: {written} pins written of {len(stated)} to state")
    open(args.out, "w").write("\n".join(out))
    print(f"antenna_levels lef: {written} output pins of {args.abstract} state their partition metal, "
          f"written to {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="mode", required=True)
    one = sub.add_parser("check")
    one.add_argument("--tech", required=True)
    one.add_argument("--lef", nargs="+", required=True, action="extend")
    one.add_argument("--top", required=True)
    one.add_argument("--partition", nargs="+", required=True, action="extend", help="MASTER=GEOMETRY")
    one.add_argument("--report", required=True)
    two = sub.add_parser("lef")
    two.add_argument("--tech", required=True)
    two.add_argument("--lef", nargs="+", required=True, action="extend")
    two.add_argument("--geometry", required=True)
    two.add_argument("--abstract", required=True)
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return check(args) if args.mode == "check" else lef(args)
    except (CannotJudge, OSError) as error:
        print(f"FAIL antenna across levels: cannot judge: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
