#!/usr/bin/env python3
# Asynchronous reset check

import argparse
import glob
import json
import os
import re
import subprocess
import sys

# Yosys cells that set or clear a flop or latch without a clock edge
ASYNC_CELL_TYPES = {
    "$adff": ["ARST"],
    "$adffe": ["ARST"],
    "$aldff": ["AD", "ALOAD"],
    "$aldffe": ["AD", "ALOAD"],
    "$dffsr": ["SET", "CLR"],
    "$dffsre": ["SET", "CLR"],
    "$adlatch": ["ARST"],
    "$dlatchsr": ["SET", "CLR"],
    "$sr": ["SET", "CLR"],
}
SEQUENTIAL_CELL_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch"} | set(ASYNC_CELL_TYPES)
KIT_LIBRARIES = ["asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib", "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
                 "asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib"]
YOSYS_TIMEOUT_S = 600


def fail(message):
    print(f"check_reset_sync: FAIL, {message}", flush=True)
    sys.exit(1)


def kit_async_cells(paths):
    """Return the kit cells whose flop or latch group has a clear or preset pin."""
    cells = set()
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
    async_pattern = re.compile(r"^\s*(clear|preset)\s*:")
    for path in paths:
        current = None
        with open(path) as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    current = match.group(1)
                elif current and async_pattern.match(line):
                    cells.add(current)
    return cells


def net_names(module):
    """Map each bit number of a module to its shortest net name."""
    names = {}
    for name, net in module["netnames"].items():
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{position}]"
            if bit not in names or (names[bit].startswith("$") and not label.startswith("$")):
                names[bit] = label
    return names


def describe(bits, names):
    labels = []
    for bit in bits:
        if isinstance(bit, int):
            labels.append(names.get(bit, f"bit {bit}"))
        else:
            labels.append(f"constant {bit}")
    return ", ".join(labels)


def main():
    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    parser = argparse.ArgumentParser(description="Fail if any flop or latch of japura_eq has an asynchronous"
                                                 " set, clear or load")
    parser.add_argument("--files", nargs="*", help="RTL files to read instead of rtl/*.sv")
    parser.add_argument("--top", default="japura_eq")
    parser.add_argument("--work", default=os.path.join(root, "build", "check_reset_sync"))
    options = parser.parse_args()

    # Find the sources and the kit libraries
    files = options.files or sorted(glob.glob(os.path.join(root, "rtl", "*.sv")))
    if not files:
        fail("no RTL files found")
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    with open(os.path.join(root, "design.json")) as handle:
        macros = json.load(handle)["macros"] or []
    kit_paths = [os.path.join(library_dir, name) for name in KIT_LIBRARIES]
    macro_paths = [os.path.join(library_dir, f"{name}.lib") for name in macros]
    for path in kit_paths + macro_paths:
        if not os.path.isfile(path):
            fail(f"library {path} is missing")
    async_kit_cells = kit_async_cells(kit_paths)
    print(f"check_reset_sync: {len(files)} RTL files, top {options.top}, {len(async_kit_cells)} kit cells with an"
          f" asynchronous pin ({', '.join(sorted(async_kit_cells))})", flush=True)

    # Elaborate and turn processes into flop and latch cells
    os.makedirs(options.work, exist_ok=True)
    netlist = os.path.join(options.work, f"{options.top}_proc.json")
    if os.path.exists(netlist):
        os.remove(netlist)
    commands = [f"read_liberty -lib {path}" for path in kit_paths + macro_paths]
    commands.append("read_slang " + " ".join(files))
    commands.append(f"hierarchy -check -top {options.top}")
    commands.append("proc")
    commands.append(f"write_json {netlist}")
    log_path = os.path.join(options.work, "yosys.log")
    print(f"check_reset_sync: running yosys (read_slang, hierarchy, proc), log in {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(["yosys", "-p", "; ".join(commands)], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=YOSYS_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past {YOSYS_TIMEOUT_S} s")
    except OSError as error:
        fail(f"yosys cannot be started: {error}")
    if result.returncode != 0 or not os.path.isfile(netlist):
        with open(log_path) as log:
            errors = [line.rstrip() for line in log if "error" in line.lower()]
        for line in errors[:10]:
            print(f"check_reset_sync: {line}")
        fail(f"yosys exited with {result.returncode}")
    with open(netlist) as handle:
        design = json.load(handle)

    # Walk every module that the top reaches
    modules = {name: module for name, module in design["modules"].items()
               if not int(module.get("attributes", {}).get("blackbox", 0))}
    if not any(int(module.get("attributes", {}).get("top", 0)) for module in modules.values()):
        fail(f"the netlist has no top module {options.top}")
    offending = []
    sequential = 0
    for module_name, module in sorted(modules.items()):
        names = net_names(module)
        for cell_name, cell in sorted(module["cells"].items()):
            kind = cell["type"]
            if kind.startswith("$") and kind not in SEQUENTIAL_CELL_TYPES and ("ff" in kind or "latch" in kind
                                                                               or kind == "$sr"):
                fail(f"cell {module_name}/{cell_name} has the type {kind}, which this check does not know")
            if kind in SEQUENTIAL_CELL_TYPES or kind in async_kit_cells:
                sequential += 1
            if kind in ASYNC_CELL_TYPES:
                pins = [f"{pin} from {describe(cell['connections'][pin], names)}"
                        for pin in ASYNC_CELL_TYPES[kind] if pin in cell["connections"]]
            elif kind in async_kit_cells:
                pins = [f"{pin} from {describe(bits, names)}" for pin, bits in cell["connections"].items()
                        if "SET" in pin or "RESET" in pin or "CLR" in pin]
            else:
                continue
            source = cell.get("attributes", {}).get("src", "")
            offending.append((module_name, cell_name, kind, "; ".join(pins), source))

    # Report each offending cell
    for module_name, cell_name, kind, pins, source in offending:
        print(f"check_reset_sync: {module_name}: {kind} {cell_name}: {pins} ({source})", flush=True)
    print(f"check_reset_sync: {sequential} flop and latch cells in {len(modules)} modules, {len(offending)} with an"
          " asynchronous set, clear or load", flush=True)
    if offending:
        fail(f"{len(offending)} cells are set or cleared without a clock edge, so a reset reaches them untimed")
    if sequential == 0:
        fail("no flop was found, so the netlist cannot have been read")
    print("check_reset_sync: PASS, every flop and latch takes its reset at a clock edge", flush=True)


if __name__ == "__main__":
    main()
