#!/usr/bin/env python3
"""Cases for tests/flat/spef_ports.py: what it writes, and that it fails.

Runs the script on small SPEF texts: a net whose port node has coupling
capacitors on either side of the entry, which must come out grounded at the
port with the rest unchanged, and three bad inputs, each of which must stop
the script with an error.
"""

import os
import subprocess
import sys
import tempfile

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "spef_ports.py")

header = """*SPEF "ieee 1481-1999"
*DESIGN "case"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM

*NAME_MAP
*1 out
*2 inner
*3 u1

"""

good = header + """*D_NET *1 0.006
*CONN
*P out O
*I *3:X O *D buf
*CAP
1 out 0.001
2 *1:2 0.001
3 out *2:4 0.002
4 other out 0.001
5 *1:2 *2:4 0.001
*RES
1 *3:X *1:2 10
2 *1:2 out 10
*END

*D_NET *2 0.003
*CONN
*I *3:A I
*CAP
1 *2:4 0.001
2 *2:4 out 0.002
*RES
1 *2:4 *3:A 10
*END
"""

expected = good.replace("3 out *2:4 0.002", "3 out 0.002").replace("4 other out 0.001", "4 out 0.001")

bad = {
    "a capacitor line with five fields": good.replace("2 *1:2 0.001", "2 *1:2 *2:4 0.001 9"),
    "capacitors that miss the net's total": good.replace("*D_NET *1 0.006", "*D_NET *1 0.009"),
    "a file that ends inside a net": good[: good.rindex("*END")],
}


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        source = os.path.join(folder, "in.spef")
        target = os.path.join(folder, "out.spef")
        with open(source, "w") as stream:
            stream.write(text)
        result = subprocess.run([sys.executable, script, source, target], capture_output=True, text=True)
        written = open(target).read() if os.path.exists(target) else ""
        return result.returncode, result.stdout + result.stderr, written


failures = 0
status, output, written = run(good)
if status != 0 or written != expected or "2 coupling capacitors grounded" not in output:
    failures += 1
    print(f"spef_ports_cases: the good case came out wrong (status {status}): {output.strip()}")
    print(written)
else:
    print("spef_ports_cases: good case: the two port couplings grounded at the port, the rest unchanged")
for name, text in bad.items():
    status, output, _ = run(text)
    if status == 0:
        failures += 1
        print(f"spef_ports_cases: {name}: passed, expected a failure")
    else:
        print(f"spef_ports_cases: {name}: fails as expected ({output.strip()})")
if failures:
    sys.exit(f"spef_ports_cases: {failures} of {len(bad) + 1} cases wrong")
print(f"spef_ports_cases: all {len(bad) + 1} cases as expected")
