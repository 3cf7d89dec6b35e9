#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_sim

SCD_PIN = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def raw_pins(block):
    return dict(scan_sim.PIN.findall(block))


def blocks(text):
    return {scan_sim.plain_name(match.group(2)): match for match in scan_sim.INSTANCE.finditer(text)}


def replace_blocks(text, changes):
    for match in sorted(changes, key=lambda item: item.start(), reverse=True):
        text = text[:match.start()] + changes[match] + text[match.end():]
    return text


def add_before_end(text, lines):
    end = text.rindex("endmodule")
    return text[:end] + "".join(f"  {line}\n" for line in lines) + text[end:]


# The flop after the middle one of chain 0 takes its scan data from the net that feeds the
# middle one, so the chain is one flop shorter than its report says.
def skip_flop(text, chains):
    chain = min(chains, key=lambda c: c["index"])
    middle = chain["length"] // 2
    skipped, following = chain["flops"][middle], chain["flops"][middle + 1]
    found = blocks(text)
    if skipped not in found or following not in found:
        raise SystemExit(f"flops {skipped} and {following} of the report are not in the netlist")
    source = raw_pins(found[skipped].group(0))["SCD"]
    block = SCD_PIN.sub(lambda _: f".SCD({source})", found[following].group(0), count=1)
    print(f"{following} now shifts from the scan input of {skipped}")
    return replace_blocks(text, {found[following]: block})


# The key clear nets of both domains lose their drivers and are tied low.
def key_clear(text, chains):
    instances = scan_sim.read_netlist_text(text)
    found = blocks(text)
    changes = {}
    lines = []
    for number, net in enumerate(("key_clear_core", "key_clear_fabric")):
        drivers = [(name, pin) for name, (cell, pins) in instances.items()
                   for pin, wire in pins.items() if wire == net and pin in scan_sim.OUTPUT_PINS]
        if len(drivers) != 1:
            raise SystemExit(f"net {net} has {len(drivers)} drivers, expected one")
        name, pin = drivers[0]
        if name not in found:
            raise SystemExit(f"net {net} is driven by {name}, not by a cell")
        open_net = f"scan_case_open_{number}"
        changes[found[name]] = re.sub(rf"\.{pin}\s*\(\s*{re.escape(net)}\s*\)", f".{pin}({open_net})",
                                      found[name].group(0))
        lines += [f"wire {open_net};", f"assign {net} = 1'b0;"]
        print(f"{net} tied low, {name} left open")
    return add_before_end(replace_blocks(text, changes), lines)


# Inside the enable logic of the key capture clock gates, every input that reads test_mode
# reads a low level instead, so those gates open in a test-mode capture.
def capture_gate(text, chains):
    instances = scan_sim.read_netlist_text(text)
    drivers = scan_sim.net_drivers(instances)
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in scan_sim.OUTPUT_PINS:
                loads.setdefault(net, []).append(name)

    # test_mode and its buffered copies
    test_nets = {"test_mode"}
    pending = ["test_mode"]
    while pending:
        net = pending.pop()
        for name in loads.get(net, []):
            cell, pins = instances[name]
            if scan_sim.PASS_CELL.match(cell):
                pending.append(pins["X"])
                test_nets.add(pending[-1])

    gates = [name for name, (cell, pins) in instances.items()
             if cell.startswith("sg13g2_slgcp") and "g_capture" in name]
    if not gates:
        raise SystemExit("no key capture clock gates in the netlist")
    cone = set(gates)
    frontier = [instances[name][1]["GATE"] for name in gates]
    for depth in range(4):
        following = []
        for net in frontier:
            if net not in drivers or net in test_nets:
                continue
            name, cell, pin = drivers[net]
            if scan_sim.SCAN_FLOP.match(cell) or cell.startswith(("sg13g2_slgcp", "sg13g2_dfr", "RM_")):
                continue
            cone.add(name)
            following += [wire for p, wire in instances[name][1].items() if p not in scan_sim.OUTPUT_PINS]
        frontier = following

    # Only cells whose whole fanout ends at those gates, so that nothing else changes
    exclusive = set(gates)
    grown = True
    while grown:
        grown = False
        for name in cone - exclusive:
            outputs = [net for pin, net in instances[name][1].items() if pin in scan_sim.OUTPUT_PINS]
            if all(load in exclusive for net in outputs for load in loads.get(net, [])):
                exclusive.add(name)
                grown = True

    found = blocks(text)
    changes = {}
    for name in sorted(exclusive - set(gates)):
        cell, pins = instances[name]
        block = found[name].group(0)
        for pin, net in pins.items():
            if pin not in scan_sim.OUTPUT_PINS and net in test_nets:
                block = re.sub(rf"\.{pin}\s*\([^()]*\)", f".{pin}(scan_case_low)", block)
                print(f"{name} pin {pin} reads a low level instead of {net}")
        if block != found[name].group(0):
            changes[found[name]] = block
    if not changes:
        raise SystemExit("test_mode reaches no cell that serves only the key capture gates")
    return add_before_end(replace_blocks(text, changes), ["wire scan_case_low;", "assign scan_case_low = 1'b0;"])


