import re
import sys

import klayout.db as db

source, tech, target = sys.argv[1:4]
with open(tech) as tech_file:
    cut_layers = re.findall(r"'V\d+ : (\d+)/(\d+)'", tech_file.read())

layout = db.Layout()
layout.read(source)
for layer, datatype in cut_layers:
    index = layout.find_layer(int(layer), int(datatype))
    if index is not None:
        layout.clear_layer(index)
layout.write(target)
