# Top pins of the first stepping, given as the second: the home-agent pins never moved

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snoop_filter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 365000 354000 ) ;
PINS 3 ;
- ha_valid + NET ha_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 364880 177024 ) W ;
- ha_credit + NET ha_credit + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 364880 177216 ) W ;
- req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -120 -12 ) ( 120 12 ) + FIXED ( 120 177024 ) E ;
END PINS
NETS 3 ;
- ha_valid ( PIN ha_valid ) + USE SIGNAL ;
- ha_credit ( PIN ha_credit ) + USE SIGNAL ;
- req0_valid ( PIN req0_valid ) + USE SIGNAL ;
END NETS
END DESIGN
