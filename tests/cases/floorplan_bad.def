# A deliberately bad floorplan for scripts/check_floorplan.py, which must fail on it: a rectangular die,
# a row and a cell in the notch, a bank in the wrong orientation, pins on the wrong sides and TopMetal2.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exseq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2200000 2000000 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 4500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 1500000 N DO 4500 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_window.gen_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 8100 1600000 ) S ;
    - u_column_enables.u_sram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 500000 700000 ) N ;
    - stray sg13g2_buf_1 + PLACED ( 1800000 1600000 ) N ;
END COMPONENTS
PINS 3 ;
    - ras_valid + NET ras_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 500000 360 ) N ;
    - fmt_valid + NET fmt_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1000000 1999640 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2199640 500000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 1500000 1900000 ) ( 2100000 1900000 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
