# Writes the stream again without time stamps, so that equal layouts give equal files: the merge stamps the library
# and every cell with the time of writing.
#   klayout -zz -r flow/gds_stamp.py -rd source=6_1_merged.gds -rd target=6_final.gds
import pya

layout = pya.Layout()
layout.read(source)
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print(f"{target}: written without time stamps, {layout.cells()} cells")
