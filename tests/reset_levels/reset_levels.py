#!/usr/bin/env python3
# ============================================================================
# reset_levels.py  Reset levels read by other resets' flops
# ============================================================================
# Usage: reset_levels.py NETLIST.json TOP

import json
import sys

SYNC_MODULE = "spey_reset_sync"

# Flop ports by role. AD is the value that an asynchronous load sets, so it
# counts as neither reset nor data.
RESET_PORTS = ("ARST", "ALOAD", "SET", "CLR")
DATA_PORTS = ("D", "EN", "SRST", "ADDR", "DATA")
FLOP_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$memwr_v2",
}
IGNORED_TYPES = {"$scopeinfo", "$check", "$print", "$assert", "$assume", "$cover"}

# Cells whose output bit i depends only on input bit i of A and B
BITWISE_TYPES = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}


def clean(name):
    return name.replace("$flatten\\", "").replace("\\", "").replace("$driver$", "")


def is_sequential(cell):
    if cell["type"] in FLOP_TYPES:
        return True
    return cell["type"] == "$memrd_v2" and int(cell["parameters"].get("CLK_ENABLE", "0"), 2) == 1


def main():
    netlist_file, top = sys.argv[1], sys.argv[2]
    with open(netlist_file) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]

    # --------------------------------------------------------------------------
    # Synchronizers and their level flops
    # --------------------------------------------------------------------------

    sync_paths = sorted(name for name, cell in cells.items()
                        if cell["type"] == "$scopeinfo"
                        and cell["attributes"].get("module", "").startswith(SYNC_MODULE + "$"))
    levels = []
    level_of_bit = {}
    for path in sync_paths:
        index = len(levels)
        reset_bits = []
        for name, cell in cells.items():
            if not is_sequential(cell) or not clean(name).startswith(path + "."):
                continue
            resets = [bit for port in RESET_PORTS for bit in cell["connections"].get(port, [])
                      if isinstance(bit, int)]
            if not resets:
                continue
            reset_bits += resets
            for bit in cell["connections"]["Q"]:
                level_of_bit[bit] = index
        levels.append((path, set(reset_bits)))
    if not level_of_bit:
        print("reset_levels: no asynchronously reset flop inside a %s instance" % SYNC_MODULE)
        return 1

    port_names = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            port_names[bit] = name

    # --------------------------------------------------------------------------
    # Levels carried forward through logic
    # --------------------------------------------------------------------------

    # Black boxes (macros, clock gates and clock multiplexers) end a cone
    readers = {}
    for name, cell in cells.items():
        if cell["type"] in IGNORED_TYPES or is_sequential(cell) or not cell["type"].startswith("$"):
            continue
        directions = cell.get("port_directions")
        if not directions:
            raise RuntimeError("cell %s of type %s has no port directions" % (name, cell["type"]))
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input":
                continue
            for position, bit in enumerate(bits):
                if isinstance(bit, int):
                    readers.setdefault(bit, []).append((name, port, position))

    def outputs(name, port, position):
        cell = cells[name]
        connections = cell["connections"]
        directions = cell["port_directions"]
        result = [bit for out, bits in connections.items() if directions.get(out) == "output" for bit in bits]
        if cell["type"] in BITWISE_TYPES:
            width = len(connections["Y"])
            same = all(len(connections[p]) == width for p in ("A", "B") if p in connections)
            if same and (port in ("A", "B") or (port == "S" and cell["type"] == "$bwmux")):
                return [connections["Y"][position]]
        return [bit for bit in result if isinstance(bit, int)]

    mask = {bit: 1 << index for bit, index in level_of_bit.items()}
    pending = list(mask)
    while pending:
        bit = pending.pop()
        for name, port, position in readers.get(bit, []):
            for out in outputs(name, port, position):
                merged = mask.get(out, 0) | mask[bit]
                if merged != mask.get(out, 0):
                    mask[out] = merged
                    pending.append(out)

    # --------------------------------------------------------------------------
    # Flops that read a level of another reset
    # --------------------------------------------------------------------------

    # The level leaves its synchronizer on one bit, known by a name in
    # every unit that it enters
    nets_of_bit = {}
    for name, net in module["netnames"].items():
        if not name.startswith("$"):
            for bit in net["bits"]:
                nets_of_bit.setdefault(bit, []).append(name)
    level_outputs = []
    for path, _ in levels:
        inside = [bit for bit, nets in nets_of_bit.items()
                  if mask.get(bit) and any(net.startswith(path + ".") for net in nets)
                  and any(not net.startswith(path + ".") for net in nets)]
        level_outputs.append(inside)

    def scope_match(a, b):
        count = 0
        for x, y in zip(a.split("."), b.split(".")):
            if x != y:
                break
            count += 1
        return count

    def names(bits, reader=""):
        result = []
        for index, (path, _) in enumerate(levels):
            if not bits >> index & 1:
                continue
            nets = [net for bit in level_outputs[index] for net in nets_of_bit[bit] if not net.startswith(path + ".")]
            if reader and nets:
                result.append("%s (%s)" % (path, max(nets, key=lambda net: (scope_match(net, reader), -len(net)))))
            else:
                result.append(path)
        return " ".join(result)

    def wire_name(cell_name, bits):
        own = module["netnames"].get(clean(cell_name))
        if own and own["bits"] == bits:
            return clean(cell_name)
        for name, net in module["netnames"].items():
            if net["bits"] == bits and not name.startswith("$"):
                return name
        return clean(cell_name)

    print("reset_levels: %d reset synchronizers" % len(levels))
    for index, (path, reset_bits) in enumerate(levels):
        outside = [net for bit in level_outputs[index] for net in nets_of_bit[bit] if not net.startswith(path + ".")]
        print("  level  %-24s %-12s %s" % (path, " ".join(sorted(port_names.get(bit, "?") for bit in reset_bits)),
                                          min(outside, key=len) if outside else "(not used)"))

    offenders = []
    for name, cell in sorted(cells.items()):
        if not is_sequential(cell):
            continue
        connections = cell["connections"]
        directions = cell["port_directions"]
        own = 0
        for port in RESET_PORTS:
            for bit in connections.get(port, []):
                own |= mask.get(bit, 0)
        read = 0
        for port in DATA_PORTS:
            if directions.get(port) != "input":
                continue
            for bit in connections.get(port, []):
                # A sampling stage that takes the level itself sees one value at an edge
                if port == "D" and bit in level_of_bit:
                    continue
                read |= mask.get(bit, 0)
        if read & ~own:
            target = [bit for port, bits in connections.items() if directions[port] == "output" for bit in bits]
            label = clean(cell["parameters"].get("MEMID", "")) if cell["type"] == "$memwr_v2" else \
                wire_name(name, target)
            offenders.append((label, max(len(target), 1), read & ~own, own))

    for label, width, foreign, own in offenders:
        print("FAIL  %-44s %3d  reads %-64s reset by %s" % (label, width, names(foreign, label), names(own) or "none"))
    flops = sum(width for _, width, _, _ in offenders)
    print("reset_levels: %d registers, %d flops read a reset level of another synchronizer" % (len(offenders), flops))
    return 1 if offenders else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print("reset_levels: %s: %s" % (type(error).__name__, error))
        status = 1
    print("RESET LEVELS %s" % ("PASS" if status == 0 else "FAIL"))
    sys.exit(status)
