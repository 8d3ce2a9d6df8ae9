VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN larache_rx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3057620 2200000 ) ;
ROW ROW_0 unithd 12420 13600 N DO 6593 BY 1 STEP 460 0 ;
ROW ROW_672 unithd 12420 1841440 N DO 6593 BY 1 STEP 460 0 ;
COMPONENTS 42 ;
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
    - u_clock_reset/u_gate_mem/u_cell sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 2401200 1512320 ) N ;
    - u_clock_reset/u_gate_sym/u_cell sky130_fd_sc_hd__sdlclkp_4 + PLACED ( 2415000 1512320 ) N ;
    - u_clock_reset/u_pclk_mux/u_cell sky130_fd_sc_hd__mux2_4 + PLACED ( 2428800 1512320 ) N ;
    - u_clock_tree/buf0 sky130_fd_sc_hd__clkbuf_4 + PLACED ( 2442600 1512320 ) N ;
    - u_scan/en_buf sky130_fd_sc_hd__buf_2 + PLACED ( 2456400 1512320 ) N ;
    - u_scan/in_buf0 sky130_fd_sc_hd__buf_2 + PLACED ( 2470200 1512320 ) N ;
    - u_scan/out_buf0 sky130_fd_sc_hd__buf_2 + PLACED ( 2401200 1523200 ) N ;
    - u_tie sky130_fd_sc_hd__conb_1 + PLACED ( 2415000 1523200 ) N ;
    - u_apb/reg0 sky130_fd_sc_hd__dfxtp_1 + PLACED ( 2428800 1523200 ) N ;
    - u_fast/reg00 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2442600 1523200 ) N ;
    - u_fast/reg01 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2456400 1523200 ) N ;
    - u_fast/reg02 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2470200 1523200 ) N ;
    - u_fast/reg10 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2401200 1534080 ) N ;
    - u_fast/reg11 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2415000 1534080 ) N ;
    - u_fast/reg12 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2428800 1534080 ) N ;
    - u_fast/reg20 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2442600 1534080 ) N ;
    - u_fast/reg21 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2456400 1534080 ) N ;
    - u_fast/reg22 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2470200 1534080 ) N ;
    - u_fast/reg23 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2401200 1544960 ) N ;
    - u_fast/reg24 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2415000 1544960 ) N ;
    - u_mem/reg30 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2428800 1544960 ) N ;
    - u_sym/reg39 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2442600 1544960 ) N ;
    - u_mem/reg31 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2456400 1544960 ) N ;
    - u_mem/reg40 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2470200 1544960 ) N ;
    - u_mem/reg41 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2401200 1555840 ) N ;
    - u_mem/reg42 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2415000 1555840 ) N ;
    - u_mem/reg50 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2428800 1555840 ) N ;
    - u_mem/reg51 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2442600 1555840 ) N ;
    - u_mem/reg52 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2456400 1555840 ) N ;
    - u_mem/reg60 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2470200 1555840 ) N ;
    - u_sym/reg70 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2401200 1566720 ) N ;
    - u_sym/reg71 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2415000 1566720 ) N ;
