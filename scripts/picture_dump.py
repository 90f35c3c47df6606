# Layout data for the pictures

import argparse
import json
import os
import re
import sys

from openroad import Design, Tech

# Nets with more pins than this (clocks, resets, scan enable) join no unit
NET_FANOUT_LIMIT = 24
SYNTHESIZED = re.compile(r"^_\d+_")


def progress(text):
    print(f"picture_dump: {text}", flush=True)


def box_um(box, units):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


def settings_of(paths):
    values = {}
    for path in paths:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(\S+)\s*$", line)
                if match and match.group(1) not in values:
                    values[match.group(1)] = match.group(2)
    return values


def global_routed(block):
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and (net.getGuides() or net.getWire() is not None):
            return True
    return False


def unit_of_name(name):
    prefix = name.split(".", 1)[0]
    return prefix if "." in name and prefix.startswith("u_") else None


def is_physical(master):
    return not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())


def trace_units(block, labels, candidates):
    """Give each candidate cell the unit of most of its neighbours."""
    # Collect the neighbours over nets small enough to belong to one unit
    neighbours = {name: [] for name in candidates}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        iterms = net.getITerms()
        if len(iterms) > NET_FANOUT_LIMIT:
            continue
        names = [iterm.getInst().getName() for iterm in iterms]
        for name in names:
            if name in neighbours:
                neighbours[name].extend(other for other in names if other != name)

    # Spread the units a pass at a time, so that the result does not depend on order
    passes = 0
    while True:
        found = {}
        for name, others in neighbours.items():
            if name in labels:
                continue
            votes = {}
            for other in others:
                unit = labels.get(other)
                if unit is not None:
                    votes[unit] = votes.get(unit, 0) + 1
            if votes:
                found[name] = max(votes.items(), key=lambda item: (item[1], item[0]))[0]
        if not found:
            break
        labels.update(found)
        passes += 1
    return passes


def read_cells(block, units):
    cells = []
    macros = []
    labels = {}
    placed = [inst for inst in block.getInsts() if inst.isPlaced()]
    for inst in placed:
        unit = unit_of_name(inst.getName())
        if unit is not None:
            labels[inst.getName()] = unit

    # Synthesis names most logic cells by number alone, so trace them to a unit
    synthesized = [inst.getName() for inst in placed
                   if SYNTHESIZED.match(inst.getName()) and inst.getName() not in labels]
    named = len(labels)
    passes = trace_units(block, labels, synthesized) if synthesized else 0
    traced = sum(1 for name in synthesized if name in labels)
    progress(f"{named} cells named by unit, {traced} of {len(synthesized)} synthesized cells "
             f"traced to a unit in {passes} passes")

    for inst in placed:
        box = box_um(inst.getBBox(), units)
        name = inst.getName()
        if inst.getMaster().isBlock():
            macros.append({"name": name, "master": inst.getMaster().getName(), "box": box})
        elif name in labels:
            cells.append([labels[name]] + box)
        elif is_physical(inst.getMaster()):
            cells.append(["physical"] + box)
        elif SYNTHESIZED.match(name):
            cells.append(["untraced"] + box)
        else:
            cells.append(["other"] + box)
    return cells, macros


def read_pins(block, units):
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append({"name": bterm.getName(), "box": box_um(box, units)})
    return pins


def global_route(design, settings, flow_home):
    # Route with the flow's layers and the platform's layer adjustment
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        if name not in settings:
            sys.exit(f"picture_dump: FAIL, {name} is set in neither settings file")
        os.environ[name] = settings[name]
    design.evalTclString(f"source {flow_home}/platforms/asap7/fastroute.tcl")
    design.evalTclString("global_route -allow_congestion")


