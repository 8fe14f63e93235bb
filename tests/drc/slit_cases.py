# Slit cases for the extra-rules check
import os
import subprocess
import sys

import klayout.db as db

folder = os.path.abspath(os.environ.get("CASES_DIR", "build/extra_rules/cases"))
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "extra_rules.sh")
os.makedirs(folder, exist_ok=True)

# A VSS tap stub beside its 28-um spine, in one piece and as a band with bridges
spine = [(12, -100, 40, 220)]
bridges = [(10, 2 + 20 * k, 12, 18 + 20 * k) for k in range(6)]
cases = {
    "stub_in_one_piece": (False, spine + [(0, 0, 12, 120)]),
    "stub_band_and_bridges": (True, spine + [(0, 0, 10, 120)] + bridges),
    "plate_31um": (False, [(0, 0, 31, 31)]),
    "line_29um": (True, [(0, 0, 29, 300)]),
}

failures = 0
for name, (must_pass, boxes) in cases.items():
    # Draw the case on TopMetal1
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(name)
    region = db.Region()
    for box in boxes:
        region.insert(db.Box(db.DBox(*box).to_itype(layout.dbu)))
    cell.shapes(layout.layer(126, 0)).insert(region.merged())
    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)

    # Run the check on the case and compare its verdict
    environment = dict(os.environ, EXTRA_GDS=path, EXTRA_CELL=name,
                       EXTRA_BUILD=os.path.join(folder, name), EXTRA_THREADS="1")
    result = subprocess.run(["bash", check], env=environment, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    verdict = lines[-1] if lines else ""
    passed = result.returncode == 0 and verdict == "extra_rules: PASS"
    failed = result.returncode == 1 and verdict == "extra_rules: FAIL"
    if not (passed or failed):
        print(result.stdout + result.stderr)
        print(f"FAIL: {name}: the check gave no verdict (exit {result.returncode})")
        failures += 1
    elif passed != must_pass:
        print(result.stdout)
        print(f"FAIL: {name}: check {'passed' if passed else 'failed'}, expected {'pass' if must_pass else 'fail'}")
        failures += 1
    else:
        marker = next((line for line in lines if "markers, the first" in line), "")
        print(f"ok: {name}: {'passes' if passed else 'fails'} as expected {marker}")

if failures:
    print(f"slit_cases: {failures} of {len(cases)} cases wrong")
    sys.exit(1)
print(f"slit_cases: all {len(cases)} cases as expected")
