# Scan chain trace

import argparse
import re
import sys

CHAINS = 8
BALANCE = 0.10
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
PLAIN_FLOP = re.compile(r"^DFF")
LATCH = re.compile(r"^D[HL]L")
CLOCK_GATE = re.compile(r"^ICG")
FIRST_STAGE = re.compile(r"(^|\.)meta(_n)?(\[\d+\])?(\$|$)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.loads = {}
        self.drivers = {}


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    directions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for port in re.finditer(r"\b(input|output|inout)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)", match.group(2)):
                pins[port.group(2)] = port.group(1)
            directions[match.group(1)] = pins
    return directions


def find(netlist, net):
    while net in netlist.alias and netlist.alias[net] != net:
        net = netlist.alias[net]
    return net


def read_netlist(path):
    tokens = TOKEN.findall(open(path).read())
    netlist = Netlist()
    position = 0

    # Read one net reference, a bit select, a constant or a concatenation
    def reference():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                bits += reference()
            position += 1
            return bits
        position += 1
        if "'" in token:
            return ["1'b1" if token[-1] == "1" else "1'b0"]
        if position < len(tokens) and tokens[position] == "[":
            index = tokens[position + 1]
            position += 3
            return [f"{token}[{index}]"]
        return [token]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if width is None:
                        netlist.ports[name] = token
                    else:
                        low, high = min(width), max(width)
                        for bit in range(low, high + 1):
                            netlist.ports[f"{name}[{bit}]"] = token
                position += 1
            position += 1
        elif token == "wire":
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = reference()
            position += 1
            right = reference()
            position += 1
            for target, source in zip(left, right):
                netlist.alias[find(netlist, target)] = find(netlist, source)
        elif token == "endmodule":
            position += 1
        else:
            cell, name = token, tokens[position + 1]
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    bits = []
                else:
                    bits = reference()
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position += 2
            netlist.instances[name] = (cell, pins)
    return netlist


def connect(netlist, directions):
    for name, (cell, pins) in netlist.instances.items():
        if cell not in directions:
            raise ValueError(f"no model gives the pin directions of {cell}")
        for pin, net in pins.items():
            net = find(netlist, net)
            pins[pin] = net
            direction = directions[cell].get(pin.split("[")[0])
            if direction is None:
                raise ValueError(f"{cell} has no pin {pin}")
            if direction == "output":
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
    for port, direction in netlist.ports.items():
        if direction == "input":
            netlist.drivers[find(netlist, port)] = (None, port)


# Follow a net back through buffers, inverters and clock gates to a port
def source(netlist, net):
    inverted = False
    gated = False
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return "undriven", inverted, gated
        instance, pin = driver
        if instance is None:
            return plain(pin), inverted, gated
        cell, pins = netlist.instances[instance]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            net = pins["A"]
            inverted = not inverted
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"]
            gated = True
        else:
            return f"{cell} {plain(instance)}", inverted, gated
    return "a loop", inverted, gated


# Give the chain pins and scan ports behind a net, through buffers and inverters
def following(netlist, net, inverted=False, depth=0):
    found = []
    ports = [plain(port) for port, direction in netlist.ports.items()
             if direction == "output" and port.startswith("scan_out[") and find(netlist, port) == net]
    found += [("port", port, inverted) for port in ports]
    for instance, pin in netlist.loads.get(net, []):
        cell, pins = netlist.instances[instance]
        if SCAN_FLOP.match(cell) and pin == "SI":
            found.append(("flop", instance, inverted))
        elif LATCH.match(cell) and pin == "D":
            found.append(("latch", instance, inverted))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and depth < 32 and "Y" in pins:
            found += following(netlist, pins["Y"], inverted ^ bool(INVERTER.match(cell)), depth + 1)
    return found


def trace(netlist, chain, faults):
    net = find(netlist, f"scan_in[{chain}]")
    elements = []
    inverted = False
    end = None
    visited = set()
    while True:
        ahead = following(netlist, net)
        links = [item for item in ahead if item[0] != "port"]
        ports = [item for item in ahead if item[0] == "port"]
        if ports:
            end = ports[0]
            if len(ports) > 1:
                faults.append(f"chain {chain} drives several ports {[port[1] for port in ports]}")
        if len(links) > 1:
            faults.append(f"chain {chain} forks after {plain(net)} into {[plain(link[1]) for link in links]}")
            break
        if not links:
            break
        if ports:
            faults.append(f"chain {chain} goes on past {end[1]}")
        kind, instance, through = links[0]
        if instance in visited:
            faults.append(f"chain {chain} loops at {plain(instance)}")
            break
        visited.add(instance)
        cell, pins = netlist.instances[instance]
        inverted ^= through
        clock, clock_inverted, gated = source(netlist, pins["CLK"])
        if kind == "flop":
            enable, enable_inverted, _ = source(netlist, pins["SE"])
            if enable != "scan_en" or enable_inverted:
                faults.append(f"chain {chain}: {plain(instance)} takes SE from {'inverted ' if enable_inverted else ''}{enable}")
            output = "QN" if "QN" in pins else "Q"
            inverted ^= output == "QN"
            net = pins.get(output)
        else:
            net = pins.get("Q")
        elements.append({"kind": kind, "name": plain(instance), "cell": cell, "clock": clock,
                         "falling": clock_inverted != (cell.startswith("SDFL") or cell.startswith("DHL")),
                         "gated": gated})
        if net is None:
            faults.append(f"chain {chain} stops at {plain(instance)}, whose output is open")
            break
        net = find(netlist, net)
    if end is None or end[1] != f"scan_out[{chain}]":
        faults.append(f"chain {chain} ends at {end[1] if end else plain(net)}, not at scan_out[{chain}]")
    elif end[2]:
        inverted = not inverted
    return elements, inverted


# Judge the clock crossings and the ends of one chain
def judge(chain, elements, faults, notes):
    flops = [element for element in elements if element["kind"] == "flop"]
    previous = None
    latch = None
    for element in elements:
        if element["kind"] == "latch":
            latch = element
            if previous is None:
                notes.append(f"chain {chain} starts on lockup latch {element['name']}")
            elif element["clock"] != previous["clock"]:
                faults.append(f"chain {chain}: lockup latch {element['name']} runs on {element['clock']}, the flop before it on {previous['clock']}")
            elif not element["cell"].startswith("DLL"):
                faults.append(f"chain {chain}: lockup latch {element['name']} is open while its clock is high")
            if element["gated"]:
                notes.append(f"chain {chain}: lockup latch {element['name']} is clocked through a clock gate, which scan_en holds open")
            continue
        if element["falling"]:
            notes.append(f"chain {chain}: {element['name']} is clocked on the falling edge")
        if previous is not None and element["clock"] != previous["clock"] and latch is None:
            faults.append(f"chain {chain} crosses from {previous['clock']} to {element['clock']} at {element['name']} without a lockup latch")
        if previous is not None and element["clock"] == previous["clock"] and latch is not None:
            notes.append(f"chain {chain} has lockup latch {latch['name']} between two flops on {element['clock']}")
        if element["clock"] not in ("clk", "reg_clk"):
            faults.append(f"chain {chain}: {element['name']} is clocked from {element['clock']}")
        if FIRST_STAGE.search(element["name"]):
            faults.append(f"chain {chain} holds synchronizer first stage {element['name']}")
        previous = element
        latch = None
    if latch is not None:
        notes.append(f"chain {chain} ends on lockup latch {latch['name']}")
    return flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--break-link", type=int, metavar="CHAIN")
    parser.add_argument("--broken-netlist")
    arguments = parser.parse_args()

    # Read the netlist and the cell pins
    print(f"trace: reading {arguments.netlist}", flush=True)
    try:
        netlist = read_netlist(arguments.netlist)
        connect(netlist, read_directions(arguments.models))
    except (ValueError, KeyError, IndexError) as error:
        print(f"trace: FAIL, cannot read the netlist: {error}")
        return 1
    cells = [cell for cell, _ in netlist.instances.values()]
    print(f"trace: {len(netlist.instances)} instances, {sum(bool(SCAN_FLOP.match(cell)) for cell in cells)} scan flops", flush=True)

    # Trace every chain from scan_in to scan_out
    faults, notes, lengths, parities, chained = [], [], [], [], set()
    for chain in range(CHAINS):
        elements, inverted = trace(netlist, chain, faults)
        flops = judge(chain, elements, faults, notes)
        chained.update(flop["name"] for flop in flops)
        lengths.append(len(flops))
        parities.append(int(inverted))
        clocks = []
        for element in elements:
            label = "lockup latch" if element["kind"] == "latch" else element["clock"]
            if not clocks or clocks[-1][0] != label:
                clocks.append([label, 0])
            clocks[-1][1] += element["kind"] == "flop"
        path = ", ".join(label if label == "lockup latch" else f"{count} on {label}" for label, count in clocks)
        first = flops[0]["name"] if flops else "-"
        last = flops[-1]["name"] if flops else "-"
        print(f"trace: chain {chain}: {len(flops)} flops ({path}), {'inverting' if inverted else 'not inverting'}, first {first}, last {last}", flush=True)

    # Account for every flop
    scan = {plain(name) for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    for name in sorted(scan - chained):
        faults.append(f"scan flop {name} is in no chain")
    for name, (cell, pins) in sorted(netlist.instances.items()):
        if PLAIN_FLOP.match(cell):
            clock, _, _ = source(netlist, pins["CLK"])
            kind = "synchronizer first stage" if FIRST_STAGE.search(plain(name)) else "plain flop"
            if "RESETN" in pins or "SETN" in pins:
                kind = "asynchronous reset synchronizer flop"
            print(f"trace: outside the chains: {plain(name)} ({cell}, {kind}, {clock})")
            if kind == "plain flop":
                faults.append(f"plain flop {plain(name)} is not a synchronizer stage")

    # Check the balance
    spread = (max(lengths) - min(lengths)) / max(max(lengths), 1)
    balance = "holds" if spread <= BALANCE else "fails"
    print(f"trace: {sum(lengths)} of {len(scan)} scan flops in {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}, {100 * spread:.1f}% apart, the {100 * BALANCE:.0f}% balance {balance}")
    if spread > BALANCE:
        faults.append(f"chain lengths are {100 * spread:.1f}% apart")
    for note in notes:
        print(f"trace: note: {note}")
    for fault in faults[:20]:
        print(f"trace: fault: {fault}")

    # Hand the lengths and parities to the testbench
    with open(arguments.plusargs, "w") as output:
        for chain in range(CHAINS):
            output.write(f"+length{chain}={lengths[chain]} +invert{chain}={parities[chain]}\n")

    # Cut one link in a copy of the netlist
    if arguments.break_link is not None:
        elements, _ = trace(netlist, arguments.break_link, [])
        flops = [element for element in elements if element["kind"] == "flop"]
        victim = flops[len(flops) // 2]["name"]
        text = open(arguments.netlist).read()
        written = victim if re.fullmatch(r"[A-Za-z_]\w*", victim) else "\\" + victim
        start = re.search(r"\s" + re.escape(written) + r"\s+\(", text).start()
        stop = text.index(";", start)
        statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:stop])
        if count != 1:
            print(f"trace: FAIL, cannot cut the link into {victim}")
            return 1
        with open(arguments.broken_netlist, "w") as output:
            output.write(text[:start] + statement + text[stop:])
        print(f"trace: cut chain {arguments.break_link} at {victim} (SI tied low) in {arguments.broken_netlist}")

    if faults:
        print(f"trace: FAIL, {len(faults)} faults in the chains")
        return 1
    print("trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
