# ==============================================================================
# check_tm2_spacing.py  TopMetal2 wide-line spacing (TM2.bR) on the GDS
# ==============================================================================

import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail_run(text):
    print(f"tm2_spacing_pairs unreadable: {text}")
    sys.exit(1)


if len(sys.argv) != 2 or not os.path.isfile(sys.argv[1]):
    fail_run(f"no GDS at {sys.argv[1:]}")

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail_run(f"{sys.argv[1]} cannot be read ({error})")
tops = layout.top_cells()
if len(tops) != 1:
    fail_run(f"{len(tops)} top cells in {sys.argv[1]}")
top = tops[0]
layer = layout.find_layer(*TOPMETAL2)
if layer is None:
    fail_run(f"no TopMetal2 ({TOPMETAL2[0]}/{TOPMETAL2[1]}) in {sys.argv[1]}")

# ==============================================================================
# Wide lines and their neighbours
# ==============================================================================

# Shrinking by half the width and growing back keeps only what is wider than
# 5 um. Every TopMetal2 shape is then measured against those wide parts, so a
# narrow strap beside a wide ring counts too. Shielding is off because a wide
# line would otherwise shield its own outline, and two wide lines are then
# found twice, once from each side.
to_dbu = 1.0 / layout.dbu
metal = db.Region(top.begin_shapes_rec(layer)).merged()
half = round(WIDE_UM / 2 * to_dbu)
wide = metal.sized(-half).sized(half) & metal
pairs = metal.separation_check(
    wide,
    round(SPACE_UM * to_dbu),
    False,
    db.Metrics.Projection,
    None,
    round(RUN_UM * to_dbu) + 1,
    None,
    False,
)

# ==============================================================================
# Pairs
# ==============================================================================

print(f"{metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM:g} um")
count = 0
closest = None
seen = set()
for pair in pairs.each():
    if str(pair.bbox()) in seen:
        continue
    seen.add(str(pair.bbox()))
    first = pair.first
    second = pair.second
    gap = pair.distance() * layout.dbu
    run = min(first.length(), second.length()) * layout.dbu
    centre = pair.bbox().center()
    print(f"pair at ({centre.x * layout.dbu:.2f}, {centre.y * layout.dbu:.2f}) um  "
          f"space {gap:.3f} um over {run:.1f} um  FAIL")
    count += 1
    if closest is None or gap < closest[0]:
        closest = (gap, centre.x * layout.dbu, centre.y * layout.dbu)

if count:
    print(f"tm2_spacing_pairs {count} under {SPACE_UM:g} um, closest {closest[0]:.3f} um "
          f"at ({closest[1]:.1f}, {closest[2]:.1f})")
    sys.exit(1)
print(f"tm2_spacing_pairs 0 under {SPACE_UM:g} um beside lines wider than {WIDE_UM:g} um")
