#!/usr/bin/env python3
"""Print the [frozen] except list of the ECO's sign-off configuration: the
gates that the patch sweeps and the registers that it adds, as the frozen
check names them (unit and cell joined by a dot), from the patch report."""

import json
import sys

report = json.load(open(sys.argv[1] if len(sys.argv) > 1 else "build/eco1/patch.json"))
print("except = [")
print("  # gates of the old logic that lose every load to the patch, swept")
names = [name.replace("/", ".") for name in sorted(report["cells_swept"])]
for start in range(0, len(names), 6):
    print("  " + ", ".join('"%s"' % name for name in names[start:start + 6]) + ",")
print("  # registers that synthesis dropped while nothing read them and that the change reads")
for name in report["registers_added"]:
    print('  "%s",' % name.replace("/", "."))
print("]")
