# Stand-in slice abstract for the channel check

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sf_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 160.272 BY 68.85 ;
END sf_slice

END LIBRARY
