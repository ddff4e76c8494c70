# TopMetal2 lines that are both wider than 5.0 um and closer than 5.0 um over a parallel run of more than 50.0 um.
# The kit's TM2.bR, which the sign-off run holds, takes the space from every TopMetal2 line to the wide ones and
# finds no pair of which both lines are wide, so this own rule stands in for such pairs (scripts/top_metal_space.py).
source($input, $topcell)
report("TopMetal2 wide pairs", $report)
deep
top_metal2 = input(134, 0)
wide = top_metal2.sized(-2.5.um).sized(2.5.um)
wide.space(5.um, projection_limits(50.001.um, nil)).output("wide_pair",
    "TopMetal2 lines both wider than 5.0 um, closer than 5.0 um over a parallel run of more than 50.0 um")
