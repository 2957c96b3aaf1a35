# ----------------------------------------------------------------------
# check_channels.py   Channels between the placed partitions
# ----------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Width of each channel between the placed partitions")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the top level with the partitions placed")
parser.add_argument("--lef", required=True, help="abstract of the partition")
parser.add_argument("--master", default="shp_sensor")
parser.add_argument("--partitions", type=int, default=4)
parser.add_argument("--limit", type=float, required=True, help="widest channel allowed, um")
args = parser.parse_args()


def fail(message):
    print(f"FAIL: {message}")
    print("channel check failed")
    sys.exit(1)


def read(path):
    try:
        with open(path) as file:
            return re.sub(r"#[^\n]*", "", file.read())
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------
# Partition outline from its abstract
# ----------------------------------------------------------------------

lef = read(args.lef)
macro = re.search(rf"^\s*MACRO\s+{re.escape(args.master)}\s*$(.*?)^\s*END\s+{re.escape(args.master)}\s*$",
                  lef, re.MULTILINE | re.DOTALL)
if macro is None:
    fail(f"{args.lef} has no macro {args.master}")
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.MULTILINE)
if size is None:
    fail(f"macro {args.master} in {args.lef} has no SIZE")
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(1), re.MULTILINE)
try:
    width, height = float(size.group(1)), float(size.group(2))
    if origin is not None and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        fail(f"macro {args.master} has its origin at {origin.group(1)} {origin.group(2)}, not 0 0")
except ValueError:
    fail(f"unreadable SIZE of {args.master}: {size.group(0).strip()}")
if width <= 0 or height <= 0:
    fail(f"macro {args.master} is {width} x {height} um")

# ----------------------------------------------------------------------
# Placed partitions from the DEF
# ----------------------------------------------------------------------

text = read(args.def_file)
units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
if units is None:
    fail(f"{args.def_file} has no UNITS DISTANCE MICRONS")
dbu = int(units.group(1))
section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.MULTILINE | re.DOTALL)
if section is None:
    fail(f"{args.def_file} has no COMPONENTS section")
statements = [statement.split() for statement in section.group(2).split(";") if statement.strip()]
if len(statements) != int(section.group(1)):
    fail(f"{args.def_file} declares {section.group(1)} components and lists {len(statements)}")

turned = {"E", "W", "FE", "FW"}
boxes = []
for words in statements:
    if len(words) < 3 or words[0] != "-":
        fail(f"unreadable component: {' '.join(words)[:80]}")
    if words[2] != args.master:
        continue
    name = words[1]
    place = next((index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")), None)
    if place is None:
        fail(f"{name} is not placed")
    try:
        if words[place + 1] != "(" or words[place + 4] != ")":
            raise ValueError
        x, y = int(words[place + 2]), int(words[place + 3])
        orient = words[place + 5]
    except (IndexError, ValueError):
        fail(f"unreadable place of {name}: {' '.join(words[place:place + 6])}")
    if orient not in {"N", "S", "FN", "FS"} | turned:
        fail(f"unknown orientation {orient} of {name}")
    along, across = (height, width) if orient in turned else (width, height)
    boxes.append((x, y, x + round(along * dbu), y + round(across * dbu), name))

if len(boxes) != args.partitions:
    fail(f"{len(boxes)} placed instances of {args.master}, not {args.partitions}")

# ----------------------------------------------------------------------
# Channels, west to east
# ----------------------------------------------------------------------

limit = round(args.limit * dbu)
failures = []
boxes.sort()
for west, east in zip(boxes, boxes[1:]):
    gap = east[0] - west[2]
    print(f"channel  {west[4]:<12}{east[4]:<12}{gap / dbu:8.2f} um   "
          f"({west[2] / dbu:.2f} to {east[0] / dbu:.2f})")
    if west[3] <= east[1] or east[3] <= west[1]:
        failures.append(f"{west[4]} and {east[4]} do not stand in one row")
    elif gap <= 0:
        failures.append(f"{west[4]} and {east[4]} overlap by {-gap / dbu:.2f} um")
    elif gap > limit:
        failures.append(f"channel between {west[4]} and {east[4]} is {gap / dbu:.2f} um, over {args.limit:.2f}")

for message in failures:
    print("FAIL:", message)
print("channel check", "failed" if failures else "passed")
sys.exit(1 if failures else 0)
