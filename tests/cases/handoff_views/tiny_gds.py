import argparse
import re
from pathlib import Path

import klayout.db as db

# a layout whose top cell has the DEF's name and fills its die on the boundary layer
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="defn", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.defn).read_text()
name = re.search(r"^DESIGN (\S+) ;", text, re.M).group(1)
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
x1, y1, x2, y2 = (float(value) / units for value in
                  re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups())

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell(name)
boundary = layout.layer(235, 0)
top.shapes(boundary).insert(db.DBox(x1, y1, x2, y2))
layout.write(args.out)
