# AREA AGAINST PERIOD IN REPAIR
# laypnr's repairs stopped short of the clock with room in the core: on R34
# every stage reported RSZ-9933 ("Room was not short", 72% to 90% of the cell
# area free) and priced 1% of the period at 1.7% to 2.4% of area, which left
# the S3 lookup 24 ps short after placement and 40 ps after routing. The core
# is held at 48% utilization, so area counts for little here.
set_opt_config -area_per_period 20
