# ============================================================================
# reset_fault.py   Netlist copy with one flop's reset removed
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, NetlistError, pin_directions  # noqa: E402
from scan_chains import BUFFER, INVERTER, Design  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--flop", default="u_egress.word_valid_q")
    parser.add_argument("--reset-flop", default="u_control.rst")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        design = Design(netlist, pin_directions(args.models))
    except (NetlistError, OSError) as error:
        sys.exit(f"RESET FAULT FAIL: {error}")

    flops = [instance for instance in netlist.instances
             if instance.name.lstrip("\\").split("$")[0] == args.flop and "D" in instance.pins]
    if len(flops) != 1:
        sys.exit(f"RESET FAULT FAIL: {len(flops)} flops named {args.flop}")
    flop = flops[0]

    driver = design.driver(design.net_of(flop, "D"))
    if driver is None or driver[0] in (None, "constant"):
        sys.exit(f"RESET FAULT FAIL: {flop.name} D has no cell driver")
    gate = driver[0]

    # The reset pin of the D gate is the one whose net comes, through buffers
    # and an odd number of inverters, from QN of the last reset pipeline flop.
    # Tying it to 0 removes an active-high reset.
    pins = []
    for pin in gate.pins:
        net = design.net_of(gate, pin)
        inverters = 0
        for _ in range(32):
            source = design.driver(net) if net is not None else None
            if source is None or source[0] in (None, "constant"):
                break
            cell = source[0].cell
            if BUFFER.match(cell) or INVERTER.match(cell):
                inverters += 1 if INVERTER.match(cell) else 0
                net = design.net_of(source[0], "A")
                continue
            if source[0].name.lstrip("\\").split("$")[0] == args.reset_flop and inverters % 2 == 1:
                pins.append(pin)
            break
    if len(pins) != 1:
        sys.exit(f"RESET FAULT FAIL: {gate.cell} {gate.name} has {len(pins)} pins on the reset from {args.reset_flop}")

    start, end = gate.spans[pins[0]]
    with open(args.output, "w") as stream:
        stream.write(netlist.text[:start] + "1'b0" + netlist.text[end:])
    print(f"reset fault: {gate.cell} {gate.name} pin {pins[0]} (reset) tied to 0 "
          f"in the D logic of {flop.name}; written to {args.output}")


if __name__ == "__main__":
    main()
