VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN heather_aqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2070000 1600000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4457 BY 1 STEP 460 0 ;
ROW ROW_580 unithd 10120 1588480 FS DO 3825 BY 1 STEP 460 0 ;
COMPONENTS 8 ;
    - u_drain_rate.u_fs0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 72220 113900 ) N ;
    - u_descriptor_store.u_desc0lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 592020 94860 ) N ;
    - u_descriptor_store.u_desc0hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1315140 94860 ) N ;
    - u_pi_update.u_fs1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 72220 610700 ) N ;
    - u_queue_state.u_qs0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 592020 591660 ) N ;
    - u_queue_state.u_qs1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1315140 591660 ) N ;
    - u_descriptor_store.u_desc1lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 323840 1088460 ) FS ;
    - u_descriptor_store.u_desc1hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1046960 1088460 ) FS ;
END COMPONENTS
PINS 8 ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 800000 ) N ;
    - drop_valid + NET drop_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 500 700000 ) N ;
    - deq_rsp_valid + NET deq_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -500 -150 ) ( 500 150 ) + PLACED ( 2069500 600000 ) N ;
    - ahb_sel + NET ahb_sel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 200000 1599500 ) N ;
    - ts_count[0] + NET ts_count[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 900000 1599500 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 1730000 1599500 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 1000000 500 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 1100000 500 ) N ;
END PINS
BLOCKAGES 12 ;
    - PLACEMENT RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER li1 RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER mcon RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER met1 RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER via RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER met2 RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER via2 RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER met3 RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER via3 RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER met4 RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER via4 RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
    - LAYER met5 RECT ( 1770000 1300000 ) ( 2070000 1600000 ) ;
END BLOCKAGES
NETS 8 ;
    - enq_valid ( PIN enq_valid ) + USE SIGNAL ;
    - drop_valid ( PIN drop_valid ) + USE SIGNAL ;
    - deq_rsp_valid ( PIN deq_rsp_valid ) + USE SIGNAL ;
    - ahb_sel ( PIN ahb_sel ) + USE SIGNAL
      + ROUTED met3 ( 1800000 1400000 ) ( 1900000 * ) ;
    - ts_count[0] ( PIN ts_count[0] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
END NETS
END DESIGN
