# TOPMETAL2 WIDE-METAL SPACING
# TM2.bR is one of the kit's recommended rules, and the platform's technology
# LEF has no wide-metal spacing, so neither the grid stage nor the router
# keeps it unless the layout is drawn for it.
source($input, $top_cell)
report("TopMetal2 wide-metal spacing", $report)
deep

topmetal2 = input(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)

# The check is transparent because every edge of a wide part lies on an edge
# of the metal it was taken from, and would otherwise shield every pair. Each
# gap is found from both sides, so the two edge pairs are merged into one
# marker.
too_near = topmetal2.separation(wide, 5.0.um, euclidian, projection_limits(50.001.um, nil), transparent)
too_near.polygons.merged.output("TM2.bR",
  "Min. space beside a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um")
