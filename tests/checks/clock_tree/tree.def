VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 48000 ) ;
COMPONENTS 9 ;
- clkbuf_root BUFx4_ASAP7_75t_L + PLACED ( 20000 40500 ) N ;
- clkbuf_macro BUFx12f_ASAP7_75t_L + PLACED ( 20000 30240 ) N ;
- icg0 ICGx1_ASAP7_75t_L + PLACED ( 30000 40500 ) N ;
- flop0 SDFHx1_ASAP7_75t_L + PLACED ( 25000 40500 ) N ;
- flop1 SDFHx1_ASAP7_75t_L + PLACED ( 35000 40500 ) N ;
- flop2 SDFHx1_ASAP7_75t_L + PLACED ( 5000 20250 ) N ;
- febuf BUFx4_ASAP7_75t_L + PLACED ( 2000 20250 ) N ;
- ram0 fakeram7_64x28 + PLACED ( 30000 10000 ) N ;
- tie0 TIEHIx1_ASAP7_75t_L + PLACED ( 28000 40500 ) N ;
END COMPONENTS
PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M4 ( -100 -100 ) ( 100 100 ) + PLACED ( 20000 48000 ) S ;
- fe_clk + NET fe_clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -100 -100 ) ( 100 100 ) + PLACED ( 0 20000 ) E ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -100 -100 ) ( 100 100 ) + PLACED ( 30000 0 ) N ;
END PINS
NETS 8 ;
- core_clk ( PIN core_clk ) ( clkbuf_root A ) ( clkbuf_macro A ) ;
- clk_trunk ( clkbuf_root Y ) ( flop0 CLK ) ( icg0 CLK ) ;
- clk_gated ( icg0 GCLK ) ( flop1 CLK ) ;
- clk_macro ( clkbuf_macro Y ) ( ram0 clk ) ;
- fe_clk ( PIN fe_clk ) ( febuf A ) ;
- fe_clk_leaf ( febuf Y ) ( flop2 CLK ) ;
- gate_enable ( tie0 H ) ( icg0 ENA ) ;
- scan_en ( PIN scan_en ) ( icg0 SE ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ;
END NETS
END DESIGN
