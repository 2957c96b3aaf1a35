# ----------------------------------------------------------------------
# fill_rules.py   Platform fill rules up to a level's top layer
# ----------------------------------------------------------------------

import json
import sys

ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

source, top_layer, target = sys.argv[1:4]
with open(source) as file:
    rules = json.load(file)
if top_layer not in ORDER or set(rules["layers"]) - set(ORDER):
    raise SystemExit(f"fill_rules.py: {top_layer} or a layer of {source} is not a metal of the kit")

# Layers above the level's own are filled by the level that routes them
kept = ORDER[:ORDER.index(top_layer) + 1]
rules["layers"] = {name: value for name, value in rules["layers"].items() if name in kept}
with open(target, "w") as file:
    json.dump(rules, file, indent=2)
