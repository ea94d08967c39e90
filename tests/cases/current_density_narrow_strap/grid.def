VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN narrow_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
VIAS 6 ;
    - via1_2_2200_440_1_5_410_410 + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 5  ;
    - via2_3_2200_440_1_5_410_410 + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via3_4_2200_440_1_5_410_410 + VIARULE via3Array + CUTSIZE 190 190  + LAYERS Metal3 Via3 Metal4  + CUTSPACING 220 220  + ENCLOSURE 50 5 5 50  + ROWCOL 1 5  ;
    - via4_5_2200_440_1_5_410_410 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 5  ;
    - via5_6_2200_440_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 100 470 420  + ROWCOL 1 2  ;
    - via5_6_2200_2000_1_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 470 420  + ROWCOL 1 2  ;
END VIAS
PINS 1 ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -300 ) ( 100 300 )
        + PLACED ( 25000 0 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 7560 ) ( 58000 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2000 15120 ) ( 58000 15120 )
      NEW Metal5 500 + SHAPE STRIPE ( 2000 20000 ) ( 58000 20000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 10000 2000 ) ( 10000 28000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 50000 2000 ) ( 50000 28000 )
      NEW Metal5 620 + SHAPE DRCFILL ( 9035 7560 ) ( 10965 7560 )
      NEW Metal5 620 + SHAPE DRCFILL ( 9035 15120 ) ( 10965 15120 )
      NEW Metal5 620 + SHAPE DRCFILL ( 49035 7560 ) ( 50965 7560 )
      NEW Metal5 620 + SHAPE DRCFILL ( 49035 15120 ) ( 50965 15120 )
      NEW Metal5 0 + SHAPE STRIPE ( 10000 20000 ) via5_6_2200_2000_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 50000 20000 ) via5_6_2200_2000_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 10000 15120 ) via5_6_2200_440_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 10000 7560 ) via5_6_2200_440_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 50000 15120 ) via5_6_2200_440_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 50000 7560 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 10000 15120 ) via4_5_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 10000 7560 ) via4_5_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 50000 15120 ) via4_5_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 50000 7560 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 10000 15120 ) via3_4_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 10000 7560 ) via3_4_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 15120 ) via3_4_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 50000 7560 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 10000 15120 ) via2_3_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 10000 7560 ) via2_3_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 15120 ) via2_3_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 50000 7560 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 10000 15120 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 10000 7560 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 50000 15120 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 50000 7560 ) via1_2_2200_440_1_5_410_410 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 2000 3780 ) ( 58000 3780 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 2000 11340 ) ( 58000 11340 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 30000 2000 ) ( 30000 28000 )
      NEW Metal5 620 + SHAPE DRCFILL ( 29035 3780 ) ( 30965 3780 )
      NEW Metal5 620 + SHAPE DRCFILL ( 29035 11340 ) ( 30965 11340 )
      NEW Metal5 0 + SHAPE STRIPE ( 30000 11340 ) via5_6_2200_440_1_2_840_840
      NEW Metal5 0 + SHAPE STRIPE ( 30000 3780 ) via5_6_2200_440_1_2_840_840
      NEW Metal4 0 + SHAPE STRIPE ( 30000 11340 ) via4_5_2200_440_1_5_410_410
      NEW Metal4 0 + SHAPE STRIPE ( 30000 3780 ) via4_5_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 30000 11340 ) via3_4_2200_440_1_5_410_410
      NEW Metal3 0 + SHAPE STRIPE ( 30000 3780 ) via3_4_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 30000 11340 ) via2_3_2200_440_1_5_410_410
      NEW Metal2 0 + SHAPE STRIPE ( 30000 3780 ) via2_3_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 30000 11340 ) via1_2_2200_440_1_5_410_410
      NEW Metal1 0 + SHAPE STRIPE ( 30000 3780 ) via1_2_2200_440_1_5_410_410 ;
END SPECIALNETS
NETS 1 ;
    - scan_in ( PIN scan_in ) + USE SIGNAL
      + ROUTED Metal2 ( 25000 0 ) ( * 5000 ) ;
END NETS
FILLS 2 ;
    - LAYER Metal5 + OPC RECT ( 20000 24000 ) ( 24000 26000 ) ;
    - LAYER TopMetal1 RECT ( 36000 16000 ) ( 42000 24000 ) ;
END FILLS
END DESIGN