def read_congestion(block, units):
    grid = block.getGCellGrid()
    if grid is None:
        return None
    xs = list(grid.getGridX())
    ys = list(grid.getGridY())
    die = block.getDieArea()
    x_edges = xs + [die.xMax()]
    y_edges = ys + [die.yMax()]

    # Sum usage and capacity by direction
    # The router stores for each layer all of a GCell's tracks as capacity, and
    # as usage the tracks that routes, blockages and its layer adjustment take.
    layers = [layer for layer in block.getTech().getLayers() if layer.getRoutingLevel() > 0]
    totals = {}
    for layer in layers:
        direction = "horizontal" if layer.getDirection() == "HORIZONTAL" else "vertical"
        for x in range(len(xs)):
            for y in range(len(ys)):
                capacity = grid.getCapacity(layer, x, y)
                usage = grid.getUsage(layer, x, y)
                if capacity == 0 and usage == 0:
                    continue
                entry = totals.setdefault((x, y), {"horizontal": [0.0, 0.0], "vertical": [0.0, 0.0]})
                entry[direction][0] += usage
                entry[direction][1] += capacity
    if not any(entry[direction][1] > 0 for entry in totals.values() for direction in entry):
        return None

    # Score each GCell by its worse direction
    tiles = []
    for (x, y), entry in totals.items():
        score = 0.0
        for usage, capacity in entry.values():
            if capacity > 0:
                score = max(score, usage / capacity)
            elif usage > 0:
                score = max(score, float("inf"))
        tiles.append([x_edges[x] / units, y_edges[y] / units, x_edges[x + 1] / units, y_edges[y + 1] / units,
                      min(score, 9.99) * 100.0])
    size = [(x_edges[1] - x_edges[0]) / units, (y_edges[1] - y_edges[0]) / units]
    return {"tiles": tiles, "gcell_um": size, "columns": len(xs), "rows": len(ys)}


def main():
    parser = argparse.ArgumentParser(description="Write the cells, macros, pins and congestion of a database as JSON")
    parser.add_argument("database")
    parser.add_argument("out")
    parser.add_argument("--congestion", action="store_true", help="add the global router's usage per GCell")
    parser.add_argument("--route", action="store_true", help="global-route the database here, even when the flow has")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--names", action="store_true",
                        help="add each placed logic cell's name, master and box (for the ECO picture)")
    options = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    progress(f"reading {options.database}")
    tech = Tech()
    design = Design(tech)
    design.readDb(options.database)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    routed = global_routed(block)

    data = {"database": options.database, "design": block.getName(), "global_routed": routed,
            "die": box_um(block.getDieArea(), units), "core": box_um(block.getCoreArea(), units)}

    # Refuse a database whose logic is not placed yet
    logic = [inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
    unplaced = sum(1 for inst in logic if not inst.isPlaced())
    if not logic or unplaced:
        sys.exit(f"picture_dump: FAIL, {unplaced} of {len(logic)} logic cells in {options.database} are not placed")

    data["cells"], data["macros"] = read_cells(block, units)
    data["pins"] = read_pins(block, units)
    progress(f"{len(data['cells'])} placed cells, {len(data['macros'])} macros, {len(data['pins'])} pin shapes")
    if options.names:
        data["names"] = {inst.getName(): [inst.getMaster().getName()] + box_um(inst.getBBox(), units)
                         for inst in block.getInsts()
                         if inst.isPlaced() and not inst.getMaster().isBlock() and not is_physical(inst.getMaster())}
        progress(f"{len(data['names'])} logic cells named")

    # Take the flow's own global route where it was run, else route here
    if options.congestion:
        if routed and not options.route:
            data["congestion_source"] = "the flow's global route, kept in the database"
        else:
            progress("global routing the database in this session")
            settings = settings_of([options.settings, f"{flow_home}/platforms/asap7/config.mk"])
            global_route(design, settings, flow_home)
            data["congestion_source"] = "global route run for this picture on the cells as placed"
        data["congestion"] = read_congestion(block, units)
        if data["congestion"] is None:
            sys.exit(f"picture_dump: FAIL, {options.database} holds no global-route usage (try --route)")
        progress(f"{len(data['congestion']['tiles'])} GCells with capacity, from {data['congestion_source']}")

    with open(options.out, "w") as out:
        json.dump(data, out)
    progress(f"wrote {options.out}")


if __name__ == "__main__":
    main()
