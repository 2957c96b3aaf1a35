# ----------------------------------------------------------------------
# check_drc_cut.py   Kit DRC decks on cuts of the top's GDS
# ----------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DRC_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
PARTITION = "shp_sensor"
SRAM_PREFIX = "RM_IHPSG13_"

# TopMetal1, TopVia2 and TopMetal2 in every purpose, and TRANS for the
# fillers' distance to it
TOP_METAL_LAYERS = (126, 133, 134)
TOP_METAL_EXTRA = ((26, 0),)

DECKS = ("main", "sg13g2_maximal")
LISTED = 3


def parse_arguments():
    parser = argparse.ArgumentParser(description="The kit's main and extra DRC rules on cuts of a GDS")
    parser.add_argument("--gds", default=os.path.join(ROOT, "build", "turbot_shp", "final.gds"))
    parser.add_argument("--cell", default="turbot_shp")
    parser.add_argument("--window", type=float, default=120.0, help="side of a window cut, um")
    parser.add_argument("--margin", type=float, default=10.0,
                        help="band inside a window's edge whose markers are not counted, um")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "drc_cut"))
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "reports", "drc_cut.txt"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--whole", action="store_true",
                        help="check the whole layout as one cut, all layers (for small test layouts)")
    return parser.parse_args()


# ----------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------

# Windows on the corners of every partition, SRAM and the die, where the
# shapes of the two levels and the macros meet
def window_centres(layout, cell):
    dbu = layout.dbu
    centres = []
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        if name == PARTITION or name.startswith(SRAM_PREFIX):
            box = instance.bbox()
            kind = "partition" if name == PARTITION else "SRAM"
            for x in (box.left, box.right):
                for y in (box.bottom, box.top):
                    centres.append((f"{kind} {name} corner", x * dbu, y * dbu))
    die = cell.bbox()
    for x in (die.left, die.right):
        for y in (die.bottom, die.top):
            centres.append(("die corner", x * dbu, y * dbu))
    return centres


