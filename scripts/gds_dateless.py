# ---------------------------------------------------------------------------
# gds_dateless.py
# GDS written again without header dates
# ---------------------------------------------------------------------------

import pya

in_file = globals()["in_file"]
out_file = globals()["out_file"]

layout = pya.Layout()
layout.read(in_file)

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out_file, options)
print(f"gds_dateless: wrote {out_file}, {layout.cells()} cells")
