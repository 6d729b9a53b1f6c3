VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saimaa_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171234 138240 ) ;
ROW ROW_0 asap7sc7p5t 2700 2700 N DO 3071 BY 1 STEP 54 0 ;
ROW ROW_491 asap7sc7p5t 2700 135270 N DO 3071 BY 1 STEP 54 0 ;
COMPONENTS 20 ;
- u_corner_turn.u_ram_a0.u_macro fakeram7_64x28 + FIXED ( 18576 81000 ) FS ;
- u_corner_turn.u_ram_a1.u_macro fakeram7_64x28 + FIXED ( 18576 73440 ) N ;
- u_corner_turn.u_ram_b0.u_macro fakeram7_64x28 + FIXED ( 18576 65880 ) FS ;
- u_corner_turn.u_ram_b1.u_macro fakeram7_64x28 + FIXED ( 18576 58320 ) N ;
- u_deinterleaver.u_macro0.u_macro fakeram_256x128 + FIXED ( 42930 3240 ) S ;
- u_deinterleaver.u_macro1.u_macro fakeram_256x128 + FIXED ( 67662 3240 ) FS ;
- u_deinterleaver.u_macro2.u_macro fakeram_256x128 + FIXED ( 88398 3240 ) S ;
- u_deinterleaver.u_macro3.u_macro fakeram_256x128 + FIXED ( 113076 3240 ) FS ;
- u_viterbi.u_surv0.u_macro fakeram7_128x64 + FIXED ( 139806 88560 ) N ;
- u_viterbi.u_surv1.u_macro fakeram7_128x64 + FIXED ( 139806 113400 ) FS ;
- u_corner_turn.u_ram_a0.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 15174 64800 ) FN ;
- u_corner_turn.u_ram_a1.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 15174 64530 ) S ;
- u_corner_turn.u_ram_b0.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 14742 62910 ) S ;
- u_corner_turn.u_ram_b1.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 14742 62100 ) FN ;
- u_deinterleaver.u_macro0.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 62046 72630 ) S ;
- u_deinterleaver.u_macro1.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 64152 48330 ) FS ;
- u_deinterleaver.u_macro2.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 147744 10530 ) S ;
- u_deinterleaver.u_macro3.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 148284 11880 ) FN ;
- u_viterbi.u_surv0.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 128736 105030 ) S ;
- u_viterbi.u_surv1.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 127980 105840 ) N ;
END COMPONENTS
PINS 39 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 39084 138240 ) S ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 39180 138240 ) S ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 76620 ) E ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 171234 87470 ) W ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 37356 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 6732 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 6828 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 6924 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7020 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7116 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7212 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7308 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7404 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7500 0 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7596 0 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7692 0 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7788 0 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7884 0 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 7980 0 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 8076 0 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 8172 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 37452 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 37548 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 37644 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 37740 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 37836 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 37932 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38028 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38124 0 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38220 0 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38316 0 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38412 0 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38508 0 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38604 0 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38700 0 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38796 0 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38892 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M9 ( -800 -69120 ) ( 800 69120 ) + FIXED ( 6700 69120 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M9 ( -800 -69120 ) ( 800 69120 ) + FIXED ( 10300 69120 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER + ROUTED M9 1600 + SHAPE STRIPE ( 6700 0 ) ( * 138240 ) ;
- VSS ( * VSS ) + USE GROUND + ROUTED M9 1600 + SHAPE STRIPE ( 10300 0 ) ( * 138240 ) ;
END SPECIALNETS
NETS 43 ;
- u_corner_turn.u_ram_a0_clock ( u_corner_turn.u_ram_a0.u_clock_gate.u_icg GCLK ) ( u_corner_turn.u_ram_a0.u_macro clk ) ;
- u_corner_turn.u_ram_a1_clock ( u_corner_turn.u_ram_a1.u_clock_gate.u_icg GCLK ) ( u_corner_turn.u_ram_a1.u_macro clk ) ;
- u_corner_turn.u_ram_b0_clock ( u_corner_turn.u_ram_b0.u_clock_gate.u_icg GCLK ) ( u_corner_turn.u_ram_b0.u_macro clk ) ;
- u_corner_turn.u_ram_b1_clock ( u_corner_turn.u_ram_b1.u_clock_gate.u_icg GCLK ) ( u_corner_turn.u_ram_b1.u_macro clk ) ;
- u_deinterleaver.u_macro0_clock ( u_deinterleaver.u_macro0.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_macro0.u_macro clk ) ;
- u_deinterleaver.u_macro1_clock ( u_deinterleaver.u_macro1.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_macro1.u_macro clk ) ;
- u_deinterleaver.u_macro2_clock ( u_deinterleaver.u_macro2.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_macro2.u_macro clk ) ;
- u_deinterleaver.u_macro3_clock ( u_deinterleaver.u_macro3.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_macro3.u_macro clk ) ;
- u_viterbi.u_surv0_clock ( u_viterbi.u_surv0.u_clock_gate.u_icg GCLK ) ( u_viterbi.u_surv0.u_macro clk ) ;
- u_viterbi.u_surv1_clock ( u_viterbi.u_surv1.u_clock_gate.u_icg GCLK ) ( u_viterbi.u_surv1.u_macro clk ) ;
- scan_en ( PIN scan_en ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ;
- scan_in[8] ( PIN scan_in[8] ) ;
- scan_in[9] ( PIN scan_in[9] ) ;
- scan_in[10] ( PIN scan_in[10] ) ;
- scan_in[11] ( PIN scan_in[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
- scan_out[1] ( PIN scan_out[1] ) ;
- scan_out[2] ( PIN scan_out[2] ) ;
- scan_out[3] ( PIN scan_out[3] ) ;
- scan_out[4] ( PIN scan_out[4] ) ;
- scan_out[5] ( PIN scan_out[5] ) ;
- scan_out[6] ( PIN scan_out[6] ) ;
- scan_out[7] ( PIN scan_out[7] ) ;
- scan_out[8] ( PIN scan_out[8] ) ;
- scan_out[9] ( PIN scan_out[9] ) ;
- scan_out[10] ( PIN scan_out[10] ) ;
- scan_out[11] ( PIN scan_out[11] ) ;
- scan_out[12] ( PIN scan_out[12] ) ;
- scan_out[13] ( PIN scan_out[13] ) ;
- scan_out[14] ( PIN scan_out[14] ) ;
- scan_out[15] ( PIN scan_out[15] ) ;
END NETS
END DESIGN
