source($input, $top_cell)
report("recommended rules", $report)
deep

# TM2.bR, the kit's recommended space beside wide TopMetal2
# The kit's deck measures TopMetal2 against its own wide parts with shielding on, where a
# line's own copy shields it, and it reports nothing between two 20 um lines 4 um apart.
# Transparent mode reports them.
topmetal2 = input(134, 0)
inductor = input(27, 0)
lines = topmetal2.not(inductor)
wide = lines.sized(-2.5.um).sized(2.5.um)
topmetal2.sep(wide, 5.0.um, projection_limits(50.001.um, nil), transparent).output("TM2.bR", "space beside TopMetal2 wider than 5.0 um over a parallel run of more than 50.0 um below 5.0 um")
