VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 1 ;
    - via4_5_strap + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 10000 50000 ) ( 90000 50000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 50000 10000 ) ( 50000 90000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 50000 ) via4_5_strap ;
END SPECIALNETS
END DESIGN
