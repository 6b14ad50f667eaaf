"""Metal density of the final GDS by the kit's density rules."""
import os
import re
import subprocess
import sys
from pathlib import Path

# The block owns Metal1 to TopMetal1. Activ and GatPoly fill and TopMetal2 are
# the chip's, so their rules are reported and not judged.
OWN_RULE = re.compile(r"^(M[1-5](\.[jk]|Fil\.[hk])|TM1\.[cd])$")


def verdict(line, report):
    print(line)
    report.write(line + "\n")


def main():
    gds, run_dir, threads = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
    deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    run_dir.mkdir(parents=True, exist_ok=True)
    log = run_dir / "density.log"
    with open(log, "w") as output:
        subprocess.run([sys.executable, str(deck), f"--path={gds}", "--topcell=rxe", "--density_only",
                        f"--density_thr={threads}", f"--run_dir={run_dir / 'run'}"],
                       stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    text = log.read_text()

    with open(run_dir.parent / "density.rpt", "w") as report:
        if "Completed running Density checks" not in text:
            verdict(f"CHECK density FAIL: the kit's density deck did not finish, see {log}", report)
            return 1
        for layer, value, bounds in re.findall(r"(\w+)\s+Density % =\s*([0-9.]+%)\s*\[([^\]]*)\]", text):
            verdict(f"{layer:<10} {value:>7}  {bounds}", report)
        found = re.search(r"Violated rules are : \{([^}]*)\}", text)
        violated = sorted(re.findall(r"'([^']+)'", found.group(1))) if found else []
        if not found and "Violations were detected" in text:
            verdict(f"CHECK density FAIL: violations reported but not listed, see {log}", report)
            return 1
        own = [rule for rule in violated if OWN_RULE.match(rule)]
        others = [rule for rule in violated if not OWN_RULE.match(rule)]
        verdict(f"rules of the chip's layers broken, not judged: {', '.join(others) or 'none'}", report)
        if own:
            verdict(f"CHECK density FAIL: {', '.join(own)}", report)
            return 1
        verdict("CHECK density PASS", report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
