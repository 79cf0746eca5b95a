VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN heather_aqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2220000 1708000 ) ;
COMPONENTS 7 ;
    - u_descriptor_store.u_desc0lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 47380 67260 ) N ;
    - u_descriptor_store.u_desc0hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 767740 67260 ) N ;
    - u_descriptor_store.u_desc1lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1488100 67260 ) N ;
    - u_pi_update.u_fs1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 76820 1245500 ) FS ;
    - u_drain_rate.u_fs0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1373100 1245500 ) FS ;
    - u_queue_state.u_qs0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 472880 646860 ) N ;
    - u_queue_state.u_qs1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1196000 646860 ) N ;
END COMPONENTS
BLOCKAGES 12 ;
    - PLACEMENT RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER li1 RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER mcon RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER met1 RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER via RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER met2 RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER via2 RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER met3 RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER via3 RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER met4 RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER via4 RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
    - LAYER met5 RECT ( 1920000 1408000 ) ( 2220000 1708000 ) ;
END BLOCKAGES
END DESIGN
