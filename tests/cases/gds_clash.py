import sys

import pya

# A GDS that holds a via cell named as the merge names the design's own.
layout = pya.Layout()
layout.dbu = 0.001
cell = layout.create_cell(f"{design}_VIA_VIA45_1_2_58_58")
cell.shapes(layout.layer(40, 0)).insert(pya.Box(-52, -12, 52, 12))
layout.write(out_file)
print(f"wrote {out_file}")
