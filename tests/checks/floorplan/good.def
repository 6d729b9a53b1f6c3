VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN saimaa_demod ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 135000 108000 ) ;
ROW ROW_0 asap7sc7p5t 2700 2700 N DO 2400 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t 2700 105030 N DO 2400 BY 1 STEP 54 0 ;
COMPONENTS 69 ;
- u_deinterleaver.u_bank0.u_macro fakeram_256x64 + FIXED ( 36000 60000 ) FN ;
- u_deinterleaver.u_bank1.u_macro fakeram_256x64 + FIXED ( 62720 60000 ) N ;
- u_deinterleaver.u_bank2.u_macro fakeram_256x64 + FIXED ( 85440 60000 ) FN ;
- u_deinterleaver.u_bank3.u_macro fakeram_256x64 + FIXED ( 112160 60000 ) N ;
- u_deinterleaver.u_bank4.u_macro fakeram_256x64 + FIXED ( 36000 6000 ) S ;
- u_deinterleaver.u_bank5.u_macro fakeram_256x64 + FIXED ( 62720 6000 ) FS ;
- u_deinterleaver.u_bank6.u_macro fakeram_256x64 + FIXED ( 85440 6000 ) S ;
- u_deinterleaver.u_bank7.u_macro fakeram_256x64 + FIXED ( 112160 6000 ) FS ;
- u_viterbi.u_surv0.u_macro fakeram7_128x64 + FIXED ( 12000 60000 ) N ;
- u_viterbi.u_surv1.u_macro fakeram7_128x64 + FIXED ( 12000 30000 ) N ;
- u_corner_turn.u_ram_a0.u_macro fakeram7_64x28 + FIXED ( 12000 4000 ) N ;
- u_corner_turn.u_ram_a1.u_macro fakeram7_64x28 + FIXED ( 12000 11000 ) N ;
- u_corner_turn.u_ram_b0.u_macro fakeram7_64x28 + FIXED ( 12000 18000 ) N ;
- u_corner_turn.u_ram_b1.u_macro fakeram7_64x28 + FIXED ( 12000 88000 ) N ;
- clkbuf_core BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 40014 51300 ) N ;
- u_hop_control.u_cfg_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 40986 51300 ) N ;
- tie_enable TIELOx1_ASAP7_75t_L + PLACED ( 42498 51300 ) N ;
- febuf BUFx4_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5994 29700 ) N ;
- u_egress.out_data_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 44010 51570 ) N ;
- hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 46008 51570 ) N ;
- scan_inv0 INVx1_ASAP7_75t_L + PLACED ( 46980 51570 ) N ;
- u_egress.out_data_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 48006 51570 ) N ;
- u_hop_control.freq_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 44010 52110 ) N ;
- u_hop_control.freq_q\[1\] SDFHx1_ASAP7_75t_L + PLACED ( 46008 52110 ) N ;
- u_viterbi.u_acs_array.metric_q\[2\] SDFHx1_ASAP7_75t_L + PLACED ( 40014 53190 ) N ;
- u_viterbi.u_acs_array.metric_q\[3\] SDFHx1_ASAP7_75t_L + PLACED ( 42012 52650 ) N ;
- u_viterbi.u_acs_array.metric_q\[4\] SDFHx1_ASAP7_75t_L + PLACED ( 44010 52920 ) N ;
- u_viterbi.u_acs_array.metric_q\[5\] SDFHx1_ASAP7_75t_L + PLACED ( 46008 53190 ) N ;
- u_viterbi.u_acs_array.metric_q\[6\] SDFHx1_ASAP7_75t_L + PLACED ( 48006 52650 ) N ;
- u_viterbi.u_acs_array.metric_q\[7\] SDFHx1_ASAP7_75t_L + PLACED ( 50004 52920 ) N ;
- u_viterbi.u_acs_array.metric_q\[8\] SDFHx1_ASAP7_75t_L + PLACED ( 52002 53190 ) N ;
- u_viterbi.u_acs_array.metric_q\[9\] SDFHx1_ASAP7_75t_L + PLACED ( 54000 52650 ) N ;
- u_viterbi.u_acs_array.metric_q\[10\] SDFHx1_ASAP7_75t_L + PLACED ( 55998 52920 ) N ;
- u_viterbi.u_acs_array.metric_q\[11\] SDFHx1_ASAP7_75t_L + PLACED ( 57996 53190 ) N ;
- u_viterbi.u_acs_array.metric_q\[12\] SDFHx1_ASAP7_75t_L + PLACED ( 59994 52650 ) N ;
- u_viterbi.u_acs_array.metric_q\[13\] SDFHx1_ASAP7_75t_L + PLACED ( 61992 52920 ) N ;
- u_viterbi.u_acs_array.metric_q\[14\] SDFHx1_ASAP7_75t_L + PLACED ( 63990 53190 ) N ;
- u_ingress_fifo.u_rptr_sync.meta_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 5994 30240 ) N ;
- u_ingress_fifo.u_rptr_sync.sync_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 7992 30240 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 40014 51840 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 69984 51840 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 100008 51840 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + PLACED ( 5994 30780 ) N ;
- spare_0_0_flop SDFHx1_ASAP7_75t_L + PLACED ( 60012 2700 ) N ;
- spare_0_0_nand2 NAND2x1_ASAP7_75t_L + PLACED ( 61416 2700 ) N ;
- spare_0_0_nand3 NAND3x1_ASAP7_75t_L + PLACED ( 61794 2700 ) N ;
- spare_0_0_nor2 NOR2x1_ASAP7_75t_L + PLACED ( 62442 2700 ) N ;
- spare_0_0_nor3 NOR3x1_ASAP7_75t_L + PLACED ( 62820 2700 ) N ;
- spare_0_0_inv0 INVx2_ASAP7_75t_L + PLACED ( 63468 2700 ) N ;
- spare_0_0_inv1 INVx2_ASAP7_75t_L + PLACED ( 63738 2700 ) N ;
- spare_0_0_aoi21 AOI21x1_ASAP7_75t_L + PLACED ( 64008 2700 ) N ;
- spare_0_0_oai21 OAI21x1_ASAP7_75t_L + PLACED ( 64494 2700 ) N ;
- spare_0_0_xor2 XOR2x1_ASAP7_75t_L + PLACED ( 64980 2700 ) N ;
- spare_0_0_buf BUFx4_ASAP7_75t_L + PLACED ( 65682 2700 ) N ;
- spare_0_0_tie TIELOx1_ASAP7_75t_L + PLACED ( 66114 2700 ) N ;
- u_deinterleaver.u_bank0.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 56708 101790 ) N ;
- u_deinterleaver.u_bank1.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 57732 101790 ) N ;
- u_deinterleaver.u_bank2.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 106148 101790 ) N ;
- u_deinterleaver.u_bank3.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 107172 101790 ) N ;
- u_deinterleaver.u_bank4.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 56708 6210 ) N ;
- u_deinterleaver.u_bank5.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 57732 6210 ) N ;
- u_deinterleaver.u_bank6.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 106148 6210 ) N ;
- u_deinterleaver.u_bank7.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 107172 6210 ) N ;
- u_viterbi.u_surv0.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 7012 81270 ) N ;
- u_viterbi.u_surv1.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 7012 51300 ) N ;
- u_corner_turn.u_ram_a0.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 7018 9990 ) N ;
- u_corner_turn.u_ram_a1.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 7018 16740 ) N ;
- u_corner_turn.u_ram_b0.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 7018 23760 ) N ;
- u_corner_turn.u_ram_b1.u_clock_gate.u_icg ICGx4_ASAP7_75t_L + PLACED ( 7018 93960 ) N ;
END COMPONENTS
PINS 42 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 108000 ) S ;
- core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 42000 108000 ) S ;
- fe_clk + NET fe_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 50000 ) E ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 52000 ) E ;
- in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 54000 ) E ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 135000 50000 ) W ;
- out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 135000 52000 ) W ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 33000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 34000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 35000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 36000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 37000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 38000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 39000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 41000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 42000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 43000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 44000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 45000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 46000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 47000 0 ) N ;
- scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 48000 0 ) N ;
- scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 49000 0 ) N ;
- scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 0 ) N ;
- scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 51000 0 ) N ;
- scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 52000 0 ) N ;
- scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 53000 0 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 54000 0 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 55000 0 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 56000 0 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 57000 0 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 58000 0 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 59000 0 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 0 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 61000 0 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 62000 0 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 63000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M9 ( -67500 -800 ) ( 67500 800 ) + FIXED ( 67500 30000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M9 ( -67500 -800 ) ( 67500 800 ) + FIXED ( 67500 40000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER + ROUTED M9 1600 + SHAPE STRIPE ( 0 30000 ) ( 135000 * ) ;
- VSS ( * VSS ) + USE GROUND + ROUTED M9 1600 + SHAPE STRIPE ( 0 40000 ) ( 135000 * ) ;
END SPECIALNETS
NETS 59 ;
- core_clk ( PIN core_clk ) ( clkbuf_core A ) ;
- clk_core_leaf ( clkbuf_core Y ) ( u_hop_control.u_cfg_gate.u_icg CLK ) ( u_egress.out_data_q\[0\] CLK ) ( u_egress.out_data_q\[1\] CLK ) ( u_viterbi.u_acs_array.metric_q\[2\] CLK ) ( u_viterbi.u_acs_array.metric_q\[3\] CLK ) ( u_viterbi.u_acs_array.metric_q\[4\] CLK ) ( u_viterbi.u_acs_array.metric_q\[5\] CLK ) ( u_viterbi.u_acs_array.metric_q\[6\] CLK ) ( u_viterbi.u_acs_array.metric_q\[7\] CLK ) ( u_viterbi.u_acs_array.metric_q\[8\] CLK ) ( u_viterbi.u_acs_array.metric_q\[9\] CLK ) ( u_viterbi.u_acs_array.metric_q\[10\] CLK ) ( u_viterbi.u_acs_array.metric_q\[11\] CLK ) ( u_viterbi.u_acs_array.metric_q\[12\] CLK ) ( u_viterbi.u_acs_array.metric_q\[13\] CLK ) ( u_viterbi.u_acs_array.metric_q\[14\] CLK ) ;
- cfg_enable ( tie_enable L ) ( u_hop_control.u_cfg_gate.u_icg ENA ) ;
- clk_cfg ( u_hop_control.u_cfg_gate.u_icg GCLK ) ( u_hop_control.freq_q\[0\] CLK ) ( u_hop_control.freq_q\[1\] CLK ) ;
- fe_clk ( PIN fe_clk ) ( febuf A ) ;
- clk_fe_leaf ( febuf Y ) ( u_ingress_fifo.u_rptr_sync.meta_q\[0\] CLK ) ( u_ingress_fifo.u_rptr_sync.sync_q\[0\] CLK ) ;
- scan_en ( PIN scan_en ) ( u_hop_control.u_cfg_gate.u_icg SE ) ( u_egress.out_data_q\[0\] SE ) ( u_egress.out_data_q\[1\] SE ) ( u_hop_control.freq_q\[0\] SE ) ( u_hop_control.freq_q\[1\] SE ) ( u_viterbi.u_acs_array.metric_q\[2\] SE ) ( u_viterbi.u_acs_array.metric_q\[3\] SE ) ( u_viterbi.u_acs_array.metric_q\[4\] SE ) ( u_viterbi.u_acs_array.metric_q\[5\] SE ) ( u_viterbi.u_acs_array.metric_q\[6\] SE ) ( u_viterbi.u_acs_array.metric_q\[7\] SE ) ( u_viterbi.u_acs_array.metric_q\[8\] SE ) ( u_viterbi.u_acs_array.metric_q\[9\] SE ) ( u_viterbi.u_acs_array.metric_q\[10\] SE ) ( u_viterbi.u_acs_array.metric_q\[11\] SE ) ( u_viterbi.u_acs_array.metric_q\[12\] SE ) ( u_viterbi.u_acs_array.metric_q\[13\] SE ) ( u_viterbi.u_acs_array.metric_q\[14\] SE ) ( u_ingress_fifo.u_rptr_sync.meta_q\[0\] SE ) ( u_ingress_fifo.u_rptr_sync.sync_q\[0\] SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_egress.out_data_q\[0\] SI ) ;
- c0_q0 ( u_egress.out_data_q\[0\] QN ) ( hold1 A ) ;
- c0_h ( hold1 Y ) ( scan_inv0 A ) ;
- c0_i ( scan_inv0 Y ) ( u_egress.out_data_q\[1\] SI ) ;
- scan_out[0] ( u_egress.out_data_q\[1\] QN ) ( PIN scan_out[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_hop_control.freq_q\[0\] SI ) ;
- c1_q0 ( u_hop_control.freq_q\[0\] QN ) ( u_hop_control.freq_q\[1\] SI ) ;
- scan_out[1] ( u_hop_control.freq_q\[1\] QN ) ( PIN scan_out[1] ) ;
- scan_in[2] ( PIN scan_in[2] ) ( u_viterbi.u_acs_array.metric_q\[2\] SI ) ;
- scan_out[2] ( u_viterbi.u_acs_array.metric_q\[2\] QN ) ( PIN scan_out[2] ) ;
- scan_in[3] ( PIN scan_in[3] ) ( u_viterbi.u_acs_array.metric_q\[3\] SI ) ;
- scan_out[3] ( u_viterbi.u_acs_array.metric_q\[3\] QN ) ( PIN scan_out[3] ) ;
- scan_in[4] ( PIN scan_in[4] ) ( u_viterbi.u_acs_array.metric_q\[4\] SI ) ;
- scan_out[4] ( u_viterbi.u_acs_array.metric_q\[4\] QN ) ( PIN scan_out[4] ) ;
- scan_in[5] ( PIN scan_in[5] ) ( u_viterbi.u_acs_array.metric_q\[5\] SI ) ;
- scan_out[5] ( u_viterbi.u_acs_array.metric_q\[5\] QN ) ( PIN scan_out[5] ) ;
- scan_in[6] ( PIN scan_in[6] ) ( u_viterbi.u_acs_array.metric_q\[6\] SI ) ;
- scan_out[6] ( u_viterbi.u_acs_array.metric_q\[6\] QN ) ( PIN scan_out[6] ) ;
- scan_in[7] ( PIN scan_in[7] ) ( u_viterbi.u_acs_array.metric_q\[7\] SI ) ;
- scan_out[7] ( u_viterbi.u_acs_array.metric_q\[7\] QN ) ( PIN scan_out[7] ) ;
- scan_in[8] ( PIN scan_in[8] ) ( u_viterbi.u_acs_array.metric_q\[8\] SI ) ;
- scan_out[8] ( u_viterbi.u_acs_array.metric_q\[8\] QN ) ( PIN scan_out[8] ) ;
- scan_in[9] ( PIN scan_in[9] ) ( u_viterbi.u_acs_array.metric_q\[9\] SI ) ;
- scan_out[9] ( u_viterbi.u_acs_array.metric_q\[9\] QN ) ( PIN scan_out[9] ) ;
- scan_in[10] ( PIN scan_in[10] ) ( u_viterbi.u_acs_array.metric_q\[10\] SI ) ;
- scan_out[10] ( u_viterbi.u_acs_array.metric_q\[10\] QN ) ( PIN scan_out[10] ) ;
- scan_in[11] ( PIN scan_in[11] ) ( u_viterbi.u_acs_array.metric_q\[11\] SI ) ;
- scan_out[11] ( u_viterbi.u_acs_array.metric_q\[11\] QN ) ( PIN scan_out[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ( u_viterbi.u_acs_array.metric_q\[12\] SI ) ;
- scan_out[12] ( u_viterbi.u_acs_array.metric_q\[12\] QN ) ( PIN scan_out[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ( u_viterbi.u_acs_array.metric_q\[13\] SI ) ;
- scan_out[13] ( u_viterbi.u_acs_array.metric_q\[13\] QN ) ( PIN scan_out[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ( u_viterbi.u_acs_array.metric_q\[14\] SI ) ;
- scan_out[14] ( u_viterbi.u_acs_array.metric_q\[14\] QN ) ( PIN scan_out[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ( u_ingress_fifo.u_rptr_sync.meta_q\[0\] SI ) ;
- c15_q0 ( u_ingress_fifo.u_rptr_sync.meta_q\[0\] QN ) ( u_ingress_fifo.u_rptr_sync.sync_q\[0\] SI ) ;
- scan_out[15] ( u_ingress_fifo.u_rptr_sync.sync_q\[0\] QN ) ( PIN scan_out[15] ) ;
- spare_0_0_tie ( spare_0_0_tie L ) ( spare_0_0_flop CLK ) ( spare_0_0_flop D ) ( spare_0_0_flop SE ) ( spare_0_0_flop SI ) ( spare_0_0_nand2 A ) ( spare_0_0_nand2 B ) ( spare_0_0_nand3 A ) ( spare_0_0_nand3 B ) ( spare_0_0_nand3 C ) ( spare_0_0_nor2 A ) ( spare_0_0_nor2 B ) ( spare_0_0_nor3 A ) ( spare_0_0_nor3 B ) ( spare_0_0_nor3 C ) ( spare_0_0_inv0 A ) ( spare_0_0_inv1 A ) ( spare_0_0_aoi21 A1 ) ( spare_0_0_aoi21 A2 ) ( spare_0_0_aoi21 B ) ( spare_0_0_oai21 A1 ) ( spare_0_0_oai21 A2 ) ( spare_0_0_oai21 B ) ( spare_0_0_xor2 A ) ( spare_0_0_xor2 B ) ( spare_0_0_buf A ) ;
- u_deinterleaver.u_bank0_clock ( u_deinterleaver.u_bank0.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_bank0.u_macro clk ) ;
- u_deinterleaver.u_bank1_clock ( u_deinterleaver.u_bank1.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_bank1.u_macro clk ) ;
- u_deinterleaver.u_bank2_clock ( u_deinterleaver.u_bank2.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_bank2.u_macro clk ) ;
- u_deinterleaver.u_bank3_clock ( u_deinterleaver.u_bank3.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_bank3.u_macro clk ) ;
- u_deinterleaver.u_bank4_clock ( u_deinterleaver.u_bank4.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_bank4.u_macro clk ) ;
- u_deinterleaver.u_bank5_clock ( u_deinterleaver.u_bank5.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_bank5.u_macro clk ) ;
- u_deinterleaver.u_bank6_clock ( u_deinterleaver.u_bank6.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_bank6.u_macro clk ) ;
- u_deinterleaver.u_bank7_clock ( u_deinterleaver.u_bank7.u_clock_gate.u_icg GCLK ) ( u_deinterleaver.u_bank7.u_macro clk ) ;
- u_viterbi.u_surv0_clock ( u_viterbi.u_surv0.u_clock_gate.u_icg GCLK ) ( u_viterbi.u_surv0.u_macro clk ) ;
- u_viterbi.u_surv1_clock ( u_viterbi.u_surv1.u_clock_gate.u_icg GCLK ) ( u_viterbi.u_surv1.u_macro clk ) ;
- u_corner_turn.u_ram_a0_clock ( u_corner_turn.u_ram_a0.u_clock_gate.u_icg GCLK ) ( u_corner_turn.u_ram_a0.u_macro clk ) ;
- u_corner_turn.u_ram_a1_clock ( u_corner_turn.u_ram_a1.u_clock_gate.u_icg GCLK ) ( u_corner_turn.u_ram_a1.u_macro clk ) ;
- u_corner_turn.u_ram_b0_clock ( u_corner_turn.u_ram_b0.u_clock_gate.u_icg GCLK ) ( u_corner_turn.u_ram_b0.u_macro clk ) ;
- u_corner_turn.u_ram_b1_clock ( u_corner_turn.u_ram_b1.u_clock_gate.u_icg GCLK ) ( u_corner_turn.u_ram_b1.u_macro clk ) ;
END NETS
END DESIGN
