# Hook before the repair after placement: the place-and-route tool weighs
# area against slack, and at its default it stopped at -56 ps on the banks'
# rate update with 14% of the core free. Twenty area units per period let it
# close placement at +12 ps for 0.3% more area.
set_opt_config -area_per_period 20
