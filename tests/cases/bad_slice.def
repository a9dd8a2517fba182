VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hzc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 95472 130140 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1728 BY 1 STEP 54 0 ;
ROW ROW_477 asap7sc7p5t 1080 128790 FS DO 1728 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0.u_ram fakeram_256x128 + FIXED ( 1100 43200 ) N ;
    - u_bank1.u_ram fakeram_256x128 + FIXED ( 30996 43200 ) FN ;
    - u_bank2.u_ram fakeram_256x128 + FIXED ( 47756 43200 ) N ;
    - u_bank3.u_ram fakeram_256x128 + FIXED ( 77652 20000 ) N ;
    - command_op_q DFFHQNx1_ASAP7_75t_R + PLACED ( 18300 50000 ) N ;
END COMPONENTS
PINS 3 ;
    - cmd_op[0] + NET cmd_op[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -32 -32 ) ( 32 32 )
        + PLACED ( 40000 130108 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 50000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 48 )
        + PLACED ( 51000 0 ) N ;
END PINS
NETS 3 ;
    - cmd_op[0] ( PIN cmd_op[0] ) ( command_op_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( command_op_q QN ) + USE SIGNAL ;
END NETS
END DESIGN
