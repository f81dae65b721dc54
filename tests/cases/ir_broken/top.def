VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 30000 ) ;
COMPONENTS 1 ;
    - u_block block + FIXED ( 10000 10000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 15000 ) ( 30000 15000 )
      NEW M9 2000 + SHAPE STRIPE ( 15000 0 ) ( 15000 30000 ) ;
END SPECIALNETS
END DESIGN
