#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
PLATFORM = FLOW_HOME / "platforms" / "ihp-sg13g2"

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

MACROS = [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
]

# CELL LISTS
# Each entry must name a cell of the kit's Liberty, or the run stops.
DONT_USE = {
    "sg13g2_buf_16": "largest buffer; the fan-out limit of 8 never needs it",
    "sg13g2_inv_16": "largest inverter; the fan-out limit of 8 never needs it",
    "sg13g2_nor4_1": "weakest gate, four stacked p-channel devices",
    "sg13g2_dfrbp_2": "barred by the flow platform",
    "sg13g2_dlhq_1": "latch, cannot be scanned",
    "sg13g2_dlhr_1": "latch, cannot be scanned",
    "sg13g2_dlhrq_1": "latch, cannot be scanned",
    "sg13g2_dllr_1": "latch, cannot be scanned",
    "sg13g2_dllrq_1": "latch, cannot be scanned",
    "sg13g2_lgcp_1": "clock gate without a test enable",
    "sg13g2_slgcp_1": "clock gates are instantiated in the RTL only",
    "sg13g2_sighold": "bus keeper",
    "sg13g2_ebufn_2": "three-state driver",
    "sg13g2_ebufn_4": "three-state driver",
    "sg13g2_ebufn_8": "three-state driver",
    "sg13g2_einvn_2": "three-state driver",
    "sg13g2_einvn_4": "three-state driver",
    "sg13g2_einvn_8": "three-state driver",
    "sg13g2_antennanp": "placed explicitly beside block pins",
    "sg13g2_decap_4": "decoupling cells break rule M1.b",
    "sg13g2_decap_8": "decoupling cells break rule M1.b",
}

# Scan flops come in after the floorplan, and delay cells only through hold repair.
SYNTH_DONT_USE = {
    "sg13g2_sdfrbp_1": "scan flop, swapped in after the floorplan",
    "sg13g2_sdfrbp_2": "scan flop, swapped in after the floorplan",
    "sg13g2_sdfrbpq_1": "scan flop, swapped in after the floorplan",
    "sg13g2_sdfrbpq_2": "scan flop, swapped in after the floorplan",
    "sg13g2_dlygate4sd1_1": "hold repair only",
    "sg13g2_dlygate4sd2_1": "hold repair only",
    "sg13g2_dlygate4sd3_1": "hold repair only",
}

SCAN_EQUIVALENT = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

CLOCK_BUFFERS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8"]
CLOCK_INVERTERS = ["sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8"]
CLOCK_ROOT_BUFFER = "sg13g2_buf_8"
HOLD_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
              "sg13g2_buf_1", "sg13g2_buf_2"]
FILL_CELLS = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
TIE_LOW = ("sg13g2_tielo", "L_LO")
ANTENNA_CELL = ("sg13g2_antennanp", "A")
# Scan lockup latch between clock domains: cell, data, active-low enable, reset, output. It
# stays on the don't-use list, so only the scan stitcher places it.
LOCKUP_LATCH = ("sg13g2_dllrq_1", "D", "GATE_N", "RESET_B", "Q")
PORT_DRIVER = "sg13g2_buf_4"

# Spare cells of one island for metal-only fixes: kind, cell and count. The flops are the scan
# twin of the design's own flop, so that they take their place on the scan chains.
SPARE_MIX = [
    ("flop", SCAN_EQUIVALENT["sg13g2_dfrbpq_1"], 2),
    ("nand", "sg13g2_nand2_1", 2),
    ("nor", "sg13g2_nor2_1", 2),
    ("aoi", "sg13g2_a21oi_1", 1),
    ("oai", "sg13g2_o21ai_1", 1),
    ("mux", "sg13g2_mux2_1", 1),
    ("inv", "sg13g2_inv_1", 2),
    ("buf", "sg13g2_buf_1", 2),
]
SITE = "CoreSite"

# LAYERS
# Metal1 carries the cell pins and the rails. The partition routes signals up to TopMetal1;
# the top adds TopMetal2 for its supply straps only.
SIGNAL_LAYERS = ("Metal2", "TopMetal1")
CLOCK_LAYERS = ("Metal3", "TopMetal1")
PIN_LAYERS = {"horizontal": "Metal3", "vertical": "Metal4"}
TOP_SUPPLY_LAYER = "TopMetal2"

