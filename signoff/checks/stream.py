# Shared by the checks that read a layout with KLayout: a GDS, or a DEF with
# its LEF files (technology first), and the result line
import os
import sys

import klayout.db as db


def result(name, good, words):
    print(f"{'PASS' if good else 'FAIL'}  {name}: {words}")
    sys.exit(0 if good else 1)


def read_layout(name, path, lefs, def_map):
    """The layout and its top cell; a DEF's layers are named by def_map."""
    layout = db.Layout()
    load = db.LoadLayoutOptions()
    if path.endswith(".def"):
        if not lefs:
            result(name, False, "a DEF needs its LEF files")
        config = db.LEFDEFReaderConfiguration()
        config.lef_files = [os.path.abspath(lef) for lef in lefs]
        config.map_file = ""
        config.layer_map = db.LayerMap.from_string(def_map)
        config.create_other_layers = False
        config.read_lef_with_def = False
        config.produce_obstructions = False
        config.produce_blockages = False
        load.lefdef_config = config
    try:
        layout.read(path, load)
    except (RuntimeError, OSError) as error:
        result(name, False, f"{path} could not be read: {error}")
    top = layout.top_cell()
    if top is None:
        result(name, False, f"{path} holds no top cell")
    return layout, top
