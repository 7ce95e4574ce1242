#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py  Antenna ratios on the GDS with joining layers
# ============================================================================
"""Antenna check of a GDS, macros' own metal and gates included.

  antenna_strict.py deck KIT_DECK OUT_DECK
  antenna_strict.py judge REPORT LOG MARKERS

The kit's antenna deck counts a diode or driver anywhere on the net, so a
gate whose wire is only joined to its driver on a higher metal passes. The
deck written by 'deck' counts a layer's metal only where no diffusion has
joined the gate's net up to that layer, and never applies the diode limit.
'judge' reads the KLayout report and writes one line per gate to MARKERS.
"""

import re
import sys
import xml.etree.ElementTree as ElementTree

# Each substitution must match exactly once in the kit's deck
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR = r"^ *script_dir = .*$"

# Cumulative ratio of each rule's layer
METAL_SUMS = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIA_SUMS = {
    "Via1": "sum_v1",
    "Via2": "sum_v1_v2",
    "Via3": "sum_v1_v3",
    "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
METAL_LIMIT = 200.0
METAL_STAND = 220.0
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
         + ["Ant.b_" + name for name in METAL_SUMS]
         + ["Ant.e_" + name for name in METAL_SUMS]
         + ["Ant.d_" + name for name in VIA_SUMS]
         + ["Ant.f_" + name for name in VIA_SUMS])


def write_deck(kit_deck, out_deck):
    text = open(kit_deck).read()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            sys.exit(f"antenna_strict: '{pattern}' matched {count} times in {kit_deck}, not once")
    deck_dir = kit_deck.rsplit("/", 1)[0]
    text, count = re.subn(SCRIPT_DIR, f"  script_dir = '{deck_dir}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"antenna_strict: script_dir matched {count} times in {kit_deck}, not once")
    open(out_deck, "w").write(text)


def judge(report, log, markers):
    # The run must have reached its last rule
    if "Executing rule Ant.i" not in open(log).read():
        sys.exit(f"antenna_strict: {log} does not reach rule Ant.i")

    root = ElementTree.parse(report).getroot()
    categories = {element.findtext("name").strip("'") for element in root.findall("categories/category")}
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        sys.exit(f"antenna_strict: {report} lacks the rules {' '.join(missing)}")

    # Worst rule and ratio of each gate
    gates = {}
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith("polygon: "):
                polygon = text[len("polygon: "):]
        if polygon is None:
            sys.exit(f"antenna_strict: an item of {rule} has no polygon")
        points = [tuple(map(float, point.split(","))) for point in polygon.strip("()").split(";")]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        kind, _, layer = rule.partition("_")
        sums = METAL_SUMS if kind in ("Ant.b", "Ant.e") else VIA_SUMS
        if layer in sums and sums[layer] not in values:
            sys.exit(f"antenna_strict: an item of {rule} has no value {sums[layer]}")
        ratio = values.get(sums.get(layer, ""), float("nan"))
        entry = gates.setdefault((round(x, 3), round(y, 3)), {"rules": [], "ratio": 0.0, "first": rule})
        entry["rules"].append(rule)
        if ratio == ratio and ratio > entry["ratio"]:
            entry["ratio"] = ratio
            entry["first"] = rule

    # A metal ratio up to METAL_STAND stands; every other item fails
    failed = 0
    standing = 0
    with open(markers, "w") as channel:
        for (x, y), entry in sorted(gates.items()):
            metal_only = all(rule.startswith("Ant.b_") for rule in entry["rules"])
            stands = metal_only and entry["ratio"] <= METAL_STAND
            verdict = "stands" if stands else "fails"
            if stands:
                standing += 1
            else:
                failed += 1
            channel.write(f"{x:.3f} {y:.3f} {entry['first']} {entry['ratio']:.1f} {verdict}\n")

    print(f"antenna_strict: {len(gates)} gates over a limit, {standing} of them at most "
          f"{METAL_STAND:.0f} on metal, {failed} failing")
    for (x, y), entry in sorted(gates.items(), key=lambda pair: -pair[1]["ratio"])[:20]:
        print(f"  ({x:.3f}, {y:.3f}) {entry['first']} ratio {entry['ratio']:.1f}")
    print("ANTENNA STRICT " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "deck":
        write_deck(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) == 5 and sys.argv[1] == "judge":
        return judge(*sys.argv[2:])
    sys.exit(__doc__)


if __name__ == "__main__":
    sys.exit(main())
