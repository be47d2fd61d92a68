# Top outline of 365 x 200 um

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snoop_filter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 365000 200000 ) ;
COMPONENTS 0 ;
END COMPONENTS

END DESIGN
