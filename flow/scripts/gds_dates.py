# =============================================================================
# gds_dates.py : GDS written again without time stamps
# =============================================================================

import os

import pya

layout = pya.Layout()
layout.read(gds_file)

# The stream writer stamps the library and every structure with the time of
# writing, so two builds of one DEF gave different files. Zero dates make
# the GDS depend on the layout alone.
options = pya.SaveLayoutOptions()
options.format                = "GDS2"
options.gds2_write_timestamps = False

scratch = gds_file + ".partial"
layout.write(scratch, options)
os.replace(scratch, gds_file)
