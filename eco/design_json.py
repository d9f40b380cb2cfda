#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# The sign-off reads every path from the repository's root, so the copy's paths take its folder as a prefix.
source, prefix, target = sys.argv[1], sys.argv[2].rstrip("/") + "/", sys.argv[3]
design = json.loads(Path(source).read_text())
design["files"] = [prefix + name for name in design["files"]]
design["inc"] = [prefix + name for name in design["inc"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["bench"]["inc"] = [prefix + name for name in design["bench"]["inc"]]
design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]
design["model"] = prefix + design["model"]
Path(target).write_text(json.dumps(design, indent=2) + "\n")
