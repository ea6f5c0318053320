# CONSTRAINTS
set ::env(SDC_GRADE) 110

# TIMING REPAIR
# The estimate on global routes read setup 0.26 to 0.28 ns below the routed extraction of the
# same layout at 9.09 ns, and the repair that closed it there took 8,000 um2 of an area
# budget of 9,200. Repair on global routes stops 0.3 ns short, and the routed ECO stage
# repairs what the extraction still shows.
set route_setup_margin -0.3
