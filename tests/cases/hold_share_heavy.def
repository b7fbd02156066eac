VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drv_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10880 ) ;
COMPONENTS 5 ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 1380 2720 ) N ;
    - u_sweep/hold2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 5060 2720 ) N ;
    - _0001_ sky130_fd_sc_hd__nand2_1 + PLACED ( 8740 2720 ) N ;
    - TAP_TAPCELL_ROW_1_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + FIXED ( 460 2720 ) N ;
    - FILLER_1_1 sky130_fd_sc_hd__fill_8 + PLACED ( 10580 2720 ) N ;
END COMPONENTS
END DESIGN
