# Spare group 0 of a routed svh_top, with the connections of its tie nets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN svh_top ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 20 ;
    - spare_g0_and2_0 AND2x2_ASAP7_75t_L + PLACED ( 23166 78840 ) FN ;
    - spare_g0_aoi21_0 AOI21x1_ASAP7_75t_L + PLACED ( 23706 78840 ) FN ;
    - spare_g0_aoi22_0 AOI22x1_ASAP7_75t_L + PLACED ( 23814 79650 ) S ;
    - spare_g0_buf_0 BUFx4_ASAP7_75t_L + PLACED ( 24030 78570 ) FS ;
    - spare_g0_dff_0 DFFHQNx2_ASAP7_75t_L + PLACED ( 22680 79650 ) FS ;
    - spare_g0_icg_0 ICGx1_ASAP7_75t_L + PLACED ( 23328 79110 ) FS ;
    - spare_g0_inv_0 INVx2_ASAP7_75t_L + PLACED ( 23490 78840 ) N ;
    - spare_g0_inv_1 INVx2_ASAP7_75t_L + PLACED ( 23490 79380 ) N ;
    - spare_g0_mux2_0 AO22x1_ASAP7_75t_L + PLACED ( 21654 79110 ) S ;
    - spare_g0_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 22356 79650 ) FS ;
    - spare_g0_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 22302 79380 ) FN ;
    - spare_g0_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 23382 78570 ) S ;
    - spare_g0_nor2_1 NOR2x1_ASAP7_75t_L + PLACED ( 23706 78570 ) FS ;
    - spare_g0_oai21_0 OAI21x1_ASAP7_75t_L + PLACED ( 24030 78300 ) N ;
    - spare_g0_oai22_0 OAI22x1_ASAP7_75t_L + PLACED ( 22626 79380 ) N ;
    - spare_g0_or2_0 OR2x2_ASAP7_75t_L + PLACED ( 23166 79380 ) FN ;
    - spare_g0_tielo_0 TIELOx1_ASAP7_75t_L + PLACED ( 22086 79380 ) N ;
    - spare_g0_tielo_1 TIELOx1_ASAP7_75t_L + PLACED ( 23166 79110 ) S ;
    - spare_g0_xnor2_0 XNOR2x1_ASAP7_75t_L + PLACED ( 23706 79380 ) N ;
    - spare_g0_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 21438 79380 ) FN ;
END COMPONENTS
NETS 2 ;
    - spare_g0_low_0 ( spare_g0_tielo_0 L ) ( spare_g0_nand2_0 A ) ( spare_g0_nand2_0 B ) ( spare_g0_nand2_1 A ) ( spare_g0_nand2_1 B ) ( spare_g0_nor2_0 A ) ( spare_g0_nor2_0 B )
      ( spare_g0_nor2_1 A ) ( spare_g0_nor2_1 B ) ( spare_g0_and2_0 A ) ( spare_g0_and2_0 B ) ( spare_g0_or2_0 A ) ( spare_g0_or2_0 B ) ( spare_g0_inv_0 A ) ( spare_g0_inv_1 A )
      ( spare_g0_buf_0 A ) ( spare_g0_xor2_0 A ) ( spare_g0_xor2_0 B ) ( spare_g0_xnor2_0 B ) ( spare_g0_xnor2_0 A ) ( spare_g0_mux2_0 A1 ) ( spare_g0_mux2_0 A2 ) ( spare_g0_mux2_0 B1 )
      ( spare_g0_mux2_0 B2 ) ( spare_g0_aoi21_0 A1 ) + USE SIGNAL ;
    - spare_g0_low_1 ( spare_g0_tielo_1 L ) ( spare_g0_aoi21_0 A2 ) ( spare_g0_aoi21_0 B ) ( spare_g0_oai21_0 A1 ) ( spare_g0_oai21_0 A2 ) ( spare_g0_oai21_0 B ) ( spare_g0_aoi22_0 A1 )
      ( spare_g0_aoi22_0 A2 ) ( spare_g0_aoi22_0 B1 ) ( spare_g0_aoi22_0 B2 ) ( spare_g0_oai22_0 A1 ) ( spare_g0_oai22_0 A2 ) ( spare_g0_oai22_0 B1 ) ( spare_g0_oai22_0 B2 ) ( spare_g0_dff_0 CLK )
      ( spare_g0_dff_0 D ) ( spare_g0_icg_0 ENA ) ( spare_g0_icg_0 SE ) ( spare_g0_icg_0 CLK ) + USE SIGNAL ;
END NETS
END DESIGN
