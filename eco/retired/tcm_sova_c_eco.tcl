# RETIRED: an edit of tcm_sova_c's layout as laid out at commit 749f4c0. It runs at that commit, where it
# stands as flow/designs/tcm_sova_c_eco.tcl and the routed ECO stage reads it. The present layout
# does not need it, and nothing in the build reads this copy.
#
# ROUTED EDITS
# The reorder memories' byte masks are tied high through inverters, on which the timer sees no
# slew because the net is constant. Sign-off times them as switching, and rebuffer514
# (sg13g2_inv_1) reached A_BM[21] to [23] of u_reorder.u_rmem1 at 0.692 ns against the pins'
# limit of 0.595 ns at the slow corner, so it is enlarged.
set eco_resizes {rebuffer514 sg13g2_inv_4}
