# Spares that metal revision 1 connects
# Every input of each is on a signal and its output drives logic. All other
# spares stay tied and unloaded.

# Match of DROPPED on 255, beside its count bits
spare_grid_5_3_nand3x1_0
spare_grid_5_3_nand2x1_0
spare_grid_5_3_nand2x1_1
spare_grid_5_3_nand2x1_2
spare_grid_5_3_nor3x1_0

# Match of REPLACED on 255, beside its count bits
spare_registers_west_nand3x1_0
spare_registers_west_nand2x1_0
spare_registers_west_nand2x1_1
spare_registers_west_nand2x1_2
spare_registers_west_nor3x1_0

# Gates on both accept terms, beside the gates that form the enables
spare_grid_4_2_nand2x1_1
spare_grid_4_2_nand2x1_2
spare_grid_4_2_invx1_1
