# release 2.0.1, capture status: complete is cleared only by an arm that
# sets armed, and the capture's profile is taken on the edge on which
# capturing rises, as the starting strobe's swap leaves it. Wired on the
# routed 2.0.1 of eco/nlc_d2_eco1.change, with clusters 30 and 24, the two
# nearest to the capture unit's status registers and the profile registers
#
# nets of the routed 2.0.1:
#   _03706_   ~capture_arm (QN of u_regs.capture_arm)
#   _04672_   capture_armed
#   _04673_   start of a capture
#   _05164_   take_profile, the old load of the profile, left open
#   _04664_   swap at this strobe (before the reset gate)
#   _04657_   swap of the strobe before, reaching active_profile
#   _00083_ to _00088_, _04650_ _04645_ _04642_ _04636_ _04639_ _04633_
#             active_profile[0] to [5], QN and true
#   _00089_ to _00094_, _05010_ _05018_ _05027_ _05034_ _05042_ _05049_
#             loaded_profile[0] to [5], QN and true
#   _49042_   OA211 of capture_complete's D, whose B input held ~capture_arm
#   _27804_ to _27810_   the hold term and the six AO32 of capture_profile's D

# complete kept unless an arm is taken
connect spare_c30_nor2_0/A _03706_
connect spare_c30_nor2_0/B _04672_
net spare_c30_nor2_0/Y arm_taken
connect spare_c30_inv_0/A arm_taken
net spare_c30_inv_0/Y complete_kept
move_pins _03706_ complete_kept _49042_/B

# select of the loaded profile at a strobe
connect spare_c30_nor2_1/A _04664_
connect spare_c30_nor2_1/B _04657_
net spare_c30_nor2_1/Y strobe_active_n
connect spare_c30_inv_1/A strobe_active_n
net spare_c30_inv_1/Y strobe_loaded

# the profile that the strobe leaves, one bit a cell. AO22 takes the true
# outputs of the profile registers, OAI22 and AOI22 their QN
connect spare_c30_oai22_0/A1 strobe_active_n
connect spare_c30_oai22_0/A2 _00089_
connect spare_c30_oai22_0/B1 strobe_loaded
connect spare_c30_oai22_0/B2 _00083_
net spare_c30_oai22_0/Y strobe_profile_0

connect spare_c24_oai22_0/A1 strobe_active_n
connect spare_c24_oai22_0/A2 _00090_
connect spare_c24_oai22_0/B1 strobe_loaded
connect spare_c24_oai22_0/B2 _00084_
net spare_c24_oai22_0/Y strobe_profile_1

connect spare_c24_aoi22_0/A1 strobe_loaded
connect spare_c24_aoi22_0/A2 _00091_
connect spare_c24_aoi22_0/B1 strobe_active_n
connect spare_c24_aoi22_0/B2 _00085_
net spare_c24_aoi22_0/Y strobe_profile_2

connect spare_c30_ao22_0/A1 strobe_loaded
connect spare_c30_ao22_0/A2 _05034_
connect spare_c30_ao22_0/B1 strobe_active_n
connect spare_c30_ao22_0/B2 _04636_
net spare_c30_ao22_0/Y strobe_profile_3

connect spare_c30_aoi22_0/A1 strobe_loaded
connect spare_c30_aoi22_0/A2 _00093_
connect spare_c30_aoi22_0/B1 strobe_active_n
connect spare_c30_aoi22_0/B2 _00087_
net spare_c30_aoi22_0/Y strobe_profile_4

connect spare_c24_ao22_0/A1 strobe_loaded
connect spare_c24_ao22_0/A2 _05049_
connect spare_c24_ao22_0/B1 strobe_active_n
connect spare_c24_ao22_0/B2 _04633_
net spare_c24_ao22_0/Y strobe_profile_5

move_pins _04650_ strobe_profile_0 _27805_/A3
move_pins _04645_ strobe_profile_1 _27806_/A3
move_pins _04642_ strobe_profile_2 _27807_/A3
move_pins _04636_ strobe_profile_3 _27808_/A3
move_pins _04639_ strobe_profile_4 _27809_/A3
move_pins _04633_ strobe_profile_5 _27810_/A3

# profile taken at the start, through the buffer. The AND4 of take_profile
# keeps its place with its output open
connect spare_c30_buf_0/A _04673_
net spare_c30_buf_0/Y capture_start
move_pins _05164_ capture_start _27804_/B _27805_/A1 _27806_/A1 _27807_/A1 _27808_/A1 _27809_/A1 _27810_/A1
leave_open _05164_
