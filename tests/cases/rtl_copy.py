import json
import shutil
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parents[2]


def edited_copy(default_name, file, old, new, what):
    """A copy of the RTL and its simulation models with one edit in one file."""
    copy = Path(sys.argv[1] if len(sys.argv) > 1 else REPO / "build" / "checks" / default_name)
    if copy.exists():
        shutil.rmtree(copy)
    design = json.loads((REPO / "design.json").read_text())
    for name in ["design.json", *design["files"]]:
        (copy / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(REPO / name, copy / name)
    shutil.copytree(REPO / "sim", copy / "sim")

    target = copy / file
    text = target.read_text()
    if text.count(old) != 1:
        sys.exit(f"{what} was not found in {target}")
    target.write_text(text.replace(old, new))
    return copy
