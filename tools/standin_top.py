#!/usr/bin/env python3
# ============================================================================
# standin_top.py  Device top level with fewer lanes, for timing only
# ============================================================================
# The stand-in keeps every unit but builds fewer solver lanes, so the units
# around the lanes can be routed and timed in a full device while the image
# with six lanes does not route inside a working session. The DAC units keep
# their 24 sources, and those of the lanes left out read zero.

import argparse
import sys


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"standin_top: expected one match of {old.splitlines()[0]!r}")
    return text.replace(old, new)


parser = argparse.ArgumentParser()
parser.add_argument("--lanes", type=int, required=True)
parser.add_argument("source")
parser.add_argument("output")
args = parser.parse_args()
if not 1 <= args.lanes <= 5:
    sys.exit("standin_top: a stand-in builds 1 to 5 lanes")

text = open(args.source).read()
text = replace_once(text, "    localparam int LANES = 6;\n", f"    localparam int LANES = {args.lanes};\n")
text = replace_once(text, "        .crossed_value   (crossed_value),\n        .crossed_strobe  (crossed_strobe),\n",
                    "        .crossed_value   (dac_source),\n        .crossed_strobe  (crossed_strobe),\n")
text = replace_once(text, "    dac_outputs dacs (\n", """    logic [17:0] dac_source [24];

    for (genvar value = 0; value < 24; value++) begin : dac_sources
        if (value < 4*LANES) begin : lane_value
            assign dac_source[value] = crossed_value[value];
        end else begin : no_lane
            assign dac_source[value] = '0;
        end
    end

    dac_outputs dacs (
""")
text = replace_once(text, "// grassbird_top.sv  Grassbird HIL device top level\n",
                    f"// grassbird_top.sv  Stand-in top level with {args.lanes} lanes, generated\n")
open(args.output, "w").write(text)
