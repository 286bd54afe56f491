# release 1.3, the 1.1 GHz grade, on top of 1.2's settings
source flow/lp_settings.tcl
set release_name 1.3

# floorplan
# 1.3 grew by 1.142 from synthesis to the routed database in its first full
# run, as 1.0 did (1.144), and less than 1.2 (1.167). On 1.2's values the
# placed design stood at 53.04%, 0.04 points inside the window, so 1.3 takes
# 1.0's values back
set growth 1.144
set utilization_aim 0.545

# constraints
set func_sdc constraints/nlc_fast_func.sdc
set mode_sdcs [list func $func_sdc shift constraints/nlc_shift.sdc]

# hand-off views
# on 1.3's first routed design the views read the hold path to ahb_hreadyout
# at SS 0.07 ps better than the sign-off, although they widened the reference
# arrivals by 2% of the mean, so 1.3 widens them by 3%
set reference_allowance 0.03