END COMPONENTS
PINS 23 ;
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
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1800030 242 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1827630 242 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1855230 242 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1882830 242 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1910430 242 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1938030 242 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1965630 242 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1993230 242 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2020830 242 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2048430 242 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2076030 242 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2103630 242 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2131230 242 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2158830 242 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2186430 242 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2214030 242 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2241630 242 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2269230 242 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1500150 2199758 ) N ;
END PINS
NETS 44 ;
    - apb_data ( u_apb/reg0 Q ) ( u_sym/reg71 D ) + USE SIGNAL ;
    - clk_fast ( PIN clk_fast ) ( u_clock_reset/u_gate_mem/u_cell CLK ) ( u_clock_reset/u_gate_sym/u_cell CLK ) ( u_clock_reset/u_pclk_mux/u_cell A1 ) ( u_clock_tree/buf0 A ) + USE SIGNAL ;
    - clk_fast_tree ( u_clock_tree/buf0 X ) ( u_fast/reg00 CLK ) ( u_fast/reg01 CLK ) ( u_fast/reg02 CLK ) ( u_fast/reg10 CLK ) ( u_fast/reg11 CLK ) ( u_fast/reg12 CLK ) ( u_fast/reg20 CLK ) ( u_fast/reg21 CLK ) ( u_fast/reg22 CLK ) ( u_fast/reg23 CLK ) ( u_fast/reg24 CLK ) + USE SIGNAL ;
    - clk_mem ( u_clock_reset/u_gate_mem/u_cell GCLK ) ( u_mem/reg30 CLK ) ( u_mem/reg31 CLK ) ( u_mem/reg40 CLK ) ( u_mem/reg41 CLK ) ( u_mem/reg42 CLK ) ( u_mem/reg50 CLK ) ( u_mem/reg51 CLK ) ( u_mem/reg52 CLK ) ( u_mem/reg60 CLK ) + USE SIGNAL ;
    - clk_sym ( u_clock_reset/u_gate_sym/u_cell GCLK ) ( u_sym/reg39 CLK ) ( u_sym/reg70 CLK ) ( u_sym/reg71 CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_clock_reset/u_pclk_mux/u_cell A0 ) + USE SIGNAL ;
    - pclk_muxed ( u_clock_reset/u_pclk_mux/u_cell X ) ( u_apb/reg0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_scan/en_buf A ) + USE SIGNAL ;
    - scan_en_tree ( u_scan/en_buf X ) ( u_fast/reg00 SCE ) ( u_fast/reg01 SCE ) ( u_fast/reg02 SCE ) ( u_fast/reg10 SCE ) ( u_fast/reg12 SCE ) ( u_fast/reg20 SCE ) ( u_fast/reg21 SCE ) ( u_fast/reg22 SCE ) ( u_fast/reg23 SCE ) ( u_fast/reg24 SCE ) ( u_mem/reg30 SCE ) ( u_sym/reg39 SCE ) ( u_mem/reg31 SCE ) ( u_mem/reg40 SCE ) ( u_mem/reg41 SCE ) ( u_mem/reg42 SCE ) ( u_mem/reg50 SCE ) ( u_mem/reg51 SCE ) ( u_mem/reg52 SCE ) ( u_mem/reg60 SCE ) ( u_sym/reg70 SCE ) ( u_sym/reg71 SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan/in_buf0 A ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_fast/reg10 SCD ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_fast/reg20 SCD ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_mem/reg30 SCD ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_mem/reg40 SCD ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_mem/reg50 SCD ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_sym/reg70 SCD ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_clock_reset/u_pclk_mux/u_cell S ) ( u_clock_reset/u_gate_mem/u_cell SCE ) ( u_clock_reset/u_gate_sym/u_cell SCE ) ( u_fast/reg11 SCE ) + USE SIGNAL ;
    - scan_out[0] ( u_scan/out_buf0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_fast/reg12 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( u_fast/reg24 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_out[3] ( u_mem/reg31 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_out[4] ( u_mem/reg42 Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_out[5] ( u_mem/reg52 Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_out[6] ( u_mem/reg60 Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_out[7] ( u_sym/reg71 Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - tie_low ( u_tie LO ) ( u_apb/reg0 D ) ( u_fast/reg00 D ) ( u_fast/reg01 D ) ( u_fast/reg02 D ) ( u_fast/reg10 D ) ( u_fast/reg11 D ) ( u_fast/reg12 D ) ( u_fast/reg20 D ) ( u_fast/reg21 D ) ( u_fast/reg22 D ) ( u_fast/reg23 D ) ( u_fast/reg24 D ) ( u_mem/reg30 D ) ( u_sym/reg39 D ) ( u_mem/reg31 D ) ( u_mem/reg40 D ) ( u_mem/reg41 D ) ( u_mem/reg42 D ) ( u_mem/reg41 SCD ) ( u_mem/reg50 D ) ( u_mem/reg51 D ) ( u_mem/reg52 D ) ( u_mem/reg60 D ) ( u_sym/reg70 D ) + USE SIGNAL ;
    - u_fast/reg00_q ( u_fast/reg00 Q ) ( u_fast/reg01 SCD ) + USE SIGNAL ;
    - u_fast/reg01_q ( u_fast/reg01 Q ) ( u_fast/reg02 SCD ) + USE SIGNAL ;
    - u_fast/reg02_q ( u_fast/reg02 Q ) ( u_scan/out_buf0 A ) + USE SIGNAL ;
    - u_fast/reg10_q ( u_fast/reg10 Q ) ( u_fast/reg11 SCD ) + USE SIGNAL ;
    - u_fast/reg11_q ( u_fast/reg11 Q ) ( u_fast/reg12 SCD ) + USE SIGNAL ;
    - u_fast/reg20_q ( u_fast/reg20 Q ) ( u_fast/reg21 SCD ) + USE SIGNAL ;
    - u_fast/reg21_q ( u_fast/reg21 Q ) ( u_fast/reg22 SCD ) + USE SIGNAL ;
    - u_fast/reg22_q ( u_fast/reg22 Q ) ( u_fast/reg23 SCD ) + USE SIGNAL ;
    - u_fast/reg23_q ( u_fast/reg23 Q ) ( u_fast/reg24 SCD ) + USE SIGNAL ;
    - u_mem/reg30_q ( u_mem/reg30 Q ) ( u_sym/reg39 SCD ) + USE SIGNAL ;
    - u_mem/reg40_q ( u_mem/reg40 Q ) + USE SIGNAL ;
    - u_mem/reg41_q ( u_mem/reg41 Q ) ( u_mem/reg42 SCD ) + USE SIGNAL ;
    - u_mem/reg50_q ( u_mem/reg50 Q ) ( u_mem/reg51 SCD ) + USE SIGNAL ;
    - u_mem/reg51_q ( u_mem/reg51 Q ) ( u_mem/reg52 SCD ) ( u_mem/reg60 SCD ) + USE SIGNAL ;
    - u_scan/in_buf0_x ( u_scan/in_buf0 X ) ( u_fast/reg00 SCD ) + USE SIGNAL ;
    - u_sym/reg39_q ( u_sym/reg39 Q ) ( u_mem/reg31 SCD ) + USE SIGNAL ;
    - u_sym/reg70_q ( u_sym/reg70 Q ) ( u_sym/reg71 SCD ) + USE SIGNAL ;
END NETS
END DESIGN
