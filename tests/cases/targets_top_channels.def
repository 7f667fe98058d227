# Top layout whose last partition channel is too wide
VERSION 5.8 ;
DESIGN pcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 400000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 18440 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 397570 FS DO 18440 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_port0 pcs_port + FIXED ( 10000 10000 ) N ;
    - u_port1 pcs_port + FIXED ( 257600 10000 ) N ;
    - u_port2 pcs_port + FIXED ( 505200 10000 ) N ;
    - u_port3 pcs_port + FIXED ( 757800 10000 ) N ;
    - u_stats fakeregfile_64x64 + FIXED ( 100000 250000 ) N ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 300000 300000 ) N ;
END COMPONENTS
END DESIGN
