# release 1.4.1: the estimator starts or skips a block on capture_valid &
# (shift != 0). The shift flops drive only QN (_00101_ to _00106_ for bits 0
# to 5, high for a 0 bit) and capture_valid's flop only QN (_05012_), so the
# guard is built low active: step_valid_n = ~capture_valid | (shift == 0).
# Spares of cluster 37, the nearest to the estimator's start and skip gates,
# the shift register and the capture_valid flop

# any of shift bits 0 to 2 set
connect spare_c37_nand3_0/A _00101_
connect spare_c37_nand3_0/B _00102_
connect spare_c37_nand3_0/C _00103_
net spare_c37_nand3_0/Y shift_any_0_2

# any of shift bits 3 and 4 set
connect spare_c37_nand2_0/A _00104_
connect spare_c37_nand2_0/B _00105_
net spare_c37_nand2_0/Y shift_any_3_4

# shift bits 0 to 4 clear
connect spare_c37_nor2_0/A shift_any_0_2
connect spare_c37_nor2_0/B shift_any_3_4
net spare_c37_nor2_0/Y shift_zero_0_4

# A2 stays on the cluster's high tie, so Y = ~capture_valid | (shift == 0)
connect spare_c37_ao22_0/A1 _05012_
connect spare_c37_ao22_0/B1 shift_zero_0_4
connect spare_c37_ao22_0/B2 _00106_
net spare_c37_ao22_0/Y step_valid_n

connect spare_c37_inv_0/A step_valid_n
net spare_c37_inv_0/Y step_valid

# the estimator's start term reads capture_valid low active, its skip term
# high active (through _38344_). The capture_valid flop's own hold path
# (_69355_) and the CAPTURE read (_38349_) stay on the raw nets
move_pins _05012_ step_valid_n _38819_/B
move_pins _06314_ step_valid _69360_/B
