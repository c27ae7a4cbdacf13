#!/usr/bin/env python3
# Patched copy's design description

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


# Point a path of the copy at the project's root
def rooted(path):
    return f"{prefix}/{path}"


design["files"] = [rooted(path) for path in design["files"]]
design["bench"]["files"] = [rooted(path) for path in design["bench"]["files"]]
design["model"] = rooted(design["model"])
design["flow"]["config"] = rooted(design["flow"]["config"])
json.dump(design, sys.stdout, indent=2)
print()
