# ROUTED EDITS
# The sign-off extraction read _20136_ in two parts, the A1 pin of _59874_ apart from the other
# four, where the router's check and LVS find it whole. It is routed again.
set eco_reroutes {_20136_}
