VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bf_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 85104 190080 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1536 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 18900 60000 FS DO 90 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - bank_0 fakeram7_128x64 + FIXED ( 1080 40000 ) N ;
    - bank_1 fakeram7_128x64 + FIXED ( 1080 63760 ) MY ;
    - bank_2 fakeram7_128x64 + FIXED ( 1080 87520 ) MY ;
    - bank_3 fakeram7_128x64 + FIXED ( 1080 111280 ) MY ;
    - bank_4 fakeram7_128x64 + FIXED ( 67300 40000 ) N ;
    - bank_5 fakeram7_128x64 + FIXED ( 67300 63760 ) N ;
    - bank_6 fakeram7_128x64 + FIXED ( 67300 87520 ) N ;
    - bank_7 fakeram7_128x64 + FIXED ( 67300 111280 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 42000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + FIXED ( 20000 0 ) N ;
    - smp_valid + NET smp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 30000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 90000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 50000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M7 ( -40000 -144 ) ( 40000 144 ) + FIXED ( 42552 50000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 1080 38920 ) ( 18880 133960 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 5000 1080 ) ( 5000 189000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_en ( PIN scan_en ) ( flop_1 SE ) + USE SIGNAL ;
    - n1 ( flop_0 QN ) ( flop_0 D ) + USE SIGNAL ;
    - n2 ( flop_1 QN ) ( flop_1 SI ) ( flop_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
