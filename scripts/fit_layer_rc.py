# ============================================================================
# fit_layer_rc.py  Layer RC per micron fitted to extraction
# ============================================================================

import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def routed_lengths(def_path):
    """Per-net routed length by layer (um) and via count from a routed DEF."""
    lengths = {}
    vias = {}
    units = None
    in_nets = False
    name = None
    text = []
    segment = re.compile(
        r"(?:ROUTED|NEW)\s+(\S+)\s+(?:\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)"
        r"(?:\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)[^)]*\))?(?:\s+(\S+))?")
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS") or line.startswith("SPECIALNETS"):
                in_nets = line.startswith("NETS")
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                text = []
            text.append(stripped)
            if stripped.endswith(";") and name is not None:
                per_layer = dict.fromkeys(LAYERS, 0.0)
                per_via = dict.fromkeys(VIAS, 0)
                for match in segment.finditer(" ".join(text)):
                    layer, x1, y1, x2, y2, tail = match.groups()
                    if layer not in per_layer:
                        continue
                    if x2 is not None:
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        per_layer[layer] += abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
                    if tail is not None:
                        for via in VIAS:
                            if tail.lower().startswith(via.lower()):
                                per_via[via] += 1
                lengths[name] = {layer: value / units for layer, value in per_layer.items()}
                vias[name] = per_via
                name = None
    if units is None:
        sys.exit("fit_layer_rc: no UNITS line in " + def_path)
    return lengths, vias


def extracted(spef_path):
    """Per-net wire capacitance (pF) and summed resistance (ohm) from a SPEF."""
    names = {}
    caps = {}
    resistance = {}
    c_scale = r_scale = None
    net = None
    section = None
    with open(spef_path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                parts = line.split()
                c_scale = float(parts[1]) * {"PF": 1.0, "FF": 1e-3}[parts[2]]
            elif line.startswith("*R_UNIT"):
                parts = line.split()
                r_scale = float(parts[1]) * {"OHM": 1.0, "KOHM": 1e3}[parts[2]]
            elif line.startswith("*") and line[1:2].isdigit() and net is None and section is None:
                key, value = line.split(None, 1)
                names[key] = value.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                parts = line.split()
                net = names.get(parts[1], parts[1])
                caps[net] = float(parts[2]) * c_scale
                resistance[net] = 0.0
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                net = None
                section = "done"
            elif section == "res" and net is not None and line.strip():
                resistance[net] += float(line.split()[3]) * r_scale
    if c_scale is None or r_scale is None:
        sys.exit("fit_layer_rc: no C_UNIT or R_UNIT in " + spef_path)
    return caps, resistance


def main():
    def_path, spef_path = sys.argv[1:3]
    lengths, vias = routed_lengths(def_path)
    caps, resistance = extracted(spef_path)
    nets = [net for net in lengths
            if net in caps and sum(lengths[net].values()) > 20.0]
    if len(nets) < 1000:
        sys.exit("fit_layer_rc: only %d nets matched between DEF and SPEF" % len(nets))
    length_matrix = numpy.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
    via_matrix = numpy.array([[vias[net][via] for via in VIAS] for net in nets])
    cap_vector = numpy.array([caps[net] for net in nets])
    res_vector = numpy.array([resistance[net] for net in nets])

    c_fit, _, _, _ = numpy.linalg.lstsq(length_matrix, cap_vector, rcond=None)
    r_fit, _, _, _ = numpy.linalg.lstsq(
        numpy.hstack([length_matrix, via_matrix]), res_vector, rcond=None)
    residual = cap_vector - length_matrix @ c_fit
    print("nets fitted            %d" % len(nets))
    print("capacitance residual   %.1f%% rms" %
          (100.0 * numpy.sqrt(numpy.mean((residual / cap_vector) ** 2))))
    print("%-8s %16s %16s %12s" % ("layer", "c (fF/um)", "r (ohm/um)", "length (mm)"))
    for index, layer in enumerate(LAYERS):
        print("%-8s %16.4f %16.4f %12.1f" % (layer, c_fit[index] * 1e3, r_fit[index],
                                           length_matrix[:, index].sum() / 1e3))
    for index, via in enumerate(VIAS):
        print("%-8s %16s %16.2f %12d" % (via, "", r_fit[len(LAYERS) + index],
                                        via_matrix[:, index].sum()))


if __name__ == "__main__":
    main()
