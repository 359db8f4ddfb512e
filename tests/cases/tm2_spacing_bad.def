VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 200000 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 50000 ) ( 400000 50000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 150000 ) ( 400000 150000 ) ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 100000 63000 ) ( 300000 63000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 100000 ) ( 400000 100000 ) ;
END SPECIALNETS
END DESIGN