# WIRE VALUES
# Resistance (kohm/um) and typical capacitance (pF/um) of the routed layers, fitted to sign-off's
# slow extraction of the routed partition (run r04, 9,397 nets over 50 um) and divided by that
# corner's capacitance scale. Vias keep the LEF's resistance, which the extraction matches.
FITTED_LAYERS = {
    "Metal2": (4.3475e-04, 1.2417e-04),
    "Metal3": (4.4156e-04, 1.5093e-04),
    "Metal4": (4.3769e-04, 1.4985e-04),
    "Metal5": (4.4065e-04, 1.1071e-04),
    "TopMetal1": (1.1444e-05, 1.3365e-04),
}
# Sign-off extracts the slow corner with 1.12 and the fast one with 0.88 times the typical
# capacitance. The flow's corners of those names take the same scale, placement wires included.
CORNER_CAPACITANCE = {"slow": 1.12, "fast": 0.88}

# The platform's tracks miss the cell grid; 0.48 um across and 0.42 um up matches the site
# (0.48 um wide, 3.78 um = 9 x 0.42 um tall) on Metal1 to Metal5.
TRACKS = {
    "Metal1": (0.0, 0.48, 0.0, 0.42),
    "Metal2": (0.0, 0.48, 0.0, 0.42),
    "Metal3": (0.0, 0.48, 0.0, 0.42),
    "Metal4": (0.0, 0.48, 0.0, 0.42),
    "Metal5": (0.0, 0.48, 0.0, 0.42),
    "TopMetal1": (1.46, 2.28, 1.46, 2.28),
    "TopMetal2": (2.0, 4.0, 2.0, 4.0),
}


def fail(message):
    sys.exit(f"platform: {message}")


def must_exist(path):
    if not path.is_file():
        fail(f"missing kit file {path}")
    return path


