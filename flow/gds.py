import os
import subprocess
import sys

import pya

# Run by KLayout in batch mode, with def_file, gds_file and settings given by -rd.
# The layout's paths come from the flow's own settings, read by tclsh.
SETTINGS = ("tech_lef", "cell_lef", "macro_lefs", "layer_tech", "cell_gds", "design")

# Datatypes of IHP SG13G2 that KLayout's rule deck reads: pin shapes on 2 (each over its
# drawn metal on 0) and pin labels on 25.
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
PIN_LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "TopMetal1": 126}


def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(path):
    script = f"source {path}\n" + "".join(f"puts [list {name} ${name}]\n" for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        fail(f"cannot read {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        words = line.split(" ", 1)
        values[words[0]] = words[1].strip("{}").split() if len(words) > 1 else []
    return values


def main():
    settings = read_settings(settings_file)
    top_name = settings["design"][0]
    layer_tech = settings["layer_tech"][0]
    for path in [def_file, layer_tech] + settings["cell_gds"]:
        if not os.path.isfile(path):
            fail(f"missing input {path}")

    # DEF WITH ITS LEF VIEWS
    technology = pya.Technology()
    technology.load(layer_tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = settings["tech_lef"] + settings["cell_lef"] + settings["macro_lefs"]
    lefdef.map_file = os.path.join(os.path.dirname(layer_tech), "sg13g2.map")
    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{def_file} holds no cell {top_name}")

    # CELL LAYOUTS
    # The cells that the DEF made from LEF views are emptied, and the kit's layouts are read
    # into them by name. The DEF's own vias stay.
    used = set()
    for index in top.each_child_cell():
        used.add(layout.cell(index).name)
    for name in used:
        if not name.startswith("VIA_"):
            layout.cell(name).clear()
    for path in settings["cell_gds"]:
        layout.read(path)
    empty = sorted(name for name in used if layout.cell(name).is_empty())
    if empty:
        fail(f"no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    # PINS
    counts = []
    for layer_name, number in PIN_LAYERS.items():
        pins = layout.find_layer(number, PIN_DATATYPE)
        labels = layout.find_layer(number, LABEL_DATATYPE)
        pin_count = top.shapes(pins).size() if pins is not None else 0
        label_count = top.shapes(labels).size() if labels is not None else 0
        counts.append(f"{layer_name} {pin_count} pins, {label_count} labels")
    print("gds: top-level " + "; ".join(counts))

    save = pya.SaveLayoutOptions()
    save.select_cell(top.cell_index())
    layout.write(gds_file, save)
    print(f"gds: wrote {gds_file} with {len(used)} cells under {top_name}")


main()
