# tcm_sova_d: tcm_sova on the cost-down chip's smaller slot. Sourced after tcm_sova's settings,
# whose macro views, floorplan, repair margins and reports it keeps.

# DIE
# Given by the chip: 4889 sites by 388 rows, with tcm_sova's core margins.
set die_width 2346.72
set die_height 1466.64

# KEEP-OUT
# The chip's process monitor, the same block in the same corner as tcm_sova's. tcm_sova's
# shares of the outline would give 704.16 x 366.66 um here, short of the monitor, so the size
# is given in microns and snapped outwards to the grid (744.00 x 389.34 um).
set keepout_width 743.90
set keepout_height 387.45

# UTILIZATION
# The outline is the chip's and the cells are tcm_sova's, so the utilization is what the slot
# leaves, about 60% of the free area with the spares. It is held under a ceiling of 61%.
set target_utilization 0.60
set utilization_ceiling 0.61
set placed_cell_share 0.976

# PLACEMENT
# With one site of padding a side, the cells at placement take about 0.89 mm2 of the
# 1.36 mm2 left for them, a uniform density of about 0.66, above tcm_sova's setting.
set place_density 0.72
