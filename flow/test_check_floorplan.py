#!/usr/bin/env python3
import pathlib
import re
import subprocess
import sys
import tempfile

CHECKER = pathlib.Path(__file__).with_name("check_floorplan.py")


def run(def_path, settings):
    result = subprocess.run([sys.executable, str(CHECKER), "--placed", str(def_path), settings], text=True, capture_output=True)
    return result.returncode, result.stdout


def component_line(text, pattern):
    match = re.search(rf"^( +- {pattern} .*\+ PLACED \( )(\d+) (\d+)( \) \S+ ;)$", text, re.M)
    if not match:
        sys.exit(f"test_check_floorplan: no component matches {pattern}")
    return match


def main():
    good_def, settings = sys.argv[1], sys.argv[2]
    text = pathlib.Path(good_def).read_text()
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    width, height = int(die.group(1)), int(die.group(2))

    # BAD INPUTS
    cases = {}
    cell = component_line(text, r"_\d+_ sg13g2_inv_1")
    inside = f"{cell.group(1)}{width - 100000} {height - 100000}{cell.group(4)}"
    cases["cell in keep-out"] = (text.replace(cell.group(0), inside, 1), "lies in the keep-out")
    memory = re.search(r"^( +- \S*u_dmem2\S* RM_\S+ \+ FIXED \( \d+ \d+ \) )N( ;)$", text, re.M)
    cases["memory flipped"] = (text.replace(memory.group(0), f"{memory.group(1)}FS{memory.group(2)}", 1),
                               "its slot wants R0")
    pin = re.search(r"^( +- clk \+ NET clk .*\n(?: +\+ (?:PORT|LAYER).*\n)*? +\+ PLACED \( )(\d+) (\d+)( \) \S+ ;)$",
                    text, re.M)
    cases["pin off its edge"] = (text.replace(pin.group(0), f"{pin.group(1)}{width // 2} {height - 360}{pin.group(4)}", 1),
                                 "edge, not west")
    axi = re.search(r"^( +- s_axi_awvalid \+ NET s_axi_awvalid .*\n(?: +\+ (?:PORT|LAYER).*\n)*? +\+ PLACED \( )(\d+) (\d+)"
                    r"( \) \S+ ;)$", text, re.M)
    cases["AXI pin outside its gap"] = (text.replace(axi.group(0), f"{axi.group(1)}{width // 8} {axi.group(3)}{axi.group(4)}", 1),
                                        "outside the AXI gap")
    nets = text.index("\nNETS ")
    cut = text[:nets] + text[nets:].replace("( PIN scan_out[3] )", "( PIN scan_out_cut )", 1)
    cases["chain cut"] = (cut, "chain 3")

    failures = 0
    code, output = run(good_def, settings)
    print(f"placed DEF as built: exit {code}")
    if code != 0:
        print(output)
        failures += 1
    with tempfile.TemporaryDirectory() as folder:
        for name, (bad_text, expected) in cases.items():
            path = pathlib.Path(folder) / "bad.def"
            path.write_text(bad_text)
            code, output = run(path, settings)
            found = [line for line in output.splitlines() if line.startswith("FAIL") and expected in line]
            print(f"{name}: exit {code}, {found[0] if found else 'no matching failure'}")
            if code == 0 or not found:
                failures += 1
    print("PASSED" if not failures else f"FAILED: {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
