#!/usr/bin/env python3
# ============================================================================
# reset_levels.py  Reset levels read by the flops that a reset leaves running
# ============================================================================
# Usage: reset_levels.py NETLIST.json TOP [EXCEPTIONS]

import json
import sys

SYNC_MODULE = "spey_reset_sync"

# The stages of the synchronizer wrapper, the only flops that may take a value
# that changes between their clock's edges
SAMPLING_FLOPS = {"spey_sync": ("stage1", "q")}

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
    level_inputs = [set(port_names.get(bit, "?") for bit in reset_bits) for _, reset_bits in levels]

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

    sampling_bits = set()
    for name, cell in cells.items():
        module_name = cell["attributes"].get("module", "").split("$")[0] if cell["type"] == "$scopeinfo" else ""
        for register in SAMPLING_FLOPS.get(module_name, ()):
            # A register that constant folding removed has no flop to exempt
            net = module["netnames"].get("%s.%s" % (clean(name), register), {"bits": []})
            sampling_bits.update(bit for bit in net["bits"] if isinstance(bit, int))

    # A flop that a level clears carries that level on its outputs, since it
    # changes between edges when the level asserts
    sequential = [(name, cell) for name, cell in cells.items() if is_sequential(cell)]

    def flop_outputs(cell):
        directions = cell["port_directions"]
        return [bit for port, bits in cell["connections"].items()
                if directions.get(port) == "output" for bit in bits if isinstance(bit, int)]

    def has_reset(cell):
        return any(isinstance(bit, int) for port in RESET_PORTS for bit in cell["connections"].get(port, []))

    # Edge levels: flops that sample a level directly. They follow the reset
    # on an edge of their own clock, and a flop that one clears is cleared by
    # that reset too.
    edge_flops = {}
    for name, cell in cells.items():
        if not is_sequential(cell) or cell["type"] == "$memwr_v2":
            continue
        data = [bit for bit in cell["connections"].get("D", []) if isinstance(bit, int)]
        if data and all(bit in level_of_bit for bit in data) and not any(
                bit in level_of_bit for bit in flop_outputs(cell)):
            edge_flops[name] = data
    edge = {}
    for name, data in edge_flops.items():
        for out, bit in zip(flop_outputs(cells[name]), data):
            edge[out] = 1 << level_of_bit[bit]
    pending = list(edge)
    while pending:
        bit = pending.pop()
        for name, port, position in readers.get(bit, []):
            for out in outputs(name, port, position):
                merged = edge.get(out, 0) | edge[bit]
                if merged != edge.get(out, 0):
                    edge[out] = merged
                    pending.append(out)

    mask = {bit: 1 << index for bit, index in level_of_bit.items()}
    pending = list(mask)
    while pending:
        while pending:
            bit = pending.pop()
            for name, port, position in readers.get(bit, []):
                for out in outputs(name, port, position):
                    merged = mask.get(out, 0) | mask[bit]
                    if merged != mask.get(out, 0):
                        mask[out] = merged
                        pending.append(out)
        for name, cell in sequential:
            own = 0
            for port in RESET_PORTS:
                for bit in cell["connections"].get(port, []):
                    own |= mask.get(bit, 0)
            # A register without reset passes on what its data reads, except
            # a level that it samples directly
            if not has_reset(cell) and name not in edge_flops:
                for port in DATA_PORTS:
                    if cell["port_directions"].get(port) == "input":
                        for bit in cell["connections"].get(port, []):
                            own |= mask.get(bit, 0)
            # A register that a sampled level clears can take a wrong value at
            # the edge before that level falls, from flops that the same reset
            # clears at once, and passes their levels on to its readers
            edge_inputs = set()
            for port in RESET_PORTS:
                for bit in cell["connections"].get(port, []):
                    for index in range(len(levels)):
                        if edge.get(bit, 0) >> index & 1:
                            edge_inputs |= level_inputs[index]
            if edge_inputs and not set(flop_outputs(cell)) <= sampling_bits:
                for port in DATA_PORTS:
                    if cell["port_directions"].get(port) == "input":
                        for bit in cell["connections"].get(port, []):
                            for index in range(len(levels)):
                                if mask.get(bit, 0) >> index & 1 and level_inputs[index] <= edge_inputs:
                                    own |= 1 << index
            if not own:
                continue
            for out in flop_outputs(cell):
                if out in level_of_bit:
                    continue
                merged = mask.get(out, 0) | own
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


    # An offender either reads a flop that another reset clears at once, which
    # changes between its edges when that reset asserts, or samples a reset
    # level itself outside the synchronizer wrapper. A flop that one reset
    # leaves running is checked the same whether or not the flop it reads is on
    # its own clock. A register without reset passes on what it reads to its
    # readers, which are checked in its place, unless it samples a level.
    offenders = []
    for name, cell in sorted(cells.items()):
        if not is_sequential(cell):
            continue
        # The stages of the synchronizer wrappers and of the reset synchronizers
        outputs_of_cell = set(flop_outputs(cell))
        if outputs_of_cell <= sampling_bits or outputs_of_cell <= set(level_of_bit):
            continue
        connections = cell["connections"]
        directions = cell["port_directions"]
        sampled = 0
        for bit in connections.get("D", []) if directions.get("D") == "input" else []:
            if bit in level_of_bit:
                sampled |= 1 << level_of_bit[bit]
        if not has_reset(cell) and not sampled:
            continue
        own = 0
        for port in RESET_PORTS:
            for bit in connections.get(port, []):
                own |= mask.get(bit, 0)
        read = 0
        for port in DATA_PORTS:
            if directions.get(port) != "input":
                continue
            for bit in connections.get(port, []):
                if port == "D" and bit in level_of_bit:
                    continue
                read |= mask.get(bit, 0)
        # Levels of one reset input assert together, so a flop that any of
        # them clears, at once or from a level sampled on an edge, is cleared
        # within an edge of what it reads
        cleared = own
        for port in RESET_PORTS:
            for bit in connections.get(port, []):
                cleared |= edge.get(bit, 0)
        own_inputs = set()
        for index in range(len(levels)):
            if cleared >> index & 1:
                own_inputs |= level_inputs[index]
        for index in range(len(levels)):
            if level_inputs[index] <= own_inputs:
                read &= ~(1 << index)
        if read & ~own or sampled:
            target = [bit for port, bits in connections.items() if directions[port] == "output" for bit in bits]
            label = clean(cell["parameters"].get("MEMID", "")) if cell["type"] == "$memwr_v2" else \
                wire_name(name, target)
            offenders.append((label, max(len(target), 1), (read & ~own) | sampled, own, sampled))

    # Written exceptions, one register and its reason a line
    exceptions = {}
    if len(sys.argv) > 3:
        with open(sys.argv[3]) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    register, reason = line.split(None, 1)
                    exceptions[register] = reason.strip()

    failed = []
    for label, width, foreign, own, sampled in offenders:
        verdict = "EXCEPT" if label in exceptions else "FAIL  "
        print("%s %-44s %3d  %s %-64s reset by %s" % (verdict, label, width,
                                                    "samples" if sampled else "reads", names(foreign, label),
                                                    names(own) or "an edge level or none"))
        if label in exceptions:
            print("       %s" % exceptions[label])
        else:
            failed.append(width)
    for register in sorted(set(exceptions) - set(offender[0] for offender in offenders)):
        print("FAIL   exception %s matches no register that reads another reset's level" % register)
        failed.append(0)
    print("reset_levels: %d registers, %d flops read a reset level that does not clear them or sample one outside a synchronizer, %d of them by exception"
          % (len(offenders), sum(offender[1] for offender in offenders),
             sum(offender[1] for offender in offenders if offender[0] in exceptions)))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print("reset_levels: %s: %s" % (type(error).__name__, error))
        status = 1
    print("RESET LEVELS %s" % ("PASS" if status == 0 else "FAIL"))
    sys.exit(status)
