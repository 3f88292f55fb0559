VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pbe_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1811 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1811 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 50220 N DO 1811 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 98650 FS DO 1811 BY 1 STEP 54 0 ;

COMPONENTS 10 ;
- u_park fakeram7_64x256 + FIXED ( 1080 50000 ) N ;
- u_bank0 fakeregfile_128x64 + FIXED ( 90560 60000 ) N ;
- u_bank1 fakeregfile_128x64 + FIXED ( 50000 20000 ) W ;
- r0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) FS ;
- r1 SDFHx1_ASAP7_75t_R + PLACED ( 42000 1080 ) FS ;
- r2 SDFHx1_ASAP7_75t_R + PLACED ( 44000 1080 ) FS ;
- r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 46000 1080 ) FS ;
- b0 BUFx2_ASAP7_75t_R + PLACED ( 34560 50220 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
END COMPONENTS

PINS 7 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 288 )
  + PLACED ( 50000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 288 )
  + PLACED ( 52000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -12 0 ) ( 12 288 )
  + PLACED ( 54000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 288 )
  + PLACED ( 60000 100000 ) S ;
- part_rst_n + NET part_rst_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 288 )
  + PLACED ( 56000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER M6 ( -60 -1000 ) ( 60 1000 )
  + FIXED ( 20000 50000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + LAYER M5 ( -60 -1000 ) ( 60 1000 )
  + FIXED ( 25000 50000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED M6 120 + SHAPE STRIPE ( 20000 1080 ) ( 20000 98920 )
  + USE POWER ;
- VSS ( * VSS )
  + ROUTED M5 120 + SHAPE STRIPE ( 25000 1080 ) ( 25000 98920 )
  + USE GROUND ;
END SPECIALNETS

NETS 8 ;
- core_clk ( PIN core_clk ) ( r0 CLK ) ( r2 CLK ) ( r3 CLK ) ( u_park clk ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ( r1 CLK ) ( r0 SE ) ( r1 SE ) ( r2 SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( r0 SI ) + USE SIGNAL ;
- chain_0_1 ( r0 QN ) ( r1 SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( r1 QN ) + USE SIGNAL ;
- part_rst_n ( PIN part_rst_n ) ( r3 D ) + USE SIGNAL ;
- r2_out ( r2 QN ) ( b0 A ) + USE SIGNAL
  + ROUTED M6 ( 44500 1215 ) ( 34700 * ) ;
- r3_out ( r3 QN ) ( r2 D ) + USE SIGNAL ;
END NETS

END DESIGN
