VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN larache_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3057620 2200000 ) ;
ROW ROW_0 unithd 12420 13600 N DO 6593 BY 1 STEP 460 0 ;
ROW ROW_672 unithd 12420 1841440 N DO 6593 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_residual_ring/u_bank0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 72220 715360 ) FN ;
    - u_residual_ring/u_bank1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 815580 715360 ) FN ;
    - u_residual_ring/u_bank2/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1558480 715360 ) FS ;
    - u_residual_ring/u_bank3/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2301840 715360 ) N ;
    - u_raw_ram0/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 72220 19040 ) FN ;
    - u_raw_ram1/u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 815580 59840 ) FN ;
    - u_candidate_ram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1288920 1376320 ) FS ;
    - u_packet_ram/u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1708900 65280 ) FN ;
    - u_capture/reg0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 760380 1134000 ) N ;
    - u_capture/reg1 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 780620 1200640 ) N ;
END COMPONENTS
PINS 4 ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 3057220 27540 ) N ;
    - clk_fast + NET clk_fast + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1546750 242 ) N ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -800 -1600 ) ( 800 1600 )
        + FIXED ( 3056820 40800 ) N ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -800 -1600 ) ( 800 1600 )
        + FIXED ( 3056820 68000 ) N ;
END PINS
END DESIGN
