# ============================================================================
# bad_link_slice.def    Link slice floorplan that breaks the plan
# ============================================================================
# The table memory is unmirrored, a TM port sits on the south edge, one port
# has no planned side, a flop was never swapped and no chain is stitched.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN link_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 39960 20250 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 740 BY 1 STEP 54 0 ;

COMPONENTS 3 ;
    - u_table.u_macro fakeram7_64x28 + FIXED ( 25000 10000 ) N ;
    - cell_valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - tx_valid_q SDFHx1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
END COMPONENTS

PINS 3 ;
    - cell_valid + NET cell_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 10012 0 ) N ;
    - tx_valid + NET tx_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 20012 0 ) N ;
    - spare_input + NET spare_input + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 0 )
        + PLACED ( 30012 20250 ) S ;
END PINS

NETS 3 ;
    - cell_valid ( PIN cell_valid ) ( cell_valid_q D ) ;
    - tx_valid ( PIN tx_valid ) ( tx_valid_q QN ) ;
    - spare_input ( PIN spare_input ) ;
END NETS

END DESIGN
