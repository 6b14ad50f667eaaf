import json
import os
import re
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
CELLS = KIT / "libs.ref" / "sg13g2_stdcell"
SRAMS = KIT / "libs.ref" / "sg13g2_sram"

MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
]

# Liberty corners by role: stdcell name, SRAM name
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
    "typical": ("typ_1p20V_25C", "typ_1p20V_25C"),
}

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["TopMetal1", "TopMetal2"]


def fail(message):
    sys.exit(f"tech: {message}")


def read(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path.read_text()


def need(path):
    if not path.is_file():
        fail(f"missing kit file {path}")


def lef_layers(text):
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        if re.search(r"TYPE\s+ROUTING", body):
            layers[name] = {
                "direction": re.search(r"DIRECTION\s+(\w+)", body).group(1),
                "pitch": float(re.search(r"PITCH\s+([\d.]+)", body).group(1)),
                "offset": float(re.search(r"OFFSET\s+([\d.]+)", body).group(1)),
            }
    return layers


def on_grid(value, grid):
    return abs(round(value / grid) * grid - value) < 1e-6


def liberty_cells(text):
    return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)

    tech_lef = CELLS / "lef" / "sg13g2_tech.lef"
    cell_lef = CELLS / "lef" / "sg13g2_stdcell.lef"
    tech = read(tech_lef)
    cell_text = read(cell_lef)

    # KIT FACTS THE FLOW RELIES ON
    grid = float(re.search(r"MANUFACTURINGGRID\s+([\d.]+)", tech).group(1))
    site = re.search(r"SITE\s+CoreSite.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", cell_text, re.S)
    site_width, row_height = float(site.group(1)), float(site.group(2))
    layers = lef_layers(tech)
    for name in SIGNAL_LAYERS + SUPPLY_LAYERS:
        if name not in layers:
            fail(f"routing layer {name} not in {tech_lef}")

    # The kit's own pitches give one direction per layer. Every thin layer gets
    # both pitches, so tracks of either direction fall on the cells' pin grid.
    x_pitch = layers["Metal2"]["pitch"]
    y_pitch = layers["Metal1"]["pitch"]
    if not on_grid(site_width, x_pitch) or not on_grid(row_height, y_pitch):
        fail(f"site {site_width} x {row_height} is off the track grid {x_pitch} x {y_pitch}")

    # TRACKS
    lines = []
    for name in SIGNAL_LAYERS:
        lines.append(f"make_tracks {name} -x_offset 0 -x_pitch {x_pitch} -y_offset 0 -y_pitch {y_pitch}")
    for name in SUPPLY_LAYERS:
        pitch, offset = layers[name]["pitch"], layers[name]["offset"]
        lines.append(f"make_tracks {name} -x_offset {offset} -x_pitch {pitch} -y_offset {offset} -y_pitch {pitch}")
    (out / "tracks.tcl").write_text("\n".join(lines) + "\n")

    # LIBERTY AND MACRO VIEWS
    files = {"tech_lef": tech_lef, "cell_lef": cell_lef}
    for macro in MACROS:
        lef = SRAMS / "lef" / f"{macro}.lef"
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read(lef))
        if not all(on_grid(float(value), grid) for value in size.groups()):
            fail(f"{macro} size {size.groups()} is off the manufacturing grid")
        files[f"lef_{macro}"] = lef
    for role, (cell_corner, sram_corner) in CORNERS.items():
        files[f"lib_{role}"] = CELLS / "lib" / f"sg13g2_stdcell_{cell_corner}.lib"
        for macro in MACROS:
            files[f"lib_{role}_{macro}"] = SRAMS / "lib" / f"{macro}_{sram_corner}.lib"
    files["rcx_rules"] = KIT / "libs.tech" / "librelane" / "openrcx" / "IHP_rcx_patterns.rules"
    for path in files.values():
        read(path)

    kit = [f"set manufacturing_grid {grid}", f"set site_width {site_width}", f"set row_height {row_height}"]
    kit.append(f"set tech_lef {files['tech_lef']}")
    kit.append(f"set cell_lef {files['cell_lef']}")
    kit.append("set macro_lefs [list " + " ".join(str(files[f"lef_{m}"]) for m in MACROS) + "]")
    kit.append("set macro_masters [list " + " ".join(MACROS) + "]")
    for role in CORNERS:
        libs = [files[f"lib_{role}"]] + [files[f"lib_{role}_{m}"] for m in MACROS]
        kit.append(f"set libs({role}) [list " + " ".join(str(path) for path in libs) + "]")
    kit.append(f"set rcx_rules {files['rcx_rules']}")
    (out / "kit.tcl").write_text("\n".join(kit) + "\n")

    # LAYOUT FILES FOR THE GDS MERGE AND FILL
    klayout = KIT / "libs.tech" / "klayout" / "tech"
    layout = {
        "grid": grid,
        "tech_lef": str(tech_lef),
        "cell_lef": str(cell_lef),
        "macro_lefs": [str(files[f"lef_{m}"]) for m in MACROS],
        "cell_gds": str(CELLS / "gds" / "sg13g2_stdcell.gds"),
        "macro_gds": [str(SRAMS / "gds" / f"{m}.gds") for m in MACROS],
        "layer_map": str(klayout / "sg13g2.map"),
        "fill_metal": str(klayout / "macros" / "sg13g2_filler_Metal.lym"),
        "fill_top_metal": str(klayout / "macros" / "sg13g2_filler_TopMetal.lym"),
    }
    for key in ("cell_gds", "layer_map", "fill_metal", "fill_top_metal"):
        need(Path(layout[key]))
    for path in layout["macro_gds"]:
        need(Path(path))
    (out / "layout.json").write_text(json.dumps(layout, indent=2) + "\n")

    # CELLS KEPT OUT OF SYNTHESIS AND REPAIR
    slow_cells = liberty_cells(read(files["lib_slow"]))
    kit_bars = read(KIT / "libs.tech" / "librelane" / "sg13g2_stdcell" / "pnr_exclude.cells").split()
    kit_bars += read(KIT / "libs.tech" / "librelane" / "sg13g2_stdcell" / "synth_exclude.cells").split()
    common = [
        r"sg13g2_dlygate.*",
        r"sg13g2_(fill|decap)_.*",
        r"sg13g2_antennanp",
        r"sg13g2_(ebufn|einvn)_.*",
    ]
    synthesis_only = [
        r"sg13g2_sdf.*",         # scan flops come from the scan swap
        r"sg13g2_(dlh|dll).*",   # latches
        r"sg13g2_(lgcp|slgcp)_.*",
    ]

    def matching(patterns):
        return {cell for cell in slow_cells if any(re.fullmatch(p, cell) for p in patterns)}

    synthesis = sorted(set(kit_bars) | matching(common + synthesis_only))
    (out / "dont_use_synthesis.txt").write_text("\n".join(synthesis) + "\n")

    families = {}
    for cell in slow_cells:
        match = re.fullmatch(r"(sg13g2_\w+?)_(\d+)", cell)
        if match:
            families.setdefault(match.group(1), []).append(int(match.group(2)))
    weakest = {f"{family}_1" for family, drives in families.items() if 1 in drives and max(drives) > 1}
    repair = sorted(set(kit_bars) | matching(common) | weakest)
    (out / "dont_use_repair.txt").write_text("\n".join(repair) + "\n")

    print(f"tech: {len(synthesis)} cells barred from synthesis, {len(repair)} from repair, tracks {x_pitch} x {y_pitch}")


if __name__ == "__main__":
    main()
