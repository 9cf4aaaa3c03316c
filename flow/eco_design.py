# Design description of the ECO's patched copy, with paths from the
# project's root, for sign-off
# Usage: python3 flow/eco_design.py COPY OUTPUT
import json
import sys

copy, output = sys.argv[1:3]
design = json.load(open(f"{copy}/design.json"))
design["files"] = [f"{copy}/{path}" for path in design["files"]]
design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
design["model"] = f"{copy}/{design['model']}"
json.dump(design, open(output, "w"), indent=2)
open(output, "a").write("\n")
