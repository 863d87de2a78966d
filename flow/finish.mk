# Detailed route and finish, included by config.mk

# Plain fill cells only: the decap cells break Metal1 spacing in the kit's deck
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
