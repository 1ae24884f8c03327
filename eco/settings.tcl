# Spare groups of release 1.1 (specification, Spare cells): one group for each share of standard-cell area in a
# tile, in um2, with the west and east strips at half the share of the SRAM columns
set spare_tile 20.0
set spare_area_strip 36.0
set spare_area_columns 72.0
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_cells {INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
    NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AO22x1_ASAP7_75t_R}
