import json
import sys

# The drops of the two levels add, since the tile's rails hang on the top's grid.
LIMIT_PCT = 3.0

tile_report, top_report = sys.argv[1:3]
drops = {}
for level, path in (("spin_tile", tile_report), ("ising_core", top_report)):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL {level}: no sign-off figures in {path} ({error})")
    if "ir_drop_pct" not in figures:
        sys.exit(f"FAIL {level}: {path} has no ir_drop_pct, so the ir check did not run")
    drops[level] = float(figures["ir_drop_pct"])

total = sum(drops.values())
verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
print(f"{verdict} static IR drop {drops['spin_tile']:.2f}% tile + {drops['ising_core']:.2f}% top = {total:.2f}%, limit {LIMIT_PCT}%")
sys.exit(0 if verdict == "PASS" else 1)
