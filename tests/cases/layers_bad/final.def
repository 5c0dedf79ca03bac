VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN charoite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10012 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 10012 ) N ;
END PINS
NETS 1 ;
    - a ( PIN a ) ( PIN y ) + USE SIGNAL
      + ROUTED M4 ( 0 10012 ) ( 2012 * ) VIA45
      NEW M5 ( 2012 10012 ) ( * 10096 ) VIA56
      NEW M6 ( 2012 10096 ) ( 2096 * ) VIA67
      NEW M7 ( 2096 10096 ) ( * 10116 ) VIA78
      NEW M8 ( 2096 10116 ) ( 17916 * ) VIA78
      NEW M7 ( 17916 10116 ) ( * 10012 ) VIA67
      NEW M6 ( 17916 10012 ) ( 20000 * ) ;
END NETS
END DESIGN
