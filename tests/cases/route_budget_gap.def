VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN heather_aqm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2220000 1708000 ) ;
COMPONENTS 128 ;
    - u_descriptor_store.u_desc0lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 47380 67260 ) N ;
    - u_descriptor_store.u_desc0hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 767740 67260 ) N ;
    - u_descriptor_store.u_desc1lo.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1488100 67260 ) N ;
    - u_pi_update.u_fs1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 76820 1245500 ) FS ;
    - u_descriptor_store.u_desc1hi.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 623300 1226460 ) FS ;
    - u_drain_rate.u_fs0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1373100 1245500 ) FS ;
    - u_queue_state.u_qs0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 472880 646860 ) N ;
    - u_queue_state.u_qs1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1196000 646860 ) N ;
    - gap_driver_0 sky130_fd_sc_hd__buf_1 + PLACED ( 733000 13600 ) N ;
    - gap_load_0 sky130_fd_sc_hd__buf_1 + PLACED ( 733000 500480 ) N ;
    - gap_driver_1 sky130_fd_sc_hd__buf_1 + PLACED ( 735760 13600 ) N ;
    - gap_load_1 sky130_fd_sc_hd__buf_1 + PLACED ( 735760 500480 ) N ;
    - gap_driver_2 sky130_fd_sc_hd__buf_1 + PLACED ( 738520 13600 ) N ;
    - gap_load_2 sky130_fd_sc_hd__buf_1 + PLACED ( 738520 500480 ) N ;
    - gap_driver_3 sky130_fd_sc_hd__buf_1 + PLACED ( 741280 13600 ) N ;
    - gap_load_3 sky130_fd_sc_hd__buf_1 + PLACED ( 741280 500480 ) N ;
    - gap_driver_4 sky130_fd_sc_hd__buf_1 + PLACED ( 744040 13600 ) N ;
    - gap_load_4 sky130_fd_sc_hd__buf_1 + PLACED ( 744040 500480 ) N ;
    - gap_driver_5 sky130_fd_sc_hd__buf_1 + PLACED ( 746800 13600 ) N ;
    - gap_load_5 sky130_fd_sc_hd__buf_1 + PLACED ( 746800 500480 ) N ;
    - gap_driver_6 sky130_fd_sc_hd__buf_1 + PLACED ( 749560 13600 ) N ;
    - gap_load_6 sky130_fd_sc_hd__buf_1 + PLACED ( 749560 500480 ) N ;
    - gap_driver_7 sky130_fd_sc_hd__buf_1 + PLACED ( 752320 13600 ) N ;
    - gap_load_7 sky130_fd_sc_hd__buf_1 + PLACED ( 752320 500480 ) N ;
    - gap_driver_8 sky130_fd_sc_hd__buf_1 + PLACED ( 755080 13600 ) N ;
    - gap_load_8 sky130_fd_sc_hd__buf_1 + PLACED ( 755080 500480 ) N ;
    - gap_driver_9 sky130_fd_sc_hd__buf_1 + PLACED ( 757840 13600 ) N ;
    - gap_load_9 sky130_fd_sc_hd__buf_1 + PLACED ( 757840 500480 ) N ;
    - gap_driver_10 sky130_fd_sc_hd__buf_1 + PLACED ( 760600 13600 ) N ;
    - gap_load_10 sky130_fd_sc_hd__buf_1 + PLACED ( 760600 500480 ) N ;
    - gap_driver_11 sky130_fd_sc_hd__buf_1 + PLACED ( 763360 13600 ) N ;
    - gap_load_11 sky130_fd_sc_hd__buf_1 + PLACED ( 763360 500480 ) N ;
    - gap_driver_12 sky130_fd_sc_hd__buf_1 + PLACED ( 733000 16320 ) N ;
    - gap_load_12 sky130_fd_sc_hd__buf_1 + PLACED ( 733000 503200 ) N ;
    - gap_driver_13 sky130_fd_sc_hd__buf_1 + PLACED ( 735760 16320 ) N ;
    - gap_load_13 sky130_fd_sc_hd__buf_1 + PLACED ( 735760 503200 ) N ;
    - gap_driver_14 sky130_fd_sc_hd__buf_1 + PLACED ( 738520 16320 ) N ;
    - gap_load_14 sky130_fd_sc_hd__buf_1 + PLACED ( 738520 503200 ) N ;
    - gap_driver_15 sky130_fd_sc_hd__buf_1 + PLACED ( 741280 16320 ) N ;
    - gap_load_15 sky130_fd_sc_hd__buf_1 + PLACED ( 741280 503200 ) N ;
    - gap_driver_16 sky130_fd_sc_hd__buf_1 + PLACED ( 744040 16320 ) N ;
    - gap_load_16 sky130_fd_sc_hd__buf_1 + PLACED ( 744040 503200 ) N ;
    - gap_driver_17 sky130_fd_sc_hd__buf_1 + PLACED ( 746800 16320 ) N ;
    - gap_load_17 sky130_fd_sc_hd__buf_1 + PLACED ( 746800 503200 ) N ;
    - gap_driver_18 sky130_fd_sc_hd__buf_1 + PLACED ( 749560 16320 ) N ;
    - gap_load_18 sky130_fd_sc_hd__buf_1 + PLACED ( 749560 503200 ) N ;
    - gap_driver_19 sky130_fd_sc_hd__buf_1 + PLACED ( 752320 16320 ) N ;
    - gap_load_19 sky130_fd_sc_hd__buf_1 + PLACED ( 752320 503200 ) N ;
    - gap_driver_20 sky130_fd_sc_hd__buf_1 + PLACED ( 755080 16320 ) N ;
    - gap_load_20 sky130_fd_sc_hd__buf_1 + PLACED ( 755080 503200 ) N ;
    - gap_driver_21 sky130_fd_sc_hd__buf_1 + PLACED ( 757840 16320 ) N ;
    - gap_load_21 sky130_fd_sc_hd__buf_1 + PLACED ( 757840 503200 ) N ;
    - gap_driver_22 sky130_fd_sc_hd__buf_1 + PLACED ( 760600 16320 ) N ;
    - gap_load_22 sky130_fd_sc_hd__buf_1 + PLACED ( 760600 503200 ) N ;
    - gap_driver_23 sky130_fd_sc_hd__buf_1 + PLACED ( 763360 16320 ) N ;
    - gap_load_23 sky130_fd_sc_hd__buf_1 + PLACED ( 763360 503200 ) N ;
    - gap_driver_24 sky130_fd_sc_hd__buf_1 + PLACED ( 733000 19040 ) N ;
    - gap_load_24 sky130_fd_sc_hd__buf_1 + PLACED ( 733000 505920 ) N ;
    - gap_driver_25 sky130_fd_sc_hd__buf_1 + PLACED ( 735760 19040 ) N ;
    - gap_load_25 sky130_fd_sc_hd__buf_1 + PLACED ( 735760 505920 ) N ;
    - gap_driver_26 sky130_fd_sc_hd__buf_1 + PLACED ( 738520 19040 ) N ;
    - gap_load_26 sky130_fd_sc_hd__buf_1 + PLACED ( 738520 505920 ) N ;
    - gap_driver_27 sky130_fd_sc_hd__buf_1 + PLACED ( 741280 19040 ) N ;
    - gap_load_27 sky130_fd_sc_hd__buf_1 + PLACED ( 741280 505920 ) N ;
    - gap_driver_28 sky130_fd_sc_hd__buf_1 + PLACED ( 744040 19040 ) N ;
    - gap_load_28 sky130_fd_sc_hd__buf_1 + PLACED ( 744040 505920 ) N ;
    - gap_driver_29 sky130_fd_sc_hd__buf_1 + PLACED ( 746800 19040 ) N ;
    - gap_load_29 sky130_fd_sc_hd__buf_1 + PLACED ( 746800 505920 ) N ;
    - gap_driver_30 sky130_fd_sc_hd__buf_1 + PLACED ( 749560 19040 ) N ;
    - gap_load_30 sky130_fd_sc_hd__buf_1 + PLACED ( 749560 505920 ) N ;
    - gap_driver_31 sky130_fd_sc_hd__buf_1 + PLACED ( 752320 19040 ) N ;
    - gap_load_31 sky130_fd_sc_hd__buf_1 + PLACED ( 752320 505920 ) N ;
    - gap_driver_32 sky130_fd_sc_hd__buf_1 + PLACED ( 755080 19040 ) N ;
    - gap_load_32 sky130_fd_sc_hd__buf_1 + PLACED ( 755080 505920 ) N ;
    - gap_driver_33 sky130_fd_sc_hd__buf_1 + PLACED ( 757840 19040 ) N ;
    - gap_load_33 sky130_fd_sc_hd__buf_1 + PLACED ( 757840 505920 ) N ;
    - gap_driver_34 sky130_fd_sc_hd__buf_1 + PLACED ( 760600 19040 ) N ;
    - gap_load_34 sky130_fd_sc_hd__buf_1 + PLACED ( 760600 505920 ) N ;
    - gap_driver_35 sky130_fd_sc_hd__buf_1 + PLACED ( 763360 19040 ) N ;
    - gap_load_35 sky130_fd_sc_hd__buf_1 + PLACED ( 763360 505920 ) N ;
    - gap_driver_36 sky130_fd_sc_hd__buf_1 + PLACED ( 733000 21760 ) N ;
    - gap_load_36 sky130_fd_sc_hd__buf_1 + PLACED ( 733000 508640 ) N ;
    - gap_driver_37 sky130_fd_sc_hd__buf_1 + PLACED ( 735760 21760 ) N ;
    - gap_load_37 sky130_fd_sc_hd__buf_1 + PLACED ( 735760 508640 ) N ;
    - gap_driver_38 sky130_fd_sc_hd__buf_1 + PLACED ( 738520 21760 ) N ;
    - gap_load_38 sky130_fd_sc_hd__buf_1 + PLACED ( 738520 508640 ) N ;
    - gap_driver_39 sky130_fd_sc_hd__buf_1 + PLACED ( 741280 21760 ) N ;
    - gap_load_39 sky130_fd_sc_hd__buf_1 + PLACED ( 741280 508640 ) N ;
    - gap_driver_40 sky130_fd_sc_hd__buf_1 + PLACED ( 744040 21760 ) N ;
    - gap_load_40 sky130_fd_sc_hd__buf_1 + PLACED ( 744040 508640 ) N ;
    - gap_driver_41 sky130_fd_sc_hd__buf_1 + PLACED ( 746800 21760 ) N ;
    - gap_load_41 sky130_fd_sc_hd__buf_1 + PLACED ( 746800 508640 ) N ;
    - gap_driver_42 sky130_fd_sc_hd__buf_1 + PLACED ( 749560 21760 ) N ;
    - gap_load_42 sky130_fd_sc_hd__buf_1 + PLACED ( 749560 508640 ) N ;
    - gap_driver_43 sky130_fd_sc_hd__buf_1 + PLACED ( 752320 21760 ) N ;
    - gap_load_43 sky130_fd_sc_hd__buf_1 + PLACED ( 752320 508640 ) N ;
    - gap_driver_44 sky130_fd_sc_hd__buf_1 + PLACED ( 755080 21760 ) N ;
    - gap_load_44 sky130_fd_sc_hd__buf_1 + PLACED ( 755080 508640 ) N ;
    - gap_driver_45 sky130_fd_sc_hd__buf_1 + PLACED ( 757840 21760 ) N ;
    - gap_load_45 sky130_fd_sc_hd__buf_1 + PLACED ( 757840 508640 ) N ;
    - gap_driver_46 sky130_fd_sc_hd__buf_1 + PLACED ( 760600 21760 ) N ;
    - gap_load_46 sky130_fd_sc_hd__buf_1 + PLACED ( 760600 508640 ) N ;
    - gap_driver_47 sky130_fd_sc_hd__buf_1 + PLACED ( 763360 21760 ) N ;
    - gap_load_47 sky130_fd_sc_hd__buf_1 + PLACED ( 763360 508640 ) N ;
    - gap_driver_48 sky130_fd_sc_hd__buf_1 + PLACED ( 733000 24480 ) N ;
    - gap_load_48 sky130_fd_sc_hd__buf_1 + PLACED ( 733000 511360 ) N ;
    - gap_driver_49 sky130_fd_sc_hd__buf_1 + PLACED ( 735760 24480 ) N ;
    - gap_load_49 sky130_fd_sc_hd__buf_1 + PLACED ( 735760 511360 ) N ;
    - gap_driver_50 sky130_fd_sc_hd__buf_1 + PLACED ( 738520 24480 ) N ;
    - gap_load_50 sky130_fd_sc_hd__buf_1 + PLACED ( 738520 511360 ) N ;
    - gap_driver_51 sky130_fd_sc_hd__buf_1 + PLACED ( 741280 24480 ) N ;
    - gap_load_51 sky130_fd_sc_hd__buf_1 + PLACED ( 741280 511360 ) N ;
    - gap_driver_52 sky130_fd_sc_hd__buf_1 + PLACED ( 744040 24480 ) N ;
    - gap_load_52 sky130_fd_sc_hd__buf_1 + PLACED ( 744040 511360 ) N ;
    - gap_driver_53 sky130_fd_sc_hd__buf_1 + PLACED ( 746800 24480 ) N ;
    - gap_load_53 sky130_fd_sc_hd__buf_1 + PLACED ( 746800 511360 ) N ;
    - gap_driver_54 sky130_fd_sc_hd__buf_1 + PLACED ( 749560 24480 ) N ;
    - gap_load_54 sky130_fd_sc_hd__buf_1 + PLACED ( 749560 511360 ) N ;
    - gap_driver_55 sky130_fd_sc_hd__buf_1 + PLACED ( 752320 24480 ) N ;
    - gap_load_55 sky130_fd_sc_hd__buf_1 + PLACED ( 752320 511360 ) N ;
    - gap_driver_56 sky130_fd_sc_hd__buf_1 + PLACED ( 755080 24480 ) N ;
    - gap_load_56 sky130_fd_sc_hd__buf_1 + PLACED ( 755080 511360 ) N ;
    - gap_driver_57 sky130_fd_sc_hd__buf_1 + PLACED ( 757840 24480 ) N ;
    - gap_load_57 sky130_fd_sc_hd__buf_1 + PLACED ( 757840 511360 ) N ;
    - gap_driver_58 sky130_fd_sc_hd__buf_1 + PLACED ( 760600 24480 ) N ;
    - gap_load_58 sky130_fd_sc_hd__buf_1 + PLACED ( 760600 511360 ) N ;
    - gap_driver_59 sky130_fd_sc_hd__buf_1 + PLACED ( 763360 24480 ) N ;
    - gap_load_59 sky130_fd_sc_hd__buf_1 + PLACED ( 763360 511360 ) N ;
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
NETS 60 ;
    - gap_net_0 ( gap_driver_0 X ) ( gap_load_0 A ) + USE SIGNAL ;
    - gap_net_1 ( gap_driver_1 X ) ( gap_load_1 A ) + USE SIGNAL ;
    - gap_net_2 ( gap_driver_2 X ) ( gap_load_2 A ) + USE SIGNAL ;
    - gap_net_3 ( gap_driver_3 X ) ( gap_load_3 A ) + USE SIGNAL ;
    - gap_net_4 ( gap_driver_4 X ) ( gap_load_4 A ) + USE SIGNAL ;
    - gap_net_5 ( gap_driver_5 X ) ( gap_load_5 A ) + USE SIGNAL ;
    - gap_net_6 ( gap_driver_6 X ) ( gap_load_6 A ) + USE SIGNAL ;
    - gap_net_7 ( gap_driver_7 X ) ( gap_load_7 A ) + USE SIGNAL ;
    - gap_net_8 ( gap_driver_8 X ) ( gap_load_8 A ) + USE SIGNAL ;
    - gap_net_9 ( gap_driver_9 X ) ( gap_load_9 A ) + USE SIGNAL ;
    - gap_net_10 ( gap_driver_10 X ) ( gap_load_10 A ) + USE SIGNAL ;
    - gap_net_11 ( gap_driver_11 X ) ( gap_load_11 A ) + USE SIGNAL ;
    - gap_net_12 ( gap_driver_12 X ) ( gap_load_12 A ) + USE SIGNAL ;
    - gap_net_13 ( gap_driver_13 X ) ( gap_load_13 A ) + USE SIGNAL ;
    - gap_net_14 ( gap_driver_14 X ) ( gap_load_14 A ) + USE SIGNAL ;
    - gap_net_15 ( gap_driver_15 X ) ( gap_load_15 A ) + USE SIGNAL ;
    - gap_net_16 ( gap_driver_16 X ) ( gap_load_16 A ) + USE SIGNAL ;
    - gap_net_17 ( gap_driver_17 X ) ( gap_load_17 A ) + USE SIGNAL ;
    - gap_net_18 ( gap_driver_18 X ) ( gap_load_18 A ) + USE SIGNAL ;
    - gap_net_19 ( gap_driver_19 X ) ( gap_load_19 A ) + USE SIGNAL ;
    - gap_net_20 ( gap_driver_20 X ) ( gap_load_20 A ) + USE SIGNAL ;
    - gap_net_21 ( gap_driver_21 X ) ( gap_load_21 A ) + USE SIGNAL ;
    - gap_net_22 ( gap_driver_22 X ) ( gap_load_22 A ) + USE SIGNAL ;
    - gap_net_23 ( gap_driver_23 X ) ( gap_load_23 A ) + USE SIGNAL ;
    - gap_net_24 ( gap_driver_24 X ) ( gap_load_24 A ) + USE SIGNAL ;
    - gap_net_25 ( gap_driver_25 X ) ( gap_load_25 A ) + USE SIGNAL ;
    - gap_net_26 ( gap_driver_26 X ) ( gap_load_26 A ) + USE SIGNAL ;
    - gap_net_27 ( gap_driver_27 X ) ( gap_load_27 A ) + USE SIGNAL ;
    - gap_net_28 ( gap_driver_28 X ) ( gap_load_28 A ) + USE SIGNAL ;
    - gap_net_29 ( gap_driver_29 X ) ( gap_load_29 A ) + USE SIGNAL ;
    - gap_net_30 ( gap_driver_30 X ) ( gap_load_30 A ) + USE SIGNAL ;
    - gap_net_31 ( gap_driver_31 X ) ( gap_load_31 A ) + USE SIGNAL ;
    - gap_net_32 ( gap_driver_32 X ) ( gap_load_32 A ) + USE SIGNAL ;
    - gap_net_33 ( gap_driver_33 X ) ( gap_load_33 A ) + USE SIGNAL ;
    - gap_net_34 ( gap_driver_34 X ) ( gap_load_34 A ) + USE SIGNAL ;
    - gap_net_35 ( gap_driver_35 X ) ( gap_load_35 A ) + USE SIGNAL ;
    - gap_net_36 ( gap_driver_36 X ) ( gap_load_36 A ) + USE SIGNAL ;
    - gap_net_37 ( gap_driver_37 X ) ( gap_load_37 A ) + USE SIGNAL ;
    - gap_net_38 ( gap_driver_38 X ) ( gap_load_38 A ) + USE SIGNAL ;
    - gap_net_39 ( gap_driver_39 X ) ( gap_load_39 A ) + USE SIGNAL ;
    - gap_net_40 ( gap_driver_40 X ) ( gap_load_40 A ) + USE SIGNAL ;
    - gap_net_41 ( gap_driver_41 X ) ( gap_load_41 A ) + USE SIGNAL ;
    - gap_net_42 ( gap_driver_42 X ) ( gap_load_42 A ) + USE SIGNAL ;
    - gap_net_43 ( gap_driver_43 X ) ( gap_load_43 A ) + USE SIGNAL ;
    - gap_net_44 ( gap_driver_44 X ) ( gap_load_44 A ) + USE SIGNAL ;
    - gap_net_45 ( gap_driver_45 X ) ( gap_load_45 A ) + USE SIGNAL ;
    - gap_net_46 ( gap_driver_46 X ) ( gap_load_46 A ) + USE SIGNAL ;
    - gap_net_47 ( gap_driver_47 X ) ( gap_load_47 A ) + USE SIGNAL ;
    - gap_net_48 ( gap_driver_48 X ) ( gap_load_48 A ) + USE SIGNAL ;
    - gap_net_49 ( gap_driver_49 X ) ( gap_load_49 A ) + USE SIGNAL ;
    - gap_net_50 ( gap_driver_50 X ) ( gap_load_50 A ) + USE SIGNAL ;
    - gap_net_51 ( gap_driver_51 X ) ( gap_load_51 A ) + USE SIGNAL ;
    - gap_net_52 ( gap_driver_52 X ) ( gap_load_52 A ) + USE SIGNAL ;
    - gap_net_53 ( gap_driver_53 X ) ( gap_load_53 A ) + USE SIGNAL ;
    - gap_net_54 ( gap_driver_54 X ) ( gap_load_54 A ) + USE SIGNAL ;
    - gap_net_55 ( gap_driver_55 X ) ( gap_load_55 A ) + USE SIGNAL ;
    - gap_net_56 ( gap_driver_56 X ) ( gap_load_56 A ) + USE SIGNAL ;
    - gap_net_57 ( gap_driver_57 X ) ( gap_load_57 A ) + USE SIGNAL ;
    - gap_net_58 ( gap_driver_58 X ) ( gap_load_58 A ) + USE SIGNAL ;
    - gap_net_59 ( gap_driver_59 X ) ( gap_load_59 A ) + USE SIGNAL ;
END NETS
END DESIGN
