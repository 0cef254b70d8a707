# ============================================================================
# scan_chains.py   Trace the scan chains of a gate netlist
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, pin_directions  # noqa: E402

CHAINS = 16
CLOCKS = ("clk", "reg_clk")

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(L|R|SL)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
RESET_SYNC_FLOP = re.compile(r"^DFFASRHQNx1_ASAP7_75t_(L|R|SL)$")
SYNC_NAME = re.compile(r"_sync\.")

PATTERN_MARGIN = 8


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.errors = []
        self.parent = {}
        for left, right in netlist.assigns:
            self._union(left, right)

        missing = sorted({instance.cell for instance in netlist.instances} - set(directions))
        if missing:
            raise NetlistError(f"no model for {', '.join(missing)}")

        self.drivers = {}
        self.loads = {}
        self.by_name = {}
        for instance in netlist.instances:
            self.by_name[instance.name] = instance
            pins = directions[instance.cell]
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
                table = self.drivers if pins[pin] == "output" else self.loads
                for bit in bits:
                    table.setdefault(self.root(bit), []).append((instance, pin))
        for name, direction in netlist.ports.items():
            for bit in self.port_bits(name):
                table = self.drivers if direction == "input" else self.loads
                table.setdefault(self.root(bit), []).append((None, bit))

    def _union(self, left, right):
        self.parent[self.root(left)] = self.root(right)

    def root(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for item in path:
            self.parent[item] = net
        return net

    def port_bits(self, name):
        if name not in self.netlist.widths:
            return [name]
        msb, lsb = self.netlist.widths[name]
        return [f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin, [])
        if len(bits) != 1:
            return None
        return self.root(bits[0])

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if net.startswith("1'b"):
            return ("constant", net)
        if len(drivers) != 1:
            return None
        return drivers[0]

    # ------------------------------------------------------------------------
    # Forward through buffers and inverters to SI pins and scan_out ports
    # ------------------------------------------------------------------------

    def reach(self, net):
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            net, inverters, buffers = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                if instance is None:
                    if pin.startswith("scan_out["):
                        found.append((pin, inverters, buffers))
                    continue
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append((instance, inverters, buffers))
                elif BUFFER.match(instance.cell) and pin == "A":
                    stack.append((self.net_of(instance, "Y"), inverters, buffers + 1))
                elif INVERTER.match(instance.cell) and pin == "A":
                    stack.append((self.net_of(instance, "Y"), inverters + 1, buffers))
        return found

    # ------------------------------------------------------------------------
    # Backward through buffers, inverters and clock gates to a port
    # ------------------------------------------------------------------------

    def source_port(self, net, through_gates):
        inverters = 0
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None, inverters, f"net {net} has {len(self.drivers.get(net, []))} drivers"
            instance, pin = driver
            if instance is None:
                return pin, inverters, None
            if instance == "constant":
                return pin, inverters, None
            if BUFFER.match(instance.cell):
                net = self.net_of(instance, "A")
            elif INVERTER.match(instance.cell):
                net = self.net_of(instance, "A")
                inverters += 1
            elif through_gates and CLOCK_GATE.match(instance.cell):
                net = self.net_of(instance, "CLK")
            else:
                return None, inverters, f"net {net} is driven by {instance.cell} {instance.name}"
            if net is None:
                return None, inverters, f"{instance.name} has no input net"
        return None, inverters, f"net {net} is more than 64 cells from a port"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def trace(design):
    errors = design.errors
    netlist = design.netlist

    width = netlist.widths.get("scan_in")
    out_width = netlist.widths.get("scan_out")
    if netlist.ports.get("scan_in") != "input" or width is None or abs(width[0] - width[1]) + 1 != CHAINS:
        errors.append(f"scan_in is not a {CHAINS}-bit input")
    if netlist.ports.get("scan_out") != "output" or out_width is None or abs(out_width[0] - out_width[1]) + 1 != CHAINS:
        errors.append(f"scan_out is not a {CHAINS}-bit output")
    if errors:
        return []

    flops = [instance for instance in netlist.instances if SEQUENTIAL.match(instance.cell)]
    scan_flops = [instance for instance in flops if SCAN_FLOP.match(instance.cell)]
    sync_flops = [instance for instance in scan_flops if SYNC_NAME.search(instance.name)]
    chain_flops = [instance for instance in scan_flops if not SYNC_NAME.search(instance.name)]

    # Flops that may stay off the chains
    for instance in flops:
        if SCAN_FLOP.match(instance.cell):
            continue
        if RESET_SYNC_FLOP.match(instance.cell) and SYNC_NAME.search(instance.name):
            continue
        errors.append(f"{instance.name} is a {instance.cell}, neither a scan flop nor a reset synchronizer stage")

    # Scan enable and clock of every scan flop
    domain = {}
    for instance in scan_flops:
        port, inverters, problem = design.source_port(design.net_of(instance, "SE"), through_gates=False)
        if port != "scan_en" or inverters % 2:
            errors.append(f"{instance.name}: SE is not on scan_en ({problem or port})")
        port, inverters, problem = design.source_port(design.net_of(instance, "CLK"), through_gates=True)
        if port not in CLOCKS or inverters % 2:
            errors.append(f"{instance.name}: CLK does not come from clk or reg_clk ({problem or port})")
        domain[instance.name] = port

    # Synchronizer flops keep SI low
    for instance in sync_flops:
        port, _, problem = design.source_port(design.net_of(instance, "SI"), through_gates=False)
        driver = design.driver(design.net_of(instance, "SI"))
        tied = port == "1'b0" or (driver is not None and driver[0] not in (None, "constant")
                                  and driver[0].cell.startswith("TIELO"))
        if not tied:
            errors.append(f"{instance.name}: synchronizer flop with SI not tied low ({problem or port})")

    # Follow each chain from scan_in to scan_out
    chains = []
    placed = {}
    for chain in range(CHAINS):
        members = []
        inverters = 0
        buffers = 0
        net = design.root(f"scan_in[{chain}]")
        while True:
            found = design.reach(net)
            if len(found) != 1:
                ends = ", ".join(item[0] if isinstance(item[0], str) else item[0].name for item in found[:4])
                errors.append(f"chain {chain}: after {len(members)} flops the chain reaches "
                              f"{len(found)} scan inputs or outputs ({ends or 'none'})")
                break
            end, stage_inverters, stage_buffers = found[0]
            inverters += stage_inverters
            buffers += stage_buffers
            if isinstance(end, str):
                if end != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends on {end}")
                break
            if end.name in placed:
                errors.append(f"chain {chain}: {end.name} is already on chain {placed[end.name]}")
                break
            placed[end.name] = chain
            members.append(end)
            net = design.net_of(end, "QN")
            if net is None:
                errors.append(f"chain {chain}: {end.name} QN is open")
                break

        clocks = sorted({domain.get(member.name) or "none" for member in members})
        if len(clocks) > 1:
            errors.append(f"chain {chain} mixes clocks {', '.join(clocks)}")
        for member in members:
            if SYNC_NAME.search(member.name):
                errors.append(f"chain {chain} holds synchronizer flop {member.name}")
        if not members:
            errors.append(f"chain {chain} holds no flop")
        chains.append({
            "chain": chain,
            "clock": clocks[0] if clocks else "none",
            "flops": len(members),
            "inverters": inverters,
            "buffers": buffers,
            "inversions": len(members) + inverters,
            "first": members[0].name if members else "",
            "last": members[-1].name if members else "",
            "members": members,
        })

    # Every scan flop but the synchronizers on exactly one chain
    off = [instance.name for instance in chain_flops if instance.name not in placed]
    if off:
        errors.append(f"{len(off)} scan flops on no chain, first {off[0]}")
    return chains


# ----------------------------------------------------------------------------
# Shift cone: what scan_out depends on through SI, CLK and SE
# ----------------------------------------------------------------------------

# With SE at 1 a scan flop takes SI whatever D is, and a clock gate passes
# the clock whatever ENA is, so D and ENA are left open (X) in the cone. An
# SE that is not 1 in the simulation then shows as X on scan_out.
SHIFT_PINS = {"scan": ("SI", "CLK", "SE"), "gate": ("CLK", "SE")}


def shift_cone(design, directions):
    kept = set()
    stack = [design.root(f"scan_out[{chain}]") for chain in range(CHAINS)]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, _ in design.drivers.get(net, []):
            if instance is None or id(instance) in kept:
                continue
            kept.add(id(instance))
            if SCAN_FLOP.match(instance.cell):
                pins = SHIFT_PINS["scan"]
            elif CLOCK_GATE.match(instance.cell):
                pins = SHIFT_PINS["gate"]
            else:
                pins = [pin for pin, direction in directions[instance.cell].items() if direction == "input"]
            for pin in pins:
                stack.extend(design.root(bit) for bit in instance.pins.get(pin, []))
    return kept


def write_cone(design, directions, path):
    netlist = design.netlist
    kept = shift_cone(design, directions)
    pieces = []
    position = 0
    for instance in netlist.instances:
        if id(instance) in kept:
            continue
        pieces.append(netlist.text[position:instance.start])
        position = instance.end
    pieces.append(netlist.text[position:])
    with open(path, "w") as stream:
        stream.write(f"// Shift cone of {os.path.basename(netlist.path)}, written by scripts/scan_chains.py\n")
        stream.write("".join(pieces))
    print(f"shift cone: {len(kept)} of {len(netlist.instances)} instances kept, in {path}")


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_report(path, netlist_path, chains, errors):
    with open(path, "w") as stream:
        stream.write(f"netlist {netlist_path}\n")
        stream.write(f"{'chain':>5} {'clock':<8} {'flops':>6} {'inverters':>9} {'buffers':>7} {'inversions':>10}"
                     f"  first flop / last flop\n")
        for chain in chains:
            stream.write(f"{chain['chain']:>5} {chain['clock']:<8} {chain['flops']:>6} {chain['inverters']:>9} "
                         f"{chain['buffers']:>7} {chain['inversions']:>10}  {chain['first']} / {chain['last']}\n")
        for error in errors:
            stream.write(f"error: {error}\n")


def write_header(path, netlist_path, chains):
    longest = max(chain["flops"] for chain in chains)
    lengths = ", ".join(f"16'd{chain['flops']}" for chain in reversed(chains))
    invert = "".join(str(chain["inversions"] % 2) for chain in reversed(chains))
    on_reg_clk = "".join("1" if chain["clock"] == "reg_clk" else "0" for chain in reversed(chains))
    with open(path, "w") as stream:
        stream.write(f"// Generated by scripts/scan_chains.py from {os.path.basename(netlist_path)}; do not edit\n")
        stream.write(f"localparam int CHAINS = {CHAINS};\n")
        stream.write(f"localparam int LONGEST = {longest};\n")
        stream.write(f"localparam int PATTERN = {2 * longest + PATTERN_MARGIN};\n")
        stream.write(f"localparam logic [{16 * CHAINS - 1}:0] CHAIN_LENGTH = {{{lengths}}};\n")
        stream.write(f"localparam logic [{CHAINS - 1}:0] CHAIN_INVERT = {CHAINS}'b{invert};\n")
        stream.write(f"localparam logic [{CHAINS - 1}:0] CHAIN_ON_REG_CLK = {CHAINS}'b{on_reg_clk};\n")


# ----------------------------------------------------------------------------
# Fault injection into a copy of the netlist
# ----------------------------------------------------------------------------

def inject(netlist, design, chains, kind, path):
    edits = []
    if kind == "skip":
        # Chain 3 bypasses its 100th flop: the next flop's SI takes the
        # skipped flop's own SI net.
        members = chains[3]["members"]
        skipped, following = members[100], members[101]
        start, end = skipped.spans["SI"]
        source = netlist.text[start:end]
        edits.append((following.spans["SI"], source))
        note = f"{following.name} SI moved to {source.strip()}, bypassing {skipped.name}"
    elif kind == "gate":
        # The clock gate of a mid-chain flop loses its scan enable.
        for member in chains[0]["members"][700:]:
            driver = design.driver(design.net_of(member, "CLK"))
            while driver and driver[0] not in (None, "constant") and BUFFER.match(driver[0].cell):
                driver = design.driver(design.net_of(driver[0], "A"))
            if driver and driver[0] not in (None, "constant") and CLOCK_GATE.match(driver[0].cell):
                gate = driver[0]
                break
        else:
            sys.exit("SCAN CHAINS FAIL: no clock gate found on chain 0 for the fault")
        edits.append((gate.spans["SE"], "1'b0"))
        note = f"{gate.name} SE tied low (clocks {member.name} on chain 0)"
    else:
        sys.exit(f"SCAN CHAINS FAIL: unknown fault {kind}")

    text = netlist.text
    for (start, end), replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(path, "w") as stream:
        stream.write(text)
    print(f"fault {kind}: {note}; written to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for chains.vh and chains.txt")
    parser.add_argument("--inject", choices=["skip", "gate"], help="write a faulty copy of the netlist and stop")
    parser.add_argument("--fault-netlist", help="path of the faulty copy")
    parser.add_argument("--cone", help="write the shift cone of the netlist here")
    args = parser.parse_args()

    for path in [args.netlist] + args.models:
        if not os.path.isfile(path):
            sys.exit(f"SCAN CHAINS FAIL: missing input {path}")
    os.makedirs(args.out, exist_ok=True)

    try:
        netlist = Netlist(args.netlist)
        directions = pin_directions(args.models)
        design = Design(netlist, directions)
    except NetlistError as error:
        sys.exit(f"SCAN CHAINS FAIL: {error}")
    chains = trace(design)

    if args.inject:
        if design.errors:
            sys.exit("SCAN CHAINS FAIL: the netlist to be faulted has errors of its own")
        inject(netlist, design, chains, args.inject, args.fault_netlist)
        return

    write_report(os.path.join(args.out, "chains.txt"), args.netlist, chains, design.errors)
    with open(os.path.join(args.out, "chains.txt")) as stream:
        sys.stdout.write(stream.read())
    if design.errors:
        sys.exit(f"SCAN CHAINS FAIL: {len(design.errors)} errors")
    write_header(os.path.join(args.out, "chains.vh"), args.netlist, chains)
    if args.cone:
        write_cone(design, directions, args.cone)
    print(f"SCAN CHAINS PASS: {CHAINS} chains, {sum(chain['flops'] for chain in chains)} flops")


if __name__ == "__main__":
    main()
