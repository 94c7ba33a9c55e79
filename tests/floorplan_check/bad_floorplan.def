# Floorplan check input with six known faults
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN e5acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2760000 2125000 ) ;
COMPONENTS 31 ;
    - u_detector.mem sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 65320 1066100 ) E ;
    - u_history.mem1 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 595240 1688760 ) N ;
    - u_history.mem2 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1328480 1688760 ) N ;
    - u_history.mem3 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2061720 1688760 ) N ;
    - u_history.mem4 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 595240 1067760 ) FS ;
    - u_history.mem5 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1328480 1067760 ) FS ;
    - u_history.mem6 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2061720 1067760 ) FS ;
    - u_history.mem7 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 595240 633060 ) N ;
    - u_history.mem8 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1328480 633060 ) N ;
    - u_pm_engine.mem9 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 228620 18960 ) FS ;
    - u_pm_engine.mem10 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 961860 18960 ) FS ;
    - u_pm_engine.mem11 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1695100 18960 ) FS ;
    - u_pm_engine.mem12 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2061720 633060 ) N ;
    - chain0_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100050 1500000 ) N ;
    - chain0_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 120290 1500000 ) N ;
    - chain1_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 140530 1500000 ) N ;
    - chain1_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 160770 1500000 ) N ;
    - chain2_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 181010 1500000 ) N ;
    - chain2_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 201250 1500000 ) N ;
    - chain3_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 221490 1500000 ) N ;
    - chain3_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 241730 1500000 ) N ;
    - chain4_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 261970 1500000 ) N ;
    - chain4_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 282210 1500000 ) N ;
    - chain5_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 302450 1500000 ) N ;
    - chain5_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 322690 1500000 ) N ;
    - chain6_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 342930 1500000 ) N ;
    - chain6_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 363170 1500000 ) N ;
    - chain7_flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 383410 1500000 ) N ;
    - chain7_flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 403650 1500000 ) N ;
    - chain7_flop2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 423890 1500000 ) N ;
    - stray_buffer sky130_fd_sc_hd__buf_2 + PLACED ( 2600020 100640 ) N ;
END COMPONENTS
PINS 18 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 20010 242 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 40010 242 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 22310 242 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 42310 242 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 24610 242 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 44610 242 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 26910 242 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 46910 242 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 29210 242 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 49210 242 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 31510 242 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 51510 242 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 33810 242 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 53810 242 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 36110 242 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 56110 242 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 30010 2124758 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 50010 2124758 ) N ;
END PINS
NETS 27 ;
    - chain0_net0 ( PIN scan_in[0] ) ( chain0_flop0 SCD ) + USE SIGNAL ;
    - chain0_net1 ( chain0_flop0 Q ) ( chain0_flop1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( chain0_flop1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - chain1_net0 ( PIN scan_in[1] ) ( chain1_flop0 SCD ) + USE SIGNAL ;
    - chain1_net1 ( chain1_flop0 Q ) ( chain1_flop1 SCD ) + USE SIGNAL ;
    - scan_out[1] ( chain1_flop1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - chain2_net0 ( PIN scan_in[2] ) ( chain2_flop0 SCD ) + USE SIGNAL ;
    - chain2_net1 ( chain2_flop0 Q ) ( chain2_flop1 SCD ) + USE SIGNAL ;
    - scan_out[2] ( chain2_flop1 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - chain3_net0 ( PIN scan_in[3] ) ( chain3_flop0 SCD ) + USE SIGNAL ;
    - chain3_net1 ( chain3_flop0 Q ) ( chain3_flop1 SCD ) + USE SIGNAL ;
    - scan_out[3] ( chain3_flop1 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - chain4_net0 ( PIN scan_in[4] ) ( chain4_flop0 SCD ) + USE SIGNAL ;
    - chain4_net1 ( chain4_flop0 Q ) ( chain4_flop1 SCD ) + USE SIGNAL ;
    - scan_out[4] ( chain4_flop1 Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - chain5_net0 ( PIN scan_in[5] ) ( chain5_flop0 SCD ) + USE SIGNAL ;
    - chain5_net1 ( chain5_flop0 Q ) ( chain5_flop1 SCD ) + USE SIGNAL ;
    - scan_out[5] ( chain5_flop1 Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - chain6_net0 ( PIN scan_in[6] ) ( chain6_flop0 SCD ) + USE SIGNAL ;
    - chain6_net1 ( chain6_flop0 Q ) ( chain6_flop1 SCD ) + USE SIGNAL ;
    - scan_out[6] ( chain6_flop1 Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - chain7_net0 ( PIN scan_in[7] ) ( chain7_flop0 SCD ) + USE SIGNAL ;
    - chain7_net1 ( chain7_flop0 Q ) ( chain7_flop1 SCD ) + USE SIGNAL ;
    - chain7_net2 ( chain7_flop1 Q ) ( chain7_flop2 SCD ) + USE SIGNAL ;
    - scan_out[7] ( chain7_flop2 Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - smp_valid ( PIN smp_valid ) ( stray_buffer A ) + USE SIGNAL
      + ROUTED met5 0 ( 30010 2124758 ) ( 30010 2000000 ) ;
    - cmd_valid ( PIN cmd_valid ) + USE SIGNAL ;
END NETS
END DESIGN
