# Spares that metal revision 1 connects
# Every input of each is on a signal and its output drives logic. All other
# spares stay tied and unloaded.

# Grid island 5_3
spare_grid_5_3_nand3x1_0
spare_grid_5_3_nand2x1_0
spare_grid_5_3_nand2x1_1
spare_grid_5_3_nand2x1_2
spare_grid_5_3_nor3x1_0

# Grid island 4_3
spare_grid_4_3_nand3x1_0
spare_grid_4_3_nand2x1_0
spare_grid_4_3_nand2x1_1
spare_grid_4_3_nand2x1_2
spare_grid_4_3_nor3x1_0

# Tap receiver island
spare_tap_receiver_nand2x1_0
spare_tap_receiver_nand2x1_1
spare_tap_receiver_invx1_0
