# Hold cells over the limit, for scripts/hold_share.py, which must fail on it: 39.9 um2 of delay
# cells and hold buffers in 337.5 um2 of standard cells (11.8%). Fill is not counted.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN exseq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 15 ;
    - u_ring.data_stage\[0\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 10080 7560 ) N ;
    - u_ring.data_stage\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 26880 7560 ) N ;
    - u_ring.data_stage\[2\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 43680 7560 ) N ;
    - u_ring.data_stage\[3\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 60480 7560 ) N ;
    - _00101_ sg13g2_nand2_1 + PLACED ( 10080 11340 ) FS ;
    - _00102_ sg13g2_nand2_1 + PLACED ( 12000 11340 ) FS ;
    - _00103_ sg13g2_nand2_1 + PLACED ( 13920 11340 ) FS ;
    - _00104_ sg13g2_nand2_1 + PLACED ( 15840 11340 ) FS ;
    - _00105_ sg13g2_nand2_1 + PLACED ( 17760 11340 ) FS ;
    - _00106_ sg13g2_nand2_1 + PLACED ( 19680 11340 ) FS ;
    - hold1 sg13g2_buf_1 + PLACED ( 21600 11340 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 23520 11340 ) FS ;
    - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 27840 11340 ) FS ;
    - FILLER_0_1 sg13g2_fill_2 + PLACED ( 32160 11340 ) FS ;
    - FILLER_0_2 sg13g2_fill_2 + PLACED ( 33120 11340 ) FS ;
END COMPONENTS
END DESIGN
