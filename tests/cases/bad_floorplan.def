VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bormio_cmp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2059420 3089130 ) ;
ROW ROW_0 unithd 10120 10880 N DO 200 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 200 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 2040100 3076160 N DO 20 BY 1 STEP 460 0 ;
COMPONENTS 24 ;
    - u_strip_store_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 560000 2600000 ) FS ;
    - u_strip_store_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 560000 2117000 ) N ;
    - u_strip_store_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 560000 1634000 ) N ;
    - u_strip_store_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 560000 1151000 ) N ;
    - u_strip_store_4.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 560000 668000 ) N ;
    - u_strip_store_5.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 560000 30880 ) N ;
    - u_base_grid_0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1500000 2600000 ) N ;
    - u_base_grid_1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1500000 2117000 ) N ;
    - u_sense_buf.u_sense_buffer_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1300000 1634000 ) N ;
    - u_sense_buf.u_sense_buffer_1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1253000 1151000 ) N ;
    - u_sense_buf.u_sense_buffer_2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1300000 668000 ) N ;
    - u_sense_buf.u_sense_buffer_3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1300000 185000 ) N ;
    - filler_logic_0 sky130_fd_sc_hd__dfxtp_4 + PLACED ( 10120 10880 ) N ;
    - filler_logic_1 sky130_fd_sc_hd__dfxtp_4 + PLACED ( 19320 10880 ) N ;
    - filler_logic_2 sky130_fd_sc_hd__dfxtp_4 + PLACED ( 28520 10880 ) N ;
    - filler_logic_3 sky130_fd_sc_hd__dfxtp_4 + PLACED ( 37720 10880 ) N ;
    - filler_logic_4 sky130_fd_sc_hd__dfxtp_4 + PLACED ( 46920 10880 ) N ;
    - filler_logic_5 sky130_fd_sc_hd__dfxtp_4 + PLACED ( 56120 10880 ) N ;
    - filler_logic_6 sky130_fd_sc_hd__dfxtp_4 + PLACED ( 65320 10880 ) N ;
    - filler_logic_7 sky130_fd_sc_hd__dfxtp_4 + PLACED ( 74520 10880 ) N ;
    - filler_logic_8 sky130_fd_sc_hd__dfxtp_4 + PLACED ( 83720 10880 ) N ;
    - filler_logic_9 sky130_fd_sc_hd__dfxtp_4 + PLACED ( 92920 10880 ) N ;
    - stray_register sky130_fd_sc_hd__dfxtp_4 + PLACED ( 540000 1700000 ) N ;
    - capture_register sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 710000 3020000 ) N ;
END COMPONENTS
PINS 10 ;
    - drv_valid + NET drv_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -500 ) ( 140 500 ) + PLACED ( 140 3000000 ) N ;
    - pix_valid + NET pix_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -500 ) ( 140 500 ) + PLACED ( 140 2900000 ) N ;
    - pix_data[0] + NET pix_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -500 ) ( 140 500 ) + PLACED ( 140 2800000 ) N ;
    - pix_data[1] + NET pix_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -500 ) ( 140 500 ) + PLACED ( 140 2700000 ) N ;
    - axi_awid[0] + NET axi_awid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -500 ) ( 140 500 ) + PLACED ( 140 2000000 ) N ;
    - sns_valid + NET sns_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 1000000 3088630 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 100000 3088630 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 200000 3088630 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 300000 3088630 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 310000 3088630 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + ROUTED met3 1600 + SHAPE STRIPE ( 10120 50000 ) ( 2049300 50000 )
      NEW met5 1600 + SHAPE STRIPE ( 10120 90000 ) ( 2049300 90000 ) + USE POWER ;
END SPECIALNETS
NETS 11 ;
    - drv_valid ( PIN drv_valid ) + USE SIGNAL ;
    - pix_valid ( PIN pix_valid ) + USE SIGNAL ;
    - pix_data[0] ( PIN pix_data[0] ) + USE SIGNAL ;
    - pix_data[1] ( PIN pix_data[1] ) + USE SIGNAL ;
    - axi_awid[0] ( PIN axi_awid[0] ) + USE SIGNAL ;
    - sns_valid ( PIN sns_valid ) + USE SIGNAL ;
    - apb_psel ( PIN apb_psel ) + USE SIGNAL ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - store_dout1_0 ( u_strip_store_0.u_macro dout1[0] ) ( capture_register D ) + USE SIGNAL ;
END NETS
END DESIGN
