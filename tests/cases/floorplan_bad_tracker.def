VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5916000 1183000 ) ;
TRACKS Y 0 DO 2817 STEP 420 LAYER Metal3 ;
TRACKS Y 0 DO 2817 STEP 420 LAYER Metal5 ;
COMPONENTS 4 ;
    - u_feedline_0 feedline + FIXED ( 2880 11340 ) N ;
    - u_feedline_1 feedline + FIXED ( 1375680 11340 ) N ;
    - u_feedline_2 feedline + FIXED ( 2748480 11340 ) N ;
    - u_feedline_3 feedline + FIXED ( 4121280 11340 ) N ;
END COMPONENTS
PINS 6 ;
    - link_a_west + NET link_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -300 ) ( 100 300 )
        + PLACED ( 100000 1182700 ) N ;
    - link_a_east + NET link_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -300 ) ( 100 300 )
        + PLACED ( 5800000 1182700 ) N ;
    - link_b_west + NET link_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -300 ) ( 100 300 )
        + PLACED ( 101920 1182700 ) N ;
    - link_b_east + NET link_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -300 ) ( 100 300 )
        + PLACED ( 5801920 1182700 ) N ;
    - link_c_west + NET link_c + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -300 ) ( 100 300 )
        + PLACED ( 103840 1182700 ) N ;
    - link_c_east + NET link_c + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -300 ) ( 100 300 )
        + PLACED ( 5803840 1182700 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal3 82000 ( 0 1141910 ) ( 5916000 1141910 )
      NEW Metal5 82000 ( 0 1141910 ) ( 5916000 1141910 ) ;
END SPECIALNETS
NETS 3 ;
    - link_a ( PIN link_a_west ) ( PIN link_a_east ) + USE SIGNAL ;
    - link_b ( PIN link_b_west ) ( PIN link_b_east ) + USE SIGNAL ;
    - link_c ( PIN link_c_west ) ( PIN link_c_east ) + USE SIGNAL ;
END NETS
END DESIGN
