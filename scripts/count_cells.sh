#!/usr/bin/env bash
# ============================================================================
# count_cells.sh
# Logic cells per level and per unit, from Yosys
# ============================================================================
# Usage: scripts/count_cells.sh [DESC_FIFO_DEPTH]
# Prints one line per unit: instance path, module, cells (buffers and ties
# excluded). Kit cells and SRAMs are read as black boxes.
set -euo pipefail
cd "$(dirname "$0")/.."

depth=${1:-2}
out=build/count/depth$depth
mkdir -p "$out"

lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/guthrie_pdu.json'))['files']))")

cat > "$out/count.ys" <<YS
read_liberty -lib $lib
read_liberty -lib $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $files
chparam -set DESC_FIFO_DEPTH $depth pdu_lane
hierarchy -top guthrie_pdu
synth -top guthrie_pdu
dfflibmap -liberty $lib
abc -liberty $lib
opt_clean
stat -liberty $lib
YS

TMPDIR=/tmp yosys -q -l "$out/yosys.log" "$out/count.ys" > /dev/null

# Cells of each module, less buffers and ties, summed over the hierarchy
python3 - "$out/yosys.log" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
own = {}
subs = {}
for block in re.split(r"\n=== ", text)[1:]:
    name = block.split(" ===")[0].strip()
    if name == "design hierarchy":
        continue
    cells = 0
    children = {}
    for count, cell in re.findall(r"^\s+(\d+)\s+\S+\s+(\S+)$", block, re.M):
        if cell.startswith("sg13g2_"):
            if not re.match(r"sg13g2_(buf|tie)", cell):
                cells += int(count)
        elif cell.startswith("$paramod") or not (cell.startswith("RM_IHPSG13") or cell.startswith("$") or cell in ("cells", "wires", "ports", "submodules")):
            children[cell] = children.get(cell, 0) + int(count)
    own[name] = cells
    subs[name] = children
if not own:
    sys.exit("no module statistics in the Yosys log")
def total(name):
    return own.get(name, 0) + sum(n * total(c) for c, n in subs.get(name, {}).items())
lane = next(name for name in subs["guthrie_pdu"] if "pdu_lane" in name)
top = total("guthrie_pdu")
print(f"{'unit':34s} {'cells':>8s}")
for name in sorted(subs["guthrie_pdu"]):
    unit = "pdu_lane, four" if name == lane else name
    print(f"{unit[:34]:34s} {total(name) * subs['guthrie_pdu'][name]:8d}")
print(f"{'top-level glue':34s} {own['guthrie_pdu']:8d}")
print(f"{'pdu_lane, each':34s} {total(lane):8d}")
print(f"{'guthrie_pdu without lanes':34s} {top - 4 * total(lane):8d}")
print(f"{'all levels':34s} {top:8d}")
PY
