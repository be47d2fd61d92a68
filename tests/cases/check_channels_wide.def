# Slice column with a 20 um channel

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN snoop_filter ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 365000 365000 ) ;
COMPONENTS 4 ;
- u_slice0 sf_slice + PLACED ( 102357 2160 ) N ;
- u_slice1 sf_slice + PLACED ( 102357 81010 ) N ;
- u_slice2 sf_slice + PLACED ( 102357 169860 ) N ;
- u_slice3 sf_slice + PLACED ( 102357 248710 ) N ;
END COMPONENTS

END DESIGN
