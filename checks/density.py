"""Metal density of the final GDS by the kit's density rules."""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

# The block owns Metal1 to TopMetal1. Activ and GatPoly fill, TopMetal2 and
# LBE are the chip's, so their rules are reported and not judged. A rule
# name that is neither fails the check, as does a missing density line.
OWN_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
OWN_RULE = re.compile(r"^(M[1-5](\.[jk]|Fil\.[hk])|TM1\.[cd]|Slt\.i_(M[1-5]|TM1)|DEN\.BND\.[0-9]+)$")
CHIP_RULE = re.compile(r"^(AFil\.g[0-9]*|GFil\.g|TM2\.[cd]|Slt\.i_TM2|LBE\.i)$")
DENSITY_LINE = re.compile(r"(\w+)\s+Density % =\s*([0-9.]+)%\s*\[([^\]]*)\]")
BOUND = re.compile(r"(Min|Max) = ([0-9.]+)%")
TIME_LIMIT = 3600


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []

    def line(self, text):
        print(text)
        self.lines.append(text)

    def close(self, verdict):
        self.line(verdict)
        self.path.write_text("\n".join(self.lines) + "\n")
        return 0 if verdict == "CHECK density PASS" else 1


def violations(lyrdb):
    """Rule name and marker texts of every marker in the deck's report."""
    found = {}
    for item in ElementTree.parse(lyrdb).getroot().iter("item"):
        rule = item.findtext("category", "").strip("'")
        texts = [value.text[len("text: '"):-1] for value in item.iter("value")
                 if (value.text or "").startswith("text: '")]
        found.setdefault(rule, []).append(texts)
    return found


def main():
    if len(sys.argv) != 4:
        print("CHECK density FAIL: run as density.py GDS RUN_DIR THREADS")
        return 1
    gds, run_dir, threads = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    report = Report(run_dir.parent / "density.rpt")
    run_dir.mkdir(parents=True, exist_ok=True)
    report.path.unlink(missing_ok=True)
    if not gds.is_file():
        return report.close(f"CHECK density FAIL: no GDS {gds}")
    deck = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py"
    if not deck.is_file():
        return report.close(f"CHECK density FAIL: no density deck {deck}")

    # DECK RUN
    deck_dir = run_dir / "run"
    lyrdb = deck_dir / f"{gds.stem}_rxe_density.lyrdb"
    lyrdb.unlink(missing_ok=True)
    log = run_dir / "density.log"
    with open(log, "w") as output:
        try:
            status = subprocess.run([sys.executable, str(deck), f"--path={gds}", "--topcell=rxe", "--density_only",
                                     f"--density_thr={threads}", f"--run_dir={deck_dir}"],
                                    stdout=output, stderr=subprocess.STDOUT, timeout=TIME_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return report.close(f"CHECK density FAIL: the kit's density deck ran past {TIME_LIMIT} s, see {log}")
    text = log.read_text(errors="replace")
    if "Completed running Density checks" not in text or not lyrdb.is_file():
        return report.close(f"CHECK density FAIL: the kit's density deck did not finish, see {log}")

    # GLOBAL DENSITY
    faults = []
    density = {}
    for layer, value, bounds in DENSITY_LINE.findall(text):
        report.line(f"{layer:<10} {value:>6} %  {bounds.strip()}")
        density[layer] = (float(value), dict((kind, float(limit)) for kind, limit in BOUND.findall(bounds)))
    for layer in OWN_LAYERS:
        if layer not in density:
            faults.append(f"no density line for {layer}")
        elif not density[layer][1]:
            faults.append(f"no limits on the density line for {layer}")

    # RULES BROKEN
    # The deck's report database is read, and its rule list in the log must
    # agree with it.
    try:
        markers = violations(lyrdb)
    except ElementTree.ParseError as error:
        return report.close(f"CHECK density FAIL: unreadable report {lyrdb}: {error}")
    listed = re.search(r"Violated rules are : \{([^}]*)\}", text)
    logged = set(re.findall(r"'([^']+)'", listed.group(1))) if listed else set()
    if ("Violations were detected" in text) != bool(markers) or logged != set(markers):
        faults.append(f"the deck's log lists {sorted(logged)} and its report {sorted(markers)}, see {log}")
    if status != (1 if markers else 0):
        faults.append(f"the deck ended with status {status}")
    own = sorted(rule for rule in markers if OWN_RULE.match(rule))
    chip = sorted(rule for rule in markers if CHIP_RULE.match(rule))
    unknown = sorted(set(markers) - set(own) - set(chip))
    for rule in own:
        for texts in markers[rule]:
            where = [entry.split(":", 1)[1].strip() for entry in texts
                     if entry.startswith(("window_bbox_um", "ratio_percent"))]
            report.line(f"{rule:<10} {'  '.join(where)}")
    report.line(f"rules of the chip's layers broken, not judged: {', '.join(chip) or 'none'}")

    # A global figure outside its limits must show up as a broken rule.
    for layer in OWN_LAYERS:
        if layer in density:
            value, limits = density[layer]
            prefix = "TM1." if layer == "TopMetal1" else f"M{layer[-1]}."
            outside = value < limits.get("Min", 0.0) or value > limits.get("Max", 100.0)
            if outside and not any(rule.startswith(prefix) for rule in own):
                faults.append(f"{layer} at {value} % is outside its limits and no rule of it is broken")

    if unknown:
        faults.append(f"rules not known to this check: {', '.join(unknown)}")
    if own:
        faults.append(", ".join(own))
    if faults:
        return report.close(f"CHECK density FAIL: {'; '.join(faults)}")
    return report.close("CHECK density PASS")


if __name__ == "__main__":
    sys.exit(main())
