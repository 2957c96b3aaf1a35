# ----------------------------------------------------------------------
# check_tm2.py   TopMetal2 wide-line spacing (TM2.bR) in the GDS
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

import klayout.db as db

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
KLAYOUT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
LISTED = 50


def parse_arguments():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide lines (TM2.bR)")
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "turbot_shp", "final.gds"))
    parser.add_argument("--top-cell", default="turbot_shp")
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", "shp_sensor", "final.gds"))
    parser.add_argument("--partition-cell", default="shp_sensor")
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "reports", "tm2_spacing.txt"))
    parser.add_argument("--lef", nargs="*", default=[],
                        help="LEF files for a DEF given in place of a GDS, before the layout is streamed out")
    return parser.parse_args()


# ----------------------------------------------------------------------
# Kit data
# ----------------------------------------------------------------------

# TopMetal2 drawing as the kit's layer map gives it (the NET purpose,
# 134/0 in sg13g2.map); the inductor marker from its layer properties
def kit_layers():
    topmetal2 = None
    with open(os.path.join(KLAYOUT_TECH, "sg13g2.map")) as file:
        for line in file:
            words = line.split()
            if len(words) >= 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
                topmetal2 = (int(words[2]), int(words[3]))
    with open(os.path.join(KLAYOUT_TECH, "sg13g2.lyp")) as file:
        properties = file.read()
    found = re.search(r"<name>IND\.drawing</name>\s*<source>(\d+)/(\d+)</source>", properties)
    if topmetal2 is None or found is None:
        raise SystemExit("TopMetal2 or IND not found in the kit's layer map and properties")
    return topmetal2, (int(found.group(1)), int(found.group(2)))


# Space, width and parallel run of TM2.bR from the kit's rule values
def kit_rule():
    path = os.path.join(KLAYOUT_TECH, "drc", "rule_decks", "sg13g2_tech_default.json")
    with open(path) as file:
        rules = json.load(file)["drc_rules"]
    return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def region_of(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    region = db.Region(cell.begin_shapes_rec(index))
    region.merge()
    return region


# A placed database written as DEF is read through the kit's layer map, so
# that its power straps land on the same layer as in the GDS
def read_layout(path, lefs):
    layout = db.Layout()
    if path.endswith(".def"):
        options = db.LoadLayoutOptions()
        options.lefdef_config.map_file = os.path.join(KLAYOUT_TECH, "sg13g2.map")
        # klayout looks for relative LEF paths beside the DEF
        options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
        options.lefdef_config.read_lef_with_def = False
        layout.read(path, options)
    else:
        layout.read(path)
    return layout


def check(path, cell_name, layers, rule, lefs):
    """Shape counts and violations of one layout; raises where the file or cell is missing."""
    topmetal2, inductor = layers
    space, width, run = rule
    layout = read_layout(path, lefs)
    cell = layout.cell(cell_name)
    if cell is None:
        raise RuntimeError(f"{path} has no cell {cell_name}")
    dbu = layout.dbu
    metal = region_of(layout, cell, topmetal2)
    lines = metal - region_of(layout, cell, inductor)

    # Parts of a line wider than the rule's width survive shrinking by half
    # of it and growing back; a line of exactly that width does not
    half = int(round(width / 2 / dbu))
    wide = lines.sized(-half).sized(half)

    # The parallel run must exceed the rule's length, as the kit's deck
    # does with a projection limit just above it
    pairs = metal.separation_check(wide, int(round(space / dbu)), False, db.Metrics.Euclidian, None,
                                   int(round(run / dbu)) + 1, None)
    found = []
    for pair in pairs.each():
        box = pair.bbox()
        found.append({"x": box.center().x * dbu, "y": box.center().y * dbu,
                      "space": pair.distance() * dbu,
                      "run": min(pair.first.length(), pair.second.length()) * dbu})
    return {"shapes": metal.count(), "wide": wide.count(), "pairs": found}


def main():
    arguments = parse_arguments()
    layers = kit_layers()
    rule = kit_rule()
    space, width, run = rule
    lines = ["TopMetal2 spacing of wide lines (TM2.bR)", "",
             f"Rule: {space:g} um between TopMetal2 lines where one is wider than {width:g} um and they run",
             f"side by side for more than {run:g} um. TopMetal2 is {layers[0][0]}/{layers[0][1]} and the inductor",
             f"marker {layers[1][0]}/{layers[1][1]}, from the kit's layer map and layer properties.", ""]
    failures = []
    rows = []
    listed = []
    for role, path, cell in (("top", arguments.top, arguments.top_cell),
                             ("partition", arguments.partition, arguments.partition_cell)):
        if not os.path.isfile(path):
            failures.append(f"{role}: missing {path}")
            rows.append([role, path, "-", "-", "-", "FAIL (missing)"])
            continue
        try:
            result = check(path, cell, layers, rule, arguments.lef)
        except RuntimeError as error:
            failures.append(f"{role}: {error}")
            rows.append([role, path, "-", "-", "-", "FAIL (unread)"])
            continue
        if path.endswith(".def"):
            lines.insert(-1, f"note: {role} read from the placed database ({path}), not from its GDS.")
        verdict = "pass"
        if result["pairs"]:
            verdict = "FAIL"
            failures.append(f"{role}: {len(result['pairs'])} TM2.bR violations in {path}")
        # The top's supply pins are TopMetal2 straps, so an empty layer
        # means the wrong layer or cell was read. A partition has none.
        if role == "top" and result["shapes"] == 0:
            verdict = "FAIL"
            failures.append(f"top: no TopMetal2 shapes in {path}, where the supply straps should be")
        if role == "partition" and result["shapes"] > 0:
            verdict = "FAIL"
            failures.append(f"partition: {result['shapes']} TopMetal2 shapes in {path}, "
                            "where the partition should stop at TopMetal1")
        rows.append([role, path, result["shapes"], result["wide"], len(result["pairs"]), verdict])
        for pair in sorted(result["pairs"], key=lambda item: item["space"])[:LISTED]:
            listed.append([role, f"{pair['x']:.2f}", f"{pair['y']:.2f}", f"{pair['space']:.3f}",
                           f"{pair['run']:.1f}"])

    lines += table(["Level", "Layout", "TM2 shapes", "Wide", "Violations", "Result"], rows)
    if listed:
        lines += [f"Violations, closest first (at most {LISTED} a level; um):", ""]
        lines += table(["Level", "X", "Y", "Space", "Run"], listed)
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("TM2 spacing: " + ("FAIL" if failures else "PASS"))

    os.makedirs(os.path.dirname(arguments.report), exist_ok=True)
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"TM2 spacing: {'FAIL' if failures else 'PASS'}, see {arguments.report}")
    return 1 if failures else 0


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    text = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
            "  ".join("-" * width for width in widths)]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [""]


if __name__ == "__main__":
    sys.exit(main())
