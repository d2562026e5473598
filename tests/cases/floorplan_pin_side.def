VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rdc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 21600 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
END COMPONENTS
PINS 2 ;
    - in_ls_valid + NET in_ls_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21588 16000 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 21588 17000 ) N ;
END PINS
NETS 3 ;
    - in_ls_valid ( PIN in_ls_valid ) ( u_flop D ) + USE SIGNAL ;
    - flop_q ( u_flop QN ) ( u_buffer A ) + USE SIGNAL ;
    - out_valid ( PIN out_valid ) ( u_buffer Y ) + USE SIGNAL ;
END NETS
END DESIGN
