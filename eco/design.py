"""The design description of the patched tree, with paths from the project root

usage: design.py TREE/design.json TREE OUTPUT.json [bench]

With 'bench' only the bench and the model come from the tree, so that the
patched bench runs on the release's RTL.
"""
import json
import sys
from pathlib import Path

if len(sys.argv) not in (4, 5) or sys.argv[4:] not in ([], ["bench"]):
    print("design: " + __doc__.strip().splitlines()[2])
    sys.exit(1)
source, tree, output = sys.argv[1:4]
bench_only = len(sys.argv) == 5
design = json.loads(Path(source).read_text())


def moved(path):
    if not (Path(tree) / path).is_file():
        print(f"design: {path} is not in {tree}")
        sys.exit(1)
    return f"{tree}/{path}"


if not bench_only:
    design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
Path(output).write_text(json.dumps(design, indent=2) + "\n")
print(f"design: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files from {tree}")
