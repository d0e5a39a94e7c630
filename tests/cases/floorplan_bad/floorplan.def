VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lrm_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1080 56970 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_meta0 fakeram7_128x64 + FIXED ( 1080 36180 ) W ;
    - u_meta1 fakeram7_128x64 + FIXED ( 10000 36180 ) N ;
    - u_result0 fakeregfile_128x64 + FIXED ( 60000 10000 ) FS ;
    - u_buffer BUFx2_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M7 ( -16 0 ) ( 16 500 ) + PLACED ( 20000 59500 ) N ;
    - rec_data[0] + NET rec_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -250 ) ( 12 250 ) + PLACED ( 30000 250 ) N ;
END PINS
NETS 2 ;
    - bc_valid ( PIN bc_valid ) ( u_buffer A ) ;
    - rec_data[0] ( PIN rec_data[0] ) ( u_buffer Y ) ;
END NETS
END DESIGN
