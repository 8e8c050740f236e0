VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_cells_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 61 ;
    - spare_0_hold TIELOx1_ASAP7_75t_L + PLACED ( 25000 24840 ) N ;
    - spare_0_flop0 DFFHQNx3_ASAP7_75t_L + FIXED ( 26300 24840 ) N ;
    - spare_0_flop1 DFFHQNx3_ASAP7_75t_L + FIXED ( 27600 24840 ) N ;
    - spare_0_nand2 NAND2x2_ASAP7_75t_L + PLACED ( 28900 24840 ) N ;
    - spare_0_nor2 NOR2x2_ASAP7_75t_L + PLACED ( 30200 24840 ) N ;
    - spare_0_inv INVx4_ASAP7_75t_L + PLACED ( 31500 24840 ) N ;
    - spare_0_buf BUFx4_ASAP7_75t_L + PLACED ( 32800 24840 ) N ;
    - spare_0_and2 AND2x4_ASAP7_75t_L + PLACED ( 34100 24840 ) N ;
    - spare_0_or2 OR2x4_ASAP7_75t_L + PLACED ( 25000 25110 ) N ;
    - spare_0_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 26300 25110 ) N ;
    - spare_0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 27600 25110 ) N ;
    - spare_0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 28900 25110 ) N ;
    - spare_0_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 30200 25110 ) N ;
    - spare_0_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 31500 25110 ) N ;
    - spare_0_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 32800 25110 ) N ;
    - spare_0_tielo TIELOx1_ASAP7_75t_L + PLACED ( 34100 25110 ) N ;
    - spare_1_hold TIELOx1_ASAP7_75t_L + PLACED ( 75000 24840 ) N ;
    - spare_1_flop0 DFFHQNx3_ASAP7_75t_L + FIXED ( 76300 24840 ) N ;
    - spare_1_flop1 DFFHQNx3_ASAP7_75t_L + FIXED ( 77600 24840 ) N ;
    - spare_1_nand2 NAND2x2_ASAP7_75t_L + PLACED ( 78900 24840 ) N ;
    - spare_1_nor2 NOR2x2_ASAP7_75t_L + PLACED ( 80200 24840 ) N ;
    - spare_1_inv INVx4_ASAP7_75t_L + PLACED ( 81500 24840 ) N ;
    - spare_1_buf BUFx4_ASAP7_75t_L + PLACED ( 82800 24840 ) N ;
    - spare_1_and2 AND2x4_ASAP7_75t_L + PLACED ( 84100 24840 ) N ;
    - spare_1_or2 OR2x4_ASAP7_75t_L + PLACED ( 75000 25110 ) N ;
    - spare_1_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 77600 25110 ) N ;
    - spare_1_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 78900 25110 ) N ;
    - spare_1_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 80200 25110 ) N ;
    - spare_1_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 81500 25110 ) N ;
    - spare_1_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 82800 25110 ) N ;
    - spare_1_tielo TIELOx1_ASAP7_75t_L + PLACED ( 84100 25110 ) N ;
    - spare_2_hold TIELOx1_ASAP7_75t_L + PLACED ( 25000 74790 ) N ;
    - spare_2_flop0 DFFHQNx3_ASAP7_75t_L + FIXED ( 26300 74790 ) N ;
    - spare_2_flop1 DFFHQNx3_ASAP7_75t_L + FIXED ( 27600 74790 ) N ;
    - spare_2_nand2 NAND2x2_ASAP7_75t_L + PLACED ( 28900 74790 ) N ;
    - spare_2_nor2 NOR2x2_ASAP7_75t_L + PLACED ( 30200 74790 ) N ;
    - spare_2_inv INVx4_ASAP7_75t_L + PLACED ( 31500 74790 ) N ;
    - spare_2_buf BUFx4_ASAP7_75t_L + PLACED ( 32800 74790 ) N ;
    - spare_2_and2 AND2x4_ASAP7_75t_L + PLACED ( 34100 74790 ) N ;
    - spare_2_or2 OR2x4_ASAP7_75t_L + PLACED ( 25000 75060 ) N ;
    - spare_2_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 26300 75060 ) N ;
    - spare_2_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 27600 75060 ) N ;
    - spare_2_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 28900 75060 ) N ;
    - spare_2_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 30200 75060 ) N ;
    - spare_2_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 31500 75060 ) N ;
    - spare_2_tiehi TIEHIx1_ASAP7_75t_L + PLACED ( 32800 75060 ) N ;
    - spare_2_tielo TIELOx1_ASAP7_75t_L + PLACED ( 34100 75060 ) N ;
    - u_sram fakeram7_256x256 + FIRM ( 40000 40000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - u_logic_0 NAND2xp5_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
    - u_logic_1 NAND2xp5_ASAP7_75t_L + PLACED ( 40000 20250 ) N ;
    - u_logic_2 NAND2xp5_ASAP7_75t_L + PLACED ( 60000 30240 ) N ;
    - u_logic_3 NAND2xp5_ASAP7_75t_L + PLACED ( 20000 60210 ) N ;
    - u_logic_4 NAND2xp5_ASAP7_75t_L + PLACED ( 45000 90180 ) N ;
    - u_logic_5 NAND2xp5_ASAP7_75t_L + PLACED ( 90000 50220 ) N ;
    - u_far INVx1_ASAP7_75t_L + PLACED ( 82000 84240 ) N ;
    - u_config_regs.gen_revision\[0\].u_revision_bit.u_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 30000 40230 ) N ;
    - u_config_regs.gen_revision\[0\].u_revision_bit.u_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 30216 40230 ) N ;
    - u_config_regs.gen_revision\[1\].u_revision_bit.u_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 30000 45090 ) N ;
    - u_config_regs.gen_revision\[1\].u_revision_bit.u_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 42000 45090 ) N ;
END COMPONENTS
NETS 3 ;
    - revision_0_high ( u_config_regs.gen_revision\[0\].u_revision_bit.u_tie_high H ) ;
    - revision_0_low ( u_config_regs.gen_revision\[0\].u_revision_bit.u_tie_low L ) ;
    - revision_1 ( u_config_regs.gen_revision\[1\].u_revision_bit.u_tie_low L ) ( u_logic_2 A ) ;
END NETS
END DESIGN