def liberty_cells(path):
    text = path.read_text(errors="replace")
    return set(re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", text, re.M))


def default_fanout(path):
    found = re.search(r"^\s*default_max_fanout\s*:\s*([\d.]+)", path.read_text(errors="replace"), re.M)
    if not found:
        fail(f"no default_max_fanout in {path}")
    return int(float(found.group(1)))


def lef_layers(path):
    """Routing layers of a technology LEF, in order, with their width, pitch and RC."""
    layers = []
    current = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and current is None:
            current = {"name": words[1]}
        elif current is not None and words[0] == "END" and words[1:2] == [current["name"]]:
            if current.get("type") == "ROUTING":
                layers.append(current)
            current = None
        elif current is not None:
            key = words[0]
            if key == "TYPE":
                current["type"] = words[1]
            elif key == "DIRECTION":
                current["direction"] = words[1]
            elif key == "PITCH" and "pitch" not in current:
                current["pitch"] = float(words[1])
            elif key == "WIDTH" and len(words) == 2 and "width" not in current:
                current["width"] = float(words[1])
            elif key == "RESISTANCE" and words[1:2] == ["RPERSQ"]:
                current["rpersq"] = float(words[2])
            elif key == "CAPACITANCE" and words[1:2] == ["CPERSQDIST"]:
                current["cpersq"] = float(words[2])
            elif key == "EDGECAPACITANCE":
                current["edgecap"] = float(words[1])
    return layers


def platform_rc(path):
    """The platform's correlated values: layer -> (resistance, capacitance), and wire kind -> values."""
    layers, wires = {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) < 3 or words[0] not in ("set_layer_rc", "set_wire_rc"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_wire_rc":
            kind = words[1].lstrip("-")
            rest = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(rest["-resistance"]), float(rest["-capacitance"]))
    return layers, wires


def tcl_list(items):
    return "{" + " ".join(items) + "}"


def write(path, text):
    path.write_text(text)


def write_table(path, header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header) - 1)]
    lines = []
    for number, row in enumerate([header] + rows):
        cells = [str(cell).ljust(width) for cell, width in zip(row, widths)] + [str(row[-1])]
        lines.append(("# " if number == 0 else "  ") + "  ".join(cells).rstrip())
    write(path, "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Technology set-up from the installed IHP SG13G2 kit")
    parser.add_argument("--out", default="build/platform")
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # KIT FILES
    tech_lef = must_exist(PLATFORM / "lef" / "sg13g2_tech.lef")
    cell_lef = must_exist(PLATFORM / "lef" / "sg13g2_stdcell.lef")
    cell_gds = must_exist(PLATFORM / "gds" / "sg13g2_stdcell.gds")
    rc_source = must_exist(PLATFORM / "setRC.tcl")
    rcx_rules = must_exist(PLATFORM / "rcx_patterns.rules")
    layer_map = must_exist(PLATFORM / "sg13g2.map")
    cell_libs = {c: must_exist(PLATFORM / "lib" / f"sg13g2_stdcell_{s}.lib") for c, (s, _) in CORNERS.items()}

    macro_views = {}
    for macro in MACROS:
        home = PLATFORM if (PLATFORM / "lef" / f"{macro}.lef").is_file() else KIT / "sg13g2_sram"
        macro_views[macro] = {
            "lef": must_exist(home / "lef" / f"{macro}.lef"),
            "gds": must_exist(home / "gds" / f"{macro}.gds"),
            "lib": {c: must_exist(home / "lib" / f"{macro}_{m}.lib") for c, (_, m) in CORNERS.items()},
            "verilog": must_exist(KIT / "sg13g2_sram" / "verilog" / f"{macro}.v"),
        }

    # CHECK THE LISTS AGAINST THE LIBRARY
    known = liberty_cells(cell_libs["slow"])
    named = (list(DONT_USE) + list(SYNTH_DONT_USE) + list(SCAN_EQUIVALENT) + list(SCAN_EQUIVALENT.values())
             + CLOCK_BUFFERS + CLOCK_INVERTERS + HOLD_CELLS + FILL_CELLS
             + [TIE_HIGH[0], TIE_LOW[0], ANTENNA_CELL[0], LOCKUP_LATCH[0], PORT_DRIVER]
             + [cell for _, cell, _ in SPARE_MIX])
    unknown = sorted(set(named) - known)
    if unknown:
        fail("cells not in the kit's Liberty: " + " ".join(unknown))
    for cell in CLOCK_BUFFERS + CLOCK_INVERTERS + HOLD_CELLS + FILL_CELLS:
        if cell in DONT_USE:
            fail(f"{cell} is both barred and listed for use")
    max_fanout = default_fanout(cell_libs["slow"])

    layers = lef_layers(tech_lef)
    names = [layer["name"] for layer in layers]
    for layer in list(SIGNAL_LAYERS) + list(CLOCK_LAYERS) + list(PIN_LAYERS.values()) + [TOP_SUPPLY_LAYER]:
        if layer not in names:
            fail(f"layer {layer} not in {tech_lef}")

    # PLATFORM.TCL
    lines = ["# Generated by flow/setup/platform.py from the installed kit; not for editing.", ""]
    lines.append("namespace eval ::kit {")
    lines.append(f"    variable tech_lef {tech_lef}")
    lines.append(f"    variable cell_lef {cell_lef}")
    lines.append(f"    variable cell_gds {cell_gds}")
    lines.append(f"    variable rcx_rules {rcx_rules}")
    scales = " ".join(f"{corner} {scale}" for corner, scale in CORNER_CAPACITANCE.items())
    lines.append(f"    variable extraction_scale {{{scales}}}")
    lines.append(f"    variable site {SITE}")
    lines.append(f"    variable corners {tcl_list(CORNERS)}")
    for corner, path in cell_libs.items():
        lines.append(f"    variable cell_lib_{corner} {path}")
    lines.append(f"    variable macros {tcl_list(MACROS)}")
    lines.append("    variable macro_lef")
    lines.append("    variable macro_gds")
    lines.append("    variable macro_lib")
    for macro, views in macro_views.items():
        lines.append(f"    set macro_lef({macro}) {views['lef']}")
        lines.append(f"    set macro_gds({macro}) {views['gds']}")
        for corner, path in views["lib"].items():
            lines.append(f"    set macro_lib({macro},{corner}) {path}")
    lines.append("")
    for cell, reason in DONT_USE.items():
        lines.append(f"    # {cell}: {reason}")
    lines.append(f"    variable dont_use {tcl_list(DONT_USE)}")
    lines.append(f"    variable synth_dont_use {tcl_list(list(DONT_USE) + list(SYNTH_DONT_USE))}")
    lines.append("    variable scan_equivalent {")
    for plain, scan in SCAN_EQUIVALENT.items():
        lines.append(f"        {plain} {scan}")
    lines.append("    }")
    lines.append(f"    variable clock_buffers {tcl_list(CLOCK_BUFFERS)}")
    lines.append(f"    variable clock_inverters {tcl_list(CLOCK_INVERTERS)}")
    lines.append(f"    variable clock_root_buffer {CLOCK_ROOT_BUFFER}")
    lines.append(f"    variable hold_cells {tcl_list(HOLD_CELLS)}")
    lines.append(f"    variable fill_cells {tcl_list(FILL_CELLS)}")
    lines.append(f"    variable tie_high {tcl_list(TIE_HIGH)}")
    lines.append(f"    variable tie_low {tcl_list(TIE_LOW)}")
    lines.append(f"    variable antenna_cell {tcl_list(ANTENNA_CELL)}")
    lines.append(f"    variable lockup_latch {tcl_list(LOCKUP_LATCH)}")
    lines.append(f"    variable port_driver {PORT_DRIVER}")
    lines.append(f"    variable max_fanout {max_fanout}")
    lines.append("    variable spare_mix {" + " ".join(f"{kind} {cell} {count}" for kind, cell, count in SPARE_MIX) + "}")
    lines.append("")
    lines.append(f"    variable signal_layers {tcl_list(SIGNAL_LAYERS)}")
    lines.append(f"    variable clock_layers {tcl_list(CLOCK_LAYERS)}")
    lines.append(f"    variable pin_layer_horizontal {PIN_LAYERS['horizontal']}")
    lines.append(f"    variable pin_layer_vertical {PIN_LAYERS['vertical']}")
    lines.append(f"    variable top_supply_layer {TOP_SUPPLY_LAYER}")
    lines.append("}")
    write(out / "platform.tcl", "\n".join(lines) + "\n")

    # TRACKS.TCL
    lines = ["# Generated by flow/setup/platform.py; pitches on the cell grid."]
    for layer, (x_offset, x_pitch, y_offset, y_pitch) in TRACKS.items():
        lines.append(f"make_tracks {layer} -x_offset {x_offset} -x_pitch {x_pitch} "
                     f"-y_offset {y_offset} -y_pitch {y_pitch}")
    write(out / "tracks.tcl", "\n".join(lines) + "\n")

    # RC.TCL
    correlated, wires = platform_rc(rc_source)
    values = {}
    for layer in layers:
        name = layer["name"]
        lef_capacitance = layer["cpersq"] * layer["width"] + 2 * layer["edgecap"]
        if name in FITTED_LAYERS:
            values[name] = FITTED_LAYERS[name]
        elif name == "Metal1":
            values[name] = (correlated[name][0], lef_capacitance)
        else:
            values[name] = (layer["rpersq"] / layer["width"] / 1000.0, lef_capacitance)
    lines = ["# Generated by flow/setup/platform.py. Units: kohm and pF per um.", ""]
    lines.append("# Metal2 to TopMetal1: fitted to sign-off's extraction. Metal1 resistance and the wire values")
    lines.append(f"# as correlated in {rc_source}.")
    lines.append("# TopMetal2 resistance RPERSQ / width, and the capacitance of both CPERSQDIST x width")
    lines.append("# + 2 x EDGECAPACITANCE, from the technology LEF.")
    for corner, scale in [("", 1.0)] + list(CORNER_CAPACITANCE.items()):
        indent, option = ("    ", f" -corner {corner}") if corner else ("", "")
        lines.append("")
        if corner:
            lines.append(f"if {{[sta::find_corner {corner}] ne \"NULL\"}} {{")
        for name, (resistance, capacitance) in values.items():
            lines.append(f"{indent}set_layer_rc{option} -layer {name} -resistance {resistance:.5e} "
                         f"-capacitance {capacitance * scale:.5e}")
        for kind, (resistance, capacitance) in wires.items():
            lines.append(f"{indent}set_wire_rc{option} -{kind} -resistance {resistance:.5e} "
                         f"-capacitance {capacitance * scale:.5e}")
        if corner:
            lines.append("}")
    write(out / "rc.tcl", "\n".join(lines) + "\n")

    # PLAIN LISTS
    # The same lists and values as above, one item a line, for readers outside the flow.
    rows = [(cell, "all", reason) for cell, reason in DONT_USE.items()]
    rows += [(cell, "synthesis", reason) for cell, reason in SYNTH_DONT_USE.items()]
    write_table(out / "dont_use.txt", ("cell", "barred in", "reason"), rows)

    rows = [("buffer", cell) for cell in CLOCK_BUFFERS] + [("inverter", cell) for cell in CLOCK_INVERTERS]
    rows.append(("root buffer", CLOCK_ROOT_BUFFER))
    write_table(out / "clock_cells.txt", ("role", "cell"), rows)

    write_table(out / "tie_cells.txt", ("level", "cell", "pin"),
                [("high",) + TIE_HIGH, ("low",) + TIE_LOW])
    write_table(out / "fill_cells.txt", ("cell",), [(cell,) for cell in FILL_CELLS])
    write_table(out / "hold_cells.txt", ("cell",), [(cell,) for cell in HOLD_CELLS])

    def span(limits):
        return names[names.index(limits[0]):names.index(limits[1]) + 1]

    rows = []
    for layer in layers:
        name = layer["name"]
        uses = []
        if name == "Metal1":
            uses.append("cell pins and rails")
        if name in span(SIGNAL_LAYERS):
            uses.append("signals")
        if name in span(CLOCK_LAYERS):
            uses.append("clocks")
        if name in PIN_LAYERS.values():
            uses.append("block pins")
        if name == TOP_SUPPLY_LAYER:
            uses.append("top supply straps")
        rows.append((name, layer.get("direction", "-").lower(), f"{layer.get('pitch', 0):.2f}",
                     f"{layer.get('width', 0):.2f}", ", ".join(uses) or "not used"))
    write_table(out / "layers.txt", ("layer", "direction", "pitch (um)", "width (um)", "use"), rows)

    sources = {name: "fitted to sign-off's extraction" for name in FITTED_LAYERS}
    sources["Metal1"] = "kit platform (R), technology LEF (C)"
    rows = []
    for name, (resistance, capacitance) in values.items():
        rows.append((name, f"{resistance:.5e}", f"{capacitance:.5e}",
                     f"{capacitance * CORNER_CAPACITANCE['slow']:.5e}",
                     f"{capacitance * CORNER_CAPACITANCE['fast']:.5e}",
                     sources.get(name, "technology LEF")))
    for kind, (resistance, capacitance) in wires.items():
        rows.append((f"{kind} wire", f"{resistance:.5e}", f"{capacitance:.5e}",
                     f"{capacitance * CORNER_CAPACITANCE['slow']:.5e}",
                     f"{capacitance * CORNER_CAPACITANCE['fast']:.5e}", "kit platform"))
    write_table(out / "rc_table.txt",
                ("layer", "R (kohm/um)", "C typ (pF/um)", "C slow", "C fast", "source"), rows)

    # PLATFORM.MK
    lines = ["# Generated by flow/setup/platform.py from the installed kit.", ""]
    lines.append(f"KIT_TECH_LEF := {tech_lef}")
    lines.append(f"KIT_CELL_LEF := {cell_lef}")
    lines.append(f"KIT_CELL_GDS := {cell_gds}")
    lines.append(f"KIT_LAYER_MAP := {layer_map}")
    for corner, path in cell_libs.items():
        lines.append(f"KIT_CELL_LIB_{corner.upper()} := {path}")
    for macro, views in macro_views.items():
        lines.append(f"KIT_LEF_{macro} := {views['lef']}")
        lines.append(f"KIT_VERILOG_{macro} := {views['verilog']}")
        lines.append(f"KIT_GDS_{macro} := {views['gds']}")
        for corner, path in views["lib"].items():
            lines.append(f"KIT_LIB_{macro}_{corner.upper()} := {path}")
    lines.append(f"KIT_DONT_USE := {' '.join(DONT_USE)}")
    lines.append(f"KIT_SYNTH_DONT_USE := {' '.join(list(DONT_USE) + list(SYNTH_DONT_USE))}")
    lines.append(f"KIT_TIE_HIGH := {' '.join(TIE_HIGH)}")
    lines.append(f"KIT_TIE_LOW := {' '.join(TIE_LOW)}")
    write(out / "platform.mk", "\n".join(lines) + "\n")

    # CONTENT STAMP
    digest = hashlib.sha256()
    for name in ("platform.tcl", "tracks.tcl", "rc.tcl", "platform.mk"):
        digest.update((out / name).read_bytes())
    write(out / "platform.sha256", digest.hexdigest() + "\n")


if __name__ == "__main__":
    main()
