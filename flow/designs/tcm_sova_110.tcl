# CONSTRAINTS
set ::env(SDC_GRADE) 110

# TIMING REPAIR
# The estimate on global routes reads setup 0.26 to 0.35 ns below the routed extraction of
# the same layout at 9.09 ns, and its repair spends the area that the grade's ceiling leaves
# (47.0% of the free area, spares counted). Repair on global routes stops 0.4 ns short, and
# the routed ECO stage repairs what the extraction still shows.
set route_setup_margin -0.4
