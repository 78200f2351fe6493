# ============================================================================
# handoff_manifest.py
# Manifest of the hand-off views of both levels
# ============================================================================

import hashlib
import subprocess
import sys
from pathlib import Path

folder = Path(sys.argv[1])
root = Path(__file__).resolve().parent.parent
commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=root, capture_output=True,
                        text=True, check=True).stdout.strip()
dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=root,
                       capture_output=True, text=True, check=True).stdout.strip()
if dirty:
    commit += " with uncommitted changes"


def describe(level, name):
    corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
    if name == f"{level}.gds":
        return "layout" + (", partitions merged" if level == "tsu_tile" else ""), "all", "6_final"
    if name == f"{level}.lef":
        return "abstract", "all", "6_final"
    for corner, label in corners.items():
        if name == f"{level}_{corner}.lib":
            return "timing model", label, "6_final with its SPEF"
    if name == f"{level}.v":
        return "netlist without physical cells", "all", "6_final"
    if name == f"{level}_physical.v":
        return "netlist with physical cells and supply pins", "all", "6_final"
    if name == f"{level}.spef":
        return "parasitics (the kit's one RC corner)", "SS, TT, FF", "6_final"
    for mode in ("func", "shift"):
        if name == f"{level}.{mode}.sdc":
            return "constraints", mode, "committed"
    return None


lines = [f"Hand-off views, commit {commit}", ""]
lines.append(f"{'file':34} {'bytes':>12}  {'view':46} {'corner or mode':15} {'from':22} sha256")
missing = 0
for level in ("tsu_port", "tsu_tile"):
    expected = [f"{level}.gds", f"{level}.lef", f"{level}_slow.lib", f"{level}_typical.lib",
                f"{level}_fast.lib", f"{level}.v", f"{level}_physical.v", f"{level}.spef",
                f"{level}.func.sdc", f"{level}.shift.sdc"]
    for name in expected:
        path = folder / level / name
        if not path.is_file():
            print(f"missing: {path}")
            missing += 1
            continue
        view, where, stage = describe(level, name)
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        lines.append(f"{level + '/' + name:34} {path.stat().st_size:>12}  {view:46} {where:15} {stage:22} {digest}")
    extra = sorted(path.name for path in (folder / level).iterdir() if path.name not in expected)
    if extra:
        lines.append(f"{level}: other files, not hand-off views: {', '.join(extra)}")
(folder / "manifest.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if missing else 0)
