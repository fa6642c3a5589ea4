import os

import pya

platform = os.environ["PLATFORM_DIR"]
sram_dir = os.environ["SRAM_DIR"]


def view(kind, name):
    path = f"{platform}/{kind}/{name}"
    return path if os.path.exists(path) else f"{sram_dir}/{kind}/{name}"


macros = os.environ["SRAM_MACROS"].split()

# the kit's layer map draws every pin on the metal (datatype 0) and on its
# pin layer (datatype 2), so the pins connect in DRC and LVS and keep a label
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = f"{platform}/sg13g2.map"
config.read_lef_with_def = False
config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"] + [
    view("lef", f"{name}.lef") for name in macros
]
config.macro_resolution_mode = 2
config.macro_layout_files = [f"{platform}/gds/sg13g2_stdcell.gds"] + [view("gds", f"{name}.gds") for name in macros]

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
if len(top) != 1 or top[0].name != "ssw_engine":
    raise SystemExit(f"expected the one top cell ssw_engine, found {[cell.name for cell in top]}")
missing = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
if missing:
    raise SystemExit(f"cells without layout: {missing[:10]}")
layout.write(gds_file)
