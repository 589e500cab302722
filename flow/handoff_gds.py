# Caprera-MLS GDS view check
#
# Run as: klayout -zz -r flow/handoff_gds.py -rd gds_file=... -rd top=... -rd fault=0|1

import os
import sys

import pya

problems = []
summary = ""

# Check a copy cut in half under FAULT=1, and the view itself otherwise
checked = gds_file
if fault == "1" and os.path.exists(gds_file):
    checked = gds_file + ".fault"
    with open(gds_file, "rb") as stream:
        data = stream.read()
    with open(checked, "wb") as stream:
        stream.write(data[: len(data) // 2])
size = os.path.getsize(checked) if os.path.exists(checked) else 0

# Read the stream and find its top cell
if not os.path.exists(checked):
    problems.append(f"{checked} was not written")
elif size == 0:
    problems.append(f"{checked} is empty")
else:
    layout = pya.Layout()
    try:
        layout.read(checked)
    except RuntimeError as error:
        problems.append(f"{checked} does not read: {error}")
    else:
        tops = [cell.name for cell in layout.top_cells()]
        if tops != [top]:
            problems.append(f"{checked} has the top cells {tops}, not {top} alone")
        else:
            box = layout.cell(top).dbbox()
            empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
            summary = (f"top {top} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
                       f"empty: {' '.join(empty) if empty else 'none'}")
if checked != gds_file:
    os.remove(checked)

for problem in problems:
    print(f"handoff: problem: {problem}")
print(f"handoff: view {os.path.basename(checked):<26} {size:11d} bytes  {summary}")
if problems:
    print(f"handoff: FAIL gds, {len(problems)} problem(s): {problems[0]}")
    sys.exit(1)
print("handoff: PASS gds")