def write_cell(layout, cell_index, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(cell_index)
    layout.write(path, options)


def make_cuts(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.cell(arguments.cell)
    if cell is None:
        raise RuntimeError(f"{arguments.gds} has no cell {arguments.cell}")
    dbu = layout.dbu
    os.makedirs(arguments.work, exist_ok=True)
    cuts = []

    if arguments.whole:
        path = os.path.join(arguments.work, "whole.gds")
        write_cell(layout, cell.cell_index(), path)
        return [{"name": "whole", "what": "the whole layout, every layer", "path": path,
                 "top": arguments.cell, "inner": None}]

    partitions = sum(1 for instance in cell.each_inst() if layout.cell(instance.cell_index).name == PARTITION)
    if partitions == 0:
        raise RuntimeError(f"{arguments.cell} in {arguments.gds} places no {PARTITION}")

    half = arguments.window / 2
    for index, (what, x, y) in enumerate(window_centres(layout, cell)):
        box = db.DBox(x - half, y - half, x + half, y + half) & cell.dbbox()
        clip = layout.clip(cell.cell_index(), box.to_itype(dbu))
        name = f"window{index:02d}"
        layout.rename_cell(clip, name)
        path = os.path.join(arguments.work, f"{name}.gds")
        write_cell(layout, clip, path)
        inner = box.enlarged(-arguments.margin, -arguments.margin)
        cuts.append({"name": name, "what": f"{what} at ({x:.2f}, {y:.2f}), {box.width():.0f} x {box.height():.0f} um",
                     "path": path, "top": name, "inner": inner})

    # The top metals over the whole die, where the top's straps and fill
    # cross the partitions
    metals = db.Layout()
    metals.read(arguments.gds)
    kept = 0
    for index in list(metals.layer_indexes()):
        info = metals.get_info(index)
        if info.layer in TOP_METAL_LAYERS or (info.layer, info.datatype) in TOP_METAL_EXTRA:
            kept += 1
        else:
            metals.delete_layer(index)
    if kept == 0:
        raise RuntimeError(f"{arguments.gds} holds none of the top metal layers")
    path = os.path.join(arguments.work, "top_metals.gds")
    write_cell(metals, metals.cell(arguments.cell).cell_index(), path)
    cuts.append({"name": "top_metals", "what": f"layers {', '.join(map(str, TOP_METAL_LAYERS))} and TRANS, whole die",
                 "path": path, "top": arguments.cell, "inner": None})
    return cuts


# ----------------------------------------------------------------------
# Kit decks
# ----------------------------------------------------------------------

# Density needs the whole die and every layer, so it is left out here
def run_decks(cut, work):
    run_dir = os.path.join(work, cut["name"])
    shutil.rmtree(run_dir, ignore_errors=True)
    os.makedirs(run_dir)
    command = [sys.executable, os.path.join(DRC_DIR, "run_drc.py"), f"--path={cut['path']}",
               f"--topcell={cut['top']}", f"--run_dir={run_dir}", "--no_density", "--mp=1", "--run_mode=flat"]
    with open(os.path.join(run_dir, "run.log"), "w") as log:
        code = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=run_dir).returncode
    return read_results(cut, run_dir, code)


def read_results(cut, run_dir, code):
    missing = [deck for deck in DECKS
               if not any(name.endswith(f"_{deck}.log") for name in os.listdir(run_dir))]
    databases = [name for name in os.listdir(run_dir) if name.endswith("_full.lyrdb")]
    if missing or len(databases) != 1:
        return {"error": f"deck run incomplete (exit {code}; logs missing for {', '.join(missing) or 'none'}; "
                         f"{len(databases)} merged result files), see {run_dir}/run.log"}
    markers = {}
    edge = 0
    tree = ElementTree.parse(os.path.join(run_dir, databases[0]))
    for item in tree.getroot().iter("item"):
        rule = item.findtext("category", "").strip("'")
        box = marker_box(item)
        if box is None:
            return {"error": f"a marker of {rule} in {databases[0]} has no readable shape"}
        if cut["inner"] is not None and not cut["inner"].contains(box.center()):
            edge += 1
            continue
        markers.setdefault(rule, []).append(box.center())
    return {"markers": markers, "edge": edge}


def marker_box(item):
    for value in item.iter("value"):
        text = (value.text or "").strip()
        kind, _, body = text.partition(":")
        try:
            if kind == "polygon":
                return db.DPolygon.from_s(body).bbox()
            if kind == "edge-pair":
                return db.DEdgePair.from_s(body).bbox()
            if kind == "edge":
                return db.DEdge.from_s(body).bbox()
            if kind == "box":
                return db.DBox.from_s(body)
        except RuntimeError:
            return None
    return None


# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

def main():
    arguments = parse_arguments()
    arguments.work = os.path.abspath(arguments.work)
    lines = ["The kit's main DRC deck and its extra rules on cuts of the layout", "",
             f"Layout {arguments.gds}, cell {arguments.cell}. Density is left out, since it needs the whole die.",
             f"Markers within {arguments.margin:g} um of a window's edge are not counted, because the cut "
             "leaves slivers there.", ""]
    failures = []
    try:
        cuts = make_cuts(arguments)
    except RuntimeError as error:
        cuts = []
        failures.append(str(error))

    with ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as pool:
        results = list(pool.map(lambda cut: run_decks(cut, arguments.work), cuts))

    rows = []
    for cut, result in zip(cuts, results):
        if "error" in result:
            failures.append(f"{cut['name']}: {result['error']}")
            rows.append([cut["name"], cut["what"], "-", "-", "FAIL (not run)"])
            continue
        count = sum(len(places) for places in result["markers"].values())
        rows.append([cut["name"], cut["what"], count, result["edge"], "FAIL" if count else "pass"])
        for rule, places in sorted(result["markers"].items()):
            where = "; ".join(f"({place.x:.3f}, {place.y:.3f})" for place in places[:LISTED])
            more = f" and {len(places) - LISTED} more" if len(places) > LISTED else ""
            failures.append(f"{cut['name']}: {rule}, {len(places)} markers at {where}{more}")

    lines += table(["Cut", "Content", "Markers", "At the edge", "Result"], rows)
    for failure in failures:
        lines.append(f"FAIL {failure}")
    verdict = "FAIL" if failures or not cuts else "PASS"
    lines.append(f"DRC cuts: {verdict}, {len(cuts)} cuts")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"DRC cuts: {verdict}, {len(cuts)} cuts, see {arguments.report}")
    return 1 if verdict == "FAIL" else 0


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    text = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
            "  ".join("-" * width for width in widths)]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [""]


if __name__ == "__main__":
    sys.exit(main())
