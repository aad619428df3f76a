# Revision 2's list with a fourth AND-OR spare, where three are in reach.
# ID
# Bit 0 of the ID read loses its address-0 term: its AND-OR gate takes
# the first product's input twice in place of the address-0 decode.
disconnect _49078_ A3
connect _49078_ A3 _19602_

# Bit 1 gains the term. The decode joins the bit's second product through
# an AND-OR spare whose OR input stays low.
disconnect _49082_ A2
net eco_rev2_id_bit_1
disconnect eco_spare_34_andor0 A1
disconnect eco_spare_34_andor0 A2
connect eco_spare_34_andor0 A1 _19612_
connect eco_spare_34_andor0 A2 _19608_
connect eco_spare_34_andor0 Y eco_rev2_id_bit_1
connect _49082_ A2 eco_rev2_id_bit_1

# FLAGGED COUNT
# The count's registers give it inverted at QN, and the carry chain's
# inverters give bits 1 to 14 true. NANDs of true pairs and ORs of QN
# pairs give eight inverted pair products, NORs and ANDs finish the AND of
# all sixteen bits, and the last AND-OR spare ORs it into the inverted
# increment, which stops the count at 0xFFFF. The ANDs are AND-OR spares
# with their OR inputs left low, and the ORs OR-AND spares tied high.
net eco_rev2_high_31
connect eco_spare_31_tiehi H eco_rev2_high_31
net eco_rev2_high_34
connect eco_spare_34_tiehi H eco_rev2_high_34
net eco_rev2_flagged_n_1_2
disconnect eco_spare_34_orand0 A1
disconnect eco_spare_34_orand0 A2
disconnect eco_spare_34_orand0 B
connect eco_spare_34_orand0 A1 _00276_
connect eco_spare_34_orand0 A2 _00277_
connect eco_spare_34_orand0 B eco_rev2_high_34
connect eco_spare_34_orand0 Y eco_rev2_flagged_n_1_2
net eco_rev2_flagged_n_3_4
disconnect eco_spare_34_nand0 A
disconnect eco_spare_34_nand0 B
connect eco_spare_34_nand0 A _20276_
connect eco_spare_34_nand0 B _20280_
connect eco_spare_34_nand0 Y eco_rev2_flagged_n_3_4
net eco_rev2_flagged_n_5_6
disconnect eco_spare_34_nand1 A
disconnect eco_spare_34_nand1 B
connect eco_spare_34_nand1 A _20284_
connect eco_spare_34_nand1 B _20288_
connect eco_spare_34_nand1 Y eco_rev2_flagged_n_5_6
net eco_rev2_flagged_n_8_9
disconnect eco_spare_33_nand0 A
disconnect eco_spare_33_nand0 B
connect eco_spare_33_nand0 A _20296_
connect eco_spare_33_nand0 B _20300_
connect eco_spare_33_nand0 Y eco_rev2_flagged_n_8_9
net eco_rev2_flagged_n_10_11
disconnect eco_spare_33_nand1 A
disconnect eco_spare_33_nand1 B
connect eco_spare_33_nand1 A _20304_
connect eco_spare_33_nand1 B _20308_
connect eco_spare_33_nand1 Y eco_rev2_flagged_n_10_11
net eco_rev2_flagged_n_13_14
disconnect eco_spare_31_nand0 A
disconnect eco_spare_31_nand0 B
connect eco_spare_31_nand0 A _20316_
connect eco_spare_31_nand0 B _20320_
connect eco_spare_31_nand0 Y eco_rev2_flagged_n_13_14
net eco_rev2_flagged_n_7_12
disconnect eco_spare_31_nand1 A
disconnect eco_spare_31_nand1 B
connect eco_spare_31_nand1 A _20292_
connect eco_spare_31_nand1 B _20312_
connect eco_spare_31_nand1 Y eco_rev2_flagged_n_7_12
net eco_rev2_flagged_n_0_15
disconnect eco_spare_31_orand0 A1
disconnect eco_spare_31_orand0 A2
disconnect eco_spare_31_orand0 B
connect eco_spare_31_orand0 A1 _00275_
connect eco_spare_31_orand0 A2 _00290_
connect eco_spare_31_orand0 B eco_rev2_high_31
connect eco_spare_31_orand0 Y eco_rev2_flagged_n_0_15
net eco_rev2_flagged_1_4
disconnect eco_spare_34_nor0 A
disconnect eco_spare_34_nor0 B
connect eco_spare_34_nor0 A eco_rev2_flagged_n_1_2
connect eco_spare_34_nor0 B eco_rev2_flagged_n_3_4
connect eco_spare_34_nor0 Y eco_rev2_flagged_1_4
net eco_rev2_flagged_5_7_12
disconnect eco_spare_34_nor1 A
disconnect eco_spare_34_nor1 B
connect eco_spare_34_nor1 A eco_rev2_flagged_n_5_6
connect eco_spare_34_nor1 B eco_rev2_flagged_n_7_12
connect eco_spare_34_nor1 Y eco_rev2_flagged_5_7_12
net eco_rev2_flagged_8_11
disconnect eco_spare_33_nor0 A
disconnect eco_spare_33_nor0 B
connect eco_spare_33_nor0 A eco_rev2_flagged_n_8_9
connect eco_spare_33_nor0 B eco_rev2_flagged_n_10_11
connect eco_spare_33_nor0 Y eco_rev2_flagged_8_11
net eco_rev2_flagged_0_13_15
disconnect eco_spare_31_nor0 A
disconnect eco_spare_31_nor0 B
connect eco_spare_31_nor0 A eco_rev2_flagged_n_13_14
connect eco_spare_31_nor0 B eco_rev2_flagged_n_0_15
connect eco_spare_31_nor0 Y eco_rev2_flagged_0_13_15
net eco_rev2_flagged_1_7_12
disconnect eco_spare_34_mux0 A1
disconnect eco_spare_34_mux0 A2
connect eco_spare_34_mux0 A1 eco_rev2_flagged_1_4
connect eco_spare_34_mux0 A2 eco_rev2_flagged_5_7_12
connect eco_spare_34_mux0 Y eco_rev2_flagged_1_7_12
net eco_rev2_flagged_0_8_11_13_15
disconnect eco_spare_33_andor0 A1
disconnect eco_spare_33_andor0 A2
connect eco_spare_33_andor0 A1 eco_rev2_flagged_8_11
connect eco_spare_33_andor0 A2 eco_rev2_flagged_0_13_15
connect eco_spare_33_andor0 Y eco_rev2_flagged_0_8_11_13_15

# The inverted increment enters the last AND-OR spare at B, and its two
# loads, bit 0 and the head of the carry chain, move to the spare's output.
disconnect _49735_ B
disconnect _49736_ A2
net eco_rev2_increment_n
disconnect eco_spare_31_andor0 A1
disconnect eco_spare_31_andor0 A2
disconnect eco_spare_31_andor0 B
connect eco_spare_31_andor0 A1 eco_rev2_flagged_1_7_12
connect eco_spare_31_andor0 A2 eco_rev2_flagged_0_8_11_13_15
connect eco_spare_31_andor0 B net1000
connect eco_spare_31_andor0 Y eco_rev2_increment_n
connect _49735_ B eco_rev2_increment_n
connect _49736_ A2 eco_rev2_increment_n
net eco_test_extra
disconnect eco_spare_32_andor0 A1
disconnect eco_spare_32_andor0 A2
connect eco_spare_32_andor0 A1 eco_rev2_flagged_1_4
connect eco_spare_32_andor0 A2 eco_rev2_flagged_8_11
connect eco_spare_32_andor0 Y eco_test_extra
