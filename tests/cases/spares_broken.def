VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrm_hub ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 31 ;
- spare_g00_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
- spare_g00_tielo_1 TIELOx1_ASAP7_75t_L + FIXED ( 1242 1080 ) N ;
- spare_g00_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 1404 1080 ) N ;
- spare_g00_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 1728 1080 ) N ;
- spare_g00_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 2052 1080 ) N ;
- spare_g00_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 2376 1080 ) N ;
- spare_g00_inv_0 INVx2_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
- spare_g00_inv_1 INVx2_ASAP7_75t_L + FIXED ( 2916 1080 ) N ;
- spare_g00_ao21_0 AO21x1_ASAP7_75t_L + FIXED ( 3132 1080 ) N ;
- spare_g00_oa21_0 OA21x2_ASAP7_75t_L + FIXED ( 3456 1080 ) N ;
- spare_g00_ao22_0 AO22x1_ASAP7_75t_L + FIXED ( 3834 1080 ) N ;
- spare_g00_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 4320 1080 ) N ;
- spare_g00_buf_1 BUFx4f_ASAP7_75t_L + FIXED ( 4590 1080 ) N ;
- spare_g00_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 5022 1080 ) N ;
- spare_g00_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 6372 1080 ) N ;
- spare_g01_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 1080 1620 ) N ;
- spare_g01_tielo_1 TIELOx1_ASAP7_75t_L + FIXED ( 1242 1620 ) N ;
- spare_g01_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 1404 1620 ) N ;
- spare_g01_nand2_1 NAND2x1_ASAP7_75t_L + FIXED ( 1728 1620 ) N ;
- spare_g01_nor2_0 NOR2x1_ASAP7_75t_L + FIXED ( 2052 1620 ) N ;
- spare_g01_nor2_1 NOR2x1_ASAP7_75t_L + FIXED ( 2376 1620 ) N ;
- spare_g01_inv_0 INVx2_ASAP7_75t_L + FIXED ( 2700 1620 ) N ;
- spare_g01_inv_1 INVx2_ASAP7_75t_L + FIXED ( 2916 1620 ) N ;
- spare_g01_ao21_0 AO21x1_ASAP7_75t_L + FIXED ( 3132 1620 ) N ;
- spare_g01_oa21_0 OA21x2_ASAP7_75t_L + FIXED ( 3456 1620 ) N ;
- spare_g01_ao22_0 AO22x1_ASAP7_75t_L + FIXED ( 3834 1620 ) N ;
- spare_g01_buf_0 BUFx2_ASAP7_75t_L + FIXED ( 4320 1620 ) N ;
- spare_g01_flop_0 SDFHx1_ASAP7_75t_L + FIXED ( 4590 1620 ) N ;
- spare_g01_tiehi_0 TIEHIx1_ASAP7_75t_L + FIXED ( 5940 1620 ) N ;
- load_0 NAND2x1_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
- load_1 BUFx2_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( spare_g00_flop_0 CLK ) ( load_1 A ) ;
- spare_g00_nand2_0_out ( spare_g00_nand2_0 Y ) ( load_0 B ) ;
- spare_g00_tielo_0_net ( spare_g00_tielo_0 L ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A ) ( spare_g00_nand2_1 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_ao21_0 A1 ) ( spare_g00_ao21_0 A2 ) ( spare_g00_ao21_0 B ) ( load_0 A ) ;
- spare_g00_tielo_1_net ( spare_g00_tielo_1 L ) ( spare_g00_oa21_0 A1 ) ( spare_g00_oa21_0 A2 ) ( spare_g00_oa21_0 B ) ( spare_g00_ao22_0 A1 ) ( spare_g00_ao22_0 A2 ) ( spare_g00_ao22_0 B1 ) ( spare_g00_ao22_0 B2 ) ( spare_g00_buf_0 A ) ( spare_g00_buf_1 A ) ( spare_g00_flop_0 D ) ( spare_g00_flop_0 SI ) ( spare_g00_flop_0 SE ) ;
- spare_g01_tielo_0_net ( spare_g01_tielo_0 L ) ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) ( spare_g01_inv_0 A ) ( spare_g01_inv_1 A ) ( spare_g01_ao21_0 A1 ) ( spare_g01_ao21_0 A2 ) ( spare_g01_ao21_0 B ) ;
- spare_g01_tielo_1_net ( spare_g01_tielo_1 L ) ( spare_g01_oa21_0 A1 ) ( spare_g01_oa21_0 A2 ) ( spare_g01_oa21_0 B ) ( spare_g01_ao22_0 A1 ) ( spare_g01_ao22_0 A2 ) ( spare_g01_ao22_0 B1 ) ( spare_g01_ao22_0 B2 ) ( spare_g01_buf_0 A ) ( spare_g01_flop_0 D ) ( spare_g01_flop_0 SI ) ( spare_g01_flop_0 SE ) ( spare_g01_flop_0 CLK ) ;
END NETS
END DESIGN
