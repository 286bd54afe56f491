# release 2.0.1: EVENTS bit 9 (shift_zero_skip), raised when the estimator
# skips a valid block at shift 0, cleared by a write of 1 or by the compute
# reset, and read behind the EVENTS decode. The flag is spare_c25_flop_0 on
# the free clk, whose QN (low for a set flag) keeps its chain link. Cluster
# 25 is the nearest clk cluster to the register file's EVENTS logic, the read
# data bit and the compute reset buffers
#
# nets of 2.0's routed netlist:
#   _05344_   idle & capture_done & adapt, the estimator's start and skip term
#   _05346_   ~capture_valid | (shift == 0)
#   _04883_   capture_valid
#   _05254_   EVENTS write decode (register write to offset 7)
#   _04480_   access_data[9]
#   net692    compute reset
#   _04856_   EVENTS read decode, low in reset
#   net608    ~load of the read data register
#   _04959_   D of the read data register's bit 9 (u_regs.bus_read_data[9])

# raise of a valid block skipped at shift 0
connect spare_c25_nand3_0/A _05344_
connect spare_c25_nand3_0/B _05346_
connect spare_c25_nand3_0/C _04883_
net spare_c25_nand3_0/Y shift_zero_skip_raise_n

# flag, from the flop's QN
connect spare_c25_inv_0/A scan_chain_3_262
net spare_c25_inv_0/Y shift_zero_skip

# clear by a write of 1 to bit 9
connect spare_c25_nand2_0/A _05254_
connect spare_c25_nand2_0/B _04480_
net spare_c25_nand2_0/Y shift_zero_skip_clear_n

# flag kept unless cleared
connect spare_c25_nand2_1/A shift_zero_skip_clear_n
connect spare_c25_nand2_1/B shift_zero_skip
net spare_c25_nand2_1/Y shift_zero_skip_keep_n

# next flag: ~reset & (raise | keep)
connect spare_c25_oai22_0/A1 net692
connect spare_c25_oai22_0/A2 shift_zero_skip_raise_n
connect spare_c25_oai22_0/B1 net692
connect spare_c25_oai22_0/B2 shift_zero_skip_keep_n
net spare_c25_oai22_0/Y shift_zero_skip_next
connect spare_c25_flop_0/D shift_zero_skip_next

# read: the read data register's D takes decode & flag & load as well, so
# Y = decode & flag & load | D. B2 stays on the cluster's high tie. The
# answer's own net _04958_ keeps its M5 and M6 wire this way
connect spare_c25_nor2_0/A scan_chain_3_262
connect spare_c25_nor2_0/B net608
net spare_c25_nor2_0/Y shift_zero_skip_load
connect spare_c25_ao22_0/A1 _04856_
connect spare_c25_ao22_0/A2 shift_zero_skip_load
connect spare_c25_ao22_0/B1 _04959_
net spare_c25_ao22_0/Y read_data_9_next
move_pins _04959_ read_data_9_next u_regs.bus_read_data\[9\]$_DFFE_PP_/D