# Nets that carry the value of a net through buffers, and through inverters as well if asked
def copies(instances, loads, net, invert=False):
    found = {net}
    pending = [net]
    while pending:
        for name in loads.get(pending.pop(), []):
            cell, pins = instances[name]
            if scan_sim.PASS_CELL.match(cell) or invert and scan_sim.INVERT_CELL.match(cell):
                output = pins.get("X", pins.get("Y", ""))
                if output and output not in found:
                    found.add(output)
                    pending.append(output)
    return found


# The commit logic of the core reads a low level instead of the core's synchronized test mode,
# so a commit whose request arrives after the core's key clear loads the staged words again.
# The synchronizer is found from its flops: no scan flops, reset by test_mode, the first stage
# loading a constant high, the second stage loading the first, and the armed flop loading the
# second. The key clear gate reads the second stage and the armed flop and stays as it is.
def commit_entry(text, chains):
    instances = scan_sim.read_netlist_text(text)
    drivers = scan_sim.net_drivers(instances)
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in scan_sim.OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))
    cell_loads = {net: [name for name, pin in entries] for net, entries in loads.items()}
    test_nets = copies(instances, cell_loads, "test_mode")

    def clock_port(net):
        while net in drivers and scan_sim.PASS_CELL.match(drivers[net][1]):
            net = instances[drivers[net][0]][1].get("A", "")
        return net

    entry_flops = {name: pins for name, (cell, pins) in instances.items()
                   if cell.startswith("sg13g2_dfrbp") and pins.get("RESET_B") in test_nets
                   and clock_port(pins.get("CLK", "")) == "clk_core"}
    high = {net for net, (name, cell, pin) in drivers.items() if pin == "L_HI"}
    first = [name for name, pins in entry_flops.items() if pins.get("D") in high]
    if len(first) != 1:
        raise SystemExit(f"{len(first)} clk_core flops reset by test_mode load a constant high, expected one")
    first_nets = copies(instances, cell_loads, entry_flops[first[0]]["Q"])
    second = [name for name, pins in entry_flops.items() if pins.get("D") in first_nets]
    if len(second) != 1:
        raise SystemExit(f"{len(second)} flops load the entry synchronizer's first stage {first[0]}, expected one")
    entered_nets = copies(instances, cell_loads, entry_flops[second[0]]["Q"])
    armed = [name for name, pins in entry_flops.items() if pins.get("D") in entered_nets]
    if len(armed) != 1:
        raise SystemExit(f"{len(armed)} flops load the entry synchronizer's output {second[0]}, expected one")
    armed_nets = set()
    for pin in ("Q", "Q_N"):
        if instances[armed[0]][1].get(pin):
            armed_nets |= copies(instances, cell_loads, instances[armed[0]][1][pin], invert=True)

    # The enable cone of the clock gates of the commit register, back to flops
    commit_flops = {name for chain in chains for name in chain["flops"]
                    if scan_sim.register_bit(name)[0] == scan_sim.COMMIT_REGISTER}
    if not commit_flops:
        raise SystemExit(f"the chain report lists no flops of {scan_sim.COMMIT_REGISTER}")
    commit_clocks = {instances[name][1].get("CLK") for name in commit_flops if name in instances}
    gates = [name for name, (cell, pins) in instances.items()
             if cell.startswith("sg13g2_slgcp") and copies(instances, cell_loads, pins.get("GCLK", "")) & commit_clocks]
    if not gates:
        raise SystemExit("no clock gate clocks the commit register")
    cone = set()
    frontier = [instances[name][1]["GATE"] for name in gates]
    while frontier:
        net = frontier.pop()
        if net not in drivers:
            continue
        name, cell, pin = drivers[net]
        if name in cone or scan_sim.SCAN_FLOP.match(cell) or cell.startswith(("sg13g2_slgcp", "sg13g2_dfr", "RM_")):
            continue
        cone.add(name)
        frontier += [wire for p, wire in instances[name][1].items() if p not in scan_sim.OUTPUT_PINS]

    found = blocks(text)
    changes = {}
    for net in sorted(entered_nets):
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if name in armed or scan_sim.PASS_CELL.match(cell) or set(pins.values()) & armed_nets:
                continue
            if name not in cone:
                raise SystemExit(f"{name} reads the entry synchronizer's output {net} outside the commit gate's enable")
            block = changes.get(found[name], found[name].group(0))
            changes[found[name]] = re.sub(rf"\.{pin}\s*\([^()]*\)", f".{pin}(scan_case_low)", block)
            print(f"{name} pin {pin} reads a low level instead of {net}")
    if not changes:
        raise SystemExit(f"the commit logic does not read the entry synchronizer's output {second[0]}")
    return add_before_end(replace_blocks(text, changes), ["wire scan_case_low;", "assign scan_case_low = 1'b0;"])


CASES = {"skip_flop": skip_flop, "key_clear": key_clear, "capture_gate": capture_gate,
         "commit_entry": commit_entry}


def main():
    parser = argparse.ArgumentParser(description="Makes a faulty copy of a stitched tsr netlist.")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()
    text = Path(args.netlist).read_text()
    changed = CASES[args.case](text, scan_sim.read_chains(args.chains))
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(changed)


if __name__ == "__main__":
    main()
