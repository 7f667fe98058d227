# Top floorplan of main, with no blockage below the partitions' keep-outs and a tap in a strip
VERSION 5.8 ;
DESIGN pcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 943650 163350 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 17395 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_TAPCELL_ROW_0_3451 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 351432 2160 ) N ;
    - u_port0 pcs_port + FIXED ( 2160 5400 ) N ;
    - u_port1 pcs_port + FIXED ( 239328 5400 ) N ;
    - u_port2 pcs_port + FIXED ( 476496 5400 ) N ;
    - u_port3 pcs_port + FIXED ( 713664 5400 ) N ;
END COMPONENTS
END DESIGN
