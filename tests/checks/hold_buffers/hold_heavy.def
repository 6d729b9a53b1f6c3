VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 9600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 N DO 180 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- u_egress.hold_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_egress.hold_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 2700 1080 ) N ;
- u_egress.mux0 AO22x1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
- u_egress.mux1 AO22x1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
- hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1080 1620 ) N ;
- hold2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1404 1620 ) N ;
- hold3 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1728 1620 ) N ;
- hold4 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2052 1620 ) N ;
- rebuffer5 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2376 1620 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 1080 1890 ) N ;
- FILLER_0_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 1188 1890 ) N ;
- FILLER_0_2 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 1296 1890 ) N ;
END COMPONENTS
END DESIGN
