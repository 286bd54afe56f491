# release 1.3, the 1.1 GHz grade, on top of 1.2's settings
source flow/lp_settings.tcl
set release_name 1.3

# constraints
set func_sdc constraints/nlc_fast_func.sdc
set mode_sdcs [list func $func_sdc shift constraints/nlc_shift.sdc]
