# RETIRED: an edit of tcm_sova_b's layout as laid out at commit 749f4c0. It runs at that commit, where it
# stands as flow/designs/tcm_sova_b_eco.tcl and the routed ECO stage reads it. The present layout
# does not need it, and nothing in the build reads this copy.
#
# ROUTED EDITS
# The sign-off extraction read _20136_ in two parts, the A1 pin of _59874_ apart from the other
# four, where the router's check and LVS find it whole. It is routed again.
set eco_reroutes {_20136_}
