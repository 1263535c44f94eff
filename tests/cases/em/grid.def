VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via5_6_2200_2200_2_2_840_840 + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 470 470 420  + ROWCOL 2 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 50000 ) ( 100000 50000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal5 0 + SHAPE STRIPE ( 50000 50000 ) via5_6_2200_2200_2_2_840_840 ;
END SPECIALNETS
END DESIGN
