VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80352 138240 ) ;
ROW ROW_0 asap7sc7p5t 216 270 FS DO 1472 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 216 137700 N DO 1472 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_entry_bank0.u_macro fakeram_256x64 + FIXED ( 216 8640 ) FN ;
    - u_entry_bank1.u_macro fakeram_256x64 + FIXED ( 20936 52800 ) N ;
    - u_path_table.u_macro fakeram_256x128 + FIXED ( 216 50640 ) FN ;
    - u_counter_file.u_macro fakeregfile_128x64 + FIXED ( 29296 94800 ) FN ;
    - crowded_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 38000 60000 ) N ;
    - lonely_q$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 60000 20000 ) N ;
END COMPONENTS
PINS 7 ;
    - hdr_data[0] + NET hdr_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -72 ) ( 9 72 )
        + FIXED ( 40005 72 ) N ;
    - north_hdr_data[0] + NET north_hdr_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -72 ) ( 9 72 )
        + FIXED ( 41013 138168 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -72 ) ( 9 72 )
        + FIXED ( 50013 72 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -72 ) ( 9 72 )
        + FIXED ( 60021 72 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 80256 69000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 80256 70000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -16 -100 ) ( 16 100 )
        + FIXED ( 40000 137000 ) N ;
END PINS
NETS 7 ;
    - hdr_data[0] ( PIN hdr_data[0] ) ( crowded_q$_DFF_P_ D ) + USE SIGNAL ;
    - north_hdr_data[0] ( PIN north_hdr_data[0] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( crowded_q$_DFF_P_ CLK ) + USE CLOCK ;
    - reg_clk ( PIN reg_clk ) ( lonely_q$_DFF_P_ CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( crowded_q$_DFF_P_ SI ) + USE SIGNAL ;
    - crowded_scan ( crowded_q$_DFF_P_ QN ) ( lonely_q$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( lonely_q$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
