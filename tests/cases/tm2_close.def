VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 100000 ) ;
# Deliberate bad input for the TopMetal2 spacing check: two 8 um straps run side by side for
# 200 um with 4 um between them, where TM2.bR asks for 5 um.
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 50000 40000 ) ( 250000 40000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 8000 + SHAPE STRIPE ( 50000 52000 ) ( 250000 52000 ) ;
END SPECIALNETS
END DESIGN
